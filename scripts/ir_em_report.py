#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_em_report.py : supply drop and current density report
# ------------------------------------------------------------------------------
#
# python3 scripts/ir_em_report.py FOLDER [--odb DATABASE] [--run NUMBER]
#                                 [--output FILE] [--work FOLDER]
#
# FOLDER is the --out folder of a sign-off run and DATABASE the layout that it
# solved. The measurements are those of scripts/ir_em_check.py. An input that
# is missing or cannot be read stops the script before the report is written.
# A figure over its limit is written as such, and the script then fails.

import argparse
import json
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ir_em_check import (DENSITY_SHARE, DROP_LIMIT_V, ESTIMATED_PEAK_MW, RAILS, SCALE, SUPPLY_VOLTS, Grid,
                         Unreadable, digest, read_technology, require_files, worst_densities, worst_drops)

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

POWER_GROUPS = [
    ("macro_power_mw", "SRAM macros"),
    ("clock_power_mw", "clock network (buffers, inverters, clock gates)"),
    ("sequential_power_mw", "registers (flip-flops with their clock pins)"),
    ("combinational_power_mw", "combinational logic"),
    ("pad_power_mw", "pads"),
]

# Agreement between two sums of the same instances
POWER_TOLERANCE = 1e-3


def fail(message):
    print(f"ERROR: {message}")
    print("\nIR AND EM REPORT FAIL: input cannot be read, no report written")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def search(pattern, text, path, what):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        raise Unreadable(f"{path}: no {what}")
    return found


def agrees(printed, value):
    """A value equals a figure printed to a few digits, within half its last digit"""
    mantissa, _, exponent = printed.lower().partition("e")
    decimals = len(mantissa.partition(".")[2])
    step = 10.0 ** (int(exponent or 0) - decimals)
    return abs(float(printed) - value) <= 0.51 * step


def grouped(value, decimals):
    return f"{value:,.{decimals}f}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    words = text.split()
    lines = []
    current = ""
    for word in words:
        if current and len(current) + 1 + len(word) > 79:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--odb")
parser.add_argument("--run")
parser.add_argument("--output", default="doc/ir_em.rst")
parser.add_argument("--work", default="build/owncheck/ir_em")
parser.add_argument("--config", default="signoff/burst_rx.toml")
arguments = parser.parse_args()

folder = arguments.folder
supply = os.path.join(folder, "ir")

try:
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    config_odb = config["files"]["odb"]
    macro_cells = [macro["name"] for macro in config["macro"]]
    sources = {net: len(config["power"]["sources"][net]) for net in RAILS}
    workload_name = config["power"]["workload"]
except (OSError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
    fail(f"{arguments.config}: {error}")
database = arguments.odb or config_odb

try:
    for path in [os.path.join(folder, name) for name in
                 ("report.json", "activity/run.log", "activity/run.log.cmd", "power/instances.tsv")] + \
                [os.path.join(supply, f"{net}.log") for net in RAILS]:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} does not exist")
    require_files(supply, database)
except Unreadable as error:
    fail(str(error))

# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------

report_path = os.path.join(folder, "report.json")
try:
    report = json.loads(read_text(report_path))
    figures = report["figures"]
    power = {key: float(figures[key]) for key in
             ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"] +
             [key for key, _ in POWER_GROUPS]}
    version = report["version"]
    recorded_digest = report["inputs"][config_odb]
    power_check = report["checks"]["power"]
    total_item = next(item["text"] for item in power_check["items"] if item["name"] == "total")
except Unreadable as error:
    fail(str(error))
except (json.JSONDecodeError, KeyError, TypeError, ValueError, StopIteration) as error:
    fail(f"{report_path}: power figures, power check or recorded inputs not found ({error!r})")

if power_check.get("status") != "pass":
    fail(f"{report_path}: the power check did not pass ({power_check.get('status')}), so its figures are not used")
matched = re.search(r"mode (\S+), corner (\S+)$", total_item)
if not matched:
    fail(f"{report_path}: unparsed power item: {total_item}")
power_mode, power_corner = matched.groups()

database_digest = digest(database)
if database_digest != recorded_digest:
    fail(f"{database} has SHA-256 {database_digest[:12]}, but the sign-off run read {config_odb} "
         f"with {recorded_digest[:12]}")

# ------------------------------------------------------------------------------
# Workload and window
# ------------------------------------------------------------------------------

try:
    command_path = os.path.join(folder, "activity/run.log.cmd")
    command = read_text(command_path)
    run_test = search(r"\+test=(\S+)", command, command_path, "+test").group(1)
    from_ns = float(search(r"\+so_from_ns=(\S+)", command, command_path, "+so_from_ns").group(1))
    to_ns = float(search(r"\+so_to_ns=(\S+)", command, command_path, "+so_to_ns").group(1))
    period_ns = float(search(r"\+period_ns=(\S+)", command, command_path, "+period_ns").group(1))

    log_path = os.path.join(folder, "activity/run.log")
    log = read_text(log_path)
    search(r"^BENCH PASS$", log, log_path, "BENCH PASS line")
    case, frames = search(r"^case (\w+): (\d+) frames,", log, log_path, "case line").groups()
    searches, candidates = search(r"^case \w+: (\d+) searches for (\d+) candidates", log, log_path, "search line").groups()
    lanes = int(search(r"^FIGURE lanes (\d+)$", log, log_path, "FIGURE lanes").group(1))
    cycles = int(search(r"^FIGURE cycles (\d+)$", log, log_path, "FIGURE cycles").group(1))
    figure_from = float(search(r"^FIGURE power_from_ns (\S+)$", log, log_path, "FIGURE power_from_ns").group(1))
    figure_to = float(search(r"^FIGURE power_to_ns (\S+)$", log, log_path, "FIGURE power_to_ns").group(1))
except (Unreadable, ValueError) as error:
    fail(str(error))

if run_test != workload_name.removeprefix("test="):
    fail(f"{command_path}: the activity run is +test={run_test}, but power.workload is {workload_name}")
if abs(figure_from - from_ns) > 0.05 or abs(figure_to - to_ns) > 0.05:
    fail(f"the activity window {from_ns} to {to_ns} ns is not the run's own power_from_ns {figure_from} "
         f"and power_to_ns {figure_to}")
if abs(power["workload_ns"] - (to_ns - from_ns)) > 0.05:
    fail(f"workload_ns {power['workload_ns']} of {report_path} is not the window {from_ns} to {to_ns} ns")

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

tsv_path = os.path.join(folder, "power/instances.tsv")
instance_mw = 0.0
macro_mw = {cell: 0.0 for cell in macro_cells}
macro_count = {cell: 0 for cell in macro_cells}
try:
    with open(tsv_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{tsv_path}: columns {header}")
        for line, text in enumerate(handle, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != 6 or not text.endswith("\n"):
                raise Unreadable(f"{tsv_path} line {line}: unparsed: {text.strip()}")
            try:
                watts = float(fields[5])
            except ValueError:
                raise Unreadable(f"{tsv_path} line {line}: not a number: {fields[5]}")
            instance_mw += 1e3 * watts
            if fields[1] in macro_mw:
                macro_mw[fields[1]] += 1e3 * watts
                macro_count[fields[1]] += 1
except Unreadable as error:
    fail(str(error))
except OSError as error:
    fail(f"{tsv_path}: {error}")

group_mw = sum(power[key] for key, _ in POWER_GROUPS)
for name, value in [("the instances of power/instances.tsv", instance_mw), ("the groups", group_mw),
                    ("internal, switching and leakage",
                     power["internal_power_mw"] + power["switching_power_mw"] + power["leakage_power_mw"])]:
    if abs(value - power["power_mw"]) > POWER_TOLERANCE * power["power_mw"]:
        fail(f"{name} add up to {value:.3f} mW, but power_mw is {power['power_mw']:.3f} mW")
if abs(sum(macro_mw.values()) - power["macro_power_mw"]) > POWER_TOLERANCE * power["power_mw"]:
    fail(f"the macros of power/instances.tsv draw {sum(macro_mw.values()):.3f} mW, "
         f"but macro_power_mw is {power['macro_power_mw']:.3f} mW")

# ------------------------------------------------------------------------------
# Solver logs
# ------------------------------------------------------------------------------

solver = {}
try:
    for net in RAILS:
        path = os.path.join(supply, f"{net}.log")
        text = read_text(path)
        search(r"^SCRIPT FINISHED$", text, path, "SCRIPT FINISHED line")
        solver[net] = {
            "watts": search(r"^Total power\s*:\s*(\S+) W$", text, path, "total power").group(1),
            "drop": search(r"^Worstcase IR drop:\s*(\S+) V$", text, path, "worst drop").group(1),
            "amps": search(r"^Maximum current\s*:\s*(\S+) A$", text, path, "maximum current").group(1),
            "resistors": int(search(r"^Number of resistors:\s*(\d+)$", text, path, "resistor count").group(1)),
        }
except Unreadable as error:
    fail(str(error))

for net in RAILS:
    if not agrees(solver[net]["watts"], 1e-3 * power["power_mw"]):
        fail(f"the {net} solve used {solver[net]['watts']} W, but power_mw is {power['power_mw']:.3f} mW")

# ------------------------------------------------------------------------------
# Drop and current density
# ------------------------------------------------------------------------------

print(f"Sign-off files {folder}, layout {database}")
try:
    technology = read_technology()
    grid = Grid(database, arguments.work, database_digest)
    drops = worst_drops(supply)
    currents = worst_densities(supply, grid, technology)
except Unreadable as error:
    fail(str(error))
if grid.reused:
    print(f"grid of the layout read from {arguments.work}, extracted from the same database")

for net in RAILS:
    if currents.resistors[net] != solver[net]["resistors"]:
        fail(f"{supply}/{net}.current.csv holds {currents.resistors[net]} resistors, "
             f"the solver's log {solver[net]['resistors']}")
    if not agrees(solver[net]["amps"], currents.largest_amps[net]):
        fail(f"the largest current in {supply}/{net}.current.csv is {currents.largest_amps[net]:.4e} A, "
             f"the solver's log gives {solver[net]['amps']} A")
    if not agrees(solver[net]["drop"], drops[net].volts):
        fail(f"the worst drop in {supply}/{net}.voltage.csv is {drops[net].volts:.4e} V, "
             f"the solver's log gives {solver[net]['drop']} V")
for layer in ROUTING_LAYERS + CUT_LAYERS:
    if layer not in technology.limits:
        fail(f"{technology.path} gives no DCCURRENTDENSITY AVERAGE for {layer}")

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

misses = []

drop_rows = []
budget_rows = []
for net in RAILS:
    drop = drops[net]
    scaled = SCALE * drop.volts
    ok = scaled <= DROP_LIMIT_V and drop.outside == 0
    if scaled > DROP_LIMIT_V:
        misses.append(f"worst drop on {net} {1e3 * scaled:.2f} mV at 1.25 x, over {1e3 * DROP_LIMIT_V:.0f} mV")
    if drop.outside:
        misses.append(f"{drop.outside} pins of {net} lie beyond the supply")
    drop_rows.append([net, grouped(drop.pins, 0), f"{1e3 * drop.volts:.2f}", f"{1e3 * scaled:.2f}",
                      f"{1e3 * DROP_LIMIT_V:.0f}", f"{float(drop.x):.2f}, {float(drop.y):.2f}",
                      f"{drop.instance}/{drop.terminal}", "pass" if ok else "over"])
    budget_rows.append([net, f"{1e3 * scaled:.2f}", f"{100 * scaled / DROP_LIMIT_V:.0f}%",
                        f"{1e3 * (DROP_LIMIT_V - scaled):.2f}"])

density_rows = []
bare_layers = []
layers = [layer for layer in technology.order
          if layer in ROUTING_LAYERS + CUT_LAYERS or layer in currents.worst]
for layer in layers:
    routing = technology.types[layer] == "ROUTING"
    unit = "mA/um" if routing else "mA/cut"
    limit = technology.limits.get(layer)
    if limit is None:
        misses.append(f"{layer} carries current but the LEF gives it no limit")
        limit = float("nan")
    allowed = DENSITY_SHARE * limit
    found = currents.worst.get(layer)
    if found is None:
        # A layer with no resistor of its own must hold no grid wire either
        if grid.wire_layers[layer]:
            misses.append(f"{layer} has {grid.wire_layers[layer]} grid wires but no segment in the solved network")
            result = "over"
        else:
            bare_layers.append(layer)
            result = "n/a"
        density_rows.append([layer, f"{limit:g} {unit}", f"{allowed:.3g}", "none", "", "", "", "", result])
        continue
    ok = found.value <= allowed
    if not ok:
        misses.append(f"{layer} {found.value:.4f} {unit} at 1.25 x, over {allowed:.3g} {unit}")
    if found.width is not None:
        carried = f"{found.milliamps:.3f} mA over {found.width:.2f} um"
    else:
        carried = f"{found.milliamps:.3f} mA over {found.cuts:.0f} cuts"
    density_rows.append([layer, f"{limit:g} {unit}", f"{allowed:.3g}", f"{found.value:.4f}",
                         f"{100 * found.value / limit:.1f}%", found.net,
                         f"{(found.x1 + found.x2) / 2:.2f}, {(found.y1 + found.y2) / 2:.2f}", carried,
                         "pass" if ok else "over"])
if currents.unmatched:
    misses.append(f"{len(currents.unmatched)} via resistors are not in the layout, first {currents.unmatched[0]}")

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

run = f"run {arguments.run}" if arguments.run else "the current build"
scaled_mw = SCALE * power["power_mw"]
worst_net = max(RAILS, key=lambda net: drops[net].volts)
worst_scaled = SCALE * drops[worst_net].volts
estimate_scaled = worst_scaled * ESTIMATED_PEAK_MW / power["power_mw"]
wire_layers = [layer for layer in technology.order if grid.wire_layers[layer]]
pad_layers = [layer for layer in technology.order if grid.via_layers[layer] and not grid.wire_layers[layer]]


def listed(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


text = [
    "..",
    "   " + "-" * 76,
    "   ir_em.rst : supply drop and current density of the final layout",
    "   " + "-" * 76,
    "",
    "=" * 40,
    "burst_rx supply drop and current density",
    "=" * 40,
    "",
]
text += paragraph(
    f"This report was written by scripts/ir_em_report.py from the final layout of {run} and the files of "
    f"its sign-off run (signoff {version}). scripts/signoff.sh writes it again after each sign-off run, so it "
    f"must not be edited by hand. Every figure below is of {run}.")

text += heading("1 Grid and analysis", "=")
if sources["VDD"] == sources["VSS"]:
    feeds = f"Each rail is fed at its own {sources['VDD']} TopMetal1 tap pins"
else:
    feeds = f"VDD is fed at {sources['VDD']} TopMetal1 tap pins and VSS at {sources['VSS']}"
text += paragraph(
    f"{feeds} and carries the load to the cells and SRAMs through grid wires on {listed(wire_layers)}. The "
    f"rail via stacks land on pads on {listed(pad_layers)}. The sign-off run's ir check solves each rail "
    f"statically, with an ideal supply at the tap pins, the kit's sheet and via resistances and the power of "
    f"every instance in the workload of section 2. Its files give the voltage at every supply pin and the "
    f"current in every resistor of the grid.")
text += paragraph(
    "The grid is linear, so every drop and every current grows in proportion to the load. The workload's "
    "power is taken as peak power, and the figures at 1.25 times peak power are the solved ones multiplied "
    f"by {SCALE}. The solved layout has the SHA-256 digest {database_digest[:16]}, which the sign-off run "
    "recorded for it.")

text += heading("2 Workload and power", "=")
text += paragraph(
    f"The power is that of the testbench's sustained run (+test={run_test}, case {case}). It feeds "
    f"{frames} frames back to back and makes {searches} searches for {candidates} candidates at "
    f"{lanes} lanes, so every lane sweeps while the tracker and the combiner are busy. The sign-off run "
    f"simulated it on the final netlist with clk at {period_ns:g} ns and counted the activity from "
    f"{grouped(from_ns, 1)} ns to {grouped(to_ns, 1)} ns. These are the first input beat and the last output "
    f"beat, which the bench prints as its figures power_from_ns and power_to_ns and which power.from_ns and "
    f"power.to_ns of the sign-off configuration name. The window is {grouped(to_ns - from_ns, 1)} ns long, {grouped(cycles, 0)} clk cycles, "
    f"under the 50,000 cycles that the workload must stay within.")

group_rows = []
for key, label in POWER_GROUPS:
    value = power[key]
    if key == "pad_power_mw" and value == 0.0:
        continue
    group_rows.append([label, f"{value:.2f}", f"{SCALE * value:.2f}", f"{100 * value / power['power_mw']:.1f}%"])
group_rows.append(["total", f"{power['power_mw']:.2f}", f"{scaled_mw:.2f}", "100.0%"])
text += paragraph(
    f"The power of that window at the {power_corner} corner (mode {power_mode}) is given below by what draws "
    f"it, as the sign-off run's power check reports it, and at 1.25 times.")
text += table("Workload power", ["Drawn by", "1.0 x, mW", "1.25 x, mW", "Share"], group_rows)
text += paragraph(
    f"Internal power is {power['internal_power_mw']:.2f} mW, switching power {power['switching_power_mw']:.2f} mW "
    f"and leakage {power['leakage_power_mw']:.3f} mW. The SRAMs are "
    + listed([f"{macro_count[cell]} {cell} drawing {macro_mw[cell]:.2f} mW" for cell in macro_cells])
    + f". At 1.25 times each rail carries "
    f"{grouped(scaled_mw / SUPPLY_VOLTS, 1)} mA. Glitches are not counted, because the activity comes from "
    f"a simulation without cell delays.")

text += heading("3 Static drop", "=")
text += paragraph(
    f"The worst drop on each rail is given below at the workload's power and at 1.25 times, with the pin "
    f"where it occurs. The limit is 2% of {SUPPLY_VOLTS} V ({1e3 * DROP_LIMIT_V:.0f} mV) at 1.25 times peak "
    f"power. Every pin lies within its supply.")
if any(drop.outside for drop in drops.values()):
    text[-2] = text[-2].replace(" Every pin lies within its supply.", "")
    text += paragraph("Some pins lie beyond their supply, which the solved files must not show.")
text += table("Worst static drop",
              ["Rail", "Pins", "1.0 x, mV", "1.25 x, mV", "Limit, mV", "x, y (um)", "Pin", "Result"],
              drop_rows)

text += heading("4 Current density", "=")
text += paragraph(
    f"The worst current density on each layer at 1.25 times peak power is given below against "
    f"{100 * DENSITY_SHARE:.0f}% of the DC limit (DCCURRENTDENSITY AVERAGE) of the flow's technology LEF. "
    f"Routing layers are judged in mA per um of width, over the narrow side of the grid shape under each "
    f"segment, and via layers in mA per cut, the number of cuts of a via group being one cut's resistance "
    f"over the group's. The via limits of the LEF are taken as mA per cut, as the specification (section 14) "
    f"reads them. The place is the middle of the segment or via group.")
text += table("Worst current density",
              ["Layer", "LEF limit", f"Allowed ({100 * DENSITY_SHARE:.0f}%)", "1.25 x", "Of limit", "Rail", "x, y (um)",
               "Current", "Result"],
              density_rows)
if bare_layers:
    text += paragraph(
        f"{listed(bare_layers)} hold only the pads of the rail via stacks, so no current runs along them in "
        f"the solved network. The current that passes through them is judged on the vias above and below.")
in_pins = [f"{grouped(currents.in_pins[layer], 0)} on {layer}" for layer in technology.order
           if layer in currents.in_pins]
if in_pins:
    text += paragraph(
        f"Segments inside the supply pins of cells and SRAMs ({listed(in_pins)}) are not judged here, since "
        f"those pins are their libraries' own.")

text += heading("5 Share of the chip's drop budget", "=")
text += paragraph(
    f"The chip's TopMetal2 grid feeds the tap pins, and its drop adds to the block's own. Of the "
    f"{1e3 * DROP_LIMIT_V:.0f} mV allowed at 1.25 times peak power, the block takes the drops below and leaves "
    f"the rest to the chip's grid between its supply pads and the block's tap pins.")
text += table("Drop budget at 1.25 x peak power",
              ["Rail", "Block, mV", "Of the limit", "Left to the chip, mV"], budget_rows)
if worst_scaled < DROP_LIMIT_V:
    share = (f"The chip's grid must therefore drop at most {1e3 * (DROP_LIMIT_V - worst_scaled):.2f} mV on "
             f"{worst_net} to any tap pin while every slice draws 1.25 times its peak power.")
else:
    share = f"The block alone exceeds the limit on {worst_net} and leaves nothing to the chip."
text += paragraph(
    f"{share} Had peak power been the "
    f"specification's estimate of {ESTIMATED_PEAK_MW:.0f} mW instead of the workload's "
    f"{power['power_mw']:.2f} mW, the block would take {1e3 * estimate_scaled:.2f} mV on {worst_net} and leave "
    f"{1e3 * (DROP_LIMIT_V - estimate_scaled):.2f} mV.")

if misses:
    text += heading("6 Figures over their limits", "=")
    text += paragraph(f"The figures below of {run} are over their limits, and the block is not signed off on them.")
    text += [f"* {miss}" for miss in misses] + [""]

while text[-1] == "":
    text.pop()
with open(arguments.output, "w") as handle:
    handle.write("\n".join(text) + "\n")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

print(f"workload power {power['power_mw']:.2f} mW, at 1.25 x {scaled_mw:.2f} mW, "
      f"window {from_ns} to {to_ns} ns, {cycles} cycles")
for row in drop_rows:
    print(f"drop {row[0]:<4} {row[3]:>6} mV at 1.25 x at ({row[5]}) {row[7]}")
for row in density_rows:
    print(f"density {row[0]:<10} {row[3]:>8} of {row[2]:<6} {row[8]}")
print(f"{arguments.output} written")
if misses:
    for miss in misses:
        print(f"OVER: {miss}")
    print(f"\nIR AND EM REPORT FAIL: {len(misses)} {'figure' if len(misses) == 1 else 'figures'} over the limits")
    sys.exit(1)
print("\nIR AND EM REPORT PASS")
