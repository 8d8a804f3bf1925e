#!/bin/bash
# ------------------------------------------------------------------------------
# signoff.sh : full flow to GDS, sign-off run and own layout checks
# ------------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export BUILD=${BUILD:-build/flow}
# One thread count for the whole run, so that a rebuild repeats it exactly.
# Synthesis to the clock tree gave byte-identical databases at 8 and 14 threads
# (runs 007 and 009).
export THREADS=12
out=${SIGNOFF_OUT:-build/signoff_checks}
report=build/signoff/burst_rx
mkdir -p "$out"

# A release run compares the figures with runs/signoff.csv and may not write
# it: the sign-off command refuses --release with --record (SIGNOFF ERROR,
# seen in run 011 after four hours of flow). Refused here before the flow.
if [ -n "${RELEASE:-}" ] && [ -n "${RECORD:-}" ]; then
  echo "ERROR: RELEASE=1 with RECORD=1: a release run compares figures with runs/signoff.csv; write the record in a run of its own (RECORD=1 without RELEASE)" >&2
  exit 2
fi

source scripts/steps.sh

# ------------------------------------------------------------------------------
# Flow and sign-off
# ------------------------------------------------------------------------------

# The congestion map reads the clock tree stage only, and is drawn beside the
# later stages
flow_to_gds() {
  make -j2 gds congestion BUILD="$BUILD" THREADS="$THREADS"
}

# Netlists, abstract, parasitics, timing models and constraints for the top
# (the three timing models and two mode SDCs in sessions side by side)
views() {
  make -j5 views BUILD="$BUILD" THREADS="$THREADS"
}

# Each timing model against the layout's own port timing at its corner
check_views() {
  make check-views BUILD="$BUILD" THREADS="$THREADS"
}

# Extraction, power and supply of the final layout in a sign-off run of their
# own, ahead of the full one, and the files of it that the planted faults of
# the IR check, the IR and EM report and the integration tables read, copied
# to build/supply. The faults check copies a sign-off output folder with its
# report.json alone, so in run 010 these faults found no supply files.
signoff_supply() {
  local from=build/signoff/supply to=build/supply
  signoff run signoff/burst_rx.toml --only parasitics,power,ir -j "$THREADS" --out "$from" &&
    rm -rf "$to" && mkdir -p "$to/activity" "$to/power" "$to/parasitics" &&
    cp -a "$from/report.json" "$from/ir" "$to/" &&
    cp -a "$from/activity/run.log" "$from/activity/run.log.cmd" "$to/activity/" &&
    cp -a "$from/power/instances.tsv" "$to/power/" &&
    cp -a "$from"/parasitics/*.spef "$to/parasitics/"
}

# Every check in both modes at both corners. A miss listed in signoff/pending
# leaves the verdict OPEN, which exits 0. RELEASE=1 makes it a release run,
# which compares the figures with runs/signoff.csv; RECORD=1 (not with
# RELEASE) writes that file.
signoff_run() {
  signoff run signoff/burst_rx.toml -j "$THREADS" --out "$report" ${RECORD:+--record} ${RELEASE:+--release}
}

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------

reset_xcheck() {
  OUT="$out/reset_xcheck" bash scripts/reset_xcheck.sh
}

scan_shift() {
  OUT="$out/scan_shift" bash scripts/scan_shift.sh "$BUILD/6_final.odb"
}

clocks() {
  CLOCKED="$BUILD/6_final.odb" SPEF_SLOW="$BUILD/6_final_slow.spef" SPEF_FAST="$BUILD/6_final_fast.spef" \
    openroad -no_init -exit scripts/check_clocks.tcl
}

utilization() {
  openroad -no_init -exit scripts/check_utilization.tcl
}

# Drop and current density at 1.25 times peak power, from the sign-off run's
# current and voltage files
ir_em() {
  python3 scripts/ir_em_check.py "$report/ir" --odb "$BUILD/6_final.odb"
}

# doc/ir_em.rst from the same files, naming the run given as RUN (e.g. RUN=008)
ir_em_report() {
  python3 scripts/ir_em_report.py "$report" --odb "$BUILD/6_final.odb" ${RUN:+--run "$RUN"}
}

no_topmetal2() {
  "${PYTHON_EXE:-/opt/eda/bin/python3}" scripts/check_topmetal2.py "$BUILD/6_final.gds"
}

# Four copies of the abstract under the chip's TopMetal2 grid, and the test's
# planted bad inputs
four_copies() {
  make four-copies BUILD="$BUILD"
}

# The clock and scan checks on their planted bad inputs
clock_faults() {
  bash tests/cases/clock_faults.sh "$BUILD/4_1_cts.odb"
}

scan_shift_faults() {
  bash tests/cases/scan_shift_fault.sh "$BUILD/3_2_detail_place.odb" "$BUILD/3_3_scan_chains.odb"
}

# Layout tables of the integration notes, from the final layout and the
# sign-off run's parasitics and supply files
integration_notes() {
  make integration-notes BUILD="$BUILD" SIGNOFF_REPORT="$report" THREADS="$THREADS" RUN_NAME="${RUN:+run $RUN}"
}

views_faults() {
  BUILD="$BUILD" bash tests/cases/views_faults.sh
}

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# Checks that read no sign-off output run beside the sign-off run, whose
# layout decks take most of its time. Their verdicts and counts come back
# through files; a group that leaves none counts as failed.
background_checks() {
  passed=0
  failed=0
  open=0
  summary=()
  step check_views check_views
  step reset_xcheck reset_xcheck
  step scan_shift scan_shift
  step clocks clocks
  step utilization utilization
  step no_topmetal2 no_topmetal2
  step four_copies four_copies
  step clock_faults clock_faults
  step scan_shift_faults scan_shift_faults
  step views_faults views_faults
  printf '%s\n' "${summary[@]}" > "$out/background.summary"
  echo "$passed $failed $open" > "$out/background.counts"
}

join_background() {
  wait "$1"
  if [ -f "$out/background.counts" ] && read -r p f o < "$out/background.counts"; then
    passed=$((passed + p))
    failed=$((failed + f))
    open=$((open + o))
    mapfile -t lines < "$out/background.summary"
    summary+=("${lines[@]}")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-24s FAIL %6s    left no verdict' background_checks '')")
  fi
}

step flow_to_gds flow_to_gds
step views views
rm -f "$out/background.counts" "$out/background.summary"
background_checks > "$out/background.log" 2>&1 &
background=$!
step signoff_supply signoff_supply
step signoff_run signoff_run
step ir_em ir_em
step ir_em_report ir_em_report
step integration_notes integration_notes
echo "=== background checks (log in $out/background.log)"
join_background "$background"
cat "$out/background.log"

finish
