#!/bin/bash
# ------------------------------------------------------------------------------
# grid_estimate_faults.sh : the grid estimate on a damaged technology LEF
# ------------------------------------------------------------------------------
#
# bash tests/cases/grid_estimate_faults.sh, from the project root. A run-time
# copy of the kit's technology LEF loses one layer's resistance, and the
# estimate must stop with the line that counts it.

set -u -o pipefail
cd "$(dirname "$0")/../.."

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
out=build/owncheck/faults/grid_estimate
mkdir -p "$out"
missed=0

# Runs the estimate with one fault and expects a failure with the given line
expect() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$out/$name.log
  if env "$@" OUT="$out/$name" openroad -threads 4 -python -exit scripts/grid_estimate.py > "$log" 2>&1; then
    echo "$name: MISSED, the estimate passed, see $log"
    missed=$((missed + 1))
  elif ! grep -q -E "$pattern" "$log"; then
    echo "$name: MISSED, no line matches '$pattern', see $log"
    missed=$((missed + 1))
  else
    echo "$name: caught, $(grep -E "$pattern" "$log" | head -n 1 | tr -s ' ')"
  fi
}

# Metal1's sheet resistance removed, so the solve would fall back on the
# database's value
awk '/^LAYER Metal1$/ { inside = 1 } inside && /RESISTANCE RPERSQ/ { next } /^END Metal1$/ { inside = 0 } { print }' \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" > "$out/no_metal1.lef"
expect no_metal1_resistance '^grid layers with a LEF resistance +10 of 11 .*MISS$' TECH_LEF="$out/no_metal1.lef"
grep -q 'no RESISTANCE for Metal1$' "$out/no_metal1_resistance.log" ||
  { echo "no_metal1_resistance: Metal1 was not named"; missed=$((missed + 1)); }

if [ $missed -gt 0 ]; then
  echo "GRID ESTIMATE FAULTS FAIL: $missed missed"
  exit 1
fi
echo "GRID ESTIMATE FAULTS PASS"
