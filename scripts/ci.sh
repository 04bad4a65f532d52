#!/usr/bin/env bash
# CI checks, one line of verdict each, then the count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > build/ci/$name.result
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 15 "$log" | sed 's/^/    /'
    } > build/ci/$name.result
  fi
}

# a check that must reject its bad input
rejects() {
  ! "$@"
}

occ_fault() {
  local copy=build/ci/occ_fault
  rm -rf $copy && mkdir -p $copy
  cp -r rtl tests $copy/
  (cd $copy && patch -s -p1 < tests/faults/occ_third_pulse.patch && OCC_BUILD=$PWD/build bash tests/occ/run.sh)
}

# thread budget
# Both groups run side by side on 15 cores, and their pinned thread counts add up to 12, or 13 for the
# half minute in which the reset simulation overlaps placement. A placer or timer given more threads than there
# are free cores runs several times slower, not faster. The early sign-off gets 9 jobs, with which its three
# audits (func, shift and capture at SS) run together.
PLACE_THREADS=8
FUNCTION_JOBS=4
EARLY_JOBS=9

# sign-off groups that need only the sources, and the project's own simulations
# The reset simulation spends four minutes compiling on one thread, so it runs beside the sign-off groups.
function_checks() {
  step reset_x bash tests/reset_x/run.sh &
  step signoff_function signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants -j $FUNCTION_JOBS \
    --out build/ci/signoff_function
  step model python3 model/test_model.py
  step signoff_verdict bash tests/verdict/run.sh
  step occ_capture bash tests/occ/run.sh
  step occ_capture_rejects_third_pulse rejects occ_fault
  step views_compare_rejects_doctored_model make views-fault
  wait
}

# checks of the placed block, three lanes of one thread each beside the early sign-off
# The makes get -o on the database they read, since two makes at a time would both rewrite the stage stamps
# behind it.
floorplan_lane() {
  step floorplan_check make -o build/lishui_acq/5_place.odb check-floorplan THREADS=1
  step floorplan_check_rejects_unswapped rejects env DATABASE=build/lishui_acq/2_floorplan.odb \
    openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl
  step floorplan_check_used_spares make -o build/lishui_acq/5_place.odb check-used-spares THREADS=1
}

place_lane() {
  step place_check make -o build/lishui_acq/5_place.odb ci-place THREADS=1
  step floorplan_check_rejects_wider_core make -o build/lishui_acq/synth.v outline-fault THREADS=1
}

scan_lane() {
  step scan_shift sh tests/scan/run.sh build/lishui_acq/5_place.v
  step scan_shift_rejects_broken_chain sh tests/scan/fault.sh build/lishui_acq/5_place.v
}

# flow through global placement with its scan chains, then every check of the placed block at once
layout_checks() {
  step flow_place make place THREADS=$PLACE_THREADS
  step signoff_early signoff run signoff/lishui_acq.toml --early build/lishui_acq/5_place.odb -j $EARLY_JOBS \
    --out build/ci/signoff_early &
  floorplan_lane &
  place_lane &
  scan_lane &
  wait
}

function_checks &
layout_checks &
wait

cat build/ci/*.result
passed=$(grep -c '^PASS' build/ci/*.result | awk -F: '{sum += $2} END {print sum}')
failed=$(grep -c '^FAIL' build/ci/*.result | awk -F: '{sum += $2} END {print sum}')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
