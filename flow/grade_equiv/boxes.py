#!/usr/bin/env python3
# Black boxes of the grade's top against release 1.4's

import json
import sys


def read_boxes(path, types):
    design = json.load(open(path))
    boxes = {}
    for module in design["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] in types:
                boxes[name] = (cell["type"], cell["connections"])
    if not boxes:
        sys.exit(f"grade-equiv: FAIL, no black boxes in {path}")
    return boxes


types = sys.argv[3:]
gold = read_boxes(sys.argv[1], types)
gate = read_boxes(sys.argv[2], types)

# The proof matches the nets on each box's pins, but not the constants, so
# every constant bit must sit on the same pin of the same box in both
faults = []
for name in sorted(set(gold) | set(gate)):
    if name not in gold or name not in gate or gold[name][0] != gate[name][0]:
        faults.append(f"{name}: {gold.get(name, ('none',))[0]} in release 1.4, {gate.get(name, ('none',))[0]} in the grade")
        continue
    gold_pins, gate_pins = gold[name][1], gate[name][1]
    for pin in sorted(set(gold_pins) | set(gate_pins)):
        gold_bits, gate_bits = gold_pins.get(pin), gate_pins.get(pin)
        if gold_bits is None or gate_bits is None or len(gold_bits) != len(gate_bits):
            faults.append(f"{name}.{pin}: connected differently")
            continue
        for index, (gold_bit, gate_bit) in enumerate(zip(gold_bits, gate_bits)):
            if (isinstance(gold_bit, str) or isinstance(gate_bit, str)) and gold_bit != gate_bit:
                faults.append(f"{name}.{pin}[{index}]: {gold_bit} in release 1.4, {gate_bit} in the grade")

if faults:
    print(f"grade-equiv: FAIL, the grade's black boxes differ from release 1.4's at {len(faults)} pins or bits:")
    for fault in faults:
        print(f"  {fault}")
    sys.exit(1)

constants = sum(isinstance(bit, str) for _, pins in gate.values() for bits in pins.values() for bit in bits)
print(f"grade-equiv: {len(gate)} black boxes with the same pins and constants as release 1.4's ({constants} constant bits)")
