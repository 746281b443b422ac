#!/usr/bin/env python3
# ============================================================================
# hold_chains.py: hold-buffer chains of a netlist by their end pins
# ============================================================================
"""Follow each chain of hold buffers (instances named hold*) of a final
netlist to the pins that it ends at, and count chains and buffers by the
kind of those pins: scan inputs only, at least one data pin, or others.

    hold_chains.py NETLIST
"""

import collections
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L")


def read(path):
    text = open(path).read()
    instances = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not instances:
        sys.exit(f"hold_chains: no instance in {path}")
    output = {}
    loads = collections.defaultdict(list)
    for cell, name, body in instances:
        if cell in ("module", "input", "output", "wire"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if pin in OUTPUTS:
                output[name] = net
            else:
                loads[net].append((name, pin))
    return output, loads


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    output, loads = read(sys.argv[1])
    hold = [name for name in output if name.startswith("hold")]
    if not hold:
        sys.exit("hold_chains: no hold buffer in the netlist")
    driven_by_hold = {load for name in hold for load, _ in loads[output[name]] if load.startswith("hold")}
    heads = [name for name in hold if name not in driven_by_hold]

    def walk(name):
        buffers, ends = 1, []
        for load, pin in loads[output[name]]:
            if load.startswith("hold"):
                more, more_ends = walk(load)
                buffers += more
                ends += more_ends
            else:
                ends.append(pin)
        return buffers, ends

    chains = collections.Counter()
    buffers = collections.Counter()
    for head in heads:
        count, ends = walk(head)
        if ends and all(pin == "SI" for pin in ends):
            kind = "scan inputs only"
        elif "D" in ends:
            kind = "a data pin"
        else:
            kind = "other pins"
        chains[kind] += 1
        buffers[kind] += count
    print(f"{len(hold)} hold buffers in {len(heads)} chains")
    for kind in ("scan inputs only", "a data pin", "other pins"):
        print(f"{kind:<18} {chains[kind]:6d} chains {buffers[kind]:6d} buffers")
    if sum(buffers.values()) != len(hold):
        sys.exit("hold_chains: chains do not account for every hold buffer")


if __name__ == "__main__":
    main()
