#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 3.0
PERCENT = re.compile(r"(\d+(?:\.\d+)?)\s*%")


def level_drops(path):
    """Drop per supply net in percent, from the ir check of a sign-off report."""
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path} has no ir result")
    drops = {}
    for item in check.get("items", []):
        found = PERCENT.search(item.get("text", ""))
        if found:
            drops[item["name"].split("/")[-1]] = float(found.group(1))
    # A report without per-net items gives its worst net, which then stands
    # for every rail of that level.
    worst = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if not drops and worst is None:
        raise ValueError(f"{path} has no drop figure")
    return drops, worst


def main():
    levels = {}
    for argument in sys.argv[1:]:
        level, path = argument.split("=", 1)
        try:
            levels[level] = level_drops(path)
        except FileNotFoundError:
            print(f"IR FAIL: no report for {level} ({path})")
            return 1
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"IR FAIL: {error}")
            return 1

    rails = sorted({net for drops, _ in levels.values() for net in drops}) or ["every rail"]
    sums = {}
    for rail in rails:
        total = 0.0
        for drops, worst in levels.values():
            total += drops.get(rail, worst if worst is not None else max(drops.values()))
        sums[rail] = total
    text = ", ".join(f"{rail} {total:.2f} %" for rail, total in sums.items())
    parts = "; ".join(
        f"{level} " + (", ".join(f"{net} {drop:.2f} %" for net, drop in drops.items()) or f"worst {worst:.2f} %")
        for level, (drops, worst) in levels.items()
    )
    if max(sums.values()) > LIMIT_PCT:
        print(f"IR FAIL: summed drop over {LIMIT_PCT} %: {text} ({parts})")
        return 1
    print(f"IR PASS: summed drop {text} ({parts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
