#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

from patch import Netlist, escaped, plain

GATE_PINS = ("CLK", "ENA", "SE")
MAX_INPUTS = 22


def fail(message):
    sys.exit(f"fold_gate_copies.py: {message}")


# LIBRARY
# Each combinational output pin's function, as Liberty writes it with !, *,
# + and parentheses. A function of a cell's inner state (a flop's IQN) is
# left out, so flops, clock gates and macros end a cone.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        inputs = {}
        found = {}
        with opener(path, "rt") as text:
            cell = None
            pin = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?input", line):
                    inputs.setdefault(cell, set()).add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    found.setdefault(cell, {})[pin] = match.group(1)
        for cell, pins in found.items():
            for pin, expression in pins.items():
                names = set(re.findall(r"[A-Za-z_]\w*", expression))
                if names <= inputs.get(cell, set()):
                    functions.setdefault(cell, {})[pin] = parse(expression)
    return functions


def parse(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+&|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def product():
        factors = [xor()]
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            factors.append(xor())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def xor():
        left = unary()
        while peek() == "^":
            take()
            left = ("xor", [left, unary()])
        return left

    def unary():
        token = take()
        if token == "!":
            return ("not", [unary()])
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise ValueError(expression)
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = sum_of()
    if position != len(tokens):
        raise ValueError(expression)
    return tree


def evaluate(tree, values, mask):
    kind, body = tree
    if kind == "pin":
        return values[body]
    if kind == "const":
        return mask if body else 0
    parts = [evaluate(part, values, mask) for part in body]
    if kind == "not":
        return mask ^ parts[0]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


# CONES
class Logic:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, connection in pins.items():
                if pin in functions.get(master, {}):
                    self.driver[plain(connection)] = (name, master, pin)

    def inputs(self, net):
        name, master, pin = self.driver[net]
        pins = self.netlist.instances[name][1]
        return {input_pin: plain(pins[input_pin]) for input_pin in pins if input_pin not in self.functions[master]}

    def cone(self, net):
        """Nets of the combinational cone of net, down to nets that no function drives."""
        inner = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in inner or current not in self.driver:
                continue
            inner.add(current)
            stack.extend(self.inputs(current).values())
        return inner

    def buffered(self, net):
        """The net behind any chain of buffers."""
        while net in self.driver and self.netlist.instances[self.driver[net][0]][0].startswith("BUF"):
            net = self.inputs(net)["A"]
        return net

    def same(self, first, second):
        """Whether two nets carry one function, proved over every value of the
        nets where their cones meet or end."""
        first = self.buffered(first)
        second = self.buffered(second)
        if first == second:
            return True
        first_cone = self.cone(first)
        second_cone = self.cone(second)
        shared = (first_cone & second_cone) - {first, second}
        cuts = set()
        for cone, root in ((first_cone, first), (second_cone, second)):
            for net in cone - shared:
                for source in self.inputs(net).values():
                    if source in shared or source not in cone:
                        cuts.add(source)
            if root not in cone:
                cuts.add(root)
        cuts = sorted(cuts)
        if len(cuts) > MAX_INPUTS:
            fail(f"{first} and {second} meet {len(cuts)} inputs, more than {MAX_INPUTS} to try in full")
        size = 1 << len(cuts)
        mask = (1 << size) - 1
        values = {}
        for index, net in enumerate(cuts):
            period = 1 << index
            pattern = ((1 << period) - 1) << period
            word = 0
            for offset in range(0, size, 2 * period):
                word |= pattern << offset
            values[net] = word

        def value(net):
            if net not in values:
                name, master, pin = self.driver[net]
                pins = {input_pin: value(source) for input_pin, source in self.inputs(net).items()}
                values[net] = evaluate(self.functions[master][pin], pins, mask)
            return values[net]

        sys.setrecursionlimit(100000)
        return value(first) == value(second)


def mangled(name):
    return re.sub(r"[^A-Za-z0-9]", "_", name)


def main():
    parser = argparse.ArgumentParser(
        description="Fold the tree builder's clock gate copies back into the gates that they copy")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the netlist's cells")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    logic = Logic(netlist, read_functions(options.lib))
    gates = {mangled(name): name for name, (master, _) in netlist.instances.items()
             if master.startswith("ICG") and not name.startswith("clone_")}

    # PAIRS
    # A copy is clone_N_<gate> with the gate's name mangled. Its clock and
    # test enable must be the gate's, buffers aside, and its enable must
    # compute the same function as the gate's, which is proved in full.
    moves = {}
    dropped = []
    errors = []
    proved = 0
    for name, (master, pins) in netlist.instances.items():
        match = re.match(r"clone_\d+_(.+)$", name)
        if not match or not master.startswith("ICG"):
            continue
        gate = gates.get(match.group(1))
        if gate is None:
            errors.append(f"{name}: no gate {match.group(1)}")
            continue
        gate_pins = netlist.instances[gate][1]
        for pin in ("CLK", "SE"):
            if logic.buffered(plain(pins[pin])) != logic.buffered(plain(gate_pins[pin])):
                errors.append(f"{name}: {pin} is not the {pin} of {gate}")
        enable = logic.buffered(plain(pins["ENA"]))
        if enable != logic.buffered(plain(gate_pins["ENA"])):
            if not logic.same(enable, plain(gate_pins["ENA"])):
                errors.append(f"{name}: its enable differs from that of {gate}")
            proved += 1
        moves[plain(pins["GCLK"])] = plain(gate_pins["GCLK"])
        dropped.append(name)
    if errors:
        fail("\n  " + "\n  ".join(errors))

    # REWRITE
    # Loads of each copy's output go to the gate's, and the copies leave.
    pieces = []
    cursor = 0
    moved = 0
    dropped_set = set(dropped)
    for name in sorted(netlist.instances, key=lambda instance: netlist.spans[instance][0]):
        master, pins = netlist.instances[name]
        if name not in dropped_set and not any(plain(connection) in moves for connection in pins.values()):
            continue
        start, end = netlist.spans[name]
        pieces.append(netlist.text[cursor:start])
        cursor = end
        if name in dropped_set:
            continue
        connections = []
        for pin, connection in pins.items():
            if plain(connection) in moves:
                connection = escaped(moves[plain(connection)])
                moved += 1
            connections.append(f".{pin}({connection})")
        pieces.append(f" {master} {escaped(name)} (" + ",\n    ".join(connections) + ");\n")
    pieces.append(netlist.text[cursor:])
    text = "".join(pieces)
    declared = re.compile(r"^\s*wire\s+(\S+)\s*;\n", re.M)
    text = declared.sub(lambda match: "" if plain(match.group(1)) in moves else match.group(0), text)
    with open(options.output, "w") as out:
        out.write(text)
    print(f"fold_gate_copies: {len(dropped)} copies folded into {len(set(moves.values()))} gates, "
          f"{proved} enables proved equal to their gate's, {moved} clock pins moved")


if __name__ == "__main__":
    main()
