#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Floorplan, scan and wire targets of a level
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------

FLOORPLAN_UTILIZATION = 63.0
FLOORPLAN_TOLERANCE   = 1.5
PLACED_UTILIZATION    = 75.0
CHANNEL_LIMIT         = 12.0
CHAIN_LIMIT           = 1000
TOP_SIGNAL_LAYER      = {"lgt_part": "M6", "lgt_tile": "M7"}
SYNCHRONIZERS         = ("lgt_sync", "lgt_reset_sync")
BUS_HOP_LIMIT         = 60.0
CLOCK_TRUNK_LAYER     = "M6"
CLOCK_DROP_LAYER      = "M7"
CLOCK_ACCESS          = 500
CLOCK_CELL_REACH      = 2000
CLOCK_HOP_LIMIT       = 60.0

# Bus plan: width, edge of the partition (the inner edge faces the
# centre) and pin layer of each edge bus
BUS_PINS = {
    "code_in":  (232, "inner", "M6"),
    "code_out": (174, "outer", "M6"),
    "psum_out": (336, "inner", "M6"),
    "psum_in":  (252, "outer", "M6"),
    "act_in":   (192, "inner", "M4"),
    "act_out":  (192, "outer", "M4"),
    "bld_in":   (11,  "inner", "M4"),
    "bld_out":  (10,  "outer", "M4"),
}
CODE_SLOT_BITS = 58
SUM_SLOT_BITS  = 84
BUS_SLOTS      = 4
BEAT_VALID_BITS = 4

# DEF orientations by their usual names
ORIENT_NAME = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index + 1
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a settings file. Values that are
    commands or variables are left out."""
    settings = {}
    text = Path(path).read_text()
    pending = ""
    for line in text.splitlines():
        if pending:
            pending += "\n" + line
            if pending.count("{") > pending.count("}"):
                continue
            line, pending = pending, ""
        stripped = line.strip()
        if not stripped.startswith("set "):
            continue
        if stripped.count("{") > stripped.count("}"):
            pending = stripped
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", stripped, re.S)
        if not match:
            continue
        name, value = match.groups()
        value = value.strip()
        if value.startswith("[") or value.startswith("$"):
            continue
        if value.startswith("{") and value.endswith("}"):
            settings[name] = tcl_words(value[1:-1])
        else:
            settings[name] = value.strip('"')
    return settings


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.shapes = defaultdict(list)


class Lef:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.cut_layers = set()
        self.vias = {}
        self.sites = {}

    def read(self, path):
        macro = None
        pin = None
        via = None
        layer = None
        site = None
        shape_layer = None
        in_obs = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]

                # Technology
                if macro is None and via is None and key == "LAYER" and len(words) == 2:
                    layer = words[1]
                    continue
                if layer is not None:
                    if key == "TYPE" and words[1] == "ROUTING" and layer not in self.layers:
                        self.layers.append(layer)
                    elif key == "TYPE" and words[1] == "CUT":
                        self.cut_layers.add(layer)
                    elif key == "END" and len(words) > 1 and words[1] == layer:
                        layer = None
                    continue
                if macro is None and key == "SITE" and len(words) == 2:
                    site = words[1]
                    continue
                if site is not None:
                    if key == "SIZE":
                        self.sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END":
                        site = None
                    continue
                if macro is None and key == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = set()
                    continue
                if via is not None:
                    if key == "LAYER":
                        self.vias[via].add(words[1])
                    elif key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue

                # Macros
                if key == "MACRO":
                    macro = Macro(words[1])
                    self.macros[macro.name] = macro
                    continue
                if macro is None:
                    continue
                if key == "END" and len(words) > 1 and words[1] == macro.name and pin is None:
                    macro = None
                    continue
                if key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "CLASS" and pin is None and not in_obs:
                    macro.kind = " ".join(w for w in words[1:] if w != ";")
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INPUT"
                elif key == "OBS":
                    in_obs = True
                elif pin is not None and key == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif pin is not None and key == "LAYER":
                    shape_layer = words[1]
                elif pin is not None and key == "RECT":
                    numbers = [float(w) for w in words[1:5]]
                    macro.shapes[pin].append((shape_layer, *numbers))
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and in_obs and len(words) == 1:
                    in_obs = False

    def level(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


# ----------------------------------------------------------------------
# DEF, read in one pass
# ----------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"


class Pin:
    __slots__ = ("name", "net", "direction", "use", "layer", "rect", "status")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layer = None
        self.rect = None
        self.status = "UNPLACED"


def transform(rect, x, y, orient, width=0, height=0):
    """Rectangle (x1, y1, x2, y2) of a pin or cell shape placed at
    (x, y) with an orientation. For a pin, width and height are 0 and
    the shape turns about the placement point."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "W":
        points = [(height - y1, x1), (height - y2, x2)]
    elif orient == "E":
        points = [(y1, width - x1), (y2, width - x2)]
    elif orient == "FW":
        points = [(y1, x1), (y2, x2)]
    else:
        points = [(height - y1, width - x1), (height - y2, width - x2)]
    xs = [p[0] + x for p in points]
    ys = [p[1] + y for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Def:
    SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "NONDEFAULTRULES",
                "SCANCHAINS", "STYLES"}
    ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
    WIRE_WORDS = {";", ")", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "SHAPE",
                  "N", "S", "E", "W", "FN", "FS", "FE", "FW"}

    def __init__(self, path, geometry=False):
        self.path = path
        self.geometry = geometry
        self.design = ""
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.net_terms = {}
        self.pin_net = {}
        self.wire_layers = {}
        self.wires = {}
        self.via_layers = {}
        self.routed_nets = 0
        self.read()

    def statements(self):
        section = None
        tokens = []
        with open(self.path) as stream:
            for line in stream:
                if section == "SPECIALNETS":
                    if line.startswith("END SPECIALNETS"):
                        section = None
                    continue
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not tokens and words[0] == "END" and len(words) == 2:
                    section = None
                    continue
                tokens.extend(words)
                if tokens[-1].endswith(";"):
                    if tokens[-1] != ";":
                        tokens[-1] = tokens[-1][:-1]
                        tokens.append(";")
                    if tokens[0] in self.SECTIONS and len(tokens) <= 3:
                        section = tokens[0]
                    else:
                        yield section, tokens
                    tokens = []
        if tokens:
            raise ValueError(f"{self.path}: statement without ';' at the end of the file")

    def read(self):
        for section, tokens in self.statements():
            if section is None:
                self.header(tokens)
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "NETS":
                self.net(tokens)
            elif section == "VIAS":
                self.via(tokens)

    def header(self, tokens):
        key = tokens[0]
        if key == "DESIGN":
            self.design = tokens[1]
        elif key == "UNITS":
            self.dbu = int(tokens[3])
        elif key == "DIEAREA":
            numbers = [int(t) for t in tokens if t.lstrip("-").isdigit()]
            xs = numbers[0::2]
            ys = numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            count_x = int(tokens[7]) if tokens[6] == "DO" else 1
            count_y = int(tokens[9]) if tokens[6] == "DO" else 1
            self.rows.append((tokens[2], x, y, count_x, count_y))

    def component(self, tokens):
        item = Component(tokens[1], tokens[2])
        index = 3
        while index < len(tokens):
            if tokens[index] in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                item.status = tokens[index]
                item.x = int(tokens[index + 2])
                item.y = int(tokens[index + 3])
                item.orient = tokens[index + 5]
                index += 6
                continue
            if tokens[index] == "UNPLACED":
                item.status = "UNPLACED"
            index += 1
        self.components[item.name] = item

    def pin(self, tokens):
        item = Pin(tokens[1])
        index = 2
        rect = None
        while index < len(tokens):
            word = tokens[index]
            if word == "NET":
                item.net = tokens[index + 1]
            elif word == "DIRECTION":
                item.direction = tokens[index + 1]
            elif word == "USE":
                item.use = tokens[index + 1]
            elif word == "LAYER" and item.layer is None:
                item.layer = tokens[index + 1]
                numbers = [int(t) for t in tokens[index + 2:index + 10] if t.lstrip("-").isdigit()]
                rect = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER") and item.rect is None and rect is not None:
                item.status = word
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                item.rect = transform(rect, x, y, tokens[index + 5])
            index += 1
        self.pins[item.name] = item

    def via(self, tokens):
        layers = set()
        for index, word in enumerate(tokens):
            if word in ("RECT", "POLYGON", "LAYERS") and index + 1 < len(tokens):
                if word == "LAYERS":
                    layers.update(tokens[index + 1:index + 4])
                else:
                    layers.add(tokens[index + 1])
        self.via_layers[tokens[1]] = layers

    def net(self, tokens):
        name = tokens[1]
        terms = []
        index = 2
        length = len(tokens)
        while index < length and tokens[index] == "(":
            owner, pin = tokens[index + 1], tokens[index + 2]
            if owner == "PIN":
                self.pin_net[pin] = name
            terms.append((owner, pin))
            index = tokens.index(")", index) + 1
        self.net_terms[name] = terms

        # Wiring, by layer and by via name. With geometry, every wire is
        # kept as ("wire", layer, x1, y1, x2, y2) between path points,
        # every patch as ("patch", layer, box) and every via as ("via",
        # name, x, y, x, y).
        layers = set()
        vias = set()
        shapes = [] if self.geometry else None
        routing = False
        layer = None
        point = None
        after_via = False
        while index < length:
            word = tokens[index]
            if word == "+":
                routing = index + 2 < length and tokens[index + 1] in self.ROUTE_WORDS
                if routing:
                    layer = tokens[index + 2]
                    layers.add(layer)
                    point = None
                    after_via = False
                    index += 3
                else:
                    index += 1
                continue
            if not routing:
                index += 1
                continue
            if word == "NEW":
                layer = tokens[index + 1]
                layers.add(layer)
                point = None
                after_via = False
                index += 2
            elif word == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                if point is None and "*" in (x, y) or after_via:
                    raise ValueError(f"net {name}: wiring that the check does not read near "
                                     f"{' '.join(tokens[index:close + 1])}")
                new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                if shapes is not None and point is not None:
                    shapes.append(("wire", layer, *point, *new))
                point = new
                index = close + 1
            elif point is None and (word == "RECT" or word not in self.WIRE_WORDS):
                raise ValueError(f"net {name}: {word} before the first point of a path")
            elif word == "RECT":
                offsets = [int(t) for t in tokens[index + 2:index + 6]]
                if shapes is not None:
                    shapes.append(("patch", layer, point[0] + offsets[0], point[1] + offsets[1],
                                   point[0] + offsets[2], point[1] + offsets[3]))
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "VIRTUAL":
                point = None
                index += 1
            elif word in self.WIRE_WORDS or word.lstrip("-").isdigit():
                index += 1
            else:
                vias.add(word)
                if shapes is not None:
                    shapes.append(("via", word, *point, *point))
                after_via = True
                index += 1
        if layers:
            self.routed_nets += 1
            self.wire_layers[name] = (layers, vias)
            if shapes is not None:
                self.wires[name] = shapes


# ----------------------------------------------------------------------
# RTL: synchronizer instances
# ----------------------------------------------------------------------

def synchronizer_paths(rtl_dir, top):
    """Instance paths of the synchronizer modules below TOP. A path
    through a generate loop holds '*' for its index."""
    bodies = {}
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    if top not in bodies:
        raise ValueError(f"module {top} not found in {rtl_dir}")

    pattern = re.compile(
        r"\bfor\s*\((?:[^()]|\([^()]*\))*\)\s*begin\s*:\s*(\w+)"
        r"|\bbegin\b(?:\s*:\s*\w+)?"
        r"|\bend\b"
        r"|\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")

    def instances(module):
        found = []
        stack = []
        for match in pattern.finditer(bodies[module]):
            text = match.group(0)
            if match.group(1):
                stack.append(f"{match.group(1)}[*]")
            elif text.startswith("begin"):
                stack.append(None)
            elif text == "end":
                if stack:
                    stack.pop()
            elif match.group(2) in bodies:
                prefix = ".".join(label for label in stack if label)
                name = match.group(3)
                found.append((match.group(2), f"{prefix}.{name}" if prefix else name))
        return found

    paths = []

    def walk(module, prefix, depth):
        if depth > 16:
            raise ValueError(f"instance tree below {top} is too deep")
        for child, name in instances(module):
            path = f"{prefix}.{name}" if prefix else name
            if child in SYNCHRONIZERS:
                paths.append(path)
            else:
                walk(child, path, depth + 1)

    walk(top, "", 0)
    return paths


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def skip(self, name, reason):
        print(f"skip  {name:18} {reason}")
        self.skipped += 1

    def result(self, name, violations, summary):
        status = "pass" if not violations else "FAIL"
        print(f"{status:4}  {name:18} {summary}")
        for line in violations:
            print(f"FAIL  {name}: {line}")
        if violations:
            self.failed += 1
        else:
            self.passed += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(shape, region):
    """A wire, patch or via that reaches inside a region. A wire is its
    centre line, and a via its point."""
    _, _, x1, y1, x2, y2 = shape
    return (min(x1, x2) < region[2] and max(x1, x2) > region[0]
            and min(y1, y2) < region[3] and max(y1, y2) >= region[1])


def cell_box(component, macro):
    width = round(macro.width * 1000)
    height = round(macro.height * 1000)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_edge(rect, die):
    if rect[0] <= die[0]:
        return "west"
    if rect[2] >= die[2]:
        return "east"
    if rect[1] <= die[1]:
        return "south"
    if rect[3] >= die[3]:
        return "north"
    return "none"


def bus_name(name):
    return name.split("[")[0]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Checker:
    def __init__(self, args):
        self.args = args
        self.settings = read_settings(args.settings)
        self.lef = Lef()
        for path in args.lef:
            self.lef.read(path)
        self.layout = Def(args.def_file, geometry=True)
        self.level = self.layout.design
        self.report = Report()
        if self.layout.dbu != 1000:
            raise ValueError(f"DEF units of {self.layout.dbu} a micron; the check takes 1000")
        missing = sorted({c.master for c in self.layout.components.values()
                          if c.master not in self.lef.macros})
        if missing:
            raise ValueError(f"no LEF view of {', '.join(missing[:5])}")

    def setting(self, name):
        if name not in self.settings:
            raise ValueError(f"{self.args.settings} sets no {name}")
        return self.settings[name]

    def macro(self, component):
        return self.lef.macros[component.master]

    def is_block(self, component):
        return self.macro(component).kind.startswith("BLOCK")

    def physical_only(self, component):
        kind = self.macro(component).kind
        return kind.startswith("CORE") and kind.split()[-1] in ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL") \
            or component.master.startswith(("FILLER", "DECAP", "TAPCELL"))

    def row_box(self, row):
        site, x, y, count_x, count_y = row
        if site not in self.lef.sites:
            raise ValueError(f"no LEF view of the site {site}")
        width, height = (round(v * 1000) for v in self.lef.sites[site])
        return (x, y, x + width * count_x, y + height * count_y)

    def core(self):
        """Bounding box of the rows and the macros."""
        boxes = [self.row_box(row) for row in self.layout.rows]
        for component in self.layout.components.values():
            if self.is_block(component) and component.status != "UNPLACED":
                boxes.append(cell_box(component, self.macro(component)))
        if not boxes:
            return self.layout.die
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def run(self):
        placed = [c for c in self.layout.components.values()
                  if not self.is_block(c) and not self.physical_only(c)]
        unplaced = sum(1 for c in placed if c.status == "UNPLACED")
        print(f"check_floorplan: {self.level} from {self.args.def_file}")
        if not placed or unplaced > len(placed) / 2:
            raise ValueError(f"{unplaced} of {len(placed)} cells are unplaced: the DEF is not placed")
        if self.level not in TOP_SIGNAL_LAYER:
            raise ValueError(f"no targets for the level {self.level}")

        self.utilization()
        self.keep_outs()
        if self.level == "lgt_part":
            self.part_pins()
            self.part_macros()
        else:
            self.tile_pins()
            self.tile_macros()
        self.build_graph()
        self.scan_flops()
        self.scan_chains()
        self.routing_layers()
        plan = BusPlan(self)
        if self.level == "lgt_part":
            plan.run_part()
        else:
            plan.run_tile()
        print(f"{self.report.passed} passed, {self.report.failed} failed, {self.report.skipped} skipped")
        return 1 if self.report.failed else 0

    # ------------------------------------------------------------------
    # Utilization
    # ------------------------------------------------------------------

    def area(self, components, core):
        total = 0.0
        for component in components:
            if self.physical_only(component) and component.master.startswith(("FILLER", "DECAP")):
                continue
            macro = self.macro(component)
            box = cell_box(component, macro) if component.status != "UNPLACED" else None
            if box and self.is_block(component):
                clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
                total += max(0, clipped[2] - clipped[0]) * max(0, clipped[3] - clipped[1]) / 1e6
            else:
                total += macro.width * macro.height
        return total

    def utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / 1e6
        used = self.area(self.layout.components.values(), core)
        figure = 100.0 * used / core_area
        violations = []
        summary = f"{figure:.1f} % placed ({used:.1f} of {core_area:.1f} um2, cells with taps and macros)"

        if self.level == "lgt_part":
            if figure > PLACED_UTILIZATION:
                violations.append(f"{figure:.1f} % after placement, above {PLACED_UTILIZATION:.0f} %")
            if not self.args.floorplan:
                violations.append("no floorplan DEF given for the figure at the floorplan")
            else:
                floorplan = Def(self.args.floorplan)
                missing = [c.master for c in floorplan.components.values() if c.master not in self.lef.macros]
                if missing:
                    raise ValueError(f"no LEF view of {missing[0]}")
                # The starting figure is the synthesized netlist's. Port buffers,
                # which the floorplan adds and fixes beside their pins, count
                # from placement on, like every other cell that layout adds.
                logic = [c for c in floorplan.components.values() if not self.physical_only(c)
                         and (self.is_block(c) or c.status != "FIXED")]
                start = 100.0 * self.area(logic, core) / core_area
                summary += f", {start:.1f} % at the floorplan (synthesized cells and macros)"
                if abs(start - FLOORPLAN_UTILIZATION) > FLOORPLAN_TOLERANCE:
                    violations.append(f"{start:.1f} % at the floorplan, not {FLOORPLAN_UTILIZATION:.0f} "
                                      f"+/- {FLOORPLAN_TOLERANCE} %")
        else:
            # The top has no utilization limit of its own: the slab figure is reported
            slab = self.slab_utilization()
            if slab:
                summary += f", slab rows {slab:.1f} %"
        self.report.result("utilization", violations, summary)

    def slab_utilization(self):
        blocks = [cell_box(c, self.macro(c)) for c in self.layout.components.values() if self.is_block(c)]
        if not blocks:
            return None
        block_top = max(b[3] for b in blocks)
        row_area = 0
        for row in self.layout.rows:
            box = self.row_box(row)
            if box[1] < block_top:
                row_area += (box[2] - box[0]) * (box[3] - box[1])
        if not row_area:
            return None
        used = 0
        for component in self.layout.components.values():
            if self.is_block(component) or component.status == "UNPLACED":
                continue
            box = cell_box(component, self.macro(component))
            if box[1] < block_top:
                used += (box[2] - box[0]) * (box[3] - box[1])
        return 100.0 * used / row_area

    # ------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------

    def keep_outs(self):
        dbu = self.layout.dbu
        if self.level == "lgt_part":
            halo_x = round(float(self.setting("sram_halo_x")) * dbu)
            halo_y = round(float(self.setting("sram_halo_y")) * dbu)
            halo_master = self.setting("sram_master")
        else:
            halo_x = halo_y = 0
            halo_master = None

        blocks = []
        for component in self.layout.components.values():
            if self.is_block(component) and component.status != "UNPLACED":
                box = cell_box(component, self.macro(component))
                halo = (halo_x, halo_y) if component.master == halo_master else (0, 0)
                keep = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
                blocks.append((component, box, keep))

        violations = []
        for index, (first, box, keep) in enumerate(blocks):
            for second, other, _ in blocks[index + 1:]:
                if overlap(box, other):
                    violations.append(f"macros {first.name} and {second.name} overlap")
        checked = 0
        for component in self.layout.components.values():
            if self.is_block(component) or component.status == "UNPLACED":
                continue
            checked += 1
            box = cell_box(component, self.macro(component))
            for block, block_box, keep in blocks:
                if overlap(box, block_box):
                    violations.append(f"{component.name} ({component.master}) overlaps macro {block.name}")
                elif overlap(box, keep):
                    violations.append(f"{component.name} ({component.master}) inside the halo of {block.name}")
        halo_text = f"halo {halo_x / dbu:.3f} x {halo_y / dbu:.3f} um" if halo_master else "no halo"
        self.report.result("keep-outs", violations,
                           f"{checked} cells against {len(blocks)} macros, {halo_text}")

    # ------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------

    def signal_pins(self):
        return [p for p in self.layout.pins.values() if p.use not in ("POWER", "GROUND")]

    def part_pins(self):
        die = self.layout.die
        middle = (die[1] + die[3]) / 2
        plan = {
            "code_in":  ("east", "lower", "pin_code_layer"),
            "code_out": ("west", "lower", "pin_code_layer"),
            "psum_out": ("east", "upper", "pin_sum_layer"),
            "psum_in":  ("west", "upper", "pin_sum_layer"),
            "act_in":   ("east", "upper", "pin_act_layer"),
            "act_out":  ("west", "upper", "pin_act_layer"),
            "bld_in":   ("east", "upper", "pin_act_layer"),
            "bld_out":  ("west", "upper", "pin_act_layer"),
            "clk":      ("north", None, "pin_north_layer"),
            "scan_en":  ("north", None, "pin_north_layer"),
            "scan_in":  ("north", None, "pin_north_layer"),
            "scan_out": ("north", None, "pin_north_layer"),
        }
        sides = []
        layers = []
        counts = defaultdict(int)
        for pin in self.signal_pins():
            bus = bus_name(pin.name)
            if pin.rect is None:
                sides.append(f"{pin.name} is not placed")
                continue
            if bus not in plan:
                sides.append(f"{pin.name} is not in the pin plan")
                continue
            edge, band, layer_key = plan[bus]
            found = pin_edge(pin.rect, die)
            centre = (pin.rect[1] + pin.rect[3]) / 2
            counts[edge] += 1
            if found != edge:
                sides.append(f"{pin.name} on the {found} edge, not {edge}")
            elif band == "lower" and centre >= middle:
                sides.append(f"{pin.name} at y = {centre / 1000:.3f} um, above the middle of the edge")
            elif band == "upper" and centre <= middle:
                sides.append(f"{pin.name} at y = {centre / 1000:.3f} um, below the middle of the edge")
            expected = self.setting(layer_key)
            if pin.layer != expected:
                layers.append(f"{pin.name} on {pin.layer}, not {expected}")
        summary = ", ".join(f"{counts[e]} {e}" for e in ("east", "west", "north")) + \
            " (codes lower half, sums, activations and build control upper half)"
        self.report.result("pin sides", sides, summary)
        layer_text = "codes {} sums {} activations {} north {}".format(
            *(self.setting(k) for k in ("pin_code_layer", "pin_sum_layer", "pin_act_layer", "pin_north_layer")))
        self.report.result("pin layers", layers, layer_text)

    def tile_pins(self):
        die = self.layout.die
        third = (die[2] - die[0]) / 3
        allowed = self.setting("pin_layers")
        sides = []
        layers = []
        span = {"north": [None, None], "south": [None, None]}
        for pin in self.signal_pins():
            if pin.rect is None:
                sides.append(f"{pin.name} is not placed")
                continue
            edge = "south" if pin.name.startswith("wc_") else "north"
            found = pin_edge(pin.rect, die)
            centre = (pin.rect[0] + pin.rect[2]) / 2
            if found != edge:
                sides.append(f"{pin.name} on the {found} edge, not {edge}")
            elif not die[0] + third <= centre <= die[0] + 2 * third:
                sides.append(f"{pin.name} at x = {centre / 1000:.3f} um, outside the middle third "
                             f"({(die[0] + third) / 1000:.1f} to {(die[0] + 2 * third) / 1000:.1f} um)")
            if found in span:
                low, high = span[found]
                span[found] = [centre if low is None else min(low, centre),
                               centre if high is None else max(high, centre)]
            if pin.layer not in allowed:
                layers.append(f"{pin.name} on {pin.layer}, not {' or '.join(allowed)}")
        summary = "; ".join(f"{edge} {low / 1000:.1f} to {high / 1000:.1f} um" for edge, (low, high) in span.items()
                            if low is not None) + f" (middle third {third / 1000:.1f} to {2 * third / 1000:.1f} um)"
        self.report.result("pin sides", sides, summary)
        self.report.result("pin layers", layers, " and ".join(allowed))

    # ------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------

    def pin_side(self, component):
        """Edge of a placed macro that its signal pins lie on."""
        macro = self.macro(component)
        xs = []
        ys = []
        for pin, shapes in macro.shapes.items():
            for layer, x1, y1, x2, y2 in shapes:
                xs.append((x1 + x2) / 2)
                ys.append((y1 + y2) / 2)
        if not xs:
            return None
        width = round(macro.width * 1000)
        height = round(macro.height * 1000)
        point = (round(sum(xs) / len(xs) * 1000), round(sum(ys) / len(ys) * 1000))
        placed = transform((*point, *point), component.x, component.y, component.orient, width, height)
        box = cell_box(component, macro)
        distances = {"west": placed[0] - box[0], "east": box[2] - placed[0],
                     "south": placed[1] - box[1], "north": box[3] - placed[1]}
        return min(distances, key=distances.get)

    def part_macros(self):
        master = self.setting("sram_master")
        srams = [c for c in self.layout.components.values() if c.master == master]
        violations = []
        if len(srams) != 8:
            violations.append(f"{len(srams)} instances of {master}, not 8")
        dbu = self.layout.dbu
        columns = []
        cells = [cell_box(c, self.macro(c)) for c in self.layout.components.values()
                 if not self.is_block(c) and c.status != "UNPLACED" and not self.physical_only(c)]
        for sram in sorted(srams, key=lambda c: (c.y, c.x)):
            box = cell_box(sram, self.macro(sram))
            side = self.pin_side(sram)
            if sram.orient not in ("N", "FN"):
                violations.append(f"{sram.name} is {ORIENT_NAME.get(sram.orient, sram.orient)}, "
                                  "not R0 or MY")
            if side not in ("east", "west"):
                violations.append(f"{sram.name} has its pins on its {side} edge")
                continue

            # The nearest macro that the pin edge faces, in the same band
            ahead = []
            for other in srams:
                if other is sram:
                    continue
                other_box = cell_box(other, self.macro(other))
                if other_box[1] >= box[3] or other_box[3] <= box[1]:
                    continue
                if side == "east" and other_box[0] >= box[2]:
                    ahead.append((other_box[0] - box[2], other, other_box))
                elif side == "west" and other_box[2] <= box[0]:
                    ahead.append((box[0] - other_box[2], other, other_box))
            if not ahead:
                violations.append(f"{sram.name} ({ORIENT_NAME[sram.orient]}) has its pins towards the "
                                  f"{side} edge of the partition, with no logic column")
                continue
            gap, partner, partner_box = min(ahead, key=lambda entry: entry[0])
            if self.pin_side(partner) != ("west" if side == "east" else "east"):
                violations.append(f"{sram.name} ({ORIENT_NAME[sram.orient]}) faces the back of "
                                  f"{partner.name} ({ORIENT_NAME[partner.orient]}), not a shared logic column")
                continue
            if side == "east":
                column = (box[2], box[1], partner_box[0], box[3])
                if sram.orient != "FN":
                    violations.append(f"{sram.name} left of its column is {ORIENT_NAME[sram.orient]}, not MY")
                count = sum(1 for c in cells if overlap(c, column))
                columns.append(f"{gap / dbu:.2f} um with {count} cells")
                if count == 0:
                    violations.append(f"logic column between {sram.name} and {partner.name} holds no cells")
        self.report.result("macro orientation", violations,
                           f"{len(srams)} memories in pairs facing logic columns ({'; '.join(columns)})")

    def tile_macros(self):
        master = self.setting("part_master")
        west = self.setting("west_parts")
        east = self.setting("east_parts")
        dbu = self.layout.dbu
        violations = []
        boxes = {}
        for name in west + east:
            component = self.layout.components.get(name)
            if component is None or component.master != master:
                violations.append(f"{name} is missing or not a {master}")
                continue
            if component.status == "UNPLACED":
                violations.append(f"{name} is not placed")
                continue
            expected = "N" if name in west else "FN"
            if component.orient != expected:
                violations.append(f"{name} is {ORIENT_NAME.get(component.orient, component.orient)}, "
                                  f"not {ORIENT_NAME[expected]}")
            boxes[name] = cell_box(component, self.macro(component))
        others = [c.name for c in self.layout.components.values()
                  if c.master == master and c.name not in west + east]
        for name in others:
            violations.append(f"{name} is a {master} outside the row")

        if boxes:
            rows = {box[1] for box in boxes.values()}
            if len(rows) > 1:
                violations.append("partitions stand at y = " +
                                  ", ".join(f"{y / dbu:.3f}" for y in sorted(rows)) + " um, not in one row")
        channels = []
        for side, names, outward in (("west", west, -1), ("east", east, 1)):
            for inner, outer in zip(names, names[1:]):
                if inner not in boxes or outer not in boxes:
                    continue
                near, far = boxes[inner], boxes[outer]
                gap = far[0] - near[2] if outward > 0 else near[0] - far[2]
                channels.append(gap / dbu)
                if gap < 0:
                    violations.append(f"{outer} is not {side} of {inner}, or overlaps it")
                elif gap / dbu > CHANNEL_LIMIT:
                    violations.append(f"channel between {inner} and {outer} is {gap / dbu:.3f} um, "
                                      f"above {CHANNEL_LIMIT:.0f} um")
        if all(n in boxes for n in (west[0], east[0])) and boxes[west[0]][2] > boxes[east[0]][0]:
            violations.append(f"{west[0]} is not west of {east[0]}")
        widths = ", ".join(f"{c:.3f}" for c in channels)
        self.report.result("macro orientation", violations,
                           f"west R0, east MY, one row; channels {widths} um")

    # ------------------------------------------------------------------
    # Netlist graph
    # ------------------------------------------------------------------

    def build_graph(self):
        self.term_net = {}
        for net, terms in self.layout.net_terms.items():
            for owner, pin in terms:
                if owner != "PIN":
                    self.term_net[(owner, pin)] = net
        for pin in self.layout.pins.values():
            if pin.name not in self.layout.pin_net and pin.net in self.layout.net_terms:
                self.layout.pin_net[pin.name] = pin.net

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.layout.pins.get(pin)
            return "OUTPUT" if port is not None and port.direction == "INPUT" else "INPUT"
        component = self.layout.components.get(owner)
        if component is None:
            return "UNKNOWN"
        return self.macro(component).pins.get(pin, "UNKNOWN")

    def driver(self, net):
        for owner, pin in self.layout.net_terms.get(net, []):
            if self.direction(owner, pin) == "OUTPUT":
                return owner, pin
        return None

    @staticmethod
    def repeater(master):
        """Input and inversion of a cell that passes one signal on."""
        if master.startswith(("BUF", "HB")):
            return "A", False
        if master.startswith(("INV", "CKINV")):
            return "A", True
        return None, None

    # ------------------------------------------------------------------
    # Scan flops
    # ------------------------------------------------------------------

    def flops(self):
        return [c for c in self.layout.components.values()
                if re.match(r"(DFF|SDF)", c.master) and not self.is_block(c)]

    def scan_flops(self):
        syncs = synchronizer_paths(self.args.rtl, self.level)
        patterns = [re.compile(re.escape(path).replace(r"\[\*\]", r"\[\d+\]") + r"\.") for path in syncs]
        plain = 0
        kept = 0
        violations = []
        for flop in self.flops():
            if "SI" in self.macro(flop).pins:
                continue
            name = flop.name.replace("\\", "")
            if any(pattern.match(name) for pattern in patterns):
                kept += 1
                continue
            plain += 1
            violations.append(f"{flop.name} ({flop.master}) is not a scan flop")
        total = len(self.flops())
        self.report.result("scan flops", violations,
                           f"{total - kept - plain} scan flops, {kept} synchronizer flops kept plain "
                           f"({len(syncs)} synchronizers in the RTL)")

    # ------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------

    def clock_of(self, component):
        """Clock port behind a flop's clock pin, through buffers,
        inverters and clock gates."""
        net = self.term_net.get((component.name, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = self.layout.components[owner].master
            if master.startswith("ICG") and pin == "GCLK":
                net = self.term_net.get((owner, "CLK"))
                continue
            entry, _ = self.repeater(master)
            if entry is None:
                return None
            net = self.term_net.get((owner, entry))
        return None

    def next_stage(self, net):
        """Scan inputs, block scan inputs and scan_out ports that NET
        reaches through repeaters, with their inversions."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.layout.net_terms.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out[") and self.direction(owner, pin) == "INPUT":
                        found.append(("port", pin, inverted))
                    continue
                component = self.layout.components.get(owner)
                if component is None:
                    continue
                master = component.master
                if pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", owner, inverted))
                elif self.is_block(component) and pin.startswith("scan_in["):
                    found.append(("block", (owner, pin), inverted))
                else:
                    entry, inverts = self.repeater(master)
                    if entry == pin:
                        outputs = [p for p, d in self.macro(component).pins.items() if d == "OUTPUT"]
                        for output in outputs:
                            following = self.term_net.get((owner, output))
                            if following:
                                queue.append((following, inverted ^ inverts))
        return found

    def trace(self, chain):
        """Follows one chain from its scan_in port. Returns the flops,
        the block it passes through and an error, if any."""
        port = f"scan_in[{chain}]"
        net = self.layout.pin_net.get(port)
        if net is None:
            return [], None, False, f"{port} has no net"
        flops = []
        inversions = 0
        block = None
        seen = set()
        while True:
            ends = self.next_stage(net)
            if not ends:
                where = flops[-1] if flops else port
                return flops, block, False, f"open after {where} ({len(flops)} flops): not stitched"
            if len(ends) > 1:
                names = ", ".join(str(e[1]) for e in ends[:4])
                return flops, block, False, f"forks after {flops[-1] if flops else port} into {names}"
            kind, target, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return flops, block, False, f"ends at {target}, not scan_out[{chain}]"
                return flops, block, inversions % 2 == 1, None
            if kind == "block":
                owner, pin = target
                if block is not None:
                    return flops, block, False, f"passes through {block[0]} and {owner}"
                block = (owner, pin)
                net = self.term_net.get((owner, pin.replace("scan_in", "scan_out")))
                if net is None:
                    return flops, block, False, f"{owner} {pin.replace('scan_in', 'scan_out')} is open"
                continue
            if target in seen:
                return flops, block, False, f"loops back to {target}"
            seen.add(target)
            flops.append(target)
            inversions += 1
            net = self.term_net.get((target, "QN"))
            if net is None:
                return flops, block, False, f"open after {target} (QN unconnected): not stitched"

    def scan_chains(self):
        if self.level == "lgt_part":
            count = int(self.setting("scan_chains"))
            limit = min(int(self.setting("scan_chain_limit")), CHAIN_LIMIT)
            own = list(range(count))
            domains = {chain: "clk" for chain in own}
            blocks = {}
        else:
            core = [int(c) for c in self.setting("core_chains")]
            fabric = int(self.setting("fabric_chain"))
            own = core + [fabric]
            domains = {chain: "clk" for chain in core}
            domains[fabric] = "hclk"
            limit = CHAIN_LIMIT
            parts = self.setting("west_parts") + self.setting("east_parts")
            part_macro = self.lef.macros[self.setting("part_master")]
            part_chains = sum(1 for pin in part_macro.pins if pin.startswith("scan_in["))
            blocks = {p * part_chains + i: (name, f"scan_in[{i}]")
                      for p, name in enumerate(parts) for i in range(part_chains)}
        ports = sum(1 for p in self.layout.pins if p.startswith("scan_in["))
        expected = len(own) + len(blocks)

        chain_errors = []
        domain_errors = []
        on_chain = set()
        lines = []
        if ports != expected:
            chain_errors.append(f"{ports} scan_in ports, the settings give {expected} chains")
        for chain in sorted(set(own) | set(blocks)):
            flops, block, inverts, error = self.trace(chain)
            on_chain.update(flops)
            if error:
                chain_errors.append(f"chain {chain} {error}")
                continue
            if chain in blocks:
                if block != blocks[chain] or flops:
                    chain_errors.append(f"chain {chain} runs through {block} and {len(flops)} top flops, "
                                        f"not {blocks[chain][0]} {blocks[chain][1]}")
                continue
            if block is not None:
                chain_errors.append(f"chain {chain} runs through {block[0]}, not through top flops")
            if len(flops) > limit:
                chain_errors.append(f"chain {chain} holds {len(flops)} flops, above {limit}")
            clocks = defaultdict(int)
            for name in flops:
                clocks[self.clock_of(self.layout.components[name])] += 1
            if len(clocks) != 1 or domains[chain] not in clocks:
                listing = ", ".join(f"{n} on {c}" for c, n in clocks.items())
                domain_errors.append(f"chain {chain} holds {listing}, not only {domains[chain]}")
            lines.append((chain, len(flops), inverts))

        for flop in self.flops():
            if "SI" in self.macro(flop).pins and flop.name not in on_chain:
                chain_errors.append(f"{flop.name} is a scan flop on no chain")

        sizes = ", ".join(f"{chain}:{size}{'i' if inverts else ''}" for chain, size, inverts in lines)
        through = f", {len(blocks)} through partitions" if blocks else ""
        self.report.result("scan chains", chain_errors,
                           f"{len(lines)} of {len(own)} own chains traced (flops, i = scan_out inverts): "
                           f"{sizes}{through}; limit {limit}")
        self.report.result("chain clocks", domain_errors,
                           "one clock a chain: " + ", ".join(f"{c}:{d}" for c, d in sorted(domains.items())))

    # ------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------

    def routing_layers(self):
        spec_top = TOP_SIGNAL_LAYER[self.level]
        violations = []
        top = spec_top
        source = "the specification"
        if "route_signal_layers" in self.settings:
            top = self.settings["route_signal_layers"].split("-")[-1]
            source = "the settings"
            if self.lef.level(top) > self.lef.level(spec_top):
                violations.append(f"the settings route signals up to {top}, above {spec_top}")
                top = spec_top
        limit = self.lef.level(top)
        if limit < 0:
            raise ValueError(f"routing layer {top} is not in the technology LEF")

        used = defaultdict(int)
        for net, (layers, vias) in self.layout.wire_layers.items():
            high = None
            for layer in layers:
                used[layer] += 1
                if self.lef.level(layer) > limit:
                    high = layer
            for via in vias:
                via_layers = self.layout.via_layers.get(via) or self.lef.vias.get(via)
                if via_layers is None:
                    violations.append(f"net {net} uses via {via}, which neither LEF nor DEF defines")
                    continue
                for layer in via_layers:
                    if self.lef.level(layer) > limit:
                        high = layer
            if high:
                violations.append(f"net {net} is routed on {high}, above {top}")
        if self.layout.routed_nets:
            listing = ", ".join(f"{layer} {used[layer]}" for layer in self.lef.layers if used[layer])
            summary = f"{self.layout.routed_nets} routed nets up to {top} ({source}); nets by layer: {listing}"
        else:
            summary = f"no signal wires in the DEF; top layer {top} ({source})"
        self.report.result("routing layers", violations, summary)


# ----------------------------------------------------------------------
# Bus plan
# ----------------------------------------------------------------------

def capped(lines, limit=6):
    if len(lines) <= limit:
        return lines
    return lines[:limit] + [f"... and {len(lines) - limit} more"]


class Netlist:
    """Drivers, loads and pin locations of one DEF."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.term_net = {}
        for net, terms in layout.net_terms.items():
            for owner, pin in terms:
                if owner != "PIN":
                    self.term_net[(owner, pin)] = net
        self.port_net = dict(layout.pin_net)
        for pin in layout.pins.values():
            if pin.name not in self.port_net and pin.net in layout.net_terms:
                self.port_net[pin.name] = pin.net

    def net_of(self, owner, pin):
        return self.port_net.get(pin) if owner == "PIN" else self.term_net.get((owner, pin))

    def macro(self, owner):
        component = self.layout.components.get(owner)
        return self.lef.macros.get(component.master) if component else None

    def master(self, owner):
        component = self.layout.components.get(owner)
        return component.master if component else ""

    def direction(self, owner, pin):
        if owner == "PIN":
            port = self.layout.pins.get(pin)
            return "OUTPUT" if port is not None and port.direction == "INPUT" else "INPUT"
        macro = self.macro(owner)
        return macro.pins.get(pin, "UNKNOWN") if macro else "UNKNOWN"

    def driver(self, net):
        drivers = [t for t in self.layout.net_terms.get(net, []) if self.direction(*t) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [t for t in self.layout.net_terms.get(net, []) if self.direction(*t) == "INPUT"]

    def is_register(self, owner):
        return re.match(r"(DFF|SDF|DHL|DLL|ICG)", self.master(owner)) is not None

    def is_block(self, owner):
        macro = self.macro(owner)
        return macro is not None and macro.kind.startswith("BLOCK")

    def pins_of(self, owner, direction):
        macro = self.macro(owner)
        return [p for p, d in macro.pins.items() if d == direction] if macro else []

    def pin_layer(self, owner, pin):
        if owner == "PIN":
            return self.layout.pins[pin].layer
        shapes = self.macro(owner).shapes.get(pin)
        return shapes[0][0] if shapes else None

    def pin_box(self, owner, pin):
        """Bounding box of a port or of a placed cell's pin shapes, in DEF units."""
        if owner == "PIN":
            rect = self.layout.pins[pin].rect
            if rect is None:
                raise ValueError(f"port {pin} is not placed")
            return rect
        component = self.layout.components[owner]
        macro = self.macro(owner)
        shapes = macro.shapes.get(pin)
        if not shapes or component.status == "UNPLACED":
            raise ValueError(f"{owner} pin {pin} has no LEF shape or is not placed")
        box = tuple(round(value * 1000) for value in (min(s[1] for s in shapes), min(s[2] for s in shapes),
                                                      max(s[3] for s in shapes), max(s[4] for s in shapes)))
        return transform(box, component.x, component.y, component.orient,
                         round(macro.width * 1000), round(macro.height * 1000))

    def location(self, owner, pin):
        """Centre of a port or of a placed cell's pin shapes, in DEF units."""
        box = self.pin_box(owner, pin)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def hop(self, source, target):
        a = self.location(*source)
        b = self.location(*target)
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000

    def cone(self, owner, pin, forward):
        """Registers, ports, blocks and tie cells that a pin reaches
        through combinational cells, with every hop on the way."""
        found = {"registers": set(), "ports": set(), "blocks": set(), "ties": set(), "open": set()}
        hops = []
        start = self.net_of(owner, pin)
        if start is None:
            found["open"].add(f"{owner} {pin}")
            return found, hops
        queue = [(start, (owner, pin))]
        seen = set()
        while queue:
            net, came_from = queue.pop()
            if (net, came_from) in seen:
                continue
            seen.add((net, came_from))
            if len(seen) > 20000:
                raise ValueError(f"the cone of {owner} {pin} passes 20000 nets")
            driver = self.driver(net)
            if driver is None:
                found["open"].add(net)
                continue
            if forward:
                ends = [t for t in self.loads(net) if t != (owner, pin)]
            else:
                hops.append((self.hop(driver, came_from), net))
                ends = [driver]
            for end_owner, end_pin in ends:
                if forward:
                    hops.append((self.hop(driver, (end_owner, end_pin)), net))
                if end_owner == "PIN":
                    found["ports"].add(end_pin)
                elif self.is_register(end_owner):
                    found["registers"].add(end_owner)
                elif self.is_block(end_owner):
                    found["blocks"].add((end_owner, end_pin))
                elif not forward and self.master(end_owner).startswith(("TIEHI", "TIELO")):
                    found["ties"].add(end_owner)
                else:
                    for following in self.pins_of(end_owner, "OUTPUT" if forward else "INPUT"):
                        next_net = self.term_net.get((end_owner, following))
                        if next_net:
                            queue.append((next_net, (end_owner, following)))
        return found, hops

    def through(self, port):
        """Follows a port through single-load repeaters to the next port.
        Returns the port, the repeaters, the hops and an error, if any."""
        net = self.port_net.get(port)
        repeaters = []
        hops = []
        inverted = False
        source = ("PIN", port)
        for _ in range(64):
            if net is None:
                return None, repeaters, hops, f"{source[0]} {source[1]} is open"
            loads = self.loads(net)
            if len(loads) != 1:
                return None, repeaters, hops, f"net {net} has {len(loads)} loads"
            owner, pin = loads[0]
            hops.append((self.hop(source, (owner, pin)), net, source[0], owner))
            if owner == "PIN":
                if inverted:
                    return pin, repeaters, hops, f"inverts on the way to {pin}"
                return pin, repeaters, hops, None
            master = self.master(owner)
            if master.startswith(("BUF", "HB")) and pin == "A":
                pass
            elif master.startswith("INV") and pin == "A":
                inverted = not inverted
            else:
                return None, repeaters, hops, f"net {net} reaches {owner} ({master}) pin {pin}, not a repeater"
            repeaters.append(master)
            outputs = self.pins_of(owner, "OUTPUT")
            source = (owner, outputs[0])
            net = self.term_net.get(source)
        return None, repeaters, hops, "passes 64 repeaters"


def bus_pins(bus):
    return [f"{bus}[{bit}]" for bit in range(BUS_PINS[bus][0])]


def partition_paths(netlist):
    """Through ports, and the registers behind every other bus port."""
    through = {}
    through_errors = []
    captured = {}
    launched = {}
    cone_errors = []
    for bus in ("code_in", "psum_in"):
        for port in bus_pins(bus):
            if bus == "code_in" and int(port[8:-1]) < CODE_SLOT_BITS:
                continue
            end, repeaters, hops, error = netlist.through(port)
            through[port] = (end, repeaters, hops)
            if error:
                through_errors.append(f"{port}: {error}")
    inputs = bus_pins("act_in") + bus_pins("bld_in") + bus_pins("code_in")[:CODE_SLOT_BITS]
    outputs = bus_pins("act_out") + bus_pins("bld_out") + bus_pins("psum_out")[:SUM_SLOT_BITS]
    for ports, forward, table in ((inputs, True, captured), (outputs, False, launched)):
        for port in ports:
            found, _ = netlist.cone("PIN", port, forward)
            table[port] = frozenset(found["registers"])
            others = sorted(found["ports"]) + [f"{b[0]} {b[1]}" for b in found["blocks"]] + \
                sorted(found["ties"]) + sorted(found["open"])
            if others or not found["registers"]:
                what = ", ".join(others[:3]) if others else "no register"
                cone_errors.append(f"{port} reaches {what} {'after' if forward else 'before'} the first register")
    return through, through_errors, captured, launched, cone_errors


class BusPlan:
    def __init__(self, checker):
        self.checker = checker
        self.report = checker.report
        self.layout = checker.layout
        self.netlist = Netlist(checker.layout, checker.lef)

    # ------------------------------------------------------------------
    # Partition
    # ------------------------------------------------------------------

    def run_part(self):
        heights = self.part_pins()
        self.slots("code slots", heights, "code_in", "code_out", CODE_SLOT_BITS, -1, downwards=True)
        self.slots("sum slots", heights, "psum_out", "psum_in", SUM_SLOT_BITS, 1, downwards=False)
        self.registered_slots(heights)
        paths = partition_paths(self.netlist)
        self.through_repeaters(*paths[:2])
        self.part_stations(*paths[2:])

    def part_pins(self):
        die = self.layout.die
        edges = {"inner": "east", "outer": "west"}
        violations = []
        heights = {}
        total = 0
        for bus, (width, side, layer) in BUS_PINS.items():
            count = sum(1 for name in self.layout.pins if bus_name(name) == bus)
            total += count
            if count != width:
                violations.append(f"{bus} has {count} pins, not {width}")
            for name in bus_pins(bus):
                pin = self.layout.pins.get(name)
                if pin is None or pin.rect is None:
                    violations.append(f"{name} is missing or not placed")
                    continue
                edge = pin_edge(pin.rect, die)
                if edge != edges[side]:
                    violations.append(f"{name} on the {edge} edge, not the {side} ({edges[side]}) edge")
                if pin.layer != layer:
                    violations.append(f"{name} on {pin.layer}, not {layer}")
                heights[name] = pin.rect[1] + pin.rect[3]
        self.report.result("bus pins", capped(violations),
                           f"{total} bus pins, inputs on the inner (east) edge, codes and sums on M6, "
                           "activations and build control on M4")
        return heights

    def slots(self, name, heights, inner, outer, slot_bits, step, downwards):
        """Bit i of slot k on the inner edge at position 4i + k from the
        bottom of the band above the middle (sums), or 4(bits-1-i) + k in
        the band below it (codes), so that bit 0 lies next to the middle.
        The outer pins lie at the same heights, and every through bit
        steps by one position."""
        names = bus_pins(inner)
        violations = []
        missing = [n for n in names + bus_pins(outer) if n not in heights]
        if missing:
            self.report.result(name, [f"cannot run: {len(missing)} pins missing, {missing[0]} first"], "not checked")
            return
        order = sorted(names, key=heights.get)
        position = {heights[n]: index for index, n in enumerate(order)}
        if len(position) != len(names):
            violations.append(f"{len(names) - len(position)} {inner} pins share a height with another")

        placed = 0
        wrong = []
        for bit, pin in enumerate(names):
            slot, index = divmod(bit, slot_bits)
            found = position[heights[pin]]
            expected = BUS_SLOTS * ((slot_bits - 1 - index) if downwards else index) + slot
            if found == expected:
                placed += 1
            else:
                wrong.append(f"{pin} (bit {index} of slot {slot}) at position {found} from the "
                             f"bottom, not {expected}")
        violations.extend(capped(wrong))

        for bit, pin in enumerate(bus_pins(outer)):
            partner = f"{inner}[{bit}]"
            if heights[pin] != heights[partner]:
                violations.append(f"{pin} at y = {heights[pin] / 2000:.3f} um, not at the height of "
                                  f"{partner} ({heights[partner] / 2000:.3f} um)")

        pairs = []
        for bit in range(slot_bits * (BUS_SLOTS - 1)):
            if step < 0:
                pairs.append((f"{inner}[{bit + slot_bits}]", f"{outer}[{bit}]"))
            else:
                pairs.append((f"{outer}[{bit}]", f"{inner}[{bit + slot_bits}]"))
        steps = []
        for entry, leave in pairs:
            moved = position.get(heights[leave], -999) - position.get(heights[entry], 999)
            distance = abs(heights[leave] - heights[entry]) / 2000
            steps.append((distance, entry, leave))
            if moved != step:
                violations.append(f"{entry} enters at y = {heights[entry] / 2000:.3f} um and leaves as {leave} "
                                  f"{moved:+d} positions away, not {step:+d}")
        worst = max(steps)
        self.report.result(name, capped(violations, 8),
                           f"{placed} of {len(names)} {inner} bits at position "
                           f"{f'4({slot_bits - 1}-i)+k' if downwards else '4i+k'} from the bottom; {outer} level with "
                           f"{inner}; {len(pairs)} through bits step {'down' if step < 0 else 'up'} one position, "
                           f"at most {worst[0]:.3f} um ({worst[1]} to {worst[2]})")

    def registered_slots(self, heights):
        violations = []
        names = bus_pins("act_in") + bus_pins("act_out") + bus_pins("bld_in") + bus_pins("bld_out")
        missing = [n for n in names if n not in heights]
        if missing:
            self.report.result("act and bld slots", [f"cannot run: {len(missing)} pins missing"], "not checked")
            return
        for bit in range(BUS_PINS["act_in"][0]):
            if heights[f"act_in[{bit}]"] != heights[f"act_out[{bit}]"]:
                violations.append(f"act_out[{bit}] is not level with act_in[{bit}]")
        order = sorted(bus_pins("bld_in"), key=heights.get)
        for position, pin in enumerate(order):
            if pin != f"bld_in[{position}]":
                violations.append(f"{pin} at position {position} of the build-control pins")
        for bit in range(BUS_PINS["bld_out"][0]):
            partner = f"bld_in[{bit if bit < 3 else bit + 1}]"
            if heights[f"bld_out[{bit}]"] != heights[partner]:
                violations.append(f"bld_out[{bit}] is not level with {partner}")
        self.report.result("act and bld slots", capped(violations),
                           "act_out[j] level with act_in[j], bld_in[m] at position m, "
                           "bld_out[0:2] at 0 to 2 and bld_out[3:9] at 4 to 10")

    def through_repeaters(self, through, errors):
        violations = list(errors)
        counts = defaultdict(int)
        masters = defaultdict(int)
        worst = (0.0, "", "", "")
        for port, (end, repeaters, hops) in sorted(through.items()):
            bus = bus_name(port)
            bit = int(port.split("[")[1][:-1])
            expected = f"code_out[{bit - CODE_SLOT_BITS}]" if bus == "code_in" else f"psum_out[{bit + SUM_SLOT_BITS}]"
            if end is not None and end != expected:
                violations.append(f"{port} leaves as {end}, not {expected}")
            counts[len(repeaters)] += 1
            for master in repeaters:
                masters[master] += 1
            expected_buffers = self.checker.args.through_buffers
            if end is not None and (len(repeaters) != 2 or
                                    any(m != e for m, e in zip(repeaters, expected_buffers))):
                violations.append(f"{port} passes {len(repeaters)} repeaters ({', '.join(repeaters)}), "
                                  f"not the port buffers {' and '.join(expected_buffers)}")
            for hop in hops:
                worst = max(worst, hop)
                if hop[0] > BUS_HOP_LIMIT:
                    violations.append(f"net {hop[1]}: {hop[0]:.1f} um from {hop[2]} to {hop[3]}, "
                                      f"above {BUS_HOP_LIMIT:.0f} um")
        count_text = ", ".join(f"{n} with {k}" for k, n in sorted(counts.items()))
        master_text = ", ".join(f"{n} {m}" for m, n in sorted(masters.items()))
        self.report.result("through repeaters", capped(violations, 8),
                           f"{len(through)} through nets ({count_text} repeaters; {master_text}); worst hop "
                           f"{worst[0]:.1f} um on net {worst[1]} ({worst[2]} to {worst[3]}), Manhattan between "
                           f"pin centres; limit {BUS_HOP_LIMIT:.0f} um")

    def part_stations(self, captured, launched, errors):
        violations = list(errors)
        code = set()
        for port in bus_pins("code_in")[:CODE_SLOT_BITS]:
            code |= captured[port]
        sums = set()
        for port in bus_pins("psum_out")[:SUM_SLOT_BITS]:
            sums |= launched[port]
        for bus, outer, shift in (("act_in", "act_out", 0), ("bld_in", "bld_out", 1)):
            for bit in range(BUS_PINS[outer][0]):
                source = captured[f"{bus}[{bit + shift}]"]
                if len(source) != 1:
                    violations.append(f"{bus}[{bit + shift}] reaches {len(source)} registers first, not one")
                elif launched[f"{outer}[{bit}]"] != source:
                    names = ", ".join(sorted(launched[f"{outer}[{bit}]"]))
                    violations.append(f"{outer}[{bit}] comes from {names or 'no register'}, "
                                      f"not from the register of {bus}[{bit + shift}]")
        self.report.result("stations", capped(violations, 8),
                           f"code slot 0 captured by one register stage ({len(code)} registers, E1), slots 1 to 3 "
                           f"by none; sum slot 0 from one stage ({len(sums)} registers, E4); act_out[j] and "
                           "bld_out[j] from the registers of act_in[j] and bld_in[j+1]")

    # ------------------------------------------------------------------
    # Top
    # ------------------------------------------------------------------

    def run_tile(self):
        settings = self.checker.settings
        self.sides = {"west": list(settings.get("west_parts", [])), "east": list(settings.get("east_parts", []))}
        self.tolerance = round(float(settings.get("facing_tolerance", 0)) * 1000)
        self.links, self.ties, self.opens = self.tile_links()
        self.tile_connections()
        self.facing_pins()
        self.tile_hops()
        self.tile_stations()
        self.channels()
        self.wire_checks()

    def tile_links(self):
        """Facing connections of the plan, tied inputs and open outputs,
        as (instance, pin) terms."""
        links = []
        ties = []
        opens = []
        for side, parts in self.sides.items():
            for inner, outer in zip(parts, parts[1:]):
                for bit in range(BUS_PINS["code_out"][0]):
                    links.append(((inner, f"code_out[{bit}]"), (outer, f"code_in[{bit}]")))
                for bit in range(BUS_PINS["psum_in"][0]):
                    links.append(((outer, f"psum_out[{bit}]"), (inner, f"psum_in[{bit}]")))
                for bit in range(BUS_PINS["act_out"][0]):
                    links.append(((inner, f"act_out[{bit}]"), (outer, f"act_in[{bit}]")))
                for bit in range(BUS_PINS["bld_out"][0]):
                    links.append(((inner, f"bld_out[{bit}]"), (outer, f"bld_in[{bit if bit < 3 else bit + 1}]")))
                ties += [(outer, p) for p in bus_pins("code_in")[BUS_PINS["code_out"][0]:]] + [(outer, "bld_in[3]")]
                opens += [(outer, p) for p in bus_pins("psum_out")[BUS_PINS["psum_in"][0]:]]
            if parts:
                end = parts[-1]
                ties += [(end, p) for p in bus_pins("psum_in")]
                opens += [(end, p) for p in bus_pins("code_out") + bus_pins("act_out") + bus_pins("bld_out")]
        return links, ties, opens

    def tile_connections(self):
        netlist = self.netlist
        violations = []
        if any(len(parts) != BUS_SLOTS for parts in self.sides.values()):
            violations.append("cannot run: the settings name no four partitions a side")
        for driver, load in self.links:
            net = netlist.term_net.get(driver)
            terms = set(netlist.layout.net_terms.get(net, []))
            if terms != {driver, load}:
                others = ", ".join(f"{o} {p}" for o, p in sorted(terms - {driver, load})[:3]) or "nothing"
                violations.append(f"{driver[0]} {driver[1]} does not connect {load[0]} {load[1]} alone "
                                  f"(net {net} also holds {others})")
        for owner, pin in self.ties:
            driver = netlist.driver(netlist.term_net.get((owner, pin)))
            if driver is None or not netlist.master(driver[0]).startswith("TIELO"):
                violations.append(f"{owner} {pin} is not tied low")
        for owner, pin in self.opens:
            net = netlist.term_net.get((owner, pin))
            if net is not None and len(netlist.layout.net_terms.get(net, [])) > 1:
                violations.append(f"{owner} {pin} drives net {net}, which the plan leaves open")
        self.report.result("bus connections", capped(violations, 8),
                           f"{len(self.links)} facing connections in {len(self.sides['west']) + len(self.sides['east']) - 2} "
                           f"channels, {len(self.ties)} inputs tied low, {len(self.opens)} outputs open")

    def facing_pins(self):
        netlist = self.netlist
        violations = []
        checked = 0
        for side, parts in self.sides.items():
            for name in parts:
                component = self.layout.components.get(name)
                if component is None:
                    violations.append(f"cannot run: no instance {name}")
                    continue
                box = cell_box(component, netlist.macro(name))
                inner_edge = "east" if side == "west" else "west"
                for bus, (width, where, layer) in BUS_PINS.items():
                    for pin in bus_pins(bus):
                        x, _ = netlist.location(name, pin)
                        edge = "east" if box[2] - x < x - box[0] else "west"
                        wanted = inner_edge if where == "inner" else ("west" if inner_edge == "east" else "east")
                        found = netlist.pin_layer(name, pin)
                        checked += 1
                        if edge != wanted:
                            violations.append(f"{name} {pin} on its {edge} edge, not the {where} ({wanted}) edge")
                        if found != layer:
                            violations.append(f"{name} {pin} on {found}, not {layer}")
        worst = (0, "")
        for driver, load in self.links:
            a = netlist.location(*driver)
            b = netlist.location(*load)
            offset = abs(a[1] - b[1])
            worst = max(worst, (offset, f"{driver[0]} {driver[1]}"))
            if offset > self.tolerance:
                violations.append(f"{driver[0]} {driver[1]} and {load[0]} {load[1]} are {offset / 1000:.3f} um "
                                  "apart in height")
        self.report.result("facing pins", capped(violations, 8),
                           f"{checked} bus pins of the partitions on their plan edges and layers; facing pairs "
                           f"at most {worst[0] / 1000:.3f} um apart in height ({worst[1]}), "
                           f"tolerance {self.tolerance / 1000:.3f} um")

    def position_zero(self):
        """Bus ports of the two position-0 partitions, with the direction
        of their cone in the top."""
        ports = []
        for parts in self.sides.values():
            if parts:
                for bus in ("code_in", "act_in", "bld_in"):
                    ports += [(parts[0], p, False) for p in bus_pins(bus)]
                ports += [(parts[0], p, True) for p in bus_pins("psum_out")]
        return ports

    def tile_hops(self):
        netlist = self.netlist
        violations = []
        slab = []
        for owner, pin, forward in self.position_zero():
            _, hops = netlist.cone(owner, pin, forward)
            slab += hops
            if not hops:
                violations.append(f"{owner} {pin} has no wire to the slab")
        channel = [(netlist.hop(driver, load), netlist.term_net.get(driver)) for driver, load in self.links]
        for hop, net in slab + channel:
            if hop > BUS_HOP_LIMIT:
                violations.append(f"net {net}: {hop:.1f} um from driver to load, above {BUS_HOP_LIMIT:.0f} um")
        if not slab or not channel:
            violations.append("cannot run: no hops found")
            self.report.result("bus hops", violations, "not checked")
            return
        slab_worst = max(slab)
        channel_worst = max(channel)
        self.report.result("bus hops", capped(violations, 8),
                           f"slab to position 0: {len(slab)} hops, worst {slab_worst[0]:.1f} um on net "
                           f"{slab_worst[1]}; across channels: {len(channel)} pin to pin, worst "
                           f"{channel_worst[0]:.1f} um on net {channel_worst[1]}; Manhattan between pin centres, "
                           f"limit {BUS_HOP_LIMIT:.0f} um")

    def tile_stations(self):
        if not self.checker.args.part_def:
            self.report.result("stations", ["cannot run: no partition DEF given (--part-def)"],
                               "register counts along whole bus paths not checked")
            return
        part = Netlist(Def(self.checker.args.part_def), self.checker.lef)
        if part.layout.design != self.checker.setting("part_master"):
            raise ValueError(f"{self.checker.args.part_def} holds {part.layout.design}, not the partition")
        through, through_errors, captured, launched, cone_errors = partition_paths(part)
        netlist = self.netlist
        violations = [f"partition: {line}" for line in through_errors + cone_errors]
        ends = {bus: defaultdict(int) for bus in ("code", "sum", "act", "bld")}

        def top_registers(owner, pin, forward):
            found, _ = netlist.cone(owner, pin, forward)
            others = sorted(found["ports"]) + sorted(found["ties"]) + sorted(found["open"]) + \
                [f"{b[0]} {b[1]}" for b in found["blocks"]]
            if others or not found["registers"]:
                violations.append(f"{owner} {pin} reaches {', '.join(others[:3]) or 'no register'} in the top")
                return False
            return True

        def across(owner, pin):
            net = netlist.term_net.get((owner, pin))
            loads = [t for t in netlist.loads(net) if t != (owner, pin)] if net else []
            if len(loads) != 1 or loads[0][0] == "PIN" or not netlist.is_block(loads[0][0]):
                return None
            return loads[0]

        for side, parts in self.sides.items():
            index = {name: position for position, name in enumerate(parts)}

            # Codes, E0 in the top to E1 of the slot's position
            for bit, pin in enumerate(bus_pins("code_in")):
                if not top_registers(parts[0], pin, False):
                    continue
                owner, port = parts[0], pin
                while port in through:
                    out = through[port][0]
                    step = across(owner, out) if out else None
                    if step is None:
                        violations.append(f"{side} code bit {bit} ends at {owner} {out}")
                        break
                    owner, port = step
                else:
                    slot = bit // CODE_SLOT_BITS
                    if not captured.get(port):
                        violations.append(f"{side} code bit {bit} reaches no register in {owner} {port}")
                    elif index[owner] != slot:
                        violations.append(f"{side} code bit {bit} of slot {slot} is captured at position "
                                          f"{index[owner]}")
                    else:
                        ends["code"][(index[owner], 2)] += 1

            # Sums, E4 of each position to E5 in the top
            for position, name in enumerate(parts):
                for pin in bus_pins("psum_out")[:SUM_SLOT_BITS]:
                    owner, port = name, pin
                    while index[owner] > 0:
                        step = across(owner, port)
                        if step is None or step[1] not in through or through[step[1]][0] is None:
                            violations.append(f"{side} sum {name} {pin} breaks at {owner} {port}")
                            break
                        owner, port = step[0], through[step[1]][0]
                    else:
                        expected = f"psum_out[{position * SUM_SLOT_BITS + int(pin[9:-1])}]"
                        if port != expected:
                            violations.append(f"{side} sum {name} {pin} leaves position 0 as {port}, "
                                              f"not {expected}")
                        elif top_registers(owner, port, True):
                            ends["sum"][(position, 2)] += 1

            # Activations and build control, one register a partition
            for bus, outer in (("act", "act_out"), ("bld", "bld_out")):
                for pin in bus_pins(f"{bus}_in"):
                    if not top_registers(parts[0], pin, False):
                        continue
                    queue = [(parts[0], pin, 1, int(pin.split("[")[1][:-1]))]
                    while queue:
                        owner, port, edges, source = queue.pop()
                        registers = captured.get(port, frozenset())
                        if len(registers) != 1:
                            violations.append(f"{side} {owner} {port} is captured by {len(registers)} registers")
                            continue
                        ends[bus][(index[owner], edges)] += 1
                        if bus == "bld" and port == "bld_in[0]" and source != index[owner]:
                            violations.append(f"{side} beat-valid bit {source} of the top reaches bit 0 at "
                                              f"position {index[owner]}")
                        for out, sources in launched.items():
                            if sources == registers and out.startswith(outer):
                                step = across(owner, out)
                                if step is not None:
                                    queue.append((step[0], step[1], edges + 1, source))
                                elif index[owner] < len(parts) - 1:
                                    violations.append(f"{side} {owner} {out} reaches no partition")

        expected = {
            "code": (CODE_SLOT_BITS, lambda p: 2),
            "sum":  (SUM_SLOT_BITS, lambda p: 2),
            "act":  (BUS_PINS["act_in"][0], lambda p: p + 1),
            "bld":  (None, lambda p: p + 1),
        }
        texts = []
        for bus, (bits, count) in expected.items():
            found = ends[bus]
            for position in range(BUS_SLOTS):
                reached = sum(n for (p, _), n in found.items() if p == position)
                # A beat-valid bit leaves the bus at its own position
                if bus == "bld":
                    wanted = (BUS_PINS["bld_in"][0] - position) * len(self.sides)
                else:
                    wanted = bits * len(self.sides)
                if reached != wanted:
                    violations.append(f"{bus}: {reached} paths reach position {position}, not {wanted}")
                wrong = [(p, e) for (p, e) in found if p == position and e != count(position)]
                for p, e in wrong:
                    violations.append(f"{bus}: {found[(p, e)]} paths to position {p} hold {e} registers, "
                                      f"not {count(position)}")
            figures = sorted({e for (_, e) in found})
            texts.append(f"{bus} {sum(found.values())} paths, " +
                         ("registers " if bus in ("code", "sum") else "edges A+") +
                         "/".join(str(e) for e in figures))
        self.report.result("stations", capped(violations, 8),
                           "; ".join(texts) + " (code E0 to E1 and sum E4 to E5 at every position, "
                           "act and bld A+1 to A+4 at p = 0 to 3)")

    def channel_regions(self):
        """Channels between facing partitions, the full partition height
        from the bottom of the die, with the problems found."""
        regions = []
        problems = []
        for parts in self.sides.values():
            for inner, outer in zip(parts, parts[1:]):
                if inner not in self.layout.components or outer not in self.layout.components:
                    problems.append(f"cannot run: no instance {inner} or {outer}")
                    continue
                a = cell_box(self.layout.components[inner], self.netlist.macro(inner))
                b = cell_box(self.layout.components[outer], self.netlist.macro(outer))
                left, right = sorted((a, b))
                regions.append(((left[2], self.layout.die[1], right[0], max(left[3], right[3])), inner, outer))
        return regions, problems

    def channels(self):
        netlist = self.netlist
        cells = defaultdict(int)
        regions, violations = self.channel_regions()
        widths = [(region[2] - region[0]) / 1000 for region, _, _ in regions]
        for component in self.layout.components.values():
            if component.status == "UNPLACED" or netlist.is_block(component.name):
                continue
            box = cell_box(component, netlist.macro(component.name))
            for region, inner, outer in regions:
                if overlap(box, region):
                    cells[component.master] += 1
                    if not component.master.startswith(("TIEHI", "TIELO")):
                        violations.append(f"{component.name} ({component.master}) stands in the channel "
                                          f"between {inner} and {outer}")
        if not regions:
            violations.append("cannot run: no channels")
        listing = ", ".join(f"{n} {m}" for m, n in sorted(cells.items())) or "no cells"
        self.report.result("channels", capped(violations, 8),
                           f"{len(regions)} channels ({', '.join(f'{w:.3f}' for w in widths)} um wide, "
                           f"partition height) hold {listing}; tie cells allowed")

    # ------------------------------------------------------------------
    # Routed wires of the top
    # ------------------------------------------------------------------

    def wire_checks(self):
        layout = self.layout
        linked = [net for net, terms in layout.net_terms.items() if len(terms) > 1]
        wired = sum(1 for net in linked if net in layout.wires)
        if wired * 2 > len(linked):
            self.channel_wires()
            self.clock_strip()
            return
        reason = f"{wired} of {len(linked)} nets with two or more pins have wires"
        for name in ("channel wires", "clock strip"):
            if self.checker.args.routed:
                self.report.result(name, [f"cannot run: the DEF is given as routed (--routed), but {reason}"],
                                   "not checked")
            else:
                self.report.skip(name, f"skipped, the DEF is placed only ({reason}); "
                                       "the routed DEF with --routed runs it")

    def straight_run(self, net, driver, load, region, layer):
        """Problems of one facing connection against a straight run: one
        wire on the pins' layer, on one track within both pins, from pin
        to pin across the whole channel and without a via."""
        shapes = self.layout.wires.get(net)
        ends = f"{driver[0]} {driver[1]} to {load[0]} {load[1]}"
        if not shapes:
            return [f"net {net}: no wires ({ends})"]
        pins = [self.netlist.pin_box(*driver), self.netlist.pin_box(*load)]
        problems = []
        tracks = set()
        spans = []
        for kind, name, x1, y1, x2, y2 in shapes:
            if kind == "via":
                problems.append(f"net {net}: changes layer with {name} at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) um "
                                f"({ends})")
            elif name != layer:
                problems.append(f"net {net}: {kind} on {name} from x = {min(x1, x2) / 1000:.3f} to "
                                f"{max(x1, x2) / 1000:.3f} um at y = {y1 / 1000:.3f} um, not on {layer} ({ends})")
            elif kind == "wire":
                tracks.update((y1, y2))
                spans.append((min(x1, x2), max(x1, x2)))
        if len(tracks) > 1:
            listing = ", ".join(f"{y / 1000:.3f}" for y in sorted(tracks)[:4])
            problems.append(f"net {net}: jogs over {len(tracks)} tracks (y = {listing} um), not one ({ends})")
        elif tracks:
            y = next(iter(tracks))
            if not all(box[1] <= y <= box[3] for box in pins):
                problems.append(f"net {net}: runs at y = {y / 1000:.3f} um, off its pins ({ends})")
        reach = region[0]
        for low, high in sorted(spans):
            if low <= reach:
                reach = max(reach, high)
        if spans and reach < region[2]:
            problems.append(f"net {net}: no {layer} run across the channel from x = {region[0] / 1000:.3f} to "
                            f"{region[2] / 1000:.3f} um, covered to {reach / 1000:.3f} um ({ends})")
        low = min(box[0] for box in pins)
        high = max(box[2] for box in pins)
        outside = [x for span in spans for x in span if not low <= x <= high]
        if outside:
            problems.append(f"net {net}: reaches x = {outside[0] / 1000:.3f} um, beyond its pins ({ends})")
        return problems

    def channel_wires(self):
        netlist = self.netlist
        regions, violations = self.channel_regions()
        if not regions:
            self.report.result("channel wires", violations + ["cannot run: no channels"], "not checked")
            return
        by_pair = {frozenset((inner, outer)): region for region, inner, outer in regions}
        facing = set()
        layers = defaultdict(int)
        for driver, load in self.links:
            net = netlist.term_net.get(driver)
            region = by_pair.get(frozenset((driver[0], load[0])))
            if net is None or region is None:
                violations.append(f"cannot run: {driver[0]} {driver[1]} has no net or no channel")
                continue
            facing.add(net)
            layer = BUS_PINS[bus_name(driver[1])][2]
            layers[layer] += 1
            violations += self.straight_run(net, driver, load, region, layer)

        # Every other wire in a channel belongs to a tie net
        tie_nets = set()
        tie_layers = defaultdict(int)
        for net, shapes in self.layout.wires.items():
            if net in facing:
                continue
            tied = None
            for kind, name, x1, y1, x2, y2 in shapes:
                region = next((r for r in regions if touches((kind, name, x1, y1, x2, y2), r[0])), None)
                if region is None:
                    continue
                if tied is None:
                    driver = netlist.driver(net)
                    tied = driver is not None and netlist.master(driver[0]).startswith(("TIEHI", "TIELO"))
                if not tied:
                    what = f"via {name}" if kind == "via" else f"{kind} on {name}"
                    violations.append(f"net {net}: {what} in the channel between {region[1]} and {region[2]} "
                                      f"at ({x1 / 1000:.3f}, {y1 / 1000:.3f}) um")
                    break
                tie_nets.add(net)
                if kind != "via":
                    tie_layers[name] += 1
        bus_text = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        tie_text = ", ".join(f"{layer} {count}" for layer, count in sorted(tie_layers.items())) or "none"
        self.report.result("channel wires", capped(violations, 12),
                           f"{len(facing)} facing connections ({bus_text}), each one wire on its pins' layer, on one "
                           "track within both pins, from pin to pin across the channel, no via; other wires in the "
                           f"channels belong to {len(tie_nets)} tie nets (wires and patches {tie_text}); "
                           "position 0 faces the slab, no channel")

    def clock_strip(self):
        netlist = self.netlist
        layout = self.layout
        parts = self.sides["west"] + self.sides["east"]
        missing = [name for name in parts if name not in layout.components]
        if missing or not self.sides["west"] or not self.sides["east"]:
            self.report.result("clock strip", [f"cannot run: no instance {', '.join(missing) or 'on a side'}"],
                               "not checked")
            return
        boxes = {name: cell_box(layout.components[name], netlist.macro(name)) for name in parts}
        strip = max(box[3] for box in boxes.values())
        slab = (boxes[self.sides["west"][0]][2], boxes[self.sides["east"][0]][0])
        violations = []

        # Drops on the partitions' clk pins, then the buffers up to the port
        pin_boxes = defaultdict(list)
        trunk = set()
        for name in parts:
            net = netlist.term_net.get((name, "clk"))
            if net is None:
                violations.append(f"{name} clk is open")
                continue
            pin_boxes[net].append(netlist.pin_box(name, "clk"))
            current = net
            for _ in range(32):
                driver = netlist.driver(current)
                if driver is None:
                    violations.append(f"net {current} on the way to {name} clk has no single driver")
                    break
                owner, pin = driver
                if owner == "PIN":
                    if pin != "clk":
                        violations.append(f"{name} clk comes from the port {pin}, not clk")
                    break
                entry, _ = Checker.repeater(netlist.master(owner))
                current = netlist.term_net.get((owner, entry)) if entry else None
                if current is None:
                    violations.append(f"{name} clk passes {owner} ({netlist.master(owner)}), not a clock buffer")
                    break
                trunk.add(current)
            else:
                violations.append(f"{name} clk passes 32 buffers")
        trunk -= set(pin_boxes)

        # Buffer spacing: from each driver to each load, Manhattan between
        # the buffers' centres and to the middle of a partition's clk pin
        def centre(owner, pin):
            if owner in pin_owners:
                box = netlist.pin_box(owner, pin)
            else:
                box = cell_box(layout.components[owner], netlist.macro(owner))
            return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

        pin_owners = set(parts)
        worst_hop = (0.0, "")
        for net in sorted(trunk) + sorted(pin_boxes):
            driver = netlist.driver(net)
            if driver is None or driver[0] == "PIN":
                continue
            start = centre(*driver)
            for owner, pin in netlist.loads(net):
                end = centre(owner, pin)
                hop = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / 1000
                worst_hop = max(worst_hop, (hop, f"{driver[0]} to {owner}"))
                if hop > CLOCK_HOP_LIMIT:
                    violations.append(f"net {net}: {hop:.1f} um from {driver[0]} to {owner} {pin}, "
                                      f"over {CLOCK_HOP_LIMIT:g} um")

        for net in sorted(trunk) + sorted(pin_boxes):
            shapes = layout.wires.get(net)
            if not shapes:
                violations.append(f"net {net}: no wires")
                continue

            # A repeater's pins are reached on the lower layers
            reach = []
            for owner, _ in layout.net_terms.get(net, []):
                if owner != "PIN" and owner not in pin_owners and owner in layout.components:
                    box = cell_box(layout.components[owner], netlist.macro(owner))
                    reach.append((box[0] - CLOCK_CELL_REACH, box[1] - CLOCK_CELL_REACH,
                                  box[2] + CLOCK_CELL_REACH, box[3] + CLOCK_CELL_REACH))

            def at_cell(x1, y1, x2, y2):
                return any(box[0] <= min(x1, x2) and max(x1, x2) <= box[2] and box[1] <= min(y1, y2)
                           and max(y1, y2) <= box[3] for box in reach)

            below = []
            for kind, layer, x1, y1, x2, y2 in shapes:
                low, high = min(x1, x2), max(x1, x2)
                beside = [(a, b) for a, b in ((low, min(high, slab[0])), (max(low, slab[1]), high)) if a <= b]
                if not beside or low >= slab[0] and high <= slab[1]:
                    continue
                if min(y1, y2) < strip and not any(box[0] <= low and high <= box[2] and box[1] <= min(y1, y2)
                                                   for box in pin_boxes.get(net, [])):
                    below.append((min(y1, y2), kind, layer, low))
                if kind != "wire" or at_cell(x1, y1, x2, y2):
                    continue
                if y1 == y2:
                    length = sum(b - a for a, b in beside)
                    if layer != CLOCK_TRUNK_LAYER and length > CLOCK_ACCESS:
                        violations.append(f"net {net}: on {layer} along the strip, {length / 1000:.3f} um from "
                                          f"x = {low / 1000:.3f} to {high / 1000:.3f} um at y = {y1 / 1000:.3f} um, "
                                          f"not on {CLOCK_TRUNK_LAYER}")
                elif layer != CLOCK_DROP_LAYER and abs(y2 - y1) > CLOCK_ACCESS:
                    violations.append(f"net {net}: on {layer} across the strip, {abs(y2 - y1) / 1000:.3f} um at "
                                      f"x = {x1 / 1000:.3f} um from y = {min(y1, y2) / 1000:.3f} um, "
                                      f"not on {CLOCK_DROP_LAYER}")
            if below:
                y, kind, layer, x = min(below)
                violations.append(f"net {net}: below the strip (from {strip / 1000:.3f} um) beside the slab, "
                                  f"lowest a {kind} on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) um; shapes "
                                  f"below: {len(below)}")
        self.report.result("clock strip", capped(violations, 12),
                           f"{len(trunk)} trunk nets from the clk port and {len(pin_boxes)} drops to the partitions' "
                           f"clk pins; beside the slab ({slab[0] / 1000:.3f} to {slab[1] / 1000:.3f} um) every wire "
                           f"centre line in the strip (from {strip / 1000:.3f} um) or on a clk pin, along the strip "
                           f"on {CLOCK_TRUNK_LAYER}, across it on {CLOCK_DROP_LAYER}, other layers in runs of at "
                           f"most {CLOCK_ACCESS / 1000:.1f} um or within {CLOCK_CELL_REACH / 1000:.1f} um of a "
                           f"buffer of the net; buffers at most {CLOCK_HOP_LIMIT:g} um apart (worst "
                           f"{worst_hop[0]:.1f} um, {worst_hop[1]}); wiring over the slab not checked")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed or routed level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--rtl", required=True, help="RTL folder, for the synchronizer instances")
    parser.add_argument("--floorplan", help="the partition's floorplan DEF, for its starting utilization")
    parser.add_argument("--part-def", help="the partition's placed or routed DEF, for whole bus paths at the top")
    parser.add_argument("--through-buffers", nargs=2, metavar=("INPUT", "OUTPUT"),
                        default=["BUFx8_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL"],
                        help="cells of a through bit's input and output port buffers, in that order")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is routed: the top's wire checks must run, or the check fails")
    args = parser.parse_args()
    try:
        checker = Checker(args)
        return checker.run()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  check_floorplan: cannot run: {error}")
        print("0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
