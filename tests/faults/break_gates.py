#!/usr/bin/env python3
# ----------------------------------------------------------------------
# break_gates.py    Faulty constraints and stage report for the gates
# ----------------------------------------------------------------------
"""Write a copy of an SDC with one more constraint, on a port that does not
exist, a copy of the session's SDC without the lines that name a port
(whose ends are then unconstrained), a copy of a stage report whose
router_drc row gives the named stage a count of violations and whose
setup_wns row a slack, and a pending list that holds the setup slack to a
better figure than that and the violations to no figure at all."""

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


def stage_cells(line, count):
    return [line[KEY_WIDTH + 1 + COLUMN_WIDTH * column:KEY_WIDTH + COLUMN_WIDTH * (column + 1)].strip()
            for column in range(count)]


def stage_row(key, cells):
    return (f"{key:<{KEY_WIDTH}}" + "".join(f" {cell:<{COLUMN_WIDTH - 1}}" for cell in cells)).rstrip()


def break_stages(source, out, stage, violations, slack):
    with open(source) as text:
        lines = text.read().split("\n")
    header = next((line for line in lines if line.startswith("stage ")), None)
    if header is None or stage not in header.split()[1:]:
        sys.exit(f"break_gates: no column for stage {stage} in {source}")
    index = header.split()[1:].index(stage)
    count = len(header.split()) - 1

    setup = [number for number, line in enumerate(lines) if line.startswith("setup_wns ")]
    if not setup:
        sys.exit(f"break_gates: no setup_wns row in {source}")
    cells = stage_cells(lines[setup[0]], count)
    corner = cells[index].rsplit(" ", 1)[-1]
    if not corner.startswith("("):
        sys.exit(f"break_gates: unparsed setup_wns of {stage}: {cells[index]}")
    cells[index] = f"{slack:.1f} ps {corner}"
    lines[setup[0]] = stage_row("setup_wns", cells)

    rows = [line for line in lines if line.startswith("router_drc ")]
    cells = stage_cells(rows[0], count) if rows else ["-"] * count
    cells[index] = str(violations)
    lines = [line for line in lines if not line.startswith("router_drc ")]
    while lines and lines[-1] == "":
        lines.pop()
    lines.append(stage_row("router_drc", cells))
    with open(out, "w") as copy:
        copy.write("\n".join(lines) + "\n")


def write_pending(out, name, slack):
    with open(out, "w") as rows:
        rows.write(f"flow_setup_{name}  {slack + 10:.1f} ps in the fault run, better than the stage report's\n")
        rows.write(f"flow_drc_{name}  router violations of the fault run, with no count\n")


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
    parser.add_argument("--slack", type=float, required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    break_sdc(args.sdc, os.path.join(args.out, os.path.basename(args.sdc)), args.port)
    drop_port(args.session_sdc, os.path.join(args.out, "session.sdc"), args.drop)
    break_stages(args.stages, os.path.join(args.out, "stages.txt"), args.stage, args.violations, args.slack)
    write_pending(os.path.join(args.out, "pending"), args.name, args.slack)
    print(f"break_gates: port {args.port} in the constraints, {args.drop} unconstrained, "
          f"{args.violations} router violations and {args.slack:.1f} ps of setup slack at {args.stage}, "
          f"pending rows of {args.name}")


if __name__ == "__main__":
    main()
