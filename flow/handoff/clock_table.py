# Clock entry table of the Integration guide

import argparse
import difflib
import os
import re
import sys

corners = [("slow", "Slow"), ("typ", "Typical"), ("fast", "Fast")]
header = ["corner", "point", "sinks", "earliest_ns", "mean_ns", "latest_ns", "reference"]
clocks = ["core_clk", "axi_clk", "stage_clk"]
lanes = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
begin_marker = ".. clock entry table begin"
end_marker = ".. clock entry table end"


def fail(text):
    print(f"clock_table: FAIL, {text}")
    sys.exit(1)


def points():
    names = [f"{clock} at the top's registers" for clock in clocks] + ["axi_aclk at its port"]
    for lane in lanes:
        names += [f"{lane} clock pin", f"{lane} registers and SRAMs, by the lane's model"]
    return names


# Read one corner's report from clock_latency.tcl
def read_report(folder, corner):
    path = os.path.join(folder, f"clock_latency_{corner}.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing, make handoff writes it")
    with open(path) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not lines or lines[0] != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    rows = {}
    for fields in lines[1:]:
        if len(fields) != len(header):
            fail(f"{path} has a line of {len(fields)} fields: {' '.join(fields)}")
        row = dict(zip(header, fields))
        if row["corner"] != corner:
            fail(f"{path} has a line of the {row['corner']} corner")
        for key in ("earliest_ns", "mean_ns", "latest_ns"):
            if row[key] != "-" and not re.fullmatch(r"\d+\.\d{3}", row[key]):
                fail(f"{path}, {row['point']}: {key} is {row[key]}")
        if row["sinks"] != "-" and not row["sinks"].isdigit():
            fail(f"{path}, {row['point']}: sinks is {row['sinks']}")
        if row["point"] in rows:
            fail(f"{path} has {row['point']} twice")
        rows[row["point"]] = row
    expected = points()
    if sorted(rows) != sorted(expected):
        missing = [point for point in expected if point not in rows]
        extra = [point for point in rows if point not in expected]
        fail(f"{path} lacks {missing} or has unknown points {extra}")
    return rows


def value(row, key):
    if row[key] == "-":
        fail(f"{row['corner']}, {row['point']}: no {key}")
    return row[key]


def table(head, rows):
    widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_table(folder):
    reports = {corner: read_report(folder, corner) for corner, _ in corners}

    # Take each register count once, the same at every corner
    counts = {}
    for clock in clocks:
        point = f"{clock} at the top's registers"
        found = {reports[corner][point]["sinks"] for corner, _ in corners}
        if len(found) != 1 or "-" in found:
            fail(f"{point}: sinks differ between corners ({', '.join(sorted(found))})")
        counts[clock] = int(found.pop())

    # Put the rows in the guide's order
    rows = []
    for clock in clocks:
        point = f"{clock} at the top's registers"
        rows.append([f"``{clock}`` at the top's {counts[clock]:,} registers, mean"]
                    + [value(reports[corner][point], "mean_ns") for corner, _ in corners])
        rows.append(["Same, earliest to latest register"]
                    + [f"{value(reports[corner][point], 'earliest_ns')} to {value(reports[corner][point], 'latest_ns')}"
                       for corner, _ in corners])
    rows.append(["``axi_aclk`` at its output pin"]
                + [value(reports[corner]["axi_aclk at its port"], "mean_ns") for corner, _ in corners])
    for lane in lanes:
        pin = f"{lane} clock pin"
        inside = f"{lane} registers and SRAMs, by the lane's model"
        rows.append([f"``{lane}`` clock pin"] + [value(reports[corner][pin], "mean_ns") for corner, _ in corners])
        rows.append([f"``{lane}`` registers and SRAMs (lane model)"]
                    + [f"{value(reports[corner][inside], 'earliest_ns')} to {value(reports[corner][inside], 'latest_ns')}"
                       for corner, _ in corners])

    lines = [begin_marker + ": written by flow/handoff/clock_table.py from",
             "   the hand-off's reports/clock_latency_CORNER.tsv, edit the generator", ""]
    lines += table(["Point", *[title for _, title in corners]], rows)
    lines += ["", end_marker]
    counted = ", ".join(f"{clock} {counts[clock]}" for clock in clocks)
    print(f"clock_table: read {len(corners)} corners from {folder}, registers {counted}, {len(rows)} rows")
    return "\n".join(lines) + "\n"


# Find the marked table in a guide, as the lines from one marker to the other
def find_block(guide):
    if not os.path.isfile(guide):
        fail(f"{guide} is missing")
    with open(guide) as stream:
        lines = stream.read().split("\n")
    begins = [index for index, line in enumerate(lines) if line.startswith(begin_marker)]
    ends = [index for index, line in enumerate(lines) if line == end_marker]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        fail(f"{guide} needs one line starting '{begin_marker}' and one '{end_marker}' after it, "
             f"found {len(begins)} and {len(ends)}")
    return lines, begins[0], ends[0]


parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="the hand-off's reports folder")
parser.add_argument("--out", required=True, help="file for the generated table")
action = parser.add_mutually_exclusive_group()
action.add_argument("--check", metavar="GUIDE", help="compare the guide's marked table with the generated one")
action.add_argument("--update", metavar="GUIDE", help="write the generated table into the guide")
arguments = parser.parse_args()

text = write_table(arguments.reports)
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as stream:
    stream.write(text)
print(f"clock_table: wrote {arguments.out}")

if arguments.check:
    lines, begin, end = find_block(arguments.check)
    committed = "\n".join(lines[begin:end + 1]) + "\n"
    if committed != text:
        diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), arguments.check, arguments.out, lineterm="", n=0)
        for line in diff:
            print(line)
        fail(f"the clock entry table of {arguments.check} differs from {arguments.reports}, "
             "run make handoff-clock-table and commit it")
    print(f"clock_table: the clock entry table of {arguments.check} matches {arguments.reports}")
elif arguments.update:
    lines, begin, end = find_block(arguments.update)
    lines[begin:end + 1] = text.rstrip("\n").split("\n")
    with open(arguments.update, "w") as stream:
        stream.write("\n".join(lines))
    print(f"clock_table: wrote the clock entry table into {arguments.update}")
else:
    print(f"clock_table: no guide given, so the table stays in {arguments.out} alone")
