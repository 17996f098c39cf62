#!/usr/bin/env python3
"""Compare two abstract LEFs of ubd_top: outline, pins in order with their shapes, and obstructions."""

import argparse
import re
import sys


def parse(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"compare_abstract: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise SystemExit(f"compare_abstract: no SIZE in {path}")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"RECT\s+(.*) ;", line)
            if found:
                shapes.append((layer, tuple(float(v) for v in found.group(1).split())))
        fields = re.findall(r"^\s*(DIRECTION|USE) (\S+) ;", pin.group(2), re.M)
        pins.append((pin.group(1), tuple(fields), tuple(sorted(shapes))))
    obstructions = set()
    obs = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"RECT\s+(.*) ;", line)
            if found:
                obstructions.add((layer, tuple(float(v) for v in found.group(1).split())))
    if not pins:
        raise SystemExit(f"compare_abstract: no PIN in {path}")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--pins-only", action="store_true", help="leave the obstructions out")
    args = parser.parse_args()
    size_a, pins_a, obs_a = parse(args.reference)
    size_b, pins_b, obs_b = parse(args.candidate)
    faults = []
    if size_a != size_b:
        faults.append(f"outline {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
    names_a = [pin[0] for pin in pins_a]
    names_b = [pin[0] for pin in pins_b]
    if names_a != names_b:
        missing = sorted(set(names_a) - set(names_b))
        extra = sorted(set(names_b) - set(names_a))
        if missing or extra:
            faults.append(f"pins missing {missing[:5]}, added {extra[:5]}")
        else:
            faults.append("pin order differs")
    shapes_b = {pin[0]: pin for pin in pins_b}
    for name, fields, shapes in pins_a:
        if name in shapes_b and shapes_b[name] != (name, fields, shapes):
            faults.append(f"pin {name}: {fields} {shapes[:2]} against {shapes_b[name][1]} {shapes_b[name][2][:2]}")
    if args.pins_only:
        obs_a = obs_b = set()
    if obs_a != obs_b:
        faults.append(f"obstructions: {len(obs_a - obs_b)} only in the reference, {len(obs_b - obs_a)} only in the candidate")
    for fault in faults[:20]:
        print(f"compare_abstract: {fault}")
    if faults:
        print(f"compare_abstract: DIFFER ({len(faults)} differences)")
        return 1
    kept = "obstructions not compared" if args.pins_only else f"{len(obs_a)} obstructions"
    print(f"compare_abstract: EQUAL: outline {size_a[0]} x {size_a[1]}, {len(pins_a)} pins in order, {kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
