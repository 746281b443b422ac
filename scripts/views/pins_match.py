# ============================================================================
# pins_match.py: LEF pins against the pins of the final DEF
# ============================================================================

import os
import re
import sys
from collections import defaultdict

# DEF orientations as (xx, xy, yx, yy) applied to a shape about its pin origin
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def place(rect, origin, orientation):
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    corners = [(x * xx + y * xy, x * yx + y * yy) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = sorted(x + origin[0] for x, _ in corners)
    ys = sorted(y + origin[1] for _, y in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def def_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise SystemExit(f"FAIL lef pins: no PINS section in {path}")
    scale = 1000 / units
    shapes = defaultdict(list)
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name is None:
            continue
        # A pin holds one or more ports, each with its shapes and one placement
        for port in re.split(r"\+\s+PORT", statement):
            rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not rects:
                continue
            if placed is None:
                raise SystemExit(f"FAIL lef pins: DEF pin {name.group(1)} has shapes but no placement")
            origin = (int(placed.group(1)), int(placed.group(2)))
            for layer, *corners in rects:
                box = place(tuple(int(value) for value in corners), origin, placed.group(3))
                shapes[name.group(1)].append((layer,) + tuple(round(value * scale) for value in box))
    return shapes


def lef_pins(path):
    shapes = defaultdict(list)
    for line in open(path):
        name, layer, *box = line.split()
        shapes[name].append((layer,) + tuple(int(value) for value in box))
    return shapes


def main():
    for path in sys.argv[1:3]:
        if not os.path.isfile(path):
            print(f"FAIL lef pins: no {path}")
            sys.exit(1)
    lef = lef_pins(sys.argv[1])
    placed = def_pins(sys.argv[2])
    faults = []
    for name in sorted(set(lef) | set(placed)):
        if name not in lef:
            faults.append(f"{name} missing from the LEF")
        elif name not in placed:
            faults.append(f"{name} missing from the DEF")
        elif sorted(lef[name]) != sorted(placed[name]):
            faults.append(f"{name} LEF {sorted(lef[name])[0]} DEF {sorted(placed[name])[0]}")
    if faults:
        print(f"FAIL lef pins: {len(faults)} faults, {'; '.join(faults[:3])}")
        sys.exit(1)
    count = sum(len(shapes) for shapes in placed.values())
    print(f"PASS lef pins: {len(placed)} pins with {count} shapes match the DEF in name, layer and position")


main()
