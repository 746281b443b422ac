#!/usr/bin/env python3
# ============================================================================
# power_table.py: tables of power by unit and by component
# ============================================================================
"""Sum the per-instance power that scripts/power_breakdown.tcl wrote for a
window into one table by component and one by unit and component.

Flops are split into their clock-pin part (the flop with its data pins and
output still) and their data part (the rest). Every figure is in mW at SS
over the window of the power check's run.

    power_table.py WINDOW.tsv [--total MW]

With --total the standard-cell sum must be within 0.5% of the power
check's figure for the same window, or the script fails.
"""

import argparse
import collections
import sys

COMPONENTS = ["clock_tree", "clock_gate", "flop_clock", "flop_data",
              "logic", "hold_buffer", "port_buffer", "spare"]


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "unit", "component"]:
            sys.exit(f"power_table: {path} has no breakdown header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_table: {path}:{number} has {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    return rows


def split(rows):
    by_component = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    sram = 0.0
    for row in rows:
        total = float(row["total_mw"])
        kind = row["component"]
        if kind == "sram":
            sram += total
            continue
        if kind == "flop":
            clock = float(row["clock_only_mw"])
            parts = {"flop_clock": clock, "flop_data": total - clock}
        else:
            if kind not in COMPONENTS:
                sys.exit(f"power_table: unknown component {kind}")
            parts = {kind: total}
        counts[kind] += 1
        unit = row["unit"]
        if unit.startswith("u_gate_"):
            unit = "clock_gates"
        elif unit.endswith("_reset_sync"):
            unit = "resets"
        for name, value in parts.items():
            by_component[name] += value
            by_unit[unit][name] += value
    return by_component, by_unit, counts, sram


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--total", type=float)
    args = parser.parse_args()
    rows = read(args.tsv)
    by_component, by_unit, counts, sram = split(rows)
    cells = sum(by_component.values())

    print(f"Power by component, mW at SS ({args.tsv})")
    print(f"{'component':<12} {'mW':>8} {'share':>7} {'cells':>7}")
    for name in COMPONENTS:
        kind = "flop" if name.startswith("flop") else name
        print(f"{name:<12} {by_component[name]:8.3f} {100 * by_component[name] / cells:6.1f}% {counts[kind]:7d}")
    print(f"{'cells':<12} {cells:8.3f}")
    print(f"{'srams':<12} {sram:8.3f}")
    print()
    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    short = ["tree", "gate", "f_clk", "f_data", "logic", "hold", "port", "spare"]
    print(f"{'unit':<16}" + "".join(f"{name:>8}" for name in short) + f"{'total':>9}")
    for unit in units:
        values = [by_unit[unit][name] for name in COMPONENTS]
        print(f"{unit:<16}" + "".join(f"{value:8.3f}" for value in values) + f"{sum(values):9.3f}")
    if args.total is not None and abs(cells - args.total) > 0.005 * args.total:
        sys.exit(f"power_table: cells sum {cells:.3f} mW against {args.total:.3f} mW of the power check")


if __name__ == "__main__":
    main()
