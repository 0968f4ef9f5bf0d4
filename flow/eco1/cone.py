#!/usr/bin/env python3
# Functional patch cones

"""Compare the release's synthesized netlist with the patched one and write
the cells that the patch adds, as a Tcl file for flow/eco1/patch.tcl.

The patch is the fan-in cone of every register that the release lacks and of
every output port whose cone reaches such a register, cut at existing
registers, clock gates, macros and input ports. Registers keep their names
across both syntheses, while gate and net names do not, so the cut is made at
register outputs and ports alone and every gate inside it is copied.

usage: cone.py RELEASE_NETLIST PATCHED_NETLIST OUT_TCL OUT_REPORT
"""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|.*lgcp)")
CELL = re.compile(r"^sg13g2_")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Return the instances, input ports and output ports of a Yosys netlist."""
    text = open(path).read()
    instances = {}
    inputs = set()
    outputs = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        names = []
        base = plain(match.group(5))
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f"{base}[{bit}]")
        else:
            names.append(base)
        (inputs if match.group(1) == "input" else outputs).update(names)
    block = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);", re.M | re.S)
    for match in block.finditer(text):
        master = match.group(1)
        name = plain(match.group(2))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            pins[pin] = plain(net)
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"cone: {path} has assign statements, which this reader does not take")
    return instances, inputs, outputs


def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def is_register(master):
    return bool(SEQUENTIAL.match(master)) or not CELL.match(master)


def main():
    release_path, patched_path, tcl_path, report_path = sys.argv[1:5]
    release, _, release_outputs = read_netlist(release_path)
    patched, inputs, outputs = read_netlist(patched_path)
    print(f"cone: {len(release)} cells in the release, {len(patched)} in the patched netlist")
    drivers = drivers_of(patched)

    # Find the new registers
    release_registers = {name for name, (master, _) in release.items() if is_register(master)}
    new_registers = sorted(name for name, (master, _) in patched.items()
                           if is_register(master) and name not in release_registers)
    lost = sorted(name for name in release_registers
                  if name not in patched)
    if lost:
        raise SystemExit(f"cone: registers of the release missing from the patch: {' '.join(lost[:10])}")
    if not new_registers:
        raise SystemExit("cone: the patched netlist adds no register")
    for name in new_registers:
        if not SEQUENTIAL.match(patched[name][0]):
            raise SystemExit(f"cone: new instance {name} ({patched[name][0]}) is a macro")
    print(f"cone: new registers {' '.join(new_registers)}")

    # Walk back from a net to the registers, ports and constants that cut it
    cells = set()
    boundary = {}

    def walk(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"\d+'[bh][01]", current):
                raise SystemExit(f"cone: constant {current} in a patch cone")
            if current in inputs:
                boundary[current] = ("port", current, "")
                continue
            if current not in drivers:
                raise SystemExit(f"cone: net {current} has no driver")
            inst, pin = drivers[current]
            master, pins = patched[inst]
            if is_register(master):
                if inst in new_registers:
                    continue
                boundary[current] = ("register", inst, pin)
                continue
            if inst in cells:
                continue
            cells.add(inst)
            for other_pin, other_net in pins.items():
                if other_pin not in OUTPUT_PINS:
                    stack.append(other_net)

    def reaches_new(net):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in inputs or current not in drivers:
                continue
            seen.add(current)
            inst, _ = drivers[current]
            master, pins = patched[inst]
            if inst in new_registers:
                return True
            if is_register(master):
                continue
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
        return False

    # Collect the cones of the new registers' data inputs. Clock, reset and
    # scan pins are joined to an existing register's trees in the database.
    special = {"CLK", "RESET_B", "SET_B", "SCD", "SCE"}
    references = {}
    for name in new_registers:
        master, pins = patched[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in special:
                continue
            walk(net)
        like = [other for other, (other_master, other_pins) in patched.items()
                if other not in new_registers and SEQUENTIAL.match(other_master)
                and other_pins.get("CLK") == pins.get("CLK")
                and other_pins.get("RESET_B") == pins.get("RESET_B")]
        module = name.rsplit(".", 1)[0] + "." if "." in name else ""
        like.sort(key=lambda other: (not other.startswith(module), other))
        if not like:
            raise SystemExit(f"cone: no existing register shares {name}'s clock and reset")
        references[name] = like

    # Collect the cones of the output ports that reach a new register
    changed_outputs = sorted(port for port in outputs if port in drivers and reaches_new(port))
    for port in changed_outputs:
        walk(port)
    print(f"cone: changed outputs {' '.join(changed_outputs)}")
    print(f"cone: {len(cells)} gates in the cones, cut at {len(boundary)} nets")

    # Drop the buffers that ABC added, as the release's floorplan does. The
    # port buffers are put back by flow/eco1/patch.tcl.
    buffers = {name for name in cells if patched[name][0].startswith("sg13g2_buf_")}
    cells -= buffers
    print(f"cone: {len(buffers)} synthesis buffers dropped, {len(cells)} gates left")

    def resolve(net):
        while net in drivers and drivers[net][0] in buffers:
            net = patched[drivers[net][0]][1]["A"]
        return net

    # Name each net that the patch creates
    created = {}

    def net_reference(net):
        net = resolve(net)
        if net in boundary:
            kind, inst, pin = boundary[net]
            return [kind, inst, pin] if kind == "register" else ["port", inst]
        if net not in created:
            created[net] = f"eco1_net_{len(created)}"
        return ["new", created[net]]

    def tcl_word(text):
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text

    def tcl_list(items):
        return " ".join(tcl_word(item) if not isinstance(item, list) else "{" + tcl_list(item) + "}"
                        for item in items)

    lines = [
        "# Patch cones, written by flow/eco1/cone.py",
        f"# from {release_path} and {patched_path}",
    ]
    entries = []
    for index, name in enumerate(sorted(cells)):
        master, pins = patched[name]
        connections = [[pin, net_reference(net)] for pin, net in sorted(pins.items())]
        entries.append(["gate", f"eco1_cell_{index}", master, connections, name])
    for name in new_registers:
        master, pins = patched[name]
        connections = [[pin, net_reference(net)] for pin, net in sorted(pins.items())
                       if pin not in special]
        entries.append(["register", name, master, connections, references[name][:40]])
    lines.append("set cone_entries {")
    for entry in entries:
        lines.append("  {" + tcl_list(entry) + "}")
    lines.append("}")
    lines.append("set cone_outputs {")
    for port in changed_outputs:
        lines.append("  {" + tcl_list([port, net_reference(port)]) + "}")
    lines.append("}")
    with open(tcl_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Report the cone
    with open(report_path, "w") as out:
        out.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name} {patched[name][0]}, like {references[name][0]}\n")
        out.write(f"changed outputs: {' '.join(changed_outputs)}\n")
        out.write(f"gates: {len(cells)}, after {len(buffers)} synthesis buffers were dropped\n")
        masters = {}
        for name in cells:
            masters[patched[name][0]] = masters.get(patched[name][0], 0) + 1
        for master in sorted(masters):
            out.write(f"  {master} {masters[master]}\n")
        out.write(f"cut nets: {len(boundary)}\n")
        for net in sorted(boundary):
            kind, inst, pin = boundary[net]
            out.write(f"  {net}: {kind} {inst} {pin}\n")
    print(f"cone: wrote {tcl_path} and {report_path}")


if __name__ == "__main__":
    main()
