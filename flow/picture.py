# ============================================================================
# picture.py: DEF reading and drawing for the layout pictures
# ============================================================================

import sys
from array import array

import pya

# DEF orientation as a quarter turn after an optional mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def stop(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Library:
    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        block = None
        name = None
        pin = None
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block, name = "SKIP", key
                elif key == "VIARULE":
                    block, name = "SKIP", words[1]
                elif key in ("LAYER", "VIA", "MACRO", "SITE") and len(words) >= 2:
                    block = "MACRO" if key == "SITE" else key
                    name = words[1]
                    if key == "LAYER":
                        self.layers[name] = {"direction": None, "width": None, "spacing": None}
                    elif key == "VIA":
                        self.vias[name] = []
                    else:
                        self.macros[name] = {"size": (0.0, 0.0), "class": None, "pins": {}, "obstructions": []}
                continue
            if key == "END" and len(words) >= 2 and words[1] == name:
                block = None
                continue

            if block == "LAYER":
                layer = self.layers[name]
                if key == "DIRECTION":
                    layer["direction"] = words[1]
                elif key in ("WIDTH", "SPACING") and len(words) == 3 and layer[key.lower()] is None:
                    layer[key.lower()] = float(words[1])
            elif block == "VIA":
                if key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    self.vias[name].append((via_layer, x1, y1, x2, y2))
            elif block == "MACRO":
                macro = self.macros[name]
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    macro["class"] = words[1]
                elif key == "OBS":
                    pin = "OBS"
                elif key == "LAYER" and pin == "OBS":
                    obstruction_layer = words[1]
                elif key == "RECT" and pin == "OBS":
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    macro["obstructions"].append((obstruction_layer, x1, y1, x2, y2))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif key == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif key == "END" and (len(words) >= 2 and words[1] == pin or pin == "OBS"):
                    pin = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    """Placement, pins, connections and wires of a DEF. Wires are kept as
    boxes in flat arrays under (group, layer), where the group is what
    choose(net, use, rule) returns, and dropped where it returns None."""

    def __init__(self, path, library, choose=None, connections=True, nets=True):
        self.library = library
        self.choose = choose
        self.keep_connections = connections
        self.skipped = () if nets else ("SPECIALNETS", "NETS")
        self.name = None
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = {}
        self.via_shapes = {}
        self.rules = {}
        self.read(path)

    # file sections, one statement at a time
    def read(self, path):
        section = None
        tokens = []
        with open(path) as stream:
            for line in stream:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    key = words[0]
                    if key == "DESIGN":
                        self.name = words[1]
                    elif key == "UNITS":
                        self.dbu = int(words[3])
                    elif key == "DIEAREA":
                        self.die = tuple(int(words[i]) for i in (2, 3, 6, 7))
                    elif key == "ROW":
                        self.add_row(words)
                    elif key == "TRACKS":
                        start, count, step = int(words[2]), int(words[4]), int(words[6])
                        self.tracks.setdefault((words[1], words[8]), []).append((start, count, step))
                    elif key in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                        section = key
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section in self.skipped:
                    continue
                tokens.extend(line.split())
                if tokens and tokens[-1] == ";":
                    if tokens[0] == "-":
                        getattr(self, "add_" + section.lower())(tokens)
                    tokens = []
        if self.die is None:
            stop(f"{path}: no DIEAREA")

    def add_row(self, words):
        x, y, count_x, count_y, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
        if words[2] not in self.library.macros:
            stop(f"site {words[2]} is in none of the LEF files")
        site = self.library.macros[words[2]]["size"]
        width = max(count_x - 1, 0) * step_x + round(site[0] * self.dbu)
        height = max(count_y - 1, 0) * step_y + round(site[1] * self.dbu)
        self.rows.append(pya.Box(x, y, x + width, y + height))

    def add_vias(self, tokens):
        shapes = []
        if "RECT" in tokens:
            i = 0
            while i < len(tokens):
                if tokens[i] == "RECT":
                    layer = tokens[i + 1]
                    x1, y1, x2, y2 = (int(tokens[i + k]) for k in (3, 4, 7, 8))
                    shapes.append((layer, x1, y1, x2, y2))
                    i += 10
                else:
                    i += 1
        else:
            options = {}
            for i, token in enumerate(tokens):
                if token in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                    options[token] = (int(tokens[i + 1]), int(tokens[i + 2]))
                elif token in ("LAYERS", "ENCLOSURE"):
                    options[token] = tokens[i + 1:i + 5 if token == "ENCLOSURE" else i + 4]
            cut_x, cut_y = options["CUTSIZE"]
            space_x, space_y = options["CUTSPACING"]
            rows, columns = options.get("ROWCOL", (1, 1))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            enclosure = [int(value) for value in options["ENCLOSURE"]]
            bottom, _, top = options["LAYERS"]
            for layer, x, y in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                shapes.append((layer, -half_x - x, -half_y - y, half_x + x, half_y + y))
        self.via_shapes[tokens[1]] = [(layer, round(x1), round(y1), round(x2), round(y2))
                                      for layer, x1, y1, x2, y2 in shapes if self.is_routing(layer)]

    def add_blockages(self, tokens):
        if tokens[1] == "PLACEMENT" and "RECT" in tokens:
            i = tokens.index("RECT")
            x1, y1, x2, y2 = (int(tokens[i + k]) for k in (2, 3, 6, 7))
            self.blockages.append(pya.Box(x1, y1, x2, y2))

    def add_nondefaultrules(self, tokens):
        layers = {}
        for i, token in enumerate(tokens):
            if token == "LAYER" and tokens[i + 2] == "WIDTH":
                spacing = int(tokens[i + 5]) if tokens[i + 4] == "SPACING" else None
                layers[tokens[i + 1]] = (int(tokens[i + 3]), spacing)
        self.rules[tokens[1]] = layers

    def add_components(self, tokens):
        cell = tokens[2]
        if cell not in self.library.macros:
            stop(f"cell {cell} of {tokens[1]} is in none of the LEF files")
        for i, token in enumerate(tokens):
            if token in ("PLACED", "FIXED"):
                self.components[tokens[1]] = (cell, int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
                return

    def add_pins(self, tokens):
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        shapes = []
        boxes = []
        for i, token in enumerate(tokens):
            if token == "LAYER":
                x1, y1, x2, y2 = (int(tokens[i + k]) for k in (3, 4, 7, 8))
                boxes.append((tokens[i + 1], pya.Box(x1, y1, x2, y2)))
            elif token in ("PLACED", "FIXED"):
                rotation, mirror = ORIENTATIONS[tokens[i + 5]]
                trans = pya.Trans(rotation, mirror, int(tokens[i + 2]), int(tokens[i + 3]))
                shapes.extend((layer, box.transformed(trans)) for layer, box in boxes)
                boxes = []
        self.pins[tokens[1]] = {"net": net, "direction": direction, "use": use, "shapes": shapes}

    def add_specialnets(self, tokens):
        self.add_nets(tokens, special=True)

    def add_nets(self, tokens, special=False):
        name = tokens[1]
        use = "SIGNAL"
        rule = None
        connections = []
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            connections.append((tokens[i + 1], tokens[i + 2]))
            i += 4
        routes = None
        for k in range(i, len(tokens) - 1):
            if tokens[k] != "+":
                continue
            if tokens[k + 1] == "USE":
                use = tokens[k + 2]
            elif tokens[k + 1] == "NONDEFAULTRULE":
                rule = tokens[k + 2]
            elif tokens[k + 1] in ROUTE_KEYS:
                routes = k + 1
                break
        if special:
            use = use if use in ("POWER", "GROUND") else "SPECIAL"
        elif self.keep_connections:
            self.nets[name] = {"use": use, "rule": rule, "connections": connections}
        group = self.choose(name, use, rule) if self.choose else None
        if group is not None and routes is not None:
            self.add_routes(tokens, routes, group, self.rules.get(rule, {}), special)

    def add_routes(self, tokens, i, group, rule, special):
        layer = None
        width = 0
        last = None
        extension = 0
        count = len(tokens)
        while i < count:
            token = tokens[i]
            if token in ROUTE_KEYS or token == "NEW":
                layer = tokens[i + 1]
                i += 2
                default = round((self.library.layers.get(layer, {}).get("width") or 0) * self.dbu)
                if special:
                    width = int(tokens[i])
                    extension = 0
                    i += 1
                elif tokens[i] == "TAPER":
                    width = default
                    extension = width // 2
                    i += 1
                else:
                    width = rule.get(layer, (default,))[0]
                    extension = width // 2
                last = None
            elif token == "(":
                x = int(tokens[i + 1]) if tokens[i + 1] != "*" else last[0]
                y = int(tokens[i + 2]) if tokens[i + 2] != "*" else last[1]
                step = 4
                point_extension = extension
                if tokens[i + 3] != ")":
                    point_extension = int(tokens[i + 3])
                    step = 5
                if last is not None:
                    self.add_segment(group, layer, last, (x, y, point_extension), width)
                last = (x, y, point_extension)
                i += step
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(tokens[i + k]) for k in (2, 3, 4, 5))
                self.add_box(group, layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                i += 7
            elif token == "VIRTUAL":
                last = (int(tokens[i + 2]) if tokens[i + 2] != "*" else last[0],
                        int(tokens[i + 3]) if tokens[i + 3] != "*" else last[1], extension)
                i += 5
            elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                i += 2
            elif token == "+" and tokens[i + 1] not in ROUTE_KEYS + ("SHAPE", "STYLE", "MASK"):
                break
            elif token in ("+", ";") or token in ORIENTATIONS:
                i += 1
            else:
                layer = self.add_via(group, layer, token, last)
                i += 1

    def add_segment(self, group, layer, start, end, width):
        half = width // 2
        (x1, y1, e1), (x2, y2, e2) = sorted((start, end))
        if x1 == x2:
            self.add_box(group, layer, x1 - half, y1 - e1, x1 + width - half, y2 + e2)
        else:
            self.add_box(group, layer, x1 - e1, y1 - half, x2 + e2, y1 + width - half)

    def add_via(self, group, layer, name, point):
        shapes = self.via_shapes.get(name)
        if shapes is None:
            shapes = [(via_layer, *(round(value * self.dbu) for value in box))
                      for via_layer, *box in self.library.vias.get(name, [])]
            shapes = [shape for shape in shapes if self.is_routing(shape[0])]
            if not shapes:
                stop(f"via {name} is defined neither in the DEF nor in the LEF files")
            self.via_shapes[name] = shapes
        other = layer
        for via_layer, x1, y1, x2, y2 in shapes:
            self.add_box(group, via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
            if via_layer != layer:
                other = via_layer
        return other

    def is_routing(self, layer):
        return bool(self.library.layers.get(layer, {}).get("direction"))

    def add_box(self, group, layer, x1, y1, x2, y2):
        boxes = self.wires.get((group, layer))
        if boxes is None:
            boxes = self.wires[(group, layer)] = array("i")
        boxes.extend((x1, y1, x2, y2))

    # placement
    def cell_box(self, name):
        cell, x, y, orientation = self.components[name]
        width, height = self.library.macros[cell]["size"]
        width, height = round(width * self.dbu), round(height * self.dbu)
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return pya.Box(x, y, x + width, y + height)

    def obstructions(self, name, layer):
        cell, x, y, orientation = self.components[name]
        macro = self.library.macros[cell]
        rotation, mirror = ORIENTATIONS[orientation]
        trans = pya.DCplxTrans(1.0, 90.0 * rotation, mirror, 0, 0)
        outline = pya.DBox(0, 0, *macro["size"]).transformed(trans)
        trans = pya.DCplxTrans(x / self.dbu - outline.left, y / self.dbu - outline.bottom) * trans
        return [pya.DBox(x1, y1, x2, y2).transformed(trans).to_itype(1.0 / self.dbu)
                for obstruction_layer, x1, y1, x2, y2 in macro["obstructions"] if obstruction_layer == layer]

    def core(self):
        box = pya.Box()
        for row in self.rows:
            box += row
        return box


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Canvas:
    """Boxes and text on layers of a scratch layout, saved by a layout view.
    Layers are drawn in the order in which they are made, the last on top."""

    def __init__(self, dbu=0.001):
        self.layout = pya.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("PICTURE")
        self.styles = []

    def layer(self, name, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(pya.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, pattern, width))
        return self.cell.shapes(index)

    def text(self, shapes, string, x, y, size, anchor="left"):
        region = pya.TextGenerator.default_generator().text(string, self.layout.dbu, size / 0.7)
        box = region.bbox()
        dx = -box.width() // 2 if anchor == "centre" else 0
        shapes.insert(region.moved(round(x / self.layout.dbu) + dx - box.left, round(y / self.layout.dbu) - box.bottom))

    def save(self, path, box, width, height):
        view = pya.LayoutView(True)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("drawing-workers", "1")
        index = view.show_layout(self.layout, False)
        for number, fill, frame, pattern, line_width in self.styles:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@{index + 1}"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
