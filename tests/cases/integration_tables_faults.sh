#!/bin/bash
# ------------------------------------------------------------------------------
# integration_tables_faults.sh : integration tables on damaged inputs
# ------------------------------------------------------------------------------
#
# bash tests/cases/integration_tables_faults.sh, from the project root, after
# make signoff. Each fault damages one input of scripts/integration_tables.tcl
# in a copy, and the script must stop with the line that names it and leave
# the notes unwritten.

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
database=${ODB:-$build/6_final.odb}
signoff=${SIGNOFF:-build/signoff/burst_rx}
out=build/owncheck/faults/integration_tables
missed=0

rm -rf "$out"
mkdir -p "$out"

# A sign-off folder of links to the real files, so that one can be replaced
copy_signoff() {
  local target=$1
  mkdir -p "$target/ir" "$target/parasitics"
  ln -s "$(realpath "$signoff/report.json")" "$target/report.json"
  for file in "$signoff"/ir/*.csv "$signoff"/ir/*.log "$signoff"/parasitics/*.spef; do
    ln -s "$(realpath "$file")" "$target/${file#"$signoff"/}"
  done
}

# Runs the script with one fault and expects a failure with the given line
expect() {
  local name=$1
  local pattern=$2
  shift 2
  local log=$out/$name.log
  local notes=$out/$name.rst
  if env ODB="$database" SIGNOFF="$signoff" NOTES="$notes" RUN_NAME=fault "$@" \
      openroad -no_init -exit -threads 4 scripts/integration_tables.tcl > "$log" 2>&1; then
    echo "$name: MISSED, the script wrote its tables, see $log"
    missed=$((missed + 1))
  elif ! grep -q -E "$pattern" "$log"; then
    echo "$name: MISSED, no line matches '$pattern', see $log"
    missed=$((missed + 1))
  elif [ -e "$notes" ]; then
    echo "$name: MISSED, $notes was written"
    missed=$((missed + 1))
  else
    echo "$name: caught, $(grep -E "$pattern" "$log" | head -n 1)"
  fi
}

# ------------------------------------------------------------------------------
# Missing inputs
# ------------------------------------------------------------------------------

expect no_database '^ERROR: .*absent\.odb does not exist' ODB=$out/absent.odb

mkdir -p "$out/no_spef"
copy_signoff "$out/no_spef"
rm "$out/no_spef/parasitics/typ_1p20V_25C.spef"
expect no_spef '^ERROR: .*typ_1p20V_25C\.spef does not exist' SIGNOFF=$out/no_spef

# ------------------------------------------------------------------------------
# Unparsed values
# ------------------------------------------------------------------------------

sed 's/^width *= *20\.0 /width = wide /' doc/chip_grid.toml > "$out/word.toml"
expect grid_word "^ERROR: .*word\.toml line [0-9]+: not a number: 'wide'" CHIP_GRID=$out/word.toml

sed 's/^columns *= *2$/columns 2/' doc/chip_grid.toml > "$out/no_equals.toml"
expect grid_line '^ERROR: .*no_equals\.toml line [0-9]+: unparsed: columns 2' CHIP_GRID=$out/no_equals.toml

# A semicolon for a comma inside the array of pairs
sed 's/^\(  { y = *9\.000\),/\1;/' doc/chip_grid.toml > "$out/pair_semicolon.toml"
expect pair_semicolon '^ERROR: .*pair_semicolon\.toml line [0-9]+: unparsed in pairs: .y = +9\.000; lower' \
  CHIP_GRID=$out/pair_semicolon.toml

# One current in the middle of the file made unreadable
mkdir -p "$out/bad_current"
copy_signoff "$out/bad_current"
rm "$out/bad_current/ir/VSS.current.csv"
awk -F, 'BEGIN { OFS = "," } NR == 1000 { $7 = "1.5e-0x" } { print }' "$signoff/ir/VSS.current.csv" \
  > "$out/bad_current/ir/VSS.current.csv"
expect bad_current "^ERROR: .*VSS\.current\.csv line 1000: not a number: '1\.5e-0x'" SIGNOFF=$out/bad_current

# A voltage line cut short
mkdir -p "$out/short_voltage"
copy_signoff "$out/short_voltage"
rm "$out/short_voltage/ir/VDD.voltage.csv"
awk -F, 'BEGIN { OFS = "," } NR == 500 { NF = 5 } { print }' "$signoff/ir/VDD.voltage.csv" \
  > "$out/short_voltage/ir/VDD.voltage.csv"
expect short_voltage '^ERROR: .*VDD\.voltage\.csv line 500: 5 fields' SIGNOFF=$out/short_voltage

# ------------------------------------------------------------------------------
# Inputs that do not belong together
# ------------------------------------------------------------------------------

# Sign-off files of another layout
mkdir -p "$out/other_layout"
copy_signoff "$out/other_layout"
rm "$out/other_layout/report.json"
sed -E 's/("[^"]*6_final\.odb": *")[0-9a-f]{8}/\100000000/' "$signoff/report.json" > "$out/other_layout/report.json"
expect other_layout '^ERROR: the sign-off files in .* are of another database' SIGNOFF=$out/other_layout

# Grids that miss the taps or the kit's rules, found once the database is read
sed 's/^\(  { y = *\)9\.000,/\119.000,/' doc/chip_grid.toml > "$out/pair_off_row.toml"
expect pair_off_row '^ERROR: .*pair_off_row\.toml does not fit the taps .*no pair is centred on the row of taps at y = 9\.000 um' \
  CHIP_GRID=$out/pair_off_row.toml

sed 's/^pitch *= *26\.0 /pitch    = 30.0 /' doc/chip_grid.toml > "$out/wide_pitch.toml"
expect wide_pitch '^ERROR: .*wide_pitch\.toml does not fit the taps .*tap at \([0-9.]+, [0-9.]+\) gets 6 TopVia2 cuts from the lines of its net, 12 needed' \
  CHIP_GRID=$out/wide_pitch.toml

sed 's/^gap_y *= *40\.0$/gap_y   = 30.0/' doc/chip_grid.toml > "$out/close_rows.toml"
expect close_rows '^ERROR: .*close_rows\.toml does not fit the taps .*are 2\.00 um apart, TM2\.bR needs 5\.00 um' \
  CHIP_GRID=$out/close_rows.toml

if [ $missed -gt 0 ]; then
  echo "INTEGRATION TABLES FAULTS FAIL: $missed missed"
  exit 1
fi
echo "INTEGRATION TABLES FAULTS PASS"
