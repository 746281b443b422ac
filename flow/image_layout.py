# ============================================================================
# image_layout.py: placement picture with macros, channels and pins
# ============================================================================

import os
import sys
from collections import defaultdict

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture

library = picture.Library(os.environ["IMAGE_LEF"].split())
design = picture.Design(os.environ["IMAGE_DEF"], library, nets=False)
die = design.die
um = design.dbu

macros = {name for name, (cell, *_) in design.components.items() if library.macros[cell]["class"] == "BLOCK"}
if not macros:
    picture.stop("no macros placed in the DEF")
if not design.pins:
    picture.stop("no pins in the DEF")

# ----------------------------------------------------------------------------
# Layers, bottom first
# ----------------------------------------------------------------------------

canvas = picture.Canvas(1.0 / um)
die_layer = canvas.layer("die", 0xf4f4f4, 0x404040)
channel_layer = canvas.layer("channel", 0xe8a33d, 0xe8a33d, 5)
logic_layer = canvas.layer("logic", 0xa9bcd6)
register_layer = canvas.layer("register", 0x4a6fa5)
macro_layer = canvas.layer("macro", 0x2e8b57, 0x1d5c3a, 0, 2)
pin_colors = {"M4": 0xd62728, "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x8c564b}
pin_layers = {layer: canvas.layer("pin " + layer, color) for layer, color in pin_colors.items()}
label_layer = canvas.layer("label", 0x202020)
macro_label_layer = canvas.layer("macro label", 0xffffff)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

die_layer.insert(pya.Box(*die))
for box in design.blockages:
    channel_layer.insert(box)

# Fill, decap and tap cells would hide the placement, so they are left out
for name, (cell, *_) in design.components.items():
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")) or name in macros:
        continue
    target = register_layer if cell.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")) else logic_layer
    target.insert(design.cell_box(name))

for name in macros:
    box = design.cell_box(name)
    macro_layer.insert(box)
    words = name.removesuffix(".u_macro").split(".")[-1].removeprefix("u_").split("_")
    for line, word in enumerate(words):
        y = box.top / um - 6 - line * 2.4
        canvas.text(macro_label_layer, word.upper(), box.center().x / um, y, 1.5, "centre")

# ----------------------------------------------------------------------------
# Pins, ticked inward from the edge
# ----------------------------------------------------------------------------

tick = round(1.5 * um)
edges = defaultdict(list)
for name, pin in design.pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    for layer, box in pin["shapes"]:
        centre = box.center()
        distances = {"west": centre.x - die[0], "south": centre.y - die[1],
                     "east": die[2] - centre.x, "north": die[3] - centre.y}
        edge = min(distances, key=distances.get)
        if edge in ("west", "east"):
            x = die[0] if edge == "west" else die[2] - tick
            pin_layers.get(layer, label_layer).insert(pya.Box(x, box.bottom, x + tick, box.top))
            edges[edge].append((centre.y, name))
        else:
            y = die[1] if edge == "south" else die[3] - tick
            pin_layers.get(layer, label_layer).insert(pya.Box(box.left, y, box.right, y + tick))
            edges[edge].append((centre.x, name))

# ----------------------------------------------------------------------------
# Port groups, bracketed outside the edge
# ----------------------------------------------------------------------------

# A group holds the pins of one name prefix on an edge, split at gaps of
# 20 um or more. Labels that would overlap go to lanes further out.
size = 2.2
lane_pitch = 5.0
stroke = um // 16


def label(edge, low, high, lane, text):
    distance = round((1.5 + lane * lane_pitch) * um)
    region = pya.TextGenerator.default_generator().text(text, canvas.layout.dbu, size / 0.7)
    if edge in ("west", "east"):
        region.transform(pya.Trans(1, False, 0, 0))
        box = region.bbox()
        x = die[0] - distance if edge == "west" else die[2] + distance
        label_layer.insert(pya.Box(x - stroke, low, x + stroke, high))
        shift = x - um - box.right if edge == "west" else x + um - box.left
        region.move(shift, (low + high) // 2 - box.center().y)
    else:
        box = region.bbox()
        y = die[1] - distance if edge == "south" else die[3] + distance
        label_layer.insert(pya.Box(low, y - stroke, high, y + stroke))
        shift = y - um - box.top if edge == "south" else y + um - box.bottom
        region.move((low + high) // 2 - box.center().x, shift)
    label_layer.insert(region)


for edge, pins in edges.items():
    runs = []
    for position, name in sorted(pins, key=lambda pin: (pin[1].split("_")[0], pin[0])):
        prefix = name.split("_")[0]
        if runs and runs[-1]["prefix"] == prefix and position - runs[-1]["high"] < 20 * um:
            runs[-1]["high"] = position
            runs[-1]["names"].add(name)
        else:
            runs.append({"prefix": prefix, "low": position, "high": position, "names": {name}})
    lanes = []
    for run in sorted(runs, key=lambda run: run["low"]):
        text = run["prefix"].upper() + "_*" if len(run["names"]) > 1 else min(run["names"]).upper()
        half = len(text) * 0.6 * size / 0.7 * um / 2
        centre = (run["low"] + run["high"]) / 2
        start, end = min(run["low"], centre - half), max(run["high"], centre + half)
        lane = next((i for i, last in enumerate(lanes) if last + um < start), len(lanes))
        if lane == len(lanes):
            lanes.append(end)
        else:
            lanes[lane] = end
        label(edge, run["low"], run["high"], lane, text)

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

left, bottom, right, top = (value / um for value in die)
x = right + 12
canvas.text(label_layer, design.name.upper(), x, top - 3, 3.0)
canvas.text(label_layer, f"{right - left:.3f} X {top - bottom:.3f} UM", x, top - 8, 2.4)

legend = [
    (register_layer, "REGISTERS"),
    (logic_layer, "OTHER CELLS"),
    (macro_layer, "SRAM MACROS"),
    (channel_layer, "CHANNEL KEEP-OUT"),
] + [(shapes, f"PIN ON {layer}") for layer, shapes in pin_layers.items()]
for row, (shapes, text) in enumerate(legend):
    y = top - 18 - row * 6
    shapes.insert(pya.Box(round(x * um), round(y * um), round((x + 4) * um), round((y + 4) * um)))
    canvas.text(label_layer, text, x + 6, y + 0.5, 2.4)

world = pya.DBox(left - 16, bottom - 16, right + 60, top + 16)
height = int(os.environ.get("IMAGE_HEIGHT", "1500"))
canvas.save(os.environ["IMAGE_FILE"], world, round(height * world.width() / world.height()), height)
print(f"{len(macros)} macros, {len(design.pins)} pins, {len(design.blockages)} keep-outs drawn")
