#!/bin/bash
# ------------------------------------------------------------------------------
# check.sh : the project's checks, one counted step each
# ------------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export BUILD=${BUILD:-build/flow}
export THREADS=${THREADS:-$(nproc)}
out=${CI_OUT:-build/ci}
mkdir -p "$out"

passed=0
failed=0
open=0
summary=()

# A step whose name is a key in signoff/pending is an open item: it still
# runs and prints its misses, but does not fail the checks
pending_reason() {
  [ -f signoff/pending ] && awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2) }' signoff/pending
}

# Runs one step with its output in $out/NAME.log, and counts it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("$(printf '%-24s pass %6d s' "$name" $((SECONDS - start)))")
  else
    local reason
    reason=$(pending_reason "$name")
    if [ -n "$reason" ]; then
      open=$((open + 1))
      summary+=("$(printf '%-24s OPEN %6d s  pending: %s' "$name" $((SECONDS - start)) "$reason")")
    else
      failed=$((failed + 1))
      summary+=("$(printf '%-24s FAIL %6d s' "$name" $((SECONDS - start)))")
    fi
    tail -n 40 "$out/$name.log"
  fi
  echo "${summary[-1]}"
}

# ------------------------------------------------------------------------------
# Model and testbench
# ------------------------------------------------------------------------------

model_tests() {
  /usr/bin/python3 -m pytest -q -p no:cacheprovider model/
}

function_checks() {
  signoff run signoff/burst_rx.toml --only lock,design,bench,mutants --out "$out/signoff"
}

# ------------------------------------------------------------------------------
# Flow to placement and floorplan checks
# ------------------------------------------------------------------------------

placement() {
  make place BUILD="$BUILD" THREADS="$THREADS"
}

floorplan_check() {
  openroad -no_init -exit scripts/check_floorplan.tcl
}

# The check must miss every fault that tests/cases/floorplan_faults.tcl plants
floorplan_faults() {
  local log="$out/floorplan_faults.check"
  if DAMAGE=tests/cases/floorplan_faults.tcl openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "the floorplan check passed a damaged database"
    return 1
  fi
  grep -E '^signal ports off their edge or layer +[1-9].*MISS$' "$log" &&
    grep -E 's_axis_tvalid on east, wanted west' "$log" &&
    grep -E '^u_crossbar\.g_bank\\\[0\\\]\.u_bank\.u_macro +R180 .*MISS$' "$log" &&
    grep -E '^cells inside a keep-out +[1-9].*MISS$' "$log"
}

grid_estimate() {
  OUT="$out/grid_estimate" openroad -python -exit scripts/grid_estimate.py
}

early_signoff() {
  signoff run signoff/burst_rx.toml --early "$BUILD/3_2_detail_place.odb" --out "$out/early"
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

step model_tests model_tests
step function_checks function_checks
step placement placement
step floorplan_check floorplan_check
step floorplan_faults floorplan_faults
step grid_estimate grid_estimate
step early_signoff early_signoff

echo
printf '%s\n' "${summary[@]}"
echo "$open open, listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
