#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py    Fan-in cones of the endpoints that a patch changes
# ----------------------------------------------------------------------

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE_VALUES = {"TIELO": "0", "TIEHI": "1"}
KIT_CELL   = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------

FUNCTIONS = {}
MASK = (1 << 256) - 1


def output_pins(lib_files):
    """Output pin names of every cell in the Liberty files, and the
    functions of the combinational outputs in FUNCTIONS."""
    outputs = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if cell and pin and match:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    FUNCTIONS[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return outputs


# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports with their directions, and instances with master and pins."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"eco_cones: {path} has assign statements, which this reader does not follow")
    instances = {}
    cell = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for match in cell.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            net = pin.group(2).strip()
            if net.startswith("{"):
                bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin.group(1)] = unescape(net)
        instances[unescape(name)] = (master, connections)
    return ports, instances


class Design:
    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.index()

    def index(self):
        self.cached = {}
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def rename(self, names):
        """Gives instances the names that the frozen netlist uses."""
        self.instances = {names.get(name, name): value for name, value in self.instances.items()}
        self.index()

    def is_output(self, master, pin):
        if master in self.outputs:
            return pin in self.outputs[master] or pin.split("[")[0] in self.outputs[master]
        sys.exit(f"eco_cones: no Liberty view of {master}")

    def combinational(self, name):
        master = self.instances[name][0]
        if not KIT_CELL.search(master) or not self.outputs.get(master):
            return False
        if SEQUENTIAL.match(master) or master.split("x")[0] in TIE_VALUES:
            return False
        return True

    def leaf(self, net):
        """What drives a net from outside every cone: a register, a macro,
        a port or a constant."""
        if re.fullmatch(r"1'b[01]", net):
            return f"const:{net[-1]}"
        source = self.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: net {net} has no driver")
        if source[0] == "port":
            return f"port:{source[1]}"
        master = self.instances[source[0]][0]
        prefix = master.split("x")[0]
        if prefix in TIE_VALUES:
            return f"const:{TIE_VALUES[prefix]}"
        return f"pin:{source[0]}:{source[1]}"

    def cone(self, net):
        """Combinational cells in the fan-in of a net, and the leaves."""
        cells = set()
        leaves = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source and source[0] != "port" and self.combinational(source[0]):
                cells.add(source[0])
                master, pins = self.instances[source[0]]
                for pin, input_net in pins.items():
                    if not self.is_output(master, pin):
                        pending.append(input_net)
            else:
                leaves.add(self.leaf(current))
        return cells, leaves

    def signature(self, net):
        """Values of a net for 256 patterns of its cone's leaves, each leaf
        drawn from a hash of its name, so that both netlists see the same
        patterns."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if not (source and source[0] != "port" and self.combinational(source[0])):
                leaf = self.leaf(current)
                if leaf.startswith("const:"):
                    self.values[current] = MASK if leaf.endswith("1") else 0
                else:
                    self.values[current] = int.from_bytes(hashlib.sha256(leaf.encode()).digest(), "big")
                stack.pop()
                continue
            master, pins = self.instances[source[0]]
            inputs = {p: n for p, n in pins.items() if not self.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 100000:
                    sys.exit(f"eco_cones: a combinational loop through {current}")
                continue
            function = FUNCTIONS.get((master, source[1]))
            if function is None:
                sys.exit(f"eco_cones: no function of {master}/{source[1]}")
            values = {p: self.values[n] for p, n in inputs.items()}
            values["MASK"] = MASK
            self.values[current] = eval(function, {}, values) & MASK
            stack.pop()
        return self.values[net]

    def leaves(self, net):
        """Leaves of a net's cone, kept for every net on the way."""
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.cached:
                continue
            source = self.driver.get(current)
            if not (source and source[0] != "port" and self.combinational(source[0])):
                self.cached[current] = frozenset([self.leaf(current)])
                continue
            master, pins = self.instances[source[0]]
            inputs = [n for p, n in pins.items() if not self.is_output(master, p)]
            if expanded:
                self.cached[current] = frozenset().union(*(self.cached[n] for n in inputs))
                on_path.discard(current)
                continue
            if current in on_path:
                sys.exit(f"eco_cones: a combinational loop through {current}")
            on_path.add(current)
            stack.append((current, True))
            stack.extend((n, False) for n in inputs if n not in self.cached)
        return self.cached[net]

    def endpoints(self):
        """Data pins of registers and clock gates, and output ports."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if master in self.outputs and SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if not self.is_output(master, pin) and pin not in ("CLK",):
                        found[f"{name}/{pin}"] = net
        for name, direction in self.ports.items():
            if direction == "output":
                found[name] = name
        return found


# ----------------------------------------------------------------------
# Changed endpoints and their cones
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-twin", action="append", default=[], help="PLAIN=SCAN register masters")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = output_pins(args.lib)
    old = Design(args.old, outputs)
    new = Design(args.new, outputs)
    twins = dict(item.split("=") for item in args.scan_twin)

    # A register whose inferred type changes gets a new suffix after its
    # name's '$'. It is the same register of the layout, so it takes its
    # frozen name.
    renamed = {}
    new_only = set(new.instances) - set(old.instances)
    for name in sorted(set(old.instances) - set(new.instances)):
        master = old.instances[name][0]
        if "$" not in name or not SEQUENTIAL.match(master):
            continue
        matches = [other for other in new_only
                   if other.split("$")[0] == name.split("$")[0] and new.instances[other][0] == master]
        if len(matches) == 1:
            renamed[matches[0]] = name
    if renamed:
        new.rename(renamed)

    # An endpoint changes when it is new, when the leaves of its cone
    # differ from those of the frozen netlist, or when the same leaves give
    # another function. Synthesis may rebuild an unchanged cone from other
    # cells, so cones are compared by value and never by structure.
    old_endpoints = old.endpoints()
    changed = []
    for endpoint, net in sorted(new.endpoints().items()):
        if endpoint not in old_endpoints:
            changed.append((endpoint, net, *new.cone(net), "new"))
        elif new.leaves(net) != old.leaves(old_endpoints[endpoint]):
            changed.append((endpoint, net, *new.cone(net), "leaves differ"))
        elif new.signature(net) != old.signature(old_endpoints[endpoint]):
            changed.append((endpoint, net, *new.cone(net), "function differs"))
    removed = sorted(set(old_endpoints) - set(new.endpoints()))
    if removed:
        sys.exit(f"eco_cones: endpoints removed by the patch, not handled: {removed[:5]}")

    new_registers = sorted({endpoint.split("/")[0] for endpoint, *_ , why in changed
                            if why == "new" and "/" in endpoint})
    rewired = [endpoint for endpoint, *_ , why in changed
               if "/" in endpoint and endpoint.split("/")[0] not in new_registers]
    cells = set()
    for _, _, cone_cells, _, _ in changed:
        cells |= cone_cells

    # Nets inside the ECO are driven by its own cells and registers
    inside = set()
    for name in cells | set(new_registers):
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if new.is_output(master, pin):
                inside.add(net)

    def token(net):
        if net in inside:
            return f"net:{args.prefix}{re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_')}"
        return new.leaf(net)

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_cones.py from\n")
        tcl.write(f"#   {args.old}\n#   {args.new}\n\n")
        tcl.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {{{token(net)}}}" for pin, net in sorted(pins.items()))
            tcl.write(f"  {{{{{args.prefix}{name}}} {master} {{{connections}}}}}\n")
        tcl.write("}\n\n")
        tcl.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = new.instances[name]
            if master not in twins:
                sys.exit(f"eco_cones: register {name} ({master}) has no scan twin")
            clock = pins["CLK"]
            peers = sorted(other for other, (other_master, other_pins) in new.instances.items()
                           if other not in new_registers and other_pins.get("CLK") == clock
                           and SEQUENTIAL.match(other_master) and not other_master.startswith("ICG"))
            if not peers:
                sys.exit(f"eco_cones: no register shares the clock of {name}")
            connections = " ".join(f"{pin} {{{token(net)}}}" for pin, net in sorted(pins.items()) if pin != "CLK")
            tcl.write(f"  {{{{{name}}} {twins[master]} {{{connections}}} {{{' '.join('{' + p + '}' for p in peers)}}}}}\n")
        tcl.write("}\n\n")
        tcl.write("set eco_outputs {\n")
        for endpoint, net, _, _, why in changed:
            if "/" not in endpoint:
                tcl.write(f"  {{{endpoint} {{{token(net)}}}}}\n")
        tcl.write("}\n\n")
        tcl.write("set eco_inputs {\n")
        for endpoint, net, _, _, why in changed:
            if endpoint in rewired:
                register, pin = endpoint.split("/")
                tcl.write(f"  {{{{{register}}} {pin} {{{token(net)}}}}}\n")
        tcl.write("}\n")

    # Cells of the frozen netlist that only the changed endpoints read
    old_only = set()
    for endpoint, _, _, _, why in changed:
        if why == "new":
            continue
        sink_end = tuple(endpoint.split("/")) if "/" in endpoint else ("port", endpoint)
        old_cells = old.cone(old_endpoints[endpoint])[0]
        grown = True
        while grown:
            grown = False
            for name in old_cells - old_only:
                master, pins = old.instances[name]
                sinks = [sink for pin, net in pins.items() if old.is_output(master, pin) for sink in old.loads[net]]
                if all(sink[0] in old_only or sink == sink_end for sink in sinks):
                    old_only.add(name)
                    grown = True

    # Nets that the ECO gives new pins or makes: its own, the leaves that
    # it reads (a port also gets its buffer's net), the clock leaf, scan
    # enable and chain link of each register, and the inputs of the cells
    # that it removes
    leaf_nets = set()
    for name in cells | set(new_registers):
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin != "CLK" and not new.is_output(master, pin) and net not in inside:
                leaf_nets.add(net)
    ports_read = sum(1 for net in leaf_nets if new.leaf(net).startswith("port:") and not old.loads.get(net))
    removed_inputs = sum(sum(1 for pin in old.instances[name][1] if not old.is_output(old.instances[name][0], pin))
                         for name in old_only)
    nets_estimate = len(inside) + len(leaf_nets) + ports_read + 3 * len(new_registers) + removed_inputs

    with open(args.report, "w") as report:
        report.write(f"endpoints changed {len(changed)}\n")
        for endpoint, net, cone_cells, leaves, why in changed:
            report.write(f"  {endpoint:50s} {why:14s} {len(cone_cells):5d} cells {len(leaves):4d} leaves\n")
        report.write(f"registers added   {len(new_registers)}\n")
        report.write(f"registers rewired {len(rewired)}\n")
        for new_name, name in sorted(renamed.items()):
            report.write(f"  {name} keeps its place as {new_name}\n")
        report.write(f"cells added       {len(cells)}\n")
        report.write(f"port buffers      {ports_read} (ports that only the patch reads)\n")
        report.write(f"cells only read by changed outputs {len(old_only)}\n")
        report.write(f"nets estimate     {nets_estimate} ({len(inside)} new, {len(leaf_nets)} leaves, "
                     f"{ports_read} port, {3 * len(new_registers)} clock, enable and chain, "
                     f"{removed_inputs} inputs of removed cells)\n")
        by_master = defaultdict(int)
        for name in cells:
            by_master[new.instances[name][0]] += 1
        for master, count in sorted(by_master.items(), key=lambda item: -item[1]):
            report.write(f"  {master:28s} {count:5d}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
