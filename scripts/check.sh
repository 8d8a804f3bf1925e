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

source scripts/steps.sh

# ------------------------------------------------------------------------------
# Model and testbench
# ------------------------------------------------------------------------------

model_tests() {
  /usr/bin/python3 -m pytest -q -p no:cacheprovider model/
}

function_checks() {
  signoff run signoff/burst_rx.toml --only lock,design,bench,coverage,mutants --out "$out/signoff"
}

# Four-state reset simulation, and the same check on copies with a reset lost
reset_xcheck() {
  OUT="$out/reset_xcheck" bash scripts/reset_xcheck.sh
}

reset_xcheck_faults() {
  bash tests/cases/reset_xcheck_fault.sh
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

# The project's layout checks on their planted bad inputs, and the starting
# utilization of the placement
own_check_faults() {
  python3 tests/cases/ir_em_faults.py &&
    "${PYTHON_EXE:-/opt/eda/bin/python3}" tests/cases/topmetal2_faults.py &&
    bash tests/cases/utilization_faults.sh &&
    bash tests/cases/grid_estimate_faults.sh
}

utilization() {
  openroad -no_init -exit scripts/check_utilization.tcl
}

early_signoff() {
  signoff run signoff/burst_rx.toml --early "$BUILD/3_2_detail_place.odb" --out "$out/early"
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

step model_tests model_tests
step function_checks function_checks
step reset_xcheck reset_xcheck
step reset_xcheck_faults reset_xcheck_faults
step placement placement
step floorplan_check floorplan_check
step floorplan_faults floorplan_faults
step grid_estimate grid_estimate
step utilization utilization
step own_check_faults own_check_faults
step early_signoff early_signoff

finish
