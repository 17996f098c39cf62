"""Hold the clock leaves of a routed ubd_top database to the sink limits.

Runs in OpenROAD: openroad -python -exit scripts/check_clock_leaves.py DATABASE
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

NEAR_UNITS = ("u_tracker.", "u_regs.")
NEAR_LIMIT = 6
FANOUT_LIMIT = 8
SRAM_CLOCKS = {"A_CLK", "B_CLK"}
MACRO_CLOCKS = SRAM_CLOCKS | {"A_BIST_CLK", "B_BIST_CLK"}
LATCH_ENABLES = {"GATE", "GATE_N"}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print(f"{'pass' if ok else 'FAIL'}: {message}")
        if not ok:
            self.failures.append(message)

    def note(self, message):
        print(f"note: {message}")


def clock_ports(sdc, report):
    ports = []
    for line in Path(sdc).read_text().splitlines():
        if not re.match(r"\s*create_(generated_)?clock\b", line):
            continue
        match = re.search(r"\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]\s*$", line)
        if match is None or "generated" in line:
            report.check(False, f"clock source understood in {Path(sdc).name}: {line.strip()}")
            continue
        ports.append(match.group(1))
    return ports


def is_clock_gate(master):
    return master.findMTerm("GCLK") is not None


def is_clock_pin(iterm):
    """Clock pin of a flop, latch, clock gate or SRAM macro."""
    master = iterm.getInst().getMaster()
    name = iterm.getMTerm().getName()
    if master.isBlock():
        return name in MACRO_CLOCKS or iterm.getMTerm().getSigType() == "CLOCK"
    if name == "CLK":
        return True
    return name in LATCH_ENABLES and not is_clock_gate(master)


def register_clocks(master):
    """Clock pins a design clock must reach; the macros' BIST clocks are tied off."""
    if master.isBlock():
        return [mterm.getName() for mterm in master.getMTerms() if mterm.getName() in SRAM_CLOCKS]
    if master.findMTerm("CLK") is not None:
        return ["CLK"]
    if master.isSequential():
        return [mterm.getName() for mterm in master.getMTerms() if mterm.getName() in LATCH_ENABLES]
    return []


def signal_terms(master, direction):
    return [mterm for mterm in master.getMTerms()
            if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == direction]


def is_repeater(inst):
    """Buffers, inverters, delay cells and the tree's dummy loads: one input, one output."""
    master = inst.getMaster()
    if master.isBlock() or master.isSequential() or is_clock_gate(master):
        return False
    return len(signal_terms(master, "INPUT")) == 1 and len(signal_terms(master, "OUTPUT")) == 1


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
            return iterm.getNet()
    return None


def sinks(net):
    """Input pins on the net, and output ports as 'port:NAME'."""
    pins = [iterm for iterm in net.getITerms()
            if iterm.getMTerm().getIoType() in ("INPUT", "INOUT")
            and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    ports = [f"port:{bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return pins + ports


def trace(roots):
    """Nets of the clock trees below the root nets, the antenna diodes on them, and other pins they reach."""
    nets = {}
    diodes = []
    strays = []
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net is None or net.getName() in nets:
            continue
        nets[net.getName()] = net
        for pin in sinks(net):
            if isinstance(pin, str):
                strays.append(f"{net.getName()} reaches {pin}")
                continue
            inst = pin.getInst()
            if is_clock_pin(pin):
                if is_clock_gate(inst.getMaster()):
                    pending.append(inst.findITerm("GCLK").getNet())
            elif is_repeater(inst):
                pending.append(output_net(inst))
            elif not signal_terms(inst.getMaster(), "OUTPUT"):
                diodes.append(pin)
            else:
                strays.append(f"{net.getName()} reaches {inst.getName()}/{pin.getMTerm().getName()}")
    return nets, diodes, strays


def is_near(iterm):
    return iterm.getInst().getName().startswith(NEAR_UNITS)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "ubd_flow.sdc"))
    # revision B's ECO fills the room of two that revision A leaves on these leaves
    parser.add_argument("--near-limit", type=int, default=NEAR_LIMIT)
    args = parser.parse_args()

    for path in (args.database, args.sdc):
        if not Path(path).is_file():
            print(f"FAIL: cannot read {path}")
            sys.exit(2)
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL: cannot read {args.database}")
        sys.exit(2)
    block = db.getChip().getBlock()
    report = Report()

    # clock roots
    ports = clock_ports(args.sdc, report)
    report.check(bool(ports), f"clocks of {Path(args.sdc).name}: {', '.join(ports) or 'none'}")
    roots = []
    for port in ports:
        bterm = block.findBTerm(port)
        connected = bterm is not None and bterm.getNet() is not None
        report.check(connected, f"clock port {port} drives a net")
        if connected:
            roots.append(bterm.getNet())

    # trees
    nets, diodes, strays = trace(roots)
    report.note(f"{len(diodes)} antenna diodes on clock nets, counted as sinks")
    report.check(not strays, f"clock trees reach only clock pins, repeaters and diodes ({len(strays)} other pins"
                 + (f", {strays[0]})" if strays else ")"))
    marked = [net.getName() for net in block.getNets() if net.getSigType() == "CLOCK" and net.getName() not in nets]
    report.check(not marked, f"{len(nets)} clock nets traced; every net marked CLOCK lies on them "
                 f"({len(marked)} off the trees" + (f", {marked[0]})" if marked else ")"))

    reached = {(pin.getInst().getName(), pin.getMTerm().getName())
               for net in nets.values() for pin in sinks(net) if not isinstance(pin, str) and is_clock_pin(pin)}
    registers = [(inst.getName(), name) for inst in block.getInsts() for name in register_clocks(inst.getMaster())]
    missed = [f"{inst}/{pin}" for inst, pin in registers if (inst, pin) not in reached]
    report.check(bool(registers) and not missed, f"{len(registers)} register clock pins, all on the traced trees"
                 + (f" ({len(missed)} off them, {missed[0]})" if missed else ""))

    # leaves
    leaves = {}
    for name, net in nets.items():
        loads = sinks(net)
        if any(not isinstance(pin, str) and is_clock_pin(pin) for pin in loads):
            leaves[name] = loads
    report.check(bool(leaves), f"{len(leaves)} leaf nets drive register clock pins")
    near = {name: loads for name, loads in leaves.items()
            if any(not isinstance(pin, str) and is_clock_pin(pin) and is_near(pin) for pin in loads)}
    units = " and ".join(unit.rstrip(".") for unit in NEAR_UNITS)
    report.check(bool(near), f"{len(near)} of them drive registers of {units}")

    # sinks per leaf
    every = Counter(len(loads) for loads in leaves.values())
    close = Counter(len(loads) for loads in near.values())
    print("sinks  leaves  near")
    for count in sorted(every):
        print(f"{count:5d}  {every[count]:6d}  {close[count]:4d}")

    if near:
        worst = max(near, key=lambda name: (len(near[name]), name))
        limit = args.near_limit
        over = [name for name, loads in near.items() if len(loads) > limit]
        report.check(not over, f"at most {limit} sinks on each leaf near {units}: "
                     f"largest {len(near[worst])} on {worst} ({len(over)} leaves over {limit})")

    # fanout limit
    if nets:
        heaviest = max(nets, key=lambda name: (len(sinks(nets[name])), name))
        over = [name for name, net in nets.items() if len(sinks(net)) > FANOUT_LIMIT]
        report.check(not over, f"at most {FANOUT_LIMIT} loads on every clock net: largest "
                     f"{len(sinks(nets[heaviest]))} on {heaviest} ({len(over)} nets over {FANOUT_LIMIT})")

    if report.failures:
        print(f"check_clock_leaves: {len(report.failures)} failed")
        sys.exit(1)
    print("check_clock_leaves: all passed")


if __name__ == "__main__":
    main()
