#!/bin/bash
# ------------------------------------------------------------------------------
# clock_faults.sh : the clock check on damaged clock trees
# ------------------------------------------------------------------------------
#
# bash tests/cases/clock_faults.sh [DATABASE], from the project root. The
# database is the clock tree stage, and the placement stands for a database
# without a tree.

set -u -o pipefail
cd "$(dirname "$0")/../.."

clocked=${1:-build/flow/4_1_cts.odb}
placed=${PLACED:-build/flow/3_2_detail_place.odb}
out=build/owncheck/faults/clocks
mkdir -p "$out"
missed=0

run() {
  local name=$1
  shift
  env "$@" openroad -no_init -exit scripts/check_clocks.tcl > "$out/$name.log" 2>&1
}

# The SRAM offset of bank 0, in ns, from a log
bank0_offset() {
  awk '/^u_crossbar\.g_bank\[0\]\.u_bank\.u_macro\/A_CLK/ { print $2 }' "$1"
}

verdict() {
  if [ "$2" = 1 ]; then
    echo "$1: caught"
  else
    echo "$1: MISSED, see $3"
    missed=$((missed + 1))
  fi
}

# ------------------------------------------------------------------------------
# Reference run
# ------------------------------------------------------------------------------

run clean CHECK_MODE=func CLOCKED="$clocked"
clean=$(bank0_offset "$out/clean.log")
if [ -z "$clean" ]; then
  echo "the undamaged run gave no offset for bank 0, see $out/clean.log"
  exit 1
fi
echo "undamaged: bank 0 offset $clean ns, $(tail -n 1 "$out/clean.log")"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Six delay cells before the clock pin of bank 0
run sram_late CHECK_MODE=func CLOCKED="$clocked" DAMAGE=tests/cases/clock_faults.tcl FAULT=sram_late
status=$?
late=$(bank0_offset "$out/sram_late.log")
caught=0
if [ $status -ne 0 ] && [ -n "$late" ] &&
   grep -q -E '^u_crossbar\.g_bank\[0\]\.u_bank\.u_macro/A_CLK .*MISS$' "$out/sram_late.log" &&
   awk -v a="$late" -v b="$clean" 'BEGIN { exit !(a < b - 1.0) }'; then
  caught=1
fi
verdict "bank 0 clock behind six delay cells ($clean to ${late:-no} ns)" $caught "$out/sram_late.log"

# Four delay cells before the clock pin of the m_axis_tvalid register
run port_late CHECK_MODE=func CLOCKED="$clocked" DAMAGE=tests/cases/clock_faults.tcl FAULT=port_late
status=$?
caught=0
if [ $status -ne 0 ] &&
   grep -q -E '^(slow|fast), [1-9][0-9]* of [0-9]+ port registers beyond .*MISS$' "$out/port_late.log" &&
   grep -q -E '^    u_output\.m_axis_tvalid\$_DFFE_PN0P_/CLK \+[1-9][0-9.]* ns from the mean' "$out/port_late.log"; then
  caught=1
fi
verdict "m_axis_tvalid register behind four delay cells" $caught "$out/port_late.log"

# A 10 ps transition limit on the clock paths of clk
run slew_limit CHECK_MODE=func CLOCKED="$clocked" DAMAGE=tests/cases/clock_faults.tcl FAULT=slew_limit
status=$?
caught=0
if [ $status -ne 0 ] && grep -q -E '^slow, [1-9][0-9]* of [0-9]+ pin edges over .*MISS$' "$out/slew_limit.log"; then
  caught=1
fi
verdict "clock-path transition limit of 10 ps" $caught "$out/slew_limit.log"

# The placement, whose clock ports drive the registers themselves, in both modes
run no_tree CLOCKED="$placed"
status=$?
caught=0
if [ $status -ne 0 ] && grep -q '^ERROR: clocks are not propagated' "$out/no_tree.log" &&
   grep -q '^CLOCK CHECK FAIL: func, shift$' "$out/no_tree.log"; then
  caught=1
fi
verdict "database without a clock tree" $caught "$out/no_tree.log"

# A database that does not exist
run absent CLOCKED="$out/absent.odb"
status=$?
caught=0
if [ $status -ne 0 ] && grep -q '^ERROR: .*absent.odb does not exist' "$out/absent.log"; then
  caught=1
fi
verdict "database missing" $caught "$out/absent.log"

if [ $missed -gt 0 ]; then
  echo "CLOCK FAULTS FAIL: $missed missed"
  exit 1
fi
echo "CLOCK FAULTS PASS"
