#!/usr/bin/env bash
# SLVERR ECO on the released top
set -euo pipefail

build=$BUILD_DIR
release=$RELEASE_DIR
eco=$build/eco
threads=${THREADS:-4}
openroad_cmd=(openroad -no_init -no_splash -exit)
# Hold on every endpoint that the ECO reaches, in both modes at every
# corner. The release's hold stage stops at 0.05 ns, and the ECO must keep
# within 10 ps of the release's +0.091 ns.
margin=${ECO_MARGIN:-0.09}
rounds=${ECO_ROUNDS:-3}
rm -rf "$eco"
mkdir -p "$eco" "$build/reports"

# Time one step's database in every mode at every corner, each in a session
# of its own, with the release's extraction and checks
check_step() {
  local step=$1 odb=$2
  mkdir -p "$eco/$step"
  echo "eco1: timing $odb"
  CORNER=typ ECO_ODB=$odb ECO_SPEF_STEM=$eco/$step/routed \
    "${openroad_cmd[@]}" -threads 1 flow/top/eco_extract.tcl > "$eco/$step/extract.log" 2>&1
  printf '%s\n' func:fast func:typ func:slow scan:fast scan:typ scan:slow |
    xargs -P "$threads" -I{} bash -c '
      mode=${1%%:*} corner=${1##*:}
      MODE=$mode CORNER=$corner ECO_MARGIN='"$margin"' ECO_ODB='"$odb"' \
        ECO_SPEF='"$eco/$step/routed"'_${corner}.spef ECO_OUT='"$eco/$step"'/${mode}_${corner}.tsv \
        openroad -no_init -no_splash -exit -threads 1 flow/top/eco_check.tcl \
        > '"$eco/$step"'/${mode}_${corner}.log 2>&1 || { echo "eco1: check $1 failed"; exit 255; }
      grep "^eco_check:" '"$eco/$step"'/${mode}_${corner}.log' _ {}
}

# Find the patch cones
python3 flow/eco1/cone.py "$release/1_synth.v" "$build/1_synth.v" "$eco/cone.tcl" "$build/reports/eco1_cone.rpt"

# Copy the cones into the released database, place them and route them
RELEASE_ODB=$release/final.odb "${openroad_cmd[@]}" -threads "$threads" flow/eco1/patch.tcl \
  > "$build/logs/eco1_patch.log" 2>&1 || { grep -E '^(patch|route|Error|\[ERROR)' "$build/logs/eco1_patch.log"; exit 1; }
grep -E '^(patch|legalize|route):' "$build/logs/eco1_patch.log"

# Repair hold on the ECO's endpoints, with the delay cells routed in the same
# session, until none is short of the margin
odb=$build/1_patch.odb
step=patch
check_step "$step" "$odb"
round=1
while :; do
  ECO_ROUND=$round ECO_MARGIN=$margin ECO_ODB=$odb ECO_CHECKS=$eco/$step \
    ECO_TOUCHED=$eco/touched_hold$round.txt ECO_OUT_ODB=$build/2_hold$round.odb \
    "${openroad_cmd[@]}" -threads "$threads" flow/eco1/hold.tcl \
    > "$build/logs/eco1_hold$round.log" 2>&1 || { grep -E '^(hold|route|Error|\[ERROR)' "$build/logs/eco1_hold$round.log"; exit 1; }
  grep -E '^(hold|legalize|route):' "$build/logs/eco1_hold$round.log"
  if [ ! -s "$eco/touched_hold$round.txt" ]; then
    rm -f "$eco/touched_hold$round.txt"
    break
  fi
  if [ "$round" -ge "$rounds" ]; then
    echo "eco1: endpoints still short of $margin ns after $rounds rounds"
    exit 1
  fi
  odb=$build/2_hold$round.odb
  step=hold$round
  check_step "$step" "$odb"
  round=$((round + 1))
done

# Fill, count the changes and write the final database
ECO_ODB=$odb "${openroad_cmd[@]}" -threads "$threads" flow/eco1/final.tcl \
  > "$build/logs/eco1_final.log" 2>&1 || { tail -20 "$build/logs/eco1_final.log"; exit 1; }
grep -E '^final:' "$build/logs/eco1_final.log"

# Write a SPEF for each corner and time the final database
check_step final "$build/final.odb"
for corner in slow typ fast; do
  cp "$eco/final/routed_$corner.spef" "$build/pds_top_eco1_$corner.spef"
done
{
  cat "$build/reports/eco1_cells.rpt"
  awk -F'\t' '$1 == "summary" { printf "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns\n", $2, $3, $4, $5, $6, $7 }' "$eco/final"/*.tsv
} > "$build/reports/eco1.rpt"
cat "$build/reports/eco1.rpt"
echo "eco1: wrote $build/final.odb"
