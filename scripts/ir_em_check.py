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
#
# scripts/ir_em_report.py imports the measurements below.

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from dataclasses import dataclass

SUPPLY_VOLTS = 1.2
SCALE = 1.25
DROP_LIMIT_V = 0.02 * SUPPLY_VOLTS
DENSITY_SHARE = 0.70
RAILS = ("VDD", "VSS")
ESTIMATED_PEAK_MW = 110.0

# The LEF that the flow built the layout with
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

NODE = re.compile(r"^(\w*?Node)_(\w+)_(-?\d+)_(-?\d+)$")
BIN_UM = 20.0


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

@dataclass
class Technology:
    path: str
    order: list
    types: dict
    limits: dict
    cut_between: dict


# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and in
# mA per cut on a cut layer
def read_technology(path=TECH_LEF):
    order = []
    types = {}
    limits = {}
    try:
        with open(path) as lef:
            layer = None
            for line in lef:
                words = line.split("#")[0].split()
                if len(words) == 2 and words[0] == "LAYER" and words[1] not in types:
                    layer = words[1]
                    order.append(layer)
                    types[layer] = None
                elif layer and len(words) >= 2 and words[0] == "TYPE":
                    types[layer] = words[1]
                elif layer and len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                    limits[layer] = float(words[2])
                elif len(words) == 2 and words[0] == "END" and words[1] == layer:
                    layer = None
    except (OSError, ValueError) as error:
        raise Unreadable(f"technology LEF {path}: {error}")

    cut_between = {}
    for index, name in enumerate(order):
        if types[name] != "CUT":
            continue
        below = [other for other in order[:index] if types[other] == "ROUTING"]
        above = [other for other in order[index + 1:] if types[other] == "ROUTING"]
        if below and above:
            cut_between[frozenset((below[-1], above[0]))] = name
    return Technology(path, order, types, limits, cut_between)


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
GRID_SCRIPT = """read_db {{{database}}}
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
foreach net {{{rails}}} {{
  foreach swire [[$block findNet $net] getSWires] {{
    foreach box [$swire getWires] {{
      if {{![$box isVia]}} {{
        puts $handle "$net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire"
        continue
      }}
      set via [$box getBlockVia]
      if {{$via eq "NULL"}} {{
        set via [$box getTechVia]
      }}
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {{
        if {{[[$shape getTechLayer] getType] eq "ROUTING"}} {{
          puts $handle "$net [[$shape getTechLayer] getName] [expr {{$x + [$shape xMin]}}] [expr {{$y + [$shape yMin]}}] [expr {{$x + [$shape xMax]}}] [expr {{$y + [$shape yMax]}}] via"
        }}
      }}
    }}
  }}
}}
close $handle

foreach net {{{rails}}} {{
  file delete $work/$net.sp
  catch {{write_pg_spice -net $net $work/$net.sp}}
}}
"""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spice_complete(path):
    try:
        with open(path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(path) - 4096))
            return b"* Sinks" in handle.read()
    except OSError:
        return False


class Grid:
    """Supply shapes and via cut groups of one layout"""

    def __init__(self, database, work, database_digest=None):
        self.database = database
        self.work = work
        self.reused = False
        os.makedirs(work, exist_ok=True)
        script = GRID_SCRIPT.format(database=database, work=work, rails=" ".join(RAILS))

        # The extraction takes minutes, so a second check on the same
        # database (same digest and script) reads the files of the first.
        if database_digest is None:
            database_digest = digest(database)
        key = hashlib.sha256((database_digest + script).encode()).hexdigest()
        key_path = os.path.join(work, "grid.key")
        try:
            with open(key_path) as handle:
                self.reused = handle.read().strip() == key
        except OSError:
            self.reused = False
        self.reused = self.reused and all(spice_complete(os.path.join(work, f"{net}.sp")) for net in RAILS)

        if not self.reused:
            if os.path.exists(key_path):
                os.remove(key_path)
            path = os.path.join(work, "grid.tcl")
            with open(path, "w") as handle:
                handle.write(script)
            run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", path],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(os.path.join(work, "grid.log"), "w") as handle:
                handle.write(run.stdout)
            if run.returncode != 0:
                raise Unreadable(f"openroad failed on {database}, see {work}/grid.log")

        self.units = None
        self.resistance = {}
        try:
            with open(os.path.join(work, "layers.txt")) as handle:
                for line in handle:
                    words = line.split()
                    if words[0] == "units":
                        self.units = int(words[1])
                    else:
                        self.resistance[words[0]] = float(words[2])
        except (OSError, IndexError, ValueError) as error:
            raise Unreadable(f"layers of {database}: {error}")
        if not self.units:
            raise Unreadable(f"no database units in {work}/layers.txt")

        self.bin_size = BIN_UM * self.units
        self.shapes = defaultdict(list)
        self.wire_layers = Counter()
        self.via_layers = Counter()
        try:
            with open(os.path.join(work, "shapes.txt")) as handle:
                for line in handle:
                    net, layer, *corners, origin = line.split()
                    x1, y1, x2, y2 = (int(value) for value in corners)
                    (self.wire_layers if origin == "wire" else self.via_layers)[layer] += 1
                    width = min(x2 - x1, y2 - y1) / self.units
                    for i in range(int(x1 // self.bin_size), int(x2 // self.bin_size) + 1):
                        for j in range(int(y1 // self.bin_size), int(y2 // self.bin_size) + 1):
                            self.shapes[(net, layer, i, j)].append((x1, y1, x2, y2, width))
        except (OSError, ValueError) as error:
            raise Unreadable(f"grid shapes of {database}: {error}")
        if not self.shapes:
            raise Unreadable(f"{database} has no special wires on {' or '.join(RAILS)}")

        for net in RAILS:
            if not spice_complete(os.path.join(work, f"{net}.sp")):
                raise Unreadable(f"{work}/{net}.sp holds no complete resistor network")
        if not self.reused:
            with open(key_path, "w") as handle:
                handle.write(key + "\n")

    def width(self, net, layer, x, y):
        """Widest grid shape at a point, by its narrow side, or None off the grid"""
        widest = None
        for x1, y1, x2, y2, width in self.shapes.get((net, layer, int(x // self.bin_size), int(y // self.bin_size)), ()):
            if x1 <= x <= x2 and y1 <= y <= y2 and (widest is None or width > widest):
                widest = width
        return widest

    def via_resistors(self, net):
        path = os.path.join(self.work, f"{net}.sp")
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

# A file cut short ends inside a line, so every line must end in a newline
def rows(path, columns):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != columns:
            raise Unreadable(f"{path}: columns {header}, expected {columns}")
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split(",")
            if len(fields) != len(columns):
                raise Unreadable(f"{path} line {line}: {len(fields)} fields: {text.strip()}")
            if not text.endswith("\n"):
                raise Unreadable(f"{path} line {line}: file ends inside the line: {text.strip()}")
            yield line, fields


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path} line {line}: not a number: {text}")
    if not math.isfinite(value):
        raise Unreadable(f"{path} line {line}: not a finite number: {text}")
    return value


def supply_folder(folder):
    return os.path.join(folder, "ir") if os.path.isdir(os.path.join(folder, "ir")) else folder


def require_files(folder, database):
    for path in [database] + [os.path.join(folder, f"{net}.{kind}.csv") for net in RAILS for kind in ("current", "voltage")]:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} does not exist")


# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

@dataclass
class Drop:
    net: str
    pins: int
    outside: int
    volts: float
    instance: str
    terminal: str
    layer: str
    x: str
    y: str


# Drop at the workload's own power, from each pin's solved voltage
def worst_drops(folder):
    found = {}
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
                worst = (drop, fields)
        if count == 0:
            raise Unreadable(f"{path} holds no pins")
        fields = worst[1]
        found[net] = Drop(net, count, outside, worst[0], fields[0], fields[1], fields[2], fields[3], fields[4])
    return found


# ------------------------------------------------------------------------------
# Current density
# ------------------------------------------------------------------------------

@dataclass
class Density:
    layer: str
    value: float
    net: str
    first: str
    second: str
    x1: float
    y1: float
    x2: float
    y2: float
    milliamps: float
    width: float = None
    cuts: float = None

    def where(self):
        return (f"{self.net} {self.first} ({self.x1:.2f}, {self.y1:.2f}) to "
                f"{self.second} ({self.x2:.2f}, {self.y2:.2f})")

    def detail(self):
        if self.width is not None:
            return f"{self.milliamps:.3f} mA over {self.width:.2f} um"
        return f"{self.milliamps:.3f} mA over {self.cuts:.0f} cuts"


@dataclass
class Currents:
    worst: dict
    in_pins: Counter
    unmatched: list
    resistors: dict
    largest_amps: dict


# Worst density on each layer at 1.25 x, in mA/um on wires and mA a cut on vias
def worst_densities(folder, grid, technology):
    worst = {}
    in_pins = Counter()
    unmatched = []
    resistors = {}
    largest_amps = {}
    for net in RAILS:
        vias = grid.via_resistors(net)
        path = os.path.join(folder, f"{net}.current.csv")
        count = 0
        largest = 0.0
        for line, fields in rows(path, CURRENT_COLUMNS):
            count += 1
            first = fields[0]
            second = fields[3]
            x1, y1, x2, y2 = (number(fields[i], path, line) for i in (1, 2, 4, 5))
            amps = abs(number(fields[6], path, line))
            largest = max(largest, amps)
            amps *= SCALE
            if first == second:
                width = grid.width(net, first, (x1 + x2) / 2.0 * grid.units, (y1 + y2) / 2.0 * grid.units)
                if width is None:
                    in_pins[first] += 1
                    continue
                found = Density(first, 1e3 * amps / width, net, first, second, x1, y1, x2, y2, 1e3 * amps, width=width)
            else:
                layer = technology.cut_between.get(frozenset((first, second)))
                key = (first, round(x1 * grid.units), round(y1 * grid.units),
                       second, round(x2 * grid.units), round(y2 * grid.units))
                ohms = vias.get(key, vias.get(key[3:] + key[:3]))
                if layer is None or ohms is None or grid.resistance.get(layer, 0.0) <= 0.0:
                    unmatched.append(f"{net} {first} ({x1:.2f}, {y1:.2f}) to {second} ({x2:.2f}, {y2:.2f})")
                    continue
                cuts = grid.resistance[layer] / ohms
                found = Density(layer, 1e3 * amps / cuts, net, first, second, x1, y1, x2, y2, 1e3 * amps, cuts=cuts)
            if found.layer not in worst or found.value > worst[found.layer].value:
                worst[found.layer] = found
        if count == 0:
            raise Unreadable(f"{path} holds no resistors")
        resistors[net] = count
        largest_amps[net] = largest
        del vias
    return Currents(worst, in_pins, unmatched, resistors, largest_amps)


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--odb")
    parser.add_argument("--work", default="build/owncheck/ir_em")
    parser.add_argument("--config", default="signoff/burst_rx.toml")
    arguments = parser.parse_args()

    folder = supply_folder(arguments.folder)
    database = arguments.odb
    if database is None:
        try:
            with open(arguments.config, "rb") as handle:
                database = tomllib.load(handle)["files"]["odb"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"no database given and none read from {arguments.config}: {error}")

    try:
        require_files(folder, database)
        technology = read_technology()
        grid = Grid(database, arguments.work)
    except Unreadable as error:
        fail(str(error))

    # Workload power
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

    # Drop
    print(f"\nStatic drop at 1.25 x peak power, limit 2% of {SUPPLY_VOLTS} V")
    try:
        drops = worst_drops(folder)
    except Unreadable as error:
        fail(str(error))
    for net in RAILS:
        drop = drops[net]
        result(f"pins beyond the supply, {net}", f"{drop.outside} of {drop.pins}", "0", drop.outside == 0)
        scaled = SCALE * drop.volts
        result(f"worst drop, {net}", f"{1e3 * scaled:.2f} mV", f"at most {1e3 * DROP_LIMIT_V:.0f} mV",
               scaled <= DROP_LIMIT_V)
        print(f"    at {drop.instance}/{drop.terminal} {drop.layer} ({drop.x}, {drop.y}), "
              f"{1e3 * drop.volts:.2f} mV at the workload's power")

    # Current density
    try:
        currents = worst_densities(folder, grid, technology)
    except Unreadable as error:
        fail(str(error))

    print("\nCurrent density at 1.25 x peak power, limit 70% of the LEF's DCCURRENTDENSITY")
    for layer in [name for name in technology.order if name in currents.worst]:
        found = currents.worst[layer]
        unit = "mA/um" if technology.types[layer] == "ROUTING" else "mA per cut"
        limit = technology.limits.get(layer)
        if limit is None:
            result(f"{layer} ({unit})", f"{found.value:.4f}", "no LEF limit", False)
        else:
            result(f"{layer} ({unit})", f"{found.value:.4f}", f"at most {DENSITY_SHARE * limit:.3f}",
                   found.value <= DENSITY_SHARE * limit)
        print(f"    at {found.where()}, {found.detail()}")

    result("via resistors not in the layout", str(len(currents.unmatched)), "0", not currents.unmatched)
    for where in currents.unmatched[:10]:
        print(f"    {where}")
    figure("wire resistors in cell and macro pins",
           ", ".join(f"{layer} {currents.in_pins[layer]}" for layer in technology.order
                     if layer in currents.in_pins) or "none")

    # Verdict
    if misses:
        print(f"\nIR AND CURRENT DENSITY CHECK FAIL: {misses} misses")
        sys.exit(1)
    print("\nIR AND CURRENT DENSITY CHECK PASS")


if __name__ == "__main__":
    main()
