#!/bin/bash
# ------------------------------------------------------------------------------
# reset_xcheck_fault.sh : the reset check must fail on lost resets
# ------------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/reset_xcheck/fault
missed=0

# ------------------------------------------------------------------------------
# One fault on a copy of the RTL
# ------------------------------------------------------------------------------

# Deletes the one reset assignment that matches the pattern, runs the check
# on the copy and expects it to fail with X/Z counted on the named output.
# The RTL in rtl/ is never touched.
plant() {
  local name=$1
  local file=$2
  local pattern=$3
  local output=$4
  local copy=$out/$name

  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp rtl/*.sv "$copy/rtl/"

  local found
  found=$(grep -c -E "$pattern" "$copy/rtl/$file")
  if [ "$found" != 1 ]; then
    echo "$name: pattern found $found times in $file, expected once"
    missed=$((missed + 1))
    return
  fi
  sed -i -E "/$pattern/d" "$copy/rtl/$file"
  diff "rtl/$file" "$copy/rtl/$file"

  if RTL_DIR="$copy/rtl" OUT="$copy/run" bash scripts/reset_xcheck.sh > "$copy/check.log" 2>&1; then
    echo "$name: the check passed with the reset removed"
    missed=$((missed + 1))
    return
  fi
  grep -E '^(X/Z on|[a-z_]+ +edges|RESET XCHECK)' "$copy/check.log"

  if ! grep -q '^RESET XCHECK FAIL$' "$copy/check.log"; then
    echo "$name: the check failed without its FAIL line, see $copy/check.log"
    missed=$((missed + 1))
  elif ! grep -q -E "^$output +edges +[0-9]+ +x/z +[1-9]" "$copy/check.log"; then
    echo "$name: no X/Z counted on $output"
    missed=$((missed + 1))
  else
    echo "$name: caught on $output"
  fi
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Output register without reset, unknown only while the reset lasts
plant m_axis_tvalid stream_output.sv "^ +m_axis_tvalid +<= 1'b0;" m_axis_tvalid

# Enable without reset, unknown on s_axis_tready long after the release
plant cfg_enable control_registers.sv "^ +cfg_enable +<= 1'b1;" s_axis_tready

echo "$missed faults missed"
[ "$missed" -eq 0 ]
