# ============================================================================
# image_clock.py: clock trees over a faint placement
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture

library = picture.Library(os.environ["IMAGE_LEF"].split())
design = picture.Design(os.environ["IMAGE_DEF"], library, choose=lambda name, use, rule: name)
um = design.dbu
clocks = os.environ.get("IMAGE_CLOCKS", "core_clk fab_clk").split()

# ----------------------------------------------------------------------------
# Trace each tree from its port
# ----------------------------------------------------------------------------

# The trees pass through buffers, inverters and clock gates only. Any other
# cell on a clock net ends the trace, as a register or macro does.
TREE_CELLS = ("BUF", "INV", "CKINV", "ICG")

driven = {}
for name, net in design.nets.items():
    for instance, pin in net["connections"]:
        driven[(instance, pin)] = name

trees = {}
for clock in clocks:
    if clock not in design.pins:
        picture.stop(f"no port {clock} in the DEF")
    tree = {"nets": [], "trunk": set(), "buffers": [], "gates": [], "sinks": 0}
    pending = [design.pins[clock]["net"]]
    while pending:
        name = pending.pop()
        if name in tree["nets"] or name not in design.nets:
            continue
        tree["nets"].append(name)
        for instance, pin in design.nets[name]["connections"]:
            if instance == "PIN":
                continue
            cell = design.components[instance][0]
            pins = library.macros[cell]["pins"]
            if pins.get(pin) != "INPUT":
                continue
            if not cell.startswith(TREE_CELLS):
                tree["sinks"] += 1
                continue
            tree["trunk"].add(name)
            tree["gates" if cell.startswith("ICG") else "buffers"].append(instance)
            for output, direction in pins.items():
                if direction == "OUTPUT" and (instance, output) in driven:
                    pending.append(driven[(instance, output)])
    if not tree["buffers"] and not tree["gates"]:
        picture.stop(f"{clock} has no clock tree: no buffer or clock gate on its net")
    unrouted = [name for name in tree["nets"] if not any((name, layer) in design.wires for layer in library.layers)]
    if unrouted:
        picture.stop(f"{len(unrouted)} of the {len(tree['nets'])} nets of the {clock} tree carry no wire "
                      f"({', '.join(unrouted[:3])})")
    print(f"{clock}: {len(tree['nets'])} routed nets, {len(tree['buffers'])} buffers, "
          f"{len(tree['gates'])} clock gates, {tree['sinks']} sinks")
    trees[clock] = tree

# Cross-check against the nets that the DEF marks as clock nets
marked = {name for name, net in design.nets.items() if net["use"] == "CLOCK"}
traced = {name for tree in trees.values() for name in tree["nets"]}
if not marked:
    print("note: the DEF marks no net USE CLOCK, so the trees rest on the trace alone")
elif marked != traced:
    print(f"note: {len(traced - marked)} traced nets are not marked USE CLOCK "
          f"and {len(marked - traced)} marked nets were not traced")
else:
    print(f"the {len(traced)} traced nets are exactly those marked USE CLOCK")

# ----------------------------------------------------------------------------
# Layers, bottom first
# ----------------------------------------------------------------------------

canvas = picture.Canvas(1.0 / um)
die_layer = canvas.layer("die", 0xffffff, 0x404040)
cell_layer = canvas.layer("cells", 0xe6e6e6)
macro_layer = canvas.layer("macro", 0xdcebe1, 0x8fb39c)
colors = {"core_clk": (0x1f4e9c, 0x93b4e6), "fab_clk": (0xc8471a, 0xf3ab86)}
spare = [(0x2a8a3e, 0x9bd3a6), (0x7b3294, 0xc2a5cf)]
styles = {}
for clock in clocks:
    trunk, leaf = colors.get(clock) or spare.pop(0)
    styles[clock] = {
        "color": trunk,
        "leaf": canvas.layer(clock + " leaf", leaf),
        "trunk": canvas.layer(clock + " trunk", trunk, trunk, 0, 2),
    }
for clock in clocks:
    styles[clock]["buffer"] = canvas.layer(clock + " buffer", 0xffffff, styles[clock]["color"], 0, 2)
    styles[clock]["gate"] = canvas.layer(clock + " gate", 0xffd400, styles[clock]["color"], 0, 2)
label_layer = canvas.layer("label", 0x202020)

# ----------------------------------------------------------------------------
# Placement and trees
# ----------------------------------------------------------------------------

die = design.die
die_layer.insert(pya.Box(*die))
for name, (cell, *_) in design.components.items():
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    target = macro_layer if library.macros[cell]["class"] == "BLOCK" else cell_layer
    target.insert(design.cell_box(name))

for clock, tree in trees.items():
    for name in tree["nets"]:
        target = styles[clock]["trunk" if name in tree["trunk"] else "leaf"]
        for layer in library.layers:
            boxes = design.wires.get((name, layer), ())
            for i in range(0, len(boxes), 4):
                target.insert(pya.Box(*boxes[i:i + 4]))

# Buffers, gates and ports get squares larger than the cells, so that they show
def square(shapes, centre, size):
    half = round(size * um / 2)
    shapes.insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))


for clock, tree in trees.items():
    for instance in tree["buffers"]:
        square(styles[clock]["buffer"], design.cell_box(instance).center(), 1.2)
    for instance in tree["gates"]:
        square(styles[clock]["gate"], design.cell_box(instance).center(), 2.0)
    for layer, box in design.pins[clock]["shapes"]:
        centre = box.center()
        square(styles[clock]["trunk"], centre, 2.4)
        if centre.y > (die[1] + die[3]) / 2:
            canvas.text(label_layer, clock.upper(), centre.x / um, die[3] / um + 1.5, 2.4, "centre")
        else:
            canvas.text(label_layer, clock.upper(), centre.x / um, die[1] / um - 4.0, 2.4, "centre")

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

left, bottom, right, top = (value / um for value in die)
canvas.text(label_layer, f"{design.name.upper()}  CLOCK TREES", left, top + 7, 3.0)

legend = []
for clock, tree in trees.items():
    legend += [
        (styles[clock]["trunk"], f"{clock.upper()} TO BUFFERS AND GATES"),
        (styles[clock]["leaf"], f"{clock.upper()} TO {tree['sinks']} SINKS"),
        (styles[clock]["buffer"], f"{clock.upper()} BUFFERS ({len(tree['buffers'])})"),
        (styles[clock]["gate"], f"{clock.upper()} CLOCK GATES ({len(tree['gates'])})"),
    ]
legend += [
    (cell_layer, "STANDARD CELLS"),
    (macro_layer, "SRAM MACROS"),
]
x = right + 12
for row, (shapes, text) in enumerate(legend):
    y = top - 10 - row * 6
    shapes.insert(pya.Box(round(x * um), round(y * um), round((x + 4) * um), round((y + 4) * um)))
    canvas.text(label_layer, text, x + 6, y + 0.5, 2.4)

world = pya.DBox(left - 16, bottom - 10, right + 88, top + 13)
height = int(os.environ.get("IMAGE_HEIGHT", "1500"))
canvas.save(os.environ["IMAGE_FILE"], world, round(height * world.width() / world.height()), height)
