# ============================================================================
# image_spares.py: spare cells by kind, and those a patch uses
# ============================================================================

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture

library = picture.Library(os.environ["IMAGE_LEF"].split())
design = picture.Design(os.environ["IMAGE_DEF"], library)
die = design.die
um = design.dbu

macros = {name for name, (cell, *_) in design.components.items() if library.macros[cell]["class"] == "BLOCK"}
spares = {name: cell for name, (cell, *_) in design.components.items() if re.match(r"spare_[gr]\d+_\d+_(\d+|tie)$", name)}
revision = {name: cell for name, (cell, *_) in design.components.items() if ".u_revision." in name}
if not macros:
    picture.stop("no macros placed in the DEF")
if not spares:
    picture.stop("no spare cells in the DEF")

# ----------------------------------------------------------------------------
# Use of each spare
# ----------------------------------------------------------------------------

# An unused spare has every input on its group's tie net, the flop's clock
# and scan pins aside. A revision tie is in use when its net has a load.
pin_nets = {}
driving = set()
for net, data in design.nets.items():
    for instance, pin in data["connections"]:
        if instance in spares:
            pin_nets[(instance, pin)] = net
        elif instance in revision and len(data["connections"]) > 1:
            driving.add(instance)

used = set()
for name, cell in spares.items():
    group = name.rsplit("_", 1)[0]
    for pin in library.macros[cell]["pins"]:
        if library.macros[cell]["pins"][pin] != "INPUT" or pin in ("CLK", "SE", "SI"):
            continue
        if pin_nets.get((name, pin)) not in (group + "_low", None):
            used.add(name)

# ----------------------------------------------------------------------------
# Layers, bottom first
# ----------------------------------------------------------------------------

kinds = [
    ("flop", ("SDF",), 0xd62728),
    ("gate", ("INV", "NAND", "NOR", "AND", "OR", "AO", "OA", "XOR"), 0x1f77b4),
    ("buffer", ("BUF",), 0x2ca02c),
    ("tie", ("TIE",), 0x7f7f7f),
]
canvas = picture.Canvas(1.0 / um)
die_layer = canvas.layer("die", 0xf4f4f4, 0x404040)
logic_layer = canvas.layer("logic", 0xdde3ea)
macro_layer = canvas.layer("macro", 0xb8c4b8, 0x7a8a7a)
kind_layers = {kind: canvas.layer(kind, color, color) for kind, _, color in kinds}
used_layer = canvas.layer("used", 0xffd700, 0x000000, 0, 2)
revision_layer = canvas.layer("revision", 0x9467bd, 0x9467bd)
label_layer = canvas.layer("label", 0x202020)

die_layer.insert(pya.Box(*die))
for name, (cell, *_) in design.components.items():
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")) or name in macros or name in spares:
        continue
    logic_layer.insert(design.cell_box(name))
for name in macros:
    macro_layer.insert(design.cell_box(name))


# Spare groups are a few microns wide, so each cell is drawn grown to stay
# visible at the picture's scale.
def grown(name, size):
    box = design.cell_box(name)
    return box.enlarged(round(size * um), round(size * um))


counts = {kind: 0 for kind, *_ in kinds}
for name, cell in sorted(spares.items()):
    kind = next((kind for kind, prefixes, _ in kinds if cell.startswith(prefixes)), None)
    if kind is None:
        picture.stop(f"spare {name} is a {cell}, of no known kind")
    counts[kind] += 1
    kind_layers[kind].insert(grown(name, 0.4))
for name in used:
    used_layer.insert(grown(name, 1.6))
for name in revision:
    revision_layer.insert(grown(name, 0.6 if name in driving else 0.3))

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

left, bottom, right, top = (value / um for value in die)
x = right + 12
canvas.text(label_layer, design.name.upper() + " SPARE CELLS", x, top - 3, 3.0)
canvas.text(label_layer, f"{len(spares) - counts['tie']} SPARES, {len(used)} USED", x, top - 8, 2.4)
legend = [(kind_layers[kind], f"{kind.upper()} ({counts[kind]})") for kind, *_ in kinds] + [
    (used_layer, f"USED BY THE PATCH ({len(used)})"),
    (revision_layer, "REVISION TIES"),
    (macro_layer, "SRAM MACROS"),
]
for row, (shapes, text) in enumerate(legend):
    y = top - 18 - row * 6
    shapes.insert(pya.Box(round(x * um), round(y * um), round((x + 4) * um), round((y + 4) * um)))
    canvas.text(label_layer, text, x + 6, y + 0.5, 2.4)

world = pya.DBox(left - 16, bottom - 16, right + 80, top + 16)
height = int(os.environ.get("IMAGE_HEIGHT", "1500"))
canvas.save(os.environ["IMAGE_FILE"], world, round(height * world.width() / world.height()), height)
print(f"{len(spares) - counts['tie']} spares and {counts['tie']} ties drawn, {len(used)} used: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
print("used: " + " ".join(sorted(used)))
print("revision ties with a net: " + " ".join(sorted(driving)))
