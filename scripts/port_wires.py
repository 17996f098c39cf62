"""Each port's longest wire on a routed ubd_top database.

PORT_DB=... openroad -python -exit scripts/port_wires.py [--ports 'm_axis_*'] [--out FILE]

For every port whose name matches the pattern, the routed length of the
port's net, the farthest pin on it from the port (Manhattan distance) and,
for an output, the cell that drives it. The table is sorted by routed length,
longest first, and a summary line follows. The script stops with an error
when no port matches, or when a matched port has no net or no routed wire,
so that an unrouted or renamed database never gives an empty report.
"""

import argparse
import fnmatch
import os
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", default="m_axis_*")
    parser.add_argument("--out", default="")
    args = parser.parse_args(sys.argv[1:] if "--" not in sys.argv else sys.argv[sys.argv.index("--") + 1:])

    path = os.environ.get("PORT_DB", "")
    if not path or not os.path.isfile(path):
        sys.exit(f"port_wires: PORT_DB '{path}' is not a file")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    rows = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not fnmatch.fnmatchcase(name, args.ports):
            continue
        net = bterm.getNet()
        if net is None:
            sys.exit(f"port_wires: port {name} has no net")
        wire = net.getWire()
        if wire is None:
            sys.exit(f"port_wires: the net of port {name} has no routed wire")
        found, px, py = bterm.getFirstPinLocation()
        if not found:
            sys.exit(f"port_wires: port {name} has no placed pin")
        farthest = 0
        driver = "-"
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                farthest = max(farthest, abs(x - px) + abs(y - py))
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                driver = f"{inst.getName()} ({inst.getMaster().getName()})"
        rows.append((wire.getLength() / micron, farthest / micron, name, bterm.getIoType(), driver))

    if not rows:
        sys.exit(f"port_wires: no port matches '{args.ports}'")
    rows.sort(key=lambda row: (-row[0], row[2]))
    lines = [f"{'port':<22} {'dir':<6} {'routed um':>10} {'farthest um':>12}  driver"]
    for length, farthest, name, direction, driver in rows:
        lines.append(f"{name:<22} {direction.lower():<6} {length:>10.1f} {farthest:>12.1f}  {driver}")
    longest = rows[0]
    lines.append(f"summary: {len(rows)} ports matching '{args.ports}', longest wire {longest[0]:.1f} um on "
                 f"{longest[2]}, farthest pin {max(row[1] for row in rows):.1f} um")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


main()
