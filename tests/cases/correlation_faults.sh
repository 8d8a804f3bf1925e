#!/bin/bash
# ------------------------------------------------------------------------------
# correlation_faults.sh : bad inputs the wire model fit must refuse
# ------------------------------------------------------------------------------

cd "$(dirname "$0")/../.."
cases=tests/cases
failed=0

# Each bad input must stop the fit with the named error
expect_error() {
  local message=$1
  shift
  local output
  if output=$(python3 scripts/wire_model_fit.py "$@" 2>&1); then
    echo "MISSED: $* was accepted"
    failed=1
  elif grep -qF "$message" <<< "$output"; then
    echo "caught: $message"
  else
    echo "MISSED: $* failed otherwise: $output"
    failed=1
  fi
}

expect_error "has no *C_UNIT or *R_UNIT" $cases/correlation_routed.def $cases/correlation_no_units.spef
expect_error "has no routed nets" $cases/correlation_unrouted.def $cases/correlation_no_units.spef

if [ $failed -ne 0 ]; then
  echo "CORRELATION FAULTS FAIL"
  exit 1
fi
echo "CORRELATION FAULTS PASS"
