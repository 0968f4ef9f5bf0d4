#!/usr/bin/env bash
# Diodes at the lanes' edges on release 1.7's routed top
set -euo pipefail

build=$BUILD_DIR
start=$START_DIR
threads=${THREADS:-4}
openroad_cmd=(openroad -no_init -no_splash -exit)
rm -rf "$build/eco" "$build/1_diodes.odb"
mkdir -p "$build/eco" "$build/reports" "$build/logs"

run_step() {
  local name=$1
  shift
  "$@" > "$build/logs/r18_$name.log" 2>&1 || { grep -E '^(edit|route|antenna|final|Error)|^\[ERROR|Error|error' "$build/logs/r18_$name.log" | tail -20; exit 1; }
  grep -E '^[a-z_]+: ' "$build/logs/r18_$name.log" || true
}

# Place the diodes, route the nets they join again, and write the database
export START_ODB=$start/final.odb BESIDE_UM=$BESIDE_UM
run_step diodes "${openroad_cmd[@]}" -threads "$threads" flow/r18/diodes.tcl
run_step final "${openroad_cmd[@]}" flow/r18/final.tcl

# Check that only the nets a new diode joins have other wires
python3 flow/eco2/rerouted.py "$start/final.def" "$build/final.def" "$build/reports/r18_rerouted.rpt"
{ sed -n 's/^  //p' "$build/reports/r18_rerouted.rpt"; comm -13 <(sed -n 's/^    - \([^ ]*\) .*/\1/p' "$start/final.def" | sort -u) \
  <(sed -n 's/^    - \([^ ]*\) .*/\1/p' "$build/final.def" | sort -u); } | sort -u > "$build/eco/rerouted_nets.txt"
outside=$(comm -23 "$build/eco/rerouted_nets.txt" <(sort "$build/eco/diode_nets.txt") | wc -l)
if [ "$outside" -ne 0 ]; then
  echo "r18: $outside nets with other wires join no new diode"
  comm -23 "$build/eco/rerouted_nets.txt" <(sort "$build/eco/diode_nets.txt") | head -20
  exit 1
fi
echo "r18: $(wc -l < "$build/eco/rerouted_nets.txt") nets differ from release 1.7, each joining a new diode"

# Extract and time both modes at every corner, each in a session of its own,
# with release 1.5's functional constraints
export GRADE=r15
CORNER=typ ECO_ODB=$build/final.odb ECO_SPEF_STEM=$build/eco/routed \
  "${openroad_cmd[@]}" -threads 1 flow/top/eco_extract.tcl > "$build/logs/r18_extract.log" 2>&1 ||
  { tail -20 "$build/logs/r18_extract.log"; exit 1; }
printf '%s\n' func:fast func:typ func:slow scan:fast scan:typ scan:slow |
  xargs -P "$threads" -I{} bash -c '
    mode=${1%%:*} corner=${1##*:}
    MODE=$mode CORNER=$corner ECO_MARGIN=0 ECO_ODB='"$build"'/final.odb \
      ECO_SPEF='"$build"'/eco/routed_${corner}.spef ECO_OUT='"$build"'/eco/${mode}_${corner}.tsv \
      openroad -no_init -no_splash -exit -threads 1 flow/top/eco_check.tcl \
      > '"$build"'/logs/r18_${mode}_${corner}.log 2>&1 || { echo "r18: timing $1 failed"; exit 255; }' _ {}
summary=$build/reports/r18_timing.rpt
awk -F'\t' '$1 == "summary" { printf "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns\n", $2, $3, $4, $5, $6, $7 }' \
  "$build"/eco/*_*.tsv > "$summary"

# Stop on a short path, since this stage places no delay cell
if [ "$(wc -l < "$summary")" -ne 6 ]; then
  echo "r18: timing summary holds $(wc -l < "$summary") of 6 modes and corners"
  exit 1
fi
if awk '{ if ($4 + 0 < 0 || $10 + 0 < 0) bad = 1 } END { exit !bad }' "$summary"; then
  echo "r18: a mode or corner misses setup or hold"
  cat "$summary"
  exit 1
fi
{
  grep -v '^  ' "$build/reports/r18_cells.rpt"
  grep -E '^edit: (new diodes|[0-9]+ diodes added|[0-9]+ pins at)' "$build/logs/r18_diodes.log"
  grep -v '^  ' "$build/reports/r18_rerouted.rpt"
  grep -E '^(route|antenna): ' "$build/logs/r18_diodes.log"
  cat "$summary"
} > "$build/reports/r18.rpt"
cat "$build/reports/r18.rpt"
echo "r18: wrote $build/final.odb"
