#!/bin/bash
# ------------------------------------------------------------------------------
# utilization_faults.sh : the utilization check on damaged placements
# ------------------------------------------------------------------------------
#
# bash tests/cases/utilization_faults.sh, from the project root. Each fault of
# tests/cases/utilization_faults.tcl is planted in memory on the first
# placement, and the check must fail with the line that names it.

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/owncheck/faults/utilization
mkdir -p "$out"
missed=0

# Runs the check with one fault and expects a failure with the given line
expect() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$out/$name.log
  if env "$@" openroad -no_init -exit scripts/check_utilization.tcl > "$log" 2>&1; then
    echo "$name: MISSED, the check passed, see $log"
    missed=$((missed + 1))
  elif ! grep -q -E "$pattern" "$log"; then
    echo "$name: MISSED, no line matches '$pattern', see $log"
    missed=$((missed + 1))
  else
    echo "$name: caught, $(grep -E "$pattern" "$log" | head -n 1 | tr -s ' ')"
  fi
}

faults=tests/cases/utilization_faults.tcl

expect extra_cells '^starting utilization +[0-9.]+% .*MISS$' DAMAGE=$faults FAULT=extra_cells
grep -q -E '^other cells not in the netlist \([1-9][0-9]*\)' "$out/extra_cells.log" ||
  { echo "extra_cells: the added cells were not counted"; missed=$((missed + 1)); }
expect wide_core '^starting utilization +[0-9.]+% .*MISS$' DAMAGE=$faults FAULT=wide_core
expect unplaced '^unplaced instances +1 .*MISS$' DAMAGE=$faults FAULT=unplaced
expect no_netlist '^ERROR: .*absent.odb does not exist' START=$out/absent.odb

if [ $missed -gt 0 ]; then
  echo "UTILIZATION FAULTS FAIL: $missed missed"
  exit 1
fi
echo "UTILIZATION FAULTS PASS"
