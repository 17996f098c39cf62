#!/usr/bin/env python3
"""Routed nets much longer than their pins' span, from a routed database.

Run with OpenROAD's Python:

    openroad -python -exit scripts/route_detours.py DB.odb [--excess 100] [--top 20]

For every routed signal net it takes the half perimeter of the box round its
pins (cell origins, and port shapes' centres) and the routed wire length, and
prints how many nets exceed the span by more than --excess um, the top-level
units that drive them, and the worst --top nets. It is a triage report, not a
check: it passes nothing and fails nothing, and stops with an error if the
database holds no routed net.
"""

import argparse
import collections
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--excess", type=float, default=100.0, help="um over the span")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    rows = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        wire = net.getWire()
        if wire is None:
            continue
        xs, ys, driver = [], [], None
        for iterm in net.getITerms():
            x, y = iterm.getInst().getLocation()
            xs.append(x)
            ys.append(y)
            if iterm.isOutputSignal():
                driver = iterm.getInst().getName()
        for bterm in net.getBTerms():
            shape = bterm.getBBox()
            xs.append(shape.xCenter())
            ys.append(shape.yCenter())
        if len(xs) < 2:
            continue
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / scale
        length = wire.getLength() / scale
        unit = driver.split(".")[0] if driver and "." in driver else "top level"
        rows.append((length - span, length, span, net.getName(), unit,
                     min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
    if not rows:
        sys.exit(f"route_detours: no routed signal net in {args.odb}")

    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > args.excess]
    print(f"{len(rows)} routed signal nets; {len(over)} over their span by more than "
          f"{args.excess:g} um, {sum(row[0] for row in over):.0f} um in all")
    units = collections.Counter(row[4] for row in over)
    print("drivers: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    print("excess_um length_um span_um net driver_unit box_um")
    for row in rows[:args.top]:
        print("%.0f %.0f %.0f %s %s (%.0f,%.0f)-(%.0f,%.0f)" % row)


if __name__ == "__main__":
    main()
