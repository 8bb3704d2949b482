"""Layout picture of the hand-off layout for the README."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = {
    "fakeram_256x128": ("bank data 256x128", 0x23406e),
    "fakeram_256x64": ("bank check 256x64", 0x7a3b8f),
    "fakeram7_64x256": ("buffer data 64x256", 0x1e7a4a),
    "fakeram7_64x28": ("buffer check 64x28", 0x7fb83a),
}
CELL_COLOR = 0xa8c3dc
CHANNEL_COLOR = 0xf0a848
CHANNEL_EDGE = 0xb06a10
INK = 0x202020
WHITE = 0xffffff
HOLLOW = 1

# picture layers, each drawn over those before it in DRAWING_ORDER
TEXT, CELLS, CHANNEL_CELLS, CHANNEL, DIE, BAR, MACRO_TEXT = 1, 2, 3, 4, 5, 6, 7
MACRO_LAYERS = {master: 10 + index for index, master in enumerate(MACROS)}
DRAWING_ORDER = [TEXT, CELLS, CHANNEL_CELLS, CHANNEL, *MACRO_LAYERS.values(), DIE, BAR, MACRO_TEXT]

# Fill, decap and tap cells fill every row after routing and would hide
# where the logic sits.
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_regions(path):
    regions = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: unparsed line: {line.rstrip()}")
            regions[fields[0]] = db.DBox(*(float(value) for value in fields[1:]))
    if "middle_channel" not in regions:
        fail(f"{path} has no middle channel")
    return regions


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    # The reader would warn about every layer that the picture leaves out.
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.instance_property_name = 1
    for setting in ("produce_blockages", "produce_fills", "produce_labels", "produce_lef_labels",
                    "produce_lef_pins", "produce_obstructions", "produce_pins",
                    "produce_placement_blockages", "produce_regions", "produce_routing",
                    "produce_special_routing", "produce_via_geometry"):
        setattr(config, setting, False)
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    regions = read_regions(args.regions)
    # The reader takes relative LEF paths from the DEF's folder.
    lef_dir = os.path.join(os.path.abspath(args.platform), "lef")
    lefs = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
    lefs += [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
    lefs += [f"{lef_dir}/{master}.lef" for master in MACROS]
    layout = read_def(args.def_file, lefs)
    top = layout.top_cell()
    outline_layer = layout.find_layer("OUTLINE")
    if outline_layer is None:
        fail("the DEF gave no cell outlines")
    die = db.DBox(top.dbbox_per_layer(outline_layer))

    # cells and macros by master
    outlines = {}
    cells = db.Region()
    macros = {master: [] for master in MACROS}
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA"):
            continue
        if master not in outlines:
            outlines[master] = instance.cell.bbox_per_layer(outline_layer)
            if outlines[master].empty():
                fail(f"no LEF outline for master {master}")
        box = outlines[master].transformed(instance.trans)
        if master in MACROS:
            macros[master].append((instance.property(1), box))
        elif not PHYSICAL_CELL.match(master):
            cells.insert(box)
    for master, placed in macros.items():
        if not placed:
            fail(f"the DEF has no instance of {master}")

    picture = db.Layout()
    picture.dbu = layout.dbu
    drawing = picture.create_cell("picture")
    to_dbu = db.CplxTrans(layout.dbu).inverted()
    to_um = db.CplxTrans(layout.dbu)

    # standard cells, apart inside the middle channel
    channel = db.Region(to_dbu * regions["middle_channel"])
    cells.merge()
    drawing.shapes(picture.layer(CELLS, 0)).insert(cells - channel)
    drawing.shapes(picture.layer(CHANNEL_CELLS, 0)).insert(cells & channel)
    drawing.shapes(picture.layer(CHANNEL, 0)).insert(channel)

    for master, layer in MACRO_LAYERS.items():
        shapes = drawing.shapes(picture.layer(layer, 0))
        for _, box in macros[master]:
            shapes.insert(box)
    drawing.shapes(picture.layer(DIE, 0)).insert(to_dbu * die)

    text_size = 4.5

    def label(layer, text, x, y, rotation=0, halign=db.HAlign.HAlignCenter):
        item = db.DText(text, db.DTrans(rotation, False, x, y))
        item.size = text_size
        item.halign = halign
        item.valign = db.VAlign.VAlignCenter
        drawing.shapes(picture.layer(layer, 0)).insert(item)

    # bank names on the check macros, and the writeback buffer
    for name, box in macros["fakeram_256x64"]:
        bank = re.search(r"bank[^0-9]*([0-9]+)", name or "")
        if not bank:
            fail(f"macro {name} names no bank")
        center = to_um * box.center()
        label(MACRO_TEXT, f"bank {bank.group(1)}", center.x, center.y, rotation=1)
    buffer = db.Box()
    for _, box in macros["fakeram7_64x256"]:
        buffer += box
    center = to_um * buffer.center()
    label(MACRO_TEXT, "writeback buffer", center.x, center.y, rotation=1)

    # edge labels
    label(TEXT, "issue and L2 ports", die.left - 6, die.center().y, rotation=1)
    label(TEXT, "engine ports", die.right + 6, die.center().y, rotation=1)
    label(TEXT, "APB and clock ports", die.center().x, die.bottom - 6)

    # scale bar and legend
    # The viewer marks the origin of a left-aligned text with a dot, so each
    # origin sits under a bar end or a swatch, drawn over the texts, and a
    # leading space keeps the gap.
    scale = 50.0
    bar_y = die.bottom - 18
    bar = drawing.shapes(picture.layer(BAR, 0))
    bar.insert(db.DBox(die.left, bar_y - 0.8, die.left + scale, bar_y + 0.8))
    for x in (die.left, die.left + scale):
        bar.insert(db.DBox(x - 0.5, bar_y - 2.5, x + 0.5, bar_y + 2.5))
    label(TEXT, f" {scale:.0f} um", die.left + scale, bar_y, halign=db.HAlign.HAlignLeft)

    legend = [(MACRO_LAYERS[master], name) for master, (name, _) in MACROS.items()]
    legend += [(CELLS, "standard cells"), (CHANNEL_CELLS, "middle channel")]
    column_width = (die.width() - 85) / 3
    for index, (layer_number, name) in enumerate(legend):
        x = die.left + 85 + (index % 3) * column_width
        y = die.bottom - 18 - (index // 3) * 10
        swatch = db.DBox(x, y - 2.5, x + 7, y + 2.5)
        drawing.shapes(picture.layer(layer_number, 0)).insert(swatch)
        label(TEXT, f" {name}", x + 6.5, y, halign=db.HAlign.HAlignLeft)

    # fill, frame and pattern
    styles = {
        TEXT: (INK, INK, 0),
        CELLS: (CELL_COLOR, CELL_COLOR, 0),
        CHANNEL_CELLS: (CHANNEL_COLOR, CHANNEL_COLOR, 0),
        CHANNEL: (CHANNEL_COLOR, CHANNEL_EDGE, HOLLOW),
        DIE: (INK, INK, HOLLOW),
        BAR: (INK, INK, 0),
        MACRO_TEXT: (WHITE, WHITE, 0),
    }
    for master, (_, color) in MACROS.items():
        styles[MACRO_LAYERS[master]] = (color, WHITE, 0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(picture, False)
    view.clear_layers()
    for layer in DRAWING_ORDER:
        fill, frame, pattern = styles[layer]
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    target = db.DBox(die.left - 16, die.bottom - 35, die.right + 16, die.top + 6)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)


if __name__ == "__main__":
    main()
