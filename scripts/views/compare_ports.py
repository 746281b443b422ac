# ============================================================================
# compare_ports.py: Liberty boundary arcs against flat port times
# ============================================================================

import re
import sys
from bisect import bisect_left

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip():
                raise SystemExit(f"Liberty text not understood at {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group(1):
            continue
        yield match.group(2) or match.group(3) or match.group(4)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                value = stream[index + 1]
                index += 2
                if stream[index] == ";":
                    index += 1
                group.attributes[name] = value.strip('"')
                continue
            if stream[index] != "(":
                raise SystemExit(f"Liberty: unexpected {stream[index]!r} after {name}")
            index += 1
            args = []
            while stream[index] != ")":
                if stream[index] != ",":
                    args.append(stream[index].strip('"'))
                index += 1
            index += 1
            if stream[index] == "{":
                index += 1
                child = Group(name, args)
                body(child)
                index += 1
                group.groups.append(child)
            else:
                if stream[index] == ";":
                    index += 1
                group.attributes[name] = args
    top = Group("top", [])
    stream.append("}")
    body(top)
    return top.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[at - 1], axis[at]
    weight = (point - low) / (high - low)
    return values[at - 1] + weight * (values[at] - values[at - 1])


def lookup(table, templates, point):
    template = templates[table.args[0]] if table.args and table.args[0] in templates else None
    variables, axes = [], []
    for number in (1, 2):
        axis = table.attributes.get(f"index_{number}") or (template and template.attributes.get(f"index_{number}"))
        variable = template and template.attributes.get(f"variable_{number}")
        if axis and variable:
            variables.append(variable)
            axes.append(numbers(axis[0]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(axes) == 0:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


# ----------------------------------------------------------------------------
# Model times
# ----------------------------------------------------------------------------

def model_times(path, loads):
    library = parse(open(path).read())
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cell = library.find("cell")[0]
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins += bus.find("pin")
    times = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind == "setup_rising":
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
            elif kind == "rising_edge":
                # The output pin's own capacitance stands for the wire inside
                # the block, and the timer adds it to the outside load.
                load = float(pin.attributes.get("capacitance", 0.0)) + loads.get(name, 0.0)
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                tables = timing.find("cell_rise") + timing.find("cell_fall")
            else:
                continue
            for table in tables:
                value = lookup(table, templates, point)
                times[name] = max(times.get(name, value), value)
    return times


def sdc_values(sdc):
    loads, uncertainty, late_derate = {}, {}, None
    for line in open(sdc):
        if match := re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", line):
            loads[match.group(2)] = float(match.group(1))
        elif match := re.match(r"set_clock_uncertainty -setup (\S+) (\S+)$", line):
            uncertainty[match.group(2)] = float(match.group(1))
        elif match := re.match(r"set_timing_derate -late (\S+)$", line):
            late_derate = float(match.group(1))
    if not uncertainty or late_derate is None:
        raise SystemExit(f"no setup uncertainty or late derate in {sdc}")
    return loads, uncertainty, late_derate


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The model leaves the clock uncertainty of its setup checks and the late
# derate of its clock-to-output arcs to the timer of the top. The last
# column takes both in and gives the largest gap left at any port.
def corner_rows(corner, liberty, flat, sdc):
    loads, uncertainty, late_derate = sdc_values(sdc)
    times = model_times(liberty, loads)
    rows = {}
    for line in list(open(flat))[1:]:
        interface, port, kind, clock, value = line.split()
        if value == "none":
            continue
        if port not in times:
            raise SystemExit(f"{port} is timed flat but has no arc in {liberty}")
        model = times[port]
        top = model + uncertainty[clock] if kind == "setup" else model * late_derate
        rows.setdefault((interface, kind), []).append((port, model, float(value), top))
    for interface in ("west", "south", "north"):
        for kind in ("setup", "output"):
            entries = rows.get((interface, kind), [])
            if not entries:
                raise SystemExit(f"no {kind} times at the {interface} ports")
            port, model, _, _ = max(entries, key=lambda entry: entry[1])
            flat_port, _, flat_time, _ = max(entries, key=lambda entry: entry[2])
            gap = max(abs(value - top) for _, _, value, top in entries)
            where = port if port == flat_port else f"{port} / {flat_port}"
            print(f"{corner:6} {interface:9} {kind:6} {model:9.1f} {flat_time:9.1f} {model - flat_time:8.1f} {gap:13.1f}  {where}")


# Arguments: corner, Liberty, flat times and SDC, for each corner
def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 4:
        raise SystemExit("usage: compare_ports.py CORNER LIBERTY FLAT SDC ...")
    print(f"{'corner':6} {'interface':9} {'kind':6} {'model_ps':>9} {'flat_ps':>9} {'diff_ps':>8} {'at_top_gap_ps':>13}  port")
    for start in range(0, len(arguments), 4):
        corner_rows(*arguments[start:start + 4])


main()
