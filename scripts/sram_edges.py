#!/usr/bin/env python3
# ============================================================================
# sram_edges.py: clock edges and accesses of each SRAM in a window
# ============================================================================
"""Count, for every SRAM macro, the rising edges of each port clock and the
cycles in which that port's enable is high, from the pin activity that the
power check writes (NAME.pins.saif). An edge with the enable low carries no
access.

    sram_edges.py WINDOW.pins.saif PERIOD_NS
"""

import re
import sys

PORTS = (("read", "rclk", "ren_in"), ("write", "wclk", "wen_in"))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    period_ps = float(sys.argv[2]) * 1000
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration:
        sys.exit("sram_edges: no duration")
    cycles = int(duration.group(1)) / period_ps
    blocks = re.findall(r"\(INSTANCE (\S*u_macro)\n\(NET\n(.*?)\n\)\n\)", text, re.S)
    if not blocks:
        sys.exit("sram_edges: no SRAM instance in the activity")
    print(f"window {cycles:.0f} cycles of {period_ps:.0f} ps")
    print(f"{'macro':<44} {'port':<6} {'edges':>7} {'accesses':>9} {'idle edges':>11}")
    totals = {"read": [0, 0], "write": [0, 0]}
    for name, body in blocks:
        pins = {}
        for pin, t1, toggles in re.findall(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)", body):
            pins[pin] = (int(t1), int(toggles))
        for port, clock, enable in PORTS:
            if clock not in pins or enable not in pins:
                sys.exit(f"sram_edges: {name} has no {clock} or {enable}")
            edges = pins[clock][1] // 2
            accesses = round(pins[enable][0] / period_ps)
            totals[port][0] += edges
            totals[port][1] += accesses
            label = name.replace("\\", "")
            print(f"{label:<44} {port:<6} {edges:7d} {accesses:9d} {edges - accesses:11d}")
    for port, (edges, accesses) in totals.items():
        print(f"{'all':<44} {port:<6} {edges:7d} {accesses:9d} {edges - accesses:11d}")


if __name__ == "__main__":
    main()
