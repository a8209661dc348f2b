#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2 SPACING FAIL: {message}")
    return 1


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def layer_region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def edge_key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


def edge_text(edge, dbu):
    return (f"({edge.p1.x * dbu:.3f}, {edge.p1.y * dbu:.3f})"
            f" to ({edge.p2.x * dbu:.3f}, {edge.p2.y * dbu:.3f})")


def check(args):
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return fail(f"cannot read {args.gds}: {str(error).strip()}")

    if not layout.has_cell(args.top):
        return fail(f"no cell {args.top} in {args.gds}")
    cell = layout.cell(args.top)
    dbu = layout.dbu

    # WIDE PARTS
    # Lines inside an inductor marker are exempt from TM2.bR. A line counts as
    # wide when it survives shrinking and regrowing by half of 5.0 um, so a
    # line of exactly 5.0 um is not wide.
    metal = layer_region(layout, cell, TOPMETAL2).merged()
    half = round(WIDE_UM / 2 / dbu)
    wide = metal - layer_region(layout, cell, INDUCTOR)
    wide = wide.sized(-half).sized(half)
    wide_shapes = metal.interacting(wide).count()

    # SPACING OVER A LONG RUN
    # Shielding is turned off because the outline of each wide line lies on
    # its own wide part and hides it from every neighbour (the kit's deck
    # passes two 8 um lines 3 um apart for this reason). No third line fits
    # into a gap below 5 um once TM2.a and TM2.b are met, so nothing else
    # changes. The projection limit is one database unit above 50 um because
    # the rule applies only to runs longer than 50 um.
    pairs = metal.separation_check(
        wide, round(SPACE_UM / dbu), shielded=False,
        min_projection=round(RUN_UM / dbu) + 1)

    # Every gap between two wide lines is found once from each side.
    gaps = {}
    for pair in pairs.each():
        key = tuple(sorted([edge_key(pair.first), edge_key(pair.second)]))
        gaps.setdefault(key, pair)

    for number, pair in enumerate(gaps.values(), 1):
        print(f"TM2.bR violation {number}: {edge_text(pair.first, dbu)}"
              f" and {edge_text(pair.second, dbu)},"
              f" space {pair.distance() * dbu:.3f} um")

    summary = (f"{count(metal.count(), 'TopMetal2 shape')}, {wide_shapes}"
               f" wider than {WIDE_UM} um")
    if gaps:
        return fail(f"{count(len(gaps), 'violation')} in {args.top}, {summary}")
    if metal.is_empty():
        summary += f". No TopMetal2 shape is drawn in {args.top}"
    print(f"TM2 SPACING PASS: {summary}")
    return 0


def sample(args):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.top)
    layer = layout.layer(*TOPMETAL2)
    width = round(args.width / layout.dbu)
    length = round(args.length / layout.dbu)
    space = round(args.space / layout.dbu)
    offset = round(args.offset / layout.dbu)

    cell.shapes(layer).insert(db.Box(0, 0, length, width))
    cell.shapes(layer).insert(
        db.Box(offset, width + space, offset + length, 2 * width + space))
    layout.write(args.gds)
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="TopMetal2 spacing of wide lines over long runs (TM2.bR)")
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check", help="check a layout")
    check_parser.add_argument("gds")
    check_parser.add_argument("--top", required=True)
    check_parser.set_defaults(run=check)

    sample_parser = commands.add_parser(
        "sample", help="write two parallel TopMetal2 lines")
    sample_parser.add_argument("gds")
    sample_parser.add_argument("--top", default="tm2_pair")
    sample_parser.add_argument("--width", type=float, default=8.0)
    sample_parser.add_argument("--length", type=float, default=100.0)
    sample_parser.add_argument("--space", type=float, required=True)
    sample_parser.add_argument("--offset", type=float, default=0.0,
                               help="shift of the second line along its length")
    sample_parser.set_defaults(run=sample)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
