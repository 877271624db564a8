#!/usr/bin/env python3
import argparse
import re
import sys

SPARE_KINDS = {
    "INVx2_ASAP7_75t_L": "inv",
    "NAND2xp5_ASAP7_75t_L": "nand2",
    "NOR2xp33_ASAP7_75t_L": "nor2",
    "AO22x1_ASAP7_75t_L": "ao22",
    "AOI22xp5_ASAP7_75t_L": "aoi22",
    "OAI22xp5_ASAP7_75t_L": "oai22",
    "XOR2xp5_ASAP7_75t_L": "xor2",
    "BUFx4_ASAP7_75t_L": "buf",
    "DFFHQNx1_ASAP7_75t_L": "dff",
}
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "SN", "CON", "GCLK"}
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)(\d)$")

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(" + IDENTIFIER + r")\s*\(([^;]*?)\);[ \t]*\n", re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    sys.exit(f"patch.py: {message}")


def plain(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [plain(part) for part in connection.strip("{}").split(",")]
    return [plain(connection)] if connection else []


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.instances = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = plain(name)
            pins = {pin: connection for pin, connection in PIN.findall(body)}
            self.instances[name] = (master, pins)
            self.spans[name] = match.span()
        self.wires = {plain(name) for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(" + IDENTIFIER + r")\s*;",
                                                         self.text, re.M)}
        self.ports = {plain(name) for name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?("
                                                         + IDENTIFIER + r")\s*;", self.text, re.M)}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, connection in pins.items():
                for net in bits(connection):
                    self.loads.setdefault(net, []).append((name, pin))

    def net_of(self, instance, pin):
        if instance not in self.instances:
            fail(f"{self.path}: no instance {instance}")
        pins = self.instances[instance][1]
        if pin not in pins:
            return ""
        return plain(pins[pin])

    def has_net(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        return net in self.wires or net in self.ports or base in self.ports or net in self.loads


# PATCH
class Patch:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not header:
            fail(f"{path}: no module header")
        self.name = header.group(1)
        self.inputs = []
        self.outputs = {}
        for attributes, direction, net in re.findall(r"(\(\*.*?\*\))?\s*(input|output)\s+(\w+)", header.group(2), re.S):
            if direction == "input":
                self.inputs.append(net)
                continue
            fields = dict(re.findall(r'(\w+)\s*=\s*"([^"]*)"', attributes or ""))
            self.outputs[net] = {
                "from": fields.get("eco_from", ""),
                "loads": [tuple(pin.rsplit("/", 1)) for pin in fields.get("eco_loads", "").split()],
                "keeps": [tuple(pin.rsplit("/", 1)) for pin in fields.get("eco_keeps", "").split()],
            }
        body = text[header.end():text.index("endmodule")]
        self.gates = []
        for master, name, pins in re.findall(r"(\w+)\s+(\w+)\s*\(([^;]*)\)\s*;", body):
            if master not in SPARE_KINDS:
                fail(f"{path}: {name} is a {master}, which no spare group holds")
            self.gates.append((name, master, dict(PIN.findall(pins))))
        if not self.gates:
            fail(f"{path}: no gates")

    def driver(self, net):
        for name, master, pins in self.gates:
            for pin, connection in pins.items():
                if pin in OUTPUT_PINS and connection == net:
                    return name
        return ""


# CHECKS AGAINST THE BASE
def check(patch, netlist):
    errors = []
    for net in patch.inputs:
        if not netlist.has_net(net):
            errors.append(f"input {net} is not a net of the base")
    for net, move in patch.outputs.items():
        if netlist.has_net(net):
            errors.append(f"output {net} is already a net of the base")
        if not patch.driver(net):
            errors.append(f"output {net} has no gate driving it")
        if not move["from"]:
            continue
        old = move["from"]
        if not netlist.has_net(old):
            errors.append(f"{net}: {old} is not a net of the base")
        named = move["loads"] + move["keeps"]
        if len(set(named)) != len(named) or set(move["loads"]) & set(move["keeps"]):
            errors.append(f"{net}: a load of {old} is named twice")
        on_net = {(instance, pin) for instance, pin in netlist.loads.get(old, [])
                  if pin not in OUTPUT_PINS}
        for instance, pin in named:
            if netlist.net_of(instance, pin) != old:
                errors.append(f"{net}: {instance}/{pin} is not on {old}")
        for instance, pin in sorted(on_net - set(named)):
            errors.append(f"{net}: load {instance}/{pin} of {old} is neither moved nor kept")
        read_by_patch = any(old in pins.values() for _, _, pins in patch.gates)
        if not move["keeps"] and not read_by_patch:
            errors.append(f"{net}: every load leaves {old}, whose driver the patch would have to tie")
    for name, master, pins in patch.gates:
        for pin, connection in pins.items():
            if pin not in OUTPUT_PINS and connection not in patch.inputs and connection not in patch.outputs:
                errors.append(f"{name}/{pin}: {connection} is neither an input nor an output of the patch")
    if errors:
        fail("\n  ".join([f"the patch does not fit {netlist.path}:"] + errors))


# EDITS
def read_spares(path, patch):
    chosen = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and not line.startswith("#"):
            chosen[fields[0]] = fields[1]
    missing = [name for name, _, _ in patch.gates if name not in chosen]
    if missing:
        fail(f"{path}: no spare for {' '.join(missing)}")
    return chosen


def edits(patch, netlist, chosen):
    """Every pin that the patch connects, as (instance, pin, old net, new net)."""
    changes = []
    used = set()
    for name, master, pins in patch.gates:
        spare = chosen[name]
        if spare in used:
            fail(f"spare {spare} is given twice")
        used.add(spare)
        if spare not in netlist.instances:
            fail(f"spare {spare} is not in {netlist.path}")
        spare_master, spare_pins = netlist.instances[spare]
        match = SPARE_NAME.match(spare)
        if spare_master != master or not match or match.group(2) != SPARE_KINDS[master]:
            fail(f"{spare} ({spare_master}) is no spare {SPARE_KINDS[master]} for {name}")
        tie = f"spare_g{match.group(1)}_tie_lo"
        for pin, connection in spare_pins.items():
            if pin in OUTPUT_PINS or plain(connection) != tie:
                fail(f"{spare} is not free: {pin} is on {plain(connection)}")
        for pin, connection in pins.items():
            changes.append((spare, pin, netlist.net_of(spare, pin), connection))
    for net, move in patch.outputs.items():
        for instance, pin in move["loads"]:
            changes.append((instance, pin, move["from"], net))
    return changes


def apply(netlist, changes, new_nets):
    text = netlist.text
    by_instance = {}
    for instance, pin, old, new in changes:
        by_instance.setdefault(instance, {})[pin] = new
    pieces = []
    cursor = 0
    for instance in sorted(by_instance, key=lambda name: netlist.spans[name][0]):
        start, end = netlist.spans[instance]
        master, pins = netlist.instances[instance]
        pins = dict(pins)
        for pin, net in by_instance[instance].items():
            pins[pin] = escaped(net)
        connections = ",\n    ".join(f".{pin}({connection})" for pin, connection in pins.items())
        pieces.append(text[cursor:start])
        pieces.append(f" {master} {escaped(instance)} ({connections});\n")
        cursor = end
    pieces.append(text[cursor:])
    text = "".join(pieces)

    # new nets go after the last wire declaration
    last_wire = list(re.finditer(r"^\s*wire\s[^;]*;\n", text, re.M))[-1]
    declarations = "".join(f" wire {escaped(net)};\n" for net in new_nets)
    return text[:last_wire.end()] + declarations + text[last_wire.end():]


# COMMANDS
def command_check(options):
    patch = Patch(options.patch)
    netlist = Netlist(options.netlist)
    check(patch, netlist)
    with open(options.tsv, "w") as out:
        for name, master, pins in patch.gates:
            connections = " ".join(f"{pin}={net}" for pin, net in pins.items())
            out.write(f"gate {name} {master} {SPARE_KINDS[master]} {connections}\n")
        for net, move in patch.outputs.items():
            for instance, pin in move["loads"]:
                out.write(f"load {net} {instance} {pin}\n")
    moved = sum(len(move["loads"]) for move in patch.outputs.values())
    print(f"patch: {len(patch.gates)} gates, {len(patch.outputs)} new nets, {moved} loads move; fits {options.netlist}")


def command_apply(options):
    patch = Patch(options.patch)
    netlist = Netlist(options.netlist)
    check(patch, netlist)
    changes = edits(patch, netlist, read_spares(options.spares, patch))
    with open(options.output, "w") as out:
        out.write(apply(netlist, changes, list(patch.outputs)))
    with open(options.edits, "w") as out:
        for net in patch.outputs:
            out.write(f"net {net}\n")
        for instance, pin, old, new in changes:
            out.write(f"connect {instance} {pin} {old or '-'} {new}\n")
    changed = sorted({net for _, _, old, new in changes for net in (old, new) if net})
    print(f"patch: {len(changes)} pins connected anew, {len(changed)} nets changed")
    for net in changed:
        print(f"  {net}")


def connectivity(netlist):
    return {name: (master, {pin: bits(connection) for pin, connection in pins.items()})
            for name, (master, pins) in netlist.instances.items()}


def command_compare(options):
    first = connectivity(Netlist(options.first))
    second = connectivity(Netlist(options.second))
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            differences.append(f"{name}: only in {options.first if name in first else options.second}")
        elif first[name] != second[name]:
            differences.append(f"{name}: {first[name]} against {second[name]}")
    for line in differences[:20]:
        print(f"  {line}")
    print(f"compare: {len(differences)} instances differ, {len(first)} in {options.first}, {len(second)} in {options.second}")
    sys.exit(1 if differences else 0)


def main():
    parser = argparse.ArgumentParser(description="Metal-only patches of a routed netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check", help="check a patch against the base and list its gates and loads")
    check_parser.add_argument("patch")
    check_parser.add_argument("netlist")
    check_parser.add_argument("tsv")
    check_parser.set_defaults(run=command_check)

    apply_parser = commands.add_parser("apply", help="apply a patch on the chosen spares to a copy of the base")
    apply_parser.add_argument("patch")
    apply_parser.add_argument("netlist")
    apply_parser.add_argument("spares")
    apply_parser.add_argument("output")
    apply_parser.add_argument("edits")
    apply_parser.set_defaults(run=command_apply)

    compare_parser = commands.add_parser("compare", help="compare the connections of two netlists")
    compare_parser.add_argument("first")
    compare_parser.add_argument("second")
    compare_parser.set_defaults(run=command_compare)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
