#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_taps.py    Nets of the base that a metal revision taps
# ----------------------------------------------------------------------

# Reads the routed base's netlist and finds the nets that the difference
# of eco/ro_write (eco/ro_write/difference.v) takes as inputs. Nets at a
# register's pin or behind a port's buffer are found by structure. The
# decodes of the register index are found by an equivalence match: every
# net is simulated on random words at the registers, ports and macro
# outputs, and a net whose words equal the wanted function (or its
# complement) is a match. The sign-off equivalence check of the whole
# revision then proves the choice.

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import read_netlist  # noqa: E402

WORD_BITS = 512
SEED = 20261225

REGISTERS = {
    "write_q": "u_regfile.write_q",
    "error_first_q": "u_regfile.error_first_q",
    "index_q[0]": "u_regfile.index_q[0]",
    "index_q[1]": "u_regfile.index_q[1]",
    "index_q[2]": "u_regfile.index_q[2]",
}

# Register index values (Interface Specification, section 6.2)
ERROR_INDEX = 2
ID_INDEX = 7


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

def read_liberty(paths):
    """Per cell: output pins with their functions, input pins, and
    whether it is sequential."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"out": {}, "in": set(), "seq": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["seq"] = True
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    if match.group(1) == "output":
                        cell["out"].setdefault(pin, None)
                    elif match.group(1) == "input":
                        cell["in"].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and pin in cell["out"]:
                    cell["out"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python lambda over a dict of words."""
    expression = text
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(name)}\b", f"v['{name}']", expression)
    expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    if "'" in expression.replace("v['", "").replace("']", ""):
        raise ValueError(f"postfix negation in {text!r}")
    return eval(f"lambda v, m: ({expression}) & m")


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

class Simulation:
    def __init__(self, netlist, cells):
        self.ports, self.instances = read_netlist(netlist)
        self.cells = cells
        self.mask = (1 << WORD_BITS) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            view = cells.get(master)
            if view is None:
                if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    continue
                sys.exit(f"metal_taps: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if pin in view["out"] or pin.split("[")[0] in view["out"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.words = {}

    def run(self):
        rng = random.Random(SEED)
        for name, direction in sorted(self.ports.items()):
            if direction == "input":
                self.words[name] = rng.getrandbits(WORD_BITS)
        combinational = []
        for name, (master, pins) in sorted(self.instances.items()):
            view = self.cells.get(master)
            if view is None:
                continue
            if master.startswith("TIELO"):
                for pin, net in pins.items():
                    self.words[net] = 0
            elif master.startswith("TIEHI"):
                for pin, net in pins.items():
                    self.words[net] = self.mask
            elif view["seq"] or not all(view["out"].values()):
                for pin, net in pins.items():
                    if net in self.driver and self.driver[net][0] == name:
                        self.words[net] = rng.getrandbits(WORD_BITS)
            else:
                combinational.append(name)

        functions = {}
        for name in combinational:
            master, pins = self.instances[name]
            view = self.cells[master]
            for pin, text in view["out"].items():
                if pin in pins:
                    functions[(master, pin)] = functions.get((master, pin)) or compile_function(text, view["in"])

        pending = combinational
        while pending:
            waiting = []
            for name in pending:
                master, pins = self.instances[name]
                view = self.cells[master]
                inputs = {pin: self.words.get(net) for pin, net in pins.items() if pin in view["in"]}
                if any(value is None for value in inputs.values()):
                    waiting.append(name)
                    continue
                for pin in view["out"]:
                    if pin in pins:
                        self.words[pins[pin]] = functions[(master, pin)](inputs, self.mask)
            if len(waiting) == len(pending):
                sys.exit(f"metal_taps: {len(waiting)} cells wait on undriven nets or a loop, "
                         f"such as {waiting[0]}")
            pending = waiting

    def register(self, prefix):
        found = [name for name in self.instances if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"metal_taps: {len(found)} registers named {prefix}")
        return found[0]

    def pin_net(self, inst, pin):
        net = self.instances[inst][1].get(pin)
        if net is None:
            sys.exit(f"metal_taps: {inst} has nothing on {pin}")
        return net


# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

def port_buffer(sim, port):
    """The net behind an input port's buffer, or the port's net."""
    loads = sim.loads.get(port, [])
    if len(loads) == 1:
        inst, pin = loads[0]
        master = sim.instances[inst][0]
        if master.startswith("BUF"):
            return sim.pin_net(inst, "Y")
    if loads:
        sys.exit(f"metal_taps: port {port} drives {len(loads)} pins, not one buffer")
    return port


def ahead_of_buffers(sim, net):
    """The net ahead of the buffers that drive NET (hold pads among them),
    which carries the same function earlier."""
    for _ in range(20):
        driver = sim.driver.get(net)
        if driver is None or not sim.instances[driver[0]][0].startswith("BUF"):
            return net
        net = sim.pin_net(driver[0], "A")
    sys.exit(f"metal_taps: more than 20 buffers ahead of {net}")


def output_driver(sim, port):
    """The buffer that drives an output port, and the net on its input."""
    driver = sim.driver.get(port)
    if driver is None:
        sys.exit(f"metal_taps: output {port} is not driven")
    inst, pin = driver
    if not sim.instances[inst][0].startswith("BUF"):
        sys.exit(f"metal_taps: output {port} is driven by {inst}, not a buffer")
    return inst, sim.pin_net(inst, "A")


def matches(sim, word, exclude):
    """Nets whose words equal WORD, then those equal to its complement."""
    same, inverse = [], []
    for net, value in sim.words.items():
        if net in exclude or net in sim.ports:
            continue
        if value == word:
            same.append(net)
        elif value == word ^ sim.mask:
            inverse.append(net)
    key = lambda net: (len(sim.loads.get(net, [])), net)
    return sorted(same, key=key), sorted(inverse, key=key)


def main():
    parser = argparse.ArgumentParser(description="Nets of the base that the metal revision taps")
    parser.add_argument("--netlist", required=True, help="the base's final netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, every cell and macro")
    parser.add_argument("--tcl", required=True, help="taps for the ECO stage")
    parser.add_argument("--defines", required=True, help="defines for the difference")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sim = Simulation(args.netlist, read_liberty(args.lib))
    sim.run()
    mask = sim.mask
    lines = []
    taps = {}

    # By structure
    registers = {key: sim.register(name) for key, name in REGISTERS.items()}
    taps["write_mapped"] = ahead_of_buffers(sim, sim.pin_net(registers["write_q"], "D"))
    taps["error_first_in"] = sim.pin_net(registers["error_first_q"], "D")
    taps["error_first_flop"] = registers["error_first_q"]
    for port in ("haddr[2]", "haddr[4]", "hresetn"):
        taps[port] = port_buffer(sim, port)
    if sim.loads.get("hwdata[2]"):
        sys.exit("metal_taps: hwdata[2] is read in the base")
    taps["hwdata[2]"] = "hwdata[2]"
    for bit in range(3):
        buffer, net = output_driver(sim, f"hrdata[{bit}]")
        taps[f"hrdata_buffer[{bit}]"] = buffer
        taps[f"hrdata_old[{bit}]"] = net
    taps["write_q_qn"] = sim.pin_net(registers["write_q"], "QN")
    for bit in range(3):
        taps[f"index_qn[{bit}]"] = sim.pin_net(registers[f"index_q[{bit}]"], "QN")
    for key, value in taps.items():
        lines.append(f"structure  {key:22s} {value}")

    # The mapped write must be low whenever hresetn is, as write_q's input
    reset = sim.words["hresetn"]
    if sim.words[taps["write_mapped"]] & (reset ^ mask):
        sys.exit(f"metal_taps: {taps['write_mapped']} can be high while hresetn is low")
    if sim.words[taps["write_mapped"]] != sim.words[sim.pin_net(registers["write_q"], "D")]:
        sys.exit(f"metal_taps: {taps['write_mapped']} differs from write_q's input")

    # By equivalence
    index = [sim.words[taps[f"index_qn[{bit}]"]] ^ mask for bit in range(3)]
    write_q = sim.words[taps["write_q_qn"]] ^ mask

    def decode(value):
        word = mask
        for bit in range(3):
            word &= index[bit] if value >> bit & 1 else index[bit] ^ mask
        return word

    wanted = {
        "read_error": decode(ERROR_INDEX),
        "read_id": decode(ID_INDEX),
        "write_error": write_q & decode(ERROR_INDEX),
    }
    defines = []
    exclude = set(taps.values())
    for key, word in wanted.items():
        if word in (0, mask):
            sys.exit(f"metal_taps: the words of {key} are constant; the simulation is too short")
        same, inverse = matches(sim, word, exclude)
        if same:
            taps[key] = same[0]
            defines.append(f"`define TAP_{key.upper()}")
            lines.append(f"equivalent {key:22s} {same[0]} (of {len(same)} equal nets)")
        elif inverse:
            taps[key + "_n"] = inverse[0]
            defines.append(f"`define TAP_{key.upper()}_N")
            lines.append(f"equivalent {key + '_n':22s} {inverse[0]} (of {len(inverse)} complementary nets)")
        else:
            lines.append(f"equivalent {key:22s} none: the difference builds it from the index")

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/metal_taps.py from the base's final netlist\n")
        out.write("set metal_taps [dict create]\n")
        for key, value in taps.items():
            out.write(f"dict set metal_taps {{{key}}} {{{value}}}\n")
    with open(args.defines, "w") as out:
        out.write("// Generated by scripts/metal_taps.py from the base's final netlist\n")
        out.write("\n".join(defines) + ("\n" if defines else ""))
    with open(args.report, "w") as out:
        out.write(f"{len(sim.words)} nets simulated on {WORD_BITS} random bits\n")
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
