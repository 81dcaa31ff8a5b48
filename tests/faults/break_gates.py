#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_gates.py    Faulty constraints and stage report for the gates
# ----------------------------------------------------------------------
"""Write a copy of an SDC with one more constraint, on a port that does not
exist, a copy of the session's SDC without the lines that name a port
(whose ends are then unconstrained), and a copy of a stage report whose
router_drc row gives the named stage a count of violations."""

import argparse
import os
import sys

KEY_WIDTH = 16
COLUMN_WIDTH = 23


def break_sdc(source, out, port):
    with open(source) as text:
        lines = text.read()
    lines += f"\nset_input_delay -clock clk -max 100 [get_ports {port}]\n"
    with open(out, "w") as copy:
        copy.write(lines)


def drop_port(source, out, port):
    with open(source) as text:
        lines = text.read().split("\n")
    kept = [line for line in lines if port not in line]
    if len(kept) == len(lines):
        sys.exit(f"break_gates: no line of {source} names {port}")
    with open(out, "w") as copy:
        copy.write("\n".join(kept))


def break_stages(source, out, stage, violations):
    with open(source) as text:
        lines = text.read().split("\n")
    header = next((line for line in lines if line.startswith("stage ")), None)
    if header is None or stage not in header.split()[1:]:
        sys.exit(f"break_gates: no column for stage {stage} in {source}")
    index = header.split()[1:].index(stage)
    count = len(header.split()) - 1

    rows = [line for line in lines if line.startswith("router_drc ")]
    if rows:
        cells = [rows[0][KEY_WIDTH + 1 + COLUMN_WIDTH * column:KEY_WIDTH + COLUMN_WIDTH * (column + 1)].strip()
                 for column in range(count)]
    else:
        cells = ["-"] * count
    cells[index] = str(violations)
    row = f"{'router_drc':<{KEY_WIDTH}}" + "".join(f" {cell:<{COLUMN_WIDTH - 1}}" for cell in cells)

    lines = [line for line in lines if not line.startswith("router_drc ")]
    while lines and lines[-1] == "":
        lines.pop()
    lines.append(row.rstrip())
    with open(out, "w") as copy:
        copy.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--violations", type=int, required=True)
    parser.add_argument("--session-sdc", required=True)
    parser.add_argument("--drop", required=True)
    args = parser.parse_args()

    break_sdc(args.sdc, os.path.join(args.out, os.path.basename(args.sdc)), args.port)
    drop_port(args.session_sdc, os.path.join(args.out, "session.sdc"), args.drop)
    break_stages(args.stages, os.path.join(args.out, "stages.txt"), args.stage, args.violations)
    print(f"break_gates: port {args.port} in the constraints, {args.drop} unconstrained, "
          f"{args.violations} router violations at {args.stage}")


if __name__ == "__main__":
    main()
