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

# sign-off groups that need only the sources, and the project's own simulations
function_checks() {
  step signoff_function signoff run signoff/lishui_acq.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/ci/signoff_function
  step model python3 model/test_model.py
  step signoff_verdict bash tests/verdict/run.sh
  step occ_capture bash tests/occ/run.sh
  step occ_capture_rejects_third_pulse rejects occ_fault
  step reset_x bash tests/reset_x/run.sh
  step views_compare_rejects_doctored_model make views-fault
}

# flow through global placement with its scan chains, its early sign-off, the floorplan check and the shift
# simulation; the early sign-off runs beside the rest
layout_checks() {
  step flow_place make ci-place THREADS=6
  step signoff_early signoff run signoff/lishui_acq.toml --early build/lishui_acq/ci_place.odb -j 2 \
    --out build/ci/signoff_early &
  step floorplan_check make check-floorplan
  step floorplan_check_rejects_wider_core make outline-fault
  step floorplan_check_rejects_unswapped rejects env DATABASE=build/lishui_acq/2_floorplan.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step floorplan_check_used_spares make check-used-spares
  step scan_shift sh tests/scan/run.sh build/lishui_acq/5_place.v
  step scan_shift_rejects_broken_chain sh tests/scan/fault.sh build/lishui_acq/5_place.v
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
