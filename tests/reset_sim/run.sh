#!/usr/bin/env bash
# Gate-level reset simulation
set -euo pipefail

top_netlist=${TOP_NETLIST:-build/pds_top/final.v}
lane_netlist=${LANE_NETLIST:-build/pds_lane/final.v}
build_dir=${BUILD_DIR:-build/reset-sim}
q_delay_ns=${Q_DELAY_NS:-0.1}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$(dirname "$0")

for netlist in "$top_netlist" "$lane_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "reset_sim: FAIL, missing netlist $netlist"
    exit 1
  fi
done
mkdir -p "$build_dir"

# Delay the flops' Q outputs. With zero-delay cells a flop behind a clock
# buffer or gate samples its data after the flops on the root have already
# changed, so the kit's models are copied here with a small delay on Q.
echo "reset_sim: flop models with a $q_delay_ns ns Q delay"
awk '
  /^module / { name = $2 }
  name ~ /^sg13g2_s?df/ && /^[ \t]*buf \(Q(_N)?,/ { sub(/buf \(/, "buf #(`PDS_Q_DELAY) (") }
  { print }
' "$cells/sg13g2_stdcell.v" > "$build_dir/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'PDS_Q_DELAY' "$build_dir/sg13g2_stdcell_q_delay.v" || true)
if [ "$delayed" -lt 2 ]; then
  echo "reset_sim: FAIL, no flop output found to delay in the cell models"
  exit 1
fi

# Compile the top with the lane's netlist as pds_lane
echo "reset_sim: compiling $top_netlist and $lane_netlist"
start=$SECONDS
iverilog -g2012 -o "$build_dir/reset.vvp" -s pds_reset_tb \
  -DPDS_Q_DELAY="$q_delay_ns" \
  "$here/pds_reset_tb.sv" \
  "$top_netlist" "$lane_netlist" \
  "$build_dir/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build_dir/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$build_dir/compile.log"
  echo "reset_sim: FAIL, compile error, log $build_dir/compile.log"
  exit 1
}

# Show what the compiler said, less the kit's unsupported path delays
grep -v 'sorry: ifnone' "$build_dir/compile.log" || true
echo "reset_sim: compiled in $((SECONDS - start)) s"

# Simulate, passing on plusargs such as +hold=core
start=$SECONDS
status=0
vvp -n "$build_dir/reset.vvp" "$@" 2>&1 | tee "$build_dir/sim.log" || status=$?
echo "reset_sim: simulated in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! grep -q '^reset_sim: PASS, ' "$build_dir/sim.log"; then
  echo "reset_sim: FAIL, vvp exit status $status, log $build_dir/sim.log"
  exit 1
fi
