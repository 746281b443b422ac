# ============================================================================
# image_routing.py: routing track use by layer, with a table
# ============================================================================

import os
import sys

import numpy
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture


# Nets of a patch (IMAGE_NETS, one name a line) keep their wires apart, so
# that the use along each of them can be measured.
patch_nets = set()
if os.environ.get("IMAGE_NETS"):
    patch_nets = set(open(os.environ["IMAGE_NETS"]).read().split())


def group(name, use, rule):
    if use in ("POWER", "GROUND", "SPECIAL"):
        return "power"
    if name in patch_nets:
        return "patch " + name
    return rule or "signal"


definition = os.environ["IMAGE_DEF"]
library = picture.Library(os.environ["IMAGE_LEF"].split())
design = picture.Design(definition, library, choose=group, connections=bool(patch_nets))
layers = os.environ.get("IMAGE_LAYERS", "M2 M3 M4 M5 M6 M7").split()
um = design.dbu
left, bottom, right, top = design.die

for layer in layers:
    if not any(design.wires.get((name, layer)) for name in ["signal"] + list(design.rules)):
        picture.stop(f"no signal or clock wires on {layer}")

# The west column is the group of macros with the smallest x
macros = [name for name, (cell, *_) in design.components.items() if library.macros[cell]["class"] == "BLOCK"]
if not macros:
    picture.stop("no SRAM macros in the DEF")
west = min(design.components[name][1] for name in macros)
column = pya.Box()
for name in macros:
    if design.components[name][1] == west:
        column += design.cell_box(name)
core = design.core()

# Every bank column, west to east, from the macros of the most common kind
kinds = [design.components[name][0] for name in macros]
bank_kind = max(set(kinds), key=kinds.count)
bank_columns = {}
for name in macros:
    if design.components[name][0] == bank_kind:
        x = design.components[name][1]
        bank_columns[x] = bank_columns.get(x, pya.Box()) + design.cell_box(name)
bank_columns = [bank_columns[x] for x in sorted(bank_columns)]

# ----------------------------------------------------------------------------
# Track occupancy
# ----------------------------------------------------------------------------

# Each layer is a grid of its preferred-direction tracks by 50 nm steps
# along them: 0 free, 1 signal or clock wire, 2 power or macro obstruction.
# A shape takes every track on which a minimum-width wire would be closer
# to it than the spacing rule allows, so a wire of the default rule takes
# its own track and a wire of a wider rule also takes its neighbours.
STEP = um // 20
TILE = 2 * um
tile_columns = (right - left + TILE - 1) // TILE
tile_rows = (top - bottom + TILE - 1) // TILE


def occupancy(layer):
    rules = library.layers.get(layer, {})
    if not rules.get("direction") or rules["width"] is None or rules["spacing"] is None:
        picture.stop(f"no direction, width or spacing for {layer} in the LEF files")
    horizontal = rules["direction"] == "HORIZONTAL"
    width = round(rules["width"] * um)
    spacing = round(rules["spacing"] * um)
    tracks = numpy.unique(numpy.concatenate([
        start + step * numpy.arange(count)
        for start, count, step in design.tracks.get(("Y" if horizontal else "X", layer), [])]))
    if len(tracks) == 0:
        picture.stop(f"no {layer} tracks in the DEF")
    length = (right - left if horizontal else top - bottom) // STEP + 1
    grid = numpy.zeros((len(tracks), length), numpy.uint8)
    origin = left if horizontal else bottom

    def mark(boxes, value, space):
        boxes = numpy.array(boxes, numpy.int64).reshape(-1, 4)
        if not horizontal:
            boxes = boxes[:, [1, 0, 3, 2]]
        lows = numpy.searchsorted(tracks, boxes[:, 1] - space - width // 2, "right")
        highs = numpy.searchsorted(tracks, boxes[:, 3] + space + width // 2, "left")
        starts = numpy.maximum(boxes[:, 0] - origin, 0) // STEP
        ends = (boxes[:, 2] - origin + STEP - 1) // STEP
        for low, high, start, end in zip(lows.tolist(), highs.tolist(), starts.tolist(), ends.tolist()):
            grid[low:high, start:end] = value

    for name in ["signal"] + list(design.rules) + sorted("patch " + net for net in patch_nets):
        rule_spacing = design.rules.get(name, {}).get(layer, (None, None))[1]
        mark(design.wires.get((name, layer), ()), 1, rule_spacing or spacing)
    mark(design.wires.get(("power", layer), ()), 2, spacing)
    for name in macros:
        for box in design.obstructions(name, layer):
            mark((box.left, box.bottom, box.right, box.top), 2, spacing)
    return horizontal, tracks, grid


def share(horizontal, tracks, grid, box):
    across = (box.bottom, box.top) if horizontal else (box.left, box.right)
    along = (box.left, box.right) if horizontal else (box.bottom, box.top)
    rows = slice(numpy.searchsorted(tracks, across[0]), numpy.searchsorted(tracks, across[1]))
    origin = left if horizontal else bottom
    window = grid[rows, (along[0] - origin) // STEP:(along[1] - origin) // STEP]
    total = window.size
    blocked = numpy.count_nonzero(window == 2) / total
    used = numpy.count_nonzero(window == 1) / max(total * (1 - blocked), 1)
    return used, blocked


def tiles(horizontal, tracks, grid):
    per_tile = TILE // STEP
    padded = numpy.zeros((grid.shape[0], -(-grid.shape[1] // per_tile) * per_tile), numpy.uint8)
    padded[:, :grid.shape[1]] = grid
    shape = (grid.shape[0], -1, per_tile)
    used = numpy.count_nonzero(padded.reshape(shape) == 1, axis=2)
    free = numpy.count_nonzero(padded.reshape(shape) == 0, axis=2) + used
    last = (tile_rows if horizontal else tile_columns) - 1
    row = numpy.minimum((tracks - (bottom if horizontal else left)) // TILE, last)
    used_sum = numpy.zeros((row.max() + 1, used.shape[1]))
    free_sum = numpy.zeros_like(used_sum)
    numpy.add.at(used_sum, row, used)
    numpy.add.at(free_sum, row, free)
    total = numpy.zeros_like(used_sum)
    numpy.add.at(total, row, numpy.full(used.shape, per_tile))
    ratio = numpy.where(free_sum > 0.1 * total, used_sum / numpy.maximum(free_sum, 1), -1.0)
    return ratio if horizontal else ratio.T


# Spare groups, each with 5 um on every side, and the box of each patch
# net's wires
spare_boxes = {}
for name, (cell, *_) in design.components.items():
    if name.startswith("spare_") and name.count("_") == 3:
        key = name.rsplit("_", 1)[0]
        spare_boxes[key] = spare_boxes.get(key, pya.Box()) + design.cell_box(name)
used_groups = set()
for net in patch_nets:
    for instance, pin in design.nets.get(net, {}).get("connections", []):
        if instance.startswith("spare_") and instance.count("_") == 3:
            used_groups.add(instance.rsplit("_", 1)[0])
margin = 5 * um
spare_windows = {key: box.enlarged(margin, margin) & core for key, box in spare_boxes.items()}
net_windows = {}
for net in patch_nets:
    box = pya.Box()
    for layer in layers:
        boxes = numpy.array(design.wires.get(("patch " + net, layer), ()), numpy.int64).reshape(-1, 4)
        for x1, y1, x2, y2 in boxes.tolist():
            box += pya.Box(x1, y1, x2, y2)
    if not box.empty():
        net_windows[net] = box.enlarged(um // 2, um // 2) & core
if patch_nets and not net_windows:
    picture.stop("none of the patch nets has wires in the DEF")

results = []
window_use = []
column_use = []
for layer in layers:
    horizontal, tracks, grid = occupancy(layer)
    if spare_windows:
        spare_use = {key: share(horizontal, tracks, grid, box)[0] for key, box in spare_windows.items()}
        net_use = [share(horizontal, tracks, grid, box)[0] for box in net_windows.values()]
        window_use.append((layer, spare_use, net_use))
    crossing = None
    if horizontal:
        middle = (column.center().x - left) // STEP
        rows = slice(numpy.searchsorted(tracks, column.bottom), numpy.searchsorted(tracks, column.top))
        line = grid[rows, middle]
        crossing = (numpy.count_nonzero(line == 1), numpy.count_nonzero(line != 2), len(line))
    results.append((layer, horizontal, share(horizontal, tracks, grid, core),
                    share(horizontal, tracks, grid, column), crossing, tiles(horizontal, tracks, grid)))
    if horizontal:
        column_use.append((layer, [share(horizontal, tracks, grid, box) for box in bank_columns]))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

lines = [
    f"Generated by flow/image_routing.py from {os.environ.get('IMAGE_SOURCE') or definition}",
    "",
    "Use is the share of the free track length that signal and clock wires take.",
    "Power straps and macro obstructions are not free, and their share is given",
    "as blocked. A wire takes every track on which a minimum-width wire would be",
    "closer to it than the spacing rule allows.",
    "",
    "Core {:.3f} {:.3f} {:.3f} {:.3f} um, west SRAM column {:.3f} {:.3f} {:.3f} {:.3f} um.".format(
        *(value / um for value in (core.left, core.bottom, core.right, core.top,
                                   column.left, column.bottom, column.right, column.top))),
    "",
    f"{'Layer':<6} {'Direction':<11} {'Core use':>9} {'Core blocked':>13} {'Column use':>11} {'Column blocked':>15}",
]
for layer, horizontal, (core_used, core_blocked), (column_used, column_blocked), _, _ in results:
    column_text = f"{100 * column_used:10.1f}%" if column_blocked < 0.9 else f"{'-':>11}"
    lines.append(f"{layer:<6} {'horizontal' if horizontal else 'vertical':<11} {100 * core_used:8.1f}% "
                 f"{100 * core_blocked:12.1f}% {column_text} {100 * column_blocked:14.1f}%")
lines += ["", f"Use over each bank column, west to east, at x = "
          + ", ".join(f"{box.left / um:.1f}" for box in bank_columns) + " um:", ""]
for layer, shares in column_use:
    if any(blocked < 0.9 for _, blocked in shares):
        lines.append(f"{layer:<6} " + " ".join(f"{100 * used:6.1f}%" if blocked < 0.9 else f"{'-':>7}"
                                              for used, blocked in shares))
lines.append("")
for layer, horizontal, _, _, crossing, _ in results:
    if crossing and crossing[1]:
        used, free, count = crossing
        lines.append(f"{layer} tracks at the middle of the west column: {count} in all, {free} free, "
                     f"{used} taken ({100 * used / free:.1f}% of the free ones)")
if window_use:
    lines += ["", f"Use around the {len(spare_windows)} spare groups (5 um on every side) and along the "
              f"{len(net_windows)} patch nets (box of each net's wires), {len(used_groups)} groups used:", "",
              f"{'Layer':<6} {'All groups':>11} {'Used groups':>12} {'Busiest group':>14} "
              f"{'Patch nets':>11} {'Busiest net':>12}"]
    for layer, spare_use, net_use in window_use:
        values = list(spare_use.values())
        used = [spare_use[key] for key in used_groups] or [0.0]
        net_text = (f"{100 * sum(net_use) / len(net_use):10.1f}% {100 * max(net_use):11.1f}%"
                    if net_use else f"{'-':>11} {'-':>12}")
        lines.append(f"{layer:<6} {100 * sum(values) / len(values):10.1f}% {100 * sum(used) / len(used):11.1f}% "
                     f"{100 * max(values):13.1f}% {net_text}")
table = "\n".join(lines) + "\n"
open(os.environ["IMAGE_TABLE"], "w").write(table)
print(table, end="")

# ----------------------------------------------------------------------------
# Picture: one map per layer, side by side
# ----------------------------------------------------------------------------

PALETTE = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4a0016]
canvas = picture.Canvas(1.0 / um)
blocked_layer = canvas.layer("blocked", 0xb4b4b4)
bands = [canvas.layer(f"use {10 * i}", color) for i, color in enumerate(PALETTE)]
outline_layer = canvas.layer("die", 0xffffff, 0x404040, 1, 1)
macro_layer = canvas.layer("macro", 0xffffff, 0x2f6fb0, 1, 1)
column_layer = canvas.layer("west column", 0xffffff, 0x000000, 1, 3)
label_layer = canvas.layer("label", 0x202020)

gap = 14 * um
for index, (layer, horizontal, core_share, column_share, _, ratio) in enumerate(results):
    offset = index * (right - left + gap)
    for row in range(ratio.shape[0]):
        for tile in range(ratio.shape[1]):
            x = left + offset + tile * TILE
            y = bottom + row * TILE
            box = pya.Box(x, y, min(x + TILE, right + offset), min(y + TILE, top))
            value = ratio[row, tile]
            (blocked_layer if value < 0 else bands[min(int(value * 10), 9)]).insert(box)
    outline_layer.insert(pya.Box(left + offset, bottom, right + offset, top))
    for name in macros:
        macro_layer.insert(design.cell_box(name).moved(offset, 0))
    column_layer.insert(column.moved(offset, 0))
    centre = (left + offset + (right - left) / 2) / um
    direction = "HORIZONTAL" if horizontal else "VERTICAL"
    canvas.text(label_layer, f"{layer} {direction}", centre, top / um + 4, 4.0, "centre")
    column_text = f"{100 * column_share[0]:.0f}%" if column_share[1] < 0.9 else "BLOCKED"
    canvas.text(label_layer, f"CORE {100 * core_share[0]:.0f}%  WEST COLUMN {column_text}",
                centre, bottom / um - 7, 3.0, "centre")

# Colour scale
scale_left = left / um
scale_y = bottom / um - 22
for i, shapes in enumerate([blocked_layer] + bands):
    x = scale_left + i * 16 + (4 if i else 0)
    shapes.insert(pya.DBox(x, scale_y, x + 16, scale_y + 5).to_itype(1.0 / um))
    text = "BLOCKED" if i == 0 else f"{10 * (i - 1)}"
    canvas.text(label_layer, text, x + (8 if i == 0 else 0), scale_y - 5, 2.6, "centre")
canvas.text(label_layer, "100%", scale_left + 10 * 16 + 4, scale_y - 5, 2.6, "centre")
canvas.text(label_layer, "TRACK USE PER 2 UM TILE, SIGNAL AND CLOCK WIRES OVER FREE TRACKS.  "
            "BLACK FRAME: WEST SRAM COLUMN",
            scale_left + 11 * 16 + 12, scale_y + 1, 3.0)

end = left + len(results) * (right - left + gap) - gap
world = pya.DBox(left / um - 4, bottom / um - 32, end / um + 4, top / um + 12)
width = int(os.environ.get("IMAGE_WIDTH", "3000"))
canvas.save(os.environ["IMAGE_FILE"], world, width, round(width * world.height() / world.width()))
