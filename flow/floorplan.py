#!/usr/bin/env python3
"""L-shaped floorplan of ubd_top: outline, macro sites, channels and pin regions."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ASPECT = 1.6
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.45
CORE_MARGIN = 10.0
CHANNEL = 40.0
KEEPOUT = 10.0
SOFT_CHANNEL_MAX = 60.0
PIN_GAP = 10.0
SOUTH_WEST_PINS = 360.0
GRID = 0.005
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

MACROS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (685.49, 219.77),
}

INSTANCES = {
    "u_frag_ctx_lo": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_frag_ctx_hi": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_key_store_lo": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_key_store_hi": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_grant_hist_lo": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_grant_hist_hi": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_onu_table": "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "u_fifo_0_lo": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_fifo_0_hi": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_fifo_1_lo": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_fifo_1_hi": "RM_IHPSG13_2P_512x32_c2_bm_bist",
}

# logic bands between macro rows, in um
# No signal layer crosses a macro upright (Metal4 is the macros' own, and
# signals stop at Metal5, which runs across), so every macro row inside the
# core is a wall that upright nets must go round. With the key store row in
# the middle of the south strip (runs route_int5, r2 and r3), hundreds of nets
# between ubd_frag, the parser and the engines went round it: run r3 routed
# 486 nets over 100 um longer than their pins' span, one of 181 um span over
# 1238 um. The key store row therefore stands against the lower FIFO row,
# pins down toward the engines, and the south strip is one band from the
# fragment contexts to the key store.
GRANT_BAND = 120.0
EGRESS_BAND = 200.0
TRACKER_BAND_MIN = 150.0

# port groups: each pattern is matched against the port name without its index
INTERFACES = {
    "phy": ["phy_*"],
    "grant": ["grant_*"],
    "egress": ["m_axis_*"],
    "apb": ["apb_*", "pclk", "presetn"],
    "scan": ["scan_*"],
    "clock": ["clk", "rst_n"],
}

# macro pins are on the bottom edge in R0, on the top edge in MX
FACING = {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}


def snap(value, step=GRID):
    return round(round(value / step) * step, 3)


def box(x, y, width, height):
    return [snap(x), snap(y), snap(x + width), snap(y + height)]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value, step, up=True):
    """value moved up (or down) to a multiple of step."""
    count = value / step
    count = math.ceil(count - 1e-6) if up else math.floor(count + 1e-6)
    return snap(count * step)


def outline(width):
    height = width / ASPECT
    die = [0.0, 0.0, snap(width), snap(height)]
    notch = [snap(width * (1 - NOTCH_WIDTH)), snap(height * (1 - NOTCH_HEIGHT)), die[2], die[3]]
    # the core is on the site grid, as the floorplan initializer would round it
    core = [on_grid(CORE_MARGIN, SITE_WIDTH), on_grid(CORE_MARGIN, ROW_HEIGHT),
            on_grid(width - CORE_MARGIN, SITE_WIDTH, up=False)]
    core.append(snap(core[1] + on_grid(height - CORE_MARGIN - core[1], ROW_HEIGHT, up=False)))
    return die, notch, core


def core_area(width):
    """Area of the L-shaped core in um2."""
    _, notch, core = outline(width)
    full = (core[2] - core[0]) * (core[3] - core[1])
    cut = max(0.0, core[2] - notch[0]) * max(0.0, core[3] - notch[1])
    return full - cut


def macro_area():
    return sum(MACROS[master][0] * MACROS[master][1] for master in INSTANCES.values())


def width_for(cell_area, utilization):
    """Smallest W, on a 10 um step, at which cells and macros fill at most the target share."""
    need = (cell_area + macro_area()) / utilization
    width = 1000.0
    while core_area(width) < need:
        width += 10.0
    return width


def place_macros(die, notch, core):
    left, bottom, right, top = core
    sites = {}

    def put(name, x, y, orient, east=False, north=False):
        # anchored to the east or north edge: round toward it, else away from the south-west
        width, height = MACROS[INSTANCES[name]]
        x = left + on_grid(x - left, SITE_WIDTH, up=not east)
        y = bottom + on_grid(y - bottom, ROW_HEIGHT, up=not north)
        sites[name] = {"box": box(x, y, width, height), "orient": orient,
                       "master": INSTANCES[name], "pins": FACING[orient]}

    two_port_w, two_port_h = MACROS["RM_IHPSG13_2P_512x32_c2_bm_bist"]
    key_w, key_h = MACROS["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    onu_w, onu_h = MACROS["RM_IHPSG13_1P_64x64_c2_bm_bist"]

    # south-west: fragment contexts on the south edge, pins up
    put("u_frag_ctx_lo", left, bottom, "MX")
    put("u_frag_ctx_hi", left + two_port_w + CHANNEL, bottom, "MX")

    # east band under the notch: grant history as a facing pair, ONU table above
    east = right - two_port_w
    put("u_grant_hist_lo", east, bottom, "MX", east=True)
    put("u_grant_hist_hi", east, bottom + two_port_h + GRANT_BAND, "R0", east=True)
    put("u_onu_table", right - onu_w, bottom + 2 * two_port_h + GRANT_BAND + CHANNEL, "MX", east=True)

    # north-west arm: egress FIFO in two rows facing the egress band
    upper_y = top - two_port_h
    lower_y = upper_y - EGRESS_BAND - two_port_h
    put("u_fifo_0_lo", left, upper_y, "R0", north=True)
    put("u_fifo_0_hi", left + two_port_w + CHANNEL, upper_y, "R0", north=True)
    put("u_fifo_1_lo", left, lower_y, "MX", north=True)
    put("u_fifo_1_hi", left + two_port_w + CHANNEL, lower_y, "MX", north=True)

    # key store: a row under the lower FIFO row, one channel below it, pins
    # down toward the engines in the south strip
    key_y = sites["u_fifo_1_lo"]["box"][1] - CHANNEL - key_h
    put("u_key_store_lo", left, key_y, "R0", north=True)
    put("u_key_store_hi", left + key_w + CHANNEL, key_y, "R0", north=True)
    return sites


def channels(sites):
    """Gaps of CHANNEL to SOFT_CHANNEL_MAX between facing macros, for soft blockages."""
    found = []
    boxes = [site["box"] for site in sites.values()]
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            for lo, hi, axis in ((a, b, 0), (b, a, 0), (a, b, 1), (b, a, 1)):
                gap = hi[axis] - lo[axis + 2]
                other = 1 - axis
                start = max(lo[other], hi[other])
                end = min(lo[other + 2], hi[other + 2])
                if CHANNEL - 1e-6 <= gap <= SOFT_CHANNEL_MAX and end > start:
                    if axis == 0:
                        found.append([lo[2], start, hi[0], end])
                    else:
                        found.append([start, lo[3], end, hi[1]])
    return [[snap(value) for value in region] for region in found]


def free_spans(low, high, blocked):
    """Parts of [low, high] not covered by any (start, end) in blocked."""
    spans = [(low, high)]
    for start, end in blocked:
        spans = [piece for span in spans for piece in
                 ((span[0], min(span[1], start)), (max(span[0], end), span[1]))
                 if piece[1] - piece[0] > 1.0]
    return spans


def pin_regions(die, notch, core, sites):
    width, height = die[2], die[3]
    on_south = [(s["box"][0] - PIN_GAP, s["box"][2] + PIN_GAP)
                for s in sites.values() if s["box"][1] <= core[1] + 1.0]
    on_west = [(s["box"][1] - PIN_GAP, s["box"][3] + PIN_GAP)
               for s in sites.values() if s["box"][0] <= core[0] + 1.0]
    south = free_spans(core[0], core[2], on_south)
    west = free_spans(core[1], core[3], on_west)

    # clock and reset at the free stretch of the south edge nearest the centre
    centre = min(south, key=lambda span: min(abs(span[0] - width / 2), abs(span[1] - width / 2)))
    clock_x = min(max(width / 2, centre[0] + PIN_GAP), centre[1] - PIN_GAP)
    clock = ["bottom", clock_x - 10.0, clock_x + 10.0]

    grant = max((span for span in south if span[1] > width / 2), key=lambda span: span[1] - span[0])
    grant = ["bottom", max(grant[0], width / 2, clock[2] + PIN_GAP), grant[1]]

    upper = [span for span in west if span[0] >= height / 2]
    egress = max(upper, key=lambda span: span[1] - span[0])
    lower = [span for span in west if span[0] < height / 2]
    south_west = min(lower, key=lambda span: span[0])
    # scan at the foot of the west edge, APB above it
    split = south_west[0] + SOUTH_WEST_PINS * 0.2
    apb_bottom = split + PIN_GAP
    apb_top = min(south_west[1], apb_bottom + SOUTH_WEST_PINS * 0.8)
    regions = {
        "clock": clock,
        "grant": grant,
        "egress": ["left", egress[0], egress[1]],
        "scan": ["left", south_west[0], split],
        "apb": ["left", apb_bottom, apb_top],
        "phy": ["notch", notch[0] + 2 * PIN_GAP, notch[2] - CORE_MARGIN - 2 * PIN_GAP],
    }
    return {name: [region[0]] + [snap(value) for value in region[1:]] for name, region in regions.items()}


def check(die, notch, core, sites):
    problems = []
    names = list(sites)
    for i, a in enumerate(names):
        box_a = sites[a]["box"]
        if box_a[0] < core[0] - 1e-6 or box_a[1] < core[1] - 1e-6 or \
                box_a[2] > core[2] + 1e-6 or box_a[3] > core[3] + 1e-6:
            problems.append(f"{a} leaves the core")
        grown = [notch[0] - CHANNEL, notch[1] - CHANNEL, notch[2], notch[3]]
        if overlap(box_a, grown):
            problems.append(f"{a} is within {CHANNEL} um of the notch")
        for b in names[i + 1:]:
            box_b = sites[b]["box"]
            grown = [box_b[0] - CHANNEL, box_b[1] - CHANNEL, box_b[2] + CHANNEL, box_b[3] + CHANNEL]
            if overlap(box_a, grown):
                problems.append(f"{a} and {b} are closer than {CHANNEL} um")
    onu = sites["u_onu_table"]["box"]
    if notch[1] - onu[3] < TRACKER_BAND_MIN:
        problems.append("no room for the tracker band under the notch")
    return problems


def plan(width):
    die, notch, core = outline(width)
    sites = place_macros(die, notch, core)
    result = {
        "width": snap(width),
        "die": die,
        "core": core,
        "notch": notch,
        "core_area": round(core_area(width), 1),
        "macro_area": round(macro_area(), 1),
        "keepout": KEEPOUT,
        "channel": CHANNEL,
        "macros": sites,
        "soft_blockages": channels(sites),
        "pins": pin_regions(die, notch, core, sites),
        "interfaces": INTERFACES,
    }
    result["problems"] = check(die, notch, core, sites)
    return result


def cell_area_from_report(path, without_buffers=True):
    """Standard-cell area of a Yosys stat report, macros and optionally buffers left out."""
    text = Path(path).read_text()
    chip = re.findall(r"Chip area for module '\\?ubd_top': ([\d.]+)", text)
    if not chip:
        raise SystemExit(f"no chip area in {path}")
    area = float(chip[-1]) - macro_area()
    if without_buffers:
        for count, total, cell in re.findall(r"^\s*(\d+)\s+([\d.Ee+-]+)\s+(sg13g2_buf_\d+)\s*$", text, re.M):
            area -= float(total)
    return area


def write_if_changed(path, text):
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(result, path):
    lines = ["# generated by flow/floorplan.py", ""]
    for key in ("width", "core_area", "keepout", "channel"):
        lines.append(f"set ::ubd_plan({key}) {result[key]}")
    for key in ("die", "core", "notch"):
        lines.append(f"set ::ubd_plan({key}) {tcl_list(result[key])}")
    lines.append("")
    lines.append("set ::ubd_plan(macros) {")
    for name, site in result["macros"].items():
        lines.append(f"  {{{name} {site['master']} {site['box'][0]} {site['box'][1]} {site['orient']}}}")
    lines.append("}")
    lines.append("set ::ubd_plan(soft_blockages) {")
    for region in result["soft_blockages"]:
        lines.append(f"  {tcl_list(region)}")
    lines.append("}")
    lines.append("set ::ubd_plan(pins) {")
    for name, region in result["pins"].items():
        lines.append(f"  {name} {tcl_list(region)}")
    lines.append("}")
    lines.append("set ::ubd_plan(interfaces) {")
    for name, patterns in result["interfaces"].items():
        lines.append(f"  {name} {tcl_list(patterns)}")
    lines.append("}")
    write_if_changed(path, "\n".join(lines) + "\n")


def write_make(result, path):
    die = " ".join(str(value) for value in result["die"])
    core = " ".join(str(value) for value in result["core"])
    write_if_changed(path, "# generated by flow/floorplan.py\n"
                     f"export DIE_AREA = {die}\n"
                     f"export CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--width", type=float, help="box width in um")
    source.add_argument("--synth-stat", help="Yosys stat report of the first synthesis")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--out", required=True, help="folder for plan.tcl, plan.mk and plan.json")
    args = parser.parse_args()

    width = 2700.0
    cell_area = None
    if args.width:
        width = args.width
    elif args.synth_stat and Path(args.synth_stat).exists():
        cell_area = cell_area_from_report(args.synth_stat)
        width = width_for(cell_area, args.utilization)

    result = plan(width)
    if cell_area is not None:
        # the macros set a lower bound on the outline whatever the cell area
        while result["problems"] and width < 4000.0:
            width += 10.0
            result = plan(width)
    result["cell_area"] = cell_area
    if cell_area is not None:
        result["utilization"] = round((cell_area + result["macro_area"]) / result["core_area"], 4)
    if result["problems"]:
        for problem in result["problems"]:
            print(f"floorplan: {problem}", file=sys.stderr)
        sys.exit(1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tcl(result, out / "plan.tcl")
    write_make(result, out / "plan.mk")
    write_if_changed(out / "plan.json", json.dumps(result, indent=1) + "\n")
    summary = f"W {result['width']} um, H {result['die'][3]} um, L-shaped core {result['core_area']:.0f} um2"
    if cell_area is not None:
        summary += f", cells {cell_area:.0f} um2, utilization {100 * result['utilization']:.1f}%"
    print(f"floorplan: {summary}")


if __name__ == "__main__":
    main()
