#!/usr/bin/env bash
# Every release to GDS, with sign-off and own checks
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

# The 125 MHz grade needs no database of the 115 MHz releases, so its lane
# starts beside release 1.0's and its top as soon as its lane is done, each
# level's sign-off once it is built
grade=${GRADE_THREADS:-$side}
{
  step grade-lane grade-lane THREADS="$grade" && {
    step signoff-lane-125 signoff-lane-125 THREADS="$side" &
    step grade-top grade-top THREADS="$grade" && { settled signoff-lane-125; step signoff-top-125 signoff-top-125 THREADS="$side"; }
    wait
  }
} &

# Release 1.0 lane and its views, then its sign-off, the spare lane and the
# spare lane's sign-off beside the top's flow
step lane gds views THREADS="$threads"
step signoff-lane signoff-lane THREADS="$side" &
{ step eco2-lane eco2-lane eco2-views eco2-liberty eco2-arc-causes THREADS="$side" &&
  step signoff-lane-eco2 signoff-lane-eco2 THREADS="$side"; } &

# Release 1.0 top and the release 1.1 ECO, with their sign-off beside the
# spares in the top. A top's LVS takes its lanes as clean only once the
# lane's own sign-off has run, so each top waits for its lane's.
step top top-gds THREADS="$threads" && { after signoff-lane; step signoff-top signoff-top THREADS="$side"; } &
after top && step eco1 eco1 THREADS="$threads" &&
  { after signoff-lane; step signoff-eco1 signoff-eco1 THREADS="$side"; } &

# The spares in the top, then release 1.3's jumpers beside release 1.2's
# sign-off, and release 1.4's change beside release 1.3's sign-off. The
# rebuilt releases are compared once release 1.4 is built.
after eco1 && after eco2-lane && step eco2-top eco2-top THREADS="$threads" && {
  { after signoff-lane-eco2; step signoff-top-eco2 signoff-top-eco2 THREADS="$side"; } &
  step eco3 eco3 THREADS="$side" && {
    { settled eco4; step rebuilt check-rebuilt check-rebuilt-cases; } &
    { after signoff-lane-eco2; step signoff-top-eco3 signoff-top-eco3 THREADS="$threads"; } &
    step eco4 eco4 eco4-src THREADS="$side" && { settled signoff-top-eco3; step signoff-top-eco4 signoff-top-eco4 THREADS="$threads"; }
    wait
  }
  wait
}
wait

# Own checks of each release, which fail themselves on a missing input.
# Release 1.4's compares the stricter antenna check's nets with release
# 1.3's, so that comparison waits for both.
step own-checks own-checks THREADS="$side" &
step own-checks-eco1 own-checks-eco1 THREADS="$side" &
step own-checks-eco2 own-checks-eco2 THREADS="$side" &
step own-checks-eco3 own-checks-eco3 THREADS="$side" &
step own-checks-eco4 own-checks-eco4 THREADS="$side"
settled own-checks-eco3
step eco4-antenna check-eco4-antenna check-eco4-antenna-cases
settled signoff-top-125
step own-checks-125 own-checks-125 check-spares-125 THREADS="$side"
step grade-equiv grade-equiv THREADS="$side"
wait

failed=$(cd "$logs" && ls -- *.failed 2>/dev/null | sed 's/\.failed$//' | tr '\n' ' ')
echo "signoff: $(( ($(date +%s) - start) / 60 )) min in all"
if [ -n "$failed" ]; then
  echo "make: signoff failed: $failed"
  exit 1
fi
echo "make: signoff passed"
