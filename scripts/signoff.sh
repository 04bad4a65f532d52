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
  local work=$1 sources=${2:-.}
  rm -rf $work
  OCC_BUILD=$PWD/$work bash $sources/tests/occ/run.sh
  local status=$?
  grep -x 'OCC PASS\|OCC FAIL' $work/acq_occ_tb.log
  return $status
}

# Release 1.6 keeps release 1.5's abstract byte for byte.
lef_unchanged() {
  [ -s "$1" ] && [ -s "$2" ] && cmp "$1" "$2" && echo "LEF UNCHANGED: $(sha256sum < "$2" | cut -c1-16)"
}

routed_floorplan() {
  DATABASE=$1/final.odb USED_SPARES=${2:-} openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# Release 1.6 is checked from its patched copy of the sources, whose simulations read that copy's RTL, and on
# its own database with the table of spares that its edit used. Its chains are release 1.5's.
release_checks() {
  local name=$1 configuration=$2 build=$3 sources=$4 used=${5:-}
  local work=$out/$name
  mkdir -p $work
  check $name signoff whole_signoff $configuration $work/signoff_run.log
  check $name scan_shift env SCAN_WORK=$work/scan sh tests/scan/run.sh $build/final.v build/lishui_acq/scan_chains_cts.tsv
  check $name reset_x env RESET_WORK=$PWD/$work/reset_x bash $sources/tests/reset_x/run.sh
  check $name occ_capture capture_simulation $work/occ $sources
  check $name clock_tree env BUILD=$build SCRATCH=$work/clock_report bash scripts/clock_report.sh
  check $name floorplan routed_floorplan $build $used
  check $name gds_xor_rejects_added_shape make --no-print-directory BUILD=$build gds-xor-fault
  if [ -n "$used" ]; then
    check $name mask_layers bash scripts/metal_layers.sh $build/gds_xor_release.txt
    check $name lef_unchanged lef_unchanged build/lishui_acq/views/lishui_acq.lef $build/views/lishui_acq.lef
  fi
}

# The two releases are checked side by side, each sign-off at the thread count given.
release_checks lishui_acq signoff/lishui_acq.toml build/lishui_acq . &
release_checks lishui_acq-metal signoff/lishui_acq_metal.toml build/lishui_acq_metal build/lishui_acq_metal/src \
  build/lishui_acq_metal/used_spares.tsv &
wait

passed=$(cat $out/*/*.result | grep -c '^PASS')
failed=$(cat $out/*/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
