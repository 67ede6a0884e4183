#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

import klayout.db
from views_manifest import MANIFEST, sha256

DESIGN = "fpa"
OUTLINE_LAYER = (235, 0)                 # DIEAREA in the platform's layer map


def replace(path, text):
    """Write a new file in place of a hard link, so that the original views stay as they are."""
    os.remove(path)
    mode = "wb" if isinstance(text, bytes) else "w"
    with open(path, mode) as handle:
        handle.write(text)


def refresh_manifest(folder):
    lines = [line for line in open(os.path.join(folder, MANIFEST)).read().splitlines()
             if not line.startswith("file ")]
    for name in sorted(os.listdir(folder)):
        if name != MANIFEST:
            path = os.path.join(folder, name)
            lines.append(f"file        {os.path.getsize(path)} {sha256(path)} {name}")
    replace(os.path.join(folder, MANIFEST), "\n".join(lines) + "\n")


def substitute(path, pattern, replacement, flags=0):
    text, count = re.subn(pattern, replacement, open(path).read(), count=1, flags=flags)
    if count != 1:
        sys.exit(f"views_spoil: no match for {pattern} in {path}")
    replace(path, text)


def gds_edit(path, edit):
    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    edit(layout, top)
    os.remove(path)
    layout.write(path)


def grow_outline(layout, top):
    grown = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) != OUTLINE_LAYER:
            continue
        for shape in list(top.shapes(index).each()):
            box = shape.box
            shape.box = klayout.db.Box(box.left, box.bottom, box.right + round(1.0 / layout.dbu), box.top)
            grown += 1
    if grown != 1:
        sys.exit(f"views_spoil: {grown} outline boxes")


def drop_label(name):
    def edit(layout, top):
        dropped = 0
        for index in layout.layer_indexes():
            for shape in list(top.shapes(index).each()):
                if shape.is_text() and shape.text.string == name:
                    top.shapes(index).erase(shape)
                    dropped += 1
        if dropped != 1:
            sys.exit(f"views_spoil: {dropped} labels of {name}")
    return edit


def move_lef_pin(path, name, step):
    """Shift every rectangle of one pin by step um along x."""
    lines = open(path).read().split("\n")
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif words[:2] == ["END", name]:
            inside = False
        elif inside and words and words[0] == "RECT":
            left, bottom, right, top = (float(value) for value in words[1:5])
            lines[number] = (line[:line.index("RECT")] +
                             f"RECT  {left + step:.3f} {bottom:.3f} {right + step:.3f} {top:.3f} ;")
            moved += 1
    if not moved:
        sys.exit(f"views_spoil: no pin {name} in {path}")
    replace(path, "\n".join(lines))


def swap_scan_flops(path):
    """Swap two neighbouring flops in the middle of the first chain, and return the one that
    the netlist has at the first of the two places."""
    lines = open(path).read().split("\n")
    elements = []
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["-"] and elements:
            break
        if words[1:] == ["(", "IN", "SI", ")", "(", "OUT", "QN", ")"]:
            elements.append(number)
    if len(elements) < 4:
        sys.exit(f"views_spoil: no chain to spoil in {path}")
    first, second = elements[len(elements) // 2], elements[len(elements) // 2 + 1]
    name = lines[first].split()[0]
    lines[first], lines[second] = lines[second], lines[first]
    replace(path, "\n".join(lines))
    return re.sub(r"\\(.)", r"\1", name)


def copy_late_arc(path, port):
    """Give the port's early arc the late arc's tables."""
    text = open(path).read()
    start = text.find(f'    pin("{port}") {{\n')
    end = text.find("\n    }\n", start)
    if start < 0 or end < 0:
        sys.exit(f"views_spoil: no pin {port} in {path}")
    block = text[start:end]
    groups = block.split("      timing() {\n")[1:]
    clocked = [group for group in groups if re.search(r"timing_type : (rising|falling)_edge;", group)]
    if len(clocked) != 3:
        sys.exit(f"views_spoil: {port} has {len(clocked)} clocked groups, not a late and two early ones")
    late = dict(re.findall(r"(\w+)\(\w+\) \{\s*index_1\(\"[^\"]*\"\);\s*values\(\"([^\"]*)\"\)", clocked[0]))

    spoiled = block
    for group in clocked[1:]:
        spoiled = spoiled.replace(group, re.sub(
            r'((\w+)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")[^"]*("\))',
            lambda match: match[1] + late[match[2]] + match[3], group))
    if spoiled == block:
        sys.exit(f"views_spoil: the early arc of {port} already equals the late one")
    replace(path, text[:start] + spoiled + text[end:])


def cut_spef(path):
    with open(path, "rb") as handle:
        data = handle.read()
    replace(path, data[:len(data) // 2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("fault", choices=(
        "manifest_stale", "model_missing", "netlist_port_renamed", "lef_pin_moved", "gds_outline_grown",
        "gds_label_missing", "liberty_cell_renamed", "liberty_arc_changed", "liberty_early_late", "spef_cut",
        "sdc_unknown_port", "scan_order_swapped"))
    parser.add_argument("--expect", help="file for the name that the check must give, where the fault picks it")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.views, MANIFEST)):
        sys.exit(f"views_spoil: {args.views} has no {MANIFEST}")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in os.listdir(args.views):
        os.link(os.path.join(args.views, name), os.path.join(args.out, name))

    folder = args.out
    fault = args.fault
    if fault == "manifest_stale":
        path = os.path.join(folder, f"{DESIGN}.shift.sdc")
        replace(path, open(path).read() + "# edited after the manifest was written\n")
    elif fault == "model_missing":
        os.remove(os.path.join(folder, f"{DESIGN}_FF.lib"))
    elif fault == "netlist_port_renamed":
        path = os.path.join(folder, f"{args.level}.v")
        text = open(path).read()
        text, count = re.subn(r"\breg_we\b", "reg_write", text)
        if not count:
            sys.exit(f"views_spoil: no reg_we in {path}")
        replace(path, text)
    elif fault == "lef_pin_moved":
        move_lef_pin(os.path.join(folder, f"{DESIGN}.lef"), "dir_req_valid", 1.0)
    elif fault == "gds_outline_grown":
        gds_edit(os.path.join(folder, f"{args.level}.gds"), grow_outline)
    elif fault == "gds_label_missing":
        gds_edit(os.path.join(folder, f"{args.level}.gds"), drop_label("drn_rd_valid"))
    elif fault == "liberty_cell_renamed":
        substitute(os.path.join(folder, f"{DESIGN}_TT.lib"), r"\bcell \(\"?fpa\"?\)", 'cell ("fpa_renamed")')
    elif fault == "liberty_arc_changed":
        # The setup value of the rising input at dir_req_valid gains 40 ps.
        path = os.path.join(folder, f"{DESIGN}_SS.lib")
        pattern = (r'(pin\("dir_req_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*'
                   r'values\(")([-\d.]+)')
        match = re.search(pattern, open(path).read(), re.S)
        if not match:
            sys.exit(f"views_spoil: no setup arc at dir_req_valid in {path}")
        substitute(path, pattern, lambda found: found[1] + f"{float(found[2]) + 40.0:.5f}", re.S)
    elif fault == "liberty_early_late":
        copy_late_arc(os.path.join(folder, f"{DESIGN}_TT.lib"), "dir_vrd_valid")
    elif fault == "scan_order_swapped":
        name = swap_scan_flops(os.path.join(folder, f"{DESIGN}.scan.def"))
        if args.expect:
            with open(args.expect, "w") as handle:
                handle.write(name + "\n")
    elif fault == "spef_cut":
        cut_spef(os.path.join(folder, f"{args.level}.spef"))
    elif fault == "sdc_unknown_port":
        path = os.path.join(folder, f"{DESIGN}.shift.sdc")
        replace(path, open(path).read() + "set_false_path -from [get_ports no_such_port]\n")

    if fault != "manifest_stale":
        refresh_manifest(folder)
    print(f"views_spoil: {fault} in {folder}")


if __name__ == "__main__":
    main()
