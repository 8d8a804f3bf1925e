#!/bin/bash
# ------------------------------------------------------------------------------
# scan_shift_fault.sh : scan shift check on broken and cut chains
# ------------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
unstitched=${1:-$build/3_2_detail_place.odb}
stitched=${2:-$build/3_3_scan_chains.odb}
out=build/scan_shift/faults
cut_chain=7
missed=0

rm -rf "$out"
mkdir -p "$out"

miss() {
  echo "MISS: $1"
  missed=$((missed + 1))
}

# ------------------------------------------------------------------------------
# Unstitched database
# ------------------------------------------------------------------------------

# Before stitching every scan input takes its own Q and scan_out is tied low,
# so the trace must find all 16 chains broken.
echo "=== unstitched: $unstitched"
if OUT=$out/unstitched scripts/scan_shift.sh "$unstitched" > "$out/unstitched.log" 2>&1; then
  miss "the check passed the unstitched database"
fi
grep '^FAULT:' "$out/unstitched.log" | head -n 4
broken=$(grep -c '^FAULT: chain [0-9]* is broken' "$out/unstitched.log")
echo "broken chains: $broken"
if [ "$broken" -ne 16 ]; then
  miss "the trace found $broken broken chains in the unstitched database, not 16"
fi
if ! grep -q '^SCAN SHIFT FAIL$' "$out/unstitched.log"; then
  miss "no SCAN SHIFT FAIL on the unstitched database"
fi

# ------------------------------------------------------------------------------
# Stitched database with one flip-flop cut from scan_en
# ------------------------------------------------------------------------------

# The chain stays intact in the trace, so only the simulation can see the cut.
# The flip-flop chosen has a D input apart from its scan input, so that it
# captures other data while the chain shifts.
cat > "$out/cut.tcl" <<EOF
set block [ord::get_db_block]
set chain $cut_chain
EOF
cat >> "$out/cut.tcl" <<'EOF'
set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
set position 0
set victim NULL
while {$victim eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    puts "ERROR: chain $chain ends at [$net getName] before a flip-flop fits"
    exit 1
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_sdfrbp_} [[$inst getMaster] getName]]} {
    incr position
    set scan [[$inst findITerm SCD] getNet]
    if {$position >= 100 && [[$inst findITerm D] getNet] ne $scan} {
      set victim $inst
    }
    set net $scan
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

set low [odb::dbNet_create $block scan_fault_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
[$tie findITerm L_LO] connect $low
set enable [$victim findITerm SCE]
$enable disconnect
$enable connect $low
puts "scan_en cut from [$victim getName], flip-flop $position of chain $chain from scan_out"
EOF

echo "=== cut chain $cut_chain: $stitched"
if DAMAGE=$out/cut.tcl OUT=$out/cut scripts/scan_shift.sh "$stitched" > "$out/cut.log" 2>&1; then
  miss "the check passed a netlist with a flip-flop cut from scan_en"
fi
grep -h '^scan_en cut from' "$out/cut/write_netlist.log" 2>/dev/null || miss "the cut was not made"
if grep -q '^FAULT:' "$out/cut.log"; then
  grep '^FAULT:' "$out/cut.log" | head -n 4
  miss "the trace found faults in the cut netlist, so the simulation is not what failed"
fi
if ! grep -q '^SCAN SHIFT FAIL$' "$out/cut.log"; then
  miss "no SCAN SHIFT FAIL on the cut netlist"
fi

# Result lines of the bench: chain, clock, length, compared, mismatches, reset mismatches
results=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /clk$/ && NF == 6' "$out/cut/simulation.log" 2>/dev/null)
echo "$results" | awk -v chain=$cut_chain '$1 == chain'
if [ "$(echo "$results" | awk 'NF == 6' | wc -l)" -ne 16 ]; then
  miss "the bench did not report all 16 chains"
fi
if ! echo "$results" | awk -v chain=$cut_chain '$1 == chain && $5 > 0 { found = 1 } END { exit !found }'; then
  miss "chain $cut_chain shows no mismatch"
fi
others=$(echo "$results" | awk -v chain=$cut_chain '$1 != chain && ($5 > 0 || $6 > 0)' | wc -l)
if [ "$others" -ne 0 ]; then
  miss "$others chains besides chain $cut_chain show mismatches"
fi

echo
if [ "$missed" -ne 0 ]; then
  echo "scan shift faults: $missed missed"
  exit 1
fi
echo "scan shift faults: every fault found"
