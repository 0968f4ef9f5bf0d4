# Notch check of the assembled GDS

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree

import pya

boundary_layer = (189, 4)
default_layer_file = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.lyp")


def fail(text):
    print(f"check-notch: FAIL, {text}")
    sys.exit(1)


def layer_names(path):
    names = {}
    if not os.path.isfile(path):
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "/" in source and name:
            layer, datatype = source.split("/")
            if layer.isdigit() and datatype.isdigit():
                names[(int(layer), int(datatype))] = name.split(" ")[0]
    return names


parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("--top", default="")
parser.add_argument("--layers", default=default_layer_file)
parser.add_argument("--show", type=int, default=5)
arguments = parser.parse_args()

# Read the layout and pick its top cell
print(f"check-notch: reading {arguments.gds_file}")
if not os.path.isfile(arguments.gds_file):
    fail(f"{arguments.gds_file} is missing")
layout = pya.Layout()
try:
    layout.read(arguments.gds_file)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds_file}: {error}")
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.gds_file} has no cell {arguments.top}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds_file} has {len(tops)} top cells, name one with --top")
    top = tops[0]
dbu = layout.dbu
names = layer_names(arguments.layers)


def microns(value):
    return value * dbu


def label(layer_index):
    info = layout.get_info(layer_index)
    key = (info.layer, info.datatype)
    return f"{names[key]} ({info.layer}/{info.datatype})" if key in names else f"{info.layer}/{info.datatype}"


# Find the outline from the top cell's boundary. Its bounding box is the die,
# and the notch is the die's north-east quarter.
boundary_index = layout.find_layer(*boundary_layer)
boundary = pya.Region()
if boundary_index is not None:
    boundary = pya.Region(top.shapes(boundary_index))
if boundary.is_empty():
    fail(f"{top.name} has no shape on the boundary layer {boundary_layer[0]}/{boundary_layer[1]}")
die = boundary.bbox()
notch = pya.Box(die.left + die.width() // 2, die.bottom + die.height() // 2, die.right, die.top)
print(f"check-notch: {top.name}, die {microns(die.width()):.2f} x {microns(die.height()):.2f} um, "
      f"notch from ({microns(notch.left):.2f}, {microns(notch.bottom):.2f}) to "
      f"({microns(notch.right):.2f}, {microns(notch.top):.2f}) um")

# Compare the boundary with the L
outline = pya.Region(die) - pya.Region(notch)
boundary.merge()
boundary_ok = (boundary ^ outline).is_empty()
points = sum(polygon.num_points_hull() for polygon in boundary.each())
if boundary_ok:
    print(f"check-notch: boundary {label(boundary_index)} is the L, {points} points")
else:
    print(f"check-notch: boundary {label(boundary_index)} is not the L: {boundary.count()} polygons of "
          f"{points} points over {microns(die.width()):.2f} x {microns(die.height()):.2f} um, "
          f"{microns(microns((boundary & pya.Region(notch)).area())):.0f} um2 of it over the notch")

# Collect every shape below the top cell that reaches inside the notch, on
# every layer and datatype, fill and text included. A shape that only
# touches the notch's edge is not counted. The top's own boundary is judged
# above.
notch_region = pya.Region(notch)
intruders = collections.defaultdict(lambda: {"count": 0, "depth": 0, "cells": collections.Counter(), "examples": []})
total = 0
placements = set()
for layer_index in layout.layer_indexes():
    shapes = top.begin_shapes_rec_touching(layer_index, notch)
    while not shapes.at_end():
        shape = shapes.shape()
        if layer_index == boundary_index and shapes.cell_index() == top.cell_index():
            shapes.next()
            continue
        if shape.is_text():
            point = shapes.trans() * pya.Point(shape.text.x, shape.text.y)
            inside = notch.left < point.x < notch.right and notch.bottom < point.y < notch.top
            box = pya.Box(point, point)
        else:
            polygon = shape.polygon
            if polygon is None:
                shapes.next()
                continue
            polygon = polygon.transformed(shapes.trans())
            box = polygon.bbox()
            inside = box.left < notch.right and box.right > notch.left and box.bottom < notch.top and box.top > notch.bottom
            if inside and not shape.is_box():
                part = pya.Region(polygon) & notch_region
                inside = not part.is_empty()
                if inside:
                    box = part.bbox()
        if inside:
            clipped = box & notch if not shape.is_text() else box
            depth = min(clipped.right - notch.left, clipped.top - notch.bottom)
            entry = intruders[label(layer_index)]
            entry["count"] += 1
            entry["depth"] = max(entry["depth"], depth)
            entry["cells"][layout.cell(shapes.cell_index()).name] += 1
            placements.add((shapes.cell_index(), str(shapes.trans())))
            if len(entry["examples"]) < 2:
                entry["examples"].append(f"({microns(box.left):.3f}, {microns(box.bottom):.3f}; "
                                         f"{microns(box.right):.3f}, {microns(box.top):.3f})")
            total += 1
        shapes.next()

# Report by layer, deepest first
for name, entry in sorted(intruders.items(), key=lambda item: -item[1]["depth"])[:arguments.show * 4]:
    cells = ", ".join(f"{cell} ({count})" for cell, count in entry["cells"].most_common(arguments.show))
    print(f"check-notch: {entry['count']} shapes on {name} up to {microns(entry['depth']):.3f} um past the "
          f"notch's edge, from {cells}, for example at {' and '.join(entry['examples'])}")

if not boundary_ok or total:
    reasons = []
    if not boundary_ok:
        reasons.append("the boundary is not the L")
    if total:
        reasons.append(f"{total} shapes of {len(placements)} placed cells reach into the notch")
    fail(", ".join(reasons))
print("check-notch: PASS, the boundary is the L and no shape reaches into the notch")
