# TopMetal2 spacing test layouts

# Writes tm2_spacing_bad.gds and tm2_spacing_good.gds into the folder
# out_dir (klayout -b -r tests/cases/tm2_spacing_cases.py -rd out_dir=DIR).
# Every feature of the bad layout breaks TM2.bR once, and its twin in the
# good layout keeps the rule by the smallest step of the grid or of the rule.

import os

import pya

out_dir = globals().get("out_dir", "build/tm2_cases")
os.makedirs(out_dir, exist_ok=True)

topmetal2 = (134, 0)
inductor = (27, 0)
pitch = 400.0


def add_box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(pya.DBox(left, bottom, right, top))


def strap_beside_line(cell, layer, origin, strap_width, line_width, space, run):
    """A vertical strap 200 um long and a line beside it that overlaps it by run."""
    x, y = origin
    add_box(cell, layer, x, y, x + strap_width, y + 200.0)
    left = x + strap_width + space
    add_box(cell, layer, left, y, left + line_width, y + run)


def write(name, features):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name.upper())
    metal = layout.layer(*topmetal2)
    coil = layout.layer(*inductor)
    for number, feature in enumerate(features):
        origin = (pitch * number, 0.0)
        feature(cell, metal, coil, origin)
    options = pya.SaveLayoutOptions()
    options.gds2_libname = "tm2_spacing_cases.py"
    path = os.path.join(out_dir, f"{name}.gds")
    layout.write(path, options)
    print(f"tm2_spacing_cases: wrote {path} with {len(features)} features")


# Bad layout: one marker per feature
bad = [
    # Line 4.995 um from a 10 um strap along 200 um
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 10.0, 2.0, 4.995, 200.0),
    # Line 3 um from a strap just over the run limit
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 10.0, 2.0, 3.0, 50.01),
    # Line 2 um from a strap only 5.01 um wide
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 5.01, 2.0, 2.0, 200.0),
    # Two 10 um straps 4 um apart
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 10.0, 10.0, 4.0, 200.0),
]

# Good layout: the same features on the passing side of the rule, a strap
# with a line joined to it, the top grid's own 10 um straps at 10 um, and a
# close pair inside an inductor region, which the rule exempts
def joined_line(cell, metal, coil, origin):
    x, y = origin
    add_box(cell, metal, x, y, x + 10.0, y + 200.0)
    add_box(cell, metal, x + 10.0, y + 80.0, x + 110.0, y + 82.0)
    add_box(cell, metal, x + 12.0, y + 84.0, x + 110.0, y + 86.0)


def grid_straps(cell, metal, coil, origin):
    x, y = origin
    for number in range(4):
        add_box(cell, metal, x + 20.0 * number, y, x + 20.0 * number + 10.0, y + 200.0)


def inside_inductor(cell, metal, coil, origin):
    x, y = origin
    strap_beside_line(cell, metal, origin, 10.0, 2.0, 3.0, 200.0)
    add_box(cell, coil, x - 10.0, y - 10.0, x + 30.0, y + 210.0)


good = [
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 10.0, 2.0, 5.0, 200.0),
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 10.0, 2.0, 3.0, 50.0),
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 5.0, 2.0, 2.0, 200.0),
    lambda cell, metal, coil, origin: strap_beside_line(cell, metal, origin, 10.0, 10.0, 5.0, 200.0),
    joined_line,
    grid_straps,
    inside_inductor,
]

write("tm2_spacing_bad", bad)
write("tm2_spacing_good", good)
