#!/usr/bin/env bash
# Equivalence of a grade's level with release 1.4's
#
# Usage: run.sh lane GOLD_RTL GATE_RTL WORKDIR COPIES
#        run.sh top GOLD_RTL GATE_RTL WORKDIR POINTS

set -euo pipefail

level=$1
gold=$2
gate=$3
work=$4
list=$5
threads=${THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)

rm -rf "$work"
mkdir -p "$work"
case $level in
  lane)
    python3 "$here/configure.py" --level lane --design designs/pds_lane_125.json --rules "$list" \
      --gold "$gold" --gate "$gate" --out "$work"
    ;;
  top)
    python3 "$here/configure.py" --level top --design designs/pds_top_125.json --points "$list" \
      --gold "$gold" --gate "$gate" --out "$work"
    ;;
  *)
    echo "grade-equiv: FAIL, unknown level $level"
    exit 1
    ;;
esac

# Prove every copy of the lane equal to its original
if [ "$level" = lane ]; then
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
fi

# Match the registers before any partition is proved
start=$SECONDS
cd "$work"
if ! eqy -f -m -d "$level" "$level.eqy" > "${level}_setup.log" 2>&1; then
  echo "grade-equiv: FAIL, $level set-up stopped"
  grep "ERROR" "${level}_setup.log" | tail -n 5
  exit 1
fi
python3 "$here/registers.py" gold_registers.txt gate_registers.txt
if [ "$level" = top ]; then
  python3 "$here/boxes.py" gold_boxes.json gate_boxes.json pds_lane pds_sram_512x128
fi

# Prove the level partition by partition
partitions=$(wc -l < "$level/partition.list")
echo "grade-equiv: proving the $level ($partitions partitions, $threads jobs)"
rc=0
eqy -c -j "$threads" -d "$level" "$level.eqy" > "$level.log" 2>&1 || rc=$?
proved=$(grep -c "Successfully proved equivalence of partition" "$level.log" || true)
status=ERROR
for outcome in FAIL UNKNOWN TIMEOUT ERROR PASS; do
  if [ -f "$level/$outcome" ]; then status=$outcome; break; fi
done
if [ "$rc" -ne 0 ] || [ "$status" != PASS ] || [ "$partitions" -eq 0 ] || [ "$proved" -ne "$partitions" ]; then
  echo "grade-equiv: FAIL, $level $status (exit $rc), $proved of $partitions partitions proved in $((SECONDS - start)) s"
  grep -E "Failed to prove|Could not prove|ERROR" "$level.log" | head -n 20
  exit 1
fi
echo "grade-equiv: $level proved, $proved of $partitions partitions in $((SECONDS - start)) s"
