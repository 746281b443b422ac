# ============================================================================
# compare_lef.py: abstract LEF outline and pins against a reference
# ============================================================================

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


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE.lef NEW.lef", file=sys.stderr)
        sys.exit(2)
    try:
        reference = Lef(sys.argv[1])
        candidate = Lef(sys.argv[2])
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"LEF ERROR: {error}")
        sys.exit(2)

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


main()
