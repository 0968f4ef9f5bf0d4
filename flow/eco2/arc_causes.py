#!/usr/bin/env python3
"""Causes of the moved timing view arcs"""
import argparse
import os
import re
import sys

KINDS = ("setup_rising", "hold_rising", "rising_edge")
CHANGE_FF = 0.01


def fail(message):
    sys.exit(f"arc_causes: {message}")


def plain(name):
    return name.replace("\\", "")


def moved_arcs(path, pins=None):
    """Corner -> list of (port, kind, delta_ps, note), in the report's order.
    With pins, a dict that is filled with corner -> list of (pin, direction,
    before_ff, after_ff) for the pins whose capacitance moved."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    corners = {}
    corner = None
    expected = {}
    expected_pins = {}
    found_pins = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        header = re.fullmatch(r"\S*pds_lane_(\w+)\.lib: (\d+) arcs, (\d+) moved by more than [\d.]+ ps; "
                              r"(\d+) pins with capacitance moved by [\d.]+ fF or more", line)
        arc = re.fullmatch(r"  (\S+) from (\S+), (\w+): ([\d.]+) ps( \(tables [\d.]+ ps, pin [\d.]+ -> [\d.]+ fF\))?", line)
        pin = re.fullmatch(r"  pin (\S+) (input|output|inout): ([\d.]+) -> ([\d.]+) fF", line)
        if header:
            corner = header.group(1)
            if corner in corners:
                fail(f"{path} line {number}: corner {corner} given twice")
            corners[corner] = []
            found_pins[corner] = []
            expected[corner] = int(header.group(3))
            expected_pins[corner] = int(header.group(4))
        elif arc and corner:
            port, _, kind, delta, note = arc.groups()
            if kind not in KINDS:
                fail(f"{path} line {number}: arc kind {kind} has no path rule")
            corners[corner].append((port, kind, float(delta), (note or "").strip()))
        elif pin and corner:
            name, direction, before, after = pin.groups()
            found_pins[corner].append((name, direction, float(before), float(after)))
        else:
            fail(f"{path} line {number}: cannot read '{line}'")
    for corner, count in expected.items():
        if len(corners[corner]) != count:
            fail(f"{path}: {corner} lists {len(corners[corner])} arcs, its header says {count}")
        if len(found_pins[corner]) != expected_pins[corner]:
            fail(f"{path}: {corner} lists {len(found_pins[corner])} pins, its header says {expected_pins[corner]}")
    if not corners:
        fail(f"{path}: no corner read")
    if pins is not None:
        pins.update(found_pins)
    return corners


def rerouted_nets(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    lines = open(path).read().splitlines()
    count = None
    nets = set()
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"start nets with other wires: (\d+)", line)
        if match:
            count = int(match.group(1))
            nets = {plain(name.strip()) for name in lines[number:number + count]}
            break
    if count is None or len(nets) != count:
        fail(f"{path}: cannot read the list of start nets with other wires")
    return nets


def read_spef(path, wanted):
    """Total capacitance of every net, and coupling partners of the wanted nets, in fF"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    names = {}
    totals = {}
    pin_nets = {}
    couplings = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                net = plain(names.get(index, index))
                totals[net] = float(total) * 1000.0
                section = "net"
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith(("*RES", "*END", "*PORTS")):
                section = None
                continue
            fields = line.split()
            if section == "names" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "conn" and len(fields) >= 2 and fields[0] in ("*I", "*P"):
                pin_nets[fields[1]] = net
            elif section == "cap" and len(fields) == 4 and fields[3] != "0":
                couplings[tuple(sorted(fields[1:3]))] = float(fields[3]) * 1000.0
    if not totals:
        fail(f"{path}: no net read")

    # Name both nodes of a coupling by their nets. The writer gives a coupling
    # under both of its nets, and a reader may give it under one, so every
    # node pair is counted once from the whole file.
    def owner(node):
        if node in pin_nets:
            return pin_nets[node]
        index = node.split(":")[0]
        return plain(names.get(index, index))

    named = {}
    for (first, second), value in couplings.items():
        nets = (owner(first), owner(second))
        for net, other in (nets, nets[::-1]):
            if net in wanted:
                partners = named.setdefault(net, {})
                partners[other] = partners.get(other, 0.0) + value
    return totals, named


def read_paths(path):
    """(port, kind) -> path figures and nets"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    paths = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "net" and len(fields) == 5:
            entry = paths.setdefault((fields[1], fields[2]), {"nets": []})
            entry["nets"].append((fields[3], plain(fields[4])))
        elif fields[0] == "path" and len(fields) == 8:
            entry = paths.setdefault((fields[1], fields[2]), {"nets": []})
            entry.update(start=fields[3], end=fields[4], arrival=float(fields[5]), clock=float(fields[6]))
        else:
            fail(f"{path} line {number}: cannot read '{line}'")
    for key, entry in paths.items():
        if "arrival" not in entry or not entry["nets"]:
            fail(f"{path}: the path of {key[0]} {key[1]} is incomplete")
    return paths


def describe(net, release, spare, rerouted):
    before = release[0].get(net)
    after = spare[0].get(net)
    if before is None and after is None:
        fail(f"net {net} is in neither SPEF")
    if before is None:
        return f"net {net} added by the spare stage, {after:.2f} fF"
    if after is None:
        return f"net {net} removed by the spare stage, was {before:.2f} fF"
    changed = abs(after - before) >= CHANGE_FF
    if net in rerouted:
        text = f"net {net} rerouted, {before:.2f} -> {after:.2f} fF"
        return text if changed else text + " (capacitance unchanged)"
    if not changed:
        return None
    old = release[1].get(net, {})
    new = spare[1].get(net, {})
    shifts = sorted(((new.get(other, 0.0) - old.get(other, 0.0), other) for other in set(old) | set(new)),
                    key=lambda item: -abs(item[0]))
    verb = "gained" if after > before else "lost"
    change = f"net {net} {verb} {abs(after - before):.2f} fF ({before:.2f} -> {after:.2f} fF)"
    if not shifts or abs(shifts[0][0]) < CHANGE_FF:
        return f"grounded: {change}, no coupling entry of it changed"
    shift, other = shifts[0]
    text = f"coupling: {change}, {shift:+.2f} fF next to {other}"
    if other not in release[0]:
        text += " (a spare stage net)"
    elif other in rerouted:
        text += " (rerouted)"
    return text


def command_arcs(args):
    corners = moved_arcs(args.liberty_report)
    os.makedirs(args.out_dir, exist_ok=True)
    for corner in args.corners:
        if corner not in corners:
            fail(f"{args.liberty_report} has no section for {corner}")
        with open(os.path.join(args.out_dir, f"arcs_{corner}.tsv"), "w") as out:
            for port, kind, _, _ in corners[corner]:
                out.write(f"{port}\t{kind}\n")
        print(f"arc_causes: {len(corners[corner])} moved arcs at {corner}")


def command_report(args):
    pins = {}
    corners = moved_arcs(args.liberty_report, pins)
    rerouted = rerouted_nets(args.rerouted)
    lines = [f"Moved arcs of {args.liberty_report} with their causes.",
             "An arc's figure is the largest move of any of its delay, transition or constraint tables. An output",
             "arc is also compared at equal external load, each view with its own pin capacitance (the lane's port",
             "net) added to the load, as the top times it; its line then gives the move of the tables alone and",
             "the pin capacitance of both views.",
             "Paths are the worst through each port, timed in both lanes with the views' own SPEF.",
             f"A net is listed when the spare stage rerouted it or its total capacitance moved by {CHANGE_FF} fF or more.",
             "Path figures: data arrival at the endpoint and, for the input checks, capture clock arrival, in ns.",
             ""]
    for corner in args.corners:
        if corner not in corners:
            fail(f"{args.liberty_report} has no section for {corner}")
        release_paths = read_paths(os.path.join(args.paths_dir, f"paths_release_{corner}.tsv"))
        spare_paths = read_paths(os.path.join(args.paths_dir, f"paths_spare_{corner}.tsv"))
        wanted = set()
        for paths in (release_paths, spare_paths):
            for entry in paths.values():
                wanted.update(net for _, net in entry["nets"])
        wanted.update(plain(name) for name, _, _, _ in pins[corner])
        print(f"arc_causes: reading the SPEF of both lanes at {corner}")
        release = read_spef(os.path.join(args.release_views, f"pds_lane_{corner}.spef"), wanted)
        spare = read_spef(os.path.join(args.spare_views, f"pds_lane_{corner}.spef"), wanted)
        explained = 0
        lines.append(f"{corner}: {len(corners[corner])} moved arcs")
        for port, kind, delta, note in corners[corner]:
            before = release_paths.get((port, kind))
            after = spare_paths.get((port, kind))
            if before is None or after is None:
                fail(f"no {corner} path of {port} {kind} in both lanes")
            skew = ((after["arrival"] - after["clock"]) - (before["arrival"] - before["clock"])) * 1000.0
            figures = f"arrival {before['arrival']:.4f} -> {after['arrival']:.4f}"
            if kind != "rising_edge":
                figures += f", clock {before['clock']:.4f} -> {after['clock']:.4f}"
            lines.append(f"  {port} {kind}: {delta:.1f} ps in the view{' ' + note if note else ''}, path {figures}, {skew:+.1f} ps")
            if before["end"] != after["end"]:
                lines.append(f"    the worst path ends at {before['end']} in the release lane and at {after['end']} in the spare lane")
            causes = []
            seen = set()
            for part, net in before["nets"] + after["nets"]:
                if net in seen:
                    continue
                seen.add(net)
                text = describe(net, release, spare, rerouted)
                if text:
                    shift = abs(spare[0].get(net, 0.0) - release[0].get(net, 0.0))
                    causes.append((-shift, f"    {part}: {text}"))
            if causes:
                explained += 1
                lines.extend(text for _, text in sorted(causes, key=lambda cause: cause[0]))
            else:
                lines.append("    no net on the worst path changed, so the path times the same in both lanes and "
                             "the move comes from the model's tables, not from a wire"
                             if abs(skew) < 0.05 else
                             "    no net on the worst path changed, yet the path moved, "
                             "so the change reaches it through the slew of a side input")
        lines.append(f"{corner}: {explained} of {len(corners[corner])} moved arcs have a changed net on their worst path")
        for name, direction, before, after in pins[corner]:
            text = describe(plain(name), release, spare, rerouted)
            lines.append(f"  pin {name} ({direction}) {before:.1f} -> {after:.1f} fF in the view: "
                         + (text if text else f"its net's capacitance moved by less than {CHANGE_FF} fF in the SPEF"))
        lines.append("")
        print(f"arc_causes: {corner}, {explained} of {len(corners[corner])} moved arcs with a changed net on the path")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"arc_causes: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("--liberty-report", required=True)
    arcs.add_argument("--corners", nargs="+", required=True)
    arcs.add_argument("--out-dir", required=True)
    report = commands.add_parser("report")
    report.add_argument("--liberty-report", required=True)
    report.add_argument("--rerouted", required=True)
    report.add_argument("--paths-dir", required=True)
    report.add_argument("--release-views", required=True)
    report.add_argument("--spare-views", required=True)
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "arcs":
        command_arcs(args)
    else:
        command_report(args)


if __name__ == "__main__":
    main()
