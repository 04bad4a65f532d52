#!/usr/bin/env bash
# The sign-off verdict reader (scripts/signoff_verdict.sh) must pass a SIGNOFF PASS log and fail every other:
# OPEN, PARTIAL, FAIL, ERROR, a log without a verdict, and text after an OPEN verdict that names PASS.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/verdict
misses=0
for name in pass open partial fail error missing open_then_text; do
  log=$cases/$name.log
  if [ "$name" = pass ]; then want=0; else want=1; fi
  if bash scripts/signoff_verdict.sh "$log" > /dev/null; then got=0; else got=1; fi
  if [ $got -eq $want ]; then
    echo "ok   $name: $([ $got -eq 0 ] && echo passes || echo fails)"
  else
    echo "MISS $name: wanted $([ $want -eq 0 ] && echo pass || echo fail)"
    misses=$((misses + 1))
  fi
done
echo "$misses misses"
[ $misses -eq 0 ]
