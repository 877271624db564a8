#!/usr/bin/env python3
import re
import sys

# level: (highest signal layer, highest supply layer)
LAYERS = {
    "msc_slice": (6, 6),
    "msc_top": (7, 9),
    "msc_slice_x4": (6, 6),
    "msc_top_x4": (7, 9),
}

WIRE = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+M(\d+)\b")


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def scan(path, signal_top, supply_top):
    faults = []
    routed = 0
    section = None
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            word = line.split()[:1]
            if word == ["NETS"] or word == ["SPECIALNETS"]:
                section = word[0]
                limit = signal_top if section == "NETS" else supply_top
                block = []
                for inner in lines:
                    if inner.startswith("END " + section):
                        break
                    block.append(inner)
                for statement in statements(block):
                    layers = {int(number) for number in WIRE.findall(statement)}
                    if not layers:
                        continue
                    name = statement.split()[1]
                    if section == "NETS":
                        routed += 1
                    if max(layers) > limit:
                        faults.append(f"{section.lower()} {name} reaches M{max(layers)}")
    return routed, faults


def main():
    results = []
    failed = []
    for argument in sys.argv[1:]:
        level, path = argument.split("=", 1)
        signal_top, supply_top = LAYERS[level]
        try:
            routed, faults = scan(path, signal_top, supply_top)
        except OSError as error:
            print(f"LAYERS FAIL: no routed DEF for {level} ({error.strerror}: {path})")
            return 1
        if routed == 0:
            print(f"LAYERS FAIL: {path} has no routed signal nets")
            return 1
        for fault in faults[:5]:
            print(f"  {level}: {fault}")
        results.append(f"{level} {routed} routed nets, signals to M{signal_top}, supply to M{supply_top}")
        if faults:
            failed.append(f"{level} {len(faults)} nets above their layers")
    if failed:
        print("LAYERS FAIL: " + "; ".join(failed))
        return 1
    print("LAYERS PASS: " + "; ".join(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
