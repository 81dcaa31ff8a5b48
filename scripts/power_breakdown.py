#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py    Power by class and by unit
# ----------------------------------------------------------------------
"""Power of a level by class and by unit, from sign-off's per-instance
report, its figures and the level's pin table (scripts/netlist_pins.tcl).

    power_breakdown.py LEVEL INSTANCES.tsv REPORT.json PINS.tsv OUT.txt
        [--macro-mw NAME=MW ...] [--tsv OUT.tsv]

LEVEL is part or tile. Named instances take their unit from their name;
the synthesized and repair cells without one take the unit of the
registers, memories and ports that their outputs reach. Every instance
must find a unit and a class, and the class sums must equal sign-off's
figures within 0.5%, or the script fails.
"""

import argparse
import collections
import json
import re
import sys

# ----------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------

PART_UNITS = [
    (r"^spare_", "spares"),
    (r"^clkbuf_", "clock tree"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^scan_(in|out)_buffer", "scan ports"),
    (r"^g_engine\[\d+\]\.u_engine\.u_table\.u_ram$", "SRAMs (view)"),
    (r"^g_engine\[\d+\]\.", "lookup engines"),
    (r"^g_lane\[\d+\]\.", "builder lanes"),
    (r"^u_tree\.", "partition adder tree"),
    (r"^(act_q|bld_q)\[", "activation and build staging"),
    (r"^(code_q|row_valid_q|read_slot_q)[\[$]", "code and row staging"),
]

TILE_UNITS = [
    (r"^spare_", "spares"),
    (r"^tie_u_part_", "ties"),
    (r"^clkbuf_", "clock tree"),
    (r"^u_part_[ew]\d$", "partitions"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^scan_(in|out)_buffer", "scan ports"),
    (r"^u_code_input\.", "code input and distribution"),
    (r"^u_act_input\.", "activation input and distribution"),
    (r"^u_reduce\.", "top reduction"),
    (r"^u_out_queue\.", "output queue"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^(u_regfile|u_snapshot)\.", "register file"),
    (r"^u_\w+_sync\.", "resets and synchronizers"),
]

# Units that a cell reaching several units is counted to, most likely first
PART_ORDER = ["builder lanes", "lookup engines", "partition adder tree", "code and row staging",
              "activation and build staging", "port buffers", "through buses", "scan ports"]

CLASS_NAMES = ["clock network", "registers", "combinational", "macros"]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^(fakeregfile|lgt_part)")
CLOCK_PINS = {"CLK", "rclk", "wclk", "clk"}


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_pins(path):
    pins = collections.defaultdict(list)
    masters = {}
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != ["instance", "master", "pin", "direction", "net"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: {len(fields)} fields")
            inst, master, pin, direction, net = fields
            inst = inst.replace("\\", "")
            pins[inst].append((pin, direction, net))
            masters[inst] = master
    return pins, masters


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

def build_graph(pins, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    for inst, items in pins.items():
        for pin, direction, net in items:
            if inst == "PORT":
                if direction == "INPUT":
                    drivers[net] = ("PORT", pin)
                else:
                    loads[net].append(("PORT", pin))
            elif direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return drivers, loads


def clock_cells(pins, masters, drivers):
    """Cells that drive a clock pin, through buffers and gates."""
    found = set()
    pending = [net for inst, items in pins.items() if inst != "PORT"
               for pin, direction, net in items if pin in CLOCK_PINS and direction == "INPUT"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        inst, pin = drivers.get(net, ("PORT", ""))
        if inst == "PORT" or MACRO.match(masters[inst]) or REGISTER.match(masters[inst]):
            continue
        found.add(inst)
        for other, direction, input_net in pins[inst]:
            if direction == "INPUT":
                pending.append(input_net)
    return found


def unit_by_name(name, rules):
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    return None


def port_unit(port, level):
    base = port.split("[")[0]
    if base.startswith("scan"):
        return "scan ports"
    if level == "part":
        return "through buses"
    return "top ports"


def reach_units(start_net, pins, masters, loads, named, level, memo):
    """Units of the registers, memories, gates and ports that a net reaches."""
    stack = [(start_net, False)]
    while stack:
        net, expanded = stack.pop()
        if net in memo and memo[net] is not None:
            continue
        children = []
        found = collections.Counter()
        for inst, pin in loads.get(net, []):
            if inst == "PORT":
                found[port_unit(pin, level)] += 1
            elif inst in named:
                found[named[inst]] += 1
            else:
                for other, direction, out_net in pins[inst]:
                    if direction == "OUTPUT":
                        children.append(out_net)
        if not expanded:
            if net in memo:
                fail(f"loop through net {net}")
            memo[net] = None
            stack.append((net, True))
            stack.extend((child, False) for child in children if child not in memo)
            continue
        for child in children:
            for unit, count in (memo.get(child) or {}).items():
                found[unit] = min(found[unit] + count, 1000000)
        memo[net] = found
    return memo[start_net]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["part", "tile"])
    parser.add_argument("instances")
    parser.add_argument("report")
    parser.add_argument("pins")
    parser.add_argument("out")
    parser.add_argument("--macro-mw", action="append", default=[])
    parser.add_argument("--tsv")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    pins, masters = read_pins(args.pins)
    with open(args.report) as file:
        figures = json.load(file).get("figures", {})
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
        if key not in figures:
            fail(f"{args.report}: no figure {key}")
    added = {}
    for item in args.macro_mw:
        name, value = item.split("=")
        added[name] = float(value)

    rules = PART_UNITS if args.level == "part" else TILE_UNITS
    drivers, loads = build_graph(pins, masters)
    clocked = clock_cells(pins, masters, drivers)

    # Units by name, then by the units that each cell's outputs reach
    named = {}
    for inst in rows:
        unit = unit_by_name(inst, rules)
        if unit is not None:
            named[inst] = unit
    for inst in clocked:
        if inst not in named:
            named[inst] = "clock tree"
    memo = {}
    units = dict(named)
    order = PART_ORDER if args.level == "part" else []
    for inst, (cell, values) in rows.items():
        if inst in units or PHYSICAL.match(cell):
            continue
        if inst not in pins:
            if cell.startswith("TIE"):
                units[inst] = "ties"
                continue
            fail(f"instance {inst} ({cell}) is not in the pin table")
        found = collections.Counter()
        for pin, direction, net in pins[inst]:
            if direction == "OUTPUT":
                found.update(reach_units(net, pins, masters, loads, named, args.level, memo))
        if not found:
            if cell.startswith("TIE"):
                units[inst] = "ties"
                continue
            fail(f"instance {inst} ({cell}) reaches no register, memory or port")
        best = max(found.values())
        tied = [unit for unit, count in found.items() if count == best]
        tied.sort(key=lambda unit: order.index(unit) if unit in order else len(order))
        units[inst] = tied[0]

    # Sums
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    for inst, (cell, values) in rows.items():
        if PHYSICAL.match(cell):
            if any(values):
                kind = "physical cells"
            else:
                continue
        elif MACRO.match(cell):
            kind = "macros"
        elif inst in clocked or GATE.match(cell):
            kind = "clock network"
        elif REGISTER.match(cell):
            kind = "registers"
        else:
            kind = "combinational"
        unit = units.get(inst, "physical cells")
        for index, value in enumerate(values):
            by_class[kind][index] += value * 1e3
        by_unit[unit][kind] += values[3] * 1e3
        by_unit[unit]["total"] += values[3] * 1e3
        by_unit[unit]["leakage"] += values[2] * 1e3
        unit_cells[unit] += 1

    # Assumed macro power, which the per-instance report leaves out
    macro_added = 0.0
    for inst, (cell, values) in rows.items():
        if cell in added:
            macro_added += added[cell]
    total = sum(v[3] for v in by_class.values())
    note = ""
    if macro_added and abs(total - figures["power_mw"]) <= 0.005 * total:
        # A run whose report found no figure for the hardened blocks
        note = (f"the report's {figures['power_mw']:.3f} mW leaves the assumed macro power out; "
                f"it is added here")
        figures["power_mw"] += macro_added
    checks = [
        ("power_mw", total + macro_added),
        ("internal_power_mw", sum(v[0] for v in by_class.values())),
        ("switching_power_mw", sum(v[1] for v in by_class.values())),
        ("leakage_power_mw", sum(v[2] for v in by_class.values())),
    ]
    for key, value in checks:
        reference = figures[key]
        if abs(value - reference) > 0.005 * max(reference, 1e-3):
            fail(f"{key}: {value:.4f} mW summed, {reference:.4f} mW in the report")

    lines = []
    lines.append(f"level {args.level}: {figures['power_mw']:.3f} mW in all, "
                 f"{macro_added:.3f} mW of it the assumed figures of macros and blocks, "
                 f"{figures['power_mw'] - macro_added:.3f} mW beyond")
    if note:
        lines.append(note)
    lines.append("")
    lines.append(f"{'class':<22}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}   mW")
    for kind in CLASS_NAMES + ["physical cells"]:
        if kind not in by_class:
            continue
        v = by_class[kind]
        lines.append(f"{kind:<22}{v[0]:>10.3f}{v[1]:>11.3f}{v[2]:>10.3f}{v[3]:>10.3f}")
    lines.append(f"{'assumed macro power':<22}{'':>10}{'':>11}{'':>10}{macro_added:>10.3f}")
    lines.append("")
    lines.append("sign-off's classes: " + ", ".join(
        f"{key.replace('_power_mw', '')} {figures[key]:.3f}"
        for key in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]))
    lines.append("")
    lines.append(f"{'unit':<36}{'cells':>7}{'clock':>9}{'regs':>9}{'comb':>9}{'macro':>9}{'leak':>9}{'total':>9}{'share':>8}")
    beyond = figures["power_mw"] - macro_added
    for unit in sorted(by_unit, key=lambda u: -by_unit[u]["total"]):
        v = by_unit[unit]
        lines.append(f"{unit:<36}{unit_cells[unit]:>7}{v['clock network']:>9.3f}{v['registers']:>9.3f}"
                     f"{v['combinational']:>9.3f}{v['macros']:>9.3f}{v['leakage']:>9.3f}{v['total']:>9.3f}"
                     f"{100.0 * v['total'] / beyond:>7.1f}%")
    lines.append("")
    lines.append("cells that repair added, across the units above:")
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for inst, (cell, values) in rows.items():
        match = re.match(r"^(hold|rebuffer|max_length|remap|load_slew|split)\d+$", inst)
        if match:
            kinds[match.group(1)][0] += 1
            kinds[match.group(1)][1] += values[3] * 1e3
    for kind in sorted(kinds):
        lines.append(f"  {kind:<12}{kinds[kind][0]:>7} cells {kinds[kind][1]:>9.3f} mW")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write("instance\tcell\tunit\ttotal_w\n")
            for inst, (cell, values) in sorted(rows.items()):
                if inst in units:
                    file.write(f"{inst}\t{cell}\t{units[inst]}\t{values[3]}\n")


if __name__ == "__main__":
    main()
