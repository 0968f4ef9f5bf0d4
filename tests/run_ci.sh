#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.passed "$out"/*.failed
passed=0
failed=0
failures=()

# Run one check and count its outcome
check() {
  local name=$1
  shift
  echo "ci: $name started"
  local start=$SECONDS
  rm -f "$out/$name.passed" "$out/$name.failed"
  if "$@" >"$out/$name.log" 2>&1; then
    touch "$out/$name.passed"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    touch "$out/$name.failed"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Read a sign-off verdict: PASS, OPEN or PARTIAL is taken, FAIL or ERROR is not
verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
  local config=$1 groups=$2 name=$3
  signoff run "$config" --only "$groups" --out "$out/$name" -j "$threads" >"$out/$name.signoff.log" 2>&1
  local status=$?
  cat "$out/$name.signoff.log"
  [ $status -eq 0 ] && verdict "$out/$name.signoff.log"
}

signoff_early() {
  local config=$1 database=$2 name=$3
  signoff run "$config" --early "$database" --out "$out/$name" -j "$threads" >"$out/$name.signoff.log" 2>&1
  local status=$?
  cat "$out/$name.signoff.log"
  [ $status -eq 0 ] && verdict "$out/$name.signoff.log"
}

# Four streams run side by side: the function checks in two streams at 4
# threads each, the grade's placement flows at 8 followed by more function
# checks at 4, and the placement flows of releases 1.0 and 1.5 at 4
function_checks() {
  local threads=$function_threads

  # Release 1.0's top: lock, design, bench, coverage and mutants
  check top-function signoff_only signoff/pds_top.toml lock,design,bench,coverage,mutants top-function

  # Release 1.8, which has release 1.7's RTL, on the copy with its patch sets
  # and the cases its generator writes
  r18_function() {
    make r17-src && signoff_only signoff/pds_top_r18.toml lock,design,bench,coverage,mutants r18-function
  }
  check r18-function r18_function
}

function_checks_grade() {
  local threads=$function_threads

  # The 125 MHz grade, on the copy with its own patches and cases
  grade_function() {
    make grade-src && signoff_only signoff/pds_top_125.toml lock,design,bench,mutants grade-function
  }
  check grade-function grade_function

  # Release 1.2's spare lane, which releases 1.5 to 1.7 keep: its locked limits.
  # The design check goes with the lock, because a run that judges nothing
  # fails where no lock is present to compare.
  check lane-eco2-lock signoff_only signoff/pds_lane_eco2.toml lock,design lane-eco2-lock
}

# Release 1.0's lane and top through placement, with their floorplan targets
# and released constraints, and the early sign-off against their own limits,
# then release 1.5's top on the same lane views
release_placement_checks() {
  local threads=$release_place_threads
  check release-lane-place make place THREADS="$threads"
  check release-lane-floorplan make check-floorplan THREADS="$threads"
  check release-lane-early signoff_early signoff/pds_lane.toml build/pds_lane/4_place.odb release-lane-early
  check release-lane-views make views LANE_VIEW_SOURCE=4_place THREADS="$threads"
  check release-top-place make top-place LANE_VIEW_SOURCE=4_place THREADS="$threads"
  check release-top-floorplan make check-top-floorplan LANE_VIEW_SOURCE=4_place THREADS="$threads"
  check release-top-early signoff_early signoff/pds_top.toml build/pds_top/4_place.odb release-top-early

  # Release 1.5's top on the same lane views, in a folder of its own
  check r15-top-place make r15-ci-place THREADS="$threads"
  check r15-top-floorplan make r15-ci-floorplan THREADS="$threads"
  check r15-top-early signoff_early signoff/pds_top_r15.toml build/pds_top_r15_place/4_place.odb r15-top-early
}

# The grade's lane and top through placement, with their floorplan targets
# and constraints
placement_checks() {
  local threads=$place_threads
  check lane-place make GRADE=125 place THREADS="$threads"
  check lane-floorplan make GRADE=125 check-floorplan THREADS="$threads"
  check lane-early signoff_early signoff/pds_lane_125.toml build/pds_lane_125/4_place.odb lane-early
  check lane-views make GRADE=125 views LANE_VIEW_SOURCE=4_place THREADS="$threads"
  check top-place make GRADE=125 top-place LANE_VIEW_SOURCE=4_place THREADS="$threads"
  check top-floorplan make GRADE=125 check-top-floorplan LANE_VIEW_SOURCE=4_place THREADS="$threads"
  check top-early signoff_early signoff/pds_top_125.toml build/pds_top_125/4_place.odb top-early

  # Then function checks at 4 threads, in the cores that the flows leave
  threads=$function_threads

  # Release 1.0's lane and the grade's
  check lane-function signoff_only signoff/pds_lane.toml lock,design,bench,mutants lane-function
  grade_lane_function() {
    make grade-src && signoff_only signoff/pds_lane_125.toml lock,design,bench,mutants grade-lane-function
  }
  check grade-lane-function grade_lane_function

  # The own checks' cases, which need no build
  check tm2-cases make check-tm2-cases
  check route-markers-cases make check-route-markers-cases
  check notch-cases make check-notch-cases
  check antenna-cases make check-antenna-strict-cases
  check antenna-ratio-cases make antenna-ratios-cases
  check clock-table-cases make check-clock-table-cases

  # Release 1.7's reset crossings, and the same check on the RTL of releases
  # 1.4, 1.5 and 1.6, which must fail
  check reset-crossing make check-reset-crossing CROSSING_RTL=build/pds_top_r17/src/rtl
  check reset-crossing-cases make check-reset-crossing-cases

  # Release 1.5's bench on release 1.4's RTL, which must fail the tracker
  # run on its register timing checks alone
  check r15-bench-cases make r15-bench-cases THREADS="$threads"

  # Release 1.7's bench on release 1.6's RTL, which must fail the runs with a
  # core reset on outputs cleared before the reset may act
  check r17-bench-cases make r17-bench-cases THREADS="$threads"
}

function_threads=${FUNCTION_THREADS:-4}
place_threads=${threads}
release_place_threads=${RELEASE_PLACE_THREADS:-4}

# Make the sources of the grade and of releases 1.5 to 1.7 and the SRAM's
# Liberty copies once, before the streams that read them part
check grade-src make grade-src
check r15-src make r15-src
check r16-src make r16-src
check r17-src make r17-src
check kit-libs make kit-libs
function_checks &
function_pid=$!
function_checks_grade &
grade_pid=$!
placement_checks &
placement_pid=$!
release_placement_checks &
release_pid=$!
wait $function_pid $grade_pid $placement_pid $release_pid

# Count the marks that each check left
for mark in "$out"/*.passed "$out"/*.failed; do
  [ -e "$mark" ] || continue
  case $mark in
    *.passed) passed=$((passed + 1)) ;;
    *.failed) failed=$((failed + 1)); failures+=("$(basename "$mark" .failed)") ;;
  esac
done

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
