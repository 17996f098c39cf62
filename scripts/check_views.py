import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOPMETAL2 = 134
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SPEF_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["ubd_func.sdc", "ubd_shift.sdc"]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}: {text}")
        if not passed:
            self.failures += 1


def read_manifest(path):
    manifest = {}
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            manifest[key] = value.strip()
    return manifest


def openroad(script, log, **variables):
    env = dict(os.environ, **{f"VIEWS_{key.upper()}": str(value) for key, value in variables.items()})
    with open(log, "w") as out:
        done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit",
                               str(ROOT / "scripts/views" / script)], env=env, stdout=out,
                              stderr=subprocess.STDOUT)
    return done.returncode == 0


def read_lef(path, top):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
            macro["name"] = words[1] if inside else macro.get("name")
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            inside = False
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
    return macro


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def liberty_pins(path):
    text = path.read_text()
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text))
    return (cell.group(1) if cell else None), pins


def sdc_clocks(path):
    """{clock: [period, setup uncertainty, hold uncertainty]} and {port: load} from a written SDC."""
    clocks = {}
    loads = {}
    for line in path.read_text().splitlines():
        found = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
        if found:
            clocks[found.group(1)] = [float(found.group(2)), 0.0, 0.0]
        found = re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$", line)
        if found and found.group(3) in clocks:
            clocks[found.group(3)][1 if found.group(1) == "setup" else 2] = float(found.group(2))
        found = re.match(r"set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$", line)
        if found:
            loads[found.group(2)] = float(found.group(1))
    return clocks, loads


def check_sdc(model_sdc, out, clock, ports):
    """The view SDC with the checked ports' delays replaced by 0 against the clock's ideal edge."""
    lines = []
    for line in model_sdc.read_text().splitlines():
        if re.match(r"set_(input|output)_delay ", line) and \
                any(line.endswith(f"[get_ports {{{port}}}]") for port in ports):
            continue
        lines.append(line)
    lines.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{ports[0]}}}]")
    lines.append(f"set_output_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{ports[1]}}}]")
    out.write_text("\n".join(lines) + "\n")


def wrapper(ports, top, out):
    """A top that connects every signal port of the block to a port of its own name."""
    buses = {}
    for name, direction, _ in ports:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        bus = buses.setdefault(base, {"direction": direction.lower(), "indices": []})
        if index is not None:
            bus["indices"].append(index)
    declarations = []
    for base, bus in sorted(buses.items()):
        width = f"[{max(bus['indices'])}:{min(bus['indices'])}] " if bus["indices"] else ""
        declarations.append(f"  {bus['direction']} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses))
    out.write_text(f"module views_top ({', '.join(sorted(buses))});\n" + "\n".join(declarations) +
                   f"\n  {top} u_block (\n    {connections}\n  );\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="reads a level's hand-off views back")
    parser.add_argument("views", type=Path)
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--input", default="phy_data[0]")
    parser.add_argument("--output", default="m_axis_tdata[0]")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--reference", type=Path,
                        help="the block's own timing, kept here and read back if it exists")
    args = parser.parse_args()

    views = args.views
    manifest = read_manifest(views / "manifest")
    top = manifest["top"]
    report = Report()
    work = Path(tempfile.mkdtemp(prefix="check_views."))

    # block's own timing
    lef_path = views / f"{top}.lef"
    lib_path = views / f"{top}_{args.corner}.lib"
    spef_path = views / f"{top}_{args.corner}.spef"
    if args.reference and args.reference.exists():
        block = json.loads(args.reference.read_text())
    else:
        sdc = work / "block.sdc"
        check_sdc(views / "model.sdc", sdc, args.clock, [args.input, args.output])
        derates = work / "derates.sdc"
        derates.write_text("".join(line + "\n" for line in Path(manifest["sdc"]).read_text().splitlines()
                                   if line.startswith("set_timing_derate")))
        result = args.reference or work / "block.json"
        if not openroad("block.tcl", work / "block.log", libs=manifest[f"libs_{args.corner}"],
                        odb=manifest["odb"], spef=spef_path, check_sdc=sdc, derates=derates,
                        input=args.input, output=args.output, result=result):
            print(f"FAIL: the block's own timing session stopped, see {work}/block.log")
            return 1
        block = json.loads(result.read_text())
    die = block["die"]
    notch = block["notch"]
    width, height = die[2] - die[0], die[3] - die[1]
    signals = {name: direction for name, direction, kind in block["ports"] if kind not in SUPPLIES.values()}

    # abstract
    lef = read_lef(lef_path, top)
    report.check(lef.get("name") == top, f"{lef_path.name} holds macro {top}")
    size = lef["size"] or (0.0, 0.0)
    report.check(abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                 f"LEF size {size[0]} x {size[1]} um, outline {width} x {height} um")
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in SUPPLIES.values()}
    missing = sorted(set(signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(signals))
    turned = sorted(name for name in set(signals) & set(lef_signals)
                    if lef_signals[name] != signals[name])
    report.check(not missing and not extra and not turned,
                 f"LEF signal pins: {len(lef_signals)} of {len(signals)} ports"
                 + (f", missing {missing[:5]}" if missing else "")
                 + (f", not ports {extra[:5]}" if extra else "")
                 + (f", direction differs {turned[:5]}" if turned else ""))
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report.check(pin is not None and pin["use"] == use and layers == ["TopMetal1"],
                     f"supply pin {name}: " + (f"USE {pin['use']}, {len(pin['shapes'])} shapes on {layers}"
                                               if pin else "absent"))
    covered = [layer for layer in ROUTING_LAYERS if lef["obstructions"].get(layer)]
    report.check(covered == ROUTING_LAYERS, f"LEF obstructions on {covered}")
    on_topmetal2 = len(lef["obstructions"].get("TopMetal2", [])) + sum(
        1 for pin in lef["pins"].values() for layer, _ in pin["shapes"] if layer == "TopMetal2")
    report.check(on_topmetal2 == 0, f"LEF shapes on TopMetal2: {on_topmetal2}")
    if notch:
        inner = [notch[0] + 0.01, notch[1] + 0.01, notch[2] - 0.01, notch[3] - 0.01]
        blocked = sum(1 for layer in ROUTING_LAYERS for box in lef["obstructions"].get(layer, [])
                      if overlaps(box, inner))
        report.check(blocked == 0, f"LEF obstructions in the notch {notch}: {blocked}")
        outline = lef["obstructions"].get("OVERLAP", [])
        expected = width * height - area(notch)
        clear = not any(overlaps(box, inner) for box in outline)
        report.check(outline and clear and abs(sum(area(box) for box in outline) - expected) < 1.0,
                     f"LEF OVERLAP outline: {len(outline)} rectangles, {sum(area(box) for box in outline):.1f}"
                     f" um2 for {expected:.1f}, notch left out: {clear}")

    # timing model
    cell, pins = liberty_pins(lib_path)
    report.check(cell == top, f"{lib_path.name} holds cell {cell}")
    missing = sorted(set(signals) - pins)
    report.check(not missing, f"Liberty pins: {len(missing)} ports missing {missing[:5]}")
    clocks, loads = sdc_clocks(views / "model.sdc")
    wrapper([port for port in block["ports"] if port[2] not in SUPPLIES.values()], top, work / "views_top.v")
    result = work / "macro.json"
    if openroad("macro.tcl", work / "macro.log", tech_lef=manifest["tech_lef"], lef=lef_path, lib=lib_path,
                wrapper=work / "views_top.v", clocks=" ".join(f"{name} {' '.join(map(str, values))}"
                                                              for name, values in clocks.items()),
                clock=args.clock, input=args.input, output=args.output,
                load=loads.get(args.output, 0.0), result=result):
        macro = json.loads(result.read_text())
        period, setup, hold = clocks[args.clock]
        figures = [("input_setup_slack", f"setup arc {args.input} to {args.clock}", lambda s: period - setup - s),
                   ("input_hold_slack", f"hold arc {args.input} to {args.clock}", lambda s: -s - hold),
                   ("output_setup_slack", f"{args.clock} to {args.output}, late", lambda s: period - setup - s),
                   ("output_hold_slack", f"{args.clock} to {args.output}, early", lambda s: s + hold)]
        for key, label, arc in figures:
            if block[key] is None or macro[key] is None:
                report.check(False, f"{label}: no path (block {block[key]}, model {macro[key]})")
                continue
            difference = arc(macro[key]) - arc(block[key])
            report.check(abs(difference) <= args.tolerance,
                         f"{label} at {args.corner}: model {arc(macro[key]):.4f} ns, block {arc(block[key]):.4f} ns,"
                         f" difference {difference:+.4f} (at most {args.tolerance})")
            derated = block.get(f"{key}_derated")
            if derated is not None:
                print(f"note: {label}: {arc(derated):.4f} ns with the database's derates, which the model leaves out"
                      f" ({arc(derated) - arc(macro[key]):+.4f})")
    else:
        report.check(False, f"the LEF and Liberty model do not load as a macro, see {work}/macro.log")

    # layout
    gds_path = views / f"{top}.gds"
    layout = db.Layout()
    layout.read(str(gds_path))
    cell = layout.top_cell()
    box = cell.dbbox()
    report.check(cell.name == top, f"GDS top cell {cell.name}")
    report.check(abs(box.left - die[0]) < 1e-3 and abs(box.bottom - die[1]) < 1e-3 and
                 abs(box.right - die[2]) < 1e-3 and abs(box.top - die[3]) < 1e-3,
                 f"GDS bounding box {box.left}, {box.bottom} to {box.right}, {box.top} um")
    shapes = sum(sum(1 for _ in cell.begin_shapes_rec(index)) for index in layout.layer_indexes()
                 if layout.get_info(index).layer == TOPMETAL2)
    report.check(shapes == 0, f"GDS shapes on TopMetal2: {shapes}")

    # netlist
    result = work / "netlist.json"
    if openroad("netlist.tcl", work / "netlist.log", tech_lef=manifest["tech_lef"],
                cell_lefs=manifest["cell_lefs"], netlist=views / f"{top}.v", top=top, result=result):
        netlist = json.loads(result.read_text())
        ports = {name for name, _, _ in block["ports"]}
        missing = sorted(set(signals) - set(netlist["ports"]))
        report.check(not missing, f"netlist ports: {len(netlist['ports'])}, {len(missing)} missing {missing[:5]}")
        report.check(netlist["instances"] == block["logic_instances"],
                     f"netlist instances: {netlist['instances']}, database without physical-only cells:"
                     f" {block['logic_instances']} ({len(ports)} ports with the supplies)")
    else:
        report.check(False, f"the netlist does not link, see {work}/netlist.log")

    # parasitics and modes
    for corner in SPEF_CORNERS:
        path = views / f"{top}_{corner}.spef"
        head = ""
        if path.exists():
            with open(path) as spef:
                head = spef.read(2000)
        report.check(f'*DESIGN "{top}"' in head, f"{path.name} names design {top}")
    for mode in MODES:
        copied = views / mode
        report.check(copied.exists() and copied.read_bytes() == (ROOT / "constraints" / mode).read_bytes(),
                     f"{mode} is the committed constraints file")

    if report.failures:
        print(f"check_views: {views}, {report.failures} failed (work files in {work})")
        return 1
    shutil.rmtree(work)
    print(f"check_views: {views}, all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
