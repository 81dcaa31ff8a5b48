#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_models.py    Zero-delay cell models from Liberty functions
# ----------------------------------------------------------------------
"""Writes a Verilog model of every cell that the netlists instantiate,
from the function and ff groups of the Liberty files.

    liberty_models.py OUT.v --netlist FILE ... --lib FILE ... [--skip CELL ...]

Cells named by --skip come from other models (the clock gate and the
SRAM). A cell that no Liberty file holds, or whose groups the script
cannot model, fails the run.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"liberty_models: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def group_body(text, start):
    """Text between the brace after START and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced braces")


def top_groups(body, kind):
    """(name, body) of the groups KIND at the first level of BODY."""
    found = []
    depth = 0
    index = 0
    pattern = re.compile(rf"\b{kind}\s*\(([^)]*)\)\s*\{{")
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(body, index)
            if match:
                inner = group_body(body, match.start())
                found.append((match.group(1).strip().strip('"'), inner))
                index = match.start() + len(inner) + len(match.group(0)) + 1
                continue
        index += 1
    return found


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";\n]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = group_body(text, match.start())
    return cells


# ----------------------------------------------------------------------
# Functions
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def expression(function, names):
    """Liberty function into a Verilog expression over NAMES."""
    out = []
    last_operand = False
    for match in TOKEN.finditer(function):
        word, symbol = match.groups()
        if word is None and symbol is None:
            continue
        if word is not None or symbol in "(!":
            # Juxtaposed operands mean AND
            if last_operand:
                out.append("&")
        if word is not None:
            if word in ("0", "1"):
                out.append(f"1'b{word}")
            elif word in names:
                out.append(word)
            else:
                raise ValueError(f"unknown name {word} in '{function}'")
            last_operand = True
        elif symbol == "!":
            out.append("~")
            last_operand = False
        elif symbol == "'":
            out[-1] = f"~({out[-1]})"
            last_operand = True
        elif symbol in "*&":
            out.append("&")
            last_operand = False
        elif symbol in "+|":
            out.append("|")
            last_operand = False
        elif symbol == "^":
            out.append("^")
            last_operand = False
        elif symbol == "(":
            out.append("(")
            last_operand = False
        elif symbol == ")":
            out.append(")")
            last_operand = True
        else:
            raise ValueError(f"symbol '{symbol}' in '{function}'")
    return " ".join(out)


def model(name, body):
    pins = []
    for pin, inner in top_groups(body, "pin"):
        direction = attribute(inner, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(inner, "function")))
    if top_groups(body, "bus") or top_groups(body, "latch") or top_groups(body, "statetable"):
        raise ValueError("bus, latch or statetable group")
    states = []
    flops = top_groups(body, "ff")
    for pair, inner in flops:
        state, state_bar = [word.strip() for word in pair.split(",")]
        if attribute(inner, "clear") or attribute(inner, "preset"):
            raise ValueError("ff with clear or preset")
        states.append((state, state_bar, attribute(inner, "clocked_on"), attribute(inner, "next_state")))

    names = {pin for pin, _, _ in pins} | {word for state in states for word in state[:2]}
    lines = ["`celldefine", f"module {name} (" + ", ".join(pin for pin, _, _ in pins) + ");"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")
    for state, state_bar, clocked_on, next_state in states:
        clock = expression(clocked_on, names)
        edge = "negedge" if clock.startswith("~") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('~ ')}) {state} <= {expression(next_state, names)};")
    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError(f"output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function, names)};")
    lines += ["endmodule", "`endcelldefine", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def used_cells(paths):
    """Kit cells of the netlists, and those of them that some instance
    connects."""
    found = set()
    connected = set()
    for path in paths:
        text = Path(path).read_text()
        for cell, ports in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\((\s*\S?)", text, re.M):
            found.add(cell)
            if ports.strip() != ")":
                connected.add(cell)
    return found, connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[])
    args = parser.parse_args()

    found, connected = used_cells(args.netlist)
    wanted = found - set(args.skip)
    if not wanted:
        fail("no kit cells in the netlists")
    cells = read_cells(args.lib, wanted)

    # Fillers and taps have no Liberty view and no connection
    missing = sorted(wanted - set(cells))
    if set(missing) & connected:
        fail(f"not in the Liberty files: {' '.join(sorted(set(missing) & connected))}")

    text = ["// Generated by scripts/liberty_models.py from the kit's Liberty functions.", ""]
    for name in sorted(cells):
        try:
            text.append(model(name, cells[name]))
        except ValueError as error:
            fail(f"{name}: {error}")
    for name in missing:
        text += ["`celldefine", f"module {name} ();", "endmodule", "`endcelldefine", ""]
    Path(args.out).write_text("\n".join(text))
    print(f"liberty_models: {len(cells)} cells and {len(missing)} without pins into {args.out}")


if __name__ == "__main__":
    main()
