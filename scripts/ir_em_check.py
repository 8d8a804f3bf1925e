#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_em_check.py : supply drop and current density at 1.25 x peak
# ------------------------------------------------------------------------------
#
# python3 scripts/ir_em_check.py FOLDER [--odb DATABASE] [--work FOLDER]
#
# FOLDER is the --out folder of a sign-off run (or its ir/ folder), and
# DATABASE the layout that the run solved, by default files.odb of
# signoff/burst_rx.toml.
#
# The sign-off run solves the grid at the power of the peak workload, the
# testbench's sustained run (test=workload), which the specification takes as
# peak power. The grid is linear and fed from fixed voltages at the taps, so
# every drop and every current grows in proportion to the load. Both are
# multiplied by 1.25 here to give the figures at 1.25 times peak power.

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

SUPPLY_VOLTS = 1.2
SCALE = 1.25
DROP_LIMIT_V = 0.02 * SUPPLY_VOLTS
DENSITY_SHARE = 0.70
RAILS = ("VDD", "VSS")
ESTIMATED_PEAK_MW = 110.0

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

NODE = re.compile(r"^(\w*?Node)_(\w+)_(-?\d+)_(-?\d+)$")
BIN_UM = 20.0


class Unreadable(Exception):
    pass


misses = 0


def result(name, value, target, ok):
    global misses
    print(f"{name:<36} {value:<18} {target:<18} {'pass' if ok else 'MISS'}")
    if not ok:
        misses += 1


def figure(name, value):
    print(f"{name:<36} {value}")


def fail(message):
    print(f"ERROR: {message}")
    print("\nIR AND CURRENT DENSITY CHECK FAIL: input cannot be read")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--odb")
parser.add_argument("--work", default="build/owncheck/ir_em")
parser.add_argument("--config", default="signoff/burst_rx.toml")
arguments = parser.parse_args()

folder = arguments.folder
if os.path.isdir(os.path.join(folder, "ir")):
    folder = os.path.join(folder, "ir")

database = arguments.odb
if database is None:
    try:
        with open(arguments.config, "rb") as handle:
            database = tomllib.load(handle)["files"]["odb"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no database given and none read from {arguments.config}: {error}")

for path in [database] + [os.path.join(folder, f"{net}.{kind}.csv") for net in RAILS for kind in ("current", "voltage")]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and in
# mA per cut on a cut layer
kit_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
layer_order = []
layer_types = {}
dc_limits = {}
try:
    with open(kit_lef) as lef:
        layer = None
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and words[1] not in layer_types:
                layer = words[1]
                layer_order.append(layer)
                layer_types[layer] = None
            elif layer and len(words) >= 2 and words[0] == "TYPE":
                layer_types[layer] = words[1]
            elif layer and len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                dc_limits[layer] = float(words[2])
            elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                layer = None
except (OSError, ValueError) as error:
    fail(f"technology LEF {kit_lef}: {error}")

cut_between = {}
for index, name in enumerate(layer_order):
    if layer_types[name] != "CUT":
        continue
    below = [l for l in layer_order[:index] if layer_types[l] == "ROUTING"]
    above = [l for l in layer_order[index + 1:] if layer_types[l] == "ROUTING"]
    if below and above:
        cut_between[frozenset((below[-1], above[0]))] = name

# ------------------------------------------------------------------------------
# Grid of the layout
# ------------------------------------------------------------------------------

# The current file names each resistor by its two nodes only. The database
# gives the grid's own shapes, wires and the metal of its vias, which give
# the width under each wire resistor. Resistors outside them lie in the
# supply pins of cells and macros, which are their libraries' own.
#
# Each via resistor stands for a group of cuts. The same network written from
# the database gives its resistance, and one cut's resistance over it is the
# number of cuts. write_pg_spice stops at the current sinks (map::at) unless
# the grid was solved first, once every resistor is written, so its error is
# caught and the '* Sinks' line after the resistors is required instead.
work = arguments.work
os.makedirs(work, exist_ok=True)
script = os.path.join(work, "grid.tcl")
with open(script, "w") as handle:
    handle.write(f"""read_db {{{database}}}
set work {{{work}}}
set block [ord::get_db_block]

set handle [open $work/layers.txt w]
puts $handle "units [$block getDbUnitsPerMicron]"
foreach layer [[ord::get_db_tech] getLayers] {{
  if {{[$layer getType] in {{ROUTING CUT}}}} {{
    puts $handle "[$layer getName] [$layer getType] [$layer getResistance]"
  }}
}}
close $handle

set handle [open $work/shapes.txt w]
foreach net {{{' '.join(RAILS)}}} {{
  foreach swire [[$block findNet $net] getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia]}} {{
        puts $handle "$net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }}
      set via [$box getBlockVia]
      if {{$via eq "NULL"}} {{
        set via [$box getTechVia]
      }}
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {{
        if {{[[$shape getTechLayer] getType] eq "ROUTING"}} {{
          puts $handle "$net [[$shape getTechLayer] getName] [expr {{$x + [$shape xMin]}}] [expr {{$y + [$shape yMin]}}] [expr {{$x + [$shape xMax]}}] [expr {{$y + [$shape yMax]}}]"
        }}
      }}
    }}
  }}
}}
close $handle

foreach net {{{' '.join(RAILS)}}} {{
  file delete $work/$net.sp
  catch {{write_pg_spice -net $net $work/$net.sp}}
}}
""")
run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(work, "grid.log"), "w") as handle:
    handle.write(run.stdout)
if run.returncode != 0:
    fail(f"openroad failed on {database}, see {work}/grid.log")

units = None
resistance = {}
try:
    with open(os.path.join(work, "layers.txt")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "units":
                units = int(words[1])
            else:
                resistance[words[0]] = float(words[2])
except (OSError, IndexError, ValueError) as error:
    fail(f"layers of {database}: {error}")
if not units:
    fail(f"no database units in {work}/layers.txt")

bin_size = BIN_UM * units
shapes = defaultdict(list)
try:
    with open(os.path.join(work, "shapes.txt")) as handle:
        for line in handle:
            net, layer, *corners = line.split()
            x1, y1, x2, y2 = (int(value) for value in corners)
            width = min(x2 - x1, y2 - y1) / units
            for i in range(int(x1 // bin_size), int(x2 // bin_size) + 1):
                for j in range(int(y1 // bin_size), int(y2 // bin_size) + 1):
                    shapes[(net, layer, i, j)].append((x1, y1, x2, y2, width))
except (OSError, ValueError) as error:
    fail(f"grid shapes of {database}: {error}")
if not shapes:
    fail(f"{database} has no special wires on {' or '.join(RAILS)}")


def grid_width(net, layer, x, y):
    """Widest grid shape at a point, by its narrow side, or None off the grid"""
    widest = None
    for x1, y1, x2, y2, width in shapes.get((net, layer, int(x // bin_size), int(y // bin_size)), ()):
        if x1 <= x <= x2 and y1 <= y <= y2 and (widest is None or width > widest):
            widest = width
    return widest


def via_resistors(path):
    found = {}
    complete = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("R"):
                    words = line.split()
                    first = NODE.match(words[1])
                    second = NODE.match(words[2])
                    if not first or not second or not words[3].startswith("R="):
                        raise Unreadable(f"{path}: unparsed resistor: {line.strip()}")
                    if first.group(2) != second.group(2):
                        found[(first.group(2), int(first.group(3)), int(first.group(4)),
                               second.group(2), int(second.group(3)), int(second.group(4)))] = float(words[3][2:])
                elif line.startswith("* Sinks"):
                    complete = True
                    break
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not complete or not found:
        raise Unreadable(f"{path} holds no complete resistor network")
    return found


# ------------------------------------------------------------------------------
# Csv files
# ------------------------------------------------------------------------------

def rows(path, columns):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != columns:
            raise Unreadable(f"{path}: columns {header}, expected {columns}")
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split(",")
            if len(fields) != len(columns):
                raise Unreadable(f"{path} line {line}: {len(fields)} fields: {text.strip()}")
            yield line, fields


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path} line {line}: not a number: {text}")
    if not math.isfinite(value):
        raise Unreadable(f"{path} line {line}: not a finite number: {text}")
    return value


# ------------------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------------------

print(f"Supply files {folder}, layout {database}")
power_mw = None
report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
if os.path.isfile(report):
    try:
        with open(report) as handle:
            power_mw = json.load(handle).get("figures", {}).get("power_mw")
    except (OSError, json.JSONDecodeError):
        power_mw = None
figure("workload power of the sign-off run", f"{power_mw:.1f} mW" if power_mw is not None else "not in report.json")
figure("estimated peak power", f"{ESTIMATED_PEAK_MW:.0f} mW")
figure("scale on drop and current", f"{SCALE:.2f}")

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

print(f"\nStatic drop at 1.25 x peak power, limit 2% of {SUPPLY_VOLTS} V")
try:
    for net in RAILS:
        path = os.path.join(folder, f"{net}.voltage.csv")
        worst = None
        count = 0
        outside = 0
        for line, fields in rows(path, VOLTAGE_COLUMNS):
            volts = number(fields[5], path, line)
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            count += 1
            if drop < -1e-6:
                outside += 1
            if worst is None or drop > worst[0]:
                worst = (drop, f"{fields[0]}/{fields[1]} {fields[2]} ({fields[3]}, {fields[4]})")
        if count == 0:
            raise Unreadable(f"{path} holds no pins")
        result(f"pins beyond the supply, {net}", f"{outside} of {count}", "0", outside == 0)
        scaled = SCALE * worst[0]
        result(f"worst drop, {net}", f"{1e3 * scaled:.2f} mV", f"at most {1e3 * DROP_LIMIT_V:.0f} mV",
               scaled <= DROP_LIMIT_V)
        print(f"    at {worst[1]}, {1e3 * worst[0]:.2f} mV at the workload's power")
except Unreadable as error:
    fail(str(error))

# ------------------------------------------------------------------------------
# Current density
# ------------------------------------------------------------------------------

worst = {}
in_pins = Counter()
unmatched = []
try:
    for net in RAILS:
        vias = via_resistors(os.path.join(work, f"{net}.sp"))
        path = os.path.join(folder, f"{net}.current.csv")
        count = 0
        for line, fields in rows(path, CURRENT_COLUMNS):
            count += 1
            first = fields[0]
            second = fields[3]
            x1, y1, x2, y2 = (number(fields[i], path, line) for i in (1, 2, 4, 5))
            amps = SCALE * abs(number(fields[6], path, line))
            where = f"{net} {first} ({x1:.2f}, {y1:.2f}) to {second} ({x2:.2f}, {y2:.2f})"
            if first == second:
                width = grid_width(net, first, (x1 + x2) / 2.0 * units, (y1 + y2) / 2.0 * units)
                if width is None:
                    in_pins[first] += 1
                    continue
                value = 1e3 * amps / width
                detail = f"{1e3 * amps:.3f} mA over {width:.2f} um"
                layer = first
            else:
                layer = cut_between.get(frozenset((first, second)))
                key = (first, round(x1 * units), round(y1 * units), second, round(x2 * units), round(y2 * units))
                ohms = vias.get(key, vias.get(key[3:] + key[:3]))
                if layer is None or ohms is None or resistance.get(layer, 0.0) <= 0.0:
                    unmatched.append(where)
                    continue
                cuts = resistance[layer] / ohms
                value = 1e3 * amps / cuts
                detail = f"{1e3 * amps:.3f} mA over {cuts:.0f} cuts"
            if layer not in worst or value > worst[layer][0]:
                worst[layer] = (value, where, detail)
        if count == 0:
            raise Unreadable(f"{path} holds no resistors")
        del vias
except Unreadable as error:
    fail(str(error))

print("\nCurrent density at 1.25 x peak power, limit 70% of the LEF's DCCURRENTDENSITY")
for layer in [name for name in layer_order if name in worst]:
    value, where, detail = worst[layer]
    unit = "mA/um" if layer_types[layer] == "ROUTING" else "mA per cut"
    limit = dc_limits.get(layer)
    if limit is None:
        result(f"{layer} ({unit})", f"{value:.4f}", "no LEF limit", False)
    else:
        result(f"{layer} ({unit})", f"{value:.4f}", f"at most {DENSITY_SHARE * limit:.3f}",
               value <= DENSITY_SHARE * limit)
    print(f"    at {where}, {detail}")

result("via resistors not in the layout", str(len(unmatched)), "0", not unmatched)
for where in unmatched[:10]:
    print(f"    {where}")
figure("wire resistors in cell and macro pins", ", ".join(f"{layer} {in_pins[layer]}" for layer in layer_order
                                                           if layer in in_pins) or "none")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if misses:
    print(f"\nIR AND CURRENT DENSITY CHECK FAIL: {misses} misses")
    sys.exit(1)
print("\nIR AND CURRENT DENSITY CHECK PASS")
