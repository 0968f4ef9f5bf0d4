#!/usr/bin/env python3
"""Jumper places on free Metal5"""
import argparse
import sys

import klayout.db as db

METAL4 = (50, 0)
METAL5 = (67, 0)

# Geometry of a jumper in um. The two Via4_YX cuts stand two Metal5 tracks
# apart on the Metal4 run, so that the Metal4 ends keep 0.55 um between them.
# Their Metal5 pads reach 0.145 um across the run and 0.1 um along it, as
# does the Metal5 piece, which then keeps 0.22 um from the tracks beyond.
TRACK = 0.42
BRIDGE = 2 * TRACK
HALF_WIDTH = 0.1
PAD_ACROSS = 0.145
METAL4_PAD = 0.145
SPACING = 0.21
WIDE_SPACING = 0.24
WIDE = 0.39


def bridge_shapes(x, y_a, y_b):
    low, high = min(y_a, y_b), max(y_a, y_b)
    return [db.DBox(x - HALF_WIDTH, low - HALF_WIDTH, x + HALF_WIDTH, high + HALF_WIDTH),
            db.DBox(x - PAD_ACROSS, y_a - HALF_WIDTH, x + PAD_ACROSS, y_a + HALF_WIDTH),
            db.DBox(x - PAD_ACROSS, y_b - HALF_WIDTH, x + PAD_ACROSS, y_b + HALF_WIDTH)]


def metal5_free(layout, top, metal5, x, y_a, y_b):
    """Whether every other Metal5 shape keeps its spacing from the bridge"""
    bridge = db.Region()
    for box in bridge_shapes(x, y_a, y_b):
        bridge.insert(box.to_itype(layout.dbu))
    for spacing, wide_only in ((SPACING, False), (WIDE_SPACING, True)):
        keep_out = bridge.sized(round(spacing / layout.dbu), round(spacing / layout.dbu), 2)
        others = db.Region(top.begin_shapes_rec_touching(metal5, keep_out.bbox()))
        if wide_only:
            others = others.merged().with_bbox_min(round(WIDE / layout.dbu), None)
        if not (others & keep_out).is_empty():
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="pds_top")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"plan: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"plan: {args.gds} has no cell {args.top}")
    metal4, metal5 = (layout.find_layer(*pair) for pair in (METAL4, METAL5))
    if None in (metal4, metal5):
        sys.exit(f"plan: {args.gds} lacks Metal4 or Metal5")

    rows = []
    with open(args.runs) as runs:
        header = runs.readline().rstrip("\n").split("\t")
        if header != ["net", "x_um", "entry_y_um", "exit_y_um", "length_um", "joins_y_um", "note"]:
            sys.exit(f"plan: {args.runs} has the header {header}")
        for line in runs:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"plan: unreadable line in {args.runs}: {line!r}")
            rows.append(dict(zip(header, fields)))

    placed = 0
    with open(args.out, "w") as out:
        out.write("net\tx_um\tstub_y_um\tfar_y_um\tx1_um\ty1_um\tx2_um\ty2_um\tstub_um\n")
        for row in rows:
            if row["note"] != "ok":
                print(f"plan: {row['net']}, no jumper ({row['note']})")
                continue
            x, entry, exit_y = float(row["x_um"]), float(row["entry_y_um"]), float(row["exit_y_um"])
            direction = 1.0 if exit_y > entry else -1.0
            length = abs(exit_y - entry)

            joins = [float(y) for y in row["joins_y_um"].split(",") if y != "-"]

            # Walk away from the gate one track at a time, and take the first
            # place where the Metal4 run is whole, no other wire of the net
            # joins it up to the far cut, and the Metal5 is free. The far cut
            # leaves at least two tracks of the run before its exit.
            choice = None
            stub = BRIDGE
            while stub + 2 * BRIDGE <= length + 1e-6:
                y_a = round(entry + direction * stub, 3)
                y_b = round(y_a + direction * BRIDGE, 3)
                reach = y_b + direction * (METAL4_PAD + SPACING)
                joined = any(min(entry, reach) <= y <= max(entry, reach) for y in joins)
                run = db.DBox(x - 0.05, min(y_a, y_b) - METAL4_PAD, x + 0.05, max(y_a, y_b) + METAL4_PAD).to_itype(layout.dbu)
                metal4_run = db.Region(top.begin_shapes_rec_touching(metal4, run)) & db.Region(run)
                whole = metal4_run.area() == db.Region(run).area()
                if whole and not joined and metal5_free(layout, top, metal5, x, y_a, y_b):
                    choice = (y_a, y_b, stub)
                    break
                stub += TRACK
            if choice is None:
                sys.exit(f"plan: {row['net']} has no free Metal5 along its Metal4 run at x {x:.3f} um")
            y_a, y_b, stub = choice
            window = bridge_shapes(x, y_a, y_b)[0] + bridge_shapes(x, y_a, y_b)[1] + bridge_shapes(x, y_a, y_b)[2]
            window = window.enlarged(0.0, METAL4_PAD - HALF_WIDTH)
            out.write(f"{row['net']}\t{x:.3f}\t{y_a:.3f}\t{y_b:.3f}\t{window.left:.3f}\t{window.bottom:.3f}"
                      f"\t{window.right:.3f}\t{window.top:.3f}\t{stub:.2f}\n")
            print(f"plan: {row['net']}, cut at x {x:.3f} um between {y_a:.3f} and {y_b:.3f} um, stub {stub:.2f} um")
            placed += 1
    print(f"plan: {placed} jumpers placed, in {args.out}")


if __name__ == "__main__":
    main()
