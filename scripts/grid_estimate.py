# ------------------------------------------------------------------------------
# grid_estimate.py : static drop and current density before routing
# ------------------------------------------------------------------------------
#
# openroad -python -exit scripts/grid_estimate.py, from the project root.
# PLACED names the placed database and OUT the folder for the solver's files.
#
# The grid is solved by OpenROAD's analyze_power_grid on the placed database,
# with the kit's resistances and the workload's measured power spread over
# the instances, at 1.25 times.

import math
import os
import sys
import tomllib
from collections import defaultdict

from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

BUILD = os.environ.get("BUILD", "build/flow")
PLACED = os.environ.get("PLACED", f"{BUILD}/3_2_detail_place.odb")
OUT = os.environ.get("OUT", "build/checks/grid_estimate")
CONFIG = os.environ.get("CONFIG", "signoff/burst_rx.toml")

KIT = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref"
TECH_LEF = os.environ.get("TECH_LEF", f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef")

SUPPLY_VOLTS = 1.2
SCALE = 1.25

# Workload power from run 007's sign-off power report (89.86 mW, of which
# 21.03 mW in the SRAMs). Each SRAM takes the highest figure of its group,
# and the rest goes to the standard cells by cell area.
WORKLOAD_MW = 89.86
SRAM_MW = {
    "u_crossbar.g_bank[": 1.972,
    "u_detector.u_accumulator.": 5.415,
    "u_tracker.g_store[": 0.050,
    "u_tracker.u_table_": 0.067,
}
SRAM_MEASURED_MW = 21.03

DROP_LIMIT_V = 0.02 * SUPPLY_VOLTS
DENSITY_SHARE = 0.70

GRID_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1"]

# A tap pin ends within this distance of the die edge
EDGE_REACH = 2.0
TAPS = {
    "north": ["VDD", "VSS", "VDD", "VSS", "VDD"],
    "south": ["VSS", "VDD", "VSS", "VDD", "VSS"],
}

misses = 0


def result(name, value, target, ok=None):
    global misses
    verdict = "" if ok is None else ("pass" if ok else "MISS")
    print(f"{name:<44} {value:<22} {target:<26} {verdict}")
    if ok is False:
        misses += 1


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE in mA per um of width or mA per cut, RESISTANCE
# RPERSQ in ohm per square, and a cut layer's RESISTANCE in ohm per cut
limits = {}
kit_ohms = {}
layer = None
with open(TECH_LEF) as lef:
    for line in lef:
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer is None or len(words) < 3:
            continue
        elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2]) * DENSITY_SHARE
        elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
            kit_ohms[layer] = float(words[2])
        elif words[0] == "RESISTANCE":
            kit_ohms[layer] = float(words[1])

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

tech = Tech()
design = Design(tech)

# No Liberty is read. With it analyze_power_grid adds every cell's Liberty
# power at default activity to the powers set below, while its report
# still shows only those.
design.readDb(PLACED)

block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.dx() / units
die_height = die.dy() / units

# ------------------------------------------------------------------------------
# Resistances
# ------------------------------------------------------------------------------

# The flow's set_layer_rc values (setRC.tcl) are written into the layers of
# every database it saves. They are fitted to signal wires, with Metal1 at ten
# times the kit's sheet resistance and the vias at a tenth of its cut
# resistance, so the solve takes the technology LEF's values instead.
print(f"Resistances ({TECH_LEF})")
missing = [name for name in GRID_LAYERS if name not in kit_ohms]
result("grid layers with a LEF resistance", f"{len(GRID_LAYERS) - len(missing)} of {len(GRID_LAYERS)}",
       f"{len(GRID_LAYERS)} of {len(GRID_LAYERS)}", not missing)
if missing:
    print(f"    no RESISTANCE for {', '.join(missing)}")
    print("\nGRID ESTIMATE FAILED: the technology LEF lacks resistances")
    sys.exit(1)
for name in GRID_LAYERS:
    layer = tech.getDB().getTech().findLayer(name)
    unit = "ohm/sq" if layer.getType() == "ROUTING" else "ohm/cut"
    result(f"{name} ({unit})", f"{kit_ohms[name]:g}", f"database {layer.getResistance():.4g}")
    layer.setResistance(kit_ohms[name])

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Ten TopMetal1 pins at odd tenths of the die width, alternating by net
pins = []
for bterm in block.getBTerms():
    net = bterm.getNet().getName()
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.append((net, box.getTechLayer().getName(),
                         box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))

print(f"Taps ({PLACED})")
result("supply pins", len(pins), "10", len(pins) == 10)
for edge, nets in TAPS.items():
    for index, net in enumerate(nets):
        x = (2 * index + 1) * die_width / 10.0
        found = [p for p in pins
                 if p[0] == net and p[1] == "TopMetal1" and p[2] <= x <= p[4]
                 and ((edge == "north" and p[5] >= die_height - EDGE_REACH) or (edge == "south" and p[3] <= EDGE_REACH))]
        result(f"{net} tap, {edge} edge, x = {x:.1f}", "TopMetal1 pin" if found else "none",
               "TopMetal1 pin on the edge", bool(found))

# The feed points in the sign-off configuration must lie on these pins
with open(CONFIG, "rb") as handle:
    sources = tomllib.load(handle).get("power", {}).get("sources", {})
points = [(net, *point) for net, listed in sources.items() for point in listed]
stray = [point for point in points
         if not any(p[0] == point[0] and p[1] == point[1] and p[2] <= point[2] <= p[4] and p[3] <= point[3] <= p[5]
                    for p in pins)]
result(f"power.sources in {CONFIG}", f"{len(points)} points, {len(stray)} off a tap", "10 points on the taps",
       len(points) == 10 and not stray)
for point in stray:
    print(f"    {point[0]} {point[1]} ({point[2]}, {point[3]}) is on no tap pin")

# ------------------------------------------------------------------------------
# Estimated currents
# ------------------------------------------------------------------------------

sram = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        sram.append(inst)
    elif not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.append((inst, master.getWidth() * master.getHeight() / units / units))

powers = []
unknown = []
for inst in sram:
    name = inst.getName().replace("\\", "")
    group = [mw for prefix, mw in SRAM_MW.items() if name.startswith(prefix)]
    if group:
        powers.append((inst, SCALE * group[0] * 1e-3))
    else:
        unknown.append(name)
result("SRAMs with a measured power", f"{len(sram) - len(unknown)} of {len(sram)}", f"{len(sram)} of {len(sram)}",
       bool(sram) and not unknown)
for name in unknown:
    print(f"    {name} has no figure in SRAM_MW")

sram_w = sum(power for _, power in powers) / SCALE
logic_w = (WORKLOAD_MW - SRAM_MEASURED_MW) * 1e-3
cell_area = sum(area for _, area in cells) or 1.0
for inst, area in cells:
    powers.append((inst, SCALE * logic_w * area / cell_area))

total_w = sum(power for _, power in powers)
result("workload power, run 007 sign-off", f"{WORKLOAD_MW:.2f} mW", "(figure)")
result("SRAMs, standard cells", f"{1e3 * sram_w:.2f} mW, {1e3 * logic_w:.2f} mW", "(figure)")
result("estimated power (1.25 x workload)", f"{1e3 * total_w:.1f} mW", "(figure)")
result("estimated current per rail", f"{1e3 * total_w / SUPPLY_VOLTS:.1f} mA", "(figure)")

commands = [f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {power:.6e}" for inst, power in powers]
for start in range(0, len(commands), 5000):
    design.evalTclString("\n".join(commands[start:start + 5000]))

# ------------------------------------------------------------------------------
# Solution
# ------------------------------------------------------------------------------

os.makedirs(OUT, exist_ok=True)
design.evalTclString(f"set_pdnsim_net_voltage -net VDD -voltage {SUPPLY_VOLTS}")
design.evalTclString("set_pdnsim_net_voltage -net VSS -voltage 0.0")
for net in ("VDD", "VSS"):
    design.evalTclString(f"analyze_power_grid -net {net} -enable_em "
                         f"-voltage_file {OUT}/{net}.voltage.csv -em_outfile {OUT}/{net}.current.csv")

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

print("\nStatic drop at 1.25 times the workload's power")
for net in ("VDD", "VSS"):
    worst = 0.0
    where = ""
    with open(f"{OUT}/{net}.voltage.csv") as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split(",")
            volts = float(fields[5])
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            if drop > worst:
                worst = drop
                where = f"{fields[0]} ({float(fields[3]):.0f}, {float(fields[4]):.0f})"
    result(f"worst drop, {net}", f"{1e3 * worst:.2f} mV", f"at most {1e3 * DROP_LIMIT_V:.0f} mV",
           worst <= DROP_LIMIT_V)
    print(f"    at {where}")

# ------------------------------------------------------------------------------
# Current density
# ------------------------------------------------------------------------------

BIN = 20.0


def bins(x1, y1, x2, y2):
    for i in range(int(x1 // BIN), int(x2 // BIN) + 1):
        for j in range(int(y1 // BIN), int(y2 // BIN) + 1):
            yield i, j


def via_layers(sbox):
    via = sbox.getBlockVia() or sbox.getTechVia()
    layers = [box.getTechLayer() for box in via.getBoxes()]
    cuts = [l for l in layers if l.getType() == "CUT"]
    routing = sorted({l.getRoutingLevel(): l.getName() for l in layers if l.getType() == "ROUTING"}.items())
    return routing[0][1], routing[-1][1], cuts[0].getName(), len(cuts)


print("\nCurrent density at 1.25 times the workload's power, against 70% of the LEF's DC limits")
worst_wire = {}
worst_cut = {}
unjudged = 0
for net in ("VDD", "VSS"):
    wires = defaultdict(list)
    vias = defaultdict(list)
    for swire in block.findNet(net).getSWires():
        for sbox in swire.getWires():
            x1, y1, x2, y2 = (sbox.xMin() / units, sbox.yMin() / units, sbox.xMax() / units, sbox.yMax() / units)
            if sbox.isVia():
                bottom, top, cut, count = via_layers(sbox)
                item = (id(sbox), x1, y1, x2, y2, bottom, top, cut, count)
                for key in bins(x1, y1, x2, y2):
                    vias[key].append(item)
            else:
                item = (sbox.getTechLayer().getName(), x1, y1, x2, y2)
                for key in bins(x1, y1, x2, y2):
                    wires[key].append(item)

    via_current = defaultdict(float)
    via_info = {}
    with open(f"{OUT}/{net}.current.csv") as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split(",")
            layer0, layer1 = fields[0], fields[3]
            xa, ya, xb, yb = (float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5]))
            amps = abs(float(fields[6]))
            xm = (xa + xb) / 2.0
            ym = (ya + yb) / 2.0
            key = (int(xm // BIN), int(ym // BIN))
            if layer0 == layer1:
                horizontal = abs(xb - xa) >= abs(yb - ya)
                width = 0.0
                for name, x1, y1, x2, y2 in wires.get(key, []):
                    if name == layer0 and x1 <= xm <= x2 and y1 <= ym <= y2:
                        width = max(width, (y2 - y1) if horizontal else (x2 - x1))
                if width == 0.0:
                    unjudged += 1
                    continue
                density = 1e3 * amps / width
                if density > worst_wire.get(layer0, (0.0,))[0]:
                    worst_wire[layer0] = (density, f"{net} ({xm:.1f}, {ym:.1f}), {width:.2f} um wide")
            else:
                found = None
                for item in vias.get(key, []):
                    _, x1, y1, x2, y2, bottom, top, cut, count = item
                    if {bottom, top} == {layer0, layer1} and x1 - 0.5 <= xm <= x2 + 0.5 and y1 - 0.5 <= ym <= y2 + 0.5:
                        found = item
                        break
                if found is None:
                    unjudged += 1
                    continue
                via_current[found[0]] += amps
                via_info[found[0]] = found

    # The current of a via array is taken as shared evenly by its cuts
    for ident, amps in via_current.items():
        _, x1, y1, _, _, _, _, cut, count = via_info[ident]
        per_cut = 1e3 * amps / count
        if per_cut > worst_cut.get(cut, (0.0,))[0]:
            worst_cut[cut] = (per_cut, f"{net} ({x1:.1f}, {y1:.1f}), {count} cuts")

for layer, (value, where) in sorted(worst_wire.items()):
    limit = limits.get(layer)
    result(f"{layer} (mA/um)", f"{value:.3f}", f"at most {limit:.3f}" if limit else "no LEF limit",
           value <= limit if limit else False)
    print(f"    at {where}")
for layer, (value, where) in sorted(worst_cut.items()):
    limit = limits.get(layer)
    result(f"{layer} (mA per cut)", f"{value:.4f}", f"at most {limit:.3f}" if limit else "no LEF limit",
           value <= limit if limit else False)
    print(f"    at {where}")
result("resistors off the grid (pins of cells, macros)", unjudged, "(figure)")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if misses:
    print(f"\nGRID ESTIMATE FAILED: {misses} misses")
    sys.exit(1)
print("\nGRID ESTIMATE PASSED")
