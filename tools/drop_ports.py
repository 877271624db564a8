#!/usr/bin/env python3
import re
import sys


def main():
    ports = set(sys.argv[1:])
    if not ports:
        sys.exit("usage: drop_ports.py PORT... < netlist.v > copy.v")
    text = sys.stdin.read()
    found = set()

    # module headers
    def trim_header(match):
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name not in ports]
        found.update(set(names) - set(kept))
        return match.group(1) + "(" + ", ".join(kept) + ");"

    text = re.sub(r"(\bmodule\s+\S+\s*)\(([^)]*)\);", trim_header, text)

    # declarations
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;"
        text, count = re.subn(pattern, r"\1wire\2" + port + ";", text, flags=re.M)
        if count == 0 and port in found:
            sys.exit(f"drop_ports.py: {port} is in a header but has no output declaration")

    missing = ports - found
    if missing:
        sys.exit("drop_ports.py: no such port: " + " ".join(sorted(missing)))
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
