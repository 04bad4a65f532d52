#!/usr/bin/env bash
# Mask layers that differ between two streams, from flow/gds_xor.drc's report; fails on a layer outside M1 to M4
# and V1 to V3 (argument: the report)
set -u
report=$1
[ -s "$report" ] || { echo "METAL LAYERS FAIL: no report $report"; exit 1; }
grep -q '^xor ' "$report" || { echo "METAL LAYERS FAIL: $report has no verdict line"; exit 1; }

# GDS numbers of the kit's layer map
declare -A names=([19]=M1 [21]=V1 [20]=M2 [25]=V2 [30]=M3 [35]=V3 [40]=M4 [45]=V4 [50]=M5 [55]=V5 [60]=M6
  [65]=V6 [70]=M7 [75]=V7 [80]=M8 [85]=V8 [90]=M9 [95]=V9)
allowed=" 19 21 20 25 30 35 40 "

outside=0
changed=0
while read -r layer count; do
  number=${layer%/*}
  name=${names[$number]:-layer}
  if [ "$count" -gt 0 ]; then
    changed=$((changed + 1))
    if [[ $allowed == *" $number "* ]]; then
      echo "changed $name ($layer): $count differences"
    else
      echo "outside $name ($layer): $count differences"
      outside=$((outside + 1))
    fi
  fi
done < <(sed -n 's/^layer \([0-9]*\/[0-9]*\): \([0-9]*\) differences$/\1 \2/p' "$report")

lines=$(grep -c '^layer ' "$report")
parsed=$(sed -n 's/^layer \([0-9]*\/[0-9]*\): \([0-9]*\) differences$/x/p' "$report" | wc -l)
if [ "$lines" -ne "$parsed" ] || [ "$lines" -eq 0 ]; then
  echo "METAL LAYERS FAIL: $((lines - parsed)) of $lines layer lines not read"
  exit 1
fi
if [ $outside -gt 0 ]; then
  echo "METAL LAYERS FAIL: $outside layers changed outside M1 to M4 and V1 to V3"
  exit 1
fi
echo "METAL LAYERS PASS: $changed of $lines layers changed, all within M1 to M4 and V1 to V3"
