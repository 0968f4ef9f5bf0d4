#!/usr/bin/env python3
"""Antenna ratios of the gates inside the windows, one row per net."""
import argparse
import sys

import klayout.db  # noqa: F401  (binds the geometry types of the report)
import klayout.rdb as rdb

CATEGORY = "Ant.ratios"
METALS = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio")
SUMS = ("sum_m1_m4", "sum_m1_m5", "sum_m1_tm2")
COLUMNS = ("x_um", "y_um", "x_min_um", "y_min_um", "x_max_um", "y_max_um", "polygons",
           "gate_area_um2") + METALS + SUMS + ("has_diode",)


def fail(message):
    print(f"antenna-ratios: FAIL, {message}")
    sys.exit(1)


def read_items(path):
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(path)
    except Exception as error:  # a missing or broken file is a failure
        fail(f"cannot read {path}: {error}")
    categories = {category.name(): category for category in database.each_category()}
    if CATEGORY not in categories:
        fail(f"{path} has no section {CATEGORY}; was it written by the ratio deck?")
    top = database.top_cell_name

    # Read the shape and every property of each item
    items = []
    for item in database.each_item_per_category(categories[CATEGORY].rdb_id()):
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != top:
            fail(f"{path}: an item lies in cell {cell}, not in {top}, so its place is not the top's")
        polygon = None
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                polygon = value.polygon()
            elif value.tag_id and value.is_float():
                values[database.tag_name(value.tag_id)] = value.float()
        if polygon is None:
            fail(f"{path}: an item of {CATEGORY} has no polygon")
        missing = [name for name in METALS + SUMS + ("has_diode",) if name not in values]
        if missing:
            centre = polygon.bbox().center()
            fail(f"{path}: the gate at ({centre.x:.3f}, {centre.y:.3f}) has no {', '.join(missing)}")
        items.append((polygon, values))
    if not items:
        fail(f"{path}: no gate lies inside the windows")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the ratio deck's .lyrdb")
    parser.add_argument("--out", required=True, help="TSV, one row per net")
    args = parser.parse_args()

    items = read_items(args.report)
    print(f"antenna-ratios: {len(items)} gate shapes in {args.report}")

    # Group the shapes by net. Every gate of a net carries the same
    # properties, and a shape may be reported more than once.
    groups = {}
    for polygon, values in items:
        key = tuple(sorted(values.items()))
        group = groups.setdefault(key, {"values": values, "polygons": {}})
        group["polygons"].setdefault(str(polygon), polygon)

    # Write one row per group, largest cumulative ratio first
    rows = []
    for group in groups.values():
        polygons = list(group["polygons"].values())
        box = polygons[0].bbox()
        for polygon in polygons[1:]:
            box += polygon.bbox()
        centre = polygons[0].bbox().center()
        row = {
            "x_um": f"{centre.x:.3f}", "y_um": f"{centre.y:.3f}",
            "x_min_um": f"{box.left:.3f}", "y_min_um": f"{box.bottom:.3f}",
            "x_max_um": f"{box.right:.3f}", "y_max_um": f"{box.top:.3f}",
            "polygons": str(len(polygons)),
            "gate_area_um2": f"{sum(polygon.area() for polygon in polygons):.4f}",
        }
        for name in METALS + SUMS:
            row[name] = f"{group['values'][name]:.3f}"
        row["has_diode"] = f"{group['values']['has_diode']:.0f}"
        rows.append((group["values"]["sum_m1_tm2"], centre.x, centre.y, row))
    rows.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    with open(args.out, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for _, _, _, row in rows:
            out.write("\t".join(row[name] for name in COLUMNS) + "\n")
    largest = rows[0][0]
    print(f"antenna-ratios: {len(rows)} nets, largest cumulative ratio {largest:.1f}, written to {args.out}")


if __name__ == "__main__":
    main()
