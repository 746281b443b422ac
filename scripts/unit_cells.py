# ============================================================================
# unit_cells.py: standard cells and area by unit from synthesis
# ============================================================================

import re
import sys

MACRO = re.compile(r"^fakeregfile_")
FLOP = re.compile(r"^(DFF|SDF)")


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+?) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "macros": 0, "macro_area": 0.0}
            continue
        row = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)\s*$", line)
        if name is None or row is None or row.group(3) == "cells":
            continue
        count, area, cell = int(row.group(1)), float(row.group(2)), row.group(3)
        figures = modules[name]
        if MACRO.match(cell):
            figures["macros"] += count
            figures["macro_area"] += area
        else:
            figures["cells"] += count
            figures["area"] += area
            if FLOP.match(cell):
                figures["flops"] += count
    return modules


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unit_cells.py CELLS_BY_MODULE TOP UNIT...")
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    units = sys.argv[3:]
    rows = []
    for unit in units + [top]:
        if unit not in modules:
            sys.exit(f"FAIL no module {unit} in {sys.argv[1]}")
        rows.append((unit if unit != top else "top level", modules[unit]))
    if "design hierarchy" not in modules:
        sys.exit(f"FAIL no total in {sys.argv[1]}")
    total = modules["design hierarchy"]
    cells = sum(figures["cells"] for _, figures in rows)
    if cells != total["cells"]:
        sys.exit(f"FAIL units add to {cells} cells, the total is {total['cells']}")

    print(f"{'unit':<18} {'cells':>8} {'flops':>7} {'area_um2':>10} {'macros':>7}")
    for unit, figures in rows:
        print(f"{unit:<18} {figures['cells']:>8} {figures['flops']:>7} {figures['area']:>10.1f} {figures['macros']:>7}")
    print(f"{'total':<18} {total['cells']:>8} {total['flops']:>7} {total['area']:>10.1f} {total['macros']:>7}")
    outside = total["cells"] - modules["dq_store_check"]["cells"] if "dq_store_check" in modules else None
    if outside is not None:
        print(f"{'outside store check':<18} {outside:>8}")


if __name__ == "__main__":
    main()
