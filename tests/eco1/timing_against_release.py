#!/usr/bin/env python3
# ECO timing against the release

"""Compare the worst setup and hold slack of each mode and corner in two
sign-off reports, and fail where the ECO's is worse than the release's by
more than the tolerance, or where either report lacks a mode or corner.

usage: timing_against_release.py RELEASE_REPORT ECO_REPORT [TOLERANCE_NS]
"""

import json
import re
import sys

SETUP = {"setup", "output_setup", "recovery"}
HOLD = {"hold", "output_hold", "removal"}


def worst_slacks(path):
    report = json.load(open(path))
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        raise SystemExit(f"timing: {path} has no slack check")
    worst = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in SETUP | HOLD:
            continue
        kind = "setup" if parts[0] in SETUP else "hold"
        match = re.match(r"\s*(-?[0-9.]+) ns", item.get("text", ""))
        if not match:
            raise SystemExit(f"timing: cannot read {item['name']} in {path}: {item.get('text')!r}")
        key = (parts[1], parts[2], kind)
        value = float(match.group(1))
        worst[key] = min(worst.get(key, value), value)
    if not worst:
        raise SystemExit(f"timing: no setup or hold item in {path}")
    return worst


def main():
    release_path, eco_path = sys.argv[1:3]
    tolerance = float(sys.argv[3]) if len(sys.argv) > 3 else 0.010
    release = worst_slacks(release_path)
    eco = worst_slacks(eco_path)
    failed = False
    for key in sorted(set(release) | set(eco)):
        mode, corner, kind = key
        if key not in release or key not in eco:
            print(f"timing: {mode} {corner} {kind} is missing from one report: FAIL")
            failed = True
            continue
        change = eco[key] - release[key]
        verdict = "FAIL" if change < -tolerance else "ok"
        failed |= verdict == "FAIL"
        print(f"timing: {mode} {corner} {kind}: release {release[key]:+.3f} ns, "
              f"ECO {eco[key]:+.3f} ns, change {change:+.3f} ns {verdict}")
    if failed:
        print(f"timing: FAIL, the ECO loses more than {tolerance:.3f} ns somewhere")
        return 1
    print(f"timing: PASS, no mode or corner loses more than {tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
