# ------------------------------------------------------------------------------
# topmetal2_faults.py : small GDS files for the TopMetal2 check
# ------------------------------------------------------------------------------
#
# $PYTHON_EXE tests/cases/topmetal2_faults.py [WORK], from the project root.
#
# The files are written at run time. The check must pass the clean one and
# fail every other one.

import os
import shutil
import subprocess
import sys

import klayout.db as db

work = sys.argv[1] if len(sys.argv) > 1 else "build/owncheck/faults/topmetal2"
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)

# IHP SG13G2 GDS numbers
METAL1 = (8, 0)
METAL5 = (67, 0)
TOP_METAL1 = (126, 0)
TOP_METAL2 = 134


def block(path, extra=None):
    """A top cell with supply straps and two placed copies of a leaf cell"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    leaf = layout.create_cell("leaf")
    leaf.shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 4800, 440))
    top.shapes(layout.layer(*METAL5)).insert(db.Box(0, 10000, 200000, 15000))
    top.shapes(layout.layer(*TOP_METAL1)).insert(db.Box(20000, 0, 36000, 200000))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Point(50000, 50000))))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Trans.M0, db.Point(90000, 80000))))
    if extra:
        extra(layout, top, leaf)
    layout.write(path)


def drawn_rectangle(layout, top, leaf):
    top.shapes(layout.layer(TOP_METAL2, 0)).insert(db.Box(100000, 100000, 110000, 101000))


def pin_in_leaf(layout, top, leaf):
    leaf.shapes(layout.layer(TOP_METAL2, 2)).insert(db.Box(0, 0, 2000, 2000))


def text_label(layout, top, leaf):
    top.shapes(layout.layer(TOP_METAL2, 25)).insert(db.Text("VDD", db.Trans(db.Point(120000, 120000))))


def unplaced_cell(layout, top, leaf):
    spare = layout.create_cell("spare")
    spare.shapes(layout.layer(TOP_METAL2, 0)).insert(db.Box(0, 0, 5000, 5000))


block(f"{work}/clean.gds")
cases = [
    ("TopMetal2 rectangle in the top cell", "drawn.gds", drawn_rectangle, "TopMetal2.drawing"),
    ("TopMetal2 pin in a placed cell", "pin.gds", pin_in_leaf, "TopMetal2.pin"),
    ("TopMetal2 text", "text.gds", text_label, "TopMetal2.text"),
    ("TopMetal2 in a cell never placed", "unplaced.gds", unplaced_cell, "TopMetal2.drawing"),
]
for _, name, extra, _ in cases:
    block(f"{work}/{name}", extra)


def run_check(path):
    done = subprocess.run([sys.executable, "scripts/check_topmetal2.py", path],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{path}.log", "w") as handle:
        handle.write(done.stdout)
    return done.returncode, done.stdout.splitlines()


failures = 0
status, output = run_check(f"{work}/clean.gds")
clean = status == 0 and output[-1] == "TOPMETAL2 CHECK PASS"
print(f"{'clean GDS':<40} {'passed' if clean else 'FAILED, see ' + work + '/clean.gds.log'}")
failures += not clean

for label, name, _, purpose in cases:
    status, output = run_check(f"{work}/{name}")
    caught = status != 0 and output[-1].startswith("TOPMETAL2 CHECK FAIL") \
        and any(line.startswith(purpose) and line.endswith("MISS") for line in output)
    print(f"{label:<40} {'caught' if caught else 'MISSED, see ' + work + '/' + name + '.log'}")
    failures += not caught

status, output = run_check(f"{work}/absent.gds")
caught = status != 0 and any(line.startswith("ERROR:") for line in output)
print(f"{'GDS file missing':<40} {'caught' if caught else 'MISSED, see ' + work + '/absent.gds.log'}")
failures += not caught

if failures:
    print(f"\nTOPMETAL2 FAULTS FAIL: {failures} of {len(cases) + 2}")
    sys.exit(1)
print(f"\nTOPMETAL2 FAULTS PASS: clean GDS passes, {len(cases) + 1} bad inputs fail")
