# Functional ECO plan from two synthesized netlists

import argparse
import gzip
import hashlib
import random
import re
import sys

GENERATED = re.compile(r"^_\d+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
WIDTH = 1024
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco cones: FAIL, {message}")
    sys.exit(1)


def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_functions(paths):
    """Output pins of every cell, and the functions of combinational ones: master -> {pin: Python
    expression, or None}"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            fail(f"cannot read {path} ({error})")
        chunks = re.split(r"\bcell\s*\(", text)[1:]
        for chunk in chunks:
            cell = re.match(r"\s*\"?(\w+)\"?\s*\)", chunk)
            if not cell:
                fail(f"unreadable cell group in {path}")
            cell, body = cell.group(1), chunk
            outputs = functions.setdefault(cell, {})
            for kind, pin, attributes in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body, re.S):
                if not re.search(r"\bdirection\s*:\s*\"?output", attributes):
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", attributes)
                expression = None
                if function and kind == "pin":
                    expression = function.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                outputs[pin] = expression
    if not functions:
        fail("no cell functions in the libraries")
    return functions


def read_netlist(path, top, allow_assign=False):
    """Cells of the top module: name -> (master, {pin: net}), and its ports"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", body):
        for name in names.split(","):
            if width:
                high, low = (int(bound) for bound in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{strip(name)}[{bit}]"] = direction
            else:
                ports[strip(name)] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # Split a concatenation on a bus pin into its bits, most significant first
                bits = [strip(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = strip(net)
        cells[strip(name)] = (master, pins)
    if not allow_assign and re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this plan does not follow")
    if not cells:
        fail(f"no cells in module {top} of {path}")
    return cells, ports


def is_leaf(name, master):
    """A cone stops at registers, macros, clock gates and every cell that the RTL names"""
    return bool(SEQUENTIAL.match(master)) or not GENERATED.match(name)


def leaf_value(label):
    """The same random pattern for a leaf in both netlists"""
    seed = int(hashlib.sha1(label.encode()).hexdigest(), 16)
    return random.Random(seed).getrandbits(WIDTH)


class Netlist:
    def __init__(self, cells, ports, functions):
        self.cells = cells
        self.ports = ports
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in cells.items():
            if master not in functions:
                fail(f"no Liberty cell {master} for {name}")
            outputs = functions[master]
            for pin, net in pins.items():
                if pin in outputs or re.sub(r"\[\d+\]$", "", pin) in outputs:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def value(self, net):
        """Random-pattern signature of the function that drives a net"""
        if net in self.memo:
            if self.memo[net] is None:
                fail(f"combinational loop through {net}")
            return self.memo[net]
        self.memo[net] = None
        if net == "1'b0":
            result = 0
        elif net == "1'b1":
            result = MASK
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if is_leaf(name, master):
                result = leaf_value(f"{name}/{pin}")
            else:
                expression = self.functions[master][pin]
                if expression is None:
                    fail(f"{master}/{pin} has no function")
                inputs = {input_pin: self.value(input_net) for input_pin, input_net in pins.items()
                          if input_pin not in self.functions[master]}
                try:
                    result = eval(expression, {"__builtins__": {}}, inputs) & MASK
                except (NameError, SyntaxError) as error:
                    fail(f"cannot evaluate {master}/{pin} = {expression} ({error})")
        elif self.ports.get(net) == "input":
            result = leaf_value(f"port {net}")
        else:
            fail(f"net {net} has no driver")
        self.memo[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from the old and new synthesized netlists")
    parser.add_argument("-top", required=True)
    parser.add_argument("-old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("-new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("-routed", required=True, help="netlist of the routed database")
    parser.add_argument("-libs", required=True, nargs="+", help="Liberty files with the cells' functions")
    parser.add_argument("-prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("-out", required=True, help="Tcl plan for the ECO stage")
    options = parser.parse_args()

    functions = read_functions(options.libs)
    old_cells, old_ports = read_netlist(options.old, options.top)
    new_cells, new_ports = read_netlist(options.new, options.top)
    routed_cells, _ = read_netlist(options.routed, options.top, allow_assign=True)
    if old_ports != new_ports:
        fail("the patched RTL changes the ports")

    # Leaves must exist under the same name in both netlists and in the database
    leaves = sorted(name for name, (master, _) in new_cells.items() if is_leaf(name, master))
    for name in leaves:
        if name not in old_cells or name not in routed_cells:
            fail(f"{name} of the patched netlist is missing from the released netlist or the database")
    old = Netlist(old_cells, old_ports, functions)
    new = Netlist(new_cells, new_ports, functions)

    # Endpoints: leaf input pins whose function changed; an output port must not change
    endpoints = []
    for name in leaves:
        master, pins = new_cells[name]
        old_pins = old_cells[name][1]
        for pin in sorted(pins):
            if new.driver.get(pins[pin]) == (name, pin) or pin == "CLK":
                continue
            if pin not in old_pins:
                fail(f"{name}/{pin} is new in the patched netlist")
            if old.value(old_pins[pin]) != new.value(pins[pin]):
                endpoints.append((name, pin, pins[pin]))
    for port, direction in sorted(new_ports.items()):
        if direction == "output" and old.value(port) != new.value(port):
            fail(f"output port {port} changes; this plan rewires only cell pins")
    if not endpoints:
        fail("no register or macro input changes between the netlists")

    # Old nets by function, where the database still holds their driver
    reusable = {}
    for net, (name, pin) in sorted(old.driver.items()):
        if name in routed_cells:
            reusable.setdefault(old.value(net), (name, pin))

    # Copy each new net's driver that has no equal in the database, down to reusable nets
    created = {}
    order = []

    def reference(net):
        signature = new.value(net)
        if signature == 0 and net == "1'b0" or signature == MASK and net == "1'b1":
            return f"const {net[-1]}"
        if signature in reusable:
            name, pin = reusable[signature]
            return f"pin {{{name}}} {pin}"
        if net in new.ports:
            fail(f"input port {net} has no equal net in the database")
        if net not in created:
            name, pin = new.driver[net]
            master, pins = new_cells[name]
            created[net] = f"{options.prefix}net_{len(created)}"
            inputs = {input_pin: reference(pins[input_pin]) for input_pin in sorted(pins)
                      if input_pin not in functions[master]}
            order.append((f"{options.prefix}cell_{len(order)}", master, pin, created[net], inputs))
        return f"net {created[net]}"

    connects = [(name, pin, reference(net)) for name, pin, net in endpoints]

    # Write the plan
    lines = [f"# ECO plan, written by scripts/eco_cones.py from {options.old} and {options.new}"]
    for cell, master, output, net, inputs in order:
        connections = " ".join(f"{pin} {{{ref}}}" for pin, ref in inputs.items())
        lines.append(f"eco_cell {cell} {master} {output} {net} {{{connections}}}")
    for name, pin, ref in connects:
        lines.append(f"eco_connect {{{name}}} {pin} {{{ref}}}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(endpoints)} pins change function, {len(order)} cells to add, plan {options.out}")
    for name, pin, _ in endpoints:
        print(f"eco cones: changed {name}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
