#!/usr/bin/env bash
# Top hold and setup ECO rounds
set -euo pipefail

build=$BUILD_DIR
eco=$build/eco
openroad_cmd=(openroad -no_init -no_splash -exit)
# Keep 0.1 ns of hold at every corner. Sign-off's fast-corner parasitics gave
# a long scan wire into u_lane2 0.068 ns less hold than this flow's own
# extraction in run T22.
margin=${ECO_MARGIN:-0.10}
rounds=${ECO_ROUNDS:-3}
rm -rf "$eco"
mkdir -p "$eco" "$build/reports"

# Time one round's database in every mode at every corner, each in a
# session of its own
check_round() {
  local round=$1 odb=$2
  mkdir -p "$eco/round$round"
  echo "eco: round $round, extracting $odb"
  CORNER=typ ECO_ODB=$odb ECO_SPEF_STEM=$eco/round$round/routed \
    "${openroad_cmd[@]}" -threads 1 flow/top/eco_extract.tcl > "$eco/round$round/extract.log" 2>&1
  printf '%s\n' func:fast func:typ func:slow scan:fast scan:typ scan:slow |
    xargs -P "${THREADS:-4}" -I{} bash -c '
      mode=${1%%:*} corner=${1##*:}
      MODE=$mode CORNER=$corner ECO_MARGIN='"$margin"' ECO_ODB='"$odb"' \
        ECO_SPEF='"$eco/round$round/routed"'_${corner}.spef ECO_OUT='"$eco/round$round"'/${mode}_${corner}.tsv \
        openroad -no_init -no_splash -exit -threads 1 flow/top/eco_check.tcl \
        > '"$eco/round$round"'/${mode}_${corner}.log 2>&1 || { echo "eco: check $1 failed"; exit 255; }
      grep "^eco_check:" '"$eco/round$round"'/${mode}_${corner}.log' _ {}
}

# Count the endpoints under a hold slack in any mode at any corner
short_of() {
  awk -F'\t' -v limit="$2" '$1 == "endpoint" && $5 < limit { print $4 }' "$eco/round$1"/*.tsv | sort -u | wc -l
}

# Count the mode and corner sessions that miss setup
setup_misses() {
  awk -F'\t' '$1 == "summary" && $4 < 0 { n++ } END { print n + 0 }' "$eco/round$1"/*.tsv
}

# Repair again while any endpoint keeps less than half the margin, since the
# delay cells' estimates undershoot where a delay on axi_aclk moves the AXI
# outputs too
floor=$(awk -v margin="$margin" 'BEGIN { print margin / 2 }')

odb=$build/7_route.odb
round=0
check_round $round "$odb"
while [ "$(short_of $round "$floor")" -gt 0 ] || [ "$(setup_misses $round)" -gt 0 ]; do
  [ $round -lt "$rounds" ] || break
  next=$((round + 1))
  echo "eco: round $next repairs $(short_of $round "$floor") endpoints under $floor ns, setup missed in $(setup_misses $round) sessions"
  ECO_ROUND=$next ECO_MARGIN=$margin ECO_ODB=$odb ECO_CHECKS=$eco/round$round ECO_SPEF=$eco/round$round/routed_slow.spef \
    ECO_OUT_ODB=$eco/round$next.odb "${openroad_cmd[@]}" -threads "${THREADS:-4}" flow/top/eco.tcl \
    > "$eco/round$next.log" 2>&1 || { grep -E '^(eco|Error|\[ERROR)' "$eco/round$next.log"; exit 1; }
  grep -E '^eco:' "$eco/round$next.log"
  odb=$eco/round$next.odb
  round=$next
  check_round $round "$odb"
done

# Pass on the last round's database with its figures
cp "$odb" "$build/7_1_eco.odb"
{
  echo "round $round, margin $margin ns"
  awk -F'\t' '$1 == "summary" { printf "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, tns %.3f ns\n", $2, $3, $4, $5, $6, $7 }' "$eco/round$round"/*.tsv
  echo "endpoints under $floor ns: $(short_of $round "$floor")"
  echo "endpoints short of hold: $(short_of $round 0)"
} > "$build/reports/7_1_eco.rpt"
cat "$build/reports/7_1_eco.rpt"
echo "eco: wrote $build/7_1_eco.odb"
