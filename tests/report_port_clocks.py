#!/usr/bin/env python3
import csv
import sys


def main():
    path = sys.argv[1]
    skew_max = float(sys.argv[2])
    try:
        with open(path) as table:
            text = table.read()
    except OSError as error:
        print(f"CLOCKS FAIL: {error.strerror}: {path}")
        return 1
    if "no clock tree" in text:
        print(f"CLOCKS FAIL: no clock tree in the timed levels ({path})")
        return 1
    rows = list(csv.DictReader(text.splitlines()))
    if not rows:
        print(f"CLOCKS FAIL: no port registers in {path}")
        return 1

    parts = []
    over = []
    for instance in sorted({row["instance"] for row in rows}):
        own = [row for row in rows if row["instance"] == instance]
        launch = [float(row["launch_ps"]) for row in own]
        capture = [float(row["capture_ps"]) for row in own]
        worst = max(own, key=lambda row: abs(float(row["skew_ps"])))
        parts.append(
            f"{instance} insertion {min(launch + capture):.0f}..{max(launch + capture):.0f} ps, "
            f"skew {float(worst['skew_ps']):+.1f} ps at {worst['port']}"
        )
        over += [row for row in own if abs(float(row["skew_ps"])) > skew_max]
    if over:
        print(f"CLOCKS FAIL: {len(over)} link pins with more than {skew_max} ps of skew: " + "; ".join(parts))
        return 1
    print(f"CLOCKS PASS: at most {skew_max} ps of skew: " + "; ".join(parts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
