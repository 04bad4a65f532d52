#!/usr/bin/env bash
# Antenna enable on the frozen design's routed database, up to the placed database that flow/eco_route.tcl routes
set -euo pipefail
openroad="openroad -no_init -no_splash -threads ${THREADS:-4} -exit"

DATABASE=$FROZEN/8_route.odb SPEF=$BUILD/8_route.spef $openroad flow/extract.tcl 2>&1 | tee $BUILD/8_eco_extract.log
$openroad flow/antenna_eco.tcl 2>&1 | tee $BUILD/8_eco_edit.log

# Functional repair comes first, then hold in each test mode and corner, each in a session of its own.
MODE=func $openroad flow/antenna_eco_repair.tcl 2>&1 | tee $BUILD/8_eco_func.log
for step in shift_slow shift_fast capture_slow capture_fast; do
  MODE=${step%_*} CORNER=${step#*_} $openroad flow/antenna_eco_repair.tcl 2>&1 | tee $BUILD/8_eco_$step.log
done

$openroad flow/antenna_eco_wires.tcl 2>&1 | tee $BUILD/8_eco_wires.log
