#!/usr/bin/env bash
# Whole sign-off of lishui_acq and the project's own checks on its routed block
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff_checks
mkdir -p $out
rm -f $out/*/*.result

# One line each: verdict, configuration, check, time and the last line of the check's log.
check() {
  local name=$1 item=$2
  shift 2
  local log=$out/$name/$item.log
  local start=$SECONDS
  local verdict=FAIL
  if "$@" > $log 2>&1; then
    verdict=PASS
  fi
  echo "$verdict $name $item ($((SECONDS - start)) s): $(grep -v '^\s*$' $log | tail -n 1)" | tee $out/$name/$item.result
}

# signoff exits 0 on OPEN as well, so only the verdict SIGNOFF PASS counts here (scripts/signoff_verdict.sh; its
# cases are tests/cases/verdict). RECORD=1 writes the run's figures into runs/signoff.csv, so that the record check
# compares the run with itself; a release run does this, and its csv is committed with the run's record.
whole_signoff() {
  local configuration=$1 log=$2
  local record=""
  if [[ ${RECORD:-} == 1 ]]; then
    record=--record
  fi
  signoff run $configuration -j "$threads" $record > $log 2>&1
  local status=$?
  cat $log
  [ $status -eq 0 ] && bash scripts/signoff_verdict.sh $log
}

# Icarus prints its own line after the verdict, so the verdict is repeated for the summary.
capture_simulation() {
  local work=$1
  rm -rf $work
  OCC_BUILD=$PWD/$work bash tests/occ/run.sh
  local status=$?
  grep -x 'OCC PASS\|OCC FAIL' $work/acq_occ_tb.log
  return $status
}

routed_floorplan() {
  DATABASE=$1/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

release_checks() {
  local name=$1 configuration=$2 build=$3
  local work=$out/$name
  mkdir -p $work
  check $name signoff whole_signoff $configuration $work/signoff_run.log
  check $name scan_shift env SCAN_WORK=$work/scan sh tests/scan/run.sh $build/final.v $build/scan_chains_cts.tsv
  check $name reset_x env RESET_WORK=$PWD/$work/reset_x bash tests/reset_x/run.sh
  check $name occ_capture capture_simulation $work/occ
  check $name clock_tree env BUILD=$build SCRATCH=$work/clock_report bash scripts/clock_report.sh
  check $name floorplan routed_floorplan $build
  check $name gds_xor_rejects_added_shape make --no-print-directory BUILD=$build gds-xor-fault
}

release_checks lishui_acq signoff/lishui_acq.toml build/lishui_acq

passed=$(cat $out/*/*.result | grep -c '^PASS')
failed=$(cat $out/*/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
