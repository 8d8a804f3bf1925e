#!/bin/bash
# ------------------------------------------------------------------------------
# port_skew.sh : port register skew of the final layout, from the clock check
# ------------------------------------------------------------------------------
#
# bash tests/faults/port_skew.sh, from the project root.
#
# The clock check runs in the functional mode on the final layout with its
# slow and fast parasitics, and this test passes only when its port register
# table has a line for both corners and every line passes. The check's other
# tables are printed but not judged here.

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
out=build/owncheck/port_skew
log=$out/check_clocks.log
mkdir -p "$out"

CHECK_MODE=func CLOCKED="$build/6_final.odb" SPEF_SLOW="$build/6_final_slow.spef" SPEF_FAST="$build/6_final_fast.spef" \
  openroad -no_init -exit -threads 4 scripts/check_clocks.tcl > "$log" 2>&1
echo "clock check on $build/6_final.odb exited with status $?, see $log"

# Port register table
sed -n '/^Port registers/,/^$/p' "$log"
grep '^ERROR' "$log"

lines=$(grep -c -E '^(slow|fast), [0-9]+ of [0-9]+ port registers beyond ' "$log")
missed=$(grep -E '^(slow|fast), [0-9]+ of [0-9]+ port registers beyond ' "$log" | grep -c 'MISS$')

# Verdict
if [ "$lines" -ne 2 ]; then
  echo "PORT SKEW FAIL: $lines corner lines in the port register table, 2 expected"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "PORT SKEW FAIL: $missed of 2 corners have port registers beyond the limit"
  exit 1
fi
echo "PORT SKEW PASS: both corners"
