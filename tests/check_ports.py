#!/usr/bin/env python3
import re
import sys

COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$", re.S)


class ReadError(Exception):
    pass


def ports(path, module):
    """Name: (direction, msb, lsb) of every port of a module in a netlist."""
    try:
        with open(path) as netlist:
            text = COMMENTS.sub("", netlist.read())
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    header = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise ReadError(f"{path} has no module {module}")
    order = [name.strip() for name in header.group(1).split(",") if name.strip()]

    found = {}
    for statement in header.group(2).split(";"):
        declared = DECLARATION.match(statement.strip())
        if not declared:
            continue
        direction, msb, lsb, names = declared.groups()
        msb, lsb = (int(msb), int(lsb)) if msb is not None else (0, 0)
        for name in names.split(","):
            found[name.strip()] = (direction, msb, lsb)

    undeclared = [name for name in order if name not in found]
    if undeclared:
        raise ReadError(f"{path}: {module} declares no direction for {', '.join(undeclared[:5])}")
    unlisted = [name for name in found if name not in order]
    if unlisted:
        raise ReadError(f"{path}: {module} declares {', '.join(unlisted[:5])} outside its port list")
    return found


def text(port):
    direction, msb, lsb = port
    return f"{direction} [{msb}:{lsb}]" if (msb, lsb) != (0, 0) else direction


def width(port):
    return abs(port[1] - port[2]) + 1


def main():
    if len(sys.argv) != 5:
        print("PORTS FAIL: usage: check_ports.py BASE_NETLIST BASE_MODULE NETLIST MODULE")
        return 1
    base_path, base_module, path, module = sys.argv[1:]
    try:
        base = ports(base_path, base_module)
        other = ports(path, module)
    except ReadError as error:
        print(f"PORTS FAIL: {error}")
        return 1

    faults = []
    for name in sorted(base.keys() - other.keys()):
        faults.append(f"{name} ({text(base[name])}) is missing")
    for name in sorted(other.keys() - base.keys()):
        faults.append(f"{name} ({text(other[name])}) is not a port of {base_module}")
    for name in sorted(base.keys() & other.keys()):
        if base[name] != other[name]:
            faults.append(f"{name} is {text(other[name])}, not {text(base[name])}")
    for fault in faults:
        print(f"  {fault}")

    bits = sum(width(port) for port in base.values())
    if faults:
        print(f"PORTS FAIL: {module} against {base_module}: {len(faults)} differences, first {faults[0]}")
        return 1
    print(f"PORTS PASS: {module} has the {len(base)} ports of {base_module} ({bits} bits) "
          f"with the same names, directions and widths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
