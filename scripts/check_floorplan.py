import math
import os
import re
import subprocess
import sys

import odb

PIN_SIDES = {"dir_": "south", "net_": "east", "drn_": "north", "reg_": "west", "scan_": "west",
             "clk": "west", "rst_n": "west"}
MACRO_UNITS = {"fakeregfile_128x64": {"u_retry": 4}, "fakeregfile_64x64": {"u_age": 4, "u_persist": 1},
               "fakeregfile_32x46": {"u_drain": 1}}
UPRIGHT = {"R0", "MY"}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
FIXED = {"FIRM", "LOCKED", "COVER"}
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYERS = {"M8", "M9"}
FROZEN_DIE_UM = (177.822, 133.380)       # fixed at RTL freeze
FROZEN_CORE_UM = (173.502, 129.060)
REQUIRED_INSTANCES = 50000
PLANNED_PLACED = 61500                   # the specification's corrected size plan
PLANNED_ROUTED = 67500
SIZE_TOLERANCE = 0.05

# Monitor keep-out by the requirement, as fractions of the die: width and height, then its centre
# from the west and south edges.
KEEPOUT_SIZE = (0.20, 0.25)
KEEPOUT_CENTRE = (0.35, 0.40)
KEEPOUT_HALO_UM = 2.0
KEEPOUT_LAYERS = ("M1", "M2", "M3")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = 0

    def check(self, name, problems, detail="", pending=None):
        if problems and pending:
            self.open += 1
            print(f"OPEN  {name}  (listed in signoff/pending: {pending})")
            for problem in problems[:20]:
                print(f"        {problem}")
        elif problems:
            self.failed += 1
            print(f"FAIL  {name}")
            for problem in problems[:20]:
                print(f"        {problem}")
            if len(problems) > 20:
                print(f"        and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS  {name}" + (f"  ({detail})" if detail else ""))


def flow_settings(path):
    script = ("set before [info vars]\n"
              f"source {path}\n"
              "foreach name [info vars] {\n"
              "  if {$name ni $before && $name ne \"before\"} { puts \"$name\\t[set $name]\" }\n"
              "}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def load_block(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: no block in {path}")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def covers(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin() and outer.xMax() >= inner.xMax()
            and outer.yMax() >= inner.yMax())


def instance_area(block, insts):
    return sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight()) for i in insts)


def keepout_region(block, halo):
    """The monitor keep-out in die coordinates (DBU), grown by a halo in um, rounded outward."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    half_width = KEEPOUT_SIZE[0] * die.dx() / 2 + halo * dbu
    half_height = KEEPOUT_SIZE[1] * die.dy() / 2 + halo * dbu
    centre_x = die.xMin() + KEEPOUT_CENTRE[0] * die.dx()
    centre_y = die.yMin() + KEEPOUT_CENTRE[1] * die.dy()
    return odb.Rect(math.floor(centre_x - half_width + 1e-6), math.floor(centre_y - half_height + 1e-6),
                    math.ceil(centre_x + half_width - 1e-6), math.ceil(centre_y + half_height - 1e-6))


def is_filler(inst):
    master = inst.getMaster()
    return master.getType() in ("CORE_SPACER",) or master.getName().startswith("DECAP")


def wire_segments(net):
    """Each routed segment of a net as (layer, box), from the wire's decoded paths."""
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            start = last or (x, y)
            yield layer, odb.Rect(min(start[0], x), min(start[1], y), max(start[0], x) + 1, max(start[1], y) + 1)
            last = (x, y)


def wire_shapes(net):
    """Each shape of a net's routing as (layer, box): wire segments at their width, and every
    layer of each via."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    yield box.getTechLayer(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield shape.getTechLayer(), shape.getBox()


def special_shapes(net):
    """Each shape of a net's special wiring as (layer, box), every layer of each via included."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    yield via_box.getTechLayer(), odb.Rect(via_box.xMin() + x, via_box.yMin() + y,
                                                           via_box.xMax() + x, via_box.yMax() + y)
            else:
                yield box.getTechLayer(), box


def blocked_area(block):
    boxes = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    return sum(microns(block, b.xMax() - b.xMin()) * microns(block, b.yMax() - b.yMin()) for b in boxes)


# OUTLINE AND UTILIZATION

def check_outline(report, block, settings):
    die = block.getDieArea()
    core = block.getCoreArea()
    problems = []
    aspect = die.dy() / die.dx()
    if abs(aspect - float(settings["core_aspect"])) > 0.005:
        problems.append(f"die aspect {aspect:.4f}, wanted {settings['core_aspect']}")
    if not (die.xMin() <= core.xMin() and core.xMax() <= die.xMax() and die.yMin() <= core.yMin() and core.yMax() <= die.yMax()):
        problems.append("core is not inside the die")
    for name, box, frozen in (("die", die, FROZEN_DIE_UM), ("core", core, FROZEN_CORE_UM)):
        size = (microns(block, box.dx()), microns(block, box.dy()))
        if any(abs(a - b) > 0.0005 for a, b in zip(size, frozen)):
            problems.append(f"{name} {size[0]:.3f} x {size[1]:.3f} um, fixed at {frozen[0]:.3f} x {frozen[1]:.3f} um")
    report.check("outline is 4:3 and as fixed", problems, f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um")


def pending_miss(key):
    """A miss listed in signoff/pending under an own key, as its two figures and its reason."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for line in handle:
            name, _, text = line.strip().partition(" ")
            if name != key:
                continue
            match = re.match(r"\s*([\d.]+)% against ([\d.]+)%", text)
            if match is None:
                sys.exit(f"check_floorplan: signoff/pending row {key} does not start with 'N% against M%'")
            return float(match.group(1)), float(match.group(2)), text.strip()
    return None


# The outline is frozen, so the floorplan must start at or under the target, to two decimals. A
# miss counts as open only while its figure and target are those that signoff/pending lists, so
# any other utilization over the target still fails.
def check_start_utilization(report, block, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = [i for i in block.getInsts() if i.getMaster().getType() != "CORE_WELLTAP" and not is_filler(i)]
    used = instance_area(block, cells)
    utilization = used / (core_area - blocked_area(block))
    target = float(settings["start_utilization"])
    problems = []
    if round(100 * utilization, 2) > round(100 * target, 2):
        problems.append(f"floorplan utilization {100 * utilization:.2f}%, over the target {100 * target:.2f}%")
    listed = pending_miss("starting_utilization")
    pending = None
    if listed and abs(listed[0] - 100 * utilization) < 0.005 and abs(listed[1] - 100 * target) < 0.005:
        pending = listed[2]
    report.check("starting utilization", problems, f"{100 * utilization:.2f}% of the core less the keep-out", pending)


def report_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    insts = [i for i in block.getInsts() if not is_filler(i)]
    without_taps = [i for i in insts if i.getMaster().getType() != "CORE_WELLTAP"]
    free = instance_area(block, without_taps) / (core_area - blocked_area(block))
    whole = instance_area(block, insts) / core_area
    print(f"INFO  placed utilization {100 * free:.2f}% of the core less the keep-out, {100 * whole:.2f}% of the core")


# CELL MIX AND SIZE
# Instances are cells and tie cells, without taps, fill and macros. The size is held to the
# specification's corrected plan, at placement and routed, and reported against the
# requirement's 50,000.

def is_logic(inst):
    master = inst.getMaster()
    return not (is_filler(inst) or master.isBlock() or master.getType() == "CORE_WELLTAP")


def check_cells(report, block, settings):
    cells = [i for i in block.getInsts() if is_logic(i)]
    slvt = [i for i in cells if i.getMaster().getName().endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(cells) if cells else 1.0
    limit = float(settings["slvt_limit"])
    problems = [] if cells and share <= limit else [f"{100 * share:.2f}% of {len(cells)} cells are SLVT, over {100 * limit:.0f}%"]
    report.check("SLVT share", problems, f"{len(slvt)} of {len(cells)} cells, {100 * share:.2f}%")


def check_size(report, block, final):
    cells = [i for i in block.getInsts() if is_logic(i)]
    planned = PLANNED_ROUTED if final else PLANNED_PLACED
    excess = len(cells) / planned - 1
    problems = []
    if abs(excess) > SIZE_TOLERANCE:
        problems.append(f"{len(cells)} instances, {100 * excess:+.1f}% from the planned {planned}, "
                        f"beyond {100 * SIZE_TOLERANCE:.0f}%")
    report.check("instances as planned", problems,
                 f"{len(cells)}, {100 * excess:+.1f}% from the planned {planned} {'routed' if final else 'placed'}, "
                 f"{100 * (len(cells) / REQUIRED_INSTANCES - 1):+.1f}% from the requirement's {REQUIRED_INSTANCES}")


# KEEP-OUT

def check_keepout(report, block):
    halo_region = keepout_region(block, KEEPOUT_HALO_UM)
    region = keepout_region(block, 0.0)
    problems = []
    hard = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    if not any(covers(b, halo_region) for b in hard):
        problems.append("no hard placement blockage covers the keep-out and its halo")
    for layer in KEEPOUT_LAYERS:
        boxes = [o.getBBox() for o in block.getObstructions()
                 if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == layer]
        if not any(covers(b, region) for b in boxes):
            problems.append(f"no {layer} routing blockage covers the keep-out")
    where = (f"x {microns(block, region.xMin()):.3f} to {microns(block, region.xMax()):.3f} um, "
             f"y {microns(block, region.yMin()):.3f} to {microns(block, region.yMax()):.3f} um in die coordinates")
    report.check("monitor keep-out blocked", problems, where)

    problems = []
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), halo_region):
            problems.append(f"instance {inst.getName()} ({inst.getMaster().getName()}) lies in the keep-out or its halo")
    for row in block.getRows():
        if overlaps(row.getBBox(), halo_region):
            problems.append(f"row {row.getName()} runs through the keep-out or its halo")
    report.check("monitor keep-out and halo free of instances and rows", problems, f"{KEEPOUT_HALO_UM} um halo")

    problems = []
    # M1 to M3 shapes: wires and vias, special wires, pins and fill
    def lower(layer):
        return layer is not None and layer.getName() in KEEPOUT_LAYERS

    shapes = 0
    for net in block.getNets():
        for kind, items in (("wire", wire_shapes(net)), ("special wire", special_shapes(net))):
            for layer, box in items:
                if not lower(layer):
                    continue
                shapes += 1
                if overlaps(box, region):
                    problems.append(f"{net.getName()} has a {layer.getName()} {kind} shape in the keep-out at "
                                    f"({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f})")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if lower(box.getTechLayer()) and overlaps(box, region):
                    problems.append(f"pin {bterm.getName()} lies in the keep-out on {box.getTechLayer().getName()}")
    for fill in block.getFills():
        if lower(fill.getTechLayer()) and overlaps(fill.getRect(), region):
            problems.append(f"{fill.getTechLayer().getName()} fill lies in the keep-out")
    report.check("monitor keep-out free of M1 to M3 shapes", problems, f"{shapes} M1 to M3 shapes of nets tested")


# PINS

def expected_side(name):
    for prefix, side in PIN_SIDES.items():
        if name.startswith(prefix):
            return side
    return None


def pin_side(block, box):
    die = block.getDieArea()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    side = min(distances, key=distances.get)
    return side if distances[side] == 0 else None


def check_pins(report, block, settings):
    top_layer = settings["signal_layers"].split("-")[-1]
    top_level = block.getTech().findLayer(top_layer).getRoutingLevel()
    problems = []
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        side = expected_side(name)
        if side is None:
            problems.append(f"{name} belongs to no pin group")
            continue
        pins = bterm.getBPins()
        if not pins:
            problems.append(f"{name} has no pin")
            continue
        for pin in pins:
            if str(pin.getPlacementStatus()) not in PLACED:
                problems.append(f"{name} is not placed")
            for box in pin.getBoxes():
                found = pin_side(block, box)
                if found != side:
                    problems.append(f"{name} is on the {found or 'inside'} edge, not the {side}")
                if box.getTechLayer().getRoutingLevel() > top_level:
                    problems.append(f"{name} is on {box.getTechLayer().getName()}, above {top_layer}")
    report.check("pins on their sides", problems, f"{count} signal pins")


# MACROS

def facing_gap(block, inst, macros):
    """Distance from the macro's pin edge to the core edge or the next macro that it faces."""
    box = inst.getBBox()
    core = block.getCoreArea()
    pins_east = inst.getOrient() == "MY"
    gap = (core.xMax() - box.xMax()) if pins_east else (box.xMin() - core.xMin())
    for other in macros:
        if other is inst:
            continue
        ob = other.getBBox()
        if ob.yMin() >= box.yMax() or ob.yMax() <= box.yMin():
            continue
        if pins_east and ob.xMin() >= box.xMax():
            gap = min(gap, ob.xMin() - box.xMax())
        if not pins_east and ob.xMax() <= box.xMin():
            gap = min(gap, box.xMin() - ob.xMax())
    return microns(block, gap)


def check_macros(report, block, settings):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    pin_pitch = round(float(settings["macro_pin_pitch"]) * block.getDbUnitsPerMicron())
    channel = float(settings["macro_channel"])
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    problems = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() not in UPRIGHT:
            problems.append(f"{name} is {inst.getOrient()}, not upright (R0 or MY)")
        if str(inst.getPlacementStatus()) not in FIXED:
            problems.append(f"{name} is not fixed")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            problems.append(f"{name} is not inside the core")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} is off the manufacturing grid")
        if box.yMin() % pin_pitch:
            problems.append(f"{name} has its M4 pins off track")
        for other in macros:
            if other is not inst and other.getName() > name and overlaps(box, other.getBBox()):
                problems.append(f"{name} overlaps {other.getName()}")
        if facing_gap(block, inst, macros) < channel - 1.0:
            problems.append(f"{name} pins face {facing_gap(block, inst, macros):.2f} um of space, not a channel")

    # regions and counts
    width, height = core.dx(), core.dy()
    for master, units in MACRO_UNITS.items():
        for unit, count in units.items():
            members = [i for i in macros if i.getMaster().getName() == master and i.getName().startswith(unit + ".")]
            if len(members) != count:
                problems.append(f"{len(members)} {master} macros under {unit}, expected {count}")
            for inst in members:
                box = inst.getBBox()
                x = ((box.xMin() + box.xMax()) / 2 - core.xMin()) / width
                y = ((box.yMin() + box.yMax()) / 2 - core.yMin()) / height
                north = box.yMax() >= core.yMax() - pin_pitch
                wanted = {"u_retry": x > 0.5 and north, "u_age": x < 0.5 and north,
                          "u_drain": 0.35 < x < 0.65 and north, "u_persist": x > 0.9 and 0.2 < y < 0.8}[unit]
                if not wanted:
                    problems.append(f"{inst.getName()} is outside the {unit} region")

    # paired rows
    for unit in ("u_retry", "u_age"):
        row = sorted((i for i in macros if i.getName().startswith(unit + ".")), key=lambda i: i.getBBox().xMin())
        gaps = [microns(block, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(row, row[1:])]
        if len(gaps) == 3 and not (abs(gaps[0] - channel) < 1.0 and gaps[1] == 0 and abs(gaps[2] - channel) < 1.0):
            problems.append(f"{unit} gaps {gaps} are not two pairs with {channel} um channels")
    report.check("macros upright, placed and paired", problems, f"{len(macros)} macros")


# SUPPLIES AND LAYERS

def check_supplies(report, block):
    problems = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a supply net")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or not net.getSWires():
            problems.append(f"{name} has no grid")
    report.check("every supply pin on the grid's nets", problems)


def check_layers(report, block, settings):
    tech = block.getTech()
    top_signal = tech.findLayer(settings["signal_layers"].split("-")[-1]).getRoutingLevel()
    top_clock = tech.findLayer(settings["clock_layers"].split("-")[-1]).getRoutingLevel()
    problems = []
    if settings["signal_layers"].split("-")[-1] != SIGNAL_TOP_LAYER:
        problems.append(f"signal layers {settings['signal_layers']} do not end on {SIGNAL_TOP_LAYER}")
    if top_clock > top_signal:
        problems.append(f"clock layers {settings['clock_layers']} go above the signal layers")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        supply_layers.add(box.getTechLayer().getName())
            continue
        for layer, _ in wire_segments(net):
            if layer is not None and layer.getRoutingLevel() > top_signal:
                problems.append(f"{net.getName()} is routed on {layer.getName()}")
                break
    if supply_layers != SUPPLY_PIN_LAYERS:
        problems.append(f"supply pins on {sorted(supply_layers)}, not M8 and M9")
    report.check("routing layers", problems, f"signals to {settings['signal_layers'].split('-')[-1]}, supply pins on M8 and M9")


# SCAN

def driver_through_buffers(net, kinds=("BUF", "HB")):
    """The first driver of a net that is not a buffer or hold delay cell, as (instance or None, port name or None)."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return None, bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
        if driver is None:
            return None, None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(kinds):
            net = inst.findITerm("A").getNet()
            continue
        return inst, None
    return None, None


def clock_port(net):
    """The clock port behind a flop's clock net, through buffers, inverters and clock gates."""
    seen = 0
    while net is not None and seen < 100:
        seen += 1
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        source = inst.findITerm(pin)
        net = source.getNet() if source is not None else None
    return None


def check_scan(report, block):
    problems = []
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith(("SDFH", "SDFL"))]
    plain = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith(("DFFH", "DFFL"))]
    problems += [f"{name} is not a scan flop" for name in plain]
    for flop in flops:
        enable = flop.findITerm("SE").getNet()
        source = driver_through_buffers(enable)
        if source != (None, "scan_en"):
            problems.append(f"{flop.getName()}/SE is not driven by scan_en")

    sources = {flop.getId(): driver_through_buffers(flop.findITerm("SI").getNet()) for flop in flops}
    looped = [f for f in flops if sources[f.getId()][0] is not None and sources[f.getId()][0].getId() == f.getId()]
    if len(looped) == len(flops):
        report.check("scan flops", problems, f"{len(flops)} scan flops; chains NOT STITCHED YET, every SI on its own QN")
        return
    if looped:
        problems.append(f"{len(looped)} of {len(flops)} scan inputs still loop to their own QN in a stitched design")

    # Stitched: follow each chain from scan_in to scan_out, through buffers.
    followers = {}
    heads = {}
    for flop in flops:
        inst, port = sources[flop.getId()]
        if inst is not None:
            followers.setdefault(inst.getId(), []).append(flop)
        elif port is not None:
            heads.setdefault(port, []).append(flop)
        else:
            problems.append(f"{flop.getName()}/SI has no driver")
    lengths = []
    covered = set()
    for index in range(9):
        starts = heads.get(f"scan_in[{index}]", [])
        if len(starts) != 1:
            problems.append(f"scan_in[{index}] starts {len(starts)} chains")
            continue
        flop = starts[0]
        last = None
        length = 0
        clocks = set()
        while flop is not None and flop.getId() not in covered:
            covered.add(flop.getId())
            clocks.add(clock_port(flop.findITerm("CLK").getNet()))
            length += 1
            last = flop
            following = followers.get(flop.getId(), [])
            if len(following) > 1:
                problems.append(f"chain {index} forks after {flop.getName()}")
            flop = following[0] if following else None
        port = block.findBTerm(f"scan_out[{index}]")
        # Chains invert at every flop, so an inverter may stand before scan_out.
        end, _ = driver_through_buffers(port.getNet() if port else None, ("BUF", "HB", "INV"))
        if last is None or end is None or end.getId() != last.getId():
            problems.append(f"chain {index} does not end on scan_out[{index}]")
        wanted = "reg_clk" if index == 8 else "clk"
        if clocks != {wanted}:
            problems.append(f"chain {index} is clocked by {sorted(c or '?' for c in clocks)}, not {wanted} alone")
        lengths.append(length)
    if len(covered) != len(flops):
        problems.append(f"{len(flops) - len(covered)} scan flops are on no chain")
    report.check("scan chains", problems, f"chain lengths {lengths}")


def main():
    arguments = [a for a in sys.argv[1:] if a != "--final"]
    if len(arguments) != 3:
        sys.exit("usage: openroad -python scripts/check_floorplan.py SETTINGS.tcl FLOORPLAN.odb PLACED.odb [--final]")
    settings = flow_settings(arguments[0])
    report = Report()

    _, floorplan = load_block(arguments[1])
    check_outline(report, floorplan, settings)
    check_start_utilization(report, floorplan, settings)

    _, placed = load_block(arguments[2])
    unplaced = [f"{i.getName()} is not placed" for i in placed.getInsts() if not i.isPlaced()]
    report.check("every instance placed", unplaced)
    report_utilization(placed)
    check_keepout(report, placed)
    check_pins(report, placed, settings)
    check_macros(report, placed, settings)
    check_supplies(report, placed)
    check_layers(report, placed, settings)
    check_scan(report, placed)
    check_size(report, placed, "--final" in sys.argv)
    if "--final" in sys.argv:
        check_cells(report, placed, settings)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed, {report.open} open")
    sys.exit(1 if report.failed else 0)


main()
