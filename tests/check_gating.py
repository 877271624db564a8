#!/usr/bin/env python3
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"(?:{NUMBER}|-)"
INSERTION = re.compile(rf"^  (slow|fast)\s+(free|gated|all)\s+\d+(?:\s+{NUMBER}){{4}}$")
PORT_REGISTERS = re.compile(rf"^  (slow|fast)\s+port registers: \d+, widest gap to the mean {NUMBER} ps$")
BANK = re.compile(rf"^  (\S+)\s+(\d+)\s+({SLACK})\s+({SLACK})\s+({SLACK})\s+({SLACK})\s+({NUMBER})$")
SRAM = re.compile(rf"^  (\S+)\s+({NUMBER})(?:\s+{NUMBER}){{4}}$")
COLUMNS = ("setup SS", "hold SS", "setup FF", "hold FF")


def judge(level, lines):
    """Faults and figures of one level's gating report."""
    faults = []
    section = None
    corners = set()
    banks = {}
    srams = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith(f"{level}: insertion delay"):
            section = "insertion"
        elif line.startswith(f"{level}: gating checks"):
            section = "banks"
        elif line.startswith(f"{level}: SRAM enables"):
            section = "srams"
        elif line.startswith(f"{level}: no clock gates"):
            faults.append("the report finds no clock gates")
            section = None
        elif line.lstrip().startswith(("corner ", "bank ", "SRAM ")):
            continue
        elif section == "insertion" and INSERTION.match(line):
            found = INSERTION.match(line)
            if found.group(2) == "all":
                corners.add(found.group(1))
        elif section == "insertion" and PORT_REGISTERS.match(line):
            continue
        elif section == "banks" and BANK.match(line):
            found = BANK.match(line)
            banks[found.group(1)] = (int(found.group(2)), found.group(3, 4, 5, 6))
        elif section == "srams" and SRAM.match(line):
            found = SRAM.match(line)
            srams[found.group(1)] = float(found.group(2))
        else:
            faults.append(f"line {number} cannot be read: {line.strip()}")

    for corner in ("slow", "fast"):
        if corner not in corners:
            faults.append(f"no insertion delay at the {corner} corner")
    if not banks:
        faults.append("no bank has gating checks")
    if level == "msc_slice" and not srams:
        faults.append("no SRAM enable is reported")

    worst = {}
    for bank, (gates, slacks) in banks.items():
        for column, text in zip(COLUMNS, slacks):
            if text == "-":
                faults.append(f"{bank}: {column} is not timed")
                continue
            slack = float(text)
            if slack < 0:
                faults.append(f"{bank}: {column} slack {slack:.1f} ps")
            kind = column.split()[0]
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, f"{bank} {column.split()[1]}")
    for sram, slack in srams.items():
        if slack < 0:
            faults.append(f"{sram}: enable slack {slack:.1f} ps")

    figures = f"{len(banks)} banks of {sum(gates for gates, _ in banks.values())} gates"
    for kind in ("setup", "hold"):
        if kind in worst:
            figures += f", worst gating {kind} {worst[kind][0]:.1f} ps ({worst[kind][1]})"
    if srams:
        name = min(srams, key=srams.get)
        figures += f", {len(srams)} SRAM enables, worst {srams[name]:.1f} ps ({name})"
    return faults, figures


def main():
    if len(sys.argv) != 3:
        print("GATING FAIL: usage: check_gating.py LEVEL REPORT")
        return 1
    level, path = sys.argv[1:]
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        print(f"GATING FAIL: {level}: {error}")
        return 1
    faults, figures = judge(level, lines)
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"GATING FAIL: {level}: {len(faults)} faults, first {faults[0]}; {figures}")
        return 1
    print(f"GATING PASS: {level}: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
