import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL_PIN_LAYERS = {"M4.PIN", "M5.PIN"}
STRAP_LAYERS = {"M8.STRAP": "m8", "M9.STRAP": "m9"}

# Drawing order: later layers are drawn over earlier ones.
LAYERS = [
    ("die", 0x000000, 0xf4f4f4, 0),
    ("cell", 0x6f8fbf, 0x6f8fbf, 0),
    ("tap", 0xb0b0b0, 0xb0b0b0, 0),
    ("keepout", 0xc03030, 0xc03030, 2),
    ("macro", 0x207a40, 0x48a868, 0),
    ("m8", 0x8a5a9a, 0x8a5a9a, 9),
    ("m9", 0x5a5a5a, 0x5a5a5a, 9),
    ("pin", 0xe08000, 0xe08000, 0),
]


def lef_files(platform, macros):
    return [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
        [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
        [f"{platform}/lef/{macro}.lef" for macro in macros]


def lef_sizes(paths):
    """Width and height in um of every LEF macro, since the reader leaves its cells empty."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "1/0"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "2/0"
    config.produce_pins = True
    config.create_other_layers = True
    config.produce_routing = False
    # The top straps only, so that the picture shows where the top connects.
    config.produce_special_routing = True
    config.special_routing_suffix = ".STRAP"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def picture_layout(layout, macros, sizes):
    """A flat layout with one layer for each kind of object, in um."""
    top = layout.top_cell()
    outline = layout.find_layer(1, 0)
    blockage = layout.find_layer(2, 0)
    if outline is None or blockage is None:
        sys.exit("layout_picture: the DEF gave no cell outlines or no placement blockage")
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("fpa")
    index = {name: picture.layer(number, 0) for number, (name, *_rest) in enumerate(LAYERS)}

    canvas.shapes(index["die"]).insert(top.bbox_per_layer(outline) if not top.bbox_per_layer(outline).empty() else top.bbox())
    for box in top.shapes(blockage).each():
        canvas.shapes(index["keepout"]).insert(box.bbox())

    counts = {"cell": 0, "tap": 0, "macro": 0}
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        if name in macros:
            kind = "macro"
        elif name.startswith("TAPCELL"):
            kind = "tap"
        elif "_ASAP7_" in name:
            kind = "cell"
        else:
            continue
        if name not in sizes:
            sys.exit(f"layout_picture: no LEF size for {name}")
        width, height = sizes[name]
        counts[kind] += 1
        canvas.shapes(index[kind]).insert(db.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(instance.trans))

    for layer_info in layout.layer_infos():
        # The reader merges a layer's names when they share a datatype (M8.STRAP;M8).
        for strap in set(layer_info.name.split(";")) & set(STRAP_LAYERS):
            target = canvas.shapes(index[STRAP_LAYERS[strap]])
            for shape in top.shapes(layout.layer(layer_info)).each():
                target.insert(shape.bbox())
        # Signal pins only, since the M8 and M9 supply pins would cover the picture.
        if layer_info.name in SIGNAL_PIN_LAYERS:
            for shape in top.shapes(layout.layer(layer_info)).each():
                box = shape.bbox()
                grown = box.enlarged(db.Vector(int(0.4 / layout.dbu), int(0.4 / layout.dbu)))
                canvas.shapes(index["pin"]).insert(grown)
    if not counts["macro"] or not counts["cell"]:
        sys.exit(f"layout_picture: found {counts} in the DEF")
    print(f"layout_picture: {counts['cell']} cells, {counts['tap']} taps, {counts['macro']} macros")
    return picture


def render(picture, path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, frame, fill, pattern) in enumerate(LAYERS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--macros", default="fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46")
    args = parser.parse_args()
    macros = args.macros.split()
    lefs = lef_files(args.platform, macros)
    layout = read_def(args.def_file, lefs)
    render(picture_layout(layout, macros, lef_sizes(lefs)), args.png, args.width)


main()
