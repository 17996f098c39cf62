#!/usr/bin/env python3
"""Port arcs of two Liberty models of the block, compared table by table."""

import argparse
import re
import sys
from collections import defaultdict


def arcs(path):
    table = {}
    pin = None
    timing = None
    group = None
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if opened:
                kind, name = opened.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = name
                elif kind == "timing":
                    timing = {}
                elif timing is not None:
                    group = kind
                continue
            if text.startswith("}"):
                kind = stack.pop() if stack else None
                if kind == "timing":
                    timing = None
                elif kind == "pin":
                    pin = None
                elif kind == group:
                    group = None
                continue
            if timing is None:
                continue
            field = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if field:
                timing[field.group(1)] = field.group(2).strip()
                continue
            values = re.match(r'values\s*\(\s*"([^)]*)"\s*\)', text)
            if values and group and pin:
                numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                key = (pin, timing.get("related_pin", ""), timing.get("timing_type", ""), group)
                if key in table:
                    raise SystemExit(f"{path}: arc {key} given twice")
                table[key] = numbers
    if not table:
        raise SystemExit(f"{path}: no timing arcs read")
    return table


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = arcs(args.before)
    after = arcs(args.after)
    only = sorted(set(before) ^ set(after))
    for key in only:
        print(f"arc only in {'the first' if key in before else 'the second'} model: {key}")

    worst = defaultdict(lambda: (0.0, None, None, None))
    for key in sorted(set(before) & set(after)):
        old, new = before[key], after[key]
        if len(old) != len(new):
            raise SystemExit(f"arc {key}: tables of {len(old)} and {len(new)} values")
        for index, (a, b) in enumerate(zip(old, new)):
            change = b - a
            group = (port_group(key[0]), key[2], key[3])
            if abs(change) >= abs(worst[group][0]):
                worst[group] = (change, key, a, b)

    print(f"{len(before)} arcs compared")
    print(f"{'ports':22} {'arc':16} {'table':18} {'largest change (ps)':>20}  at")
    for group in sorted(worst):
        change, key, a, b = worst[group]
        print(f"{group[0]:22} {group[1]:16} {group[2]:18} {change * 1000:20.1f}  {key[0]} from {key[1]}: "
              f"{a:.5f} to {b:.5f} ns")
    if only:
        sys.exit(1)


if __name__ == "__main__":
    main()
