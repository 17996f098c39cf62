"""Hold a placed ubd_top database and the flow settings to the floorplan and scan targets.

Runs in OpenROAD: openroad -python -exit scripts/check_placement.py DATABASE
"""

import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402

UPRIGHT = {"R0", "MX", "MY", "R180"}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION = (0.50, 0.70)
POSITION_TOLERANCE = 1.0
PIN_TOLERANCE = 2.0


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        print(f"{'pass' if ok else 'FAIL'}: {message}")
        if not ok:
            self.failures.append(message)

    def note(self, message):
        print(f"note: {message}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(block, box):
    return [microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def is_filler(master):
    return master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def flow_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_outline(block, plan, report):
    die = rect(block, block.getDieArea())
    report.check(abs(die[2] - plan["die"][2]) < 0.01 and abs(die[3] - plan["die"][3]) < 0.01,
                 f"die {die[2]:.2f} x {die[3]:.2f} um is the floorplan box, H = W / {floorplan.ASPECT}")


def check_utilization(block, plan, report):
    cells = 0.0
    macros = 0.0
    fill = 0.0
    fillers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if is_filler(master):
            fill += area
            fillers += 1
            continue
        if master.isBlock():
            macros += area
        else:
            cells += area
    share = (cells + macros) / plan["core_area"]
    low, high = UTILIZATION
    report.check(low <= share <= high,
                 f"utilization of the L-shaped core {100 * share:.1f}% "
                 f"(cells {cells:.0f} um2, macros {macros:.0f} um2, core {plan['core_area']:.0f} um2), "
                 f"allowed {100 * low:.0f}% to {100 * high:.0f}%")
    if fillers:
        report.note(f"{fillers} fill and decap cells of {fill:.0f} um2 left out; with them the cells take "
                    f"{cells + fill:.0f} um2 and the core is {100 * (cells + fill + macros) / plan['core_area']:.1f}% full")


def is_legalized(block):
    """True once every standard cell sits on a row."""
    row_y = {row.getBBox().yMin() for row in block.getRows()}
    return all(inst.getBBox().yMin() in row_y for inst in block.getInsts()
               if inst.isPlaced() and not inst.getMaster().isBlock())


def check_notch(block, plan, report):
    notch = plan["notch"]
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and overlaps(rect(block, inst.getBBox()), notch)]
    macros = [name for name in inside if block.findInst(name).getMaster().isBlock()]
    report.check(not macros, f"no macro in the notch ({len(macros)} found)")
    if is_legalized(block):
        report.check(not inside, f"no cell in the notch ({len(inside)} found{': ' + inside[0] if inside else ''})")
    else:
        # global placement lets a few cells spill over areas without rows;
        # legalization moves them onto the rows
        report.note(f"cells not yet legalized; {len(inside)} overlap the notch")

    rows = [row.getName() for row in block.getRows() if overlaps(rect(block, row.getBBox()), notch)]
    report.check(not rows, f"no row in the notch ({len(rows)} found)")

    hard = [b for b in block.getBlockages() if not b.isSoft() and covers(rect(block, b.getBBox()), notch)]
    report.check(bool(hard), "a hard placement blockage covers the notch")

    blocked = {obstruction.getBBox().getTechLayer().getName()
               for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and covers(rect(block, obstruction.getBBox()), notch)}
    missing = [layer for layer in ROUTING_LAYERS if layer not in blocked]
    report.check(not missing, f"routing blockages over the notch on {', '.join(ROUTING_LAYERS)}"
                 + (f" (missing {', '.join(missing)})" if missing else ""))

    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(rect(block, shape), notch):
                    wires += 1
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                if overlaps(rect(block, segment.shape), notch):
                    wires += 1
    report.check(wires == 0, f"no wire in the notch ({wires} found)")


def macro_instances(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_macros(block, plan, report):
    macros = macro_instances(block)
    sites = plan["macros"]
    names = " ".join(inst.getName() for inst in macros)
    absent = [wrapper for wrapper in sites if not re.search(rf"(^|[\s./]){wrapper}[./]u_macro(\s|$)", names)]
    report.check(not absent, f"{len(macros)} macros, the floorplan has {len(sites)}"
                 + (f" (none under {', '.join(absent)})" if absent else ""))
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in UPRIGHT]
    report.check(not turned, "no macro turned by 90 degrees" + (f" ({', '.join(turned)})" if turned else ""))

    for inst in macros:
        name = inst.getName()
        wrapper = re.sub(r"[./]u_macro$", "", name).split(".")[-1].split("/")[-1]
        site = sites.get(wrapper)
        if site is None:
            report.check(False, f"{name} has a site in the floorplan")
            continue
        box = rect(block, inst.getBBox())
        moved = max(abs(box[0] - site["box"][0]), abs(box[1] - site["box"][1]))
        report.check(moved <= POSITION_TOLERANCE and inst.getOrient() == site["orient"],
                     f"{wrapper} at ({box[0]:.2f}, {box[1]:.2f}) {inst.getOrient()}, "
                     f"floorplan ({site['box'][0]}, {site['box'][1]}) {site['orient']}, pins face {site['pins']}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{wrapper} is fixed ({inst.getPlacementStatus()})")
        report.check(covers(plan["core"], box), f"{wrapper} lies inside the core")

    boxes = [(inst.getName(), rect(block, inst.getBBox())) for inst in macros]
    channel = plan["channel"]
    close = []
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            grown = [b[0] - channel + 0.01, b[1] - channel + 0.01, b[2] + channel - 0.01, b[3] + channel - 0.01]
            if overlaps(a, grown):
                close.append(f"{name_a} and {name_b}")
    report.check(not close, f"channels of at least {channel} um between macros" +
                 (f" ({close[0]})" if close else ""))

    soft = [rect(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    unguarded = [region for region in plan["soft_blockages"]
                 if not any(covers(found, region) for found in soft)]
    report.check(not unguarded, f"soft blockages over the {len(plan['soft_blockages'])} narrow macro channels")


def check_keepouts(block, plan, report):
    keepout = plan["keepout"]
    halos = [[box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout]
             for box in (rect(block, inst.getBBox()) for inst in macro_instances(block))]
    rows = [row.getName() for row in block.getRows()
            if any(overlaps(rect(block, row.getBBox()), halo) for halo in halos)]
    report.check(not rows, f"no row within {keepout} um of a macro ({len(rows)} found)")

    cells = [inst for inst in block.getInsts()
             if inst.isPlaced() and not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
    legal = is_legalized(block)
    intruders = [inst.getName() for inst in cells
                 if any(overlaps(rect(block, inst.getBBox()), halo) for halo in halos)]
    if legal:
        report.check(not intruders, f"no cell within {keepout} um of a macro ({len(intruders)} found"
                     + (f", {intruders[0]})" if intruders else ")"))
    else:
        report.note(f"cells not yet legalized; {len(intruders)} lie within {keepout} um of a macro")


def interface_of(name, plan):
    base = re.sub(r"\[\d+\]$", "", name)
    for interface, patterns in plan["interfaces"].items():
        if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
            return interface
    return None


def check_pins(block, plan, report):
    die = plan["die"]
    floor_y = plan["notch"][1]
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        interface = interface_of(name, plan)
        if interface is None:
            wrong.append(f"{name} has no interface")
            continue
        edge, low, high = plan["pins"][interface]
        boxes = [rect(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        x = (boxes[0][0] + boxes[0][2]) / 2
        y = (boxes[0][1] + boxes[0][3]) / 2
        if edge == "bottom":
            ok = boxes[0][1] <= die[1] + PIN_TOLERANCE and low - PIN_TOLERANCE <= x <= high + PIN_TOLERANCE
        elif edge == "left":
            ok = boxes[0][0] <= die[0] + PIN_TOLERANCE and low - PIN_TOLERANCE <= y <= high + PIN_TOLERANCE
        else:
            ok = abs(boxes[0][3] - floor_y) <= PIN_TOLERANCE and low - PIN_TOLERANCE <= x <= high + PIN_TOLERANCE
        if not ok:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f}), {interface} belongs on {edge} {low}-{high}")
    report.check(not unplaced, f"every port placed ({len(unplaced)} unplaced)")
    report.check(not wrong, "ports on their interface's edge" + (f" ({len(wrong)} off, {wrong[0]})" if wrong else ""))


def check_scan(block, report):
    scan = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        if master.findMTerm("GCLK") is not None:
            continue
        if master.findMTerm("SCD") is not None:
            scan.append(inst)
        else:
            plain.append(inst.getName())
    report.check(bool(scan), f"scan flops present ({len(scan)})")
    report.check(not plain, f"every flop is a scan flop ({len(plain)} plain" + (f", {plain[0]})" if plain else ")"))

    loose = [inst.getName() for inst in scan
             if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCD").getNet() is None]
    if loose:
        report.note(f"chains not stitched: {len(loose)} scan flops have an open SCE or SCD")
        return
    off_enable = [inst.getName() for inst in scan if source(inst.findITerm("SCE")) != "scan_en"]
    report.check(not off_enable, f"every scan enable driven from scan_en ({len(off_enable)} elsewhere)")

    # follow each chain from its scan_in port to its scan_out port
    chained = set()
    broken = []
    mixed = []
    for index in range(8):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            broken.append(f"chain {index} has no scan_in port")
            continue
        net = start.getNet()
        clocks = set()
        length = 0
        reached = False
        while True:
            loads = terminal_loads(net)
            if f"port:scan_out[{index}]" in loads:
                reached = True
            following = [load for load in loads if isinstance(load, odb.dbITerm)
                         and load.getMTerm().getName() == "SCD"]
            if len(following) != 1 or following[0].getInst().getName() in chained:
                break
            flop = following[0].getInst()
            chained.add(flop.getName())
            clocks.add(source(flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("Q").getNet()
            if net is None:
                break
        if not reached:
            broken.append(f"chain {index} does not reach scan_out[{index}] after {length} flops")
        if len(clocks) > 1:
            mixed.append(f"chain {index} mixes {', '.join(sorted(clocks))}")
    report.check(not broken, "8 chains from scan_in to scan_out" + (f" ({broken[0]})" if broken else ""))
    report.check(len(chained) == len(scan), f"chains hold every scan flop ({len(chained)} of {len(scan)})")
    report.check(not mixed, "no chain mixes clocks" + (f" ({mixed[0]})" if mixed else ""))


def is_buffer(inst):
    """Buffers, inverters, delay cells and clock gates: one data input, one output."""
    master = inst.getMaster()
    if master.findMTerm("GCLK") is not None:
        return True
    if master.isSequential() or master.isBlock():
        return False
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return len(signals) == 2 and master.findMTerm("A") is not None


def source(iterm, depth=0):
    """Port that drives a pin through buffers, inverters and clock gates."""
    net = iterm.getNet()
    if net is None or depth > 32:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for pin in net.getITerms():
        if pin.isOutputSignal() and is_buffer(pin.getInst()):
            inst = pin.getInst()
            for name in ("A", "CLK"):
                upstream = inst.findITerm(name)
                if upstream is not None:
                    return source(upstream, depth + 1)
    return None


def terminal_loads(net, depth=0):
    """Loads of a net seen through buffers: input pins, and output ports as 'port:NAME'."""
    loads = []
    if depth > 32:
        return loads
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            loads.append(f"port:{bterm.getName()}")
    for pin in net.getITerms():
        if not pin.isInputSignal():
            continue
        inst = pin.getInst()
        if is_buffer(inst) and inst.getMaster().findMTerm("GCLK") is None:
            output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                loads.extend(terminal_loads(output.getNet(), depth + 1))
        else:
            loads.append(pin)
    return loads


def check_layers(block, tech, settings, report):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    report.check(low in ROUTING_LAYERS and high == "Metal5",
                 f"flow routes signals on {low} to {high}, within Metal1 to Metal5")
    top = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    if top is not None:
        report.check(top.getName() in ROUTING_LAYERS,
                     f"database routing layers end at {top.getName()}")
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = None if shape.isVia() else shape.getTechLayer()
                    if layer is not None and layer.getName() == "TopMetal2":
                        above += 1
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in ROUTING_LAYERS:
                above += 1
    report.check(above == 0, f"nothing above Metal5 but supply straps on TopMetal1 ({above} shapes)")

    pins = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    pins.add((bterm.getSigType(), box.getTechLayer().getName()))
    report.check(("POWER", "TopMetal1") in pins and ("GROUND", "TopMetal1") in pins,
                 "supply pins on TopMetal1")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.database)
    if db is None or db.getChip() is None:
        print(f"FAIL: cannot read {args.database}")
        sys.exit(2)
    block = db.getChip().getBlock()
    tech = db.getTech()
    width = microns(block, block.getDieArea().xMax())
    plan = floorplan.plan(width)
    report = Report()

    check_outline(block, plan, report)
    check_utilization(block, plan, report)
    check_notch(block, plan, report)
    check_macros(block, plan, report)
    check_keepouts(block, plan, report)
    check_pins(block, plan, report)
    check_scan(block, report)
    check_layers(block, tech, flow_settings(args.config), report)

    if report.failures:
        print(f"check_placement: {len(report.failures)} failed")
        sys.exit(1)
    print("check_placement: all passed")


if __name__ == "__main__":
    main()
