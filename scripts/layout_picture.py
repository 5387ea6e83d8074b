"""Draw the glc layout pictures off screen with klayout.

Run with the Python that carries the klayout module:
  layout_picture.py layout --gds GDS --lef LEF... --out PNG
  layout_picture.py trunk --shapes SHAPES --out PNG [--oas OAS]
  layout_picture.py spares --shapes SHAPES --out PNG
The spares shape file is the one that spare_check.py --shapes writes.
Exit status 0 when a picture was drawn, 1 when an input is missing or nothing
was drawn.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 stream layers (platform KLayout technology)
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DRAWING = 0
NET_PROPERTY = 1
SUPPLY_NETS = ("VDD", "VSS")

# private layers of the pictures
OUTLINE = (1000, 0)
MACRO = (1001, 0)
CELL = (1002, 0)
STACK = (1003, 0)
LABEL = (1004, 0)
SPARE = (1005, 0)
REACH = (1006, 0)
USED = (1007, 0)
MARKER_OFFSET = 2000

BACKGROUND = "#101418"
TEXT_COLOUR = "#d8d8d8"
OUTLINE_COLOUR = 0xc8c8c8
MACRO_FILL = 0x4a4e56
MACRO_FRAME = 0x9aa0a8
CELL_FILL = 0x343c47
STACK_COLOUR = 0x8a8f98
SPARE_COLOUR = 0xffe119
REACH_COLOUR = 0x6fc8d8
USED_COLOUR = 0xe6194b

# routing colours, bottom layer first
COLOURS = {
    "M1": 0x7f8c99,
    "M2": 0x2f8fd8,
    "M3": 0xd84a4a,
    "M4": 0x3cb44b,
    "M5": 0xe6a817,
    "M6": 0x9b59d0,
    "M7": 0x1abc9c,
}
TRUNK_COLOURS = {
    "M1": 0xff2020,
    "M2": 0xff8c00,
    "M3": 0xffe119,
    "M4": 0xf032e6,
    "M5": 0xffffff,
    "M6": 0x4f8fff,
    "M7": 0x3cd070,
}
TRUNK_LAYERS = ("M6", "M7")


class InputError(Exception):
    pass


class Style:
    def __init__(self, layer, fill, label=None, frame=None, hollow=False, width=1):
        self.layer = layer
        self.fill = fill
        self.label = label
        self.frame = fill if frame is None else frame
        self.hollow = hollow
        self.width = width

    def node(self):
        node = lay.LayerPropertiesNode()
        node.source = f"{self.layer[0]}/{self.layer[1]}@1"
        node.fill_color = self.fill
        node.frame_color = self.frame
        node.dither_pattern = 1 if self.hollow else 0
        node.transparent = self.hollow
        node.width = self.width
        return node


# draw the styles bottom first, with a key under the die
def render(layout, top, styles, key, die, out, width):
    swatch = 0.012 * die.width()
    row = die.bottom - 2.5 * swatch
    left = die.left
    label_shapes = top.shapes(layout.layer(*LABEL))
    for style in key:
        top.shapes(layout.layer(*style.layer)).insert(db.DBox(left, row, left + swatch, row + swatch))
        label_shapes.insert(db.DText(style.label, db.DTrans(db.DVector(left + 1.5 * swatch, row))))
        left += (3.5 + 0.8 * len(style.label)) * swatch

    # the label layer's frame is drawn in the background colour, which hides
    # the origin dot that klayout puts at every text
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for style in styles + [Style(LABEL, 0xd8d8d8, frame=int(BACKGROUND[1:], 16))]:
        view.insert_layer(view.end_layers(), style.node())
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", TEXT_COLOUR)
    view.set_config("text-font", "2")
    view.set_config("default-text-size", f"{swatch:.3f}")
    view.max_hier()
    margin = 0.01 * die.width()
    box = db.DBox(die.left - margin, row - margin, die.right + margin, die.top + margin)
    height = max(1, round(width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image_with_options(out, width, height, 1, 2, 0, box, False)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        raise InputError(f"no picture written to {out}")
    return height


# layout picture from the stream file
# Only the top cell's own routing is copied, without the shapes of the supply
# nets. The M6 and M7 supply lines are of minimum width on signal tracks, so
# they can only be told apart by the net name that the stream file carries on
# every routed shape. M8 and M9 carry supply only, and vias are left out.
# Cells are drawn as their outlines, without fill, decap and tap cells.
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")


def macro_outlines(lef_files):
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE : 1/0"
    sizes = {}
    for path in lef_files:
        if not os.path.isfile(path):
            raise InputError(f"macro LEF {path} is missing")
        layout = db.Layout()
        layout.read(path, options)
        for cell in layout.each_cell():
            sizes[cell.name] = cell.dbbox()
    return sizes


def layout_picture(args):
    if not os.path.isfile(args.gds):
        raise InputError(f"no stream file at {args.gds}")
    source = db.Layout()
    source.read(args.gds)
    tops = source.top_cells()
    if len(tops) != 1:
        raise InputError(f"{args.gds} has {len(tops)} top cells, one expected")
    source_top = tops[0]
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(source_top.name)

    # signal routing
    counts = {}
    supply = 0
    named = 0
    for name in COLOURS:
        counts[name] = 0
        index = source.find_layer(METALS[name], DRAWING)
        if index is None:
            continue
        target = top.shapes(layout.layer(METALS[name], DRAWING))
        for shape in source_top.shapes(index).each():
            net = shape.property(NET_PROPERTY) if shape.prop_id else None
            if net is None:
                continue
            named += 1
            if net in SUPPLY_NETS:
                supply += 1
                continue
            target.insert(shape)
            counts[name] += 1
    if named == 0:
        raise InputError(f"{args.gds} carries no net names on its routing, so the supply can't be left out")
    if sum(counts.values()) == 0:
        raise InputError(f"{args.gds} has no signal routing on M1 to M7 in its top cell {source_top.name}")

    # macros from their LEF outlines, cells from their own
    sizes = macro_outlines(args.lef)
    macro_shapes = top.shapes(layout.layer(*MACRO))
    cell_shapes = top.shapes(layout.layer(*CELL))
    macros = 0
    cells = 0
    for instance in source_top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA") or cell.name.startswith(PHYSICAL_CELLS):
            continue
        if cell.is_empty():
            if cell.name not in sizes:
                raise InputError(f"empty cell {cell.name} has no outline in the macro LEF files")
            macro_shapes.insert(sizes[cell.name].transformed(instance.dcplx_trans))
            macros += 1
        else:
            cell_shapes.insert(instance.dbbox())
            cells += 1

    die = source_top.dbbox()
    top.shapes(layout.layer(*OUTLINE)).insert(die)
    styles = [Style(CELL, CELL_FILL, "cells"), Style(MACRO, MACRO_FILL, "macros", frame=MACRO_FRAME)]
    styles += [Style((METALS[name], DRAWING), colour, name) for name, colour in COLOURS.items()]
    styles.append(Style(OUTLINE, OUTLINE_COLOUR, hollow=True))
    key = [style for style in styles if style.label and counts.get(style.label, 1)]
    height = render(layout, top, styles, key, die, args.out, args.width)

    print(f"layout_picture: {args.out} ({args.width} x {height} px) from {args.gds}")
    print(f"layout_picture: {macros} macros, {cells} cells, signal shapes "
          + ", ".join(f"{name} {count}" for name, count in counts.items()))
    print(f"layout_picture: {supply} shapes of {' and '.join(SUPPLY_NETS)} on M1 to M7 left out, "
          "M8, M9 and vias not drawn")


# clock trunk picture from the shapes that trunk_shapes.tcl writes
def read_shapes(path):
    if not os.path.isfile(path):
        raise InputError(f"no trunk shape file at {path}")
    dbu = None
    die = None
    macros = []
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "dbu":
                    dbu = int(fields[1])
                elif fields[0] in ("die", "core"):
                    if fields[0] == "die":
                        die = tuple(int(v) for v in fields[1:5])
                elif fields[0] == "macro":
                    macros.append(tuple(int(v) for v in fields[1:5]))
                elif fields[0] == "shape" and len(fields) >= 8 and fields[6] in ("route", "stack"):
                    shapes.append((fields[1], *(int(v) for v in fields[2:6]), fields[6], " ".join(fields[7:])))
                else:
                    raise ValueError(fields[0])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
    if dbu is None or die is None:
        raise InputError(f"{path} gives no database unit or die area")
    if not shapes:
        raise InputError(f"{path} holds no trunk shape")
    return dbu, die, macros, shapes


def trunk_picture(args):
    dbu, die, macros, shapes = read_shapes(args.shapes)
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("glc_trunk")
    top.shapes(layout.layer(*OUTLINE)).insert(db.Box(*die))
    for box in macros:
        top.shapes(layout.layer(*MACRO)).insert(db.Box(*box))

    # metals on their stream layers, each shape with its net name
    # Routing below M6 is drawn again grown by the marker size on a layer of
    # its own, since a short jog is far below one pixel at this scale. The via
    # stacks at pins are grown by half as much and drawn in one colour.
    counts = {name: 0 for name in TRUNK_COLOURS}
    stacks = 0
    marker = round(args.marker * dbu)
    for layer, x0, y0, x1, y1, kind, net in shapes:
        if layer.startswith("V"):
            continue
        if layer not in counts:
            raise InputError(f"trunk shape of {net} on {layer}, which the picture has no colour for")
        box = db.Box(x0, y0, x1, y1)
        top.shapes(layout.layer(METALS[layer], DRAWING)).insert(box, layout.properties_id({NET_PROPERTY: net}))
        counts[layer] += 1
        if kind == "stack":
            top.shapes(layout.layer(*STACK)).insert(box.enlarged(marker // 2, marker // 2))
            stacks += 1
        elif layer not in TRUNK_LAYERS:
            top.shapes(layout.layer(METALS[layer] + MARKER_OFFSET, 0)).insert(box.enlarged(marker, marker))
    if sum(counts.values()) == 0:
        raise InputError(f"{args.shapes} holds no metal shape")
    if args.oas:
        layout.write(args.oas)

    macro = Style(MACRO, MACRO_FILL, "macros", frame=MACRO_FRAME)
    stack = Style(STACK, STACK_COLOUR, "pin stacks")
    trunk = [Style((METALS[name], DRAWING), TRUNK_COLOURS[name], name) for name in TRUNK_LAYERS]
    markers = [Style((METALS[name] + MARKER_OFFSET, 0), TRUNK_COLOURS[name], name)
               for name in TRUNK_COLOURS if name not in TRUNK_LAYERS]
    styles = [macro, Style(OUTLINE, OUTLINE_COLOUR, hollow=True), stack] + trunk + list(reversed(markers))
    key = [macro] + markers + trunk + [stack]
    height = render(layout, top, styles, key, db.Box(*die).to_dtype(layout.dbu), args.out, args.width)

    nets = len({shape[6] for shape in shapes})
    print(f"trunk_picture: {args.out} ({args.width} x {height} px) from {args.shapes}")
    print(f"trunk_picture: {nets} nets, {len(macros)} macros, metal shapes "
          + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f", {stacks} of them in via stacks at pins")


# spare module picture from the boxes that spare_check.py writes
def read_spare_shapes(path):
    if not os.path.isfile(path):
        raise InputError(f"no spare shape file at {path}")
    die = None
    limit = None
    macros = []
    modules = {}
    used = []
    with open(path) as handle:
        lines = [(number, line.split()) for number, line in enumerate(handle, 1) if line.strip()]
    if not lines:
        raise InputError(f"spare shape file {path} is empty")
    for number, fields in lines:
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = db.DBox(*(float(v) for v in fields[1:5]))
            elif fields[0] == "limit" and len(fields) == 2:
                limit = float(fields[1])
            elif fields[0] == "macro" and len(fields) == 6:
                macros.append(db.DBox(*(float(v) for v in fields[1:5])))
            elif fields[0] == "spare" and (len(fields) == 7 or (len(fields) == 8 and fields[7] == "used")):
                box = db.DBox(*(float(v) for v in fields[1:5]))
                modules.setdefault(int(fields[5]), []).append(box)
                if len(fields) == 8:
                    used.append(box)
            else:
                raise ValueError(fields[0])
        except ValueError:
            raise InputError(f"{path}:{number}: line not understood: {' '.join(fields)}")
    if die is None or limit is None:
        raise InputError(f"{path} gives no die area or no distance limit")
    if not modules:
        raise InputError(f"{path} holds no spare cell")
    return die, limit, macros, modules, used


def spare_picture(args):
    die, limit, macros, modules, used = read_spare_shapes(args.shapes)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("glc_spares")
    top.shapes(layout.layer(*OUTLINE)).insert(die)
    for box in macros:
        top.shapes(layout.layer(*MACRO)).insert(box)

    # each module's cells grown into one marker
    # The limit is drawn as the edge of the area within that distance of a
    # module centre (the middle of its cells' bounding box, as in the check),
    # because a circle per module would overlap its neighbours many times.
    marker = db.Region()
    reach = db.Region()
    for boxes in modules.values():
        middle = db.DBox()
        for box in boxes:
            marker.insert(box.enlarged(args.marker, args.marker).to_itype(layout.dbu))
            middle += box
        circle = db.DBox(middle.center(), middle.center()).enlarged(limit, limit)
        reach.insert(db.DPolygon.ellipse(circle, 96).to_itype(layout.dbu))
    area = db.Region(die.to_itype(layout.dbu))
    reach = reach.merged() & area
    top.shapes(layout.layer(*SPARE)).insert(marker.merged())
    top.shapes(layout.layer(*REACH)).insert(reach)
    # spares that released changes took, drawn over their modules
    taken = db.Region()
    for box in used:
        taken.insert(box.enlarged(args.marker, args.marker).to_itype(layout.dbu))
    top.shapes(layout.layer(*USED)).insert(taken.merged())
    beyond = area - reach
    for box in macros:
        beyond -= db.Region(box.to_itype(layout.dbu))
    beyond_area = beyond.area() * layout.dbu ** 2

    macro = Style(MACRO, MACRO_FILL, "macros", frame=MACRO_FRAME)
    spare = Style(SPARE, SPARE_COLOUR, "spare modules")
    edge = Style(REACH, REACH_COLOUR, f"{limit:g} um from a module centre", hollow=True)
    taken_style = Style(USED, USED_COLOUR, "spares in use")
    styles = [macro, Style(OUTLINE, OUTLINE_COLOUR, hollow=True), edge, spare, taken_style]
    legend = [macro, spare, edge] + ([taken_style] if used else [])
    height = render(layout, top, styles, legend, die, args.out, args.width)

    cells = sum(len(boxes) for boxes in modules.values())
    print(f"spares_picture: {args.out} ({args.width} x {height} px) from {args.shapes}")
    print(f"spares_picture: {len(modules)} modules, {cells} spare cells grown {args.marker:g} um, "
          f"{len(used)} of them in use, {len(macros)} macros")
    print(f"spares_picture: {beyond_area:.1f} um2 outside the macros is beyond {limit:g} um "
          "of every module centre")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)
    layout = modes.add_parser("layout")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--lef", nargs="+", required=True)
    trunk = modes.add_parser("trunk")
    trunk.add_argument("--shapes", required=True)
    trunk.add_argument("--oas")
    trunk.add_argument("--marker", type=float, default=0.5, help="growth of trunk routing below M6, um")
    spares = modes.add_parser("spares")
    spares.add_argument("--shapes", required=True)
    spares.add_argument("--marker", type=float, default=2.0, help="growth of the spare cell boxes, um")
    for mode in (layout, trunk, spares):
        mode.add_argument("--out", required=True)
        mode.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    try:
        if args.mode == "layout":
            layout_picture(args)
        elif args.mode == "trunk":
            trunk_picture(args)
        else:
            spare_picture(args)
    except InputError as error:
        print(f"{args.mode}_picture: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
