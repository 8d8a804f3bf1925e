#!/bin/bash
# ------------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset simulation in Icarus
# ------------------------------------------------------------------------------

set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

rtl_dir=${RTL_DIR:-rtl}
out=${OUT:-build/reset_xcheck}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

mkdir -p "$out"
rm -rf "$out/rtl" "$out/reset_xcheck.vvp" "$out/compile.log" "$out/run.log"
mkdir -p "$out/rtl"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || exit 1
if [ "${#files[@]}" -eq 0 ]; then
  echo "no RTL files in design.json"
  exit 1
fi

sources=()
for file in "${files[@]}"; do
  name=$(basename "$file")
  if [ ! -f "$rtl_dir/$name" ]; then
    echo "missing $rtl_dir/$name"
    exit 1
  fi
  cp "$rtl_dir/$name" "$out/rtl/$name"
  sources+=("$out/rtl/$name")
done

# Icarus 13 rejects a conditional between two enum labels assigned to an enum
# variable, which the standard allows. The copy gets an explicit cast of the
# same value.
sed -i -E 's/(state +<= *)([a-z_]+ \? [A-Z_]+ : [A-Z_]+);/\1state_t'"'"'(\2);/' "$out/rtl/copy_combiner.sv"

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

start=$SECONDS

# FUNCTIONAL selects the SRAM models without timing checks
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$out/reset_xcheck.vvp" \
  "${sources[@]}" \
  -l "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -l "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  -l "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$cell_models/sg13g2_stdcell.v" \
  -l "$cell_models/sg13g2_udp.v" \
  tb/reset_xcheck_tb.sv > "$out/compile.log" 2>&1
status=$?
grep -v -E 'sorry: (ifnone with an edge-sensitive path|constant selects in always_\* processes)' "$out/compile.log"
if [ "$status" -ne 0 ] || [ ! -f "$out/reset_xcheck.vvp" ]; then
  echo "compile failed, see $out/compile.log"
  exit 1
fi

vvp -n "$out/reset_xcheck.vvp" "$@" 2>&1 | tee "$out/run.log"
status=$?
echo "run time $((SECONDS - start)) s"

if [ "$status" -ne 0 ]; then
  echo "simulation exited with status $status"
  exit 1
fi
if ! grep -q '^RESET XCHECK PASS$' "$out/run.log" || grep -q 'RESET XCHECK FAIL' "$out/run.log"; then
  echo "no RESET XCHECK PASS line"
  exit 1
fi
