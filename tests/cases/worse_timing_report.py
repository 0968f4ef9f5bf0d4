#!/usr/bin/env python3
# Sign-off report with one hold slack made worse

"""Copy a sign-off report with every functional fast-corner hold slack made
0.021 ns worse, as a bad input for tests/eco1/timing_against_release.py.

usage: worse_timing_report.py REPORT OUT
"""

import json
import re
import sys

report = json.load(open(sys.argv[1]))
changed = 0
for item in report["checks"]["slack"]["items"]:
    kind, _, scene = item["name"].partition("/")
    if kind in ("hold", "output_hold", "removal") and scene == "func/fast_1p32V_m40C":
        value = float(re.match(r"\s*(-?[0-9.]+) ns", item["text"]).group(1))
        item["text"] = re.sub(r"^\s*-?[0-9.]+ ns", f"{value - 0.021:.5f} ns", item["text"])
        changed += 1
if not changed:
    raise SystemExit("worse_timing_report: no functional fast-corner hold item")
json.dump(report, open(sys.argv[2], "w"))
print(f"worse_timing_report: wrote {sys.argv[2]}")
