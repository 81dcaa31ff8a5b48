#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_picture.py    Floorplan picture of a level, cells by unit
# ----------------------------------------------------------------------

import argparse
import hashlib
import re
import textwrap
from collections import defaultdict, deque
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------
# Units, colours and pin groups
# ----------------------------------------------------------------------

# Units of a level in legend order: name, colour and the instance names
# that seed it. A unit without a pattern is found from the netlist alone.
UNITS = {
    "lgt_part": [
        ("Builder lanes",          "#1f77b4", r"g_lane\["),
        ("Lookup engines",         "#ff7f0e", r"g_engine\["),
        ("Partition adder tree",   "#2ca02c", r"u_tree\."),
        ("Edge registers",         "#d62728", r"(act_q|bld_q|code_q|read_slot_q|row_valid_q)\b"),
        ("Through buses",          "#9467bd", None),
        ("Clock and scan buffers", "#17becf", r"(clkbuf|clkload|scan_in_buffer|scan_out_buffer)"),
        ("Other logic",            "#7f7f7f", None),
    ],
    "lgt_tile": [
        ("ECO of release 1.1",     "#ff00ff", r"eco_"),
        ("Weight-code input",      "#1f77b4", r"u_code_input\."),
        ("Activation input",       "#ff7f0e", r"u_act_input\."),
        ("Top reduction",          "#2ca02c", r"u_reduce\."),
        ("Output queue",           "#d62728", r"u_out_queue\."),
        ("Sequencer",              "#9467bd", r"u_sequencer\."),
        ("Register file",          "#8c564b", r"u_regfile\."),
        ("Snapshot crossing",      "#e377c2", r"u_snapshot\."),
        ("Synchronizers",          "#bcbd22", r"u_\w+_sync\."),
        ("Partition input ties",   "#000000", r"tie_u_part_"),
        ("Through buses",          "#393b79", None),
        ("Clock and scan buffers", "#17becf", r"(clkbuf|clkload|scan_in_buffer|scan_out_buffer)"),
        ("Other logic",            "#7f7f7f", None),
    ],
}
THROUGH      = "Through buses"
CLOCK_SCAN   = "Clock and scan buffers"
OTHER        = "Other logic"
CLOCK_PORTS  = ("clk", "hclk", "scan_en")
STOP_PINS    = ("SE", "SI")
HIDDEN_CLASS = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

PIN_GROUPS = [
    ("Weight-code pins",        "#08306b", r"(code_|wc_)"),
    ("Activation pins",         "#d94801", r"act_"),
    ("Partial-sum pins",        "#00441b", r"(psum_|ps_)"),
    ("Build-control pins",      "#54278f", r"bld_"),
    ("Clock, reset, scan pins", "#cb181d", r"(clk|hclk|rst_n|hresetn|scan_)"),
    ("AHB pins",                "#969696", r"h"),
]

SRAM_FILL      = "#c6dbef"
SRAM_FRAME     = "#08306b"
BLOCK_FILL     = "#eeeeee"
BLOCK_FRAME    = "#404040"
CHANNEL_FILL   = "#f0a000"
STRIP_FILL     = "#2b8cbe"
OUTLINE        = "#000000"

# Gaps between partitions up to this width are channels, and a wider
# one is the centre slab, which is enlarged with this much either side
CHANNEL_LIMIT       = 12.0
INSET_SIDE          = 8.0
INSET_MAGNIFICATION = 2

# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        in_obs = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "clock": set(), "supply": set(), "shapes": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif key == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif key == "USE" and pin and words[1] == "CLOCK":
                macro["clock"].add(pin)
            elif key == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["supply"].add(pin)
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin and not in_obs:
                box = [float(value) for value in words[1:5]]
                macro["shapes"].append((pin, layer, box))
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    return macros


def statements(lines):
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def read_def(path):
    design = {"components": {}, "pins": [], "nets": {}}
    declared = {}
    found = defaultdict(int)
    section = None
    net = None
    collecting = False
    lines = iter(open(path))
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "DESIGN":
            design["name"] = words[1]
        elif key == "UNITS":
            design["units"] = float(words[3])
        elif key == "DIEAREA":
            design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif key in ("COMPONENTS", "PINS"):
            declared[key] = int(words[1])
            body = []
            for inner in lines:
                if inner.startswith("END " + key):
                    break
                body.append(inner)
            found[key] = read_section(design, key, statements(body))
        elif key == "NETS":
            declared[key] = int(words[1])
            section = key
        elif key == "END" and words[1:] == ["NETS"]:
            section = None
        elif key == "END" and words[1:] == ["DESIGN"]:
            found["END"] = 1
        elif section == "NETS":
            if key == "-":
                found["NETS"] += 1
                net = design["nets"].setdefault(words[1].replace("\\", ""), [])
                collecting = True
                text = " ".join(words[2:])
            elif collecting:
                text = line
            else:
                continue
            head = re.split(r"[+;]", text, maxsplit=1)
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                net.append((owner.replace("\\", ""), pin))
            if len(head) > 1:
                collecting = False

    # A cut or damaged DEF must not give a picture of part of the layout
    for key in ("COMPONENTS", "PINS", "NETS"):
        if declared.get(key) != found[key]:
            raise SystemExit(f"floorplan_picture: {path}: {found[key]} {key} read, "
                             f"{declared.get(key, 'none')} declared")
    if not found["END"] or "die" not in design or "units" not in design:
        raise SystemExit(f"floorplan_picture: {path}: no DIEAREA, UNITS or END DESIGN")
    scale = 1.0 / design["units"]
    design["die"] = [value * scale for value in design["die"]]
    return design


def read_section(design, key, body):
    scale = 1.0 / design["units"]
    count = 0
    for words in body:
        if words[0] != "-":
            continue
        count += 1
        status = [word for word in ("PLACED", "FIXED", "FIRM", "COVER") if word in words]
        if key == "COMPONENTS":
            if not status:
                raise SystemExit(f"floorplan_picture: component {words[1]} is not placed")
            at = words.index(status[0])
            x, y = float(words[at + 2]), float(words[at + 3])
            design["components"][words[1].replace("\\", "")] = (words[2], x * scale, y * scale, words[at + 5])
        elif "POWER" not in words and "GROUND" not in words:
            if not status or "LAYER" not in words:
                raise SystemExit(f"floorplan_picture: pin {words[1]} has no placed shape")
            at = words.index("LAYER")
            rect = [float(words[at + i]) for i in (3, 4, 7, 8)]
            place = words.index(status[0])
            x, y = float(words[place + 2]), float(words[place + 3])
            orient = words[place + 5]
            corners = [orient_point(rect[0], rect[1], orient), orient_point(rect[2], rect[3], orient)]
            box = [min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                   max(c[0] for c in corners) + x, max(c[1] for c in corners) + y]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            design["pins"].append((words[1], direction, [value * scale for value in box]))
    return count


def placed_box(macros, macro, x, y, orient):
    width, height = macros[macro]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def local_box(box, size, orient):
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise SystemExit(f"floorplan_picture: orientation {orient} of a block is not drawn")
    return [x0, y0, x1, y1]

# ----------------------------------------------------------------------
# Units from names and netlist
# ----------------------------------------------------------------------


def assign_units(design, macros, units):
    components = design["components"]
    label = {}
    shown = set()
    for name, (macro, _, _, _) in components.items():
        if macro not in macros:
            raise SystemExit(f"floorplan_picture: no LEF for {macro} ({name})")
        cell_class = macros[macro]["class"]
        if cell_class.startswith(HIDDEN_CLASS) or cell_class.startswith("BLOCK"):
            continue
        shown.add(name)
        for unit, _, pattern in units:
            if pattern and re.match(pattern, name):
                label[name] = unit
                break

    # Signal connections, without clock, scan enable and scan input pins
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner == "PIN":
                continue
            if owner not in components:
                raise SystemExit(f"floorplan_picture: net {net} connects {owner}, which is no component")
            macro = macros[components[owner][0]]
            if macro["pins"].get(pin) == "OUTPUT":
                drivers[net].append(owner)
                outputs[owner].append(net)
            elif pin not in macro["clock"] and pin not in STOP_PINS:
                loads[net].append(owner)
                inputs[owner].append(net)
    port_nets = defaultdict(list)
    for net, members in design["nets"].items():
        for owner, pin in members:
            if owner == "PIN":
                port_nets[pin].append(net)
    port_direction = {name: direction for name, direction, _ in design["pins"]}

    def single_input(name):
        return len(inputs[name]) == 1 and len(outputs[name]) == 1

    def spread(start, forward, unit=None, through_only=False):
        queue = deque(start)
        reached = set()
        while queue:
            cell = queue.popleft()
            nets = outputs[cell] if forward else inputs[cell]
            for net in nets:
                for other in (loads[net] if forward else drivers[net]):
                    if other not in shown or other in label or other in reached:
                        continue
                    if through_only and not single_input(other):
                        continue
                    reached.add(other)
                    if unit or not through_only:
                        label[other] = unit or label[cell]
                    queue.append(other)
        return reached

    def from_ports(direction):
        nets = [net for port, nets in port_nets.items() if port_direction.get(port) == direction for net in nets]
        cells = [cell for net in nets for cell in (loads[net] if direction == "INPUT" else drivers[net])]
        return {cell for cell in cells if cell in shown and cell not in label and single_input(cell)}

    # Clock and scan enable trees from their ports
    clock_cells = {cell for port in CLOCK_PORTS for net in port_nets.get(port, []) for cell in loads[net]
                   if cell in shown and cell not in label and single_input(cell)}
    for cell in clock_cells:
        label[cell] = CLOCK_SCAN
    spread(clock_cells, True, CLOCK_SCAN, through_only=True)

    # Buffer chains from input ports to output ports
    entering = from_ports("INPUT")
    entering |= spread(entering, True, through_only=True)
    leaving = from_ports("OUTPUT")
    leaving |= spread(leaving, False, through_only=True)
    for cell in entering & leaving:
        label[cell] = THROUGH

    # Cones into each register, then out of it
    spread([name for name in label if label[name] not in (CLOCK_SCAN, THROUGH)], False)
    spread([name for name in label if label[name] != CLOCK_SCAN], True)

    # Buffers of scan paths between registers, blocks and scan ports
    scan_nets = {net for net, members in design["nets"].items()
                 if any(pin == "SI" or pin.startswith("scan_") for _, pin in members)}
    queue = deque(name for name in shown if name not in label
                  and any(net in scan_nets for net in inputs[name] + outputs[name]))
    for name in queue:
        label[name] = CLOCK_SCAN
    while queue:
        cell = queue.popleft()
        for net in inputs[cell] + outputs[cell]:
            for other in drivers[net] + loads[net]:
                if other in shown and other not in label:
                    label[other] = CLOCK_SCAN
                    queue.append(other)

    for name in shown:
        label.setdefault(name, OTHER)
    return label

# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------


class Picture:
    """Layers of a KLayout view, drawn in the order they are made, and
    the first of them holds the text."""

    def __init__(self, pixel):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.pixel = pixel
        self.styles = []
        self.text_layer = self.layer(OUTLINE)

    def layer(self, fill, frame=None, pattern=0, width=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def text(self, string, x, y, halign=0, valign=0):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.top.shapes(self.text_layer).insert(text)

    def copy(self, window, left, top, magnification):
        clip = db.Region(db.DBox(*window).to_itype(self.layout.dbu))
        move = db.ICplxTrans(magnification, 0, False,
                             db.DVector(left - window[0] * magnification,
                                        top - window[3] * magnification).to_itype(self.layout.dbu))
        for number, _, _, _, _ in self.styles[1:]:
            index = self.layout.layer(number, 0)
            shapes = db.Region(self.top.shapes(index)) & clip
            self.top.shapes(index).insert(shapes.transformed(move))

    def save(self, path, window):
        width = round((window[2] - window[0]) / self.pixel)
        height = round((window[3] - window[1]) / self.pixel)
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-font", "0"), ("text-color", "#000000"),
                           ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()

        # KLayout draws the first layer of its list on top
        for number, fill, frame, pattern, line_width in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = int(fill[1:], 16) | 0xff000000
            node.frame_color = int(frame[1:], 16) | 0xff000000
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        # Oversampling 2 at a resolution of 1/4 doubles the fixed font,
        # which is the only one with lower case
        partial = Path(path).with_suffix(".partial.png")
        view.save_image_with_options(str(partial), width, height, 0, 2, 0.25, db.DBox(*window), False)
        partial.replace(path)
        return width, height


def pin_group(name):
    for index, (_, _, pattern) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    raise SystemExit(f"floorplan_picture: pin {name} belongs to no pin group")


def nearest_edge(box, outline):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    distance = {"W": x0 - left, "E": right - x1, "S": y0 - bottom, "N": top - y1}
    return min(distance, key=distance.get)


def pin_tick(box, outline, length):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    return {
        "W": [left - length, y0, left, y1],
        "E": [right, y0, right + length, y1],
        "S": [x0, bottom - length, x1, bottom],
        "N": [x0, top, x1, top + length],
    }[nearest_edge(box, outline)]


def place(box, origin, size, orient):
    local = local_box(box, size, orient)
    return [origin[0] + local[0], origin[1] + local[1], origin[0] + local[2], origin[1] + local[3]]


def legend(picture, entries, left, top, columns, column_width):
    row = LINE * picture.pixel
    swatch = SWATCH * picture.pixel
    rows = (len(entries) + columns - 1) // columns
    for index, (layer, label) in enumerate(entries):
        x = left + (index // rows) * column_width
        y = top - (index % rows) * row
        picture.box(layer, [x, y - swatch, x + swatch, y])
        picture.text(label, x + swatch + CHAR * picture.pixel, y - swatch / 2, valign=1)
    return top - rows * row


def wrap(notes, width):
    lines = []
    for note in notes:
        lines += ([""] if lines else []) + textwrap.wrap(note, width)
    return lines

# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

# Pixel sizes of the picture: the text is the view's fixed font at twice
# its screen size
CHAR   = 15
LINE   = 30
SWATCH = 18
TICK   = 12
MARGIN = 30


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a routed level.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--part-def", help="routed DEF of the partition, for its SRAMs at the top")
    parser.add_argument("--width", type=int, default=1800, help="width of a wide level in pixels")
    parser.add_argument("--height", type=int, default=1000, help="height of a tall level's outline in pixels")
    parser.add_argument("--layout", default="", help="commit or run that built the layout, for the caption")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef + ([args.part_def] if args.part_def else []):
        if not Path(path).is_file():
            raise SystemExit(f"floorplan_picture: no such file: {path}")

    macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    name = design.get("name")
    if name not in UNITS:
        raise SystemExit(f"floorplan_picture: no units are listed for design {name}")
    units = UNITS[name]
    label = assign_units(design, macros, units)
    counts = defaultdict(int)
    for unit in label.values():
        counts[unit] += 1
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()[:12]

    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    wide = die_width > 2 * die_height
    pixel = die_width / (args.width - 2 * MARGIN) if wide else die_height / args.height
    tick = TICK * pixel
    margin = MARGIN * pixel
    picture = Picture(pixel)

    # Layers, top first
    outline_layer = picture.layer(OUTLINE, OUTLINE, pattern=1, width=2)
    frame_layer = picture.layer(OUTLINE, OUTLINE, pattern=1, width=1)
    pin_layers = [picture.layer(colour) for _, colour, _ in PIN_GROUPS]
    sram_layer = picture.layer(SRAM_FILL, SRAM_FRAME)
    unit_layers = {unit: picture.layer(colour) for unit, colour, _ in units}
    block_layer = picture.layer(BLOCK_FILL, BLOCK_FRAME)
    channel_layer = picture.layer(CHANNEL_FILL, CHANNEL_FILL, pattern=5)
    strip_layer = picture.layer(STRIP_FILL, STRIP_FILL, pattern=9)

    # Standard cells by unit
    for cell, unit in label.items():
        macro, x, y, orient = design["components"][cell]
        picture.box(unit_layers[unit], placed_box(macros, macro, x, y, orient))

    # SRAMs of the partition, marked by engine
    srams = []
    blocks = []
    for cell, (macro, x, y, orient) in design["components"].items():
        if macros[macro]["class"].startswith("BLOCK"):
            box = placed_box(macros, macro, x, y, orient)
            if macro.startswith("fakeregfile"):
                srams.append((cell, box))
            else:
                blocks.append((cell, macro, box, orient))
    for cell, box in srams:
        picture.box(sram_layer, box)
        engine = re.match(r"g_engine\[(\d+)\]", cell)
        mark = f"e{engine.group(1)}" if engine else cell
        picture.text(mark, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, halign=1, valign=1)

    # Partitions at the top, with their SRAMs and pins
    part_srams = []
    if args.part_def and blocks:
        part = read_def(args.part_def)
        part_srams = [placed_box(macros, macro, x, y, orient)
                      for macro, x, y, orient in part["components"].values()
                      if macro.startswith("fakeregfile")]
    for cell, macro, box, orient in blocks:
        size = macros[macro]["size"]
        picture.box(block_layer, box)
        for sram in part_srams:
            picture.box(sram_layer, place(sram, box, size, orient))
        for pin, _, rect in macros[macro]["shapes"]:
            if pin not in macros[macro]["supply"]:
                picture.box(pin_layers[pin_group(pin)], pin_tick(place(rect, box, size, orient), box, -tick / 2))
        picture.text(cell, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, halign=1, valign=1)

    # Channels between the partitions of a side, the centre slab and the
    # clock strip above the partitions
    ordered = sorted(box for _, _, box, _ in blocks)
    channels = []
    slab = None
    for west, east in zip(ordered, ordered[1:]):
        gap = [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]
        if 0 < gap[2] - gap[0] <= CHANNEL_LIMIT:
            channels.append(gap)
            picture.box(channel_layer, gap)
        elif gap[2] - gap[0] > CHANNEL_LIMIT:
            slab = gap
    strip = None
    if blocks:
        strip = [die[0], max(box[3] for box in ordered), die[2], die[3]]
        picture.box(strip_layer, strip)

    # Pins as ticks outside the outline
    pin_counts = defaultdict(int)
    edges = defaultdict(set)
    for pin, _, box in design["pins"]:
        group = pin_group(pin)
        pin_counts[group] += 1
        edges[re.sub(r"\[.*", "", pin)].add(nearest_edge(box, die))
        picture.box(pin_layers[group], pin_tick(box, die, tick))
    picture.box(outline_layer, die)

    # Legend entries
    entries = [(unit_layers[unit], f"{unit} ({counts[unit]:,})") for unit, _, _ in units if counts[unit]]
    if srams:
        entries.append((sram_layer, f"SRAM of g_engine[n], marked en ({len(srams)})"))
    if blocks:
        entries.append((block_layer, f"Partition lgt_part ({len(blocks)})"))
    if part_srams:
        entries.append((sram_layer, f"SRAM in a partition ({len(part_srams) * len(blocks)})"))
    if channels:
        widths = sorted({round(channel[2] - channel[0], 2) for channel in channels})
        entries.append((channel_layer, f"Channel, {' and '.join(f'{w:g}' for w in widths)} um ({len(channels)})"))
    if strip:
        entries.append((strip_layer, f"Clock strip, {strip[3] - strip[1]:.2f} um"))
    entries += [(pin_layers[group], f"{PIN_GROUPS[group][0]} ({pin_counts[group]:,})")
                for group in range(len(PIN_GROUPS)) if pin_counts[group]]

    title = f"{name} floorplan, {die_width:.2f} x {die_height:.2f} um"
    layout = f", {args.layout}" if args.layout else ""
    notes = ["Cells without a unit in their name take the unit of the nearest register that they feed, "
             "else of the one that feeds them.",
             "Generated by make floorplan-pictures (scripts/floorplan_picture.py) "
             f"from {Path(args.def_file).name}, sha256 {digest}{layout}."]
    text_width = CHAR * pixel
    line = LINE * pixel

    if wide:
        picture.text(title, die[0], die[3] + tick + margin / 2, valign=1)
        top = die[1] - tick - 2 * margin
        left = die[0]

        # Enlarged centre slab below the tile, framed in both places
        if slab:
            window = [slab[0] - INSET_SIDE, die[1] - tick, slab[2] + INSET_SIDE, die[3] + tick]
            picture.box(frame_layer, window)
            picture.text(f"Centre slab, framed above, enlarged {INSET_MAGNIFICATION} times", left, top, valign=2)
            top -= line
            picture.copy(window, left, top, INSET_MAGNIFICATION)
            inset = [left, top - (window[3] - window[1]) * INSET_MAGNIFICATION,
                     left + (window[2] - window[0]) * INSET_MAGNIFICATION, top]
            picture.box(frame_layer, inset)
            bottom = inset[1]
            left = inset[2] + 2 * margin
        else:
            bottom = top
        columns = max(1, int((die[2] - left) // ((max(len(text) for _, text in entries) + 4) * text_width)))
        under = legend(picture, entries, left, top, columns, (die[2] - left) / columns) - margin
        captions = wrap(notes, int((die[2] - left) / text_width))
        for index, caption in enumerate(captions):
            picture.text(caption, left, under - index * line)
        bottom = min(bottom, under - len(captions) * line)
        window = [die[0] - margin, bottom - margin, die[2] + margin, die[3] + tick + margin + line / 2]
    else:
        for pin, side in (("code_in", "inner edge"), ("code_out", "outer edge")):
            if len(edges.get(pin, ())) == 1:
                edge = next(iter(edges[pin]))
                x = {"W": die[0], "E": die[2]}.get(edge, (die[0] + die[2]) / 2)
                picture.text(side, x, die[3] + tick + margin / 3, halign={"W": 0, "E": 2}.get(edge, 1), valign=2)
        left = die[2] + tick + 3 * margin
        picture.text(title, left, die[3] + tick + margin / 3, valign=2)
        under = legend(picture, entries, left, die[3] - 2 * line, 1, 0) - margin
        longest = max(len(text) for _, text in entries + [(None, title)]) + 2
        captions = wrap(notes, longest)
        for index, caption in enumerate(captions):
            picture.text(caption, left, under - index * line)
        right = left + (longest + 2) * text_width + margin
        bottom = min(die[1] - tick, under - len(captions) * line)
        window = [die[0] - tick - margin, bottom - margin, right, die[3] + tick + margin + line]
    width, height = picture.save(args.png, window)

    summary = ", ".join(f"{unit} {counts[unit]}" for unit, _, _ in units if counts[unit])
    print(f"{args.png}: {width} x {height} px; {summary}")


if __name__ == "__main__":
    main()
