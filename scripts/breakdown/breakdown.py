#!/usr/bin/env python3
"""Power, cell and area breakdown of a level from the tables of scripts/breakdown/power.tcl."""
import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.001
GROUPS_SHOWN = 20

CLASSES = [
    ("clock", "clock network"),
    ("clock_pin", "registers, clock pin"),
    ("data", "registers, data"),
    ("logic", "combinational logic"),
    ("synthesis", "synthesis buffers"),
    ("repair", "timing-repair buffers"),
    ("port", "port buffers"),
    ("hold", "hold buffers"),
    ("pin", "macro pin buffers"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
    ("macro", "SRAM macros"),
    ("fill", "fillers and taps"),
]
SHORT = {
    "clock": "clock", "clock_pin": "clk pin", "data": "data", "logic": "logic",
    "synthesis": "synth", "repair": "repair", "port": "port", "hold": "hold",
    "pin": "pin buf", "tie": "tie", "antenna": "antenna", "macro": "macro",
}
KINDS = [
    ("logic", "logic"), ("synthesis", "synthesis buffers"), ("repair", "timing-repair buffers"),
    ("port", "port buffers"), ("hold", "hold buffers"), ("pin", "macro pin buffers"),
    ("clock", "clock tree"), ("register", "registers"), ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
]

SYNTHESIZED = re.compile(r"_\d+_$|\w+_cell_m\d+$")
REPAIR = re.compile(r"(place|rebuffer|split|wire|fanout|max_cap)\d+$|\w+_cell_fanout\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
CLOCK_TREE = re.compile(r"(clkbuf|clkload|delaybuf)")
UNIT = re.compile(r"(u_\w+)\.")


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


class Level:
    def __init__(self, work):
        self.work = Path(work)
        self.instances = {}
        for row in read_table(self.work / "instances.tsv"):
            self.instances[row["instance"]] = {
                "master": row["master"],
                "internal": float(row["internal_w"]) * 1e3,
                "switching": float(row["switching_w"]) * 1e3,
                "leakage": float(row["leakage_w"]) * 1e3,
                "total": float(row["total_w"]) * 1e3,
                "area": float(row["liberty_area_um2"]),
                "lef_area": float(row["lef_area_um2"]),
                "macro": row["macro"] == "1",
            }

        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.output_nets = collections.defaultdict(list)
        self.input_nets = collections.defaultdict(list)
        for row in read_table(self.work / "pins.tsv"):
            name, pin, direction, net = row["instance"], row["pin"], row["direction"], row["net"]
            if not name:
                self.ports[pin] = (direction, net)
                if direction == "input":
                    self.driver[net] = ("", pin)
                elif direction == "output":
                    self.loads[net].append(("", pin))
                continue
            record = (pin, direction, net, float(row["density"]), float(row["duty"]), row["register_clock"] == "1")
            self.pins[name].append(record)
            if direction == "output":
                self.driver[net] = (name, pin)
                self.output_nets[name].append(net)
            else:
                self.loads[net].append((name, pin))
                self.input_nets[name].append(net)

        self.missing = set(self.pins) - set(self.instances)
        for name in self.missing:
            del self.pins[name]
        self.driver = {net: driver for net, driver in self.driver.items() if driver[0] not in self.missing}
        for net, loads in self.loads.items():
            self.loads[net] = [load for load in loads if load[0] not in self.missing]

        self.clock_internal = {}
        for row in read_table(self.work / "clock_pins.tsv"):
            self.clock_internal[row["instance"]] = float(row["internal_w"]) * 1e3

        self.report_total = None
        for line in (self.work / "power.log").read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["Total"] and len(fields) >= 5:
                self.report_total = float(fields[4]) * 1e3
        lines = (self.work / "power.log").read_text().splitlines()
        first = next((number for number, line in enumerate(lines) if line.startswith("Group")), len(lines))
        last = next((number for number, line in enumerate(lines) if line.startswith("Total")), len(lines))
        self.report_lines = lines[first:last + 2]
        self.leaf_count = next((int(line.split()[2]) for line in lines if line.startswith("BREAKDOWN instances")), None)
        self.annotation = next((line.split(" ", 2)[2] for line in lines if line.startswith("BREAKDOWN pins")), "")

    def net_of(self, name, pin_name):
        for pin, _, net, _, _, _ in self.pins[name]:
            if pin == pin_name:
                return net
        return None

    def outputs(self, name):
        return self.output_nets.get(name, [])

    def inputs(self, name):
        return self.input_nets.get(name, [])


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_inv_"))


def is_clock_gate(master):
    return master.startswith("sg13g2_slgcp")


def is_filler(master):
    return master.startswith(("sg13g2_fill_", "sg13g2_decap_")) or "tap" in master


def flat(name):
    return "." not in name


def clock_nets(level):
    """Nets from the clock ports to the register, macro and gate clock pins, through
    buffers, inverters and clock gates, and the nets of every buffer that loads them."""
    sinks = set()
    for name, pins in level.pins.items():
        master = level.instances[name]["master"]
        for pin, direction, net, _, _, register_clock in pins:
            if register_clock or (direction == "input" and pin.endswith("CLK")
                                  and (level.instances[name]["macro"] or is_clock_gate(master))):
                sinks.add(net)
    nets = set()
    sources = collections.Counter()
    pending = list(sinks)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        name, pin = level.driver.get(net, (None, None))
        if name is None:
            continue
        if not name:
            sources[f"port {pin}"] += 1
            continue
        master = level.instances[name]["master"]
        if is_clock_gate(master):
            pending.append(level.net_of(name, "CLK"))
        elif is_buffer(master):
            pending.extend(level.inputs(name))
        else:
            sources[master] += 1
    pending = list(nets)
    while pending:
        net = pending.pop()
        for name, _ in level.loads.get(net, []):
            if name and is_buffer(level.instances[name]["master"]):
                for output in level.outputs(name):
                    if output not in nets:
                        nets.add(output)
                        pending.append(output)
    return nets, sources


def classify(level):
    nets, sources = clock_nets(level)
    kind = {}
    errors = [f"{name}: in the pin table but not in the instance table" for name in sorted(level.missing)]
    for name, record in level.instances.items():
        master = record["master"]
        on_clock = any(net in nets for net in level.inputs(name))
        registered = any(flag for *_, flag in level.pins[name])
        if record["macro"] or master.startswith("RM_IHPSG13_"):
            kind[name] = "macro"
        elif is_filler(master):
            kind[name] = "fill"
        elif not master.startswith("sg13g2_") or record["area"] <= 0:
            errors.append(f"{name} ({master}): not a cell of the standard-cell Liberty")
        elif is_clock_gate(master) or (flat(name) and CLOCK_TREE.match(name)) or (is_buffer(master) and on_clock):
            kind[name] = "clock"
        elif registered:
            kind[name] = "register"
        elif master.startswith("sg13g2_dlygate") or (flat(name) and name.startswith("hold")):
            kind[name] = "hold"
        elif ".pin_buffer_" in name:
            kind[name] = "pin"
        elif master.startswith("sg13g2_tie"):
            kind[name] = "tie"
        elif master.startswith("sg13g2_antenna"):
            kind[name] = "antenna"
        elif is_buffer(master):
            if flat(name) and PORT_BUFFER.match(name):
                kind[name] = "port"
            elif flat(name) and REPAIR.match(name):
                kind[name] = "repair"
            elif flat(name) and SYNTHESIZED.match(name):
                kind[name] = "synthesis"
            else:
                errors.append(f"{name} ({master}): a buffer of no known origin")
        else:
            kind[name] = "logic"
    return kind, nets, sources, errors


def named_unit(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


class Units:
    """A named cell belongs to its top-level instance. A flat register belongs to the
    unit of its output net's name. Every other flat cell belongs to the unit that owns
    most of the registers, macros and named cells that its fanout cone reaches through
    flat cells, ties going to the unit that owns most of its fanin cone."""

    def __init__(self, level, kind):
        self.level = level
        self.kind = kind
        self.named = {}
        for name, what in kind.items():
            if what in ("fill", "clock"):
                continue
            unit = named_unit(name)
            if unit is None and what == "register":
                for net in level.outputs(name):
                    unit = unit or named_unit(net)
            if unit is not None:
                self.named[name] = unit
        self.unit = dict(self.named)

    def cone(self, start, forward):
        counts = collections.Counter()
        seen = {start}
        pending = [start]
        while pending:
            name = pending.pop()
            if forward:
                neighbours = [other for net in self.level.outputs(name) for other, _ in self.level.loads.get(net, [])]
            else:
                neighbours = [self.level.driver.get(net, (None, None))[0] for net in self.level.inputs(name)]
            for other in neighbours:
                if other in seen or not other:
                    continue
                seen.add(other)
                if other in self.named:
                    counts[self.named[other]] += 1
                elif self.kind.get(other) not in (None, "fill", "clock", "register", "macro"):
                    pending.append(other)
        return counts

    def attribute(self):
        for name, what in self.kind.items():
            if name in self.unit or what in ("fill", "clock", "macro", "antenna"):
                continue
            ahead = self.cone(name, True)
            best = max(ahead.values(), default=0)
            tied = [unit for unit, count in ahead.items() if count == best]
            if len(tied) != 1:
                behind = self.cone(name, False)
                if tied:
                    behind = {unit: behind.get(unit, 0) for unit in tied}
                tied = sorted(behind, key=lambda unit: (-behind[unit], unit))
            self.unit[name] = tied[0] if tied else "top"

        for name, what in self.kind.items():
            if what != "clock":
                continue
            counts = collections.Counter()
            for net in self.level.outputs(name) or self.level.inputs(name):
                for other, pin in self.level.loads.get(net, []):
                    if other and self.kind.get(other) in ("register", "macro") and pin.endswith("CLK"):
                        counts[self.unit.get(other) or named_unit(other)] += 1
            if is_clock_gate(self.level.instances[name]["master"]) and named_unit(name):
                self.unit[name] = named_unit(name)
            elif counts:
                self.unit[name] = sorted(counts, key=lambda unit: (-counts[unit], unit))[0]
            else:
                self.unit[name] = "clock trunk"

        for name, what in self.kind.items():
            if what == "antenna" and name not in self.unit:
                driver = next((self.level.driver.get(net, ("", ""))[0] for net in self.level.inputs(name)), "")
                self.unit[name] = self.unit.get(driver, "top")
        return self.unit


def register_groups(level, kind, units):
    gate_of = {}

    def gate(net):
        if net in gate_of:
            return gate_of[net]
        gate_of[net] = None
        name, _ = level.driver.get(net, (None, None))
        if name and is_clock_gate(level.instances[name]["master"]):
            gate_of[net] = re.sub(r"\[\d+\]", "", name.rsplit(".u_cell", 1)[0])
        elif name and is_buffer(level.instances[name]["master"]):
            for source in level.inputs(name):
                gate_of[net] = gate_of[net] or gate(source)
        return gate_of[net]

    def copies(net):
        found = {net}
        pending = [net]
        while pending:
            for other, _ in level.loads.get(pending.pop(), []):
                if other and kind.get(other) in ("repair", "synthesis", "hold") and level.instances[other]["master"].startswith("sg13g2_buf_"):
                    for output in level.outputs(other):
                        if output not in found:
                            found.add(output)
                            pending.append(output)
        return found

    groups = {}
    for name, what in kind.items():
        if what != "register":
            continue
        base = name
        if flat(name):
            base = next((net for net in level.outputs(name) if named_unit(net)), name)
        group = re.sub(r"\[\d+\]", "", base).split("$")[0]
        entry = groups.setdefault(group, {
            "bits": 0, "enable": 0, "clock_pin": 0.0, "data": 0.0, "duty": [], "changes": [],
            "gates": collections.Counter(), "unit": units.get(name)})
        record = level.instances[name]
        pin_power = level.clock_internal.get(name, 0.0)
        entry["bits"] += 1
        entry["enable"] += "$_DFFE_" in name or "$_SDFFE_" in name or "$_DFFSRE_" in name
        entry["clock_pin"] += pin_power
        entry["data"] += record["total"] - pin_power
        pins = {pin: (net, density, duty) for pin, _, net, density, duty, _ in level.pins[name]}
        clock = next((pins[pin] for pin, *_, flag in level.pins[name] if flag), None)
        if clock:
            entry["gates"][gate(clock[0]) or "none"] += 1
            if clock[1] > 0 and "Q" in pins:
                entry["changes"].append(pins["Q"][1] / (clock[1] / 2))
        if "D" in pins and "Q" in pins:
            driver, _ = level.driver.get(pins["D"][0], (None, None))
            if driver and level.instances[driver]["master"].startswith("sg13g2_mux2"):
                mux = {pin: (net, duty) for pin, _, net, _, duty, _ in level.pins[driver]}
                own = copies(pins["Q"][0])
                if mux["A0"][0] in own:
                    entry["duty"].append(mux["S"][1])
                elif mux["A1"][0] in own:
                    entry["duty"].append(1.0 - mux["S"][1])
    return groups


def table(header, rows, align=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip()

    body = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]]
    return "\n".join(body + [rule, ""])


def mw(value, digits=3):
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and not text.strip("-0.") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of power.tcl's tables and log")
    parser.add_argument("--signoff", help="sign-off's report.json of the same database, for the totals")
    parser.add_argument("--out", help="the breakdown, else standard output")
    args = parser.parse_args()

    level = Level(args.work)
    kind, _, sources, errors = classify(level)
    units = Units(level, kind).attribute()

    power = collections.defaultdict(lambda: collections.defaultdict(float))
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.defaultdict(lambda: collections.defaultdict(int))
    area = collections.defaultdict(lambda: collections.defaultdict(float))
    inverters = collections.Counter()
    for name, what in kind.items():
        record = level.instances[name]
        unit = units.get(name, "-")
        if what == "register":
            pin_power = level.clock_internal.get(name)
            if pin_power is None:
                errors.append(f"{name}: register without a clock-pin figure")
                pin_power = 0.0
            shares = {"clock_pin": {"internal": pin_power},
                      "data": {"internal": record["internal"] - pin_power, "switching": record["switching"],
                               "leakage": record["leakage"]}}
        else:
            shares = {what: {key: record[key] for key in ("internal", "switching", "leakage")}}
        for group, parts in shares.items():
            for key, value in parts.items():
                power[group][key] += value
                by_unit[unit][group] += value
        if what in ("fill", "macro"):
            continue
        cells[unit][what] += 1
        area[unit][what] += record["area"]
        if what == "synthesis":
            inverters[record["master"].startswith("sg13g2_inv_")] += 1

    total = sum(record["total"] for record in level.instances.values())
    lef_area = sum(record["lef_area"] for name, record in level.instances.items() if kind.get(name) not in ("fill", "macro"))
    cell_area = sum(sum(kinds.values()) for kinds in area.values())

    out = []
    out.append(f"breakdown of {args.work}, written by scripts/breakdown/breakdown.py\n")
    out.append("report_power of scripts/breakdown/power.tcl:\n")
    out.append("::\n\n" + "\n".join("  " + line for line in level.report_lines if line.strip()) + "\n")

    rows = []
    for group, label in CLASSES:
        parts = power[group]
        value = sum(parts.values())
        rows.append([label, mw(parts["internal"]), mw(parts["switching"]), mw(parts["leakage"]), mw(value),
                     f"{100 * value / total:.1f}"])
    leakage = sum(parts["leakage"] for parts in power.values())
    internal = sum(parts["internal"] for parts in power.values())
    switching = sum(parts["switching"] for parts in power.values())
    rows.append(["total", mw(internal), mw(switching), mw(leakage), mw(total), "100.0"])
    out.append("Power by class (mW). A register's leakage is in its data row.\n")
    out.append(table(["class", "internal", "switching", "leakage", "total", "%"], rows))

    shown = [group for group, _ in CLASSES if group != "fill" and any(by_unit[unit][group] for unit in by_unit)]
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = []
    for unit in order:
        if unit == "-":
            continue
        value = sum(by_unit[unit].values())
        rows.append([unit] + [mw(by_unit[unit][group], 2) for group in shown] + [mw(value, 2), f"{100 * value / total:.1f}"])
    rows.append(["total"] + [mw(sum(power[group].values()), 2) for group in shown] + [mw(total, 2), "100.0"])
    out.append("Power by unit and class (mW).\n")
    out.append(table(["unit"] + [SHORT[group] for group in shown] + ["total", "%"], rows))

    rows = []
    for key, label in KINDS:
        count = sum(cells[unit][key] for unit in cells)
        value = sum(area[unit][key] for unit in area)
        rows.append([label, count, f"{value:,.0f}", f"{100 * value / cell_area:.1f}"])
    rows.append(["total", sum(sum(kinds.values()) for kinds in cells.values()), f"{cell_area:,.0f}", "100.0"])
    out.append("Standard cells and area (um2, Liberty area) by kind, fillers and macros left out.\n")
    out.append(table(["kind", "cells", "area", "%"], rows))

    order = sorted(area, key=lambda unit: -sum(area[unit].values()))
    for title, values, style in (("Cells", cells, "{:,}"), ("Area (um2)", area, "{:,.0f}")):
        rows = []
        for unit in order:
            rows.append([unit] + [style.format(values[unit][key]) for key, _ in KINDS] + [style.format(sum(values[unit].values()))])
        rows.append(["total"] + [style.format(sum(values[unit][key] for unit in values)) for key, _ in KINDS]
                    + [style.format(sum(sum(kinds.values()) for kinds in values.values()))])
        out.append(f"{title} by unit and kind.\n")
        heads = ["logic", "synth", "repair", "port", "hold", "pin buf", "clock", "register", "tie", "antenna"]
        out.append(table(["unit"] + heads + ["total"], rows))

    groups = register_groups(level, kind, units)
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["clock_pin"] + item[1]["data"]))
    rows = []
    for group, entry in ranked[:GROUPS_SHOWN]:
        bits = entry["bits"]
        enable = "yes" if entry["enable"] == bits else "no" if not entry["enable"] else f"{entry['enable']} of {bits}"
        duty = f"{sum(entry['duty']) / len(entry['duty']):.3f} ({len(entry['duty'])})" if entry["duty"] else "-"
        changes = f"{sum(entry['changes']) / len(entry['changes']):.3f}" if entry["changes"] else "-"
        gate = ", ".join(sorted(entry["gates"]))
        rows.append([group, bits, enable, gate, f"{entry['clock_pin']:.3f}", f"{entry['data']:.3f}", duty, changes])
    registers = sum(entry["bits"] for entry in groups.values())
    out.append(f"The {GROUPS_SHOWN} register groups of most power ({len(groups)} groups, {registers} registers; mW). "
               "Enable duty is the mean share of cycles that an enable mux in front of D loads new data, "
               "over the bits where that mux could be found (their number in parentheses); "
               "Q changes are Q's toggles for each clock edge that the register sees.\n")
    out.append(table(["group", "bits", "enable", "clock gate", "clk pin", "data", "enable duty", "Q changes"], rows,
                     ["<", ">", "<", "<", ">", ">", ">", ">"]))

    gated = collections.defaultdict(lambda: [0, 0.0])
    for entry in groups.values():
        share = entry["clock_pin"] / entry["bits"]
        for gate, bits in entry["gates"].items():
            gated[gate][0] += bits
            gated[gate][1] += share * bits
    rows = []
    for name, what in sorted(kind.items()):
        if what == "clock" and is_clock_gate(level.instances[name]["master"]):
            pins = {pin: density for pin, _, _, density, _, _ in level.pins[name]}
            gate = re.sub(r"\[\d+\]", "", name.rsplit(".u_cell", 1)[0])
            duty = pins.get("GCLK", 0.0) / pins["CLK"] if pins.get("CLK") else 0.0
            rows.append([name.rsplit(".u_cell", 1)[0], f"{duty:.3f}", mw(level.instances[name]["total"])])
    out.append("Clock gates, with the share of clock edges that each passes (GCLK against CLK toggles) and its own power (mW).\n")
    out.append(table(["gate", "open", "power"], rows))
    rows = [[gate, bits, mw(power_sum)] for gate, (bits, power_sum) in sorted(gated.items(), key=lambda item: -item[1][1])]
    out.append("Registers by the clock gate that they sit behind, with their clock-pin power (mW).\n")
    out.append(table(["clock gate", "registers", "clk pin"], rows))

    out.append("Clock sources: " + ", ".join(f"{source} ({count} {'net' if count == 1 else 'nets'})"
                                             for source, count in sorted(sources.items())) + "\n")
    out.append(f"Synthesis buffers: {inverters[True]} inverters and {inverters[False]} buffers.\n")

    failures = list(errors)
    out.append("Checks:\n")
    if level.report_total is not None:
        gap = (total - level.report_total) / level.report_total
        out.append(f"- per-instance total {total:.3f} mW against report_power's {level.report_total:.3f} mW: {100 * gap:+.3f}%")
        if abs(gap) > TOLERANCE:
            failures.append("per-instance total differs from report_power by more than 0.1%")
    else:
        failures.append("no report_power total in power.log")
    if level.leaf_count != len(level.instances):
        failures.append(f"the instance table has {len(level.instances)} rows, the database {level.leaf_count} instances")
    placed = sum(sum(kinds.values()) for kinds in cells.values())
    if args.signoff:
        figures = json.loads(Path(args.signoff).read_text())["figures"]
        out.append(f"- standard cells {placed} against sign-off's placed_cells {figures['placed_cells']}")
        if placed != figures["placed_cells"]:
            failures.append("the standard-cell count differs from sign-off's placed_cells")
        gap = (total - figures["power_mw"]) / figures["power_mw"]
        out.append(f"- power {total:.3f} mW against sign-off's power_mw {figures['power_mw']:.3f} mW: {100 * gap:+.3f}%")
        if abs(gap) > TOLERANCE:
            failures.append("power differs from sign-off's power_mw by more than 0.1%")
        gap = (cell_area - figures["cell_area_um2"]) / figures["cell_area_um2"]
        out.append(f"- standard-cell area {cell_area:,.0f} um2 against sign-off's cell_area_um2 "
                   f"{figures['cell_area_um2']:,.0f} um2: {100 * gap:+.3f}%")
        if abs(gap) > TOLERANCE:
            failures.append("standard-cell area differs from sign-off's cell_area_um2 by more than 0.1%")
    gap = (cell_area - lef_area) / lef_area
    out.append(f"- standard-cell area {cell_area:,.0f} um2 against the database's cell outlines {lef_area:,.0f} um2: {100 * gap:+.3f}%")
    if abs(gap) > TOLERANCE:
        failures.append("standard-cell area differs from the cell outlines by more than 0.1%")
    out.append(f"- instances classified: {len(kind)} of {len(level.instances)}, the database has {level.leaf_count}")
    out.append(f"- activity: {level.annotation or 'no annotation count in power.log'}")
    out.append("")
    for failure in failures:
        out.append(f"FAIL: {failure}")
    out.append(f"BREAKDOWN {'FAIL' if failures else 'PASS'}: {total:.3f} mW, {cell_area:,.0f} um2\n")

    text = "\n".join(out)
    if args.out:
        Path(args.out).write_text(text)
    print(text if not args.out else "\n".join(line for line in out if line.startswith(("- ", "FAIL", "BREAKDOWN"))))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
