#!/usr/bin/env bash
# Clock insertion, skew and SLVT share over every mode and corner; --collect tables the last logs again
set -u
cd "$(dirname "$0")/.."

export BUILD=${BUILD:-build/lishui_acq}
database=${DATABASE:-$BUILD/final.odb}
export SCRATCH=${SCRATCH:-build/clock_report}
scratch=$SCRATCH
report=${REPORT:-$BUILD/clock_report.txt}
modes="func shift capture"
corners="slow fast"
mkdir -p "$scratch" "$(dirname "$report")"

# The table is always on each mode's own constraints, so a constraint file left in the environment is dropped.
unset SDC

session() {
  local mode=$1 corner=$2
  local log=$scratch/${mode}_$corner.log
  local start=$SECONDS
  DATABASE=$database MODE=$mode CORNER=$corner \
    openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl > "$log" 2>&1
  echo "$? $((SECONDS - start))" > "$scratch/${mode}_$corner.status"
}

# sessions
# Each mode and corner gets its own session, three at a time, each on one thread.
if [[ ${1:-} != --collect ]]; then
  for mode in $modes; do
    for corner in $corners; do
      rm -f "$scratch/${mode}_$corner.log" "$scratch/${mode}_$corner.status"
    done
  done
  if [[ -f $database ]]; then
    for mode in $modes; do
      for corner in $corners; do
        while (($(jobs -rp | wc -l) >= 3)); do
          wait -n
        done
        session "$mode" "$corner" &
      done
    done
    wait
  fi
fi

# table
failures=()
rows=()
details=()
times=()
parasitics=()
slvt_line=""
number='-?[0-9]+\.[0-9]'
for mode in $modes; do
  for corner in $corners; do
    log=$scratch/${mode}_$corner.log
    status=$scratch/${mode}_$corner.status
    if [[ ! -f $log || ! -f $status ]]; then
      failures+=("$mode/$corner not run")
      continue
    fi
    read -r code seconds < "$status"
    if [[ $code != 0 ]] || ! grep -q '^clock report done$' "$log"; then
      reason="exit $code"
      grep -q '^clock report done$' "$log" || reason+=", no end line"
      error=$(grep -m1 '^Error' "$log")
      [[ -z $error ]] || reason+=", $error"
      failures+=("$mode/$corner session failed ($reason)")
      continue
    fi
    parasitics+=("$(grep -m1 '^parasitics ' "$log")")
    read -r insertion_limit skew_limit < <(sed -n 's/^limits insertion \([0-9.]*\) skew \([0-9.]*\)$/\1 \2/p' "$log")
    expected=$(sed -n 's/^domains \([0-9]*\)$/\1/p' "$log")
    if [[ -z ${insertion_limit:-} || -z $expected ]]; then
      failures+=("$mode/$corner has no limits or domain count")
      continue
    fi

    found=0
    while read -r line; do
      found=$((found + 1))
      if [[ $line =~ ^domain\ ([A-Za-z0-9_]+)\ sinks\ ([1-9][0-9]*)\ min\ ($number)\ max\ ($number)\ skew\ ($number)\ (PASS|FAIL)$ ]]; then
        clock=${BASH_REMATCH[1]}
        verdict=${BASH_REMATCH[6]}
        rows+=("$(printf '%-8s %-6s %-14s %6d %9s %9s %8s %12s  %s' "$mode" "$corner" "$clock" \
          "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}" "${BASH_REMATCH[4]}" "${BASH_REMATCH[5]}" \
          "$insertion_limit / $skew_limit" "$verdict")")
        [[ $verdict == PASS ]] || failures+=("$mode/$corner $clock")
      elif [[ $line =~ ^domain\ ([A-Za-z0-9_]+)\ sinks\ 0\  ]]; then
        clock=${BASH_REMATCH[1]}
        rows+=("$(printf '%-8s %-6s %-14s %6d %9s %9s %8s %12s  %s' "$mode" "$corner" "$clock" 0 - - - \
          "$insertion_limit / $skew_limit" FAIL)")
        failures+=("$mode/$corner $clock has no sinks")
      else
        failures+=("$mode/$corner unparsed: $line")
      fi
    done < <(grep '^domain ' "$log")
    if ((found != expected)); then
      failures+=("$mode/$corner reported $found of $expected domains")
    fi
    times+=("$mode/$corner $seconds s")
    while read -r side clock time pin; do
      details+=("$(printf '%-8s %-6s %-14s %-8s %9s  %s' "$mode" "$corner" "$clock" "$side" "$time" "$pin")")
    done < <(grep -E '^(earliest|latest) ' "$log")

    if [[ -z $slvt_line ]]; then
      slvt_line=$(grep -m1 '^slvt ' "$log")
    fi
  done
done

# SLVT share
if [[ $slvt_line =~ ^slvt\ ([0-9]+)\ of\ ([1-9][0-9]*)\ cells\ ($number)%\ limit\ ([0-9.]+)%\ (PASS|FAIL)$ ]]; then
  slvt_text="SLVT cells: ${BASH_REMATCH[1]} of ${BASH_REMATCH[2]} standard cells (${BASH_REMATCH[3]}%), limit ${BASH_REMATCH[4]}%, ${BASH_REMATCH[5]}"
  [[ ${BASH_REMATCH[5]} == PASS ]] || failures+=("SLVT share ${BASH_REMATCH[3]}%")
else
  slvt_text="SLVT cells: not measured"
  failures+=("SLVT share not measured")
fi

if [[ ! -f $database ]]; then
  failures=("no database $database")
fi

{
  echo "Clock tree report for $database"
  echo
  printf '%s\n' "${parasitics[@]}" | sort -u | sed 's/^parasitics /Parasitics: /'
  echo "Insertion is the late arrival at each sink clock pin from the clock's port, source latency and derates"
  echo "included. Skew is the latest minus the earliest sink of the domain, which is conservative."
  echo
  printf '%-8s %-6s %-14s %6s %9s %9s %8s %12s  %s\n' mode corner clock sinks "min ps" "max ps" "skew ps" "limit ps" verdict
  printf '%s\n' "${rows[@]}"
  echo
  echo "$slvt_text"
  echo
  echo "Earliest and latest sinks:"
  printf '%s\n' "${details[@]}"
  echo
  echo "Session run times: $(IFS=,; echo "${times[*]}" | sed 's/,/, /g')"
  echo
  if ((${#failures[@]})); then
    echo "CLOCK FAIL ${#failures[@]}: $(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')"
  else
    echo "CLOCK PASS"
  fi
} > "$report"

cat "$report"
[[ $(tail -n 1 "$report") == "CLOCK PASS" ]]
