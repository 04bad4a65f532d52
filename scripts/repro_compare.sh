#!/usr/bin/env bash
# Two builds of one commit compared: synthesized netlist, final DEF, released GDS and its shapes
# repro_compare.sh BUILD_A BUILD_B (each a folder such as build/lishui_acq of its own clone)
set -u
first=$1
second=$2
passed=0
failed=0

verdict() {
  local name=$1 status=$2 detail=$3
  if [ "$status" -eq 0 ]; then
    echo "PASS $name: $detail"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $detail"
    failed=$((failed + 1))
  fi
}

for file in synth.v final.def final.gds; do
  if [ ! -s "$first/$file" ] || [ ! -s "$second/$file" ]; then
    verdict "$file" 1 "missing in one of the builds"
    continue
  fi
  sums=$(sha256sum "$first/$file" "$second/$file" | awk '{print $1}' | sort -u)
  cmp -s "$first/$file" "$second/$file"
  verdict "$file" $? "sha256 $(echo $sums | tr ' ' '/')"
done

# shapes, which stay the same even where the bytes of the streams differ
if [ -s "$first/final.gds" ] && [ -s "$second/final.gds" ]; then
  report=$(mktemp)
  klayout -b -r "$(dirname "$0")/../flow/gds_xor.drc" -rd first="$first/final.gds" -rd second="$second/final.gds" \
    -rd report=$report > /dev/null 2>&1
  grep -q '^xor PASS' $report
  verdict "gds xor" $? "$(tail -n 1 $report 2>/dev/null || echo 'no report')"
  rm -f $report
else
  verdict "gds xor" 1 "missing GDS"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
