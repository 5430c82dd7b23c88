# ============================================================================
# check_metal_rules.py   Metal rules of the kit over the whole die
# ============================================================================
#
# Usage: check_metal_rules.py GDS TOP [REPORT]

import sys

import klayout.db as db

if len(sys.argv) not in (3, 4):
    sys.exit("usage: check_metal_rules.py GDS TOP [REPORT]")
gds_path, top_name = sys.argv[1:3]
report_path = sys.argv[3] if len(sys.argv) == 4 else None

# GDS layers of the platform's layer map
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
SIDE_LAYERS = ("M1", "M2", "M3")

# Minimum and maximum width of M4 to M7 in nm, and the direction in which
# it is measured. M4 and M6 run horizontally, so their width is vertical.
WIDTH_RULES = {"M4": (24, 480, "vertical"), "M5": (24, 480, "horizontal"),
               "M6": (32, 640, "vertical"), "M7": (32, 640, "horizontal")}

# The places printed for each rule
SHOWN = 10

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    sys.exit(f"check_metal_rules: cannot read {gds_path}: {error}")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"check_metal_rules: no cell {top_name} in {gds_path}")

# Database units a nm
scale = round(0.001 / layout.dbu)
if abs(scale * layout.dbu - 0.001) > 1e-12:
    sys.exit(f"check_metal_rules: database unit of {layout.dbu} um is no fraction of a nm")


def nm(value):
    return value * scale


def region(layer_number, part):
    """Merged metal of one layer: all of it, or the cell layouts alone.

    Routed wires are shapes of the top cell and of its via cells, so the
    cell layouts are what lies below the top except the vias."""
    index = layout.find_layer(layer_number, 0)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if part == "cells":
        shapes.min_depth = 1
        shapes.unselect_cells("VIA_*")
    result = db.Region(shapes)
    result.merge()
    return result


def pair_key(pair):
    return tuple(sorted((str(pair.first), str(pair.second))))


def facing(first, second):
    """Whether two edges overlap when one is projected onto the other, or
    lie on one line"""
    if first.d().vprod(second.d()) != 0:
        return False
    if first.side_of(second.p1) == 0:
        return True
    direction = first.d()
    along = [direction.sprod(point - first.p1) for point in (first.p1, first.p2)]
    other = [direction.sprod(point - first.p1) for point in (second.p1, second.p2)]
    return min(max(along), max(other)) > max(min(along), min(other))


def side_rules(metal):
    """M1.S.1 to M1.S.6 of the kit's rule manual, which hold for M2 and M3
    too: spacing by the lengths of the two facing edges, and corner to
    corner."""
    edges = metal.edges()
    short = edges.with_length(0, nm(36) + 1, False)
    narrow = edges.with_length(0, nm(24), False)
    middle = edges.with_length(nm(24), nm(36) + 1, False)
    long = edges.with_length(nm(36) + 1, None, False)
    projection = db.Edges.Projection
    rules = [
        ("S.1", "side to side, both edges over 36 nm", 18,
         long.space_check(nm(18), False, projection)),
        ("S.2", "tip to side, one edge at most 36 nm", 25,
         short.separation_check(long, nm(25), False, projection)),
        ("S.3", "tip to tip, both edges 24 to 36 nm", 27,
         middle.space_check(nm(27), False, projection)),
        ("S.4", "tip to tip, both edges under 24 nm", 31,
         narrow.space_check(nm(31), False, projection)),
        ("S.5", "tip to tip, edges of 24 to 36 nm and under 24 nm", 31,
         middle.separation_check(narrow, nm(31), False, projection)),
    ]
    # Corner to corner: pairs of edges that do not face each other, once for
    # each pair of corners
    corners = db.EdgePairs()
    seen = set()
    for pair in metal.space_check(nm(20), False, db.Region.Euclidian).each():
        if facing(pair.first, pair.second):
            continue
        nearest = min(((first, second) for first in (pair.first.p1, pair.first.p2)
                       for second in (pair.second.p1, pair.second.p2)),
                      key=lambda points: points[0].distance(points[1]))
        key = tuple(sorted(str(point) for point in nearest))
        if key not in seen:
            seen.add(key)
            corners.insert(pair)
    rules.append(("S.6", "corner to corner", 20, corners))
    return rules


def width_rule(name, metal):
    """W.3 of M4 to M7 at every length: the width across the layer's
    direction may not be an even multiple of the minimum width."""
    minimum, maximum, across = WIDTH_RULES[name]
    found = db.EdgePairs()
    for pair in metal.width_check(nm(maximum) + 1, False, db.Region.Projection).each():
        first = pair.first
        horizontal_edge = first.dy() == 0
        # a vertical width lies between horizontal edges
        if horizontal_edge != (across == "vertical"):
            continue
        if first.dx() != 0 and first.dy() != 0:
            continue
        if pair.distance() % nm(2 * minimum) == 0:
            found.insert(pair)
    return [("W.3", f"{across} width an even multiple of {minimum} nm", 2 * minimum, found)]


def gap(pair):
    """Least distance between the two edges of a marker, in nm"""
    first, second = pair.first, pair.second
    if first.intersects(second):
        return 0.0
    ends = [(first, second.p1), (first, second.p2), (second, first.p1), (second, first.p2)]
    return min(edge.euclidian_distance(point) for edge, point in ends) / scale


def places(pairs):
    result = []
    for pair in pairs.each():
        center = pair.bbox().center()
        result.append((center.x * layout.dbu, center.y * layout.dbu, gap(pair)))
    return sorted(result)


lines = []
routing_total = 0
cell_total = 0
for name, number in LAYERS.items():
    whole = region(number, "all")
    if whole.is_empty():
        sys.exit(f"check_metal_rules: no shapes on {name} (layer {number}) in {gds_path}")
    cells = region(number, "cells")
    if name in SIDE_LAYERS:
        measured, in_cells = side_rules(whole), side_rules(cells)
    else:
        measured, in_cells = width_rule(name, whole), width_rule(name, cells)
    for (rule, text, figure, pairs), (_, _, _, cell_pairs) in zip(measured, in_cells):
        # A marker that the cell layouts alone give is the kit's layout or
        # the abutment of its cells; any other is made by the routed metal.
        cell_keys = {pair_key(pair) for pair in cell_pairs.each()}
        routed = db.EdgePairs()
        for pair in pairs.each():
            if pair_key(pair) not in cell_keys:
                routed.insert(pair)
        routing_total += routed.count()
        cell_total += cell_pairs.count()
        verdict = "FAIL" if routed.count() else "PASS"
        lines.append(f"{verdict} {name}.{rule} {text}, {figure} nm: "
                     f"{routed.count()} by routed metal, {cell_pairs.count()} in cell layouts")
        for x, y, distance in places(routed)[:SHOWN]:
            lines.append(f"     {name}.{rule} at {x:.3f} {y:.3f} um, {distance:g} nm")

if routing_total:
    lines.append(f"FAIL metal rules: {routing_total} markers by routed metal, {cell_total} in cell layouts")
else:
    lines.append(f"PASS metal rules: 0 markers by routed metal, {cell_total} in cell layouts")

text = "\n".join(lines) + "\n"
print(text, end="")
if report_path:
    with open(report_path, "w") as handle:
        handle.write(text)
sys.exit(1 if routing_total else 0)
