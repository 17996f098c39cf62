"""Reports of scripts/port_wires.py merged into one reStructuredText table.

python3 scripts/port_wires_table.py LABEL=REPORT [LABEL=REPORT ...]

Prints the routed length of each port's net in um, one column a report,
with the ports in name and bit order. Every report must list the same
ports; a missing port or a report without its summary line stops it.
"""

import re
import sys


def load(path):
    rows = {}
    summary = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("summary:"):
                summary = line.strip()
            elif len(fields) >= 4 and fields[0] != "port":
                rows[fields[0]] = (fields[1], float(fields[2]))
    if summary is None or not rows:
        sys.exit(f"port_wires_table: {path} is not a complete report")
    return rows


def order(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or -1)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    labels, reports = [], []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        labels.append(label)
        reports.append(load(path))
    names = sorted(reports[0], key=order)
    for label, report in zip(labels, reports):
        if sorted(report, key=order) != names:
            sys.exit(f"port_wires_table: {label} lists other ports")
    widths = [max(len(n) for n in names), 6] + [max(len(label), 10) for label in labels]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(["port", "dir"] + labels, widths)).rstrip(), rule]
    for name in names:
        cells = [name, reports[0][name][0]] + [f"{report[name][1]:.1f}" for report in reports]
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


main()
