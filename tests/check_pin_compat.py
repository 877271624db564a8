#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class ReadError(Exception):
    pass


def number_text(word):
    """A number in one spelling, so that 117.6 and 117.600 compare equal."""
    try:
        value = Decimal(word)
    except InvalidOperation:
        return word
    return format(value.normalize(), "f")


# LEF
LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class Lef:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        self.tokens = LEF_TOKEN.findall(re.sub(r"#[^\n]*", "", text))
        self.index = 0
        self.units = None
        self.layer_types = {}
        self.macros = {}
        self.read()

    def fail(self, text):
        raise ReadError(f"{self.path}: {text} (token {self.index})")

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            self.fail("ends early")
        return self.tokens[self.index + offset]

    def statement(self):
        try:
            end = self.tokens.index(";", self.index)
        except ValueError:
            self.fail(f"no ';' after {self.peek()}")
        words = self.tokens[self.index:end]
        self.index = end + 1
        return words

    def skip_to_end(self, name):
        while not (self.peek() == "END" and self.peek(1) == name):
            self.index += 1
        self.index += 2

    def read(self):
        while self.index < len(self.tokens):
            word = self.peek()
            if word == "END" and self.peek(1) == "LIBRARY":
                return
            if word == "UNITS":
                self.index += 1
                while self.peek() != "END":
                    words = self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = number_text(words[2])
                self.index += 2
            elif word == "LAYER":
                name = self.peek(1)
                self.index += 2
                while not (self.peek() == "END" and self.peek(1) == name):
                    words = self.statement()
                    if words[0] == "TYPE":
                        self.layer_types[name] = words[1]
                self.index += 2
            elif word == "MACRO":
                name = self.peek(1)
                self.index += 2
                self.macros[name] = self.macro(name)
            elif word in ("PROPERTYDEFINITIONS", "SPACING", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE"):
                name = word if word in ("PROPERTYDEFINITIONS", "SPACING") else self.peek(1)
                self.skip_to_end(name)
            else:
                self.statement()

    def macro(self, name):
        macro = {"attributes": {}, "pins": {}, "obs": []}
        while True:
            word = self.peek()
            if word == "END":
                if self.peek(1) != name:
                    self.fail(f"MACRO {name} closed by END {self.peek(1)}")
                self.index += 2
                return macro
            if word == "PIN":
                pin_name = self.peek(1)
                self.index += 2
                macro["pins"][pin_name] = self.pin(pin_name)
            elif word == "OBS":
                self.index += 1
                macro["obs"] = self.geometry()
            else:
                words = self.statement()
                macro["attributes"][words[0]] = " ".join(number_text(word) for word in words[1:])

    def pin(self, name):
        pin = {"DIRECTION": None, "USE": "SIGNAL", "SHAPE": None, "ports": []}
        while True:
            word = self.peek()
            if word == "END":
                if self.peek(1) != name:
                    self.fail(f"PIN {name} closed by END {self.peek(1)}")
                self.index += 2
                return pin
            if word == "PORT":
                self.index += 1
                pin["ports"].append(tuple(sorted(self.geometry())))
            else:
                words = self.statement()
                if words[0] in ("DIRECTION", "USE", "SHAPE"):
                    pin[words[0]] = " ".join(words[1:])

    def geometry(self):
        """Shapes of a PORT or OBS block as (layer, kind, coordinates in um)."""
        shapes = []
        layer = None
        while self.peek() != "END":
            words = self.statement()
            kind = words[0]
            if kind == "LAYER":
                layer = words[1]
                continue
            if kind in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
                continue
            if kind not in ("RECT", "POLYGON", "VIA", "PATH"):
                self.fail(f"cannot read '{' '.join(words)}' in a pin or obstruction")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if kind == "VIA":
                place = tuple(Decimal(value) for value in values[:2])
                shapes.append((values[2], kind, place))
                continue
            if layer is None:
                self.fail(f"{kind} before any LAYER")
            try:
                points = [Decimal(value) for value in values if value not in ("(", ")")]
            except InvalidOperation:
                self.fail(f"cannot read the coordinates of '{' '.join(words)}'")
            if kind == "RECT":
                if len(points) != 4:
                    self.fail(f"a RECT with {len(points)} coordinates")
                x_low, x_high = sorted(points[0::2])
                y_low, y_high = sorted(points[1::2])
                points = [x_low, y_low, x_high, y_high]
            shapes.append((layer, kind, tuple(value.normalize() for value in points)))
        self.index += 1
        return shapes


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} " + " ".join(format(value, "f") for value in points)


def outline(shapes):
    """Bounding box of the obstruction shapes, layer by layer."""
    boxes = {}
    for layer, kind, points in shapes:
        if kind == "VIA":
            continue
        xs, ys = points[0::2], points[1::2]
        low_x, low_y, high_x, high_y = boxes.get(layer, (min(xs), min(ys), max(xs), max(ys)))
        boxes[layer] = (min(low_x, *xs), min(low_y, *ys), max(high_x, *xs), max(high_y, *ys))
    return boxes


def compare_lef(base, new, tech_types, differences, notes):
    if base.units != new.units:
        differences.append(f"LEF: DATABASE MICRONS {base.units} in the base, {new.units} here")
    if len(base.macros) != 1:
        raise ReadError(f"{base.path}: {len(base.macros)} macros, not 1")
    name, base_macro = next(iter(base.macros.items()))
    if set(new.macros) != {name}:
        differences.append(f"LEF: macros {sorted(new.macros)} here, {name} in the base")
        return
    new_macro = new.macros[name]

    # MACRO
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        was = base_macro["attributes"].get(key)
        now = new_macro["attributes"].get(key)
        if was != now:
            differences.append(f"LEF: {key} {was or 'none'} in the base, {now or 'none'} here")

    # PINS
    base_pins = base_macro["pins"]
    new_pins = new_macro["pins"]
    for pin in sorted(set(base_pins) - set(new_pins)):
        differences.append(f"LEF: pin {pin} is missing")
    for pin in sorted(set(new_pins) - set(base_pins)):
        differences.append(f"LEF: pin {pin} is not in the base")
    for pin in sorted(set(base_pins) & set(new_pins)):
        was, now = base_pins[pin], new_pins[pin]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if was[key] != now[key]:
                differences.append(f"LEF: pin {pin} {key} {was[key]} in the base, {now[key]} here")
        if sorted(was["ports"]) != sorted(now["ports"]):
            before = "; ".join(shape_text(shape) for port in sorted(was["ports"]) for shape in port)
            after = "; ".join(shape_text(shape) for port in sorted(now["ports"]) for shape in port)
            differences.append(f"LEF: pin {pin} is {after or 'without shapes'} here, {before or 'without shapes'} in the base")

    # OBSTRUCTIONS
    # The abstract obstructs the whole outline on every layer that the
    # layout uses, the implant layers of each threshold flavour among them.
    # A grade that uses SLVT cells adds SLVTN and SLVTP, which the top's
    # placement and routing never read, so only routing and cut layers must
    # match, and implant or well layers that differ are noted.
    was, now = outline(base_macro["obs"]), outline(new_macro["obs"])
    judged = 0
    for layer in sorted(set(was) | set(now)):
        kind = tech_types.get(layer)
        if kind is None:
            differences.append(f"LEF: OBS layer {layer} is not in the technology LEF")
            continue
        if was.get(layer) == now.get(layer):
            judged += kind in ("ROUTING", "CUT")
            continue
        text = " ".join(format(value, "f") for value in was[layer]) if layer in was else "none"
        text_now = " ".join(format(value, "f") for value in now[layer]) if layer in now else "none"
        line = f"LEF: OBS outline on {layer} ({kind.lower()}) is {text_now} here, {text} in the base"
        if kind in ("ROUTING", "CUT"):
            differences.append(line)
        else:
            notes.append(line)
    return len(base_pins), base_macro["attributes"].get("SIZE"), judged


# LIBERTY
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Liberty:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        self.tokens = LIB_TOKEN.findall(text)
        self.index = 0
        self.types = {}
        self.cells = {}
        self.read()

    def fail(self, text):
        raise ReadError(f"{self.path}: {text} (token {self.index})")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("ends early")
        return self.tokens[self.index]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f"'{expected}' expected, '{word}' found")
        self.index += 1
        return word

    def group(self):
        """One group after its name and arguments: attributes and subgroups."""
        attributes = {}
        groups = []
        while True:
            word = self.take()
            if word == "}":
                return attributes, groups
            follow = self.take()
            if follow == ":":
                value = []
                while self.peek() != ";":
                    value.append(self.take())
                self.take(";")
                attributes[word] = " ".join(value).strip('"')
            elif follow == "(":
                arguments = []
                while self.peek() != ")":
                    argument = self.take()
                    if argument != ",":
                        arguments.append(argument.strip('"'))
                self.take(")")
                if self.peek() == "{":
                    self.take("{")
                    inner, children = self.group()
                    groups.append((word, arguments, inner, children))
                elif self.peek() == ";":
                    self.take(";")
            else:
                self.fail(f"cannot read '{word} {follow}'")

    def read(self):
        self.take("library")
        self.take("(")
        while self.take() != ")":
            pass
        self.take("{")
        _, groups = self.group()
        for kind, arguments, attributes, children in groups:
            if kind == "type" and arguments:
                self.types[arguments[0]] = attributes
            elif kind == "cell" and arguments:
                self.cells[arguments[0]] = children

    def pins(self, cell):
        """Pin, bus and supply pin names with their direction, width or type."""
        found = {}
        for kind, arguments, attributes, children in self.cells[cell]:
            if kind == "pin":
                found[f"pin {arguments[0]}"] = attributes.get("direction")
            elif kind == "pg_pin":
                found[f"pg_pin {arguments[0]}"] = attributes.get("pg_type")
            elif kind == "bus":
                bus_type = self.types.get(attributes.get("bus_type"), {})
                width = f"[{bus_type.get('bit_from')}:{bus_type.get('bit_to')}]"
                found[f"bus {arguments[0]}"] = f"{attributes.get('direction')} {width}"
                for inner_kind, inner_arguments, inner_attributes, _ in children:
                    if inner_kind == "pin":
                        found[f"pin {inner_arguments[0]}"] = inner_attributes.get("direction", attributes.get("direction"))
        return found


def compare_liberty(base, new, differences):
    label = f"Liberty {new.path.rsplit('/', 1)[-1]}"
    if len(base.cells) != 1:
        raise ReadError(f"{base.path}: {len(base.cells)} cells, not 1")
    cell = next(iter(base.cells))
    if set(new.cells) != {cell}:
        differences.append(f"{label}: cells {sorted(new.cells)} here, {cell} in the base")
        return 0
    was, now = base.pins(cell), new.pins(cell)
    for name in sorted(set(was) - set(now)):
        differences.append(f"{label}: {name} is missing")
    for name in sorted(set(now) - set(was)):
        differences.append(f"{label}: {name} is not in the base")
    for name in sorted(set(was) & set(now)):
        if was[name] != now[name]:
            differences.append(f"{label}: {name} is {now[name]} here, {was[name]} in the base")
    return sum(name.startswith("pin ") for name in was)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer types")
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("BASE", "NEW"))
    parser.add_argument("base_lef")
    parser.add_argument("new_lef")
    arguments = parser.parse_args()

    differences = []
    notes = []
    try:
        tech = Lef(arguments.tech)
        if not tech.layer_types:
            raise ReadError(f"{arguments.tech} defines no layers")
        base = Lef(arguments.base_lef)
        new = Lef(arguments.new_lef)
        result = compare_lef(base, new, tech.layer_types, differences, notes)
        liberty_pins = []
        for base_lib, new_lib in arguments.lib:
            liberty_pins.append(compare_liberty(Liberty(base_lib), Liberty(new_lib), differences))
    except ReadError as error:
        print(f"PINS FAIL: cannot read {error}")
        return 1

    for line in differences[:40]:
        print(f"  {line}")
    if len(differences) > 40:
        print(f"  and {len(differences) - 40} more")
    for line in notes:
        print(f"  note: {line}")
    if differences:
        print(f"PINS FAIL: {len(differences)} differences from {arguments.base_lef}, first {differences[0]}")
        return 1
    pins, size, layers = result
    text = f"{pins} pins, SIZE {size}, obstruction outline on {layers} routing and cut layers"
    if liberty_pins:
        text += f", pins of {len(liberty_pins)} Liberty views ({', '.join(str(count) for count in liberty_pins)} pins)"
    print(f"PINS PASS: {arguments.new_lef} matches {arguments.base_lef}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
