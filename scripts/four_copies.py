# ------------------------------------------------------------------------------
# four_copies.py : four abstracts under the chip TopMetal2 grid
# ------------------------------------------------------------------------------
#
# $PYTHON_EXE scripts/four_copies.py [--lef LEF] [--grid TOML] [--taps TOML]
#                                    [--out FOLDER]
#
# From the project root. The interpreter needs the klayout module. The
# defaults are the abstract of make views, doc/chip_grid.toml, the tap centres
# of signoff/burst_rx.toml and build/four_copies. The test floorplan is
# written to FOLDER/four_copies.gds.

import argparse
import json
import math
import os
import sys
import tomllib
import xml.etree.ElementTree as tree

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
RULES = os.path.join(KIT, "drc/rule_decks/sg13g2_tech_default.json")
LAYERS = os.path.join(KIT, "sg13g2.lyp")
NM = 1000


class Unreadable(Exception):
    pass


def fail(message):
    print(f"ERROR: {message}")
    print("\nFOUR COPIES FAIL: input cannot be read")
    sys.exit(1)


misses = 0


def result(name, value, target, ok):
    global misses
    print(f"{name:<44} {value:<22} {target:<16} {'pass' if ok else 'MISS'}")
    if not ok:
        misses += 1


def detail(lines, limit=8):
    for line in lines[:limit]:
        print(f"    {line}")
    if len(lines) > limit:
        print(f"    ... {len(lines) - limit} more")


def um(value):
    return f"{value / NM:.3f}"


def where(box):
    return f"({um(box.left)}, {um(box.bottom)}) to ({um(box.right)}, {um(box.top)})"


def nanometres(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unreadable(f"{what} is not a number: {value!r}")
    scaled = value * NM
    if abs(scaled - round(scaled)) > 1e-6:
        raise Unreadable(f"{what} = {value} is not on the 1 nm grid")
    return int(round(scaled))


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# Statements that carry nothing the test needs. Anything not listed here or
# handled below stops the test, so that no geometry is skipped unseen.
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ"}
PIN_SKIPPED = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY"}
TOP_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
               "MANUFACTURINGGRID"}


class Lef:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = []
            self.lines = []
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                self.tokens.extend(words)
                self.lines.extend([number] * len(words))
        self.position = 0
        self.macros = {}
        self.parse()

    def error(self, message):
        line = self.lines[min(self.position, len(self.lines) - 1)] if self.lines else 0
        raise Unreadable(f"{self.path}, line {line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.error("file ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.position < len(self.tokens) \
                    and self.tokens[self.position] == name:
                self.position += 1
                return

    def coordinate(self, token):
        try:
            value = float(token)
        except ValueError:
            self.error(f"'{token}' is not a number")
        scaled = value * NM
        if not math.isfinite(scaled) or abs(scaled - round(scaled)) > 1e-6:
            self.error(f"{token} is not on the 1 nm grid")
        return int(round(scaled))

    def parse(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in TOP_SKIPPED:
                self.statement()
            elif keyword == "UNITS":
                while self.next() != "END":
                    self.statement()
                self.next()
            elif keyword in ("PROPERTYDEFINITIONS", "SITE"):
                self.skip_block(self.next() if keyword == "SITE" else keyword)
            elif keyword == "MACRO":
                name = self.next()
                self.macros[name] = self.macro(name)
            elif keyword == "END" and self.tokens[self.position:self.position + 1] == ["LIBRARY"]:
                return
            else:
                self.error(f"unexpected '{keyword}'")
        self.error("no END LIBRARY")

    def macro(self, name):
        macro = {"origin": (0, 0), "size": None, "pins": {}, "obstructions": []}
        while True:
            keyword = self.next()
            if keyword in MACRO_SKIPPED:
                self.statement()
            elif keyword == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    self.error("ORIGIN takes two numbers")
                macro["origin"] = tuple(self.coordinate(word) for word in words)
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.error("SIZE is not 'w BY h'")
                macro["size"] = (self.coordinate(words[0]), self.coordinate(words[2]))
            elif keyword == "PIN":
                pin = self.next()
                if pin in macro["pins"]:
                    self.error(f"pin {pin} is defined twice")
                macro["pins"][pin] = self.pin(pin)
            elif keyword == "OBS":
                macro["obstructions"] = self.geometry()
            elif keyword == "END":
                if self.next() != name:
                    self.error(f"END of macro {name} expected")
                break
            else:
                self.error(f"unexpected '{keyword}' in macro {name}")
        if macro["size"] is None:
            self.error(f"macro {name} has no SIZE")

        # LEF geometry is relative to the origin's offset
        dx, dy = macro["origin"]
        for shapes in [pin["shapes"] for pin in macro["pins"].values()] + [macro["obstructions"]]:
            shapes[:] = [(layer, shape.moved(dx, dy)) for layer, shape in shapes]
        return macro

    def pin(self, name):
        pin = {"use": "SIGNAL", "direction": "INPUT", "shapes": []}
        while True:
            keyword = self.next()
            if keyword in ("USE", "DIRECTION"):
                words = self.statement()
                pin[keyword.lower()] = " ".join(words)
            elif keyword in PIN_SKIPPED or keyword.startswith("ANTENNA"):
                self.statement()
            elif keyword == "PORT":
                pin["shapes"].extend(self.geometry())
            elif keyword == "END":
                if self.next() != name:
                    self.error(f"END of pin {name} expected")
                return pin
            else:
                self.error(f"unexpected '{keyword}' in pin {name}")

    def geometry(self):
        shapes = []
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.error("LAYER without a name")
                layer = words[0]
            elif keyword == "CLASS":
                continue
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    self.error(f"{keyword} before any LAYER")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                values = [self.coordinate(word) for word in words]
                if keyword == "RECT" and len(values) == 4:
                    shapes.append((layer, db.Polygon(db.Box(*values))))
                elif keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                    shapes.append((layer, db.Polygon([db.Point(values[i], values[i + 1])
                                                      for i in range(0, len(values), 2)])))
                else:
                    self.error(f"{keyword} with {len(values)} numbers")
            else:
                self.error(f"unexpected '{keyword}' in a port or obstruction")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Four burst_rx abstracts under the chip TopMetal2 grid")
parser.add_argument("--lef", default="build/flow/views/burst_rx.lef")
parser.add_argument("--grid", default="doc/chip_grid.toml")
parser.add_argument("--taps", default="signoff/burst_rx.toml")
parser.add_argument("--out", default="build/four_copies")
arguments = parser.parse_args()

try:
    # Kit rules and layer numbers
    with open(RULES) as handle:
        kit = json.load(handle)["drc_rules"]
    rule = {}
    for key in ("grid", "TM2_a", "TM2_b", "TM2_bR", "TM2_bR_w", "TM2_bR_cr", "Slt_c",
                "TV2_a", "TV2_b", "TV2_c", "TV2_d"):
        rule[key] = nanometres(kit[key], f"{RULES} {key}")

    numbers = {}
    for entry in tree.parse(LAYERS).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        if "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[entry.findtext("name")] = (int(layer), int(datatype))

    # Chip grid, whose every key must be known
    with open(arguments.grid, "rb") as handle:
        grid = tomllib.load(handle)
    expected = {"copies": {"columns", "rows", "gap_x", "gap_y"},
                "topmetal2": {"width", "pitch", "overhang", "pairs"},
                "topvia2": {"cuts_per_tap"}}
    for table, keys in [("", set(expected))] + list(expected.items()):
        found = set(grid[table] if table else grid)
        if found != keys:
            raise Unreadable(f"{arguments.grid} [{table or 'top'}]: unknown keys {sorted(found - keys)}, "
                             f"missing {sorted(keys - found)}")
    columns = grid["copies"]["columns"]
    rows = grid["copies"]["rows"]
    if not all(isinstance(count, int) and count >= 1 for count in (columns, rows)) or columns * rows != 4:
        raise Unreadable(f"{arguments.grid}: copies must be four, as columns x rows")
    gap_x = nanometres(grid["copies"]["gap_x"], "copies.gap_x")
    gap_y = nanometres(grid["copies"]["gap_y"], "copies.gap_y")
    line_width = nanometres(grid["topmetal2"]["width"], "topmetal2.width")
    line_pitch = nanometres(grid["topmetal2"]["pitch"], "topmetal2.pitch")
    overhang = nanometres(grid["topmetal2"]["overhang"], "topmetal2.overhang")
    pairs = []
    for index, pair in enumerate(grid["topmetal2"]["pairs"]):
        if set(pair) != {"y", "lower", "upper"}:
            raise Unreadable(f"topmetal2.pairs[{index}] has the keys {sorted(pair)}, not lower, upper and y")
        y = nanometres(pair["y"], f"topmetal2.pairs[{index}].y")
        if not all(isinstance(pair[side], str) for side in ("lower", "upper")):
            raise Unreadable(f"topmetal2.pairs[{index}] needs net names")
        pairs.append((y, pair["lower"], pair["upper"]))
    if not pairs:
        raise Unreadable(f"{arguments.grid} has no TopMetal2 pair")
    cuts_per_tap = grid["topvia2"]["cuts_per_tap"]
    if not isinstance(cuts_per_tap, int) or cuts_per_tap < 1:
        raise Unreadable(f"topvia2.cuts_per_tap is {cuts_per_tap!r}")

    # Tap plan, the centres handed to the chip
    with open(arguments.taps, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    plan = []
    for net, entries in sources.items():
        for index, entry in enumerate(entries):
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise Unreadable(f"{arguments.taps}: power.sources.{net}[{index}] is not [layer, x, y]")
            plan.append((net, entry[0], nanometres(entry[1], f"sources.{net}[{index}] x"),
                         nanometres(entry[2], f"sources.{net}[{index}] y")))

    abstract = Lef(arguments.lef)
except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError, tree.ParseError, Unreadable) as error:
    fail(f"{type(error).__name__}: {error}")

if "burst_rx" not in abstract.macros:
    fail(f"{arguments.lef} defines {', '.join(abstract.macros) or 'no macro'}, not burst_rx")
block = abstract.macros["burst_rx"]
width, height = block["size"]

print(f"abstract  {arguments.lef}, macro burst_rx {um(width)} x {um(height)} um, "
      f"{len(block['pins'])} pins, {len(block['obstructions'])} obstructions")
print(f"grid      {arguments.grid}")
print(f"taps      {arguments.taps}, power.sources")
print(f"rules     {RULES}")

# ------------------------------------------------------------------------------
# Tap pins of the abstract
# ------------------------------------------------------------------------------

supplies = {name: pin for name, pin in block["pins"].items() if pin["use"] in ("POWER", "GROUND")}
taps = []
stray = []
for net, pin in sorted(supplies.items()):
    for layer, shape in pin["shapes"]:
        if layer != "TopMetal1" or not shape.is_box():
            stray.append(f"{net} pin shape on {layer} at {where(shape.bbox())}")
        else:
            taps.append((net, shape.bbox()))

print("\nSupply pins of the abstract\n")
print(f"{'Item':<44} {'Measured':<22} {'Target':<16} Verdict")
result("supply pins", ", ".join(sorted(supplies)) or "none", "VDD, VSS", sorted(supplies) == ["VDD", "VSS"])
for net in ("VDD", "VSS"):
    count = sum(1 for tap_net, _ in taps if tap_net == net)
    result(f"{net} tap pins on TopMetal1", str(count), "5", count == 5)
result("supply pin shapes TopVia2 cannot reach", str(len(stray)), "0", not stray)
detail(stray)

# Block geometry on the chip's layers
owned = [f"{layer} {kind} at {where(shape.bbox())}"
         for kind, shapes in [("pin " + name, pin["shapes"]) for name, pin in block["pins"].items()]
         + [("obstruction", block["obstructions"])]
         for layer, shape in shapes if layer in ("TopVia2", "TopMetal2")]
result("abstract shapes on TopVia2 or TopMetal2", str(len(owned)), "0", not owned)
detail(owned)

# Every tap against the plan, by net, layer and centre
unplanned = []
matched = set()
seen = set()
for net, box in taps:
    centre = box.center()
    found = [index for index, (plan_net, layer, x, y) in enumerate(plan)
             if layer == "TopMetal1" and abs(x - centre.x) <= 5 and abs(y - centre.y) <= 5]
    seen.update(found)
    if not found:
        unplanned.append(f"{net} tap centred at ({um(centre.x)}, {um(centre.y)}) is not in the plan")
    elif plan[found[0]][0] != net:
        unplanned.append(f"{net} tap centred at ({um(centre.x)}, {um(centre.y)}) is {plan[found[0]][0]} in the plan")
    else:
        matched.add(found[0])
for index, (net, layer, x, y) in enumerate(plan):
    if index not in seen:
        unplanned.append(f"planned {net} tap on {layer} at ({um(x)}, {um(y)}) has no pin")
result("taps against the plan (net, layer, centre)", f"{len(matched)} of {len(plan)} agree", "all agree",
       not unplanned and len(matched) == len(plan))
detail(unplanned)

# ------------------------------------------------------------------------------
# Test floorplan
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / NM


def layer_of(name):
    if name not in numbers:
        fail(f"{LAYERS} has no layer {name}")
    return layout.layer(*numbers[name])


# The block cell holds the abstract as read: pins with their names, and the
# obstructions on the boundary purpose, as the kit's map file puts LEF OBS
burst_rx = layout.create_cell("burst_rx")
burst_rx.shapes(layer_of("prBoundary.drawing")).insert(db.Box(0, 0, width, height))
for name, pin in block["pins"].items():
    for layer, shape in pin["shapes"]:
        burst_rx.shapes(layer_of(f"{layer}.pin")).insert(shape)
        burst_rx.shapes(layer_of(f"{layer}.text")).insert(db.Text(name, db.Trans(shape.bbox().center())))
for layer, shape in block["obstructions"]:
    burst_rx.shapes(layer_of(f"{layer}.boundary")).insert(shape)

top = layout.create_cell("four_copies")
origins = [(column * (width + gap_x), row * (height + gap_y)) for row in range(rows) for column in range(columns)]
for x, y in origins:
    top.insert(db.CellInstArray(burst_rx.cell_index(), db.Trans(db.Point(x, y))))

# ------------------------------------------------------------------------------
# Chip grid and TopVia2
# ------------------------------------------------------------------------------

tm2 = layer_of("TopMetal2.drawing")
tm2_text = layer_of("TopMetal2.text")
tv2 = layer_of("TopVia2.drawing")

lines = []
x1 = -overhang
x2 = (columns - 1) * (width + gap_x) + width + overhang
for row in range(rows):
    for y, lower, upper in pairs:
        centre = row * (height + gap_y) + y
        for net, offset in ((lower, -line_pitch // 2), (upper, line_pitch - line_pitch // 2)):
            box = db.Box(x1, centre + offset - line_width // 2, x2, centre + offset + line_width - line_width // 2)
            lines.append((net, box))
            top.shapes(tm2).insert(box)
            top.shapes(tm2_text).insert(db.Text(net, db.Trans(db.Point(x1 + line_width // 2, box.center().y))))

# A cut array fills the overlap of a tap and a line of its own net, inside
# both enclosures and on the manufacturing grid
cut = rule["TV2_a"]
cut_pitch = rule["TV2_a"] + rule["TV2_b"]
margin = max(rule["TV2_c"], rule["TV2_d"])
step = rule["grid"]
for x, y in origins:
    for net, tap in taps:
        placed = tap.moved(x, y)
        for line_net, line in lines:
            if line_net != net or not placed.overlaps(line):
                continue
            room = (placed & line).enlarged(-margin, -margin)
            if room.empty() or room.width() < cut or room.height() < cut:
                continue
            count_x = (room.width() - cut) // cut_pitch + 1
            count_y = (room.height() - cut) // cut_pitch + 1
            start_x = room.left + (room.width() - (count_x - 1) * cut_pitch - cut) // 2 // step * step
            start_y = room.bottom + (room.height() - (count_y - 1) * cut_pitch - cut) // 2 // step * step
            for i in range(count_x):
                for j in range(count_y):
                    left = start_x + i * cut_pitch
                    bottom = start_y + j * cut_pitch
                    top.shapes(tv2).insert(db.Box(left, bottom, left + cut, bottom + cut))

os.makedirs(arguments.out, exist_ok=True)
gds = os.path.join(arguments.out, "four_copies.gds")
layout.write(gds)
print(f"\nTest floorplan: {columns} x {rows} copies, gaps {um(gap_x)} and {um(gap_y)} um, "
      f"{len(lines)} TopMetal2 lines, written to {gds}")
for index, (x, y) in enumerate(origins):
    print(f"    copy {index} at ({um(x)}, {um(y)}) R0")

# ------------------------------------------------------------------------------
# Copies as read
# ------------------------------------------------------------------------------

# From here on the layout is read back by layer, not from the lists above
print("\nCopies\n")
print(f"{'Item':<44} {'Measured':<22} {'Target':<16} Verdict")

instances = list(top.each_inst())
moved = [f"copy at {instance.trans} is {instance.cell.name}, {instance.cplx_trans}" for instance in instances
         if instance.cell_index != burst_rx.cell_index() or instance.cplx_trans.is_mag()
         or instance.cplx_trans.is_complex() or instance.trans.rot != 0 or instance.trans.is_mirror()]
result("copies of the abstract, unmirrored", f"{len(instances) - len(moved)} of {len(instances)}", "4 of 4",
       len(instances) == 4 and not moved)
detail(moved)

drawn = {(layer, shape.bbox().to_s()) for layer, shape in
         [(f"{layer}.pin", shape) for pin in block["pins"].values() for layer, shape in pin["shapes"]]
         + [(f"{layer}.boundary", shape) for layer, shape in block["obstructions"]]}
held = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = next((key for key, value in numbers.items() if value == (info.layer, info.datatype)), None)
    for shape in burst_rx.shapes(index).each():
        if not shape.is_text() and name != "prBoundary.drawing":
            held.add((name, shape.bbox().to_s()))
result("block cell shapes equal to the abstract", f"{len(held)} of {len(drawn)}", "equal", held == drawn)

chip_layers = {tm2, tm2_text, tv2}
foreign = [f"{layout.get_info(index)} at {where(shape.bbox())}"
           for index in layout.layer_indexes() if index not in chip_layers
           for shape in top.shapes(index).each()]
result("chip shapes off TopMetal2 and TopVia2", str(len(foreign)), "0", not foreign)
detail(foreign)

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

pins = []
pin_layer = layer_of("TopMetal1.pin")
pin_text = layer_of("TopMetal1.text")
labels = db.Texts(top.begin_shapes_rec(pin_text))
iterator = top.begin_shapes_rec(pin_layer)
while not iterator.at_end():
    polygon = iterator.shape().polygon.transformed(iterator.trans())
    names = {text.string for text in labels.interacting(db.Region(polygon)).each()}
    if names & {"VDD", "VSS"}:
        pins.append((names, polygon))
    iterator.next()

metal = db.Region(top.begin_shapes_rec(tm2)).merged()
metal_labels = db.Texts(top.begin_shapes_rec(tm2_text))
cuts = list(db.Region(top.begin_shapes_rec(tv2)).each())
tap_region = db.Region([polygon for _, polygon in pins])

# Net of each TopMetal2 shape, from the label on it
shape_nets = []
bad_labels = []
for polygon in metal.each():
    names = {text.string for text in metal_labels.interacting(db.Region(polygon)).each()}
    shape_nets.append((names, polygon))
    if len(names) != 1:
        bad_labels.append(f"TopMetal2 at {where(polygon.bbox())} is labelled {', '.join(sorted(names)) or 'nothing'}")

print("\nConnectivity\n")
print(f"{'Item':<44} {'Measured':<22} {'Target':<16} Verdict")
result("tap pins of the four copies", str(len(pins)), str(4 * len(taps)), len(pins) == 4 * len(taps) == 40)
result("TopMetal2 shapes with exactly one net", f"{len(shape_nets) - len(bad_labels)} of {len(shape_nets)}",
       "all", not bad_labels and shape_nets)
detail(bad_labels)

# Each cut joins the tap under it to the TopMetal2 shape over it
joins = {}
loose = []
for cut_shape in cuts:
    under = [index for index, (_, polygon) in enumerate(pins) if polygon.bbox().overlaps(cut_shape.bbox())]
    over = [index for index, (_, polygon) in enumerate(shape_nets) if polygon.bbox().overlaps(cut_shape.bbox())
            and db.Region(polygon).interacting(db.Region(cut_shape)).count()]
    if len(under) != 1 or len(over) != 1:
        loose.append(f"TopVia2 at {where(cut_shape.bbox())} joins {len(under)} taps and {len(over)} TopMetal2 shapes")
        continue
    joins.setdefault(under[0], {}).setdefault(over[0], 0)
    joins[under[0]][over[0]] += 1
result("TopVia2 cuts joining one tap to one line", f"{len(cuts) - len(loose)} of {len(cuts)}", "all",
       cuts and not loose)
detail(loose)

unjoined = []
wrong = []
short = []
few = []
fewest = None
for index, (names, polygon) in enumerate(pins):
    net = "/".join(sorted(names))
    place = f"{net} tap at {where(polygon.bbox())}"
    lines_joined = joins.get(index, {})
    if not lines_joined:
        unjoined.append(place)
        continue
    for shape, count in lines_joined.items():
        if shape_nets[shape][0] != names:
            wrong.append(f"{place} joined to a {'/'.join(sorted(shape_nets[shape][0]))} line by {count} cuts")
    total = sum(lines_joined.values())
    fewest = total if fewest is None else min(fewest, total)
    if total < cuts_per_tap:
        few.append(f"{place} has {total} cuts")
for shape, (names, polygon) in enumerate(shape_nets):
    tap_nets = {"/".join(sorted(pins[index][0])) for index, joined in joins.items() if shape in joined}
    if len(tap_nets) > 1:
        short.append(f"TopMetal2 at {where(polygon.bbox())} joins {', '.join(sorted(tap_nets))} taps")

result("taps joined to a TopMetal2 line", f"{len(pins) - len(unjoined)} of {len(pins)}", "all", not unjoined)
detail(unjoined)
result("taps joined to a line of another net", str(len(wrong)), "0", not wrong)
detail(wrong)
result("lines joining taps of different nets", str(len(short)), "0", not short)
detail(short)
result("TopVia2 cuts in the fewest-cut tap", str(fewest if fewest is not None else "none"),
       f">= {cuts_per_tap}", fewest is not None and not few)
detail(few)

# ------------------------------------------------------------------------------
# TopMetal2 and TopVia2 rules
# ------------------------------------------------------------------------------

print("\nRules of the kit on the drawn TopMetal2 and TopVia2\n")
print(f"{'Item':<44} {'Measured':<22} {'Target':<16} Verdict")
projection = db.Region.Projection

narrow = metal.width_check(rule["TM2_a"])
result("TM2.a  TopMetal2 width", f"{narrow.count()} under", f">= {um(rule['TM2_a'])} um", narrow.is_empty())
detail([where(pair.bbox()) for pair in narrow.each()])

close = metal.space_check(rule["TM2_b"])
result("TM2.b  TopMetal2 space or notch", f"{close.count()} under", f">= {um(rule['TM2_b'])} um", close.is_empty())
detail([where(pair.bbox()) for pair in close.each()])

# TM2.bR: a space between facing edges that run side by side for more than
# the parallel run counts where either edge belongs to a part wider than
# the width bound. The parts are what survives an opening by half the bound,
# so a line of exactly the bound is not wider than it.
wide_edges = metal.sized(-rule["TM2_bR_w"] // 2).sized(rule["TM2_bR_w"] // 2).edges()
run = rule["TM2_bR_cr"] + 1
facing = metal.space_check(10 * rule["TM2_bR"], False, projection, None, run, None)
spaces = []
for pair in facing.each():
    if (db.Edges(pair.first) & wide_edges).is_empty() and (db.Edges(pair.second) & wide_edges).is_empty():
        continue
    spaces.append((pair.distance(), pair))
spaces.sort(key=lambda item: item[0])
under = [f"{um(distance)} um at {where(pair.bbox())}" for distance, pair in spaces if distance < rule["TM2_bR"]]
nearest = f"{um(spaces[0][0])} um" if spaces else f"none within {um(10 * rule['TM2_bR'])}"
result(f"TM2.bR space, wide lines over {um(rule['TM2_bR_cr'])} um", f"{nearest}, {len(under)} under",
       f">= {um(rule['TM2_bR'])} um", not under)
detail(under)

slit = metal.sized(-rule["Slt_c"] // 2 - 1)
result("Slt.c  TopMetal2 width without slits", "none wider" if slit.is_empty() else f"{slit.count()} wider",
       f"<= {um(rule['Slt_c'])} um", slit.is_empty())

cut_sizes = [shape for shape in cuts if shape.bbox().width() != cut or shape.bbox().height() != cut
             or not shape.is_box()]
result("TV2.a  TopVia2 size", f"{len(cuts) - len(cut_sizes)} of {len(cuts)} exact", f"{um(cut)} um",
       not cut_sizes)
cut_region = db.Region(cuts)
cut_space = cut_region.space_check(rule["TV2_b"])
result("TV2.b  TopVia2 space", f"{cut_space.count()} under", f">= {um(rule['TV2_b'])} um", cut_space.is_empty())

outside_pin = cut_region.not_inside(tap_region.sized(-rule["TV2_c"]))
result("TV2.c  tap pin enclosure of TopVia2", f"{outside_pin.count()} under", f">= {um(rule['TV2_c'])} um",
       outside_pin.is_empty())
detail([where(shape.bbox()) for shape in outside_pin.each()])
outside_line = cut_region.not_inside(metal.sized(-rule["TV2_d"]))
result("TV2.d  TopMetal2 enclosure of TopVia2", f"{outside_line.count()} under", f">= {um(rule['TV2_d'])} um",
       outside_line.is_empty())
detail([where(shape.bbox()) for shape in outside_line.each()])

off_grid = db.Region(top.begin_shapes_rec(tm2)) + cut_region
off_grid = off_grid.grid_check(step, step)
result("drawn vertices on the manufacturing grid", f"{off_grid.count()} off", f"{um(step)} um", off_grid.is_empty())

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

print(f"\nTopMetal2 lines {um(line_width)} um wide at a pitch of {um(line_pitch)} um in each pair, "
      f"{len(cuts)} TopVia2 cuts over {len(pins)} taps")
if misses:
    print(f"\nFOUR COPIES FAIL: {misses} items")
    sys.exit(1)
print("\nFOUR COPIES PASS")
