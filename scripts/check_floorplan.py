#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of a placed level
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

    def __init__(self, path):
        self.path = path
        self.design = ""
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.net_terms = {}
        self.pin_net = {}
        self.wire_layers = {}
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

        # Wiring, by layer and by via name
        layers = None
        vias = None
        routing = False
        while index < length:
            word = tokens[index]
            if word == "+" and index + 1 < length and tokens[index + 1] in self.ROUTE_WORDS:
                routing = True
                index += 2
                if index < length:
                    layers = layers or set()
                    vias = vias or set()
                    layers.add(tokens[index])
                index += 1
                continue
            if word == "+":
                routing = False
            elif routing and word == "NEW":
                layers.add(tokens[index + 1])
                index += 2
                continue
            elif routing and word == "(":
                index += 4 if tokens[index + 3] == ")" else 3
                while index < length and tokens[index - 1] != ")":
                    index += 1
                continue
            elif routing and word not in self.WIRE_WORDS and not word.lstrip("-").isdigit():
                vias.add(word)
            index += 1
        if layers:
            self.routed_nets += 1
            self.wire_layers[name] = (layers, vias)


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
        self.layout = Def(args.def_file)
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
        print(f"{self.report.passed} passed, {self.report.failed} failed")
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
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed or routed level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--rtl", required=True, help="RTL folder, for the synchronizer instances")
    parser.add_argument("--floorplan", help="the partition's floorplan DEF, for its starting utilization")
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
