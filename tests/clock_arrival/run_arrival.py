#!/usr/bin/env python3
# Flat clock arrival check

import argparse
import os
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "fast")
WINDOW_NS = 0.3
BALANCED_CLOCKS = ("core_clk", "axi_clk")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--top-spef-{corner}", required=True)
        parser.add_argument(f"--lane-spef-{corner}", required=True)
        parser.add_argument(f"--sram-lib-{corner}", required=True)
    parser.add_argument("--sdc", default="constraints/pds_top.func.sdc")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    return parser.parse_args()


# Time one corner in a session of its own
def run_session(args, corner):
    folder = os.path.join(args.out, corner)
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "arrivals.tsv")
    if os.path.exists(table):
        os.remove(table)
    env = dict(os.environ)
    env.update(
        CORNER=corner,
        OUT_DIR=folder,
        SDC=args.sdc,
        TOP_NETLIST=args.top_netlist,
        LANE_NETLIST=args.lane_netlist,
        TOP_SPEF=getattr(args, f"top_spef_{corner}"),
        LANE_SPEF=getattr(args, f"lane_spef_{corner}"),
        SRAM_LIB=getattr(args, f"sram_lib_{corner}"),
    )
    log = os.path.join(folder, "sta.log")
    start = time.monotonic()
    print(f"clock-arrival: {corner} corner started, log {log}", flush=True)
    with open(log, "w") as handle:
        command = [args.sta, "-no_splash", "-no_init", "-threads", "1", "-exit",
                   "tests/clock_arrival/arrival.tcl"]
        status = subprocess.run(command, env=env, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    finished = "arrival: done" in text and os.path.exists(table)
    seconds = time.monotonic() - start
    print(f"clock-arrival: {corner} corner ended in {seconds:.0f} s, exit {status}", flush=True)
    return corner, folder, status, finished, text


# Group the arrivals: the top's registers by clock, each lane, the SRAMs
def read_arrivals(folder):
    groups = {}
    pins = {}
    with open(os.path.join(folder, "arrivals.tsv")) as handle:
        for line in handle:
            name, group, clock, arrival = line.rstrip("\n").split("\t")
            if group == "pin":
                pins[name.split("/")[0]] = float(arrival)
                continue
            key = f"top {clock}" if group == "top" else group
            groups.setdefault(key, []).append(float(arrival))
    return groups, pins


def main():
    args = parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Stop on a missing input before any session starts
    inputs = [args.top_netlist, args.lane_netlist, args.sdc]
    for corner in CORNERS:
        inputs += [getattr(args, f"{kind}_{corner}") for kind in ("top_spef", "lane_spef", "sram_lib")]
    missing = [path for path in inputs if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        for path in missing:
            print(f"clock-arrival: FAIL, {path} is missing or empty")
        return 1

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(CORNERS)))) as pool:
        results = list(pool.map(lambda corner: run_session(args, corner), CORNERS))

    failures = []
    lines = []
    windows = {}
    for corner, folder, status, finished, text in results:
        if status != 0 or not finished:
            errors = [line for line in text.splitlines() if "rror" in line]
            failures.append(f"{corner} session failed (exit {status}): "
                            + (errors[-1] if errors else "no 'arrival: done' in the log"))
            continue
        groups, pins = read_arrivals(folder)
        lanes = sorted(key for key in groups if key.startswith("u_lane"))
        if len(lanes) != 4 or not groups.get("top core_clk") or not groups.get("top axi_clk"):
            failures.append(f"{corner}: expected the top's core and AXI registers and four lanes, "
                            f"found {sorted(groups)}")
            continue

        # Tabulate each group
        lines.append(f"{corner} corner, clock arrival in ns")
        lines.append(f"  {'registers':18s} {'count':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'pin':>7s}")
        for key in sorted(groups):
            values = groups[key]
            pin = f"{pins[key]:7.3f}" if key in pins else f"{'-':>7s}"
            lines.append(f"  {key:18s} {len(values):6d} {min(values):7.3f} "
                         f"{statistics.mean(values):7.3f} {max(values):7.3f} {pin}")

        # Window over every register on the core tree, the lanes' included
        members = [(key, value) for key in ["top core_clk", "top axi_clk"] + lanes
                   for value in groups[key]]
        low = min(members, key=lambda item: item[1])
        high = max(members, key=lambda item: item[1])
        windows[corner] = high[1] - low[1]
        lines.append(f"  window {windows[corner]:.3f} ns over every register, from {low[1]:.3f} "
                     f"({low[0]}) to {high[1]:.3f} ({high[0]})")

        # Show the share of the lanes' own trees
        means = [value for key in ["top core_clk", "top axi_clk"] for value in groups[key]]
        means += [statistics.mean(groups[lane]) for lane in lanes]
        inner = max(max(groups[lane]) - min(groups[lane]) for lane in lanes)
        lines.append(f"  with each lane at its mean: {max(means) - min(means):.3f} ns; "
                     f"widest spread inside one lane {inner:.3f} ns")
        lines.append("")

    for line in lines:
        print(f"clock-arrival: {line}".rstrip())
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if "slow" in windows and windows["slow"] > WINDOW_NS:
        failures.append(f"slow corner window {windows['slow']:.3f} ns is over {WINDOW_NS} ns")
    for failure in failures:
        print(f"clock-arrival: FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"clock-arrival: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
