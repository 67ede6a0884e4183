import math
import os
import re
import sys

import odb

LARGER = {"INVx1": "INVx2", "INVx2": "INVx3", "BUFx2": "BUFx3", "BUFx3": "BUFx4"}


def installed_master(database, name, installed_dir, out_dir):
    # The ECO's database is read on the updated LEF, which lacks the banned masters: take the
    # master's own MACRO block from the installed cell LEFs into a library of its own.
    for file_name in sorted(os.listdir(installed_dir)):
        if not file_name.endswith(".lef"):
            continue
        with open(os.path.join(installed_dir, file_name)) as handle:
            found = re.search(rf"^MACRO {re.escape(name)}\s.*?^END {re.escape(name)}\s", handle.read(), re.S | re.M)
        if found:
            path = os.path.join(out_dir, f"{name}.lef")
            with open(path, "w") as handle:
                handle.write(f'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n{found.group(0)}\nEND LIBRARY\n')
            odb.read_lef(database, path)
            return database.findMaster(name)
    return None


def banned_cell(database, block, replacements, installed_dir, out_dir):
    with open(replacements) as handle:
        words = next(line.split() for line in handle if line.strip() and not line.startswith("#"))
    master = database.findMaster(words[1])
    if master is None and installed_dir is not None:
        master = installed_master(database, words[1], installed_dir, out_dir)
    if master is None:
        sys.exit(f"plant_eco_fault: no master {words[1]} in the database or the installed LEFs")
    # A banned SLVT inverter or buffer is replaced in place under its own name.
    inst = block.findInst(words[0])
    if inst is not None:
        inst.swapMaster(master)
        return f"{words[0]} swapped back to {words[1]}"
    new_cell = block.findInst(words[2].rpartition(":")[0])
    inst = odb.dbInst.create(block, master, words[0])
    inst.setOrient(new_cell.getOrient())
    inst.setLocation(*new_cell.getLocation())
    inst.setPlacementStatus("PLACED")
    return f"{words[0]} put back as {words[1]}"


def macro_moved(_database, block, _replacements, _installed_dir, _out_dir):
    macro = min((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())
    site = block.getRows()[0].getSite().getWidth()
    status = macro.getPlacementStatus()
    x, y = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x + site, y)
    macro.setPlacementStatus(status)
    return f"{macro.getName()} moved east by one site ({site} units)"


def grid_shape_removed(_database, block, _replacements, _installed_dir, _out_dir):
    # Take a shape of the lower grid, which sign-off's frozen layers do not cover.
    net = block.findNet("VDD")
    shape = next(box for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() in ("M5", "M6"))
    text = f"{shape.getTechLayer().getName()} ({shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()})"
    odb.dbSBox.destroy(shape)
    return f"VDD lost {text}"


def over_limit(database, block, _replacements, _installed_dir, _out_dir):
    cells = [i for i in block.getInsts() if str(i.getMaster().getType()) not in ("CORE_SPACER", "CORE_WELLTAP")
             and not i.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
    wanted = math.ceil(0.04 * len(cells))
    resized = 0
    for inst in cells:
        size, _, library = inst.getMaster().getName().partition("_")
        larger = database.findMaster(f"{LARGER[size]}_{library}") if size in LARGER else None
        if larger is not None and inst.swapMaster(larger):
            resized += 1
            if resized == wanted:
                return f"{resized} of {len(cells)} cells resized"
    sys.exit(f"plant_eco_fault: only {resized} of {wanted} cells could be resized")


FAULTS = {"banned_cell": banned_cell, "macro_moved": macro_moved, "grid_shape_removed": grid_shape_removed,
          "over_limit": over_limit}


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[3] not in FAULTS:
        sys.exit(f"usage: openroad -python scripts/plant_eco_fault.py IN.odb OUT.odb {'|'.join(FAULTS)} REPLACEMENTS"
                 " [INSTALLED_LEF_DIR]")
    installed_dir = sys.argv[5] if len(sys.argv) == 6 else None
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"plant_eco_fault: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    fault = FAULTS[sys.argv[3]](database, block, sys.argv[4], installed_dir, os.path.dirname(os.path.abspath(sys.argv[2])))
    print(f"plant_eco_fault: {fault}")
    odb.write_db(database, sys.argv[2])


main()
