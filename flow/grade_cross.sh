#!/usr/bin/env bash
# Cross run of a top-level bench copy
set -uo pipefail

# Take the copy and the periods: flow/grade_cross.sh COPY PERIOD...
copy=$(readlink -f "$1")
shift
design=${GRADE_DESIGN:-designs/pds_top_125.json}
source_prefix=${GRADE_SOURCE:-build/pds_top_125/src}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
name=$(basename "$(dirname "$copy")")

for file in "$copy/applied" "$copy/cases.log" "$copy/tb/pds_tb.sv" "$design"; do
  if [ ! -f "$file" ]; then
    echo "cross: $name: FAIL, missing $file"
    exit 1
  fi
done

# Take the RTL and bench files of the design file from the copy
read_design() {
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
items = {"files": design["files"], "bench": design["bench"]["files"],
         "plusargs": design["bench"]["plusargs"], "top": [design["bench"]["top"]]}[sys.argv[2]]
for item in items:
    print(item.replace(sys.argv[4] + "/", sys.argv[3] + "/"))
' "$design" "$1" "$copy" "$source_prefix"
}
mapfile -t rtl < <(read_design files)
mapfile -t bench < <(read_design bench)
mapfile -t plusargs < <(read_design plusargs)
top=$(read_design top)
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#plusargs[@]} -eq 0 ]; then
  echo "cross: $name: FAIL, no RTL, bench or runs in $design"
  exit 1
fi

# Build as sign-off builds the bench, with the kit's SRAM and cell models
echo "cross: $name: building $top with ${#rtl[@]} RTL files"
start=$SECONDS
rm -rf "$copy/../obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$top" --Mdir "$copy/../obj" -o bench -j "$threads" \
  "$platform/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "${rtl[@]}" "${bench[@]}" > "$copy/../build.log" 2>&1
if [ ! -x "$copy/../obj/bench" ]; then
  grep '%Error' "$copy/../build.log" | head -n 20
  echo "cross: $name: FAIL, the bench did not build, log $copy/../build.log"
  exit 1
fi
echo "cross: $name: built in $((SECONDS - start)) s"

# Link the bench's case folder to the copy's cases. The bench reads its
# cases from a folder relative to where it runs, so each copy runs in a
# folder of its own.
cases=$(sed -n 's/.*CASE_FOLDER = "\(.*\)";.*/\1/p' "$copy/tb/pds_tb.sv")
if [ -z "$cases" ]; then
  echo "cross: $name: FAIL, no CASE_FOLDER in the copy's bench"
  exit 1
fi
run=$copy/../run
rm -rf "$run"
mkdir -p "$run/$(dirname "${cases%/}")"
ln -s "$copy/tests/cases" "$run/${cases%/}"

# Run every entry at every period. A run passes when its last line before
# Verilator's report is BENCH PASS.
failed=0
total=0
for period in "$@"; do
  for entry in "${plusargs[@]}"; do
    label=$(echo "$entry" | tr -d '+' | tr ' ' ',')
    log=$run/$label.$period.log
    total=$((total + 1))
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$run" && timeout 120 ../obj/bench +verilator+seed+1 $entry +period_ns="$period") > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      printf 'cross: %s: %s at %s ns: PASS in %.1f s\n' "$name" "$label" "$period" "$seconds"
    else
      failed=$((failed + 1))
      printf 'cross: %s: %s at %s ns: FAIL in %.1f s (%s), log %s\n' "$name" "$label" "$period" \
        "$seconds" "${last:-no output}" "$log"
      grep -m 3 '^ERROR' "$log" | sed 's/^/cross:   /'
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "cross: $name: FAIL, $failed of $total runs failed"
  exit 1
fi
echo "cross: $name: PASS, $total of $total runs passed"
