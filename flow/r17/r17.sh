#!/usr/bin/env bash
# Core reset change on the synchronizer's cells in place
set -euo pipefail

build=$BUILD_DIR
start=$START_DIR
threads=${THREADS:-4}
openroad_cmd=(openroad -no_init -no_splash -exit)
openroad_python=(openroad -python -no_splash -exit)
rm -rf "$build/eco" "$build/1_halt.odb"
mkdir -p "$build/eco" "$build/reports" "$build/logs"

run_step() {
  local name=$1
  shift
  "$@" > "$build/logs/r17_$name.log" 2>&1 || { grep -E '^(plan|edit|route|route_detail|assemble|drc|final|antenna|Error)|^\[ERROR|Error|error' "$build/logs/r17_$name.log" | tail -20; exit 1; }
  grep -E '^[a-z_]+: ' "$build/logs/r17_$name.log" || true
}

# Plan the pin moves
export START_ODB=$start/final.odb
run_step plan "${openroad_cmd[@]}" -threads 1 flow/r17/plan.tcl

# Route the changed nets with every other wire held, then put their wires on
# the release database and let the detailed router search it for markers.
# Release 1.4's route, detailed route and assembly scripts read the edits
# file as they stand, and name their database 1_halt.odb.
run_step route "${openroad_python[@]}" flow/eco4/route.py
platform=$FLOW_HOME/platforms/ihp-sg13g2
lef=$platform/lef/sg13g2_stdcell.lef
export ROUTE_LEFS="$platform/lef/sg13g2_tech.lef $lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $LANE_VIEWS/pds_lane.lef"
run_step route_detail "${openroad_python[@]}" -threads "$threads" flow/eco4/route_detail.py
run_step assemble "${openroad_python[@]}" flow/eco4/assemble.py
export STAGE=r17 STAGE_ODB=1_halt.odb STAGE_NETS=$build/eco/changed_nets.txt
run_step drc "${openroad_cmd[@]}" -threads "$threads" flow/top/metal_drc.tcl
run_step final "${openroad_cmd[@]}" flow/top/metal_final.tcl
run_step antenna "${openroad_cmd[@]}" flow/eco4/antenna.tcl

# Check that only the changed nets have other wires
python3 flow/eco2/rerouted.py "$start/final.def" "$build/final.def" "$build/reports/r17_rerouted.rpt"
{ sed -n 's/^  //p' "$build/reports/r17_rerouted.rpt"; comm -13 <(sed -n 's/^    - \([^ ]*\) .*/\1/p' "$start/final.def" | sort -u) \
  <(sed -n 's/^    - \([^ ]*\) .*/\1/p' "$build/final.def" | sort -u); } | sort -u > "$build/eco/rerouted_nets.txt"
if ! sort "$build/eco/changed_nets.txt" | cmp -s - "$build/eco/rerouted_nets.txt"; then
  echo "r17: the nets with other wires are not the changed nets"
  diff <(sort "$build/eco/changed_nets.txt") "$build/eco/rerouted_nets.txt" || true
  exit 1
fi
echo "r17: $(wc -l < "$build/eco/rerouted_nets.txt") nets differ from release 1.6, all of them changed by the edits"

# Extract and time both modes at every corner, each in a session of its own,
# with release 1.5's functional constraints
export GRADE=r15
CORNER=typ ECO_ODB=$build/final.odb ECO_SPEF_STEM=$build/eco/routed \
  "${openroad_cmd[@]}" -threads 1 flow/top/eco_extract.tcl > "$build/logs/r17_extract.log" 2>&1 ||
  { tail -20 "$build/logs/r17_extract.log"; exit 1; }
printf '%s\n' func:fast func:typ func:slow scan:fast scan:typ scan:slow |
  xargs -P "$threads" -I{} bash -c '
    mode=${1%%:*} corner=${1##*:}
    MODE=$mode CORNER=$corner ECO_MARGIN=0 ECO_ODB='"$build"'/final.odb \
      ECO_SPEF='"$build"'/eco/routed_${corner}.spef ECO_OUT='"$build"'/eco/${mode}_${corner}.tsv \
      openroad -no_init -no_splash -exit -threads 1 flow/top/eco_check.tcl \
      > '"$build"'/logs/r17_${mode}_${corner}.log 2>&1 || { echo "r17: timing $1 failed"; exit 255; }' _ {}
summary=$build/reports/r17_timing.rpt
awk -F'\t' '$1 == "summary" { printf "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns\n", $2, $3, $4, $5, $6, $7 }' \
  "$build"/eco/*_*.tsv > "$summary"

# Stop on a short path, since this stage places no delay cell
if [ "$(wc -l < "$summary")" -ne 6 ]; then
  echo "r17: timing summary holds $(wc -l < "$summary") of 6 modes and corners"
  exit 1
fi
if awk '{ if ($4 + 0 < 0 || $10 + 0 < 0) bad = 1 } END { exit !bad }' "$summary"; then
  echo "r17: a mode or corner misses setup or hold"
  cat "$summary"
  exit 1
fi
{
  echo "pins moved:"
  awk -F'\t' '$1 == "move" { print "  " $2 " " $3 ": " $4 " to " $5 }' "$build/eco/edits.tsv"
  grep -v '^  ' "$build/reports/r17_cells.rpt"
  echo "nets changed:"
  sed 's/^/  /' "$build/eco/changed_nets.txt"
  grep -v '^  ' "$build/reports/r17_rerouted.rpt"
  grep '^drc:' "$build/logs/r17_drc.log"
  cat "$summary"
} > "$build/reports/r17.rpt"
cat "$build/reports/r17.rpt"
echo "r17: wrote $build/final.odb"
