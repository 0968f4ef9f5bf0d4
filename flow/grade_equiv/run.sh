#!/usr/bin/env bash
# Equivalence of the grade's lane with release 1.4's
#
# Usage: run.sh GOLD_RTL GATE_RTL RULES WORKDIR

set -euo pipefail

gold=$1
gate=$2
rules=$3
work=$4
threads=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work"
python3 "$here/configure.py" --design designs/pds_lane_125.json --rules "$rules" \
  --gold "$gold" --gate "$gate" --out "$work"

# Prove every copy equal to its original
echo "grade-equiv: proving the copies by induction"
start=$SECONDS
status=ERROR
(cd "$work" && sby -f copies.sby > copies.log 2>&1) || true
[ -f "$work/copies/status" ] && status=$(awk '{print $1}' "$work/copies/status")
if [ "$status" != PASS ]; then
  echo "grade-equiv: FAIL, copies proof $status after $((SECONDS - start)) s"
  grep -h "failed assertion\|ERROR" "$work/copies/logfile.txt" || tail -n 5 "$work/copies.log"
  for line in $(grep -ho "copies.sv:[0-9]*" "$work/copies/logfile.txt" | cut -d: -f2 | sort -u); do
    echo "  $(sed -n "${line}p" "$work/copies.sv" | sed 's/^ *//')"
  done
  exit 1
fi
echo "grade-equiv: copies proved in $((SECONDS - start)) s ($(grep -c 'assert (' "$work/copies.sv") copies)"

# Match the registers before any partition is proved
start=$SECONDS
cd "$work"
if ! eqy -f -m -d lane lane.eqy > lane_setup.log 2>&1; then
  echo "grade-equiv: FAIL, lane set-up stopped"
  grep "ERROR" lane_setup.log | tail -n 5
  exit 1
fi
python3 "$here/registers.py" gold_registers.txt gate_registers.txt

# Prove the lane partition by partition
echo "grade-equiv: proving the lane ($(wc -l < lane/partition.list) partitions, $threads jobs)"
rc=0
eqy -c -j "$threads" -d lane lane.eqy > lane.log 2>&1 || rc=$?
partitions=$(wc -l < lane/partition.list)
proved=$(grep -c "Successfully proved equivalence of partition" lane.log || true)
status=ERROR
for outcome in FAIL UNKNOWN TIMEOUT ERROR PASS; do
  if [ -f "lane/$outcome" ]; then status=$outcome; break; fi
done
if [ "$rc" -ne 0 ] || [ "$status" != PASS ] || [ "$proved" -ne "$partitions" ]; then
  echo "grade-equiv: FAIL, lane $status (exit $rc), $proved of $partitions partitions proved in $((SECONDS - start)) s"
  grep -E "Failed to prove|Could not prove|ERROR" lane.log | head -n 20
  exit 1
fi
echo "grade-equiv: lane proved, $proved of $partitions partitions in $((SECONDS - start)) s"
