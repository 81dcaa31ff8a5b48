#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spares.py    Spare cells of a level
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

COMMON_DIR = Path(__file__).resolve().parent.parent / "flow" / "common"
KIT_CELL   = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
REGISTER   = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PHYSICAL   = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}
FLAVOURS   = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
POWER_UNIT = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
SCAN_PINS  = ("SE", "SI", "QN")

# ----------------------------------------------------------------------
# Limits of the specification, by level
# ----------------------------------------------------------------------

LEVELS = {
    "lgt_part": {"prefix": "p", "sets": 8,  "pin_buffers": 0, "share": (0.5, 1.5),
                 "clocks": ["clk"], "fast_clocks": ["clk"], "near": None},
    "lgt_tile": {"prefix": "t", "sets": 14, "pin_buffers": 8, "share": (1.5, 2.5),
                 "clocks": ["clk", "hclk"], "fast_clocks": ["clk"], "near": (318.75, 96.5)},
}
REACH_LIMIT = 35.0
SLVT_LIMIT  = 32.0
RADIUS      = 20.0
PIN_BUFFER  = "BUFx6f_ASAP7_75t_L"


# ----------------------------------------------------------------------
# Set contents, from the flow's own scripts
# ----------------------------------------------------------------------

def split_cell(master):
    match = KIT_CELL.match(master)
    return (match.group(1), match.group(2)) if match else (master, "")


def read_set_contents(spares_tcl, kit_tcl):
    text = Path(spares_tcl).read_text()
    body = re.search(r"^set spare_set \{(.*?)^\}", text, re.S | re.M)
    fast = re.search(r"^set spare_fast \{([^}]*)\}", text, re.M)
    if not body or not fast:
        raise ValueError(f"{spares_tcl}: no spare_set or spare_fast")
    kinds = []
    for kind, cell, count in re.findall(r"\{(\w+)\s+(\w+)\s+(\d+)\}", body.group(1)):
        kinds.append((kind, cell, int(count)))
    words = fast.group(1).split()
    if not kinds or len(words) % 2:
        raise ValueError(f"{spares_tcl}: spare_set or spare_fast not read")
    fast_counts = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}

    tie = re.search(r"^set kit_tie_low\s+\{(\w+)\s+(\w+)\}", Path(kit_tcl).read_text(), re.M)
    if not tie:
        raise ValueError(f"{kit_tcl}: no kit_tie_low")
    return kinds, fast_counts, tie.group(1), tie.group(2)


# ----------------------------------------------------------------------
# LEF: sizes, classes and pin directions
# ----------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.inputs = []
        self.outputs = []


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "MACRO" and len(words) >= 2:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    continue
                if macro is None:
                    continue
                if pin is None:
                    if key == "END" and len(words) > 1 and words[1] == macro.name:
                        if macro.width is None:
                            raise ValueError(f"{path}: macro {macro.name} without SIZE")
                        macro = None
                    elif key == "CLASS":
                        macro.kind = " ".join(w for w in words[1:] if w != ";")
                    elif key == "SIZE":
                        macro.width, macro.height = float(words[1]), float(words[3])
                    elif key == "PIN":
                        pin, direction, use = words[1], "INPUT", "SIGNAL"
                    continue
                if key == "DIRECTION":
                    direction = words[1]
                elif key == "USE":
                    use = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        (macro.outputs if direction in ("OUTPUT", "INOUT") else macro.inputs).append(pin)
                    pin = None
        if macro is not None:
            raise ValueError(f"{path}: macro {macro.name} has no END")
    return macros


# ----------------------------------------------------------------------
# Liberty: leakage of each cell
# ----------------------------------------------------------------------

def uncomment(line, in_comment):
    kept = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return kept, True
            line = line[end + 2:]
            in_comment = False
        else:
            start = line.find("/*")
            if start < 0:
                return kept + line, False
            kept += line[:start]
            line = line[start + 2:]
            in_comment = True
    return kept, in_comment


def read_leakage(paths):
    """Leakage of every cell in watts. A cell without cell_leakage_power
    takes the mean of its state-dependent values, for each supply pin."""
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    leakage = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        scale = None
        depth = 0
        cell = total = group = None
        states = defaultdict(list)
        in_comment = False
        with opener(path, "rt") as stream:
            for line in stream:
                if in_comment or "/*" in line:
                    line, in_comment = uncomment(line, in_comment)
                before = depth
                depth += line.count("{") - line.count("}")
                if before == 1:
                    if scale is None and "leakage_power_unit" in line:
                        match = re.search(r"leakage_power_unit\s*:\s*\"?([\d.]+)\s*(\w+)\"?", line)
                        if not match or match.group(2) not in POWER_UNIT:
                            raise ValueError(f"{path}: leakage_power_unit not read: {line.strip()}")
                        scale = float(match.group(1)) * POWER_UNIT[match.group(2)]
                    match = cell_start.match(line)
                    if match:
                        cell, total = match.group(1), None
                        states = defaultdict(list)
                elif cell and before == 2:
                    if "cell_leakage_power" in line:
                        total = float(re.search(r":\s*\"?([-\d.eE+]+)", line).group(1))
                    elif re.match(r"\s*leakage_power\s*\(", line):
                        group = {"value": None, "pin": ""}
                elif group is not None and before == 3:
                    match = re.match(r"\s*(value|related_pg_pin)\s*:\s*\"?([^\";\s]+)", line)
                    if match:
                        group["value" if match.group(1) == "value" else "pin"] = match.group(2)
                if group is not None and depth <= 2:
                    if group["value"] is not None:
                        states[group["pin"]].append(float(group["value"]))
                    group = None
                if cell and depth <= 1:
                    if scale is None:
                        raise ValueError(f"{path}: cell {cell} before leakage_power_unit")
                    if total is not None:
                        leakage[cell] = total * scale
                    elif states:
                        leakage[cell] = sum(sum(v) / len(v) for v in states.values()) * scale
                    cell = None
        if depth != 0 or in_comment:
            raise ValueError(f"{path}: unbalanced braces or comment at the end")
    if not leakage:
        raise ValueError("no leakage in the Liberty files")
    return leakage


# ----------------------------------------------------------------------
# DEF: components, pins and net connections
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


class Layout:
    SKIPPED = {"SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES",
               "SCANCHAINS", "STYLES", "SLOTS"}
    PLACEMENT = ("PLACED", "FIXED", "COVER", "FIRM")

    def __init__(self, path):
        self.path = path
        self.design = ""
        self.dbu = None
        self.components = {}
        self.port_direction = {}
        self.net_terms = {}
        self.pin_net = {}
        self.declared = {}
        self.read()

    def fail(self, text):
        raise ValueError(f"{self.path}: {text}")

    def read(self):
        section = None
        tokens = []
        routing = False
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    self.header(words, number)
                    if words[0] == "PROPERTYDEFINITIONS":
                        section = words[0]
                    elif words[0] in ("COMPONENTS", "NETS", "PINS") or words[0] in self.SKIPPED:
                        if len(words) < 2 or not words[1].isdigit():
                            self.fail(f"line {number}: section {words[0]} without a count")
                        section = words[0]
                        self.declared[section] = int(words[1])
                    continue
                if words[0] == "END" and not tokens:
                    if len(words) != 2 or words[1] != section:
                        self.fail(f"line {number}: {' '.join(words)} inside {section}")
                    section = None
                    continue
                if section == "NETS" and routing:
                    if words[-1].endswith(";"):
                        self.net(tokens, number)
                        tokens, routing = [], False
                    continue
                if section not in ("COMPONENTS", "NETS", "PINS"):
                    continue
                if words[-1] != ";" and words[-1].endswith(";"):
                    words[-1] = words[-1][:-1]
                    words.append(";")
                if section == "NETS" and "+" in words:
                    tokens.extend(words[:words.index("+")])
                    routing = words[-1] != ";"
                    if not routing:
                        self.net(tokens, number)
                        tokens = []
                    continue
                tokens.extend(words)
                if tokens[-1] == ";":
                    {"COMPONENTS": self.component, "NETS": self.net, "PINS": self.port}[section](tokens[:-1], number)
                    tokens = []
        if section is not None or tokens:
            self.fail(f"ends inside {section}")
        for name, found in (("COMPONENTS", self.components), ("NETS", self.net_terms), ("PINS", self.port_direction)):
            if name not in self.declared:
                self.fail(f"no {name} section")
            if self.declared[name] != len(found):
                self.fail(f"{name} declares {self.declared[name]} and holds {len(found)}")
        if not self.design or self.dbu is None:
            self.fail("no DESIGN or UNITS line")

    def header(self, words, number):
        if words[0] == "DESIGN" and len(words) >= 2:
            self.design = words[1]
        elif words[0] == "UNITS":
            if len(words) < 4 or not words[3].isdigit():
                self.fail(f"line {number}: UNITS not read")
            self.dbu = int(words[3])

    def component(self, tokens, number):
        if len(tokens) < 3 or tokens[0] != "-":
            self.fail(f"line {number}: component not read: {' '.join(tokens)}")
        item = Component(tokens[1], tokens[2])
        index = 3
        while index < len(tokens):
            key = tokens[index + 1] if tokens[index] == "+" and index + 1 < len(tokens) else None
            if key in self.PLACEMENT:
                place = tokens[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")" \
                        or not all(t.lstrip("-").isdigit() for t in place[1:3]):
                    self.fail(f"line {number}: placement of {item.name} not read")
                item.status = key
                item.x, item.y, item.orient = int(place[1]), int(place[2]), place[4]
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
                index += 3
            else:
                self.fail(f"line {number}: component {item.name} not read at '{' '.join(tokens[index:index + 3])}'")
        if item.name in self.components:
            self.fail(f"line {number}: component {item.name} twice")
        self.components[item.name] = item

    def port(self, tokens, number):
        if len(tokens) < 2 or tokens[0] != "-":
            self.fail(f"line {number}: pin not read")
        direction = ""
        if "DIRECTION" in tokens:
            direction = tokens[tokens.index("DIRECTION") + 1]
        self.port_direction[tokens[1]] = direction

    def net(self, tokens, number):
        if len(tokens) < 2 or tokens[0] != "-":
            self.fail(f"line {number}: net not read")
        name = tokens[1]
        terms = []
        index = 2
        while index < len(tokens):
            term = tokens[index:index + 4]
            if len(term) != 4 or term[0] != "(" or term[3] != ")":
                self.fail(f"line {number}: net {name} not read at '{' '.join(tokens[index:index + 4])}'")
            owner, pin = term[1], term[2]
            if owner != "PIN" and owner not in self.components:
                self.fail(f"line {number}: net {name} reaches {owner}, which is no component")
            if (owner, pin) in self.pin_net:
                self.fail(f"line {number}: {owner} {pin} on nets {self.pin_net[(owner, pin)]} and {name}")
            terms.append((owner, pin))
            self.pin_net[(owner, pin)] = name
            index += 4
        if name in self.net_terms:
            self.fail(f"line {number}: net {name} twice")
        self.net_terms[name] = terms


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems, text, shown=8):
        if problems:
            print(f"FAIL  {name:12}  {text}; {len(problems)} found, first: {problems[0]}")
            for line in problems[1:shown]:
                print(f"      {'':12}  {line}")
            if len(problems) > shown:
                print(f"      {'':12}  and {len(problems) - shown} more")
            self.failed += 1
        else:
            print(f"pass  {name:12}  {text}")
            self.passed += 1


def title(text):
    print()
    print(text)


# ----------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------

class Spare:
    __slots__ = ("name", "set", "kind", "number", "master")

    def __init__(self, name, set_name, kind, number, master):
        self.name = name
        self.set = set_name
        self.kind = kind
        self.number = number
        self.master = master


class Level:
    def __init__(self, args):
        self.args = args
        self.kinds, self.fast_counts, self.tie_cell, self.tie_pin = \
            read_set_contents(args.spares_tcl, args.kit_tcl)
        self.lef = read_lef(args.lef)
        self.leakage = read_leakage(args.lib)
        self.layout = Layout(args.def_file)
        self.name = self.layout.design
        if self.name not in LEVELS:
            raise ValueError(f"{args.def_file}: no limits for the level {self.name}")
        self.limits = dict(LEVELS[self.name])
        for key in ("prefix", "sets", "pin_buffers", "share", "clocks", "fast_clocks", "near"):
            if getattr(args, key) is not None:
                self.limits[key] = getattr(args, key)
        missing = sorted({c.master for c in self.layout.components.values() if c.master not in self.lef})
        if missing:
            raise ValueError(f"no LEF view of {', '.join(missing[:5])}")
        self.scale = 1.0 / self.layout.dbu
        self.report = Report()
        self.clock_roots = {}

    # Geometry and classes

    def macro(self, component):
        return self.lef[component.master]

    def is_cell(self, component):
        macro = self.macro(component)
        if macro.kind.startswith("BLOCK") or macro.kind in PHYSICAL:
            return False
        return not component.master.startswith(("FILLER", "DECAP", "TAPCELL"))

    def centre(self, component):
        macro = self.macro(component)
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x * self.scale + width / 2, component.y * self.scale + height / 2)

    def area(self, component):
        macro = self.macro(component)
        return macro.width * macro.height

    # Connections

    def net_of(self, owner, pin):
        return self.layout.pin_net.get((owner, pin))

    def drivers(self, net):
        found = []
        for owner, pin in self.layout.net_terms.get(net, []):
            if owner == "PIN":
                if self.layout.port_direction.get(pin) == "INPUT":
                    found.append((owner, pin))
            elif pin in self.macro(self.layout.components[owner]).outputs:
                found.append((owner, pin))
        return found

    def clock_root(self, net):
        """Port at the root of a clock net, through buffers, inverters
        and clock gates; None where the tree cannot be followed."""
        path = []
        root = None
        while net is not None and net not in path:
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            path.append(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                break
            owner, pin = drivers[0]
            if owner == "PIN":
                root = pin
                break
            macro = self.macro(self.layout.components[owner])
            inputs = ["CLK"] if macro.name.startswith("ICG") else macro.inputs
            if len(inputs) != 1:
                break
            net = self.net_of(owner, inputs[0])
        for name in path:
            self.clock_roots[name] = root
        return root

    # Spares by name

    def expected_members(self, set_name, fast):
        members = {}
        for kind, cell, count in self.kinds:
            base, flavour = split_cell(cell)
            for number in range(count):
                chosen = "SL" if fast and number < self.fast_counts.get(kind, 0) else flavour
                name = f"spare_{set_name}_{kind}_{number}"
                members[name] = Spare(name, set_name, kind, number, f"{base}_ASAP7_75t_{chosen}")
        name = f"spare_{set_name}_tie"
        members[name] = Spare(name, set_name, "tie", 0, self.tie_cell)
        return members

    def pin_members(self, set_name):
        members = {}
        for name, kind, master in ((f"spare_{set_name}_buffer_0", "buffer", self.args.pin_buffer),
                                   (f"spare_{set_name}_tie", "tie", self.tie_cell)):
            members[name] = Spare(name, set_name, kind, 0, master)
        return members

    def set_clock(self, set_name):
        roots = set()
        for kind, _, count in self.kinds:
            if kind != "flop":
                continue
            for number in range(count):
                net = self.net_of(f"spare_{set_name}_flop_{number}", "CLK")
                roots.add(self.clock_root(net) if net else None)
        return roots.pop() if len(roots) == 1 else None

    def run(self):
        args = self.args
        limits = self.limits
        components = self.layout.components
        prefix = limits["prefix"]
        mode = "revision" if args.revision else "base"
        print(f"spares.py: {self.name} from {args.def_file}, {mode} mode")

        # Sets and their clocks
        spares = {name: c for name, c in components.items() if name.startswith("spare_")}
        set_pattern = re.compile(rf"^spare_({re.escape(prefix)}\d\d)_")
        pin_pattern = re.compile(rf"^spare_({re.escape(prefix)}pin\d\d)_")
        found_sets = sorted({m.group(1) for m in map(set_pattern.match, spares) if m})
        found_pins = sorted({m.group(1) for m in map(pin_pattern.match, spares) if m})
        wanted_sets = [f"{prefix}{i:02d}" for i in range(limits["sets"])]
        wanted_pins = [f"{prefix}pin{i:02d}" for i in range(limits["pin_buffers"])]
        clocks = {s: self.set_clock(s) for s in sorted(set(found_sets) | set(wanted_sets))}
        members = {}
        for set_name, clock in clocks.items():
            members.update(self.expected_members(set_name, clock in limits["fast_clocks"]))
        for set_name in sorted(set(found_pins) | set(wanted_pins)):
            members.update(self.pin_members(set_name))
        unknown = sorted(name for name in spares if name not in members)
        present = {name: spare for name, spare in members.items() if name in spares}

        # Level cells
        cells = [c for c in components.values() if self.is_cell(c)]
        cell_area = sum(self.area(c) for c in cells)
        spare_area = sum(self.area(components[n]) for n in spares if self.is_cell(components[n]))
        registers = [c for c in cells if REGISTER.match(c.master) and not c.name.startswith("spare_")]
        slvt = [c for c in cells if split_cell(c.master)[1] == "SL"]
        no_leakage = sorted({c.master for c in cells if c.master not in self.leakage})
        level_leakage = sum(self.leakage.get(c.master, 0.0) for c in cells)
        spare_leakage = sum(self.leakage.get(components[n].master, 0.0) for n in spares)

        self.print_kinds(spares, present)
        self.print_sets(found_sets, found_pins, spares, clocks)
        centres = self.set_centres(found_sets, spares)
        reach = self.reach(registers, centres)

        title("Level")
        share = 100.0 * len(spares) / max(1, len(cells))
        area_share = 100.0 * spare_area / cell_area if cell_area else 0.0
        leakage_share = 100.0 * spare_leakage / level_leakage if level_leakage else 0.0
        rows = [
            ("cells", f"{len(cells)} (every component but macros, partitions, taps, fillers and decaps)"),
            ("cell area", f"{cell_area:.1f} um2 (LEF sizes)"),
            ("spare cells", f"{len(spares)}, {share:.2f} % of the cells"),
            ("spare area", f"{spare_area:.1f} um2, {area_share:.2f} % of the cell area"),
            ("registers", f"{len(registers)} (DFF*, SDF* and ASYNC_DFF* cells, spares excluded)"),
            ("leakage", f"{level_leakage * 1e6:.3f} uW at the slow corner (cell_leakage_power, "
                        f"else the mean of the cell's leakage states)"),
            ("spare leakage", f"{spare_leakage * 1e9:.1f} nW, {leakage_share:.2f} % of the level's"),
            ("SLVT cells", f"{len(slvt)}, {100.0 * len(slvt) / max(1, len(cells)):.2f} % of the cells"),
        ]
        if reach:
            distance, register, set_name = reach
            x, y = self.centre(register)
            rows.append(("farthest register", f"{register.name} at ({x:.2f}, {y:.2f}) um, "
                                              f"{distance:.2f} um from {set_name}"))
        for key, text in rows:
            print(f"  {key:18} {text}")
        spare_slvt = sorted(n for n in spares if split_cell(components[n].master)[1] == "SL")
        title("SLVT spares")
        print(f"  {len(spare_slvt)}: {', '.join(spare_slvt) if spare_slvt else 'none'}")

        used = self.used_spares(present) if args.revision else {}
        if args.revision:
            self.print_revision(present, used, centres)

        # Checks
        title("Checks")
        report = self.report
        report.item("spares", ([f"{n}: not a member of any set" for n in unknown]
                               + (["no spare cells in the DEF"] if not spares else [])),
                    f"{len(spares)} spare cells, each in a set or beside a pin")
        set_problems = [f"set {s} missing" for s in wanted_sets if s not in found_sets]
        set_problems += [f"set {s} not expected" for s in found_sets if s not in wanted_sets]
        set_problems += [f"pin buffer {s} missing" for s in wanted_pins if s not in found_pins]
        set_problems += [f"pin buffer {s} not expected" for s in found_pins if s not in wanted_pins]
        report.item("sets", set_problems,
                    f"{len(found_sets)} of {len(wanted_sets)} sets, {len(found_pins)} of {len(wanted_pins)} "
                    f"pin buffers")
        per_set = len(self.expected_members("x", False))
        missing = sorted(n for n, s in members.items() if n not in spares)
        report.item("complete", [f"{n} missing" for n in missing],
                    f"every set holds its {per_set} cells, every pin buffer its tie")

        low, high = limits["share"]
        report.item("share", [] if low <= share <= high else [f"{share:.2f} % of {len(cells)} cells"],
                    f"{len(spares)} spares, {share:.2f} % of {len(cells)} cells (limit {low:g} to {high:g} %)")
        if reach:
            distance, register, set_name = reach
            text = f"farthest register {distance:.2f} um from a set (limit {args.reach:g} um)"
            far = [] if distance <= args.reach else [f"{register.name} {distance:.2f} um from {set_name}"]
        else:
            text = "no register distance measured"
            far = ["no registers or no placed sets"]
        unplaced = [f"{c.name} unplaced" for c in registers if c.status == "UNPLACED"]
        report.item("reach", unplaced + far, text)

        report.item("fixed", [f"{n} {components[n].status}" for n in sorted(present)
                              if components[n].status not in ("FIXED", "FIRM")],
                    "every spare FIXED or FIRM")
        wrong_cell = [f"{n} is {components[n].master}, not {split_cell(s.master)[0]}"
                      for n, s in sorted(present.items())
                      if split_cell(components[n].master)[0] != split_cell(s.master)[0]]
        report.item("cells", wrong_cell, "every spare of its kind's cell")
        wrong_flavour = []
        for n, s in sorted(present.items()):
            have = split_cell(components[n].master)[1]
            want = split_cell(s.master)[1]
            if s.number < self.fast_counts.get(s.kind, 0) and clocks.get(s.set, "") is None:
                wrong_flavour.append(f"{n}: the clock of set {s.set} is not found")
            elif have != want:
                wrong_flavour.append(f"{n} is {FLAVOURS.get(have, have or 'no kit flavour')}, "
                                     f"not {FLAVOURS[want]}")
        report.item("flavour", wrong_flavour,
                    f"spares LVT but the first {self.fast_text()} of a set on "
                    f"{'/'.join(limits['fast_clocks']) or 'no clock'}, which are SLVT")
        report.item("slvt share", [] if 100.0 * len(slvt) <= args.slvt_limit * max(1, len(cells))
                    else [f"{100.0 * len(slvt) / len(cells):.2f} % SLVT"],
                    f"{len(slvt)} SLVT cells, {100.0 * len(slvt) / max(1, len(cells)):.2f} % "
                    f"(limit {args.slvt_limit:g} %)")

        if args.revision:
            report.item("flops", self.flop_problems(present),
                        "every spare flop on its clock tree and in a scan chain")
        else:
            report.item("hookup", self.hookup_problems(present),
                        "spare inputs on the set's tie, outputs open; flop D on the tie, "
                        "CLK on a clock tree, SE, SI and QN connected")
        report.item("leakage", [f"no leakage for {m}" for m in no_leakage],
                    f"spares {spare_leakage * 1e9:.1f} nW, {leakage_share:.2f} % of "
                    f"{level_leakage * 1e6:.3f} uW at the slow corner")
        if args.base:
            report.item("in place", self.moved(present), f"spares where {args.base} has them")

        print()
        print(f"{report.passed} passed, {report.failed} failed")
        return 1 if report.failed else 0

    def fast_text(self):
        return " and ".join(f"{count} {kind}" for kind, count in self.fast_counts.items())

    # Figures

    def print_kinds(self, spares, present):
        by_kind = defaultdict(lambda: defaultdict(int))
        for name in spares:
            kind = present[name].kind if name in present else "unknown"
            by_kind[kind][self.layout.components[name].master] += 1
        title("Spares by kind")
        print(f"  {'kind':8} {'count':>5}  cells")
        order = [k for k, _, _ in self.kinds] + ["tie", "buffer", "unknown"]
        for kind in order:
            if kind in by_kind:
                masters = by_kind[kind]
                text = ", ".join(f"{m} {n}" for m, n in sorted(masters.items()))
                print(f"  {kind:8} {sum(masters.values()):5}  {text}")
        print(f"  {'total':8} {len(spares):5}")

    def print_sets(self, found_sets, found_pins, spares, clocks):
        title("Sets")
        print(f"  {'set':14} {'cells':>5}  {'centre (um)':18}  clock")
        for set_name in found_sets:
            names = [n for n in spares if n.startswith(f"spare_{set_name}_")]
            x, y = self.mean_centre(names)
            print(f"  spare_{set_name:8} {len(names):5}  ({x:7.2f}, {y:6.2f})  {clocks.get(set_name) or 'unknown'}")
        if found_pins:
            title("Pin buffers")
            for set_name in found_pins:
                names = sorted(n for n in spares if n.startswith(f"spare_{set_name}_"))
                x, y = self.mean_centre(names)
                print(f"  spare_{set_name:11} {len(names):2}  ({x:7.2f}, {y:6.2f})  {', '.join(names)}")

    def mean_centre(self, names):
        points = [self.centre(self.layout.components[n]) for n in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def set_centres(self, found_sets, spares):
        centres = {}
        for set_name in found_sets:
            names = [n for n in spares if n.startswith(f"spare_{set_name}_")
                     and self.layout.components[n].status != "UNPLACED"]
            if names:
                centres[set_name] = self.mean_centre(names)
        return centres

    def reach(self, registers, centres):
        if not registers or not centres:
            return None
        worst = None
        for register in registers:
            x, y = self.centre(register)
            distance, set_name = min((abs(x - cx) + abs(y - cy), s) for s, (cx, cy) in centres.items())
            if worst is None or distance > worst[0]:
                worst = (distance, register, f"spare_{set_name}")
        return worst

    # Hook-up

    def low_net(self, set_name):
        return f"spare_{set_name}_low"

    def gate_changes(self, spare):
        """Connections of a spare gate or buffer other than the base's."""
        macro = self.lef[self.layout.components[spare.name].master]
        low = self.low_net(spare.set)
        changes = []
        for pin in macro.inputs:
            net = self.net_of(spare.name, pin)
            if net != low:
                changes.append(f"{pin} on {net or 'no net'}")
        for pin in macro.outputs:
            net = self.net_of(spare.name, pin)
            if net is not None:
                changes.append(f"{pin} drives {net}")
        return changes

    def flop_problems(self, present):
        problems = []
        for name, spare in sorted(present.items()):
            if spare.kind != "flop":
                continue
            net = self.net_of(name, "CLK")
            root = self.clock_root(net) if net else None
            if root not in self.limits["clocks"]:
                problems.append(f"{name} CLK on {net or 'no net'}, from {root or 'no clock port'}")
            for pin in SCAN_PINS:
                net = self.net_of(name, pin)
                if net is None or len(self.layout.net_terms[net]) < 2:
                    problems.append(f"{name} {pin} not connected")
        return problems

    def hookup_problems(self, present):
        problems = self.flop_problems(present)
        for name, spare in sorted(present.items()):
            low = self.low_net(spare.set)
            if spare.kind == "tie":
                if self.net_of(name, self.tie_pin) != low:
                    problems.append(f"{name} {self.tie_pin} not on {low}")
            elif spare.kind == "flop":
                if self.net_of(name, "D") != low:
                    problems.append(f"{name} D on {self.net_of(name, 'D') or 'no net'}, not {low}")
            else:
                problems.extend(f"{name} {change}" for change in self.gate_changes(spare))

        # Nothing but the set's own cells on a tie net
        for set_name in sorted({s.set for s in present.values()}):
            low = self.low_net(set_name)
            if low not in self.layout.net_terms:
                problems.append(f"no net {low}")
                continue
            for owner, pin in self.layout.net_terms[low]:
                if owner not in present or present[owner].set != set_name:
                    problems.append(f"{low} also reaches {owner} {pin}")
        return problems

    def used_spares(self, present):
        used = {}
        for name, spare in present.items():
            if spare.kind == "tie":
                continue
            if spare.kind == "flop":
                net = self.net_of(name, "D")
                if net != self.low_net(spare.set):
                    used[name] = [f"D on {net or 'no net'}"]
            else:
                changes = self.gate_changes(spare)
                if changes:
                    used[name] = changes
        return used

    def print_revision(self, present, used, centres):
        components = self.layout.components
        title("Used spares")
        for name in sorted(used):
            print(f"  {name:26} {', '.join(used[name])}")
        if not used:
            print("  none")

        free = {n: s for n, s in present.items() if s.kind != "tie" and n not in used}
        kinds = [k for k, _, _ in self.kinds] + ["buffer"]
        title("Free spares by kind")
        for kind in kinds:
            total = sum(1 for s in present.values() if s.kind == kind)
            if total:
                left = sum(1 for s in free.values() if s.kind == kind)
                print(f"  {kind:8} {left:4} of {total}")

        near = self.limits["near"]
        title("Free spares near the point")
        if near is None:
            print("  no point given (--near X Y)")
            return
        px, py = near
        radius = self.args.radius
        print(f"  within {radius:g} um of ({px:g}, {py:g}) um")
        for set_name, (cx, cy) in sorted(centres.items(), key=lambda i: abs(i[1][0] - px) + abs(i[1][1] - py)):
            distance = abs(cx - px) + abs(cy - py)
            if distance > radius:
                continue
            names = [n for n, s in present.items() if s.set == set_name and s.kind != "tie"]
            left = sum(1 for n in names if n in free)
            state = "free" if left == len(names) else f"{left} of {len(names)} free"
            print(f"  set spare_{set_name:8} {distance:6.2f} um  {state}")
        counts = defaultdict(int)
        for name, spare in free.items():
            x, y = self.centre(components[name])
            if abs(x - px) + abs(y - py) <= radius:
                counts[spare.kind] += 1
        print("  free cells: " + (", ".join(f"{k} {counts[k]}" for k in kinds if counts[k]) or "none"))

    def moved(self, present):
        base = Layout(self.args.base)
        problems = []
        for name in sorted(present):
            now = self.layout.components[name]
            old = base.components.get(name)
            if old is None:
                problems.append(f"{name} not in the base")
            elif (now.master, now.x, now.y, now.orient) != (old.master, old.x, old.y, old.orient):
                problems.append(f"{name} {now.master} at ({now.x}, {now.y}) {now.orient}, base "
                                f"{old.master} at ({old.x}, {old.y}) {old.orient}")
        return problems


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a level's final DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF (sizes, classes, pins)")
    parser.add_argument("--lib", action="append", required=True, help="slow-corner Liberty, .lib or .lib.gz")
    parser.add_argument("--revision", action="store_true",
                        help="metal revision: list used and free spares instead of checking the base hook-up")
    parser.add_argument("--base", help="base DEF: spares must keep its cells, places and orientations")
    parser.add_argument("--prefix", help="set prefix (p for lgt_part, t for lgt_tile)")
    parser.add_argument("--sets", type=int, help="number of sets (8 for lgt_part, 14 for lgt_tile)")
    parser.add_argument("--pin-buffers", type=int, help="number of pin buffers (0 for lgt_part, 8 for lgt_tile)")
    parser.add_argument("--share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="share of the cells in %% (0.5 1.5 for lgt_part, 1.5 2.5 for lgt_tile)")
    parser.add_argument("--reach", type=float, default=REACH_LIMIT,
                        help=f"largest distance from a register to a set in um (default {REACH_LIMIT:g})")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT,
                        help=f"SLVT share of the level's cells in %% (default {SLVT_LIMIT:g})")
    parser.add_argument("--clocks", nargs="*", help="clock ports of the spare flops (clk; clk hclk at the top)")
    parser.add_argument("--fast-clocks", nargs="*", help="clocks whose sets take SLVT cells (clk)")
    parser.add_argument("--pin-buffer", default=PIN_BUFFER, help=f"pin buffer cell (default {PIN_BUFFER})")
    parser.add_argument("--near", type=float, nargs=2, metavar=("X", "Y"),
                        help="point for free spares in revision mode, um (lgt_tile: the register file, "
                             f"{LEVELS['lgt_tile']['near'][0]:g} {LEVELS['lgt_tile']['near'][1]:g})")
    parser.add_argument("--radius", type=float, default=RADIUS,
                        help=f"radius around --near in um, Manhattan (default {RADIUS:g})")
    parser.add_argument("--spares-tcl", default=str(COMMON_DIR / "spares.tcl"), help="the flow's spare sets")
    parser.add_argument("--kit-tcl", default=str(COMMON_DIR / "kit.tcl"), help="the flow's kit settings")
    args = parser.parse_args()
    if args.near is not None:
        args.near = tuple(args.near)
    try:
        return Level(args).run()
    except (OSError, ValueError, EOFError) as error:
        print(f"FAIL  {'read':12}  {error}")
        print("0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
