# Pin order and lane budget tables

import argparse
import collections
import fnmatch
import re
import sys
import tomllib

lanes = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def fail(text):
    print(f"tables: FAIL, {text}")
    sys.exit(1)


def number(value, digits=2):
    return f"{value:,.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


# Read a pin list from pins.tcl
def read_pins(path):
    die = None
    pins = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = (fields[1], *map(float, fields[2:6]))
            elif fields[0] == "pin":
                name, direction, kind, layer = fields[1:5]
                left, bottom, right, top = map(float, fields[5:9])
                pins.append({"name": name, "direction": direction.lower(), "kind": kind, "layer": layer,
                             "box": (left, bottom, right, top),
                             "x": (left + right) / 2, "y": (bottom + top) / 2})
    if die is None or not pins:
        fail(f"{path} holds no die or no pins")
    return die, pins


# Put a signal pin on the edge that its shape touches
def edge_of(pin, die, notch):
    left, bottom, right, top = pin["box"]
    _, die_left, die_bottom, die_right, die_top = die
    close = 1e-3
    if abs(left - die_left) < close:
        return "west"
    if abs(bottom - die_bottom) < close:
        return "south"
    if abs(right - die_right) < close:
        return "east"
    if abs(top - die_top) < close:
        return "north"
    if notch and abs(right - notch[0]) < close and bottom >= notch[1] - close:
        return "notch west"
    if notch and abs(top - notch[1]) < close and left >= notch[0] - close:
        return "notch south"
    return "inside"


edge_titles = {
    "west": ("West edge, south to north", "y"),
    "south": ("South edge, west to east", "x"),
    "east": ("East edge, south to north", "y"),
    "north": ("North edge, west to east", "x"),
    "notch west": ("Notch's west edge, south to north", "y"),
    "notch south": ("Notch's south edge, west to east", "x"),
    "inside": ("Pins inside the outline", "x"),
}


def pin_sections(die, pins, notch, mark):
    text = ""
    signals = [pin for pin in pins if pin["kind"] not in ("POWER", "GROUND")]
    by_edge = collections.defaultdict(list)
    for pin in signals:
        by_edge[edge_of(pin, die, notch)].append(pin)

    # Summarize the edges
    rows = []
    for edge in edge_titles:
        if edge not in by_edge:
            continue
        axis = edge_titles[edge][1]
        values = [pin[axis] for pin in by_edge[edge]]
        layers = ", ".join(sorted({pin["layer"] for pin in by_edge[edge]}))
        rows.append([edge_titles[edge][0].split(",")[0], len(by_edge[edge]), layers,
                     f"{axis} from {number(min(values))} to {number(max(values))}"])
    text += table(["Edge", "Pins", "Layers", "Span (um)"], rows) + "\n"

    # List each edge in order along it
    for edge, (title, axis) in edge_titles.items():
        if edge not in by_edge:
            continue
        ordered = sorted(by_edge[edge], key=lambda pin: (pin[axis], pin["layer"], pin["name"]))
        rows = []
        for order, pin in enumerate(ordered, 1):
            left, bottom, right, top = pin["box"]
            rows.append([order, f"``{pin['name']}``", pin["direction"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}",
                         f"{right - left:.2f} x {top - bottom:.2f}"])
        text += heading(title, mark) + "\n"
        text += table(["Order", "Pin", "Dir", "Layer", "x (um)", "y (um)", "Size (um)"], rows) + "\n"

    # Summarize the supply pins by net, layer and size
    supplies = collections.defaultdict(list)
    for pin in pins:
        if pin["kind"] in ("POWER", "GROUND"):
            left, bottom, right, top = pin["box"]
            supplies[(pin["name"], pin["layer"], round(right - left, 3), round(top - bottom, 3))].append(pin)
    rows = []
    for (name, layer, width, height), group in sorted(supplies.items()):
        axis = "y" if height <= width and len(group) > 1 and len({pin["x"] for pin in group}) == 1 else "x"
        values = sorted(pin[axis] for pin in group)
        steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
        pitch = number(steps[0]) if len(steps) == 1 else ("-" if not steps else f"{number(steps[0])} to {number(steps[-1])}")
        left = min(pin["box"][0] for pin in group)
        bottom = min(pin["box"][1] for pin in group)
        right = max(pin["box"][2] for pin in group)
        top = max(pin["box"][3] for pin in group)
        rows.append([f"``{name}``", layer, f"{number(width)} x {number(height)}", len(group), pitch,
                     f"({number(left)}, {number(bottom)}) to ({number(right)}, {number(top)})"])
    text += heading("Supply pins", mark) + "\n"
    text += table(["Net", "Layer", "Shape (um)", "Count", "Pitch (um)", "Extent (um)"], rows) + "\n"
    return text, by_edge


def write_pin_order(path, top_die, top_pins, lane_die, lane_pins):
    _, left, bottom, right, top = top_die
    notch = (left + (right - left) / 2, bottom + (top - bottom) / 2)
    text = heading("Pin order", "=") + "\n"
    text += ("This file is generated by ``flow/handoff/tables.py`` (``make handoff-tables``) from the final\n"
             "databases of both levels. Edit the generator, not this file.\n\n"
             "Coordinates are in micrometres from the lower-left corner of each level's die, and a\n"
             "position is the centre of the pin's shape.\n\n")

    text += heading("Top level", "-") + "\n"
    text += (f"The die of ``{top_die[0]}`` is {number(right - left)} x {number(top - bottom)} um, and the notch is\n"
             f"its north-east quarter from ({number(notch[0])}, {number(notch[1])}) um.\n\n")
    sections, top_edges = pin_sections(top_die, top_pins, notch, "~")
    text += sections

    _, left, bottom, right, top = lane_die
    text += heading("Lane", "-") + "\n"
    text += (f"The die of ``{lane_die[0]}`` is {number(right - left)} x {number(top - bottom)} um. Positions are\n"
             "given for the lane as drawn (R0), which is how ``u_lane1``, ``u_lane2`` and ``u_lane3``\n"
             "are placed. ``u_lane0`` is placed MX, so its pins face south.\n\n")
    sections, lane_edges = pin_sections(lane_die, lane_pins, None, "~")
    text += sections

    with open(path, "w") as stream:
        stream.write(text.rstrip("\n") + "\n")
    counts = ", ".join(f"{edge} {len(group)}" for edge, group in top_edges.items())
    print(f"tables: wrote {path}, top pins by edge: {counts}; lane pins: "
          + ", ".join(f"{edge} {len(group)}" for edge, group in lane_edges.items()))


# Read the clock periods and the pins held by case analysis in an SDC
def read_sdc(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    clocks = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\S+)\]", text):
        clocks[match.group(3)] = (match.group(1), float(match.group(2)))
    held = {}
    for match in re.finditer(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]", text):
        held[match.group(2)] = match.group(1)
    if not clocks:
        fail(f"{path} creates no clock on a port")
    return clocks, held


# Find the entry that binds a port's budget in a mode: the first whose name
# matches, that covers the mode and that has the port's key
def binding(entries, port, direction, mode):
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key in entry and fnmatch.fnmatchcase(port, entry["name"]):
            return entry, entry[key]
    return None, None


def write_budgets(path, config_path, sdc_paths, lane_pins, top_reach_path, lane_reach_path):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        fail(f"{config_path} has no [[timing.port]] entries")
    modes = {}
    for mode in config.get("mode", []):
        sdc = next((item for item in mode["sdc"] if item in sdc_paths), None)
        if sdc is None:
            fail(f"mode {mode['name']} reads {mode['sdc']}, none of them given")
        modes[mode["name"]] = read_sdc(sdc)

    # Group the lane's signal pins by port
    ports = collections.OrderedDict()
    for pin in sorted(lane_pins, key=lambda pin: (bus_base(pin["name"]), bit_index(pin["name"]))):
        if pin["kind"] in ("POWER", "GROUND"):
            continue
        port = ports.setdefault(bus_base(pin["name"]), {"direction": pin["direction"], "bits": []})
        port["bits"].append(bit_index(pin["name"]))

    # Give each port its budget in each mode
    rows = []
    entry_order = {id(entry): index for index, entry in enumerate(entries)}
    ordered = []
    for name, port in ports.items():
        for mode_name, (clocks, held) in modes.items():
            entry, window = binding(entries, name, port["direction"], mode_name)
            period = next(iter(clocks.values()))[1]
            ordered.append((entry_order.get(id(entry), len(entries)), port["direction"], name, mode_name, entry, window, period,
                            clocks, held, port))
    ordered.sort(key=lambda item: (item[3] != "func", item[0], item[1], item[2]))
    for _, direction, name, mode_name, entry, window, period, clocks, held, port in ordered:
        bits = port["bits"]
        width = f"{max(bits) + 1}" if bits[0] >= 0 else "1"
        if name in clocks:
            rows.append([f"``{name}``", direction, width, mode_name, f"clock ``{clocks[name][0]}``, {period} ns", "-", "-"])
        elif name in held:
            rows.append([f"``{name}``", direction, width, mode_name, f"held at {held[name]}", "-", "-"])
        elif entry is None:
            rows.append([f"``{name}``", direction, width, mode_name, "no budget", "-", "-"])
        else:
            rows.append([f"``{name}``", direction, width, mode_name, f"{window[0]:.1f} to {window[1]:.1f}",
                         f"{period - window[1]:.3f}", f"``{entry['name']}``"])

    # Take the farthest register behind each pin, on either side
    reach = collections.defaultdict(dict)
    for reach_path in (top_reach_path, lane_reach_path):
        with open(reach_path) as stream:
            for line in stream:
                owner, pin, direction, count, longest = line.rstrip("\n").split("\t")
                if int(count) == 0:
                    continue
                entry, _ = binding(entries, bus_base(pin), direction, "func")
                if entry is None or bus_base(pin) in modes["func"][0] or bus_base(pin) in modes["func"][1]:
                    continue
                group = reach[entries.index(entry)]
                group[owner] = max(group.get(owner, 0.0), float(longest))
    if not reach:
        fail("no lane pin has a register on either side")
    func_period = next(iter(modes["func"][0].values()))[1]
    reach_rows = []
    for index, entry in enumerate(entries):
        group = reach.get(index)
        if not group:
            continue
        window = entry.get("input_ns", entry.get("output_ns"))
        reach_rows.append([f"``{entry['name']}``", f"{window[1]:.1f}", f"{func_period - window[1]:.3f}"]
                          + [number(group[lane], 0) if lane in group else "-" for lane in lanes]
                          + [number(group["pds_lane"], 0) if "pds_lane" in group else "-"])
    top_longest = max(((value, lane, entries[index]["name"]) for index, group in reach.items()
                       for lane, value in group.items() if lane in lanes))
    lane_longest = max(((group["pds_lane"], entries[index]["name"]) for index, group in reach.items() if "pds_lane" in group))
    words = next((group for index, group in reach.items() if entries[index]["name"] == "il_*"), {})
    far_words = max(((value, lane) for lane, value in words.items() if lane in lanes), default=(0.0, "-"))

    text = heading("Lane port budgets", "=") + "\n"
    text += ("This file is generated by ``flow/handoff/tables.py`` (``make handoff-tables``) from the\n"
             "lane's sign-off configuration, its SDC and the final databases of both levels. Edit the\n"
             "generator or its inputs, not this file.\n\n")
    text += ("Every port of ``pds_lane`` has one budget, the same in all four placements. The budget is the\n"
             "delay outside the lane, counted from the mean clock arrival at the registers of the level that\n"
             "is timed. The lane closes against it and the top against its complement, so the lane keeps\n"
             "the clock period less the outside delay. A minimum of 0.0 ns means that the top may change a\n"
             "lane input right after the clock edge, and that the lane's outputs must hold until then.\n\n")
    text += heading("Budgets", "-") + "\n"
    text += table(["Port", "Dir", "Bits", "Mode", "Outside (ns)", "Lane keeps (ns)", "Entry"], rows) + "\n"
    text += heading("Derivation", "-") + "\n"
    text += ("The Design plan derives the data budget from the floorplan in its section \"Lane port\n"
             "budgets\". The far lanes sit about 1,700 um of wire from the interleave register at the inner\n"
             "corner of the L. A repeated wire of that length takes about 2 ns at the slow corner, and with\n"
             "the register's clock-to-output and the 4:1 select the top needs about 6 ns to bring a\n"
             f"re-dealt word to a far lane's pin. Of the {func_period} ns period, the lane then keeps\n"
             f"{func_period - 6.0:.3f} ns, which holds a port buffer, the uncertainty and setup, and the wire\n"
             "from the pin window to a port register at the edge of the logic band. The reset reaches every\n"
             "lane register through a buffer tree, so the top delivers it earlier. The scan ports share\n"
             "one budget in shift, at the scan clock's period.\n\n")
    text += ("The table gives, for each budget in the functional mode, the Manhattan distance from a lane\n"
             "pin to the farthest register behind it, in micrometres. The placement columns measure the\n"
             "top's registers that launch into or capture from the pin of that instance. The last column\n"
             "measures the lane's own registers from its port.\n\n")
    text += table(["Entry", "Outside (ns)", "Lane keeps (ns)"] + [f"``{lane}``" for lane in lanes] + ["Inside"], reach_rows) + "\n"
    text += (f"The interleave words (``il_*``) reach {number(far_words[0], 0)} um at ``{far_words[1]}``, against the\n"
             f"plan's 1,700 um. The longest reach on the top's side is {number(top_longest[0], 0)} um, for\n"
             f"``{top_longest[2]}`` at ``{top_longest[1]}``, and the longest inside the lane is\n"
             f"{number(lane_longest[0], 0)} um, for ``{lane_longest[1]}``. Slack through each pin in every\n"
             "placement is measured by the flat timing check, which times both levels together.\n")

    with open(path, "w") as stream:
        stream.write(text)
    print(f"tables: wrote {path}, {len(ports)} ports in {len(modes)} modes, {len(reach_rows)} budgets measured")


parser = argparse.ArgumentParser()
parser.add_argument("--top-pins", required=True)
parser.add_argument("--lane-pins", required=True)
parser.add_argument("--top-reach", required=True)
parser.add_argument("--lane-reach", required=True)
parser.add_argument("--lane-config", required=True)
parser.add_argument("--lane-sdc", nargs="+", required=True)
parser.add_argument("--pin-order", required=True)
parser.add_argument("--budgets", required=True)
arguments = parser.parse_args()

top_die, top_pins = read_pins(arguments.top_pins)
lane_die, lane_pins = read_pins(arguments.lane_pins)
write_pin_order(arguments.pin_order, top_die, top_pins, lane_die, lane_pins)
write_budgets(arguments.budgets, arguments.lane_config, arguments.lane_sdc, lane_pins, arguments.top_reach, arguments.lane_reach)
