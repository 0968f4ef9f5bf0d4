#!/usr/bin/env bash
# Every level of release 1.8 to GDS, with sign-off and own checks. The
# 125 MHz grade is built on its own by make signoff-2.0.
set -uo pipefail

# Flows run at THREADS, and each sign-off beside them at SIDE_THREADS
threads=${THREADS:-8}
side=${SIDE_THREADS:-4}
flags=${SIGNOFF_FLAGS:-}
logs=${BUILD_ROOT:-build}/logs/signoff
mkdir -p "$logs"
rm -f "$logs"/*.done "$logs"/*.failed
start=$(date +%s)

# Run one make step into its log, and leave a mark of its outcome
step() {
  local name=$1
  shift
  local begin
  begin=$(date +%s)
  echo "signoff: $name started, log $logs/$name.log"
  if make --no-print-directory "$@" SIGNOFF_FLAGS="$flags" > "$logs/$name.log" 2>&1; then
    echo "signoff: $name done in $(( ($(date +%s) - begin) / 60 )) min"
    touch "$logs/$name.done"
  else
    echo "signoff: $name FAILED after $(( ($(date +%s) - begin) / 60 )) min, log $logs/$name.log"
    touch "$logs/$name.failed"
  fi
  grep -h '^SIGNOFF ' "$logs/$name.log" | tail -n 1 | sed "s/^/signoff: $name: /"
  [ -e "$logs/$name.done" ]
}

# Wait for another step's mark, and fail if it failed
after() {
  settled "$1"
  [ -e "$logs/$1.done" ]
}

# Wait for another step's mark, whatever its outcome
settled() {
  while [ ! -e "$logs/$1.done" ] && [ ! -e "$logs/$1.failed" ]; do
    sleep 20
  done
}

# Release 1.0 lane and its views, then its sign-off beside the spare lane of
# release 1.2, and the spare lane's sign-off and the lanes' comparison with
# the release digests beside the release 1.5 top, release 1.6's and 1.7's
# changes on it and release 1.8's route of it with the diodes. A top's LVS
# takes its lane as clean only once the lane's own sign-off has run, so the
# top waits for the spare lane's.
step lane gds views THREADS="$threads"
step signoff-lane signoff-lane THREADS="$side" &
step eco2-lane eco2-lane eco2-views eco2-liberty eco2-arc-causes THREADS="$threads" && {
  step rebuilt check-rebuilt-lanes check-rebuilt-cases &
  step signoff-lane-eco2 signoff-lane-eco2 THREADS="$side" &
  step r15-top r15-top r15-src THREADS="$threads" && step r16-top r16-top THREADS="$threads" &&
    step r17-top r17-top THREADS="$threads" && step r18-top r18-top THREADS="$threads" &&
    { after signoff-lane-eco2; step signoff-top-r18 signoff-top-r18 THREADS="$threads"; }
  wait
}
wait

# Own checks of release 1.8, which fail themselves on a missing input
step own-checks-r18 own-checks-r18 THREADS="$side"

failed=$(cd "$logs" && ls -- *.failed 2>/dev/null | sed 's/\.failed$//' | tr '\n' ' ')
echo "signoff: $(( ($(date +%s) - start) / 60 )) min in all"
if [ -n "$failed" ]; then
  echo "make: signoff failed: $failed"
  exit 1
fi
echo "make: signoff passed"
