#!/usr/bin/env python3
import argparse
import re
import sys


def sections(path):
    """COMPONENTS, NETS and SPECIALNETS of a DEF, each as a list of statements."""
    found = {}
    current = None
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            word = stripped.split(" ", 1)[0] if stripped else ""
            if current is None:
                if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    current = word
                    found[current] = []
                continue
            if stripped == f"END {current}":
                current = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return found


def components(statements):
    placed = {}
    for statement in statements:
        fields = statement.split()
        placed[fields[1]] = (fields[2], " ".join(fields[3:]).rstrip(" ;"))
    return placed


def routing_path(path):
    return re.sub(r"\s+", " ", path.strip().rstrip(";").strip())


def nets(statements):
    """Each net as its pins and the set of its wire paths, whatever their order."""
    found = {}
    for statement in statements:
        name = statement.split()[1]
        head, _, routing = statement.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))
        paths = [routing_path(path) for path in routing.split(" NEW ")] if routing else []
        extra = re.findall(r"\+ (?!ROUTED|USE)(\w+[^+;]*)", head)
        found[name] = (pins, tuple(sorted(paths)), tuple(extra))
    return found


def touches(path, layers):
    """Whether a wire path lies on one of the layers, or ends in a via to one."""
    words = path.split()
    if words and words[0] in layers:
        return True
    for via in re.findall(r"\bVIA(\d)(\d)", path):
        if any(f"M{level}" in layers for level in via):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Cells and wires that differ between two DEFs of one design")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", required=True,
                        help="file of the nets that may change, one a line; no other net may")
    parser.add_argument("--held", nargs="*", default=[],
                        help="metal layers whose wires and vias no net may change")
    parser.add_argument("--report", help="file for the list of the differences")
    options = parser.parse_args()

    before = sections(options.before)
    after = sections(options.after)
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in before or name not in after:
            sys.exit(f"def_compare.py: no {name} section in {options.before if name not in before else options.after}")
    allowed = set(open(options.changed).read().split())

    # CELLS
    cells_before = components(before["COMPONENTS"])
    cells_after = components(after["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    moved = sorted(name for name in set(cells_before) & set(cells_after) if cells_before[name] != cells_after[name])

    # NETS
    nets_before = nets(before["NETS"])
    nets_after = nets(after["NETS"])
    names = set(nets_before) | set(nets_after)
    empty = (frozenset(), (), ())
    rerouted = sorted(name for name in names
                      if nets_before.get(name, empty)[1:] != nets_after.get(name, empty)[1:])
    reconnected = sorted(name for name in names
                         if nets_before.get(name, empty)[0] != nets_after.get(name, empty)[0])
    unrouted = sorted(name for name in allowed
                      if name in nets_after and len(nets_after[name][0]) > 1 and not nets_after[name][1])
    special_changed = sorted(set(before["SPECIALNETS"]) ^ set(after["SPECIALNETS"]))

    held = set(options.held)
    held_changed = sorted(name for name in names if held and
                          {p for p in nets_before.get(name, empty)[1] if touches(p, held)}
                          != {p for p in nets_after.get(name, empty)[1] if touches(p, held)})

    outside = sorted((set(rerouted) | set(reconnected)) - allowed)
    lines = [f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}",
             f"nets rerouted {len(rerouted)}, reconnected {len(reconnected)}, allowed to change {len(allowed)}",
             f"special net statements changed {len(special_changed)}",
             f"nets changed outside the list {len(outside)}",
             f"changed nets left without wires {len(unrouted)}",
             f"nets with other wires on {' '.join(sorted(held)) or 'no held layer'} {len(held_changed)}"]
    details = ([f"added {name}" for name in added] + [f"removed {name}" for name in removed]
               + [f"moved {name}" for name in moved] + [f"rerouted {name}" for name in rerouted]
               + [f"outside {name}" for name in outside] + [f"unrouted {name}" for name in unrouted]
               + [f"held layers changed {name}" for name in held_changed])
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines + details) + "\n")
    for line in lines + details[:40]:
        print(line)

    faults = added or removed or moved or outside or unrouted or special_changed or held_changed \
        or len(rerouted) != len(allowed)
    if faults:
        print("def_compare: FAIL, the layouts differ beyond the changed nets")
        sys.exit(1)
    print(f"def_compare: the {len(rerouted)} changed nets alone differ")


if __name__ == "__main__":
    main()
