#!/usr/bin/env bash
# Whole sign-off of the routed block and the project's own checks, one verdict line each
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff_checks
mkdir -p $out
rm -f $out/*.result

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee $out/$name.result
  else
    echo "FAIL $name ($((SECONDS - start)) s): $(grep -v '^\s*$' $out/$name.log | tail -n 1)" | tee $out/$name.result
  fi
}

# signoff exits 0 on OPEN as well, so only the verdict SIGNOFF PASS counts here (scripts/signoff_verdict.sh; its
# cases are tests/cases/verdict). RECORD=1 writes the run's figures into runs/signoff.csv, so that the record check
# compares the run with itself; a release run does this, and its csv is committed with the run's record.
whole_signoff() {
  signoff run signoff/lishui_acq.toml -j "$threads" ${RECORD:+--record} > $out/signoff_run.log 2>&1
  local status=$?
  cat $out/signoff_run.log
  [ $status -eq 0 ] && bash scripts/signoff_verdict.sh $out/signoff_run.log
}

# Icarus prints its own line after the verdict, so the verdict is repeated for the summary.
capture_simulation() {
  rm -rf $out/occ
  OCC_BUILD=$PWD/$out/occ bash tests/occ/run.sh
  local status=$?
  grep -x 'OCC PASS\|OCC FAIL' $out/occ/acq_occ_tb.log
  return $status
}

routed_floorplan() {
  DATABASE=build/lishui_acq/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

check signoff whole_signoff
check scan_shift sh tests/scan/run.sh build/lishui_acq/final.v build/lishui_acq/scan_chains_cts.tsv
check reset_x bash tests/reset_x/run.sh
check occ_capture capture_simulation
check clock_tree bash scripts/clock_report.sh
check floorplan routed_floorplan

passed=$(grep -c '^PASS' $out/*.result | awk -F: '{sum += $2} END {print sum}')
failed=$(grep -c '^FAIL' $out/*.result | awk -F: '{sum += $2} END {print sum}')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
