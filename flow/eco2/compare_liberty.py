#!/usr/bin/env python3
"""Timing view comparison, arc by arc.

An output pin's arcs are indexed by the total load on the pin, and its
capacitance (the lane's own port net) counts in that load at the top. An arc
is therefore compared twice: table by table at equal index, and as the top
sees it, at equal external load, with each view's own pin capacitance added.
The larger move is listed. Pins whose capacitance moved by the capacitance
threshold are listed after the arcs, since an input pin's load falls on the
top's driver."""
import argparse
import bisect
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
LOAD_VARIABLE = "total_output_net_capacitance"


def numbers_of(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_view(path):
    """Arcs {key: {table: (template, index_1, values)}}, pins {name: (direction, capacitance)}, templates"""
    text = open(path).read()
    if 'time_unit                      : "1ns"' not in text and 'time_unit : "1ns"' not in text:
        sys.exit(f"compare_liberty: {path} does not give times in ns")
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*"?pf"?\s*\)', text, re.IGNORECASE):
        sys.exit(f"compare_liberty: {path} does not give capacitance in pF")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        variables = re.findall(r"variable_\d+\s*:\s*(\w+)\s*;", body)
        index = re.search(r'index_1\("([^"]*)"\)', body)
        templates[name] = (variables, numbers_of(index.group(1)) if index else [])
    found = {}
    pins = {}
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
            pins[pin] = [None, None]
        if pin is not None and timing is None:
            match = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
            if match:
                pins[pin][0] = match.group(1)
            match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)\s*;", stripped)
            if match:
                pins[pin][1] = float(match.group(1))
        if stripped.startswith("timing()") and pin is not None:
            timing = {"pin": pin, "related_pin": "", "timing_type": "", "timing_sense": "", "when": "", "tables": {}}
            table = None
        elif timing is not None:
            for key in ("related_pin", "timing_type", "timing_sense", "when"):
                match = re.match(rf'{key}\s*:\s*"?([^";]*)"?\s*;', stripped)
                if match:
                    timing[key] = match.group(1)
            match = re.match(r"(\w+)\s*\((\w*)\)", stripped)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                template = match.group(2)
                if template != "scalar" and template not in templates:
                    sys.exit(f"compare_liberty: {path}: table {table} of pin {pin} names no known template '{template}'")
                timing["tables"][table] = [template, list(templates.get(template, ([], []))[1]), []]
            match = re.match(r'index_1\("([^"]*)"\)', stripped)
            if match and table:
                timing["tables"][table][1] = numbers_of(match.group(1))
            match = re.match(r"values\((.*)\)\s*;?", stripped)
            if match and table:
                timing["tables"][table][2].extend(numbers_of(match.group(1)))
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= pin_depth + 1 and stripped == "}":
            key = (timing["pin"], timing["related_pin"], timing["timing_type"], timing["timing_sense"], timing["when"])
            found[key] = timing["tables"]
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if not found:
        sys.exit(f"compare_liberty: no timing arc read from {path}")
    for name, (direction, capacitance) in pins.items():
        if direction is None or capacitance is None:
            sys.exit(f"compare_liberty: {path}: pin {name} has no direction or capacitance")
    return found, pins, templates


def interpolate(index, values, load):
    """A one-dimensional table at a load, extrapolated from its end segments"""
    if len(index) == 1:
        return values[0]
    at = max(1, min(len(index) - 1, bisect.bisect_left(index, load)))
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def load_move(release, new, release_cap, new_cap, templates):
    """Largest move of a load-indexed table at equal external load, or None"""
    template, index, values = release
    _, new_index, new_values = new
    variables = templates.get(template, ([], []))[0]
    if variables != [LOAD_VARIABLE] or index != new_index or len(values) != len(index):
        return None
    loads = [load for load in index if load + max(release_cap, new_cap) <= index[-1]] or [index[0]]
    return max(abs(interpolate(index, new_values, new_cap + load) - interpolate(index, values, release_cap + load))
               for load in loads)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threshold-ns", type=float, default=0.001)
    parser.add_argument("--cap-threshold-pf", type=float, default=0.001)
    parser.add_argument("--report", required=True)
    parser.add_argument("pairs", nargs="+", help="RELEASE.lib:NEW.lib")
    args = parser.parse_args()
    lines = []
    failed = False
    for pair in args.pairs:
        release_path, new_path = pair.split(":")
        print(f"compare_liberty: {release_path} against {new_path}")
        release, release_pins, templates = read_view(release_path)
        new, new_pins, _ = read_view(new_path)
        missing = sorted(set(release) ^ set(new))
        if missing:
            failed = True
            for key in missing:
                lines.append(f"{new_path}: arc {key} is in only one view")
        if set(release_pins) != set(new_pins):
            failed = True
            lines.append(f"{new_path}: pins {sorted(set(release_pins) ^ set(new_pins))} are in only one view")
        moved = []
        for key in sorted(release):
            if key not in new:
                continue
            pin = key[0]
            direction, release_cap = release_pins[pin]
            new_cap = new_pins.get(pin, (direction, release_cap))[1]
            tables = 0.0
            loaded = 0.0
            for table, entry in release[key].items():
                other = new[key].get(table)
                if other is None or len(other[2]) != len(entry[2]) or other[0] != entry[0]:
                    failed = True
                    lines.append(f"{new_path}: arc {key} table {table} differs in shape")
                    continue
                tables = max([tables] + [abs(a - b) for a, b in zip(entry[2], other[2])])
                if direction == "output":
                    move = load_move(entry, other, release_cap, new_cap, templates)
                    if move is None and entry[0] != "scalar":
                        failed = True
                        lines.append(f"{new_path}: arc {key} table {table} is not indexed by the output load alone")
                    elif move is not None:
                        loaded = max(loaded, move)
            worst = max(tables, loaded)
            if worst > args.threshold_ns:
                moved.append((worst, tables, key, release_cap, new_cap))
        pins_moved = sorted(((abs(new_pins[name][1] - cap), name, cap, new_pins[name][1])
                             for name, (_, cap) in release_pins.items() if name in new_pins
                             and abs(new_pins[name][1] - cap) >= args.cap_threshold_pf - 1e-12), reverse=True)
        summary = (f"{new_path}: {len(release)} arcs, {len(moved)} moved by more than {args.threshold_ns * 1000:.0f} ps; "
                   f"{len(pins_moved)} pins with capacitance moved by {args.cap_threshold_pf * 1000:.0f} fF or more")
        print(f"compare_liberty: {summary}")
        lines.append(summary)
        for worst, tables, key, release_cap, new_cap in sorted(moved, key=lambda item: (-item[0], item[2])):
            pin, related, kind, sense, when = key
            label = " ".join(part for part in (kind, sense, when) if part)
            line = f"  {pin} from {related}, {label}: {worst * 1000:.1f} ps"
            if release_cap != new_cap:
                line += f" (tables {tables * 1000:.1f} ps, pin {release_cap * 1000:.1f} -> {new_cap * 1000:.1f} fF)"
            lines.append(line)
        for _, name, before, after in pins_moved:
            lines.append(f"  pin {name} {release_pins[name][0]}: {before * 1000:.1f} -> {after * 1000:.1f} fF")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    if failed:
        sys.exit("compare_liberty: the views do not hold the same arcs")


if __name__ == "__main__":
    main()
