#!/usr/bin/env python3
"""Prints the wire capacitance of each net of a SPEF file at or over a threshold, in fF, with
the net names as the SPEF escapes them."""
import argparse
import re
import sys

UNITS = {"FF": 1.0, "PF": 1e3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--min-ff", type=float, default=100.0)
    args = parser.parse_args()

    scale = None
    names = {}
    nets = 0
    with open(args.spef) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                match = re.match(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(FF|PF)\s*$", line)
                if not match:
                    sys.exit(f"spef_loads: unread unit line: {line.strip()}")
                scale = float(match.group(1)) * UNITS[match.group(2)]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or scale is None:
                    sys.exit(f"spef_loads: unread net line: {line.strip()}")
                name = names.get(fields[1], fields[1])
                nets += 1
                load = float(fields[2]) * scale
                if load >= args.min_ff:
                    print(f"{name} {load:.2f}")
            elif line.startswith("*") and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = name
    if nets == 0:
        sys.exit(f"spef_loads: no nets in {args.spef}")


if __name__ == "__main__":
    main()
