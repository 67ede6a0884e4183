import sys

import odb


def keepout_centre(block, settings_path):
    with open(settings_path) as handle:
        for line in handle:
            words = line.split("{", 1)
            if line.startswith("set keepout_box"):
                west, south, east, north = (float(v) for v in words[1].split("}")[0].split())
                break
        else:
            sys.exit(f"plant_floorplan_fault: no keepout_box in {settings_path}")
    die = block.getDieArea()
    return (int(die.xMin() + (west + east) / 2 * die.dx()), int(die.yMin() + (south + north) / 2 * die.dy()))


def rotate_macro(block, _settings):
    macro = next(i for i in block.getInsts() if i.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90")
    macro.setPlacementStatus("LOCKED")
    return f"{macro.getName()} turned to R90"


def cell_in_keepout(block, settings):
    cell = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
    x, y = keepout_centre(block, settings)
    cell.setLocation(x, y)
    return f"{cell.getName()} moved to ({x}, {y})"


def m2_wire_in_keepout(block, _settings):
    """An M2 wire inside the west edge of the keep-out, placed by the requirement's figures."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    west = die.xMin() + (0.35 - 0.10) * die.dx()
    y = die.yMin() + 0.40 * die.dy()
    net = odb.dbNet_create(block, "planted_m2_wire")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getTech().findLayer("M2"), "ROUTED")
    encoder.addPoint(int(west + 0.1 * dbu), int(y))
    encoder.addPoint(int(west + 0.9 * dbu), int(y))
    encoder.end()
    return f"M2 wire from x {west / dbu + 0.1:.3f} to {west / dbu + 0.9:.3f} um at y {y / dbu:.3f} um"


def grown_netlist(block, _settings):
    """Six per cent more cells, as buffers placed at the core's corner."""
    master = block.getDataBase().findMaster("BUFx2_ASAP7_75t_L")
    core = block.getCoreArea()
    count = len(block.getInsts()) * 6 // 100
    for index in range(count):
        inst = odb.dbInst_create(block, master, f"planted_buffer_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
    return f"{count} buffers added"


def slvt_cells(block, _settings):
    """Common LVT and RVT cells and the scan flops take their SLVT twins."""
    database = block.getDataBase()
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.startswith(("INV", "NAND2", "NOR2", "BUF", "SDFH")) or name.endswith("_SL"):
            continue
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None:
            inst.swapMaster(twin)
            swapped += 1
    return f"{swapped} cells swapped to SLVT"


def die_grown(block, _settings):
    die = block.getDieArea()
    step = 4 * block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + step, die.yMax() + 3 * step // 4))
    return "die grown by 4 x 3 um"


FAULTS = {"rotated_macro": rotate_macro, "die_grown": die_grown, "cell_in_keepout": cell_in_keepout,
          "m2_wire_in_keepout": m2_wire_in_keepout, "grown_netlist": grown_netlist, "slvt_cells": slvt_cells}


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in FAULTS:
        sys.exit(f"usage: openroad -python scripts/plant_floorplan_fault.py IN.odb OUT.odb {'|'.join(FAULTS)} SETTINGS.tcl")
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"plant_floorplan_fault: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    print(f"plant_floorplan_fault: {FAULTS[sys.argv[3]](block, sys.argv[4])}")
    odb.write_db(database, sys.argv[2])


main()
