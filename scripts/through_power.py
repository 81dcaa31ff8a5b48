#!/usr/bin/env python3
# ----------------------------------------------------------------------
# through_power.py    Power of the partition's through bits
# ----------------------------------------------------------------------
"""Power of the through bits' port buffers of a partition, from sign-off's
per-instance report and the partition's pin table, and the tile's figure
with the through slots counted by instance.

    through_power.py INSTANCES.tsv PINS.tsv PART_MW TILE_MW

The partition that sign-off measures (u_part_w0) passes three code and
three sum slots; the tile's partitions pass 3, 2, 1 and 0 a side, twelve
slot pairs in all against the 24 that eight copies of u_part_w0 count.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    instances, pins_file, part_mw, tile_mw = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

    power = {}
    with open(instances) as file:
        file.readline()
        for line in file:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[5]) * 1e3

    drivers = {}
    loads = collections.defaultdict(list)
    with open(pins_file) as file:
        file.readline()
        for line in file:
            inst, master, pin, direction, net = line.rstrip("\n").split("\t")
            inst = inst.replace("\\", "")
            if inst == "PORT":
                if direction == "INPUT":
                    drivers[net] = ("PORT", pin)
                else:
                    loads[net].append(("PORT", pin))
            elif direction == "OUTPUT":
                drivers[net] = (inst, master)
            else:
                loads[net].append((inst, pin))
    outputs = {inst: net for net, (inst, _) in drivers.items()}

    # A through bit: input port, buffer, buffer, output port
    bits = 0
    total = 0.0
    for net, (owner, port) in drivers.items():
        if owner != "PORT" or not re.match(r"(code_in\[(5[89]|[6-9]\d|\d{3})\]|psum_in\[)", port):
            continue
        first = [inst for inst, _ in loads[net]]
        if len(first) != 1:
            continue
        second = [inst for inst, _ in loads.get(outputs.get(first[0], ""), [])]
        if len(second) != 1 or second[0] == "PORT":
            continue
        ends = loads.get(outputs.get(second[0], ""), [])
        if len(ends) != 1 or ends[0][0] != "PORT":
            continue
        bits += 1
        total += power.get(first[0], 0.0) + power.get(second[0], 0.0)
    if bits != 3 * 58 + 3 * 84:
        sys.exit(f"through_power: {bits} through bits found, not {3 * 58 + 3 * 84}")

    pair = total / 3
    print(f"through bits        {bits}, {total:.3f} mW in their port buffers and wires")
    print(f"slot pair           {pair:.3f} mW (one code and one sum slot)")
    print(f"partition           {part_mw:.3f} mW as sign-off measures u_part_w0 (3 pairs)")
    print(f"tile, sign-off      {tile_mw:.3f} mW (8 x 3 = 24 pairs)")
    print(f"tile, by instance   {tile_mw - 12 * pair:.3f} mW (12 pairs)")


if __name__ == "__main__":
    main()
