# ===========================================================================
# layout_picture.py  PNG picture of a placed or routed DEF
# ===========================================================================

import argparse
import fnmatch
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Cell classes by master name, first match wins: name, pattern, colour
CLASSES = (
    ("macro", r"^fake", 0x4C78A8),
    ("register", r"^(SDF|DFF)", 0xE45756),
    ("clock gate", r"^ICG", 0xB279A2),
    ("buffer", r"^(BUF|HB)", 0xF2A33A),
    ("tap and fill", r"^(TAP|FILL|DECAP)", 0xD8D8D8),
    ("logic", r".", 0x72B7B2),
)

MARK_COLOUR = 0x2CA02C

WIRE_COLOURS = {"M2": 0x9DB9E8, "M3": 0xA8D8A0, "M4": 0xF0D080, "M5": 0xF0A0A0, "M6": 0xA0E0E0, "M7": 0xE0A8E0}


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise SystemExit("layout_picture: no MACRO sizes in the LEF files")
    return sizes


def main():
    parser = argparse.ArgumentParser(description="picture of a layout")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--wires", action="store_true", help="draw the signal wires too")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this box, in microns")
    parser.add_argument("--mark", help="instance name pattern drawn in a colour of its own, such as 'spare_*'")
    options = parser.parse_args()

    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.lef_files = options.lef
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "BLOCKAGE"
    config.produce_routing = options.wires
    config.produce_special_routing = options.wires
    config.instance_property_name = 1
    config.produce_via_geometry = options.wires
    for flag in ("produce_regions", "produce_labels",
                 "produce_lef_labels", "produce_lef_pins", "produce_obstructions", "produce_blockages"):
        setattr(config, flag, False)

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.top_cell()
    sizes = macro_sizes(options.lef)

    # each library cell gets a box of its LEF size on the layer of its class
    class_layers = {name: layout.layer(100 + index, 0, name) for index, (name, _, _) in enumerate(CLASSES)}
    dbu = layout.dbu
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name not in sizes:
            continue
        width, height = sizes[cell.name]
        for name, pattern, _ in CLASSES:
            if re.search(pattern, cell.name):
                box = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
                cell.shapes(class_layers[name]).insert(box)
                break

    # marked instances get a box of their own in the top cell
    mark_layer = layout.layer(99, 0, "marked")
    marked = 0
    if options.mark:
        for instance in top.each_inst():
            name = instance.property(1)
            if name is not None and fnmatch.fnmatchcase(str(name), options.mark):
                top.shapes(mark_layer).insert(instance.bbox())
                marked += 1
        if marked == 0:
            print(f"layout_picture: no instance matches {options.mark}", file=sys.stderr)
            return 1
        print(f"layout_picture: {marked} instances marked ({options.mark})")

    with tempfile.TemporaryDirectory() as folder:
        picture_layout = str(Path(folder) / "picture.oas")
        layout.write(picture_layout)
        view = lay.LayoutView()
        view.load_layout(picture_layout, True)
    view.clear_layers()
    shown = [("OUTLINE", "31/0", 0x000000), ("BLOCKAGE", "32/0", 0x9090FF)]
    shown += [(name, f"{100 + index}/0", colour) for index, (name, _, colour) in enumerate(CLASSES)]
    if options.mark:
        shown.append(("marked", "99/0", MARK_COLOUR))
    if options.wires:
        shown += [(name, name, colour) for name, colour in WIRE_COLOURS.items()]
    for name, source, colour in shown:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        hollow = name == "OUTLINE" or (options.wires and name not in WIRE_COLOURS)
        node.dither_pattern = 2 if name == "BLOCKAGE" else (1 if hollow else 0)
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("text-visible", "false"),
                       ("ghost-cells-visible", "false"), ("grid-visible", "false")):
        view.set_config(key, value)
    view.max_hier()
    if options.window:
        box = db.DBox(*options.window)
        view.zoom_box(box)
    else:
        view.zoom_fit()
        box = top.dbbox()
    height = max(1, int(options.width * box.height() / box.width()))
    view.save_image(options.png_file, options.width, height)
    if not Path(options.png_file).is_file():
        print(f"layout_picture: no picture written to {options.png_file}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
