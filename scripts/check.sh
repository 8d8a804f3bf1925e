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
# Scan chains
# ------------------------------------------------------------------------------

# Without a placed database make would run a failed placement again
scan_chains() {
  if [ ! -f "$BUILD/3_2_detail_place.odb" ]; then
    echo "ERROR: no placed database $BUILD/3_2_detail_place.odb"
    return 1
  fi
  make scan-chains BUILD="$BUILD" THREADS="$THREADS"
}

# The chain trace of the scan shift check, without its simulation
scan_chain_trace() {
  TRACE_ONLY=1 OUT="$out/scan_chain_trace" bash scripts/scan_shift.sh "$BUILD/3_3_scan_chains.odb"
}

# The trace must find every fault that tests/cases/scan_chain_faults.tcl plants
scan_chain_faults() {
  local log="$out/scan_chain_faults.check"
  if DAMAGE=tests/cases/scan_chain_faults.tcl TRACE_ONLY=1 OUT="$out/scan_chain_faults" \
    bash scripts/scan_shift.sh "$BUILD/3_3_scan_chains.odb" > "$log" 2>&1; then
    echo "the chain trace passed a damaged database"
    return 1
  fi
  grep '^planted:' "$out/scan_chain_faults/write_netlist.log"
  grep -E '^FAULT: clk chains hold [0-9]+ to [0-9]+ flip-flops, more than one apart$' "$log" &&
    grep -E '^FAULT: chain 15 is clocked by clk, pclk, not pclk alone$' "$log" &&
    grep -E "^FAULT: chain 15 ends on u_bridge\.u_irq_sync\.stage1.*, a synchroniser's first stage$" "$log" &&
    grep -E '^FAULT: 1 of [0-9]+ clock gates lack scan_en on their test enable, such as u_bridge\.u_hold_gate\.u_cell takes ' "$log"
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
step scan_chains scan_chains
step scan_chain_trace scan_chain_trace
step scan_chain_faults scan_chain_faults

finish
