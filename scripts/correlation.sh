#!/bin/bash
# ------------------------------------------------------------------------------
# correlation.sh : run 007 paths on estimated and extracted parasitics
# ------------------------------------------------------------------------------
#
# bash scripts/correlation.sh [case ...], from the project root. Without
# arguments every case runs, one OpenROAD session at a time.

set -euo pipefail
cd "$(dirname "$0")/.."

export RUN_BUILD=${RUN_BUILD:-/var/cache/burst_rx/run7/build}
export OUT=${OUT:-build/correlation}
flow=$RUN_BUILD/flow
signoff_spef=$RUN_BUILD/signoff/burst_rx/parasitics/slow_1p08V_125C.spef
reference=$OUT/reference.tsv
path_nets=$OUT/path_nets.txt
rc_file=scripts/correlation_rc.tcl
mkdir -p "$OUT"

# One case: its name, then its settings
timing() {
  local label=$1
  shift
  echo "=== $label"
  if ! env LABEL="$label" "$@" openroad -no_init -exit -threads 4 scripts/timing_correlation.tcl \
      > "$OUT/$label.log" 2>&1; then
    tail -n 20 "$OUT/$label.log"
    echo "case $label failed"
    exit 1
  fi
  grep -E "^(worst_|failing_setup|unannotated)" "$OUT/$label/summary.tsv"
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

case_signoff_spef() {
  timing signoff_spef DATABASE=$flow/6_final.odb PARASITICS=spef SPEF=$signoff_spef
  python3 scripts/correlation_paths.py reference "$OUT/signoff_spef" > "$reference"
  python3 scripts/correlation_paths.py nets "$OUT/signoff_spef" > "$path_nets"
}

# Cut resistances as in the technology LEF and capacitance scaled to the slow
# corner, as the sign-off extraction does
case_signoff_extract() {
  timing signoff_extract DATABASE=$flow/6_final.odb PARASITICS=extract CAP_SCALE=1.12 REFERENCE=$reference
}

# The final stage's own timing: its SPEF unscaled at both corners, test ports free
case_flow_spef() {
  timing flow_spef DATABASE=$flow/6_final.odb PARASITICS=spef SPEF=$flow/6_final.spef \
    CORNERS="slow fast" FREE_TEST_PORTS=1 REFERENCE=$reference
}

case_flow_spef_held() {
  timing flow_spef_held DATABASE=$flow/6_final.odb PARASITICS=spef SPEF=$flow/6_final.spef \
    REFERENCE=$reference
}

case_placement_final() {
  timing placement_final DATABASE=$flow/6_final.odb PARASITICS=placement REFERENCE=$reference
}

case_global_route_final() {
  timing global_route_final DATABASE=$flow/6_final.odb PARASITICS=global_route REFERENCE=$reference
}

case_placement_cts() {
  timing placement_cts DATABASE=$flow/4_2_cts_repair.odb PARASITICS=placement REFERENCE=$reference
}

case_global_route_repair() {
  timing global_route_repair DATABASE=$flow/5_0_route_repair.odb PARASITICS=global_route REFERENCE=$reference
}

# The global route stage's own figure, test ports free
case_global_route_stage() {
  timing global_route_stage DATABASE=$flow/5_0_route_repair.odb PARASITICS=global_route \
    CORNERS="slow fast" FREE_TEST_PORTS=1
}

# The detailed route's own extraction, which the ECO stage repairs on: as that
# stage read it, then scaled to the slow corner, on the netlist of the global
# route estimates
case_detail_route_spef() {
  timing detail_route_spef DATABASE=$flow/5_2_detail_route.odb PARASITICS=spef \
    SPEF=$flow/5_2_detail_route.spef CORNERS="slow fast" FREE_TEST_PORTS=1
}

case_detail_route_scaled() {
  timing detail_route_scaled DATABASE=$flow/5_2_detail_route.odb PARASITICS=spef \
    SPEF=$flow/5_2_detail_route.spef CAP_SCALE=1.12 REFERENCE=$reference
}

# Every technology via at ten times its resistance: the SPEF changes only if
# extraction takes via resistance from the vias rather than the cut layers
case_via_trial() {
  timing via_trial DATABASE=$flow/6_final.odb PARASITICS=extract VIA_SCALE=10 ENDPOINTS=1
  if cmp -s <(tail -n +4 "$OUT/via_trial/extracted.spef") <(tail -n +4 "$OUT/signoff_extract/extracted.spef"); then
    echo "via trial: SPEF unchanged by via resistance"
  else
    echo "via trial: SPEF changed by via resistance"
  fi
}

# The estimates again with the layer and via values fitted to the extraction
case_placement_final_rc() {
  timing placement_final_rc DATABASE=$flow/6_final.odb PARASITICS=placement RC_FILE=$rc_file \
    REFERENCE=$reference
}

case_global_route_final_rc() {
  timing global_route_final_rc DATABASE=$flow/6_final.odb PARASITICS=global_route RC_FILE=$rc_file \
    NETS_FILE=$path_nets REFERENCE=$reference
}

case_placement_cts_rc() {
  timing placement_cts_rc DATABASE=$flow/4_2_cts_repair.odb PARASITICS=placement RC_FILE=$rc_file \
    REFERENCE=$reference
}

case_global_route_repair_rc() {
  timing global_route_repair_rc DATABASE=$flow/5_0_route_repair.odb PARASITICS=global_route \
    RC_FILE=$rc_file NETS_FILE=$path_nets REFERENCE=$reference
}

# Layer capacitance alone, then via resistance alone
case_global_route_repair_cap() {
  timing global_route_repair_cap DATABASE=$flow/5_0_route_repair.odb PARASITICS=global_route \
    RC_FILE=$rc_file RC_PART=cap REFERENCE=$reference
}

case_global_route_repair_via() {
  timing global_route_repair_via DATABASE=$flow/5_0_route_repair.odb PARASITICS=global_route \
    RC_FILE=$rc_file RC_PART=via REFERENCE=$reference
}

case_shift() {
  timing shift DATABASE=$flow/6_final.odb PARASITICS=spef SPEF=$signoff_spef MODE=shift \
    ROLES=recovery ENDPOINTS=10
}

cases=${*:-signoff_spef signoff_extract flow_spef placement_final global_route_final placement_cts
  global_route_repair flow_spef_held global_route_stage detail_route_spef detail_route_scaled
  via_trial shift placement_final_rc global_route_final_rc placement_cts_rc global_route_repair_rc
  global_route_repair_cap global_route_repair_via}
for name in $cases; do
  "case_$name"
done
