#!/usr/bin/env python3
# ============================================================================
# drop_outputs.py: netlist copy without the named outputs
# ============================================================================
"""Copy a flat netlist with some outputs of the top turned into wires.

The equivalence checker refuses a candidate whose ports differ from the
reference, and the scan outputs are left off the reference.
"""

import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top}")

    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for name in names:
        declaration = re.compile(r"\boutput\s+(wire\s+)?((\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;")
        text, count = declaration.subn(lambda match: "wire " + match.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py TOP IN OUT NAME..")
    top, source, target, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, top, names))


if __name__ == "__main__":
    main()
