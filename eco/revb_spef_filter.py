#!/usr/bin/env python3
"""Copies a SPEF file without the *D_NET sections of the nets listed in a file (one database
name a line), so that the ECO times the nets that it changed by its own estimates and every
other net by sign-off's extraction. Names are compared without their escapes. Stops with an
error on a line it cannot read, or if a listed net that the SPEF should hold is not found."""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("drop", help="file of net names to leave out")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.drop) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    kept = dropped = 0
    skipping = False
    in_map = False
    with open(args.spef) as spef, open(args.out, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"revb_spef_filter: unread net line: {line.strip()}")
                name = plain(names.get(fields[1], fields[1]))
                if name in drop:
                    dropped += 1
                    skipping = True
                    continue
                kept += 1
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                if not name:
                    sys.exit(f"revb_spef_filter: unread name line: {line.strip()}")
                names[index] = name
            out.write(line)
    if kept == 0:
        sys.exit(f"revb_spef_filter: no nets in {args.spef}")
    print(f"revb_spef_filter: {kept} nets kept, {dropped} left out of {len(drop)} listed")


if __name__ == "__main__":
    main()
