#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import sys

TARGETS = {
    "llc_quad": {
        "utilization": 62.0,
        "window": 2.0,
        "ratio": None,
        "macros": {"fakeram_256x128": 16, "fakeram_256x64": 4},
        "pin_edge_channel": True,
        "strip": ("south", 40.0),
        "pins": [("*", "east", "lower")],
        "top_layer": "M5",
        "chains": 3,
        "after_stitching": [],
    },
    "llc_tag": {
        "utilization": 64.0,
        "window": 2.0,
        "ratio": None,
        "macros": {"fakeram_256x128": 6, "fakeregfile_128x64": 1},
        "pin_edge_channel": True,
        "strip": None,
        "pins": [("rq_*", "south", None), ("qd_*", "north", None)],
        "top_layer": "M5",
        "chains": 20,
        "after_stitching": [],
    },
    "llc_bank": {
        "utilization": None,
        "window": None,
        "ratio": 1.25,
        "macros": {"fakeram_256x128": 4, "fakeram_256x64": 1, "fakeram7_64x256": 2, "llc_quad": 4, "llc_tag": 1},
        "pin_edge_channel": False,
        "strip": None,
        "pins": [
            ("req_*", "south", "trunk"), ("rsp_*", "south", "trunk"),
            ("mrd_*", "north", "trunk"), ("fill_*", "north", "trunk"), ("wb_*", "north", "trunk"),
            ("axi_*", "west", None), ("scan_*", "west", None), ("clk", "south", "centre"),
        ],
        "top_layer": "M7",
        "chains": 48,
        "after_stitching": [],
    },
}

DRAFT_CEILING = 70.0
RATIO_TOLERANCE = 0.01
FACING_DEPTH = 10.0
HALO = (1.0, 1.0)
CHANNEL_LIMIT = 10.0
CORNER_TOLERANCE = 1.0
CENTRE_TOLERANCE = 5.0
LOWER_PART = 0.6
CLOCK_SPAN = 0.1
# The bank's 48 chains share 45,000 to 48,000 flip-flops, so the plan's chains
# of about 1,000 average 940 to 1,000, and a level's own split can leave some a
# few percent longer. 1,100 holds them to about 1,000 without asking every
# chain to stay under the average.
CHAIN_LIMIT = 1100
QUADRANT_CORNERS = {"u_quad0": ("west", "south", "N"), "u_quad1": ("east", "south", "FN"),
                    "u_quad2": ("west", "north", "N"), "u_quad3": ("east", "north", "FN")}
# The chip's M7 grid starts 0.016 um inside the bank's west edge, and its first
# track counts as reserved. The bank cannot see the chip's phase, so this is an
# assumption to be confirmed with chip integration.
M7_ORIGIN = 0.016
M7_RESERVED_PHASE = 0
M7_RESERVED_EVERY = 3

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SYNC_INSTANCE = re.compile(r"^u_\w*sync")
SYNC_FIRST = re.compile(r"^(meta|(stage|sync|ff)_?0|(stage|sync|ff)\[0\])$")
ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}
EDGES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


class Unavailable(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-9 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-9


def contains(outer, inner, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def plain(name):
    return name.replace("\\", "")


# lef

class Library:
    def __init__(self):
        self.grid = None
        self.layers = {}
        self.routing = []
        self.vias = {}
        self.macros = {}

    def level(self, layer):
        if layer not in self.routing:
            raise Unavailable(f"layer {layer} is not a routing layer of the technology LEF")
        return self.routing.index(layer)


def read_lef(paths, library):
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unavailable(f"cannot read LEF {path}: {error.strerror}")
        text = re.sub(r'"[^"]*"', '""', text)
        lines = [line.split("#")[0].split() for line in text.splitlines()]
        block = None
        macro = pin = layer = via = None
        pending = []
        for words in lines:
            if pending:
                words = pending + words
                pending = []
            if not words:
                continue
            if words[0] in ("RECT", "POLYGON", "SIZE") and ";" not in words:
                pending = words
                continue
            words = [word for word in words if word != ";"]
            key = words[0]
            if block is None:
                if key == "MANUFACTURINGGRID":
                    library.grid = float(words[1])
                elif key == "LAYER" and len(words) > 1:
                    block, layer = "layer", {"name": words[1], "type": None, "width": None, "pitch": None}
                elif key == "VIA" and len(words) > 1:
                    block, via, layer = "via", {"name": words[1], "shapes": []}, None
                elif key == "MACRO":
                    block = "macro"
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    pin = None
                elif key in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING", "UNITS"):
                    block = ("skip", words[1] if len(words) > 1 and key != "SPACING" else key)
                continue
            if key == "END":
                name = words[1] if len(words) > 1 else None
                if block == "layer" and name == layer["name"]:
                    library.layers[name] = layer
                    if layer["type"] == "ROUTING" and name not in library.routing:
                        library.routing.append(name)
                    block = None
                elif block == "via" and name == via["name"]:
                    library.vias[name] = via["shapes"]
                    block = None
                elif block == "macro":
                    if pin is not None and name == pin["name"]:
                        pin = None
                    elif pin is None and name == macro["name"]:
                        library.macros[macro["name"]] = macro
                        block = None
                elif isinstance(block, tuple) and name == block[1]:
                    block = None
                continue
            if block == "layer":
                if key == "TYPE":
                    layer["type"] = words[1]
                elif key == "WIDTH" and layer["width"] is None:
                    layer["width"] = float(words[1])
                elif key == "PITCH" and layer["pitch"] is None:
                    layer["pitch"] = float(words[1])
            elif block == "via":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer:
                    values = numbers(" ".join(words[1:]))[-4:]
                    via["shapes"].append((layer, values))
            elif block == "macro":
                if pin is None:
                    if key == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif key == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN":
                        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                        macro["pins"][words[1]] = pin
                        layer = None
                else:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "LAYER":
                        layer = words[1]
                    elif key == "RECT" and layer:
                        pin["shapes"].append((layer, numbers(" ".join(words[1:]))[-4:]))
    return library


# config

def read_config(path, root):
    values = {}
    seen = set()

    def expand(text):
        for _ in range(10):
            new = re.sub(r"\$[({](\w+)[)}]", lambda match: values.get(match.group(1), ""), text)
            if new == text:
                break
            text = new
        return text

    def load(file):
        if file in seen:
            return
        seen.add(file)
        try:
            lines = open(file).read().replace("\\\n", " ").splitlines()
        except OSError as error:
            raise Unavailable(f"cannot read config {file}: {error.strerror}")
        for line in lines:
            line = line.split("#")[0].strip()
            if not line:
                continue
            if line.startswith("include ") or line.startswith("-include "):
                for name in expand(line.split(None, 1)[1]).split():
                    candidates = [name, os.path.join(root, name), os.path.join(os.path.dirname(file), name)]
                    found = next((candidate for candidate in candidates if os.path.isfile(candidate)), None)
                    if found is None and not line.startswith("-"):
                        raise Unavailable(f"config {file} includes {name}, which is not found")
                    if found:
                        load(found)
                continue
            match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            value = expand(value) if operator in (":=", "::=") else value
            values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value

    load(path)
    return {name: expand(value).strip() for name, value in values.items()}


# def

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.nets = None
        self.net_wires = []
        self.special_wires = []
        self.scanchains = None
        self.sections = set()


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


def points(text):
    return [tuple(int(float(value)) for value in match.split()[:2])
            for match in re.findall(r"\(\s*(-?[\d.]+\s+-?[\d.]+)[^)]*\)", text)]


def transform(orient, x, y):
    if orient not in ORIENTS:
        raise Unavailable(f"unknown orientation {orient}")
    return ORIENTS[orient](x, y)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unavailable(f"cannot read DEF {path}: {error.strerror}")
    design = Design()
    if not re.search(r"^\s*END DESIGN\b", text, re.M):
        raise Unavailable(f"DEF {path} has no END DESIGN line, so it is cut short")
    bodies = {}
    outside = []
    position = 0
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|SCANCHAINS|REGIONS|GROUPS"
                             r"|FILLS|PINPROPERTIES|NONDEFAULTRULES|PROPERTYDEFINITIONS|STYLES)\b[^;\n]*;", text, re.M):
        if match.start() < position:
            continue
        name = match.group(1)
        end = re.compile(r"^\s*END " + name + r"\b", re.M).search(text, match.end())
        if end is None:
            raise Unavailable(f"DEF section {name} has no END {name}")
        outside.append(text[position:match.start()])
        bodies[name] = text[match.end():end.start()]
        position = end.end()
        design.sections.add(name)
    outside.append(text[position:])

    for statement in statements(" ".join(outside)):
        words = statement.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design.units = int(words[3])
        elif words[0] == "DIEAREA":
            corners = points(statement)
            xs, ys = [point[0] for point in corners], [point[1] for point in corners]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x = count_y = 1
            step_x = step_y = 0
            if "DO" in words:
                index = words.index("DO")
                count_x, count_y = int(words[index + 1]), int(words[index + 3])
            if "STEP" in words:
                index = words.index("STEP")
                step_x, step_y = int(words[index + 1]), int(words[index + 2])
            design.rows.append({"site": words[2], "x": x, "y": y, "count": (count_x, count_y), "step": (step_x, step_y)})
        elif words[0] == "TRACKS":
            index = words.index("LAYER")
            for layer in words[index + 1:]:
                design.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), layer))
    if design.units is None or design.die is None:
        raise Unavailable(f"DEF {path} gives no UNITS or DIEAREA")

    for statement in statements(bodies.get("COMPONENTS", "")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        component = {"name": match.group(1), "master": match.group(2), "status": "UNPLACED"}
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)), y=int(placed.group(3)), orient=placed.group(4))
        design.components[component["name"]] = component

    for statement in statements(bodies.get("PINS", "")):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        pin = {"name": match.group(1), "special": bool(re.search(r"\+\s*SPECIAL\b", statement)), "shapes": [],
               "placed": False}
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pin["use"] = use.group(1) if use else "SIGNAL"
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        pin["net"] = net.group(1) if net else pin["name"]
        for port in re.split(r"\+\s*PORT\b", statement):
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            pin["placed"] = True
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, box in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                         r"\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", port):
                corners = [transform(orient, px, py) for px, py in points(box)]
                xs, ys = [corner[0] + x for corner in corners], [corner[1] + y for corner in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        design.pins[pin["name"]] = pin

    for statement in statements(bodies.get("BLOCKAGES", "")):
        layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
        if layer:
            for box in re.findall(r"RECT\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", statement):
                (x1, y1), (x2, y2) = points(box)
                design.blockages.append((layer.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))

    for statement in statements(bodies.get("VIAS", "")):
        match = re.match(r"-\s+(\S+)", statement)
        if match:
            design.vias[match.group(1)] = statement

    if "NETS" in bodies:
        design.nets = {}
        for statement in statements(bodies["NETS"]):
            name, connections, tokens = split_net(statement)
            if name is None:
                continue
            design.nets[name] = connections
            if routed(tokens):
                design.net_wires.append((name, tokens))
    for statement in statements(bodies.get("SPECIALNETS", "")):
        name, connections, tokens = split_net(statement)
        if name is not None and routed(tokens):
            design.special_wires.append((name, tokens))

    if "SCANCHAINS" in bodies:
        design.scanchains = [statement for statement in statements(bodies["SCANCHAINS"]) if statement.startswith("-")]
    return design


def routed(tokens):
    return any(token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+"
               for index, token in enumerate(tokens) if index)


def split_net(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        return None, [], []
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        inside = tokens[index + 1:close]
        if len(inside) >= 2:
            connections.append((inside[0], inside[1]))
        index = close + 1
    return name, connections, tokens[index:]


# geometry of placed objects

def master_size(library, master):
    macro = library.macros.get(master)
    if macro is None or macro["size"] is None:
        raise Unavailable(f"no LEF view with a SIZE for master {master}")
    return macro["size"]


def placed_box(design, library, component):
    width, height = master_size(library, component["master"])
    width, height = round(width * design.units), round(height * design.units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design, config):
    die = design.die
    units = design.units
    if "CORE_AREA" in config and "DIE_AREA" in config:
        core, outline = numbers(config["CORE_AREA"]), numbers(config["DIE_AREA"])
        if len(core) == 4 and len(outline) == 4:
            margins = [core[0] - outline[0], core[1] - outline[1], outline[2] - core[2], outline[3] - core[3]]
            margins = [round(margin * units) for margin in margins]
            return (die[0] + margins[0], die[1] + margins[1], die[2] - margins[2], die[3] - margins[3]), "CORE_AREA"
    if "CORE_MARGIN" in config:
        margin = round(numbers(config["CORE_MARGIN"])[0] * units)
        return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin), "CORE_MARGIN"
    return die, "die"


def pin_edge(library, master):
    macro = library.macros[master]
    width, height = macro["size"]
    votes = {}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            for edge, touches in (("west", x1 <= 1e-6), ("east", x2 >= width - 1e-6),
                                  ("south", y1 <= 1e-6), ("north", y2 >= height - 1e-6)):
                if touches:
                    votes[edge] = votes.get(edge, 0) + 1
    if not votes:
        raise Unavailable(f"no signal pin of {master} touches its outline")
    return max(votes, key=votes.get)


def turned_edge(edge, orient):
    dx, dy = transform(orient, *EDGES[edge])
    return next(name for name, vector in EDGES.items() if vector == (dx, dy))


def strip_beside(box, edge, depth):
    x1, y1, x2, y2 = box
    return {"west": (x1 - depth, y1, x1, y2), "east": (x2, y1, x2 + depth, y2),
            "south": (x1, y1 - depth, x2, y1), "north": (x1, y2, x2, y2 + depth)}[edge]


def side_of(die, box, tolerance):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= tolerance else None


# routing shapes

def via_shapes(design, library, name):
    if name in library.vias:
        return [(layer, tuple(round(value * design.units) for value in box)) for layer, box in library.vias[name]]
    text = design.vias.get(name)
    if text is None:
        return None
    shapes = [(layer, points(box)) for layer, box in
              re.findall(r"\+\s*RECT\s+(\S+)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))", text)]
    shapes = [(layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))) for layer, (a, b) in shapes]
    rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s*CUTSPACING\s+(\d+)\s+(\d+)"
                     r".*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
    if rule:
        cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
        rows, columns = 1, 1
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
        if rowcol:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = columns * int(cut_x) + (columns - 1) * int(space_x)
        height = rows * int(cut_y) + (rows - 1) * int(space_y)
        shapes.append((bottom, (-width // 2 - int(bx), -height // 2 - int(by), width // 2 + int(bx), height // 2 + int(by))))
        shapes.append((top, (-width // 2 - int(tx), -height // 2 - int(ty), width // 2 + int(tx), height // 2 + int(ty))))
    return shapes


def wire_shapes(design, library, tokens, special, unknown):
    shapes = []
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "+" and index + 1 < count and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif token == "NEW":
            index += 1
        else:
            index += 1
            continue
        if index >= count:
            break
        layer = tokens[index]
        index += 1
        width = None
        if special and index < count and re.fullmatch(r"\d+", tokens[index]):
            width = int(tokens[index])
            index += 1
        if width is None:
            lef_layer = library.layers.get(layer, {})
            width = round((lef_layer.get("width") or 0.0) * design.units)
        previous = None
        while index < count:
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    half = width // 2
                    if x == previous[0]:
                        shapes.append((layer, (x - half, min(y, previous[1]) - half, x + half, max(y, previous[1]) + half)))
                    else:
                        shapes.append((layer, (min(x, previous[0]) - half, y - half, max(x, previous[0]) + half, y + half)))
                previous = (x, y)
                index = close + 1
            elif token == "+" and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                base = previous or (0, 0)
                shapes.append((layer, (base[0] + values[0], base[1] + values[1], base[0] + values[2], base[1] + values[3])))
                index += 7
            elif token == "VIRTUAL":
                values = tokens[index + 2:index + 4]
                previous = (int(values[0]), int(values[1]))
                index += 5
            elif token == "DO":
                index += 7
            elif token in ORIENTS:
                index += 1
            elif token == "+" or token == "NEW":
                break
            else:
                via = via_shapes(design, library, token)
                if via is None:
                    unknown.add(token)
                elif previous is not None:
                    layers = [shape[0] for shape in via if shape[0] in library.routing]
                    for via_layer, box in via:
                        shapes.append((via_layer, (box[0] + previous[0], box[1] + previous[1],
                                                   box[2] + previous[0], box[3] + previous[1])))
                    others = [name for name in layers if name != layer]
                    if others:
                        layer = others[0]
                index += 1
    return shapes


# scan chains

class Netlist:
    def __init__(self):
        self.masters = {}
        self.net_of = {}
        self.members = {}

    def connect(self, net, instance, pin):
        self.net_of[(instance, pin)] = net
        self.members.setdefault(net, []).append((instance, pin))


def netlist_from_def(design):
    netlist = Netlist()
    netlist.masters = {name: component["master"] for name, component in design.components.items()}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            netlist.connect(net, instance, pin)
    return netlist


def netlist_from_verilog(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unavailable(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unavailable(f"netlist {path} has no module {top}")
    body = module.group(1)
    netlist = Netlist()
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    alias = {}

    def name_of(expression):
        expression = expression.strip()
        if expression.startswith("\\"):
            head, _, rest = expression.partition(" ")
            return head[1:] + rest.replace(" ", "")
        return expression.replace(" ", "")

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        if "{" not in left and "{" not in right and not re.match(r"\d", right.strip()):
            alias[root(name_of(left))] = root(name_of(right))
    for port in re.findall(r"\b(?:input|output|inout)\b([^;]*);", body):
        declaration = port.split("]")[-1]
        width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", port)
        for name in re.findall(identifier, declaration):
            name = name_of(name)
            if name in ("wire", "reg", "logic"):
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.connect(root(f"{name}[{bit}]"), "PIN", f"{name}[{bit}]")
            else:
                netlist.connect(root(name), "PIN", name)
    pattern = re.compile(r"(" + identifier + r")\s+(" + identifier + r")\s*\((\s*\..*?)\)\s*;", re.S)
    for master, instance, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instance = name_of(instance)
        netlist.masters[instance] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections.strip(), re.S):
            if net and "{" not in net and not re.match(r"\d", net):
                netlist.connect(root(name_of(net)), instance, pin)
    return netlist


def output_pin(library, master):
    macro = library.macros.get(master)
    if macro is None:
        return None
    outputs = [name for name, pin in macro["pins"].items() if pin["direction"] == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def trace_chains(netlist, library):
    """Follows each scan_in port to its scan_out port; returns chains by index and problems."""
    chains = {}
    problems = []

    def next_stops(net, visited):
        stops = []
        queue = [net]
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in netlist.members.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        stops.append(("port", pin))
                    continue
                master = netlist.masters.get(instance, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance))
                elif pin.startswith("scan_in[") and "BLOCK" in library.macros.get(master, {}).get("class", ""):
                    stops.append(("partition", (instance, pin)))
                elif REPEATER.match(master):
                    out = output_pin(library, master)
                    if out and pin != out and (instance, out) in netlist.net_of:
                        queue.append(netlist.net_of[(instance, out)])
        return stops

    for (instance, pin), net in list(netlist.net_of.items()):
        if instance != "PIN" or not pin.startswith("scan_in["):
            continue
        index = int(re.search(r"\[(\d+)\]", pin).group(1))
        flops, hops = [], []
        visited = set()
        stops = next_stops(net, visited)
        end = None
        while True:
            if not stops:
                if flops or hops:
                    problems.append(f"chain {index} stops after {len(flops)} flip-flops")
                break
            if len(stops) > 1:
                problems.append(f"chain {index} forks after {len(flops)} flip-flops")
                break
            kind, item = stops[0]
            if kind == "port":
                end = item
                break
            if kind == "flop":
                if item in flops:
                    problems.append(f"chain {index} loops at {plain(item)}")
                    break
                flops.append(item)
                master = netlist.masters[item]
                out = [name for name in ("QN", "Q") if (item, name) in netlist.net_of]
                if not out:
                    problems.append(f"chain {index} ends at {plain(item)}, whose output drives nothing")
                    break
                stops = next_stops(netlist.net_of[(item, out[0])], visited)
            else:
                partition, port = item
                hops.append(partition)
                back = port.replace("scan_in", "scan_out")
                if (partition, back) not in netlist.net_of:
                    problems.append(f"chain {index} enters {partition} at {port} and has no {back}")
                    break
                stops = next_stops(netlist.net_of[(partition, back)], visited)
        if end is None:
            if flops or hops:
                chains[index] = {"flops": flops, "hops": hops, "end": None}
            continue
        chains[index] = {"flops": flops, "hops": hops, "end": end}
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} from scan_in[{index}] ends at {end}")
    return chains, problems


def chains_from_section(design):
    chains = {}
    for order, statement in enumerate(design.scanchains):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        start = re.search(r"\+\s*START\s+PIN\s+scan_in\[(\d+)\]", statement)
        stop = re.search(r"\+\s*STOP\s+PIN\s+(scan_out\[\d+\])", statement)
        index = int(start.group(1)) if start else order
        flops = []
        collecting = False
        depth = 0
        for position, token in enumerate(tokens):
            if token == "+":
                collecting = tokens[position + 1] in ("FLOATING", "ORDERED") if position + 1 < len(tokens) else False
                continue
            if token in ("FLOATING", "ORDERED"):
                continue
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif collecting and depth == 0:
                flops.append(token)
        chains[index] = {"flops": flops, "hops": [], "end": stop.group(1) if stop else f"scan_out[{index}]"}
    return chains


def is_sync_first_stage(name):
    parts = plain(name).split(".")
    if len(parts) < 2 or not any(SYNC_INSTANCE.match(part) for part in parts[:-1]):
        return False
    register = re.split(r"\$", parts[-1])[0]
    return bool(SYNC_FIRST.match(register))


# checks

class Report:
    def __init__(self):
        self.lines = []

    def add(self, passed, name, text):
        self.lines.append((passed, name, text))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)


def um(value, units):
    return value / units


def run(args):
    report = Report()
    targets = TARGETS[args.level]
    library = Library()
    design = config = None
    problems = []
    try:
        read_lef(args.lef, library)
    except Unavailable as error:
        problems.append(str(error))
    try:
        root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(args.config))))
        config = read_config(args.config, root)
    except Unavailable as error:
        problems.append(str(error))
    try:
        design = read_def(args.def_path)
    except Unavailable as error:
        problems.append(str(error))
    for problem in problems:
        report.add(False, "inputs", problem)
    if design is None:
        return report
    config = config or {}
    units = design.units

    def check(name, function):
        try:
            function()
        except Unavailable as error:
            report.add(False, name, f"cannot be evaluated: {error}")
        except Exception as error:
            report.add(False, name, f"cannot be evaluated: {type(error).__name__} {error}")

    macros = {}
    cells = []
    for name, component in design.components.items():
        master = library.macros.get(component["master"])
        if master is not None and "BLOCK" in master["class"]:
            macros[name] = component
        else:
            cells.append(component)
    die = design.die
    core, core_source = core_box(design, config)

    def box_text(box):
        return f"({um(box[0], units):.3f}, {um(box[1], units):.3f})-({um(box[2], units):.3f}, {um(box[3], units):.3f})"

    # utilization
    def utilization():
        area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        for component in design.components.values():
            master = component["master"]
            lef = library.macros.get(master)
            if lef is None:
                raise Unavailable(f"no LEF view for master {master}")
            kind = lef["class"]
            if "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
                continue
            width, height = master_size(library, master)
            group = "macros" if "BLOCK" in kind else "taps" if "WELLTAP" in kind or master.startswith("TAPCELL") else "cells"
            area[group] += width * height
        core_area = um(core[2] - core[0], units) * um(core[3] - core[1], units)
        if core_area <= 0 or area["cells"] == 0:
            raise Unavailable("the core or the standard-cell area is zero")
        value = 100.0 * sum(area.values()) / core_area
        figures = (f"{value:.1f}% (cells {area['cells']:,.0f} + taps {area['taps']:,.0f} + macros {area['macros']:,.0f} um2"
                   f" over core {core_area:,.0f} um2 from {core_source})")
        target = targets["utilization"]
        if target is None:
            report.add(True, "utilization", f"{figures}, reported only at this level")
        elif args.frozen:
            window = targets["window"]
            report.add(abs(value - target) <= window, "utilization",
                       f"{figures} against {target:.0f}% +/- {window:.0f} points at RTL freeze")
        else:
            report.add(value <= DRAFT_CEILING, "utilization",
                       f"{figures} against at most {DRAFT_CEILING:.0f}% before RTL freeze"
                       f" (the {target:.0f}% window applies with --frozen)")
    check("utilization", utilization)

    # outline
    def outline():
        width, height = um(die[2] - die[0], units), um(die[3] - die[1], units)
        text = f"die {width:.3f} x {height:.3f} um"
        passed = True
        if width <= 0 or height <= 0:
            raise Unavailable("the die has no area")
        if "DIE_AREA" in config:
            wanted = numbers(config["DIE_AREA"])
            if len(wanted) == 4:
                if abs(wanted[2] - wanted[0] - width) > 0.0005 or abs(wanted[3] - wanted[1] - height) > 0.0005:
                    passed = False
                    text += f", but the config's DIE_AREA is {wanted[2] - wanted[0]:.3f} x {wanted[3] - wanted[1]:.3f} um"
                else:
                    text += ", as the config's DIE_AREA"
        ratio = targets["ratio"]
        if ratio is None:
            report.add(passed, "outline", text + ("; the outline is reported only at this level"))
        else:
            measured = width / height
            passed = passed and abs(measured / ratio - 1) <= RATIO_TOLERANCE
            report.add(passed, "outline", f"{text}, width over height {measured:.3f} against {ratio}:1 within 1%")
    check("outline", outline)

    # macros
    def macro_count():
        found = {}
        for component in macros.values():
            found[component["master"]] = found.get(component["master"], 0) + 1
        wanted = targets["macros"]
        text = " + ".join(f"{count} {master}" for master, count in sorted(found.items())) or "none"
        passed = found == wanted
        report.add(passed, "macro_count", f"{text}" + ("" if passed else
                   ", against " + " + ".join(f"{count} {master}" for master, count in sorted(wanted.items()))))
    check("macro_count", macro_count)

    boxes = {}

    def macro_placement():
        if not macros:
            raise Unavailable("the DEF has no macro")
        faults = []
        grid = round((library.grid or 0.001) * units)
        for name, component in sorted(macros.items()):
            if component["status"] not in ("PLACED", "FIXED"):
                faults.append(f"{plain(name)} is {component['status']}")
                continue
            boxes[name] = placed_box(design, library, component)
            if not contains(core, boxes[name]):
                faults.append(f"{plain(name)} leaves the core")
            if grid > 1 and (component["x"] % grid or component["y"] % grid):
                faults.append(f"{plain(name)} is off the {library.grid} um grid")
        names = sorted(boxes)
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                if overlap(boxes[names[first]], boxes[names[second]]):
                    faults.append(f"{plain(names[first])} overlaps {plain(names[second])}")
        report.add(not faults, "macro_placement",
                   f"{len(macros)} macros placed or fixed, inside the core {box_text(core)}, on the "
                   f"{library.grid or 0.001} um grid, without overlap" if not faults else "; ".join(faults[:6])
                   + (f"; and {len(faults) - 6} more" if len(faults) > 6 else ""))
    check("macro_placement", macro_placement)

    if targets["pin_edge_channel"]:
        def macro_orientation():
            if not boxes:
                raise Unavailable("no placed macro")
            depth = round(FACING_DEPTH * units)
            faults = []
            for name, box in sorted(boxes.items()):
                component = macros[name]
                edge = turned_edge(pin_edge(library, component["master"]), component["orient"])
                strip = strip_beside(box, edge, depth)
                blockers = [plain(other) for other, other_box in boxes.items() if other != name and overlap(strip, other_box)]
                if not contains(core, strip):
                    faults.append(f"{plain(name)} ({component['orient']}) has its {edge} pin edge within "
                                  f"{FACING_DEPTH:.0f} um of the core edge")
                elif blockers:
                    faults.append(f"{plain(name)} ({component['orient']}) has {blockers[0]} within {FACING_DEPTH:.0f} um "
                                  f"of its {edge} pin edge")
            report.add(not faults, "macro_orientation",
                       f"each of {len(boxes)} macros has {FACING_DEPTH:.0f} um free of macros beside its pin edge"
                       if not faults else "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else ""))
        check("macro_orientation", macro_orientation)

    if args.level == "llc_bank":
        def quadrant_corners():
            faults = []
            tolerance = round(CORNER_TOLERANCE * units)
            for name, (side, end, orient) in sorted(QUADRANT_CORNERS.items()):
                component = design.components.get(name)
                if component is None or component["master"] != "llc_quad" or name not in boxes:
                    faults.append(f"{name} is not a placed llc_quad")
                    continue
                box = boxes[name]
                gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
                if gaps[side] > tolerance or gaps[end] > tolerance:
                    faults.append(f"{name} lies {um(gaps[side], units):.3f} um from the {side} edge and "
                                  f"{um(gaps[end], units):.3f} um from the {end} edge")
                if component["orient"] != orient:
                    faults.append(f"{name} is {component['orient']}, not {orient}")
            report.add(not faults, "quadrant_corners",
                       f"u_quad0 and u_quad2 N (R0), u_quad1 and u_quad3 FN (MY), each within {CORNER_TOLERANCE:.0f} um "
                       "of its two die edges" if not faults else "; ".join(faults))
        check("quadrant_corners", quadrant_corners)

        def tag_centre():
            tags = [name for name, component in macros.items() if component["master"] == "llc_tag" and name in boxes]
            if len(tags) != 1:
                raise Unavailable(f"{len(tags)} placed llc_tag instances")
            box = boxes[tags[0]]
            offset = um((box[0] + box[2]) - (die[0] + die[2]), units) / 2
            report.add(abs(offset) <= CENTRE_TOLERANCE, "tag_centre",
                       f"{plain(tags[0])} centre {offset:+.3f} um from the vertical axis, against {CENTRE_TOLERANCE:.0f} um")
        check("tag_centre", tag_centre)

    # keep-outs
    def halo():
        value = config.get("MACRO_PLACE_HALO")
        source = "MACRO_PLACE_HALO"
        halo_x, halo_y = (numbers(value) + numbers(value))[:2] if value else HALO
        if not value:
            source = "the script's own value"
        if not boxes:
            raise Unavailable("no placed macro")
        hx, hy = round(halo_x * units), round(halo_y * units)
        placed = []
        for component in cells:
            if component["status"] in ("PLACED", "FIXED", "COVER"):
                placed.append((placed_box(design, library, component), component["name"]))
        placed.sort()
        starts = [entry[0][0] for entry in placed]
        widest = max((entry[0][2] - entry[0][0] for entry in placed), default=0)
        faults = []
        for name, box in sorted(boxes.items()):
            ring = (box[0] - hx, box[1] - hy, box[2] + hx, box[3] + hy)
            first = bisect.bisect_left(starts, ring[0] - widest)
            last = bisect.bisect_right(starts, ring[2])
            for cell_box, cell in placed[first:last]:
                if overlap(ring, cell_box):
                    faults.append(f"{plain(cell)} inside the halo of {plain(name)}")
        report.add(not faults, "halo",
                   f"no standard cell within {halo_x} x {halo_y} um of {len(boxes)} macros (from {source})"
                   if not faults else f"standard cells inside the {halo_x} x {halo_y} um halos (from {source}): "
                   f"{len(faults)}, " + "; ".join(faults[:4]))
    check("halo", halo)

    if args.level == "llc_bank":
        def channels():
            partitions = {name: boxes[name] for name, component in macros.items()
                          if component["master"] in ("llc_quad", "llc_tag") and name in boxes}
            if len(partitions) < 5:
                raise Unavailable(f"{len(partitions)} placed partitions, not 5")
            measured, lanes, faults = [], [], []
            names = sorted(partitions)
            for first in range(len(names)):
                for second in range(first + 1, len(names)):
                    a, b = partitions[names[first]], partitions[names[second]]
                    for lower, upper, axis in ((a, b, 0), (b, a, 0), (a, b, 1), (b, a, 1)):
                        other = 1 - axis
                        span = min(lower[2 + other], upper[2 + other]) - max(lower[other], upper[other])
                        gap = upper[axis] - lower[2 + axis]
                        if span <= 0 or gap < 0:
                            continue
                        between = (lower[2], max(lower[1], upper[1]), upper[0], min(lower[3], upper[3])) if axis == 0 else \
                                  (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])
                        if any(overlap(between, box) for box in boxes.values()):
                            continue
                        pair = f"{plain(names[first])}/{plain(names[second])} {um(gap, units):.3f} um"
                        both_quadrants = macros[names[first]]["master"] == macros[names[second]]["master"] == "llc_quad"
                        if both_quadrants and axis == 0:
                            continue
                        if both_quadrants:
                            measured.append(pair)
                            if um(gap, units) > CHANNEL_LIMIT:
                                faults.append(pair)
                        else:
                            lanes.append(pair)
            if not measured:
                raise Unavailable("no quadrant faces another across a channel to its north or south")
            report.add(not faults, "channels",
                       f"quadrant channels {', '.join(measured)} against at most {CHANNEL_LIMIT:.0f} um"
                       + (f"; lanes beside the tag partition {', '.join(lanes)} reported only" if lanes else ""))
        check("channels", channels)

    if targets["strip"]:
        def strip():
            edge, depth = targets["strip"]
            if not boxes:
                raise Unavailable("no placed macro")
            gap = {"east": die[2] - max(box[2] for box in boxes.values()),
                   "west": min(box[0] for box in boxes.values()) - die[0],
                   "north": die[3] - max(box[3] for box in boxes.values()),
                   "south": min(box[1] for box in boxes.values()) - die[1]}[edge]
            report.add(um(gap, units) >= depth - 1e-9, "pin_strip",
                       f"macro-free strip along the {edge} edge {um(gap, units):.3f} um deep, against at least {depth:.0f} um")
        check("pin_strip", strip)

    # pins
    signal_pins = {name: pin for name, pin in design.pins.items()
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}

    def trunk():
        quads = {name: boxes.get(name) for name in QUADRANT_CORNERS}
        if any(box is None for box in quads.values()):
            raise Unavailable("the trunk lies between the quadrants, and not all four are placed")
        return (max(quads["u_quad0"][2], quads["u_quad2"][2]), min(quads["u_quad1"][0], quads["u_quad3"][0]))

    for pattern, edge, extent in targets["pins"]:
        label = "pins_" + (pattern.rstrip("*_") or "all")

        def pin_rule(pattern=pattern, edge=edge, extent=extent, label=label):
            chosen = [pin for name, pin in sorted(signal_pins.items()) if fnmatch.fnmatchcase(name, pattern)]
            if not chosen:
                raise Unavailable(f"no signal pin matches {pattern}")
            tolerance = round(0.1 * units)
            limit_text = ""
            if extent == "lower":
                ceiling = die[1] + LOWER_PART * (die[3] - die[1])
                limit_text = f" below {LOWER_PART:.0%} of the height ({um(ceiling, units):.3f} um)"
            elif extent == "trunk":
                low, high = trunk()
                limit_text = f" within the trunk, x {um(low, units):.3f} to {um(high, units):.3f} um"
            elif extent == "centre":
                centre = (die[0] + die[2]) / 2
                span = CLOCK_SPAN * (die[2] - die[0])
                limit_text = f" within {CLOCK_SPAN:.0%} of the width from the centre"
            faults = []
            for pin in chosen:
                if not pin["placed"] or not pin["shapes"]:
                    faults.append(f"{pin['name']} is not placed")
                    continue
                xs = [box[0] for _, box in pin["shapes"]] + [box[2] for _, box in pin["shapes"]]
                ys = [box[1] for _, box in pin["shapes"]] + [box[3] for _, box in pin["shapes"]]
                box = (min(xs), min(ys), max(xs), max(ys))
                side = side_of(die, box, tolerance)
                if side != edge:
                    faults.append(f"{pin['name']} on the {side or 'inside'}")
                elif extent == "lower" and box[3] > ceiling:
                    faults.append(f"{pin['name']} at y {um(box[3], units):.3f} um")
                elif extent == "trunk" and (box[0] < low or box[2] > high):
                    faults.append(f"{pin['name']} at x {um(box[0], units):.3f} um")
                elif extent == "centre" and abs((box[0] + box[2]) / 2 - centre) > span:
                    faults.append(f"{pin['name']} at x {um(box[0], units):.3f} um")
            report.add(not faults, label,
                       f"pins on the {edge} edge{limit_text}: all {len(chosen)}" if not faults else
                       f"pins off the {edge} edge{limit_text}: {len(faults)} of {len(chosen)}, " + ", ".join(faults[:5]))
        check(label, pin_rule)

    # layers
    top_layer = targets["top_layer"]

    def routing_settings():
        low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
        if not low or not high:
            raise Unavailable("the config sets no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
        bottom = library.routing[0] if library.routing else "M1"
        passed = library.level(bottom) <= library.level(low) <= library.level(high) <= library.level(top_layer)
        report.add(passed, "routing_layers", f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}, "
                   f"against {bottom} to {top_layer}")
    check("routing_layers", routing_settings)

    def pin_layers():
        if not signal_pins:
            raise Unavailable("the DEF has no signal pin")
        limit = library.level(top_layer)
        high = [f"{name} on {layer}" for name, pin in sorted(signal_pins.items()) for layer, _ in pin["shapes"]
                if library.level(layer) > limit]
        used = sorted({layer for pin in signal_pins.values() for layer, _ in pin["shapes"]}, key=library.level)
        report.add(not high, "pin_layers", f"signal pins on {', '.join(used)}, none of {len(signal_pins)} above {top_layer}"
                   if not high else f"pins above {top_layer}: {len(high)}, " + ", ".join(high[:5]))
    check("pin_layers", pin_layers)

    wires = {}

    def signal_wires():
        if design.nets is None:
            raise Unavailable("the DEF has no NETS section")
        if not design.net_wires:
            report.add(True, "signal_wires", "the DEF holds no routed signal wire yet; due after routing")
            return
        unknown = set()
        limit = library.level(top_layer)
        high = []
        for name, tokens in design.net_wires:
            shapes = wire_shapes(design, library, tokens, False, unknown)
            wires[name] = shapes
            for layer, _ in shapes:
                if layer in library.routing and library.level(layer) > limit:
                    high.append(f"{plain(name)} on {layer}")
                    break
        if unknown:
            raise Unavailable(f"vias without a definition: {', '.join(sorted(unknown)[:5])}")
        report.add(not high, "signal_wires", f"routed nets: {len(design.net_wires)}, none above {top_layer}" if not high
                   else f"nets above {top_layer}: {len(high)}, " + ", ".join(high[:5]))
    check("signal_wires", signal_wires)

    if args.level == "llc_bank":
        pitch = round((library.layers.get("M7", {}).get("pitch") or 0.064) * units)
        origin = die[0] + round(M7_ORIGIN * units)
        reserved = [origin + index * pitch for index in range(M7_RESERVED_PHASE, (die[2] - origin) // pitch + 1,
                                                              M7_RESERVED_EVERY)]

        def m7_reserve():
            if not reserved:
                raise Unavailable("no M7 track over the die")
            tracks = set()
            for direction, start, count, step, layer in design.tracks:
                if direction == "X" and layer == "M7":
                    tracks.update(start + index * step for index in range(count))
            if not tracks:
                raise Unavailable("the DEF has no vertical M7 tracks")
            on_reserved = [x for x in reserved if x in tracks]
            if not on_reserved:
                report.add(True, "m7_reservation", f"the M7 TRACKS leave out all {len(reserved)} reserved tracks "
                           f"(every {M7_RESERVED_EVERY}rd from {M7_ORIGIN} um)")
                return
            spans = {}
            for layer, box in design.blockages:
                if layer != "M7":
                    continue
                first = bisect.bisect_left(reserved, box[0])
                last = bisect.bisect_right(reserved, box[2])
                for x in reserved[first:last]:
                    spans.setdefault(x, []).append((box[1], box[3]))
            covered = 0
            for x in reserved:
                reach = die[1]
                for low, high in sorted(spans.get(x, [])):
                    if low > reach:
                        break
                    reach = max(reach, high)
                covered += reach >= die[3]
            report.add(covered == len(reserved), "m7_reservation",
                       f"M7 routing blockages cover {covered} of {len(reserved)} reserved tracks over the die height"
                       f" (every {M7_RESERVED_EVERY}rd from {M7_ORIGIN} um); {len(on_reserved)} of them are in the M7 TRACKS")
        check("m7_reservation", m7_reserve)

        def m7_shapes():
            if not reserved:
                raise Unavailable("no M7 track over the die")
            half = round((library.layers.get("M7", {}).get("width") or 0.032) * units) // 2
            unknown = set()
            shapes = []
            for name, tokens in design.special_wires:
                shapes += [(name, box) for layer, box in wire_shapes(design, library, tokens, True, unknown) if layer == "M7"]
            for name, tokens in design.net_wires:
                found = wires.get(name)
                if found is None:
                    found = wire_shapes(design, library, tokens, False, unknown)
                shapes += [(name, box) for layer, box in found if layer == "M7"]
            for name, pin in design.pins.items():
                shapes += [(name, box) for layer, box in pin["shapes"] if layer == "M7"]
            if unknown:
                raise Unavailable(f"vias without a definition: {', '.join(sorted(unknown)[:5])}")
            hits = []
            for name, box in shapes:
                first = bisect.bisect_right(reserved, box[0] - half)
                if first < len(reserved) and reserved[first] < box[2] + half:
                    hits.append(f"{plain(name)} at x {um(reserved[first], units):.3f} um")
            report.add(not hits, "m7_shapes", f"M7 shapes of wires, vias and pins: {len(shapes)}, none on a reserved track"
                       if not hits else f"M7 shapes on reserved tracks: {len(hits)} of {len(shapes)}, " + "; ".join(hits[:5]))
        check("m7_shapes", m7_shapes)

    # scan
    chains = problems = netlist = chain_source = None
    flops = []
    stitched = False
    after_stitching = targets["after_stitching"]

    def load_chains():
        nonlocal chains, problems, netlist, stitched, flops, chain_source
        if design.nets is not None:
            netlist = netlist_from_def(design)
            chain_source = "the DEF's nets"
        elif args.synth:
            netlist = netlist_from_verilog(args.synth, args.level)
            chain_source = f"the netlist {args.synth}"
        else:
            netlist = None
        if design.scanchains:
            chains, problems = chains_from_section(design), []
            chain_source = "the DEF's SCANCHAINS section"
        elif netlist is not None:
            chains, problems = trace_chains(netlist, library)
        else:
            raise Unavailable("the DEF has neither SCANCHAINS nor NETS, and no --synth netlist is given")
        masters = netlist.masters if netlist is not None else {name: c["master"] for name, c in design.components.items()}
        for name, master in masters.items():
            if not FLOP.match(master):
                continue
            if netlist is not None and not any((name, pin) in netlist.net_of for pin in ("Q", "QN")):
                continue
            flops.append(name)
        stitched = bool(design.scanchains) or (netlist is not None and any(
            pin == "SI" and SCAN_FLOP.match(netlist.masters.get(instance, "")) for instance, pin in netlist.net_of))

    def scan_check(name, function):
        def wrapped():
            if chains is None:
                load_chains()
            if not stitched:
                if name in after_stitching or "scan" in after_stitching:
                    report.add(True, name, "no chain is stitched yet; due after stitching")
                else:
                    report.add(False, name, f"no chain is stitched in {chain_source} (no SDF* SI pin on a net)")
                return
            function()
        check(name, wrapped)

    def chain_count():
        wanted = targets["chains"]
        complete = sorted(index for index, chain in chains.items() if chain["end"] == f"scan_out[{index}]")
        setting = config.get("SCAN_CHAINS")
        faults = list(problems)
        if len(complete) != wanted:
            faults.insert(0, f"{len(complete)} complete chains, against {wanted}")
        if setting and args.level != "llc_bank" and int(setting) != wanted:
            faults.append(f"the config's SCAN_CHAINS is {setting}")
        report.add(not faults, "scan_chains", f"{len(complete)} chains from scan_in[k] to scan_out[k] in {chain_source}, "
                   f"against {wanted}"
                   if not faults else "; ".join(faults[:6]))
    scan_check("scan_chains", chain_count)

    def chain_length():
        lengths = {index: len(chain["flops"]) for index, chain in chains.items()}
        if not lengths or max(lengths.values()) == 0 and not any(chain["hops"] for chain in chains.values()):
            raise Unavailable("no flip-flop in any chain")
        longest = max(lengths, key=lengths.get)
        note = ", counting this level's own flip-flops only" if any(chain["hops"] for chain in chains.values()) else ""
        report.add(lengths[longest] <= CHAIN_LIMIT, "scan_length",
                   f"longest chain {longest} has {lengths[longest]} flip-flops, shortest {min(lengths.values())}, "
                   f"against at most {CHAIN_LIMIT}{note}")
    scan_check("scan_length", chain_length)

    def coverage():
        if not flops:
            raise Unavailable("the level has no flip-flop")
        chained = {flop for chain in chains.values() for flop in chain["flops"]}
        missing = sorted(flop for flop in flops if flop not in chained)
        plain_flops = [flop for flop in missing if not SCAN_FLOP.match(netlist.masters.get(flop, "") if netlist else "")]
        text = f"{len(flops) - len(missing)} of {len(flops)} flip-flops in a chain"
        if args.synth and design.nets is not None:
            synthesized = netlist_from_verilog(args.synth, args.level)
            count = sum(1 for master in synthesized.masters.values() if FLOP.match(master))
            text += f" (the synthesized netlist has {count})"
        if missing:
            text += f"; not chained: {', '.join(plain(flop) for flop in missing[:4])}"
            if plain_flops:
                text += f"; without a scan twin: {len(plain_flops)}"
        report.add(not missing, "scan_coverage", text + ", spare flip-flops that drive nothing left out")
    scan_check("scan_coverage", coverage)

    def chain_ends():
        synchronizers = [flop for flop in flops if is_sync_first_stage(flop)]
        ends = {index: chain["flops"][-1] for index, chain in chains.items() if chain["flops"]}
        bad = [f"chain {index} ends on {plain(flop)}" for index, flop in sorted(ends.items()) if is_sync_first_stage(flop)]
        rule = "a first stage is a flip-flop under a u_*sync* instance named meta or stage 0"
        if not synchronizers:
            report.add(True, "scan_ends", f"no synchronizer first stage at this level ({rule})")
        else:
            report.add(not bad, "scan_ends", f"synchronizer first stages: {len(synchronizers)}, none at the end of "
                       f"the {len(ends)} chains ({rule})" if not bad else "; ".join(bad))
    scan_check("scan_ends", chain_ends)
    return report


USAGE = """\

LEVEL is llc_quad, llc_tag or llc_bank. Every target prints one line, PASS or
FAIL, with what was measured and what it was held to. The exit code is 1 when
any line fails and 2 when the arguments are wrong.

A target that cannot be measured fails: a missing or unreadable file, a DEF
section that the target needs and that is absent or cut short, a master
without a LEF view, or a count that comes out zero where the level must have
some. The exceptions are the scan targets that the level's row lists under
'after_stitching': while the DEF shows no stitched chain (no SI pin on a net
and no SCANCHAINS section), such a line passes and says that it is not due
yet. Likewise, the signal-wire line passes and says so while the DEF holds
no routed signal wire, because the check runs on placed designs too.

Utilization is cells, taps and macros (hardened partitions included) over
the core, with fill and decap cells left out. Until RTL freeze it is held to
at most 70%. With --frozen the level's target applies, within the window
that the table gives. The core is the DEF's die less the margins between the config's
DIE_AREA and CORE_AREA (or CORE_MARGIN).

Scan chains are read from the DEF's SCANCHAINS section, or else traced
through the DEF's nets (or, without nets, the --synth netlist) from each
scan_in[k] port along SI pins of SDF* cells, through buffers, inverters and
hardened partitions (scan_in[m] to scan_out[m] of the same instance), to a
scan_out port, which must be scan_out[k]. Flip-flops are the DFF* and SDF*
masters. A flip-flop that drives no net is a spare cell and is not counted.
A synchronizer's first stage is a flip-flop below an instance named u_*sync*
whose register is meta, or stage 0 of stage, sync or ff.
"""


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth")
    parser.add_argument("--frozen", action="store_true")
    args = parser.parse_args()
    report = run(args)
    failed = [name for passed, name, _ in report.lines if not passed]
    print(f"check_floorplan {args.level}: {len(report.lines) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed or not report.lines else 0)


if __name__ == "__main__":
    main()
