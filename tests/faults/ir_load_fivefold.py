# ------------------------------------------------------------------------------
# ir_load_fivefold.py : supply files of a load five times heavier
# ------------------------------------------------------------------------------
#
# python3 tests/faults/ir_load_fivefold.py [FOLDER], from the root of a copy of
# the project. FOLDER is the sign-off run's ir/ folder, by default
# build/signoff/burst_rx/ir.
#
# The grid is linear, so a load five times heavier multiplies every drop and
# every current by five. At release 1.2's 62 mW three times was not enough
# to pass the 24 mV limit at 1.25 x (run 019). Each file is written next to the original and then renamed
# over it, so that a linked file is replaced and its target never written.

import os
import sys

SUPPLY_VOLTS = 1.2
FACTOR = 5.0

folder = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/burst_rx/ir"


def rewrite(path, change):
    temporary = path + ".fault"
    with open(path) as source, open(temporary, "w") as target:
        target.write(source.readline())
        for line in source:
            fields = line.rstrip("\n").split(",")
            fields[-1] = change(float(fields[-1]))
            target.write(",".join(fields) + "\n")
    os.replace(temporary, path)
    print(f"{path}: load scaled by {FACTOR:g}")


rewrite(os.path.join(folder, "VDD.voltage.csv"), lambda volts: f"{SUPPLY_VOLTS - FACTOR * (SUPPLY_VOLTS - volts):.6f}")
rewrite(os.path.join(folder, "VSS.voltage.csv"), lambda volts: f"{FACTOR * volts:.6f}")
for net in ("VDD", "VSS"):
    rewrite(os.path.join(folder, f"{net}.current.csv"), lambda amps: f"{FACTOR * amps:.4g}")
