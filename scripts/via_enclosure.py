"""Measure how far the metal above and below encloses every via cut.

Run with the Python that carries the klayout module:
  via_enclosure.py --gds GDS [--out REPORT] [--layers V1 ... V8] [--stock RULE...]
  via_enclosure.py --def DEF --lef LEF... [--out REPORT] [--layers ...] [--stock RULE...]

Each rule of the ASAP7 design rule manual, sections 3.13, 3.15, 3.17 and 3.19,
asks for a minimum enclosure of a cut by a metal on two opposite sides, written
A & B: one side of the pair at least A, the other at least B (a single figure
is the same on both). A cut passes when the merged metal covers the cut grown
by A on one side and B on the other, left and right or bottom and top. The
measure holds at every edge, the short edge at a line end included. Section
3.13 carries V1's rules over to V2 and V3, so V2.M3.EN.2 is V1.M2.EN.2's
(5 & 5) | (5 & 0), that is 5 & 0.

A rule named by --stock is one that a stock block of the flow breaks too (the
product's DRC target for ASAP7 is no class of error beyond a stock block's): its
failing cuts are counted and listed, and don't fail the check.

Not measured: V9, whose upper layer the kit's stream layers don't hold.

Exit status 0 when every cut passes or fails only a --stock rule, 1 when any
other cut fails, 2 when an input is
missing or cannot be read, or a layer named by --layers holds no cut.
"""

import argparse
import os
import sys

import klayout.db as db

# ASAP7 stream layers (platform KLayout technology), drawing datatype 0
STREAM = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}

# (rule, cut layer, metal layer, enclosure on one side and on the opposite side in nm)
RULES = (
    ("V1.M1.EN.1", "V1", "M1", 5, 2),
    ("V1.M2.EN.2", "V1", "M2", 5, 0),
    ("V2.M2.EN.1", "V2", "M2", 5, 5),
    ("V2.M3.EN.2", "V2", "M3", 5, 0),
    ("V3.M3.EN.1", "V3", "M3", 5, 5),
    ("V3.M4.EN.2", "V3", "M4", 11, 11),
    ("V4.M4.EN.1", "V4", "M4", 11, 11),
    ("V4.M5.EN.2", "V4", "M5", 11, 11),
    ("V5.M5.EN.1", "V5", "M5", 11, 11),
    ("V5.M6.EN.2", "V5", "M6", 11, 11),
    ("V6.M6.EN.1", "V6", "M6", 11, 11),
    ("V6.M7.EN.2", "V6", "M7", 11, 11),
    ("V7.M7.EN.1", "V7", "M7", 11, 11),
    ("V7.M8.EN.2", "V7", "M8", 11, 11),
    ("V8.M8.EN.1", "V8", "M8", 20, 20),
    ("V8.M9.EN.2", "V8", "M9", 20, 20),
)
CUT_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")
LISTED = 20


class InputError(Exception):
    pass


def read_layout(args):
    layout = db.Layout()
    if args.gds:
        if not os.path.isfile(args.gds):
            raise InputError(f"no stream file {args.gds}")
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise InputError(f"stream file {args.gds} cannot be read: {error}")
        find = {name: layout.find_layer(number, 0) for name, number in STREAM.items()}
    else:
        for path in [args.def_file] + args.lef:
            if not os.path.isfile(path):
                raise InputError(f"no file {path}")
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = args.lef
        options.lefdef_config.read_lef_with_def = False
        try:
            layout.read(args.def_file, options)
        except RuntimeError as error:
            raise InputError(f"DEF {args.def_file} cannot be read: {error}")
        find = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name in STREAM:
                find[info.name] = index
    if layout.top_cell() is None:
        raise InputError("the layout has no top cell")
    return layout, {name: index for name, index in find.items() if index is not None}


def region(layout, layers, name):
    if name not in layers:
        return db.Region()
    shapes = db.Region(layout.top_cell().begin_shapes_rec(layers[name]))
    return shapes


def grows(first_nm, second_nm, to_um):
    """(axis, half growth, shift) in dbu for each way of holding first & second on a pair of sides.

    A cut grown by half on both sides of the axis and then shifted by shift
    reaches first on one side and second on the other, to the dbu above.
    """
    first = round(first_nm / 1000.0 / to_um)
    second = round(second_nm / 1000.0 / to_um)
    half = (first + second + 1) // 2
    ways = []
    for axis in ("x", "y"):
        for low, high in {(first, second), (second, first)}:
            ways.append((axis, half, high - half))
    return ways


def enclosed(cuts, metal, axis, half, shift):
    """The cuts whose grown and shifted box lies inside the metal, as they were."""
    dx, dy = (half, 0) if axis == "x" else (0, half)
    mx, my = (shift, 0) if axis == "x" else (0, shift)
    grown = cuts.sized(dx, dy, 2)
    grown.merged_semantics = False
    grown = grown.moved(mx, my)
    inside = grown.inside(metal)
    inside.merged_semantics = False
    return inside.moved(-mx, -my).sized(-dx, -dy, 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--layers", nargs="+", default=list(CUT_LAYERS), choices=CUT_LAYERS,
                        help="cut layers to measure; each must hold cuts")
    parser.add_argument("--stock", nargs="+", default=[], choices=[rule[0] for rule in RULES],
                        help="rules that a stock block breaks too: counted, not failed")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.def_file and not args.lef:
        parser.error("--def needs --lef")

    lines = []
    try:
        layout, layers = read_layout(args)
    except InputError as error:
        print(f"via-enclosure: FAIL {error}")
        return 2
    to_um = layout.dbu
    source = args.gds or args.def_file
    lines.append(f"via enclosure of {source}")
    lines.append("rule         cuts       failing  worst cut (um)")
    stock_failed = 0
    metals = {}
    failed = 0
    empty = []
    listed = []
    for cut_layer in args.layers:
        cuts = region(layout, layers, cut_layer)
        cuts.merged_semantics = False
        if cuts.is_empty():
            empty.append(cut_layer)
            continue
        for rule, layer, metal_layer, first_nm, second_nm in RULES:
            if layer != cut_layer:
                continue
            if metal_layer not in metals:
                metals[metal_layer] = region(layout, layers, metal_layer).merged()
            metal = metals[metal_layer]
            passing = db.Region()
            for grow in grows(first_nm, second_nm, to_um):
                passing += enclosed(cuts, metal, *grow)
            bad = (cuts - passing).merged()
            count = bad.count()
            if rule in args.stock:
                stock_failed += count
            else:
                failed += count
            where = ""
            if count:
                boxes = sorted((box.center().x, box.center().y) for box in (poly.bbox() for poly in bad.each()))
                listed.extend(f"  {rule} at ({x * to_um:.3f}, {y * to_um:.3f})" for x, y in boxes[:LISTED])
                where = f"({boxes[0][0] * to_um:.3f}, {boxes[0][1] * to_um:.3f})"
            stock = "  (stock class)" if rule in args.stock else ""
            lines.append(f"{rule:<12} {cuts.count():<10} {count:<8} {where}{stock}")
    if listed:
        lines.append(f"failing cuts, up to {LISTED} a rule, leftmost first:")
        lines.extend(listed)
    status = 0
    if empty:
        lines.append(f"FAIL no cut on {' '.join(empty)}")
        status = 2
    elif failed:
        lines.append(f"FAIL {failed} cuts short of their enclosure")
        status = 1
    elif stock_failed:
        lines.append(f"PASS every cut enclosed on two opposite sides but {stock_failed} of the stock classes "
                     f"{' '.join(args.stock)}")
    else:
        lines.append("PASS every cut enclosed on two opposite sides")
    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
