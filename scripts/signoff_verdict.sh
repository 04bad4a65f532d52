#!/usr/bin/env bash
# Reads the log of one `signoff run` and passes only if its verdict is SIGNOFF PASS.
# The verdict is the last line that begins with SIGNOFF and a word in capitals; the command prints it as
# "SIGNOFF PASS name: N passed; ...", so the word after SIGNOFF decides. OPEN, PARTIAL, FAIL and ERROR fail,
# and so does a log without a verdict line.
# usage: signoff_verdict.sh LOG
set -u
log=${1:?usage: signoff_verdict.sh LOG}
if [ ! -r "$log" ]; then
  echo "no log: $log"
  exit 1
fi
verdict=$(grep -E '^SIGNOFF [A-Z]+( |$)' "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "no verdict line in $log"
  exit 1
fi
echo "$verdict"
[ "$(echo "$verdict" | awk '{print $2}')" = PASS ]
