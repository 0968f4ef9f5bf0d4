#!/usr/bin/env python3
"""Antenna ratios of a GDS by the stricter deck: summary and verdict.

The kit's antenna deck counts a net as protected when any diffusion joins it,
at whatever layer; a driver that only a higher metal reaches then protects
the gate while the lower metal is etched. The stricter deck (written by
make from the kit's deck, see flow/checks.mk) counts diffusion only once the
net joins it at the layer being judged. This script reads that deck's report
database, lists every net over the limit with its cumulative ratio, and fails
on any, on a report without the cumulative metal sections, or on a value it
cannot read. Run with the Python that has the klayout module.
"""
import argparse
import sys

import klayout.db  # noqa: F401  (binds the geometry types of the report)
import klayout.rdb as rdb

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def fail(message):
    print(f"check-antenna-strict: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the deck's .lyrdb")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--out", required=True, help="TSV of the nets over the limit")
    args = parser.parse_args()
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(args.report)
    except Exception as error:  # a missing or broken file is a failure
        fail(f"cannot read {args.report}: {error}")
    categories = {category.name(): category for category in database.each_category()}
    wanted = [f"Ant.b_{metal}" for metal in METALS]
    missing = [name for name in wanted if name not in categories]
    if missing:
        fail(f"{args.report} has no section {', '.join(missing)}")
    others = sorted(name for name, category in categories.items()
                    if category.num_items() and name not in wanted)
    # Group the gate shapes by their net's cumulative ratio: every gate of a
    # net carries the same ratio, and each net is listed once.
    nets = {}
    for name in wanted:
        for item in database.each_item_per_category(categories[name].rdb_id()):
            ratio = None
            box = None
            for value in item.each_value():
                tag = database.tag_name(value.tag_id) if value.tag_id else ""
                if tag.startswith("sum_m1_") and value.is_float():
                    ratio = max(ratio or 0.0, value.float())
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_box():
                    box = value.box()
            if ratio is None or box is None:
                fail(f"{args.report}: an item of {name} has no cumulative ratio or no shape")
            key = round(ratio, 3)
            entry = nets.setdefault(key, {"layers": set(), "where": box.center(), "shapes": 0})
            entry["layers"].add(name.split("_", 1)[1])
            entry["shapes"] += 1
    over = sorted((ratio for ratio in nets if ratio > args.limit), reverse=True)
    with open(args.out, "w") as out:
        out.write("ratio\tx_um\ty_um\tlayers\n")
        for ratio in over:
            entry = nets[ratio]
            layers = ",".join(metal for metal in METALS if metal in entry["layers"])
            out.write(f"{ratio:.1f}\t{entry['where'].x:.3f}\t{entry['where'].y:.3f}\t{layers}\n")
    for ratio in over:
        entry = nets[ratio]
        print(f"check-antenna-strict: ratio {ratio:.1f} at ({entry['where'].x:.2f}, {entry['where'].y:.2f}) um")
    if others:
        print(f"check-antenna-strict: other antenna rules with markers: {', '.join(others)}")
    if over or others:
        largest = f", largest {over[0]:.1f}" if over else ""
        over_220 = sum(1 for ratio in over if ratio > 220.0)
        fail(f"{len(over)} nets over the cumulative metal ratio of {args.limit:.0f} ({over_220} over 220){largest}; "
             f"listed in {args.out}")
    print(f"check-antenna-strict: PASS, no net over the cumulative metal ratio of {args.limit:.0f}")


if __name__ == "__main__":
    main()
