#!/bin/bash
# ------------------------------------------------------------------------------
# views_faults.sh : the Liberty model check on damaged models
# ------------------------------------------------------------------------------
#
# bash tests/cases/views_faults.sh, from the project root, after 'make views'.
# Each case is a copy of the slow model with one kind of damage, checked at
# the slow corner.

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
model=$build/views/burst_rx_slow.lib
out=build/owncheck/faults/views
rm -rf "$out"
mkdir -p "$out"
missed=0

if [ ! -f "$model" ]; then
  echo "$model does not exist: run make views first"
  exit 1
fi

# Writes the damaged copy of the model into $out/CASE/burst_rx_slow.lib
damage() {
  mkdir -p "$out/$1"
  python3 - "$model" "$out/$1/burst_rx_slow.lib" "$1" <<'PYTHON'
import re
import sys

source, target, case = sys.argv[1:]
text = open(source).read()

def pin_group(name):
    start = text.index('pin("%s") {' % name)
    return start, text.index('\n    }\n', start)

if case == "arcs":
    # s_axis_tdata[0] setup on a rising input 5 ps later, and the hold arc
    # of m_axis_tready gone
    start, end = pin_group("s_axis_tdata[0]")
    group = text[start:end]
    setup = group.index("timing_type : setup_rising;")
    value = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);')
    found = value.search(group, setup)
    moved = "%.5f" % (float(found.group(1)) + 0.005)
    group = group[:found.start(1)] + moved + group[found.end(1):]
    text = text[:start] + group + text[end:]

    start, end = pin_group("m_axis_tready")
    group = text[start:end]
    hold = group.index("timing_type : hold_rising;")
    first = group.rindex("timing() {", 0, hold)
    last = group.index("\n      }\n", hold) + len("\n      }\n")
    group = group[:first] + group[last:].lstrip(" ")
    text = text[:start] + group + text[end:]
elif case == "unparsed":
    # The area line as write_timing_model leaves it, without its semicolon
    text, count = re.subn(r"(\n\s*area : [0-9.]+);", r"\1 ", text)
    assert count == 1
open(target, "w").write(text)
PYTHON
}

run() {
  make --no-print-directory -s check-views BUILD="$build" THREADS=4 VIEW_CORNERS=slow \
    MODELS="$out/$1" CHECK_LOGS="$out/$1" > "$out/$1.log" 2>&1
}

verdict() {
  if [ "$2" = 1 ]; then
    echo "$1: caught"
  else
    echo "$1: MISSED, see $3"
    missed=$((missed + 1))
  fi
}

# One arc 5 ps off and one arc missing
damage arcs
run arcs
status=$?
caught=0
if [ $status -ne 0 ] &&
   grep -q -F '  {s_axis_tdata[0]} clk setup_rising rise: model ' "$out/arcs.log" &&
   grep -q -F '  m_axis_tready clk hold_rising rise: the layout has ' "$out/arcs.log" &&
   grep -q -F '  m_axis_tready clk hold_rising fall: the layout has ' "$out/arcs.log" &&
   grep -q '^MODEL slow FAIL: 3 arcs differ$' "$out/arcs.log"; then
  caught=1
fi
verdict "setup of s_axis_tdata[0] 5 ps late, hold of m_axis_tready left out" $caught "$out/arcs.log"

# A line that the check does not understand
damage unparsed
run unparsed
status=$?
caught=0
if [ $status -ne 0 ] && grep -q '^ERROR: .* line [0-9]* is not understood: area : ' "$out/unparsed.log"; then
  caught=1
fi
verdict "area attribute without its semicolon" $caught "$out/unparsed.log"

# A model that does not exist
mkdir -p "$out/absent"
run absent
status=$?
caught=0
if [ $status -ne 0 ] && grep -q '^ERROR: .*absent/burst_rx_slow.lib does not exist' "$out/absent.log"; then
  caught=1
fi
verdict "model missing" $caught "$out/absent.log"

if [ $missed -gt 0 ]; then
  echo "VIEW FAULTS FAIL: $missed missed"
  exit 1
fi
echo "VIEW FAULTS PASS"
