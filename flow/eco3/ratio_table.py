#!/usr/bin/env python3
"""Antenna ratio table of the repaired nets."""
import argparse
import csv
import sys

METALS = ("m1", "m2", "m3", "m4", "m5", "tm1", "tm2")
SHOWN = ("m1", "m2", "m3", "m4", "m5")


def fail(message):
    print(f"ratio-table: FAIL, {message}")
    sys.exit(1)


def read_tsv(path, needed):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [name for name in needed if name not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[name] in (None, "") for name in needed):
            fail(f"{path} line {number} is incomplete")
    return rows


def read_named(path, label):
    needed = ["gate", "net", "gate_area_um2", "sum_m1_m4", "sum_m1_tm2"] + [f"{metal}_ratio" for metal in METALS]
    table = {}
    for row in read_tsv(path, needed):
        if row["gate"] in table:
            fail(f"{path} ({label}) has two rows for {row['gate']}")
        try:
            values = {name: float(row[name]) for name in needed[2:]}
        except ValueError:
            fail(f"{path} ({label}): a value of {row['gate']} is not a number")
        values["net"] = row["net"]
        table[row["gate"]] = values
    return table


def lookup(table, gate, net, path, label):
    if gate not in table:
        fail(f"{label} table {path}: gate {gate} has no row")
    row = table[gate]
    if row["net"] != net:
        fail(f"{label} table {path}: gate {gate} is on {row['net']}, the list says {net}")
    return row


def layer_values(row, prefix):
    values = {f"{prefix}_{metal}": row[f"{metal}_ratio"] for metal in METALS}
    values[f"{prefix}_sum"] = row["sum_m1_tm2"]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="listed nets: net, gate, pin, master, kind, lane, lane_pin, ratio")
    parser.add_argument("--before", required=True, help="named ratios of the release 1.2 top")
    parser.add_argument("--after", help="named ratios of the release 1.3 top")
    parser.add_argument("--lane", required=True, help="named ratios of the lane's GDS alone")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--require-under", type=float, help="fail on any net at or over this ratio after the cuts")
    parser.add_argument("--repaired", help="nets that got a jumper, one a line; --require-under then holds only these")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--tsv", required=True, help="the report as TSV")
    args = parser.parse_args()
    if args.require_under is not None and not args.after:
        fail("--require-under needs the after table")

    nets = read_tsv(args.nets, ["net", "gate", "master", "kind", "lane_pin"])
    before = read_named(args.before, "before")
    lane = read_named(args.lane, "lane")
    after = read_named(args.after, "after") if args.after else None
    print(f"ratio-table: {len(nets)} nets, before {args.before}, lane {args.lane}"
          + (f", after {args.after}" if after else ", no after table"))

    # Join the tables on the listed gate
    rows = []
    for listed in nets:
        gate, net, kind = listed["gate"], listed["net"], listed["kind"]
        if kind not in ("input", "output"):
            fail(f"{args.nets}: {gate} has kind {kind}, neither input nor output")
        row = {"gate": gate, "net": net, "lane_pin": listed["lane_pin"], "kind": kind, "master": listed["master"]}
        first = lookup(before, gate, net if "/" not in gate else listed["lane_pin"], args.before, "before")
        row["gate_area_um2"] = first["gate_area_um2"]
        row.update(layer_values(first, "before"))
        if listed.get("ratio"):
            if abs(float(listed["ratio"]) - first["sum_m1_tm2"]) > 0.05:
                fail(f"{gate}: the before table gives {first['sum_m1_tm2']:.1f}, the list {listed['ratio']}")
        if kind == "input":
            own = lookup(lane, gate.split("/")[-1], listed["lane_pin"], args.lane, "lane")
            row.update(layer_values(own, "lane"))
            row["lane_sum_m1_m4"] = own["sum_m1_m4"]
        if after is not None:
            cut = lookup(after, gate, net if "/" not in gate else listed["lane_pin"], args.after, "after")
            row.update(layer_values(cut, "after"))
        judged = row["after_sum"] if after is not None else row["before_sum"]
        row["verdict"] = f"under {args.limit:.0f}" if judged < args.limit else f"at or over {args.limit:.0f}"
        rows.append(row)

    # Write the TSV twin
    columns = ["gate", "net", "lane_pin", "kind", "master", "gate_area_um2"]
    columns += [f"before_{metal}" for metal in METALS] + ["before_sum"]
    columns += [f"lane_{metal}" for metal in METALS] + ["lane_sum_m1_m4"]
    if after is not None:
        columns += [f"after_{metal}" for metal in METALS] + ["after_sum"]
    columns.append("verdict")
    with open(args.tsv, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            cells = []
            for name in columns:
                value = row.get(name, "")
                cells.append(f"{value:.4f}" if name == "gate_area_um2" else
                             f"{value:.3f}" if isinstance(value, float) else value)
            out.write("\t".join(cells) + "\n")

    # Write the text report
    heading = ["cell", "net", "lane pin", "kind", "gate um2"]
    heading += [f"{metal} before" for metal in SHOWN] + ["before"]
    heading += ["lane to m4"] + [f"lane {metal}" for metal in SHOWN]
    if after is not None:
        heading += [f"{metal} after" for metal in SHOWN] + ["after"]
    heading.append("verdict")
    lines = []
    for row in rows:
        cells = [row["gate"], row["net"], row["lane_pin"], row["kind"], f"{row['gate_area_um2']:.4f}"]
        cells += [f"{row[f'before_{metal}']:.1f}" for metal in SHOWN] + [f"{row['before_sum']:.1f}"]
        if row["kind"] == "input":
            cells += [f"{row['lane_sum_m1_m4']:.1f}"] + [f"{row[f'lane_{metal}']:.1f}" for metal in SHOWN]
        else:
            cells += ["-"] * (1 + len(SHOWN))
        if after is not None:
            cells += [f"{row[f'after_{metal}']:.1f}" for metal in SHOWN] + [f"{row['after_sum']:.1f}"]
        cells.append(row["verdict"])
        lines.append(cells)
    widths = [max(len(line[index]) for line in lines + [heading]) for index in range(len(heading))]
    text_columns = {0, 1, 2, 3, len(heading) - 1}

    def render(cells):
        return "  ".join(cell.ljust(width) if index in text_columns else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    judged = "after the cuts" if after is not None else "before the cuts"
    over = [row for row in rows if row["verdict"].startswith("at or over")]
    with open(args.out, "w") as out:
        out.write(f"Antenna ratios of {len(rows)} nets by the stricter deck (cumulative metal over gate area)\n")
        out.write(f"before: {args.before}\nlane: {args.lane}\n")
        if after is not None:
            out.write(f"after: {args.after}\n")
        out.write("Per-layer columns are Metal1 to Metal5. The before and after columns are the largest cumulative\n"
                  "ratio, through TopMetal2. The lane columns are the lane input's own share on the lane's GDS.\n\n")
        out.write(render(heading) + "\n")
        for cells in lines:
            out.write(render(cells) + "\n")
        out.write(f"\n{len(rows) - len(over)} of {len(rows)} nets under {args.limit:.0f} {judged}\n")
    print(f"ratio-table: wrote {args.out} and {args.tsv}; {len(rows) - len(over)} of {len(rows)} nets "
          f"under {args.limit:.0f} {judged}")

    # Hold the after values under the required ratio, on the repaired nets
    # alone when they are named
    if args.require_under is not None:
        judged_rows = rows
        if args.repaired:
            try:
                with open(args.repaired) as names:
                    repaired = {line.strip() for line in names if line.strip()}
            except OSError as error:
                fail(f"cannot read {args.repaired}: {error}")
            unknown = sorted(repaired - {row["net"] for row in rows})
            if unknown:
                fail(f"{args.repaired} names nets that the table lacks: {', '.join(unknown)}")
            judged_rows = [row for row in rows if row["net"] in repaired]
            for row in rows:
                if row["net"] not in repaired:
                    print(f"ratio-table: {row['net']} has no jumper and reads {row['after_sum']:.1f} after the cuts")
        held = [row for row in judged_rows if row["after_sum"] >= args.require_under]
        if held:
            listing = ", ".join(f"{row['net']} ({row['after_sum']:.1f})" for row in held)
            plural = "net" if len(held) == 1 else "nets"
            fail(f"{len(held)} {plural} at or over {args.require_under:.0f} after the cuts: {listing}")
        print(f"ratio-table: PASS, every {'repaired ' if args.repaired else ''}net under "
              f"{args.require_under:.0f} after the cuts ({len(judged_rows)} nets)")


if __name__ == "__main__":
    main()
