#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_correlation.py    Stage power and wires against sign-off
# ----------------------------------------------------------------------
"""Tables of the flow's power at placement, global route and finish
against sign-off's power run, and of the flow's wire estimates against
the final routing and sign-off's typical extraction.

    power_correlation.py --level-dir DIR --signoff DIR --out FILE

Every input must be there and parse, or the script fails.
"""

import argparse
import json
import re
import statistics
import sys
from pathlib import Path

STAGES = ["place", "groute", "finish"]
CLASSES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Registers"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macros"),
]
WORST = 10


def fail(message):
    print(f"power_correlation: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path


def figures(path):
    values = json.loads(need(path).read_text()).get("figures", {})
    missing = [key for key, _ in CLASSES if key not in values]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return values


# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

def net_caps(path):
    """Total capacitance of every net in fF, by name without escapes."""
    scale = None
    names = {}
    caps = {}
    in_map = False
    with open(need(path)) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                number, unit = line.split()[1:3]
                scale = float(number) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
                if line.startswith("*D_NET"):
                    _, key, total = line.split()[:3]
                    caps[names.get(key, key.replace("\\", ""))] = float(total)
    if scale is None or not caps:
        fail(f"{path}: no C_UNIT or no D_NET")
    return {name: value * scale for name, value in caps.items()}


def net_class(name):
    if name.startswith("clknet_leaf_"):
        return "clock leaf"
    if name == "clk" or name.startswith("clknet_"):
        return "clock other"
    return "signal"


def cap_ratios(flow, signoff):
    rows = {}
    for kind in ("clock leaf", "clock other", "signal"):
        pairs = [(flow[name], signoff[name]) for name in signoff
                 if net_class(name) == kind and name in flow and signoff[name] > 0]
        # Placement has no tree, so no clock nets of sign-off's
        if not pairs:
            if kind == "signal":
                fail("no signal nets in both files")
            rows[kind] = None
            continue
        ratios = [a / b for a, b in pairs]
        rows[kind] = (len(pairs), statistics.median(ratios),
                      sum(a for a, _ in pairs) / sum(b for _, b in pairs))
    return rows


# ----------------------------------------------------------------------
# Wire length and slack
# ----------------------------------------------------------------------

def layer_lengths(path):
    found = {layer: float(value) for layer, value in
             re.findall(r"^(M\d+)\s+([\d.]+)um", need(path).read_text(), re.M)}
    if not found:
        fail(f"{path}: no layer lengths")
    return found


def slacks(path):
    found = {}
    for name, slack in re.findall(r"^(\S+)\s+(?:\(\w+\)\s+)?-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)",
                                  need(path).read_text(), re.M):
        found.setdefault(name, float(slack))
    if len(found) < WORST:
        fail(f"{path}: fewer than {WORST} endpoints")
    return found


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level-dir", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = Path(args.level_dir)
    reports = level / "reports"
    signoff = Path(args.signoff)
    lines = []

    # Power by class
    flow = {stage: figures(reports / f"power_{stage}" / "report.json") for stage in STAGES}
    reference = figures(signoff / "report.json")
    lines.append("Power by class, mW (flow / sign-off - 1 in %)")
    lines.append(f"{'class':16}" + "".join(f"{stage:>18}" for stage in STAGES) + f"{'sign-off':>12}")
    for key, label in CLASSES:
        row = f"{label:16}"
        for stage in STAGES:
            value = flow[stage][key]
            row += f"{value:10.3f} ({100 * (value / reference[key] - 1):+5.1f})"
        lines.append(row + f"{reference[key]:12.3f}")
    lines.append(f"{'annotated %':16}" + "".join(f"{flow[s]['annotated_percent']:18.1f}" for s in STAGES))
    lines.append("")

    # Wire length by layer
    routed = layer_lengths(reports / "power_finish" / "wire_layers.txt")
    guided = layer_lengths(reports / "power_groute" / "wire_layers.txt")
    lines.append("Wire length by layer, um (global route / final routing)")
    lines.append(f"{'layer':8}{'global route':>14}{'final':>14}{'ratio':>8}")
    for layer in sorted(set(routed) | set(guided), key=lambda name: int(name[1:])):
        a, b = guided.get(layer, 0.0), routed.get(layer, 0.0)
        lines.append(f"{layer:8}{a:14.1f}{b:14.1f}{(a / b if b else float('nan')):8.3f}")
    a, b = sum(guided.values()), sum(routed.values())
    lines.append(f"{'total':8}{a:14.1f}{b:14.1f}{a / b:8.3f}")
    lines.append("")

    # Capacitance per net
    reference_caps = net_caps(signoff / "parasitics" / "TT.spef")
    sources = [
        ("place estimate", reports / "power_place" / "estimate_typical.spef"),
        ("groute estimate", reports / "power_groute" / "estimate_typical.spef"),
        ("router SPEF", level / "finish" / "lgt_part.spef"),
    ]
    lines.append("Net capacitance against sign-off's TT.spef (nets, median ratio, ratio of totals)")
    lines.append(f"{'source':18}{'clock leaf':>26}{'clock other':>26}{'signal':>26}")
    for label, path in sources:
        rows = cap_ratios(net_caps(path), reference_caps)
        lines.append(f"{label:18}" + "".join(f"{'-':>26}" if row is None else
                                              f"{row[0]:>10d} {row[1]:7.3f} {row[2]:7.3f}"
                                              for row in rows.values()))
    lines.append("")

    # Setup at the slow corner, the worst endpoints of each stage
    slack = {stage: slacks(reports / f"power_{stage}" / "setup_ends.txt") for stage in ("groute", "finish")}
    for stage in ("groute", "finish"):
        lines.append(f"Setup slack at the slow corner, ps, at the {WORST} worst endpoints of {stage}")
        lines.append(f"{'endpoint':40}{'groute':>10}{'finish':>10}{'change':>10}")
        for name in sorted(slack[stage], key=slack[stage].get)[:WORST]:
            before = slack["groute"].get(name)
            after = slack["finish"].get(name)
            if before is None or after is None:
                fail(f"{name} is timed at one stage alone")
            lines.append(f"{name:40}{before:10.1f}{after:10.1f}{after - before:+10.1f}")
        lines.append("")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
