#!/usr/bin/env python3
# Reset crossing analysis

import argparse
import collections
import json
import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_PINS = {"ARST", "ALOAD", "AD"}


def fail(message):
    print(f"crossing: FAIL, {message}")
    sys.exit(1)


# Read the clock gate cells and their pin roles from the Liberty file
def clock_gate_cells(liberty):
    gates = {}
    for block in re.split(r"\n\s*cell\s*\(", open(liberty).read())[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        if "clock_gating_integrated_cell" not in block:
            continue
        roles = {}
        for pin, body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if re.search(role + r"\s*:\s*\"?true", body):
                    roles[pin] = role
        if not {"clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_out_pin"} <= set(roles.values()):
            fail(f"clock gate {name} has pins of unknown role in {liberty}")
        gates[name] = roles
    return gates


class Netlist:
    def __init__(self, path, gate_types):
        module = json.load(open(path))["modules"]["pds_top"]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.gate_types = gate_types
        self.names = collections.defaultdict(list)
        self.names_bits = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            self.names_bits[name] = net["bits"]
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net["bits"])))
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.sinks[bit].append((name, pin, index))
        self.flops = {name: cell for name, cell in self.cells.items() if cell["type"] in FLOP_TYPES}
        self.gates = {name: cell for name, cell in self.cells.items() if cell["type"] in gate_types}
        for name, cell in self.cells.items():
            if cell["type"].startswith("$") and cell["type"] not in FLOP_TYPES and "port_directions" not in cell:
                fail(f"cell {name} of type {cell['type']} has no port directions")
            if re.search(r"dff|dlatch|\$sr$|\$mem", cell["type"]) and cell["type"] not in FLOP_TYPES:
                fail(f"cell {name} of type {cell['type']} is not handled by the analysis")

    def kind(self, name):
        cell = self.cells[name]
        if name in self.flops:
            return "flop"
        if name in self.gates:
            return "gate"
        if cell["type"].startswith("$"):
            return "logic"
        return "macro"

    def port_bits(self, port):
        if port not in self.ports:
            fail(f"pds_top has no port {port}")
        return [bit for bit in self.ports[port]["bits"] if isinstance(bit, int)]

    def outputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [bit for pin, bits in cell["connections"].items() if directions[pin] == "output"
                for bit in bits if isinstance(bit, int)]

    # Variable that a flop holds, as its driver cell names it
    def variable(self, name):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        q_bits = self.flops[name]["connections"]["Q"]
        for candidate, _, width in self.names.get(q_bits[0], []):
            if width == len(q_bits):
                return candidate
        fail(f"flop {name} has no variable name")

    # Declared variable that holds a flop's bits, with the offset of its
    # first bit. A variable can hold several flops, one per array element.
    def storage(self, name, declared):
        q_bits = self.flops[name]["connections"]["Q"]
        for net, index, width in sorted(self.names.get(q_bits[0], []), key=lambda item: len(item[0])):
            bits = self.names_bits[net]
            if net in declared and bits[index:index + len(q_bits)] == q_bits:
                return net, index
        fail(f"flop {name} is held by no variable of the simulation netlist")

    def reset_value(self, name):
        cell = self.flops[name]
        if "ARST_VALUE" in cell["parameters"]:
            value = cell["parameters"]["ARST_VALUE"]
        else:
            value = "".join(reversed([str(bit) for bit in cell["connections"]["AD"]]))
        if not re.fullmatch(r"[01]+", value):
            fail(f"flop {name} has no constant reset value")
        return value

    # Name of a bit, a port's where one carries it
    def bit_name(self, bit):
        if bit not in self.names:
            return None
        name, index, width = min(self.names[bit], key=lambda item: (item[0] not in self.ports, item[0].count("."), len(item[0])))
        return (name, index if width > 1 else None)

    def bit_label(self, bit):
        name, index = self.bit_name(bit)
        others = sorted((item for item in self.names[bit] if item[0] != name and item[0] not in self.ports),
                        key=lambda item: (item[0].count("."), len(item[0])))
        text = label(name, index)
        if name in self.ports and others:
            text += f" ({label(others[0][0], others[0][1] if others[0][2] > 1 else None)})"
        return text

    # Registers that a pin clears asynchronously, through logic or through
    # the clear-to-output path of registers already found
    def cleared_by(self, pin):
        reached = set(self.port_bits(pin))
        queue = list(reached)
        cleared = set()
        while queue:
            bit = queue.pop()
            for name, port, _ in self.sinks.get(bit, []):
                kind = self.kind(name)
                if kind == "flop":
                    if port not in ASYNC_PINS or name in cleared:
                        continue
                    cleared.add(name)
                    following = [b for b in self.flops[name]["connections"]["Q"] if isinstance(b, int)]
                elif kind == "logic":
                    following = self.outputs(name)
                else:
                    continue
                for next_bit in following:
                    if next_bit not in reached:
                        reached.add(next_bit)
                        queue.append(next_bit)
        return cleared

    # Synchronizer first stages: flops outside the set whose data pin is
    # wired straight to the pin or to a cleared register, and whose output
    # goes only to one flop's data pin on the same clock. The bench lets
    # such a flop resolve to 0 or to 1 instead of X, because resolving a
    # changing input is what a synchronizer is for, and runs both.
    def first_stages(self, pin, cleared):
        sources = set(self.port_bits(pin))
        for name in cleared:
            sources.update(b for b in self.flops[name]["connections"]["Q"] if isinstance(b, int))
        stages = []
        for name, cell in self.flops.items():
            if name in cleared:
                continue
            for index, bit in enumerate(cell["connections"]["D"]):
                if bit not in sources:
                    continue
                q_bit = cell["connections"]["Q"][index]
                loads = self.sinks.get(q_bit, [])
                if len(loads) == 1 and loads[0][1] == "D" and self.kind(loads[0][0]) == "flop" and \
                        self.flops[loads[0][0]]["connections"]["CLK"] == cell["connections"]["CLK"] and \
                        not any(q_bit in self.ports[port]["bits"] for port in self.ports):
                    stages.append((name, index))
        return stages

    # Flops, gates, macros and output ports that a clock bit reaches
    def clocked_by(self, bit):
        reached = {bit}
        queue = [bit]
        found = collections.defaultdict(set)
        while queue:
            current = queue.pop()
            for port, info in self.ports.items():
                if info["direction"] == "output" and current in info["bits"]:
                    found["port"].add(port)
            for name, pin, _ in self.sinks.get(current, []):
                kind = self.kind(name)
                if kind == "flop" and pin == "CLK":
                    found["flop"].add(name)
                elif kind == "gate" and self.gate_types[self.cells[name]["type"]].get(pin) == "clock_gate_clock_pin":
                    found["gate"].add(name)
                    following = self.outputs(name)
                elif kind == "logic":
                    following = self.outputs(name)
                elif kind == "macro":
                    found["macro"].add(f"{name}.{pin}")
                    continue
                else:
                    continue
                if kind in ("gate", "logic"):
                    for next_bit in following:
                        if next_bit not in reached:
                            reached.add(next_bit)
                            queue.append(next_bit)
        return found

    # Flops in the logic cone behind a bit
    def flops_behind(self, bit):
        seen = {bit}
        queue = [bit]
        flops = set()
        while queue:
            current = queue.pop()
            if current not in self.driver:
                continue
            name = self.driver[current][0]
            kind = self.kind(name)
            if kind == "flop":
                flops.add(name)
            elif kind == "logic":
                cell = self.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for next_bit in bits:
                            if isinstance(next_bit, int) and next_bit not in seen:
                                seen.add(next_bit)
                                queue.append(next_bit)
        return flops


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"u_lane\d", "u_lane*", name))


def summary(names, netlist=None):
    counts = collections.Counter(pattern(netlist.variable(n) if netlist else n) for n in names)
    return ", ".join(f"{name} x{count}" if count > 1 else name for name, count in sorted(counts.items()))


def escaped(name, index=None):
    return f"dut.\\{name} " + ("" if index is None else f"[{index}]")


def label(name, index=None):
    return name if index is None else f"{name}[{index}]"


# Print every clock gate whose enable a cleared register drives
def report_gates(netlist, cleared):
    grouped = collections.defaultdict(list)
    for name, cell in netlist.gates.items():
        roles = netlist.gate_types[cell["type"]]
        enable_bits = [bit for pin, bits in cell["connections"].items()
                       if roles.get(pin) in ("clock_gate_enable_pin", "clock_gate_test_pin")
                       for bit in bits if isinstance(bit, int)]
        sources = set()
        for bit in enable_bits:
            sources |= netlist.flops_behind(bit) & cleared
        if not sources:
            continue
        out_bit = next(bit for pin, bits in cell["connections"].items()
                       if roles.get(pin) == "clock_gate_out_pin" for bit in bits)
        clocked = netlist.clocked_by(out_bit)
        outside = sorted(name for name in clocked["flop"] if name not in cleared)
        grouped[pattern(name)].append((sources, clocked, outside))
    for name, entries in sorted(grouped.items()):
        sources = set().union(*(entry[0] for entry in entries))
        flops = set().union(*(entry[1]["flop"] for entry in entries))
        macros = set().union(*(entry[1]["macro"] for entry in entries))
        ports = set().union(*(entry[1]["port"] for entry in entries))
        outside = set().union(*(entry[2] for entry in entries))
        print(f"crossing:   gate {name} x{len(entries)}: enable from {summary(sources, netlist)}")
        print(f"crossing:     clocks {len(flops)} registers ({summary(flops, netlist) or 'none'})"
              + (f", macros {summary(macros)}" if macros else "") + (f", ports {', '.join(sorted(ports))}" if ports else ""))
        print(f"crossing:     outside the reset: {summary(outside, netlist) or 'none'}")


# Group the registers and clocks that a run lists as unknown
def summarize(log):
    found = collections.defaultdict(list)
    for line in open(log):
        match = re.match(r"  (register|clock) went X: (.+)$", line)
        if match:
            found[match.group(1)].append(match.group(2))
    for kind in ("register", "clock"):
        if found[kind]:
            print(f"crossing:   {kind}s: {summary(found[kind])}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    analyse = commands.add_parser("analyse")
    analyse.add_argument("netlist")
    analyse.add_argument("simulation")
    analyse.add_argument("include")
    analyse.add_argument("--liberty", required=True)
    analyse.add_argument("--resets", nargs="+", default=["axi_aresetn", "core_rst_n"])
    analyse.add_argument("--gates", nargs="*", default=[])
    listing = commands.add_parser("summarize")
    listing.add_argument("log")
    args = parser.parse_args()
    if args.command == "summarize":
        summarize(args.log)
        return

    netlist = Netlist(args.netlist, clock_gate_cells(args.liberty))
    if not netlist.gates:
        fail("no clock gate cell found in the netlist")
    declared = set(re.findall(r"^\s*reg\s*(?:\[[^\]]*\]\s*)?\\?(\S+)\s*;",
                              open(args.simulation).read(), re.M))
    flops = sorted(netlist.flops)
    print(f"crossing: {len(flops)} registers, {len(netlist.gates)} clock gates")

    # Find each reset's cleared registers and first stages
    cleared = {}
    stages = {}
    for pin in args.resets:
        cleared[pin] = netlist.cleared_by(pin)
        stages[pin] = netlist.first_stages(pin, cleared[pin])
        print(f"crossing: {pin} clears {len(cleared[pin])} registers asynchronously: {summary(cleared[pin], netlist) or 'none'}")
        print(f"crossing: {pin} synchronizer first stages: "
              + (", ".join(f"{netlist.variable(n)}[{i}]" for n, i in stages[pin]) or "none"))

    for pin in args.gates:
        print(f"crossing: clock gates whose enable a register cleared by {pin} drives")
        report_gates(netlist, netlist.cleared_by(pin))

    # Place every register in a variable of the simulation netlist
    places = {name: netlist.storage(name, declared) for name in flops}
    holders = collections.defaultdict(list)
    for name, (net, low) in places.items():
        holders[net].append(name)
    reads = []
    for name in flops:
        net, low = places[name]
        width = len(netlist.flops[name]["connections"]["Q"])
        whole = width == len(netlist.names_bits[net])
        reads.append(escaped(net) if whole else f"{escaped(net)}[{low + width - 1}:{low}]")

    # Variables to force, each whole and each cleared in every bit
    forced = {}
    for pin in args.resets:
        forced[pin] = {}
        for net in sorted({places[name][0] for name in cleared[pin]}):
            value = ["x"] * len(netlist.names_bits[net])
            for name in holders[net]:
                if name not in cleared[pin]:
                    fail(f"{net} holds registers both inside and outside {pin}")
                low = places[name][1]
                for offset, bit in enumerate(reversed(netlist.reset_value(name))):
                    value[low + offset] = bit
            if "x" in value:
                fail(f"{net} has bits that no register cleared by {pin} holds")
            forced[pin][net] = "".join(reversed(value))

    # Clocks: every register's clock and every output that a gate drives
    clocks = {}
    for name in flops:
        bit = netlist.flops[name]["connections"]["CLK"][0]
        if isinstance(bit, int):
            clocks.setdefault(bit, set()).add(name)
    for name in netlist.gates:
        cell = netlist.gates[name]
        roles = netlist.gate_types[cell["type"]]
        for pin, bits in cell["connections"].items():
            if roles.get(pin) == "clock_gate_out_pin":
                for port in netlist.clocked_by(bits[0])["port"]:
                    clocks.setdefault(netlist.ports[port]["bits"][0], set()).add(port)
    clock_bits = sorted(clocks)
    clock_names = [netlist.bit_name(bit) for bit in clock_bits]
    if None in clock_names:
        fail("a clock net has no name")

    # Write the testbench include
    lines = [f"// Generated by tests/reset_crossing/crossing.py from {args.netlist}", ""]
    lines.append(f"localparam int REGISTERS = {len(flops)};")
    lines.append(f"localparam int CLOCKS = {len(clock_bits)};")
    for pin in args.resets:
        mask = "".join("1" if name in cleared[pin] else "0" for name in reversed(flops))
        lines.append(f"localparam bit [REGISTERS-1:0] CLEARED_{pin.upper()} = {len(flops)}'b{mask};")
        watched = "".join("1" if any(item not in cleared[pin] for item in clocks[bit]) else "0"
                          for bit in reversed(clock_bits))
        lines.append(f"localparam bit [CLOCKS-1:0] CLOCKS_OUTSIDE_{pin.upper()} = {len(clock_bits)}'b{watched};")
        lines.append(f"localparam int CLEARED_COUNT_{pin.upper()} = {len(cleared[pin])};")
        lines.append(f"localparam int STAGE_COUNT_{pin.upper()} = {len(stages[pin])};")
    lines.append("")

    # Make unknown every cleared bit that does not already hold its reset
    # value. A bit at its reset value does not move when the clear comes.
    number = 0
    body = []
    for pin in args.resets:
        body.append(f"  if (pin == \"{pin}\") begin")
        for net, value in forced[pin].items():
            word = f"unknown_word_{number}"
            lines.append(f"logic [{len(value) - 1}:0] {word};")
            body.append(f"    {word} = {escaped(net)} ^ (({escaped(net)} ^ {len(value)}'b{value}) & {{{len(value)}{{1'bx}}}});")
            body.append(f"    force {escaped(net)} = {word};")
            number += 1
        body.append("  end")
    lines.append("task force_unknown(input string pin);")
    lines += body
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic force_cleared(input string pin);")
    for pin in args.resets:
        lines.append(f"  if (pin == \"{pin}\") begin")
        for net, value in forced[pin].items():
            target = escaped(net)
            lines.append(f"    force {target} = {len(value)}'b{value};")
            lines.append(f"    release {target};")
        lines.append("  end")
    lines.append("endtask")
    lines.append("")

    # Force a first stage from static variables, which a procedural force
    # may reference and an automatic one may not
    words = []
    for pin in args.resets:
        for name, index in stages[pin]:
            words.append(len(netlist.names_bits[places[name][0]]))
    lines.append("logic resolve_value;")
    for number, width in enumerate(words):
        lines.append(f"logic [{width - 1}:0] stage_word_{number};")
    lines.append("task resolve_stages(input string pin, input logic value);")
    lines.append("  resolve_value = value;")
    number = 0
    for pin in args.resets:
        lines.append(f"  if (pin == \"{pin}\") begin")
        for name, index in stages[pin]:
            net, low = places[name]
            target = escaped(net)
            word = f"stage_word_{number}"
            clock = escaped(*netlist.bit_name(netlist.flops[name]["connections"]["CLK"][0]))
            lines += [
                "    fork",
                "      begin",
                f"        @(posedge {clock});",
                "        #(RESOLVE_NS);",
                f"        {word} = {target};",
                f"        {word}[{low + index}] = resolve_value;",
                f"        force {target} = {word};",
                f"        release {target};",
                f"        $display(\"crossing: first stage {netlist.variable(name)}[{index}] resolved to %b at %0.3f ns\", resolve_value, $realtime);",
                "      end",
                "    join_none",
            ]
            number += 1
        lines.append("  end")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic sample_registers(output bit [REGISTERS-1:0] unknown);")
    for index, read in enumerate(reads):
        lines.append(f"  unknown[{index}] = $isunknown({read});")
    lines.append("endtask")
    lines.append("")

    lines.append("function automatic string register_name(input int index);")
    lines.append("  case (index)")
    for index, name in enumerate(flops):
        lines.append(f"    {index}: return \"{netlist.variable(name)}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("bit [CLOCKS-1:0] clock_unknown;")
    for index, name in enumerate(clock_names):
        lines.append(f"always @({escaped(*name)}) if ($isunknown({escaped(*name)})) clock_unknown[{index}] = 1'b1;")
    lines.append("")
    lines.append("function automatic string clock_name(input int index);")
    lines.append("  case (index)")
    for index, bit in enumerate(clock_bits):
        lines.append(f"    {index}: return \"{netlist.bit_label(bit)}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")

    with open(args.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"crossing: wrote {args.include}, {len(clock_bits)} clocks watched")


if __name__ == "__main__":
    main()
