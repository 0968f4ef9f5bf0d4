#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import hashlib
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--lane", default="build/signoff/pds_lane/report.json")
parser.add_argument("--top", default="build/signoff/pds_top/report.json")
arguments = parser.parse_args()
faults = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def drops(level, path):
    """The drop of each rail in percent of the supply, from the ir check's drop/NET items."""
    print(f"check-ir: reading the {level}'s report {path}")
    if not os.path.isfile(path):
        faults.append(f"the {level}'s report {path} is missing")
        return {}
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        faults.append(f"the {level}'s report {path} cannot be read: {error}")
        return {}
    if report.get("early"):
        faults.append(f"the {level}'s report comes from an early run, which has no ir check")
        return {}

    # Refuse a report whose layout has changed since the run
    for input_path, digest in report.get("inputs", {}).items():
        if input_path.endswith((".odb", ".gds")) and os.path.isfile(input_path) and sha256(input_path) != digest:
            faults.append(f"the {level}'s report is older than {input_path}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        faults.append(f"the {level}'s report has no ir check (a run with --only leaves it out)")
        return {}
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        text = item.get("text", "")
        match = re.match(r"\s*([-+0-9.eE]+) %", text)
        if item.get("status") == "error" or match is None:
            faults.append(f"the {level}'s ir check measured no drop on {rail}: {text}")
            continue
        found[rail] = float(match.group(1))
        print(f"check-ir: {level} {rail} {found[rail]:.3f}% ({item.get('status')} in its own run: {text})")
    return found


lane = drops("lane", arguments.lane)
top = drops("top", arguments.top)

# Add the levels rail by rail
total = {}
for rail in RAILS:
    if rail not in lane or rail not in top:
        if lane and top:
            faults.append(f"{rail} is missing at the {'lane' if rail not in lane else 'top'}")
        continue
    total[rail] = lane[rail] + top[rail]
    print(f"check-ir: {rail} lane {lane[rail]:.3f}% + top {top[rail]:.3f}% = {total[rail]:.3f}% (limit {LIMIT_PCT:g}%)")
    if total[rail] > LIMIT_PCT:
        faults.append(f"{rail} drops {total[rail]:.3f}% over both levels")

figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in total.items()) or "no figures"
if faults:
    print(f"check-ir: FAIL, {figures} (limit {LIMIT_PCT:g}% per rail): {'; '.join(faults)}")
    sys.exit(1)
print(f"check-ir: PASS, {figures} (limit {LIMIT_PCT:g}% per rail)")
