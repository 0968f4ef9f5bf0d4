#!/usr/bin/env python3
# Registers of the grade against release 1.4's

import sys


def read_registers(path):
    names = set()
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if line:
                names.add(line.split("/", 1)[1])
    if not names:
        sys.exit(f"grade-equiv: FAIL, no registers in {path}")
    return names


gold = read_registers(sys.argv[1])
gate = read_registers(sys.argv[2])

# Every register left after the copies are given their originals must be
# one of release 1.4's, under the same name
unmatched = sorted(gate - gold)
if unmatched:
    print(f"grade-equiv: FAIL, {len(unmatched)} of the grade's registers match none of release 1.4's:")
    for name in unmatched:
        print(f"  {name}")
    sys.exit(1)

print(f"grade-equiv: {len(gate)} registers and latches of the grade, by name, each matched to release 1.4's "
      f"({len(gold - gate)} of release 1.4's without a match)")
