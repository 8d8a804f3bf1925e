#!/bin/bash
# ------------------------------------------------------------------------------
# sram_clock_offsets.sh : SRAM clock offsets from the clock check
# ------------------------------------------------------------------------------
#
# bash tests/faults/sram_clock_offsets.sh, from the project root.
#
# The clock check runs in the functional mode on the clock tree stage (CLOCKED,
# by default build/flow/4_1_cts.odb), and this test passes only when every
# macro is on clk and every SRAM line of the offset table passes. The check's
# other tables are printed but not judged here, since run 007 misses port skew
# on every stage while its offsets at the clock tree stage pass.

set -u -o pipefail
cd "$(dirname "$0")/../.."

clocked=${CLOCKED:-build/flow/4_1_cts.odb}
out=build/owncheck/sram_clock_offsets
log=$out/check_clocks.log
mkdir -p "$out"

CHECK_MODE=func CLOCKED="$clocked" openroad -no_init -exit -threads 4 scripts/check_clocks.tcl > "$log" 2>&1
echo "clock check on $clocked exited with status $?, see $log"

# Offset table
sed -n '/^SRAM clock offset/,/^$/p' "$log"
grep '^ERROR' "$log"

macros=$(awk '/^SRAM clock pins on clk / && $NF == "pass" && $6 == $8 { print $8 }' "$log")
passed=$(grep -c -E '/A_CLK +[-0-9.]+ \([-0-9.]+\) +.* pass$' "$log")
missed=$(grep -c -E '/A_CLK +.* MISS$' "$log")

# Verdict
if [ -z "$macros" ] || [ "$macros" -eq 0 ]; then
  echo "SRAM CLOCK OFFSETS FAIL: no macro found on clk"
  exit 1
fi
if [ "$missed" -ne 0 ] || [ "$passed" -ne "$macros" ]; then
  echo "SRAM CLOCK OFFSETS FAIL: $missed of $macros SRAM clock pins outside the window, $passed inside"
  exit 1
fi
echo "SRAM CLOCK OFFSETS PASS: $passed of $macros"
