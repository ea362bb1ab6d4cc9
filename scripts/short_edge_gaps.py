#!/usr/bin/env python3
"""Measures the gaps at the short edges of M1 to M7 in a GDS against the ASAP7 PDK design rule manual."""

import argparse
import os
import sys

import klayout.db as db

# M1 to M3 (design rule manual, section 3.12): a tip is an edge of at most
# 36 nm with convex corners at both ends, and its gap to a side or to another
# tip depends on both lengths. A step in an outline, such as a via pad that
# stands out of a pin by a few nm, is no tip.
LOWER_LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
SHORT_NM = 36
NARROW_NM = 24

# M4 to M7 (sections 3.14 and 3.16): the short edges are the line ends, edges
# across the routing direction with convex corners at both ends, and need 40 nm to any line end ahead of them, on their
# own track or on the tracks beside it. Each line end is lengthened by half a
# pitch at both ends, which reaches the next track but not the one after.
UPPER_LAYERS = {
    "M4": ((40, 0), "horizontal", 48),
    "M5": ((50, 0), "vertical", 48),
    "M6": ((60, 0), "horizontal", 64),
    "M7": ((70, 0), "vertical", 64),
}
TIP_NM = 40

SHOWN = 20


class Unreadable(Exception):
    pass


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layer_regions(layout, top, number, datatype):
    """All shapes of a layer, and the shapes that lie inside placed cells alone.

    The GDS writer puts every via into a cell of its own (VIA_*), and those
    shapes are routing, so only the other cells below the top count as placed
    cells.
    """
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region(), db.Region()
    everything = db.Region(top.begin_shapes_rec(index))
    below = top.begin_shapes_rec(index)
    below.min_depth = 1
    below.unselect_cells("VIA_*")
    in_cells = db.Region(below)
    everything.merge()
    in_cells.merge()
    return everything, in_cells


def nm(layout, value):
    return int(round(value / 1000.0 / layout.dbu))


# Rule checks, each giving edge pairs

def lower_rules(layout, region):
    short = region.edges(db.Region.Convex).with_length(0, nm(layout, SHORT_NM) + 1, False)
    long = region.edges().with_length(nm(layout, SHORT_NM) + 1, None, False)
    wide_tips = short.with_length(nm(layout, NARROW_NM), None, False)
    narrow_tips = short.with_length(0, nm(layout, NARROW_NM), False)
    projection = db.Metrics.Projection
    return {
        "S.2 tip to side 25 nm": short.separation_check(long, nm(layout, 25), False, projection),
        "S.3 tip to tip 27 nm": wide_tips.space_check(nm(layout, 27), False, projection),
        "S.4 tip to tip 31 nm": narrow_tips.space_check(nm(layout, 31), False, projection),
        "S.5 tip to tip 31 nm": wide_tips.separation_check(narrow_tips, nm(layout, 31), False, projection),
    }


def line_ends(edges, direction):
    """Edges across the routing direction."""
    return edges.with_angle(0, False) if direction == "vertical" else edges.with_angle(90, False)


def widened(edges, amount):
    """Line ends lengthened at both ends, so that they face the ends on the next tracks."""
    result = db.Edges()
    result.merged_semantics = False
    for edge in edges.each():
        step_x = (edge.dx() > 0) - (edge.dx() < 0)
        step_y = (edge.dy() > 0) - (edge.dy() < 0)
        result.insert(db.Edge(edge.p1.x - step_x * amount, edge.p1.y - step_y * amount,
                              edge.p2.x + step_x * amount, edge.p2.y + step_y * amount))
    return result


def upper_rules(layout, region, direction, pitch_nm):
    ends = line_ends(region.edges(db.Region.Convex), direction)
    return {
        "S.2-S.3 line end to line end 40 nm, own and next tracks":
            widened(ends, nm(layout, pitch_nm) // 2).space_check(nm(layout, TIP_NM), False, db.Metrics.Projection),
    }


def own_markers(layout, everything_pairs, in_cells_pairs):
    """Markers of the layout that the placed cells' own shapes do not already give."""
    grow = nm(layout, 1)
    cells_area = in_cells_pairs.polygons(grow)
    cells_area.merge()
    by_box = {}
    markers = db.Region()
    markers.merged_semantics = False
    for pair in everything_pairs.each():
        polygon = pair.polygon(grow)
        by_box.setdefault(str(polygon.bbox()), pair)
        markers.insert(polygon)
    kept = markers.not_inside(cells_area)
    return [by_box[str(polygon.bbox())] for polygon in kept.each()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the layout, such as build/pnr/6_final.gds")
    parser.add_argument("--top", default="", help="top cell (default: the only top cell)")
    arguments = parser.parse_args()

    try:
        layout, top = read_layout(arguments.gds, arguments.top)
    except Unreadable as error:
        print(f"SHORT EDGE GAPS FAIL {error}")
        return 2

    failures = []
    measured = 0
    for name, (number, datatype) in LOWER_LAYERS.items():
        everything, in_cells = layer_regions(layout, top, number, datatype)
        measured += everything.count()
        ours = lower_rules(layout, everything)
        theirs = lower_rules(layout, in_cells)
        for rule, pairs in ours.items():
            kept = own_markers(layout, pairs, theirs[rule])
            print(f"{name} {rule}: {len(kept)} gaps, {pairs.count() - len(kept)} inside the kit's cells alone")
            failures += [(f"{name}.{rule}", pair) for pair in kept]
    for name, ((number, datatype), direction, pitch_nm) in UPPER_LAYERS.items():
        everything, in_cells = layer_regions(layout, top, number, datatype)
        measured += everything.count()
        ours = upper_rules(layout, everything, direction, pitch_nm)
        theirs = upper_rules(layout, in_cells, direction, pitch_nm)
        for rule, pairs in ours.items():
            kept = own_markers(layout, pairs, theirs[rule])
            print(f"{name} {rule}: {len(kept)} gaps, {pairs.count() - len(kept)} inside the kit's cells alone")
            failures += [(f"{name}.{rule}", pair) for pair in kept]

    if measured == 0:
        print(f"SHORT EDGE GAPS FAIL {arguments.gds} has no shape on M1 to M7")
        return 2
    if failures:
        print(f"SHORT EDGE GAPS FAIL {len(failures)} gaps below the rules in {arguments.gds}")
        for rule, pair in failures[:SHOWN]:
            box = pair.bbox()
            gap = pair.distance() * layout.dbu * 1000.0
            print(f"  {rule}: {gap:.1f} nm at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})"
                  f" to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
        if len(failures) > SHOWN:
            print(f"  and {len(failures) - SHOWN} more")
        return 1
    print(f"SHORT EDGE GAPS PASS {measured} merged shapes on M1 to M7 in {arguments.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
