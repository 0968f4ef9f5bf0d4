#!/usr/bin/env python3
# SPEF capacitance scaling

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("scale", type=float)
args = parser.parse_args()

# Scale every net's total, ground and coupling capacitance, and leave the
# resistance and the rest of the file as they are
nets = 0
caps = 0
section = None
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"scale_spef: unparsed net line: {line.strip()}")
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.scale:.6g}\n"
                nets += 1
            elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                section = keyword
            elif not keyword[1:].isdigit() and keyword[1:2].isalpha():
                section = None if keyword != "*NAME_MAP" else keyword
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit(f"scale_spef: unparsed capacitance line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * args.scale:.6g}"
            line = " ".join(fields) + "\n"
            caps += 1
        target.write(line)
if nets == 0 or caps == 0:
    sys.exit(f"scale_spef: no nets or capacitances in {args.source}")
print(f"scale_spef: {nets} nets, {caps} capacitances times {args.scale} into {args.target}")
