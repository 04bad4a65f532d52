#!/usr/bin/env bash
# Whole sign-off of release 1.3 and of its antenna enable ECO, and the project's own checks on each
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
# RECORD=NAME records that configuration alone, as the first run of a new one must.
whole_signoff() {
  local name=$1 configuration=$2 log=$3
  local record=""
  if [[ ${RECORD:-} == 1 || ${RECORD:-} == "$name" ]]; then
    record=--record
  fi
  signoff run $configuration -j "$threads" $record > $log 2>&1
  local status=$?
  cat $log
  [ $status -eq 0 ] && bash scripts/signoff_verdict.sh $log
}

# Icarus prints its own line after the verdict, so the verdict is repeated for the summary.
capture_simulation() {
  local build=$1 work=$2
  rm -rf $work
  BUILD=$build OCC_BUILD=$PWD/$work bash tests/occ/run.sh
  local status=$?
  grep -x 'OCC PASS\|OCC FAIL' $work/acq_occ_tb.log
  return $status
}

routed_floorplan() {
  DATABASE=$1/final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# the frozen release first, then the ECO on its database
for level in "lishui_acq build/lishui_acq signoff/lishui_acq.toml" \
  "lishui_acq-eco build/lishui_acq_eco signoff/lishui_acq_eco.toml"; do
  read -r name build configuration <<< "$level"
  work=$out/$name
  mkdir -p $work
  check $name signoff whole_signoff $name $configuration $work/signoff_run.log
  check $name scan_shift env SCAN_WORK=$work/scan sh tests/scan/run.sh $build/final.v $build/scan_chains_cts.tsv
  check $name reset_x env BUILD=$build RESET_WORK=$work/reset_x bash tests/reset_x/run.sh
  check $name occ_capture capture_simulation $build $work/occ
  check $name clock_tree env BUILD=$build SCRATCH=$work/clock_report bash scripts/clock_report.sh
  check $name floorplan routed_floorplan $build
done

passed=$(cat $out/*/*.result | grep -c '^PASS')
failed=$(cat $out/*/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
