#!/usr/bin/env bash
# Lane setup and hold ECO
set -euo pipefail

build=$BUILD_DIR
eco=$build/eco
openroad_cmd=(openroad -no_init -no_splash -exit)
rm -rf "$eco"
mkdir -p "$eco" "$build/reports"

# Time the routed lane in a session that writes no database, since
# extraction drops the routed wires' patches and leaves wires that the
# router can't read back
echo "eco: timing $build/7_route.odb"
ECO_ODB=$build/7_route.odb ECO_SPEF_STEM=$eco/routed ECO_STAGE=routed ECO_REPORT=$eco/routed.rpt \
  "${openroad_cmd[@]}" -threads "${THREADS:-4}" flow/lane/eco_timing.tcl > "$eco/routed.log" 2>&1 ||
  { grep -E '^(eco|Error|\[ERROR)' "$eco/routed.log"; exit 1; }
grep '^eco:' "$eco/routed.log"

# Repair on those wires and route the changed nets again
echo "eco: repairing"
ECO_ODB=$build/7_route.odb ECO_SPEF_STEM=$eco/routed ECO_OUT_ODB=$eco/repaired.odb \
  "${openroad_cmd[@]}" -threads "${THREADS:-4}" flow/lane/eco.tcl > "$eco/repair.log" 2>&1 ||
  { grep -E '^(eco|Error|\[ERROR)' "$eco/repair.log"; exit 1; }
grep '^eco:' "$eco/repair.log"

# Time the repaired lane the same way
echo "eco: timing $eco/repaired.odb"
ECO_ODB=$eco/repaired.odb ECO_SPEF_STEM=$eco/repaired ECO_STAGE=repaired ECO_REPORT=$eco/repaired.rpt \
  "${openroad_cmd[@]}" -threads "${THREADS:-4}" flow/lane/eco_timing.tcl > "$eco/repaired.log" 2>&1 ||
  { grep -E '^(eco|Error|\[ERROR)' "$eco/repaired.log"; exit 1; }
grep '^eco:' "$eco/repaired.log"
cat "$eco/routed.rpt" "$eco/repaired.rpt" > "$build/reports/7_1_eco_wns.rpt"

# Stop on a hold miss at either corner, or a setup miss
awk '/hold: worst slack/ && $6 + 0 < 0 { bad = 1 } /setup: worst slack/ && $6 + 0 < 0 { bad = 1 }
  END { exit bad }' "$eco/repaired.rpt" || { echo "eco: the repaired lane misses timing"; exit 1; }
cp "$eco/repaired.odb" "$build/7_1_eco.odb"
echo "eco: wrote $build/7_1_eco.odb"
