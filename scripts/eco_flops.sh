#!/usr/bin/env bash
# Flops of the frozen synthesis against the ECO's, by instance name (arguments: frozen netlist, ECO netlist)
set -u
frozen=${1:?usage: eco_flops.sh FROZEN_NETLIST ECO_NETLIST}
eco=${2:?usage: eco_flops.sh FROZEN_NETLIST ECO_NETLIST}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# One line per flop: the register name, then the instance name with Yosys' cell suffix ($_DFFE_PP_ and the like).
flops() {
  sed -n 's/^ *\(DFF\|SDF\|ASYNC_DFF\)[A-Za-z0-9]*_ASAP7_75t_[A-Z]* *\\\{0,1\}\([^ ]*\) .*(.*$/\2/p' "$1" |
    sed 's/^\(.*\)\(\$_[A-Z0-9_]*_\)$/\1 \1\2/' | LC_ALL=C sort
}

for file in "$frozen" "$eco"; do
  [ -s "$file" ] || { echo "FLOPS FAIL: $file is missing or empty"; exit 1; }
done
flops "$frozen" > "$scratch/frozen"
flops "$eco" > "$scratch/eco"
cut -d' ' -f1 "$scratch/frozen" > "$scratch/frozen_registers"
cut -d' ' -f1 "$scratch/eco" > "$scratch/eco_registers"
echo "$(wc -l < "$scratch/frozen") flops in $frozen, $(wc -l < "$scratch/eco") in $eco"

# new and lost registers
LC_ALL=C comm -13 "$scratch/frozen_registers" "$scratch/eco_registers" > "$scratch/added"
LC_ALL=C comm -23 "$scratch/frozen_registers" "$scratch/eco_registers" > "$scratch/removed"
LC_ALL=C join "$scratch/added" "$scratch/eco" | cut -d' ' -f2 | sed 's/^/added /'
LC_ALL=C join "$scratch/removed" "$scratch/frozen" | cut -d' ' -f2 | sed 's/^/removed /'

# The suffix follows the reset and enable that Yosys found, so a change of logic in front of a kept register
# changes its instance name too. The layout keeps the frozen instance.
LC_ALL=C join "$scratch/frozen" "$scratch/eco" | awk '$2 != $3 {print "suffix " $2 " " $3}'

if [ -s "$scratch/removed" ]; then
  echo "FLOPS FAIL: $(wc -l < "$scratch/removed") frozen registers are missing from $eco"
  exit 1
fi
echo "FLOPS PASS: $(wc -l < "$scratch/added") registers added, none removed," \
  "$(LC_ALL=C join "$scratch/frozen" "$scratch/eco" | awk '$2 != $3' | wc -l) with another Yosys suffix"
