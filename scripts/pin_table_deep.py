#!/usr/bin/env python3
# ============================================================================
# pin_table_deep.py: the deep block's pins from release 1.0's
# ============================================================================

import re
import sys

base_table, deep_config = sys.argv[1:3]

# Release 1.0's die, where the pins of the table stand. The base block's
# own outline has changed since.
RELEASE_1_0_DIE = (134352, 200880)

# Ports that carry a slice position grow by one bit in each lane. Widths
# are given lane by lane from bit 0, in the base block and in the deep one.
WIDENED = {
    "drain_age":       ([9, 9], [10, 10]),
    "stchk_age":       ([9], [10]),
    "replay_miss_pos": ([9], [10]),
    "replay_tag0":     ([9, 1], [10, 1]),
    "replay_tag1":     ([9, 1], [10, 1]),
}

# Track start and pitch of the pin layers, in nm, along the edge
TRACKS = {"M4": (12, 48), "M6": (16, 64), "M5": (12, 48), "M7": (16, 64)}


def die_size(path):
    text = open(path).read()
    core = re.search(r"^set frozen_core_size\s+\{([\d.]+) ([\d.]+)\}", text, re.M)
    margin = re.search(r"^set core_margin\s+([\d.]+)", text, re.M)
    if not core or not margin:
        sys.exit(f"pin_table_deep: no frozen_core_size or core_margin in {path}")
    return [round((float(side) + 2 * float(margin.group(1))) * 1000) for side in core.groups()]


base_width, base_height = RELEASE_1_0_DIE
deep_width, deep_height = die_size(deep_config)

# ----------------------------------------------------------------------------
# Release 1.0's pins by edge
# ----------------------------------------------------------------------------

pins = []
for line in open(base_table):
    if line.startswith("#") or not line.strip():
        continue
    name, layer, *box = line.split()
    x1, y1, x2, y2 = (int(value) for value in box)
    if x1 == 0:
        edge, centre, shape = "west", (y1 + y2) // 2, (x2 - x1, y2 - y1)
    elif y1 == 0:
        edge, centre, shape = "south", (x1 + x2) // 2, (x2 - x1, y2 - y1)
    elif y2 == base_height:
        edge, centre, shape = "north", (x1 + x2) // 2, (x2 - x1, y2 - y1)
    else:
        sys.exit(f"pin_table_deep: {name} is on no edge of the base block")
    pins.append((name, layer, edge, centre, shape))

# ----------------------------------------------------------------------------
# Names of the deep block
# ----------------------------------------------------------------------------

# A base bit keeps its place under its new index, and each new bit goes
# beside the top bit of its lane.
def deep_bits(port, bit):
    base_lanes, deep_lanes = WIDENED[port]
    base_start = deep_start = 0
    for base_lane, deep_lane in zip(base_lanes, deep_lanes):
        if bit < base_start + base_lane:
            offset = bit - base_start
            bits = [deep_start + offset]
            if offset == base_lane - 1:
                bits += list(range(deep_start + base_lane, deep_start + deep_lane))
            return bits
        base_start += base_lane
        deep_start += deep_lane
    sys.exit(f"pin_table_deep: {port}[{bit}] lies outside its lanes")


placed = []
for name, layer, edge, centre, shape in pins:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match and match.group(1) in WIDENED:
        port = match.group(1)
        for index, bit in enumerate(deep_bits(port, int(match.group(2)))):
            placed.append((f"{port}[{bit}]", layer, edge, centre, shape, index))
    else:
        placed.append((name, layer, edge, centre, shape, 0))

for port, (_, deep_lanes) in WIDENED.items():
    count = sum(1 for row in placed if row[0].startswith(port + "["))
    if count != sum(deep_lanes):
        sys.exit(f"pin_table_deep: {count} bits of {port}, not {sum(deep_lanes)}")

# ----------------------------------------------------------------------------
# Places along the deep block's edges
# ----------------------------------------------------------------------------

# Each pin keeps its share of its edge, which spreads the pins over the
# longer edges, and takes the nearest free track of its layer. Pins on one
# layer stay two tracks apart, as in release 1.0. A new bit comes after its
# lane's top bit.
scale = {"west": deep_height / base_height, "south": deep_width / base_width,
         "north": deep_width / base_width}
length = {"west": deep_height, "south": deep_width, "north": deep_width}
taken = {}
rows = []
for name, layer, edge, centre, shape, order in sorted(placed, key=lambda row: (row[2], row[3], row[5], row[0])):
    start, pitch = TRACKS[layer]
    used = taken.setdefault((edge, layer), set())
    target = round((centre * scale[edge] - start) / pitch)
    for step in range(0, 4000):
        choices = [target + step, target - step] if step else [target]
        free = [track for track in choices
                if 2000 <= start + track * pitch <= length[edge] - 2000
                and not used & {track - 1, track, track + 1}]
        if free:
            track = free[0]
            break
    else:
        sys.exit(f"pin_table_deep: no free {layer} track for {name}")
    used.add(track)
    middle = start + track * pitch
    across, depth = shape if edge != "west" else (shape[1], shape[0])
    if edge == "west":
        box = (0, middle - across // 2, depth, middle + across // 2)
    elif edge == "south":
        box = (middle - across // 2, 0, middle + across // 2, depth)
    else:
        box = (middle - across // 2, deep_height - depth, middle + across // 2, deep_height)
    rows.append((name, layer, *box))

print("# Generated by scripts/pin_table_deep.py from flow/pins_release_1_0.txt and")
print("# the frozen outlines of both blocks. Do not edit.")
print("# pin layer x1 y1 x2 y2, in units of 1/1000 um")
for row in sorted(rows):
    print(" ".join(str(value) for value in row))
