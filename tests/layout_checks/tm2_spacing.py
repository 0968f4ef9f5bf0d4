# TopMetal2 wide-line spacing

import os
import sys

import pya as db

gds_file = globals().get("gds_file", "build/pds_top/final.gds")
top_name = globals().get("top_cell", "")

# Layers of the kit's layer map and the limits of TM2.bR
topmetal2 = (134, 0)
inductor = (27, 0)
wide_limit = 5.0
space_limit = 5.0
run_limit = 50.0


def fail(text):
    print(f"check-tm2: FAIL, {text}")
    sys.exit(1)


print(f"check-tm2: reading {gds_file}")
if not os.path.isfile(gds_file):
    fail(f"cannot read {gds_file}")
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")

# Pick the top cell
if top_name:
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds_file} has no cell {top_name}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_file} has {len(tops)} top cells, name one with -rd top_cell=NAME")
    top = tops[0]
dbu = layout.dbu


def to_dbu(microns):
    return int(round(microns / dbu))


def flat_region(layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


# Flatten TopMetal2 through every cell, lanes included
lines = flat_region(topmetal2)
inductors = flat_region(inductor)
print(f"check-tm2: top cell {top.name}, {lines.count()} merged TopMetal2 polygons, {inductors.count()} inductor regions")
if lines.is_empty():
    fail(f"{top.name} holds no TopMetal2, so the check has nothing to measure")

# Find the wide parts with a width check. Every part narrower than or equal
# to the limit is removed by shrinking and regrowing by half of it, which
# keeps a strap's full outline and drops its narrow stubs. Inductors are
# exempt from the rule.
half = to_dbu(wide_limit / 2)
wide = (lines - inductors).sized(-half).sized(half) & lines
print(f"check-tm2: {wide.count()} parts wider than {wide_limit:g} um")

# Check the space from every wide part to any TopMetal2 that runs beside it
# for more than the run limit. The projection bound keeps only facing edges
# whose parallel run exceeds it.
markers = lines.separation_check(
    wide,
    to_dbu(space_limit),
    False,
    db.Metrics.Euclidian,
    None,
    to_dbu(run_limit) + 1,
    None,
)

# Check wide parts against each other as well. A wide edge that coincides
# with the line's own edge shields it in the check above, which then misses
# two wide straps side by side.
markers += wide.space_check(to_dbu(space_limit), False, db.Metrics.Euclidian, None, to_dbu(run_limit) + 1, None)

# Count each pair of edges once, since both checks can find it
unique = {}
for pair in markers.each():
    first, second = sorted([pair.first, pair.second], key=str)
    unique[(str(first), str(second))] = pair
print(f"check-tm2: {len(unique)} markers under {space_limit:g} um over a run of more than {run_limit:g} um")

# Print the tightest markers
for number, pair in enumerate(sorted(unique.values(), key=lambda item: item.distance())):
    if number == 10:
        print(f"check-tm2:   and {len(unique) - 10} more")
        break
    box = pair.bbox()
    print(
        f"check-tm2:   space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
        f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
    )

if unique:
    tightest = min(pair.distance() for pair in unique.values()) * dbu
    fail(f"{len(unique)} TM2.bR markers, tightest space {tightest:.3f} um (rule {space_limit:g} um)")
print(f"check-tm2: PASS, 0 TM2.bR markers over {wide.count()} wide parts (rule {space_limit:g} um beside lines over {wide_limit:g} um wide)")
sys.exit(0)
