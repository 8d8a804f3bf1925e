# ------------------------------------------------------------------------------
# four_copies_faults.py : the four-copies test on bad abstracts and grids
# ------------------------------------------------------------------------------
#
# python3 tests/cases/four_copies_faults.py [LEF], from the project root, runs
# scripts/four_copies.py on the clean abstract and on every bad input below,
# all written at run time under build/four_copies/faults. The test must pass
# the clean one and fail every other one with the line that names the fault.
#
# python3 tests/cases/four_copies_faults.py --plant CASE LEF rewrites LEF in
# place with one of the abstract faults, for the sign-off run's own faults.

import argparse
import os
import re
import shutil
import subprocess
import sys

WORK = "build/four_copies/faults"
GRID = "doc/chip_grid.toml"

PIN = re.compile(r"^[ \t]*PIN (VDD|VSS)\n.*?^[ \t]*END \1\n", re.M | re.S)
PORT = re.compile(r"^[ \t]*PORT\n.*?^[ \t]*END\n", re.M | re.S)
RECT = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)


class Unplanted(Exception):
    pass


def north_ports(text, net):
    """Spans of the net's tap ports on the north edge, west first"""
    size = SIZE.search(text)
    pin = next((match for match in PIN.finditer(text) if match.group(1) == net), None)
    if size is None or pin is None:
        raise Unplanted(f"no SIZE or no PIN {net} in the abstract")
    ports = []
    for port in PORT.finditer(pin.group(0)):
        rect = RECT.search(port.group(0))
        if rect and float(rect.group(2)) > float(size.group(2)) / 2:
            ports.append((float(rect.group(1)), pin.start() + port.start(), pin.start() + port.end()))
    if not ports:
        raise Unplanted(f"no {net} port on the north edge")
    return sorted(ports)


def off_grid(text):
    """The westmost north VSS tap (3W/10) moved 40 um into the block"""
    _, start, end = north_ports(text, "VSS")[0]

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        return f"RECT  {x1:g} {y1 - 40:g} {x2:g} {y2 - 40:g} ;"

    return text[:start] + RECT.sub(shift, text[start:end], count=1) + text[end:]


def swapped(text):
    """The north taps at W/10 (VDD) and 3W/10 (VSS) trade nets"""
    _, vdd_start, vdd_end = north_ports(text, "VDD")[0]
    _, vss_start, vss_end = north_ports(text, "VSS")[0]
    vdd_port = text[vdd_start:vdd_end]
    vss_port = text[vss_start:vss_end]
    pieces = sorted([(vdd_start, vdd_end, vss_port), (vss_start, vss_end, vdd_port)], reverse=True)
    for start, end, port in pieces:
        text = text[:start] + port + text[end:]
    return text


def garbled(text):
    """A tap coordinate that is not a number"""
    _, start, end = north_ports(text, "VDD")[0]
    port = text[start:end]
    rect = RECT.search(port)
    port = port[:rect.start(1)] + "3O7.07" + port[rect.end(1):]
    return text[:start] + port + text[end:]


ABSTRACT_FAULTS = {"off_grid": off_grid, "swapped": swapped, "garbled": garbled}


def grid_with(path, old, new):
    with open(GRID) as handle:
        text = handle.read()
    changed = re.sub(old, new, text, count=1, flags=re.M)
    if changed == text:
        raise Unplanted(f"'{old}' not found in {GRID}")
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def run_test(name, lef, grid=GRID):
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
    done = subprocess.run([python, "scripts/four_copies.py", "--lef", lef, "--grid", grid,
                           "--out", f"{WORK}/{name}"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = f"{WORK}/{name}.log"
    with open(log, "w") as handle:
        handle.write(done.stdout)
    return done.returncode, done.stdout.splitlines(), log


# ------------------------------------------------------------------------------
# Planting in place
# ------------------------------------------------------------------------------

arguments = argparse.ArgumentParser()
arguments.add_argument("lef", nargs="?", default="build/flow/views/burst_rx.lef")
arguments.add_argument("--plant", choices=sorted(ABSTRACT_FAULTS))
arguments = arguments.parse_args()

try:
    with open(arguments.lef) as handle:
        clean = handle.read()
    if arguments.plant:
        with open(arguments.lef, "w") as handle:
            handle.write(ABSTRACT_FAULTS[arguments.plant](clean))
        print(f"{arguments.plant} planted in {arguments.lef}")
        sys.exit(0)

    # ------------------------------------------------------------------------------
    # Bad inputs
    # ------------------------------------------------------------------------------

    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    for name, plant in ABSTRACT_FAULTS.items():
        with open(f"{WORK}/{name}.lef", "w") as handle:
            handle.write(plant(clean))
    close_rows = grid_with(f"{WORK}/close_rows.toml", r"^gap_y( *)= 40\.0", r"gap_y\1= 30.0")
    overlapping = grid_with(f"{WORK}/overlapping.toml", r"^pitch( *)= 26\.0", r"pitch\1= 18.0")
except (OSError, Unplanted) as error:
    print(f"ERROR: {error}")
    print("\nFOUR COPIES FAULTS FAIL: bad inputs cannot be written")
    sys.exit(1)

cases = [
    ("tap moved off the chip grid", "off_grid", f"{WORK}/off_grid.lef", GRID,
     [r"^taps joined to a TopMetal2 line +36 of 40 .*MISS$",
      r"^ +VSS tap at \(915\.220, 1990\.180\) to \(927\.220, 2006\.180\)$"]),
    ("two nets swapped", "swapped", f"{WORK}/swapped.lef", GRID,
     [r"^taps against the plan \(net, layer, centre\) +8 of 10 agree .*MISS$",
      r"^ +VSS tap centred at \(307\.070, 2038\.180\) is VDD in the plan$"]),
    ("rows of copies 2 um apart on TopMetal2", "close_rows", arguments.lef, close_rows,
     [r"^TM2\.bR space, wide lines over 50\.000 um +2\.000 um, 1 under .*MISS$",
      r"^TM2\.b +TopMetal2 space or notch +0 under .*pass$"]),
    ("pair lines overlapping", "overlapping", arguments.lef, overlapping,
     [r"^TopMetal2 shapes with exactly one net +0 of 4 .*MISS$",
      r"^lines joining taps of different nets +4 .*MISS$"]),
    ("tap coordinate not a number", "garbled", f"{WORK}/garbled.lef", GRID,
     [r"^ERROR: .*'3O7\.07' is not a number$"]),
    ("abstract missing", "absent", f"{WORK}/absent.lef", GRID,
     [r"^ERROR: .*absent\.lef"]),
]

failures = 0
status, output, log = run_test("clean", arguments.lef)
passed = status == 0 and output[-1:] == ["FOUR COPIES PASS"]
print(f"{'clean abstract':<44} {'passed' if passed else 'FAILED, see ' + log}")
failures += not passed

for label, name, lef, grid, patterns in cases:
    status, output, log = run_test(name, lef, grid)
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in output)]
    caught = status != 0 and any(line.startswith("FOUR COPIES FAIL") for line in output[-1:]) and not missing
    print(f"{label:<44} {'caught' if caught else 'MISSED, see ' + log}")
    for pattern in missing:
        print(f"    no line matches {pattern}")
    failures += not caught

if failures:
    print(f"\nFOUR COPIES FAULTS FAIL: {failures} of {len(cases) + 1}")
    sys.exit(1)
print(f"\nFOUR COPIES FAULTS PASS: clean abstract passes, {len(cases)} bad inputs fail")
