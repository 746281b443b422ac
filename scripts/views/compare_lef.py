# ============================================================================
# compare_lef.py: abstract LEF outline and pins against a reference
# ============================================================================

import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from math import lcm


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.split("#", 1)[0]
                self.items.extend((word, number, line.strip()) for word in line.split())
        self.position = 0

    def fail(self, message, index=None):
        index = self.position - 1 if index is None else index
        index = max(0, min(index, len(self.items) - 1))
        if not self.items:
            raise LefError(f"{self.path}: empty file")
        _, number, text = self.items[index]
        raise LefError(f"{self.path}:{number}: {message}: '{text}'")

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        return None if self.done() else self.items[self.position][0]

    def next(self):
        if self.done():
            self.fail("file ends inside a statement", len(self.items) - 1)
        self.position += 1
        return self.items[self.position - 1][0]

    def statement(self):
        """Words up to the closing semicolon, which must stand alone"""
        words = []
        start = self.position
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.endswith(";"):
                self.fail("cannot parse", start)
            words.append(word)


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.header = {}
        self.macro = None
        self.attributes = {}
        self.pins = {}
        self.obstructions = {}
        self.tokens = Tokens(path)
        self.parse()

    def length(self, word, index):
        """A coordinate in database units, which must fall on the grid"""
        try:
            value = Decimal(word) * self.dbu
        except InvalidOperation:
            self.tokens.fail("cannot parse", index)
        if value != value.to_integral_value():
            self.tokens.fail(f"{word} is off the grid of {self.dbu} units a micron", index)
        return int(value)

    def points(self, words, start):
        if self.dbu is None:
            self.tokens.fail("a coordinate before DATABASE MICRONS", start)
        return tuple(self.length(word, start) for word in words)

    def parse(self):
        tokens = self.tokens
        while not tokens.done():
            start = tokens.position
            word = tokens.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.header[word] = " ".join(tokens.statement())
            elif word == "UNITS":
                self.parse_units()
            elif word == "MACRO":
                if self.macro is not None:
                    tokens.fail("a second macro", start)
                self.macro = tokens.next()
                self.parse_macro()
            elif word == "END" and tokens.peek() == "LIBRARY":
                tokens.next()
                if not tokens.done():
                    tokens.fail("text after END LIBRARY", tokens.position)
            else:
                tokens.fail("cannot parse", start)
        if self.macro is None:
            raise LefError(f"{self.path}: no MACRO")

    def parse_units(self):
        tokens = self.tokens
        while True:
            start = tokens.position
            word = tokens.next()
            if word == "END":
                if tokens.next() != "UNITS":
                    tokens.fail("cannot parse", start)
                break
            words = tokens.statement()
            if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS" and words[1].isdigit():
                self.dbu = int(words[1])
            elif word not in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                tokens.fail("cannot parse", start)
        if not self.dbu:
            tokens.fail("no DATABASE MICRONS in UNITS")

    def parse_macro(self):
        tokens = self.tokens
        while True:
            start = tokens.position
            word = tokens.next()
            if word == "END":
                if tokens.next() != self.macro:
                    tokens.fail(f"END does not close MACRO {self.macro}", start)
                return
            if word == "PIN":
                name = tokens.next()
                if name in self.pins:
                    tokens.fail(f"pin {name} given twice", start)
                self.pins[name] = self.parse_pin(name)
                continue
            if word == "OBS":
                self.parse_obstructions()
                continue
            if word in self.attributes:
                tokens.fail(f"{word} given twice", start)
            words = tokens.statement()
            if word == "CLASS" and 1 <= len(words) <= 2:
                self.attributes[word] = " ".join(words)
            elif word == "FOREIGN" and len(words) in (1, 3, 4):
                self.attributes[word] = (words[0], self.points(words[1:3], start)) + tuple(words[3:])
            elif word == "ORIGIN" and len(words) == 2:
                self.attributes[word] = self.points(words, start)
            elif word == "SIZE" and len(words) == 3 and words[1] == "BY":
                self.attributes[word] = self.points(words[0::2], start)
            elif word == "SYMMETRY" and words and set(words) <= {"X", "Y", "R90"}:
                self.attributes[word] = tuple(sorted(set(words)))
            elif word == "SITE" and words:
                self.attributes[word] = " ".join(words)
            else:
                tokens.fail("cannot parse", start)

    def parse_pin(self, name):
        tokens = self.tokens
        pin = {"ports": []}
        while True:
            start = tokens.position
            word = tokens.next()
            if word == "END":
                if tokens.next() != name:
                    tokens.fail(f"END does not close PIN {name}", start)
                return pin
            if word == "PORT":
                pin["ports"].append(self.parse_port())
                continue
            if word in pin:
                tokens.fail(f"{word} given twice in pin {name}", start)
            words = tokens.statement()
            if word == "DIRECTION" and 1 <= len(words) <= 2:
                pin[word] = " ".join(words)
            elif word in ("USE", "SHAPE") and len(words) == 1:
                pin[word] = words[0]
            else:
                tokens.fail("cannot parse", start)

    def parse_shapes(self, closing):
        """LAYER, RECT and POLYGON statements up to END; the shapes by layer"""
        tokens = self.tokens
        shapes = []
        port_class = None
        layer = None
        while True:
            start = tokens.position
            word = tokens.next()
            if word == "END":
                return port_class, shapes
            words = tokens.statement()
            if word == "LAYER" and len(words) == 1:
                layer = words[0]
            elif word == "CLASS" and closing == "PORT" and len(words) == 1 and port_class is None and not shapes:
                port_class = words[0]
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    tokens.fail(f"{word} before LAYER", start)
                mask = None
                if words[:1] == ["MASK"] and len(words) > 1:
                    mask = words[1]
                    words = words[2:]
                if word == "RECT" and len(words) == 4:
                    x1, y1, x2, y2 = self.points(words, start)
                    shape = ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif word == "POLYGON" and len(words) >= 6 and len(words) % 2 == 0:
                    shape = ("POLYGON",) + polygon(self.points(words, start))
                else:
                    tokens.fail("cannot parse", start)
                shapes.append((layer, mask) + shape)
            else:
                tokens.fail("cannot parse", start)

    def parse_port(self):
        port_class, shapes = self.parse_shapes("PORT")
        if not shapes:
            self.tokens.fail("a port without shapes")
        return (port_class, tuple(sorted(shapes)))

    def parse_obstructions(self):
        _, shapes = self.parse_shapes("OBS")
        for shape in shapes:
            self.obstructions.setdefault(shape[0], []).append(shape)


def polygon(coordinates):
    """Vertices from the lowest one, in the direction of the lower neighbour"""
    vertices = list(zip(coordinates[0::2], coordinates[1::2]))
    first = vertices.index(min(vertices))
    forward = vertices[first:] + vertices[:first]
    backward = [forward[0]] + forward[:0:-1]
    return tuple(value for vertex in min(forward, backward) for value in vertex)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def scaled(lef, grid):
    """Shapes and points moved onto the common grid"""
    factor = grid // lef.dbu

    def shape(item):
        return item[:3] + tuple(value * factor for value in item[3:])

    attributes = dict(lef.attributes)
    for key in ("ORIGIN", "SIZE"):
        if key in attributes:
            attributes[key] = tuple(value * factor for value in attributes[key])
    if "FOREIGN" in attributes:
        foreign = attributes["FOREIGN"]
        attributes["FOREIGN"] = (foreign[0], tuple(value * factor for value in foreign[1])) + foreign[2:]
    pins = {}
    for name, pin in lef.pins.items():
        pins[name] = dict(pin)
        pins[name]["ports"] = sorted((port_class, tuple(sorted(shape(item) for item in shapes)))
                                     for port_class, shapes in pin["ports"])
    obstructions = {layer: [shape(item) for item in shapes] for layer, shapes in lef.obstructions.items()}
    return attributes, pins, obstructions


def microns(value, grid):
    text = format(Decimal(value) / grid, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def shape_text(item, grid):
    layer, mask, kind, *values = item
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer}{mask_text} {kind} " + " ".join(microns(value, grid) for value in values)


def attribute_text(key, value, grid):
    if value is None:
        return "none"
    if key == "SIZE":
        return " x ".join(microns(number, grid) for number in value)
    if key == "ORIGIN":
        return " ".join(microns(number, grid) for number in value)
    if key == "FOREIGN":
        name, point, *orientation = value
        return " ".join([name] + [microns(number, grid) for number in point] + orientation)
    if key == "SYMMETRY":
        return " ".join(value)
    return str(value)


def geometry(item):
    return item[1:]


def compare_pin(name, old, new, grid):
    changes = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if old.get(key) != new.get(key):
            changes.append(f"pin {name}: {key}, old {old.get(key) or 'none'}, new {new.get(key) or 'none'}")
    if old["ports"] == new["ports"]:
        return changes

    old_shapes = Counter(item for _, shapes in old["ports"] for item in shapes)
    new_shapes = Counter(item for _, shapes in new["ports"] for item in shapes)
    old_layers = sorted({item[0] for item in old_shapes})
    new_layers = sorted({item[0] for item in new_shapes})
    if old_shapes == new_shapes:
        old_classes = [port_class or "none" for port_class, _ in old["ports"]]
        new_classes = [port_class or "none" for port_class, _ in new["ports"]]
        changes.append(f"pin {name}: ports, old {len(old['ports'])} ({' '.join(old_classes)}), "
                       f"new {len(new['ports'])} ({' '.join(new_classes)})")
        return changes
    if old_layers != new_layers and \
            Counter(geometry(item) for item in old_shapes.elements()) == \
            Counter(geometry(item) for item in new_shapes.elements()):
        changes.append(f"pin {name}: layer, old {' '.join(old_layers)}, new {' '.join(new_layers)}")
        return changes

    removed = sorted((old_shapes - new_shapes).elements())
    added = sorted((new_shapes - old_shapes).elements())
    if len(removed) == 1 and len(added) == 1 and removed[0][:3] == added[0][:3] and removed[0][2] == "RECT":
        before, after = removed[0][3:], added[0][3:]
        dx, dy = after[0] - before[0], after[1] - before[1]
        if (after[2] - after[0], after[3] - after[1]) == (before[2] - before[0], before[3] - before[1]):
            changes.append(f"pin {name}: shape moved by ({microns(dx, grid)}, {microns(dy, grid)}) um, "
                           f"old {shape_text(removed[0], grid)}, new {shape_text(added[0], grid)}")
            return changes
    old_text = "; ".join(shape_text(item, grid) for item in removed) or "none"
    new_text = "; ".join(shape_text(item, grid) for item in added) or "none"
    changes.append(f"pin {name}: shapes, old {old_text}, new {new_text}")
    return changes


def obstruction_summary(shapes, grid):
    xs = [value for item in shapes for value in item[3::2]]
    ys = [value for item in shapes for value in item[4::2]]
    box = " ".join(microns(value, grid) for value in (min(xs), min(ys), max(xs), max(ys)))
    return f"{len(shapes)} shapes within {box}"


def compare(reference, candidate):
    grid = lcm(reference.dbu, candidate.dbu)
    old_attributes, old_pins, old_obstructions = scaled(reference, grid)
    new_attributes, new_pins, new_obstructions = scaled(candidate, grid)
    changes = []
    notes = []

    if reference.dbu != candidate.dbu:
        notes.append(f"note units: old {reference.dbu}, new {candidate.dbu} a micron, compared on {grid}")
    for key in ("BUSBITCHARS", "DIVIDERCHAR"):
        if reference.header.get(key) != candidate.header.get(key):
            changes.append(f"library: {key}, old {reference.header.get(key) or 'none'}, "
                           f"new {candidate.header.get(key) or 'none'}")

    # Outline
    if reference.macro != candidate.macro:
        changes.append(f"outline: MACRO, old {reference.macro}, new {candidate.macro}")
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        old, new = old_attributes.get(key), new_attributes.get(key)
        if old != new:
            changes.append(f"outline: {key}, old {attribute_text(key, old, grid)}, new {attribute_text(key, new, grid)}")

    # Pins, with a pin that only changed its name reported once
    removed = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))
    for name in list(removed):
        twins = [other for other in added if new_pins[other] == old_pins[name]]
        if len(twins) == 1:
            changes.append(f"pin {name}: renamed, old {name}, new {twins[0]}")
            removed.remove(name)
            added.remove(twins[0])
    for name in removed:
        changes.append(f"pin {name}: missing from the new LEF")
    for name in added:
        changes.append(f"pin {name}: not in the reference")
    for name in sorted(set(old_pins) & set(new_pins)):
        changes.extend(compare_pin(name, old_pins[name], new_pins[name], grid))

    # Obstructions are only noted
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        old = old_obstructions.get(layer)
        new = new_obstructions.get(layer)
        if Counter(old or []) != Counter(new or []):
            old_text = obstruction_summary(old, grid) if old else "none"
            new_text = obstruction_summary(new, grid) if new else "none"
            notes.append(f"note OBS {layer}: old {old_text}, new {new_text}")

    return changes, notes, grid, new_attributes.get("SIZE"), len(new_pins)


# ----------------------------------------------------------------------------
# Moved pins
# ----------------------------------------------------------------------------

class CompareError(Exception):
    pass


EDGES = ("north", "east", "south", "west")

# Order of two pins along each edge, which runs from the south-west corner
EARLIER = {"north": "west of", "south": "west of", "west": "below", "east": "below"}
LATER = {"north": "east of", "south": "east of", "west": "above", "east": "above"}


def pin_shapes(pin):
    return sorted(item for _, shapes in pin["ports"] for item in shapes)


def bounds(shapes):
    xs = [value for item in shapes for value in item[3::2]]
    ys = [value for item in shapes for value in item[4::2]]
    return min(xs), min(ys), max(xs), max(ys)


def touched_edges(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    hits = {"north": y2 == height, "east": x2 == width, "south": y1 == 0, "west": x1 == 0}
    return [edge for edge in EDGES if hits[edge]]


def outside(box, size):
    x1, y1, x2, y2 = box
    return x1 < 0 or y1 < 0 or x2 > size[0] or y2 > size[1]


def outlines(shapes):
    """Shapes without their layer, moved to the corner of their bounding box"""
    x0, y0, _, _ = bounds(shapes)
    origin = (x0, y0)
    return sorted(item[1:3] + tuple(value - origin[index % 2] for index, value in enumerate(item[3:]))
                  for item in shapes)


def size_text(shapes, grid):
    texts = []
    for item in shapes:
        layer, mask, kind, *values = item
        if kind == "RECT":
            texts.append(f"{layer} {microns(values[2] - values[0], grid)} x {microns(values[3] - values[1], grid)}")
        else:
            texts.append(shape_text(item, grid))
    return "; ".join(texts)


def along(edge, box):
    """Twice the centre of a pin along its edge"""
    x1, y1, x2, y2 = box
    return x1 + x2 if edge in ("north", "south") else y1 + y2


def extent(edge, box):
    x1, y1, x2, y2 = box
    return (x1, x2) if edge in ("north", "south") else (y1, y2)


def edge_text(edges):
    if not edges:
        return "no edge"
    if len(edges) == 1:
        return f"edge {edges[0]}"
    return "edges " + " and ".join(edges)


def pin_attributes(name, old, new):
    changes = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if old.get(key) != new.get(key):
            changes.append(f"pin {name}: {key}, old {old.get(key) or 'none'}, new {new.get(key) or 'none'}")
    old_classes = [port_class or "none" for port_class, _ in old["ports"]]
    new_classes = [port_class or "none" for port_class, _ in new["ports"]]
    if sorted(old_classes) != sorted(new_classes):
        changes.append(f"pin {name}: ports, old {len(old_classes)} ({' '.join(old_classes)}), "
                       f"new {len(new_classes)} ({' '.join(new_classes)})")
    return changes


def moved_signal(name, old, new, old_size, new_size, grid):
    """Differences of one signal pin, and its place on both outlines when there are none"""
    changes = pin_attributes(name, old, new)
    old_shapes, new_shapes = pin_shapes(old), pin_shapes(new)
    old_box, new_box = bounds(old_shapes), bounds(new_shapes)
    old_layers = " ".join(sorted({item[0] for item in old_shapes}))
    new_layers = " ".join(sorted({item[0] for item in new_shapes}))
    if old_layers != new_layers:
        changes.append(f"pin {name}: layer, old {old_layers}, new {new_layers}")
    if outlines(old_shapes) != outlines(new_shapes):
        changes.append(f"pin {name}: shape, old {size_text(old_shapes, grid)}, new {size_text(new_shapes, grid)}")

    old_edges = touched_edges(old_box, old_size)
    new_edges = touched_edges(new_box, new_size)
    if outside(old_box, old_size) or len(old_edges) != 1:
        changes.append(f"pin {name}: on {edge_text(old_edges)} of the reference's outline"
                       + (", partly outside it" if outside(old_box, old_size) else ""))
    elif outside(new_box, new_size):
        changes.append(f"pin {name}: outside the new outline, at "
                       + " ".join(microns(value, grid) for value in new_box))
    elif len(new_edges) != 1:
        changes.append(f"pin {name}: on {edge_text(new_edges)} of the new outline, old {old_edges[0]}")
    elif old_edges != new_edges:
        changes.append(f"pin {name}: edge, old {old_edges[0]}, new {new_edges[0]}")
    if changes:
        return changes, None
    edge = old_edges[0]
    return changes, (edge, old_layers, along(edge, old_box), along(edge, new_box),
                     extent(edge, old_box), extent(edge, new_box))


def relation(edge, first, second):
    if first == second:
        return "level with"
    return EARLIER[edge] if first < second else LATER[edge]


def order_changes(edge, label, places):
    """Neighbours in the reference's order must keep their relation"""
    changes = []
    ranked = sorted(places, key=lambda item: (item[1], item[0]))
    for (first, old_first, new_first), (second, old_second, new_second) in zip(ranked, ranked[1:]):
        before = relation(edge, old_first, old_second)
        after = relation(edge, new_first, new_second)
        if before != after:
            changes.append(f"edge {label}: order, {first} {before} {second} in the reference, "
                           f"{after} it in the new LEF")
    return changes


def overlap_changes(label, places):
    """Pins of one layer that touch in the new LEF and did not in the reference"""
    changes = []
    ranked = sorted(places, key=lambda item: (item[2][0], item[0]))
    for (first, old_first, new_first), (second, old_second, new_second) in zip(ranked, ranked[1:]):
        if new_first[1] >= new_second[0] and not (old_first[1] >= old_second[0] and old_second[1] >= old_first[0]):
            changes.append(f"edge {label}: {first} touches {second} in the new LEF")
    return changes


def stripes(name, layer, shapes, size):
    """Direction, width, ends and offsets of one layer's power stripes"""
    where = f"pin {name} {layer}"
    if any(item[2] != "RECT" for item in shapes):
        raise CompareError(f"{where}: a polygon among the stripes")
    vertical = {item[5] - item[3] < item[6] - item[4] for item in shapes}
    if len(vertical) != 1 or any(item[5] - item[3] == item[6] - item[4] for item in shapes):
        raise CompareError(f"{where}: not a set of parallel stripes")
    vertical = vertical.pop()
    across, length = (size[0], size[1]) if vertical else (size[1], size[0])
    lows = sorted(item[3] if vertical else item[4] for item in shapes)
    widths = {item[5] - item[3] if vertical else item[6] - item[4] for item in shapes}
    ends = {(item[4], length - item[6]) if vertical else (item[3], length - item[5]) for item in shapes}
    if len(widths) != 1:
        raise CompareError(f"{where}: stripes of {len(widths)} widths")
    if len(ends) != 1:
        raise CompareError(f"{where}: stripes of {len(ends)} lengths")
    pitches = {second - first for first, second in zip(lows, lows[1:])}
    if len(pitches) > 1 or 0 in pitches:
        raise CompareError(f"{where}: stripes at uneven pitch")
    width = widths.pop()
    pitch = pitches.pop() if pitches else None
    return {"direction": "vertical" if vertical else "horizontal", "axis": "x" if vertical else "y",
            "width": width, "pitch": pitch, "offset": lows[0], "count": len(lows), "ends": ends.pop(),
            "length": length, "fit": fitting(lows[0], pitch, width, across)}


def fitting(offset, pitch, width, across):
    """Stripes at this offset and pitch that lie within the outline"""
    if offset + width > across:
        return 0
    if pitch is None:
        return 1
    return (across - offset - width) // pitch + 1


def moved_power(name, old, new, old_size, new_size, grid):
    """Differences of one power pin, and a line on its stripes"""
    changes = pin_attributes(name, old, new)
    old_layers = {}
    new_layers = {}
    for item in pin_shapes(old):
        old_layers.setdefault(item[0], []).append(item)
    for item in pin_shapes(new):
        new_layers.setdefault(item[0], []).append(item)
    if sorted(old_layers) != sorted(new_layers):
        changes.append(f"pin {name}: layer, old {' '.join(sorted(old_layers))}, new {' '.join(sorted(new_layers))}")

    lines = []
    for layer in sorted(set(old_layers) & set(new_layers)):
        before = stripes(name, layer, old_layers[layer], old_size)
        if before["count"] != before["fit"]:
            raise CompareError(f"pin {name} {layer}: the reference has {before['count']} stripes where "
                               f"{before['fit']} fit its outline")
        try:
            after = stripes(name, layer, new_layers[layer], new_size)
        except CompareError as error:
            changes.append(f"{error} in the new LEF")
            continue
        where = f"pin {name} {layer}"
        if before["direction"] != after["direction"]:
            changes.append(f"{where}: direction, old {before['direction']}, new {after['direction']}")
        for key in ("width", "pitch", "offset"):
            if before[key] != after[key]:
                old_text = "none" if before[key] is None else microns(before[key], grid)
                new_text = "none" if after[key] is None else microns(after[key], grid)
                changes.append(f"{where}: {key}, old {old_text}, new {new_text}")
        if before["ends"] != after["ends"]:
            changes.append(f"{where}: ends inside the outline, old "
                           + " and ".join(microns(value, grid) for value in before["ends"]) + ", new "
                           + " and ".join(microns(value, grid) for value in after["ends"]))
        expected = fitting(before["offset"], before["pitch"], before["width"],
                           new_size[0] if before["axis"] == "x" else new_size[1])
        if after["count"] != expected:
            changes.append(f"{where}: {after['count']} stripes, {expected} fit the new outline "
                           f"(reference {before['count']})")
        pitch = "" if after["pitch"] is None else f" at {microns(after['pitch'], grid)} um pitch"
        start, end = after["ends"][0], after["length"] - after["ends"][1]
        lines.append(f"power {name} {layer}: {after['count']} {after['direction']} stripes "
                     f"{microns(after['width'], grid)} um wide{pitch} from {after['axis']} "
                     f"{microns(after['offset'], grid)}, running {microns(start, grid)} to {microns(end, grid)} "
                     f"(was {microns(before['length'] - before['ends'][1], grid)})")
    return changes, lines


def compare_moved(reference, candidate):
    """Same pins, edges, order and power pins on an outline of another size"""
    grid = lcm(reference.dbu, candidate.dbu)
    old_attributes, old_pins, old_obstructions = scaled(reference, grid)
    new_attributes, new_pins, new_obstructions = scaled(candidate, grid)
    changes = []
    notes = []
    lines = []

    # Outline
    if reference.dbu != candidate.dbu:
        notes.append(f"note units: old {reference.dbu}, new {candidate.dbu} a micron, compared on {grid}")
    for key in ("BUSBITCHARS", "DIVIDERCHAR"):
        if reference.header.get(key) != candidate.header.get(key):
            changes.append(f"library: {key}, old {reference.header.get(key) or 'none'}, "
                           f"new {candidate.header.get(key) or 'none'}")
    if reference.macro != candidate.macro:
        changes.append(f"outline: MACRO, old {reference.macro}, new {candidate.macro}")
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
        old, new = old_attributes.get(key), new_attributes.get(key)
        if old != new:
            changes.append(f"outline: {key}, old {attribute_text(key, old, grid)}, new {attribute_text(key, new, grid)}")
    for attributes, which in ((old_attributes, "the reference"), (new_attributes, "the new LEF")):
        if "SIZE" not in attributes:
            raise CompareError(f"no SIZE in {which}")
        if attributes.get("ORIGIN", (0, 0)) != (0, 0):
            raise CompareError(f"ORIGIN of {which} is not 0 0")
    old_size, new_size = old_attributes["SIZE"], new_attributes["SIZE"]
    old_area, new_area = old_size[0] * old_size[1], new_size[0] * new_size[1]
    given = Decimal(old_area - new_area) / grid ** 2
    lines.append(f"outline: old {attribute_text('SIZE', old_size, grid)}, new {attribute_text('SIZE', new_size, grid)}")
    lines.append(f"area given back: {given.quantize(Decimal('0.01'))} um2 per instance, "
                 f"{(100 * Decimal(old_area - new_area) / old_area).quantize(Decimal('0.01'))}% of the old outline")

    # Pin set, with a renamed pin matched by its kind, shapes and edge
    removed = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))

    def kind(pins, name, size):
        pin = pins[name]
        shapes = pin_shapes(pin)
        return (pin.get("DIRECTION"), pin.get("USE"), pin.get("SHAPE"), tuple(sorted({item[0] for item in shapes})),
                tuple(outlines(shapes)), tuple(touched_edges(bounds(shapes), size)))

    for name in list(removed):
        twins = [other for other in added if kind(new_pins, other, new_size) == kind(old_pins, name, old_size)]
        if len(twins) == 1:
            changes.append(f"pin {name}: renamed, old {name}, new {twins[0]}")
            removed.remove(name)
            added.remove(twins[0])
    for name in removed:
        changes.append(f"pin {name}: missing from the new LEF")
    for name in added:
        changes.append(f"pin {name}: not in the reference")

    # Signal pins on their edges
    places = {}
    power = []
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name].get("USE") in ("POWER", "GROUND"):
            power.append(name)
            continue
        pin_changes, place = moved_signal(name, old_pins[name], new_pins[name], old_size, new_size, grid)
        changes.extend(pin_changes)
        if place:
            places[name] = place

    for edge in EDGES:
        on_edge = {name: place for name, place in places.items() if place[0] == edge}
        changes.extend(order_changes(edge, edge, [(name, place[2], place[3]) for name, place in on_edge.items()]))
        for layers in sorted({place[1] for place in on_edge.values()}):
            changes.extend(order_changes(edge, f"{edge} {layers}",
                                         [(name, place[2], place[3]) for name, place in on_edge.items()
                                          if place[1] == layers]))
            changes.extend(overlap_changes(f"{edge} {layers}",
                                           [(name, place[4], place[5]) for name, place in on_edge.items()
                                            if place[1] == layers]))

    # Power pins
    for name in power:
        pin_changes, power_lines = moved_power(name, old_pins[name], new_pins[name], old_size, new_size, grid)
        changes.extend(pin_changes)
        lines.extend(power_lines)

    # Shift of each pin along its edge
    rows = []
    largest = []
    for edge in EDGES:
        on_edge = sorted((place[2], name, place) for name, place in places.items() if place[0] == edge)
        if not on_edge:
            lines.append(f"edge {edge}: no pins")
            continue
        shifts = [(place[3] - place[2], name) for _, name, place in on_edge]
        moved = sum(1 for shift, _ in shifts if shift)
        shift, name = max(shifts, key=lambda item: abs(item[0]))
        layers = ", ".join(f"{count} on {layer}" for layer, count in
                           sorted(Counter(place[1] for _, _, place in on_edge).items()))
        biggest = f"{microns(shift, 2 * grid)} um ({name})" if shift else "0 um"
        lines.append(f"edge {edge}: {len(on_edge)} pins ({layers}), {moved} moved along it, largest shift {biggest}")
        largest.append(f"{edge} {biggest}")
        for _, pin, place in on_edge:
            rows.append((pin, edge, place[1], microns(place[2], 2 * grid), microns(place[3], 2 * grid),
                         microns(place[3] - place[2], 2 * grid)))

    # Obstructions are only noted
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        old = old_obstructions.get(layer)
        new = new_obstructions.get(layer)
        if Counter(old or []) != Counter(new or []):
            old_text = obstruction_summary(old, grid) if old else "none"
            new_text = obstruction_summary(new, grid) if new else "none"
            notes.append(f"note OBS {layer}: old {old_text}, new {new_text}")

    summary = (f"LEF MOVED: {len(new_pins)} pins, outline {attribute_text('SIZE', new_size, grid)} "
               f"(was {attribute_text('SIZE', old_size, grid)}), largest shift " + ", ".join(largest))
    return changes, notes, lines, rows, summary


def write_table(path, rows):
    header = ("pin", "edge", "layer", "old_um", "new_um", "shift_um")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    with open(path, "w") as file:
        file.write("# Pin centres along each edge from the south-west corner, shift = new - old\n")
        for row in [header] + rows:
            file.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


def main():
    arguments = sys.argv[1:]
    moved = arguments[:1] == ["--moved"]
    table = None
    if moved:
        arguments = arguments[1:]
        if arguments[:1] == ["--table"] and len(arguments) > 1:
            table = arguments[1]
            arguments = arguments[2:]
    if len(arguments) != 2 or any(word.startswith("--") for word in arguments):
        print("usage: compare_lef.py [--moved [--table SHIFTS.txt]] REFERENCE.lef NEW.lef", file=sys.stderr)
        sys.exit(2)
    try:
        reference = Lef(arguments[0])
        candidate = Lef(arguments[1])
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"LEF ERROR: {error}")
        sys.exit(2)
    if moved:
        main_moved(reference, candidate, table)
    else:
        main_exact(reference, candidate)


def main_exact(reference, candidate):
    changes, notes, grid, size, pins = compare(reference, candidate)
    for line in notes + changes:
        print(line)
    if changes:
        print(f"LEF DIFFER: {len(changes)} differences")
        sys.exit(1)
    if size is None:
        print("LEF ERROR: no SIZE in either LEF")
        sys.exit(2)
    print(f"LEF MATCH: {pins} pins, outline {microns(size[0], grid)} x {microns(size[1], grid)}")


def main_moved(reference, candidate, table):
    # A table left from an earlier run must not pass for this one
    if table and os.path.exists(table):
        os.remove(table)
    try:
        changes, notes, lines, rows, summary = compare_moved(reference, candidate)
    except CompareError as error:
        print(f"LEF ERROR: {error}")
        sys.exit(2)
    for line in notes + changes:
        print(line)
    if changes:
        print(f"LEF DIFFER: {len(changes)} differences")
        sys.exit(1)
    for line in lines:
        print(line)
    if table:
        try:
            write_table(table, rows)
        except OSError as error:
            print(f"LEF ERROR: {error}")
            sys.exit(2)
        print(f"shifts: {len(rows)} pins in {table}")
    print(summary)


main()
