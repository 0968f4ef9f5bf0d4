#!/usr/bin/env python3
"""Paths through the repaired nets, before and after"""
import argparse
import glob
import os
import sys


def read_side(directory, side):
    rows = {}
    files = sorted(glob.glob(os.path.join(directory, f"{side}_*.tsv")))
    if len(files) != 6:
        sys.exit(f"net_paths: {len(files)} tables of the {side} side in {directory}, expected 6 (2 modes, 3 corners)")
    for path in files:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["net", "mode", "corner", "check", "slack_ns", "startpoint", "endpoint"]:
                sys.exit(f"net_paths: {path} has the header {header}")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    sys.exit(f"net_paths: unreadable line in {path}: {line!r}")
                row = dict(zip(header, fields))
                try:
                    row["slack_ns"] = float(row["slack_ns"])
                except ValueError:
                    sys.exit(f"net_paths: no slack in {path}: {line!r}")
                rows[(row["net"], row["mode"], row["corner"], row["check"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--limit-ns", type=float, default=0.010)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    before = read_side(args.dir, "before")
    after = read_side(args.dir, "after")
    if not before or set(before) != set(after):
        sys.exit("net_paths: the two sides time different nets, modes or corners")

    worse = []
    lines = [f"{'net':<16} {'mode':<5} {'corner':<6} {'check':<6} {'before_ns':>10} {'after_ns':>10} {'change_ps':>10}  endpoint"]
    for key in sorted(before):
        old, new = before[key], after[key]
        change = (new["slack_ns"] - old["slack_ns"]) * 1000.0
        lines.append(f"{key[0]:<16} {key[1]:<5} {key[2]:<6} {key[3]:<6} {old['slack_ns']:>10.4f} {new['slack_ns']:>10.4f} "
                     f"{change:>10.1f}  {new['endpoint']}")
        if old["endpoint"] != new["endpoint"] or old["startpoint"] != new["startpoint"]:
            lines[-1] += f" (before: {old['startpoint']} to {old['endpoint']})"
        if change < -args.limit_ns * 1000.0:
            worse.append(f"{key[0]} {key[1]} {key[2]} {key[3]} {change:.1f} ps")
    largest = min((after[key]["slack_ns"] - before[key]["slack_ns"]) * 1000.0 for key in before)
    lines.append(f"paths: {len(before)}, largest loss {-min(largest, 0.0):.1f} ps, limit {args.limit_ns * 1000.0:.0f} ps")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"net_paths: {len(before)} paths through {len({key[0] for key in before})} nets compared, "
          f"largest loss {-min(largest, 0.0):.1f} ps, in {args.report}")
    if worse:
        print("net_paths: FAIL, paths worse than the limit:\n  " + "\n  ".join(worse))
        sys.exit(1)
    print("net_paths: PASS")


if __name__ == "__main__":
    main()
