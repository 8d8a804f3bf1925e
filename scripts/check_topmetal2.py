# ------------------------------------------------------------------------------
# check_topmetal2.py : no block shape on TopMetal2
# ------------------------------------------------------------------------------
#
# $PYTHON_EXE scripts/check_topmetal2.py [GDS], from the project root; the
# default is files.gds of signoff/burst_rx.toml. The interpreter needs the
# klayout module.

import os
import sys
import tomllib
import xml.etree.ElementTree as tree

import klayout.db as db

CONFIG = "signoff/burst_rx.toml"
LAYER_NAME = "TopMetal2"
EXAMPLES = 10


def fail(message):
    print(f"ERROR: {message}")
    print("\nTOPMETAL2 CHECK FAIL: input cannot be read")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if len(sys.argv) > 1:
    gds = sys.argv[1]
else:
    try:
        with open(CONFIG, "rb") as handle:
            gds = tomllib.load(handle)["files"]["gds"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no GDS given and none read from {CONFIG}: {error}")
if not os.path.isfile(gds):
    fail(f"{gds} does not exist")

# ------------------------------------------------------------------------------
# Layer numbers from the kit
# ------------------------------------------------------------------------------

# Every purpose of the layer counts (drawing, pin, label, text, fill and the
# rest), since the chip grid owns the whole layer.
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
purposes = {}
try:
    for entry in tree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.split(".")[0] == LAYER_NAME and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            purposes[(int(layer), int(datatype))] = name
except (OSError, tree.ParseError, ValueError) as error:
    fail(f"layer properties {properties}: {error}")

numbers = {layer for layer, _ in purposes}
if len(numbers) != 1:
    fail(f"{properties} gives {LAYER_NAME} the layer numbers {sorted(numbers)}, expected one")
number = numbers.pop()

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds}: {error}")

# Cells that no other cell places (library cells streamed in unused) are
# searched as well, since they are part of the file.
tops = layout.top_cells()
if not tops:
    fail(f"{gds} holds no cell")
units = layout.dbu

print(f"{gds}, top cells {', '.join(cell.name for cell in tops)}")
print(f"{LAYER_NAME} is GDS layer {number} in {properties}\n")

counts = {}
examples = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != number:
        continue
    purpose = purposes.get((info.layer, info.datatype), f"{LAYER_NAME} datatype {info.datatype}")
    counts[purpose] = 0
    for top in tops:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            counts[purpose] += 1
            if len(examples) < EXAMPLES:
                box = shapes.shape().bbox().transformed(shapes.trans())
                examples.append(f"{purpose} in {shapes.cell().name} at ({box.left * units:.3f}, "
                                f"{box.bottom * units:.3f}) to ({box.right * units:.3f}, {box.top * units:.3f})"
                                f" of {top.name}")
            shapes.next()

print(f"{'Layer':<36} {'Shapes':>8}  Verdict")
if not counts:
    print(f"{LAYER_NAME + ', no datatype in the file':<36} {0:>8}  pass")
for purpose, count in sorted(counts.items()):
    print(f"{purpose:<36} {count:>8}  {'MISS' if count else 'pass'}")
for line in examples:
    print(f"    {line}")
misses = sum(1 for count in counts.values() if count)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if misses:
    print(f"\nTOPMETAL2 CHECK FAIL: shapes on {misses} {LAYER_NAME} datatypes")
    sys.exit(1)
print("\nTOPMETAL2 CHECK PASS")
