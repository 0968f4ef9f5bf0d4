#!/usr/bin/env python3
# Proof set-up for the grade's lane

import argparse
import json
import os
import sys


def read_rules(path):
    rules = []
    with open(path) as rules_file:
        for number, line in enumerate(rules_file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"configure: {path}:{number}: expected a copy and its original, got: {line.strip()}")
            rules.append(tuple(fields))
    if not rules:
        sys.exit(f"configure: {path} names no copy")
    return rules


def read_script(rtl_dir, files, top, extra=(), options="--ignore-assertions"):
    paths = [os.path.join(rtl_dir, name) for name in files] + list(extra)
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"configure: missing source {path}")
    return [
        f"read_verilog -sv {CELL_MODEL}",
        f"read_liberty -lib {SRAM_LIB}",
        f"read_slang -D SYNTHESIS {options} --top {top} --blackboxed-module pds_sram_512x128 {' '.join(paths)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
    ]


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--gold", required=True, help="release 1.4's RTL folder")
parser.add_argument("--gate", required=True, help="the grade's RTL folder")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))
CELL_MODEL = os.path.join(HERE, "sg13g2_slgcp_1.v")
SRAM_LIB = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")

files = [os.path.basename(path) for path in json.load(open(args.design))["files"]]
rules = read_rules(args.rules)
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)

# Check each copy against its original in every cycle after a reset
checks = "\n".join(
    f"      assert (u_lane.{copy} == u_lane.{original});" for copy, original in rules)
with open(os.path.join(out, "copies.sv"), "w") as checker:
    checker.write(f"""// Copies in the grade's lane, written by flow/grade_equiv/configure.py

module pds_lane_copies;
  logic core_clk;
  logic core_rst_n;
  logic reset_seen = 1'b0;

  pds_lane u_lane (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    if (reset_seen) begin
{checks}
    end
  end
endmodule
""")

# Prove the copies by induction, every other lane input left free
# Keep the checker's assertions, which are the only ones read
copies_script = read_script(args.gate, files, "pds_lane_copies", [os.path.join(out, "copies.sv")], "")
with open(os.path.join(out, "copies.sby"), "w") as job:
    job.write("[options]\nmode prove\ndepth 4\nmulticlock on\n")
    job.write(f"timeout {args.timeout}\n\n[engines]\nsmtbmc z3\n\n[script]\n")
    job.write("\n".join(copies_script + ["setundef -undriven -anyseq", "opt_clean"]) + "\n")

# Keep public names on registers, latches and ports alone, so that every
# register is a match point, and turn every clock into logic on the global
# clock, which gives the gated clocks their edges
state = [
    "setattr -unset keep",
    "opt_clean",
    "select -set state t:$*dff* t:$*latch* %u %x:+[Q] t:* %d",
    "tee -q -o {registers} select -list @state",
    "clk2fflogic",
    "rename -hide w:* i:* o:* %u @state %u %d",
]

# Give each copy's loads its original, as the copies proof allows
substitute = [f"connect -set {copy} {original}" for copy, original in rules]

gold = read_script(args.gold, files, "pds_lane") + state
gate = read_script(args.gate, files, "pds_lane") + substitute + state
with open(os.path.join(out, "lane.eqy"), "w") as config:
    config.write("# Lane of the grade against release 1.4's, written by flow/grade_equiv/configure.py\n\n")
    config.write("[options]\nsplitnets on\n\n[gold]\n")
    config.write("\n".join(gold).replace("{registers}", os.path.join(out, "gold_registers.txt")) + "\n\n")
    config.write("[gate]\n")
    config.write("\n".join(gate).replace("{registers}", os.path.join(out, "gate_registers.txt")) + "\n\n")
    config.write(f"[strategy sby]\nuse sby\ndepth 2\nengine smtbmc z3\ntimeout {args.timeout}\n")

print(f"configure: {len(files)} lane files, {len(rules)} copies, proofs in {out}")
