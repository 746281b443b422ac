#!/usr/bin/env python3
# ============================================================================
# pin_table_base.py: base block pins moved onto its refitted outline
# ============================================================================

import re
import sys
from math import lcm

base_table, config = sys.argv[1:3]

# Release 1.0's die, where the pins of the table stand
RELEASE_1_0_DIE = (134352, 200880)

# Track start and pitch of the pin layers along the edge, in nm
TRACKS = {"M4": (12, 48), "M6": (16, 64), "M5": (12, 48), "M7": (16, 64)}

# Pins closer than this along an edge form one group, which moves as a
# whole. Neighbouring groups keep two tracks of the coarser layer between
# them, or their old gap where it was smaller.
GROUP_GAP = 500
KEEP_GAP = 128

# No pin comes nearer a corner than this
END_MARGIN = 2000

# The two halves of the west edge, and the pin at the north mid-edge
LOWER_WEST = "replay_"
UPPER_WEST = "drain_"
MID_NORTH = "core_clk"


def die_size(path):
    text = open(path).read()
    core = re.search(r"^set frozen_core_size\s+\{([\d.]+) ([\d.]+)\}", text, re.M)
    margin = re.search(r"^set core_margin\s+([\d.]+)", text, re.M)
    if not core or not margin:
        sys.exit(f"pin_table_base: no frozen_core_size or core_margin in {path}")
    return tuple(round((float(side) + 2 * float(margin.group(1))) * 1000) for side in core.groups())


old_width, old_height = RELEASE_1_0_DIE
new_width, new_height = die_size(config)
old_length = {"west": old_height, "south": old_width, "north": old_width}
new_length = {"west": new_height, "south": new_width, "north": new_width}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

edges = {"west": [], "south": [], "north": []}
for line in open(base_table):
    if line.startswith("#") or not line.strip():
        continue
    name, layer, *box = line.split()
    x1, y1, x2, y2 = (int(value) for value in box)
    if x1 == 0:
        edge, centre = "west", (y1 + y2) // 2
    elif y1 == 0:
        edge, centre = "south", (x1 + x2) // 2
    elif y2 == old_height:
        edge, centre = "north", (x1 + x2) // 2
    else:
        sys.exit(f"pin_table_base: {name} is on no edge of release 1.0's die")
    start, pitch = TRACKS[layer]
    if (centre - start) % pitch:
        sys.exit(f"pin_table_base: {name} is off the {layer} tracks")
    edges[edge].append({"name": name, "layer": layer, "box": (x1, y1, x2, y2), "centre": centre})


def half(pin):
    if pin["name"].startswith(LOWER_WEST):
        return "lower"
    if pin["name"].startswith(UPPER_WEST):
        return "upper"
    return ""


# ----------------------------------------------------------------------------
# Shifts
# ----------------------------------------------------------------------------

# Every shift is toward the origin, in whole periods of the group's tracks,
# and as small as the new outline allows. A group that must move pushes the
# groups below it where their gap would close.
rows = []
summary = []
for edge, pins in edges.items():
    pins.sort(key=lambda pin: pin["centre"])
    groups = [[pins[0]]]
    for pin in pins[1:]:
        last = groups[-1][-1]
        if pin["centre"] - last["centre"] > GROUP_GAP or half(pin) != half(last):
            groups.append([pin])
        else:
            groups[-1].append(pin)

    length = new_length[edge]
    middle = length // 2
    needs = []
    for group in groups:
        period = lcm(*(TRACKS[pin["layer"]][1] for pin in group))
        top = group[-1]["centre"]
        need = max(0, top - (length - END_MARGIN))
        if edge == "west" and half(group[0]) == "lower":
            need = max(need, top - (middle - TRACKS[group[-1]["layer"]][1]))
        for pin in group:
            if edge == "north" and pin["name"] == MID_NORTH:
                start, pitch = TRACKS[pin["layer"]]
                target = start + ((middle - start) // pitch) * pitch
                need = max(need, pin["centre"] - target)
        needs.append((period, need))

    shifts = [0] * len(groups)
    for index in reversed(range(len(groups))):
        period, need = needs[index]
        if index + 1 < len(groups):
            above = groups[index + 1]
            old_gap = above[0]["centre"] - groups[index][-1]["centre"]
            keep = min(old_gap, KEEP_GAP)
            need = max(need, shifts[index + 1] - (old_gap - keep))
        shifts[index] = -(-need // period) * period

    for group, shift in zip(groups, shifts):
        for pin in group:
            x1, y1, x2, y2 = pin["box"]
            if edge == "west":
                box = (x1, y1 - shift, x2, y2 - shift)
            elif edge == "south":
                box = (x1 - shift, y1, x2 - shift, y2)
            else:
                depth = y2 - y1
                box = (x1 - shift, new_height - depth, x2 - shift, new_height)
            pin["new"] = pin["centre"] - shift
            pin["shift"] = shift
            rows.append((pin["name"], pin["layer"], *box))

    # Checks on the result
    previous = None
    spaced = {}
    for pin in pins:
        if previous is not None and pin["new"] <= previous["new"]:
            sys.exit(f"pin_table_base: {pin['name']} no longer follows {previous['name']} on the {edge} edge")
        if not END_MARGIN <= pin["new"] <= length - END_MARGIN:
            sys.exit(f"pin_table_base: {pin['name']} lies within {END_MARGIN} nm of a corner")
        start, pitch = TRACKS[pin["layer"]]
        last = spaced.get(pin["layer"])
        if last is not None and pin["new"] - last < 2 * pitch:
            sys.exit(f"pin_table_base: {pin['name']} is less than two {pin['layer']} tracks from its neighbour")
        spaced[pin["layer"]] = pin["new"]
        if edge == "west" and (half(pin) == "lower") == (pin["new"] >= middle):
            sys.exit(f"pin_table_base: {pin['name']} leaves its half of the west edge")
        previous = pin
    moved = [pin for pin in pins if pin["shift"]]
    largest = max(pins, key=lambda pin: pin["shift"])
    summary.append(f"# {edge}: {len(pins)} pins in {len(groups)} groups, {len(moved)} moved, "
                   f"largest shift {largest['shift']} nm ({largest['name']})")

print("# Generated by scripts/pin_table_base.py from flow/pins_release_1_0.txt and")
print(f"# the base block's outline of {new_width} x {new_height} nm. Do not edit.")
print("\n".join(summary))
print("# pin layer x1 y1 x2 y2, in units of 1/1000 um")
for row in sorted(rows):
    print(" ".join(str(value) for value in row))
