#!/usr/bin/env bash
# Reset crossing check
set -uo pipefail

rtl=${CROSSING_RTL:-}
build_dir=${BUILD_DIR:-build/reset-crossing}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(dirname "$0")

if [ -z "$rtl" ] || [ ! -f "$rtl/pds_top.sv" ]; then
  echo "crossing: FAIL, no pds_top.sv in CROSSING_RTL='$rtl'"
  exit 1
fi
rm -rf "$build_dir"
mkdir -p "$build_dir"

# Elaborate the RTL into one flat netlist
start=$SECONDS
echo "crossing: elaborating $rtl"
CROSSING_RTL=$rtl CROSSING_OUT=$build_dir PLATFORM_DIR=$platform \
  yosys -q -l "$build_dir/elaborate.log" -c "$here/elaborate.tcl" || {
  tail -n 20 "$build_dir/elaborate.log"
  echo "crossing: FAIL, elaboration error, log $build_dir/elaborate.log"
  exit 1
}

# Find the asynchronously cleared registers and write the bench's lists
python3 "$here/crossing.py" analyse "$build_dir/pds_top_flat.json" "$build_dir/pds_top_flat.v" "$build_dir/crossing.svh" \
  --liberty "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" --gates ${CROSSING_GATES:-} || exit 1

# Compile with the kit's clock gate and SRAM models
iverilog -g2012 -o "$build_dir/crossing.vvp" -s pds_crossing_tb -I "$build_dir" \
  "$here/pds_crossing_tb.sv" "$build_dir/pds_top_flat.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build_dir/compile.log" 2>&1 || {
  grep -v 'sorry: ifnone' "$build_dir/compile.log" | head -n 20
  echo "crossing: FAIL, compile error, log $build_dir/compile.log"
  exit 1
}
echo "crossing: prepared in $((SECONDS - start)) s"

# Run each scenario with the synchronizer first stages resolving to 0 and
# to 1. The AXI reset falls 1 ns before the core edges that see a write's
# strobe. The core reset falls 0.5 ns before the core edges that follow a
# LINE_PITCH write, late in the low phase in which the axi_aclk gate is
# open, at edges 2 and 4 with the divider at 1 and at edge 3 with it at 0.
# In a STATUS or LINE_COUNT read, edge 2 is the axi_aclk edge that captures
# the read data, and it is tried at several leads. A read with an event
# (a line written, a tracker evaluation, a frame error) has the event's
# registers change at edge 1, which is tried at the same leads. The same
# read with the reset before edge 2 must return the event's value.
scenarios=(
  "table 1 1.0" "table 2 1.0"
  "status 1 1.0" "status 2 1.0"
  "pitch 2 0.5" "pitch 3 0.5" "pitch 4 0.5"
  "read 2 0.2" "read 2 0.5" "read 2 2.0" "read 2 4.0" "read 1 0.5" "read 3 0.5" "read 4 0.5"
  "count 2 0.5" "count 1 0.5"
  "written 1 0.2" "written 1 0.5" "written 1 2.0" "written 1 4.0" "written 2 0.5"
  "evaluated 1 0.2" "evaluated 1 0.5" "evaluated 1 2.0" "evaluated 1 4.0" "evaluated 2 0.5"
  "frame 1 0.2" "frame 1 0.5" "frame 1 2.0" "frame 1 4.0" "frame 2 0.5"
)
failed=0
total=0
for entry in "${scenarios[@]}"; do
  read -r scenario edge lead <<< "$entry"
  for resolve in 0 1; do
    total=$((total + 1))
    log=$build_dir/$scenario.$edge.$resolve.log
    # Name a read's log by its lead as well, in picoseconds
    case $scenario in
      read | count | written | evaluated | frame)
        lead_ps=$(awk -v lead="$lead" 'BEGIN { printf "%.0f", lead * 1000 }')
        log=$build_dir/$scenario.$edge.${lead_ps}ps.$resolve.log
        ;;
    esac
    vvp -n "$build_dir/crossing.vvp" +scenario="$scenario" +edge="$edge" +lead_ns="$lead" +resolve="$resolve" \
      > "$log" 2>&1
    grep '^crossing:' "$log" | grep -v '^crossing: \(PASS\|FAIL\), '
    python3 "$here/crossing.py" summarize "$log"
    grep '^crossing: \(PASS\|FAIL\), ' "$log"
    if [ "$(grep -c '^crossing: PASS, ' "$log")" -ne 1 ] || grep -q '^crossing: FAIL' "$log"; then
      failed=$((failed + 1))
    fi
  done
done
echo "crossing: ran $total scenarios in $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
  echo "crossing: FAIL, $failed of $total scenarios failed"
  exit 1
fi
echo "crossing: PASS, all $total scenarios"
