#!/usr/bin/env python3
# Proof set-up for the grade's levels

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


def read_points(path):
    points = []
    with open(path) as points_file:
        for number, line in enumerate(points_file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 1:
                sys.exit(f"configure: {path}:{number}: expected one net, got: {line.strip()}")
            points.append(fields[0])
    return points


def read_script(rtl_dir, files, top, extra=(), options="--ignore-assertions"):
    paths = [os.path.join(os.path.abspath(rtl_dir), name) for name in files] + list(extra)
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"configure: missing source {path}")
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    return [
        f"read_verilog -sv {' '.join(CELL_MODELS)}",
        f"read_liberty -lib {SRAM_LIB}",
        f"read_slang -D SYNTHESIS {options} --top {top} {boxes} {' '.join(paths)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
    ]


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("lane", "top"), default="lane")
parser.add_argument("--design", required=True)
parser.add_argument("--rules", help="the lane's copies and their originals")
parser.add_argument("--points", help="nets of the top matched by name beside its registers")
parser.add_argument("--gold", required=True, help="release 1.4's RTL folder")
parser.add_argument("--gate", required=True, help="the grade's RTL folder")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

HERE = os.path.dirname(os.path.abspath(__file__))
CELL_MODELS = [os.path.join(HERE, "sg13g2_slgcp_1.v"), os.path.join(HERE, "sg13g2_mux2_2.v")]
SRAM_LIB = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")
BLACK_BOXES = ["pds_sram_512x128"] + (["pds_lane"] if args.level == "top" else [])

files = [os.path.basename(path) for path in json.load(open(args.design))["files"]]
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)


# Keep public names on registers, latches and ports alone, so that every
# register is a match point, and turn every clock into logic on the global
# clock, which gives the gated clocks their edges. The top also keeps the
# nets that its points list, each of which is then proved on its own.
points = read_points(args.points) if args.level == "top" and args.points else []
kept = "".join(f" w:{point} %u" for point in points)
# Write the top's black boxes with their pins for their own check
boxes = ["write_json {boxes}"] if args.level == "top" else []
state = [
    "setattr -unset keep",
    "opt_clean",
] + boxes + [
    "select -set state t:$*dff* t:$*latch* %u %x:+[Q] t:* %d",
    "tee -q -o {registers} select -list @state",
    "clk2fflogic",
    f"rename -hide w:* i:* o:* %u @state %u{kept} %d",
]


def write_eqy(name, title, gold, gate):
    with open(os.path.join(out, f"{name}.eqy"), "w") as config:
        config.write(f"# {title}, written by flow/grade_equiv/configure.py\n\n")
        config.write("[options]\nsplitnets on\n\n")
        for side, script in (("gold", gold), ("gate", gate)):
            text = "\n".join(script).replace("{registers}", os.path.join(out, f"{side}_registers.txt"))
            text = text.replace("{boxes}", os.path.join(out, f"{side}_boxes.json"))
            config.write(f"[{side}]\n{text}\n\n")
        config.write(f"[strategy sby]\nuse sby\ndepth 2\nengine smtbmc z3\ntimeout {args.timeout}\n")


# The top, with its lanes and SRAM wrappers as black boxes, has no copies
if args.level == "top":
    write_eqy("top", "Top of the grade against release 1.4's",
              read_script(args.gold, files, "pds_top") + state,
              read_script(args.gate, files, "pds_top") + state)
    print(f"configure: {len(files)} top files, lanes as black boxes, {len(points)} nets matched beside the registers, proof in {out}")
    sys.exit(0)

if not args.rules:
    sys.exit("configure: the lane needs --rules")
rules = read_rules(args.rules)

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

# Give each copy's loads its original, as the copies proof allows
substitute = [f"connect -set {copy} {original}" for copy, original in rules]

write_eqy("lane", "Lane of the grade against release 1.4's",
          read_script(args.gold, files, "pds_lane") + state,
          read_script(args.gate, files, "pds_lane") + substitute + state)

print(f"configure: {len(files)} lane files, {len(rules)} copies, proofs in {out}")
