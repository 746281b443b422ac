# ============================================================================
# check_gds.py: GDS top cell and size against the final DEF
# ============================================================================

import os
import re
import sys

import pya

gds_file = globals().get("gds")
def_file = globals().get("def_file")
top_name = globals().get("top")


def verdict(faults, figure):
    if faults:
        print(f"FAIL gds: {len(faults)} faults, {'; '.join(faults[:3])}")
        sys.exit(1)
    print(f"PASS gds: {figure}")
    sys.exit(0)


for path in (gds_file, def_file):
    if not path or not os.path.isfile(path):
        verdict([f"no {path}"], "")

# Die and placed components of the DEF
units = die = None
components = 0
with open(def_file) as text:
    for line in text:
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(match.group(1))
        elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            die = [int(value) for value in match.groups()]
        elif match := re.match(r"COMPONENTS (\d+)", line):
            components = int(match.group(1))
            break
if units is None or die is None:
    verdict([f"no units or die area in {def_file}"], "")
die_nm = [round(value * 1000 / units) for value in die]

try:
    layout = pya.Layout()
    layout.read(gds_file)
except Exception as error:
    verdict([f"{gds_file} unreadable: {error}"], "")

faults = []
tops = [cell.name for cell in layout.top_cells()]
cell = layout.cell(top_name)
if cell is None:
    verdict([f"no cell {top_name}, top cells {tops[:3]}"], "")
if tops != [top_name]:
    faults.append(f"top cells {tops[:3]}")

# Sizes in nanometres, so that the database units of the two files drop out
box = cell.bbox()
box_nm = [round(value * layout.dbu * 1000) for value in (box.left, box.bottom, box.right, box.top)]
if box_nm != die_nm:
    faults.append(f"box {box_nm} nm, die {die_nm} nm")

# Every component is a cell instance, and vias are the other instances
placed = sum(1 for instance in cell.each_inst() if not instance.cell.name.startswith("VIA"))
if placed != components:
    faults.append(f"{placed} cell instances, {components} components in the DEF")

verdict(faults, f"top cell {top_name}, {box_nm[2] / 1000:.3f} x {box_nm[3] / 1000:.3f} um as the die, "
                f"{placed} cell instances as in the DEF")
