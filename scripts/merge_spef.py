import re
import sys

UNIT_SCALE = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12,
              "F": 1.0, "PF": 1e-12, "FF": 1e-15,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6,
              "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}
MAPPED = re.compile(r"\*(\d+)")


def unescaped(name):
    return name.replace("\\", "")


def read_spef(path):
    """Header lines, units, the ports section and each net's block, with mapped names written out."""
    header = []
    units = {}
    names = {}
    ports = []
    nets = {}
    section = "header"
    block = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if section == "header":
                if words and words[0] == "*NAME_MAP":
                    section = "names"
                    continue
                if words and words[0] == "*PORTS":
                    section = "ports"
                    ports.append(line)
                    continue
                if words and words[0] == "*D_NET":
                    section = "nets"
                else:
                    if words and words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                        units[words[0]] = float(words[1]) * UNIT_SCALE[words[2].upper()]
                    header.append(line)
                    continue
            if section == "names":
                if not words:
                    continue
                if words[0] == "*PORTS":
                    section = "ports"
                    ports.append(line)
                    continue
                if words[0] == "*D_NET":
                    section = "nets"
                elif len(words) == 2 and MAPPED.fullmatch(words[0]):
                    names[words[0][1:]] = words[1]
                    continue
                else:
                    sys.exit(f"merge_spef: {path}: unparsed name map line: {line}")
            if section == "ports":
                if words and words[0] == "*D_NET":
                    section = "nets"
                else:
                    ports.append(MAPPED.sub(lambda m: names[m.group(1)], line))
                    continue
            if section == "nets":
                line = MAPPED.sub(lambda m: names[m.group(1)], line)
                words = line.split()
                if words and words[0] == "*D_NET":
                    if block is not None:
                        sys.exit(f"merge_spef: {path}: *D_NET {words[1]} inside another net")
                    block = [line]
                    net = words[1]
                elif block is not None:
                    block.append(line)
                    if words and words[0] == "*END":
                        nets[unescaped(net)] = block
                        block = None
                elif words:
                    sys.exit(f"merge_spef: {path}: unparsed line outside a net: {line}")
    if block is not None:
        sys.exit(f"merge_spef: {path}: net {net} has no *END")
    for unit in ("*C_UNIT", "*R_UNIT"):
        if unit not in units:
            sys.exit(f"merge_spef: {path}: no {unit}")
    return header, units, ports, nets


def rescaled(block, capacitance, resistance):
    """A net's block with its capacitances and resistances multiplied into the other file's units."""
    lines = []
    part = None
    for line in block:
        words = line.split()
        if words and words[0] == "*D_NET":
            lines.append(f"*D_NET {words[1]} {float(words[2]) * capacitance:.6g}")
            continue
        if words and words[0].startswith("*"):
            part = words[0]
            lines.append(line)
            continue
        if part == "*CAP" and len(words) in (3, 4):
            lines.append(" ".join(words[:-1] + [f"{float(words[-1]) * capacitance:.6g}"]))
        elif part == "*RES" and len(words) == 4:
            lines.append(" ".join(words[:-1] + [f"{float(words[-1]) * resistance:.6g}"]))
        else:
            lines.append(line)
    return lines


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: merge_spef.py EXTRACTED.spef ESTIMATED.spef NETS.txt OUT.spef")
    base_header, base_units, base_ports, base_nets = read_spef(sys.argv[1])
    _, estimate_units, _, estimate_nets = read_spef(sys.argv[2])
    with open(sys.argv[3]) as handle:
        changed = {unescaped(line.strip()) for line in handle if line.strip()}
    capacitance = estimate_units["*C_UNIT"] / base_units["*C_UNIT"]
    resistance = estimate_units["*R_UNIT"] / base_units["*R_UNIT"]

    # A changed net, and one that the extraction lacks, comes from the estimate, and every other
    # net from the extraction. A changed net that global routing left out (one with no loads)
    # stays without parasitics, and is counted.
    missing = changed - set(estimate_nets)
    extracted = estimated = 0
    with open(sys.argv[4], "w") as out:
        out.write("\n".join(base_header) + "\n")
        out.write("\n".join(base_ports) + "\n\n")
        for net, block in base_nets.items():
            if net not in changed:
                out.write("\n".join(block) + "\n\n")
                extracted += 1
        for net, block in estimate_nets.items():
            if net in changed or net not in base_nets:
                out.write("\n".join(rescaled(block, capacitance, resistance)) + "\n\n")
                estimated += 1
    print(f"merge_spef: {extracted} nets extracted, {estimated} estimated, "
          f"{len(missing)} changed nets without an estimate" + (f" ({sorted(missing)[0]} among them)" if missing else ""))


main()
