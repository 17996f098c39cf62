"""Picture of a routed ubd_top database: macros by name and standard cells coloured by top-level unit.

IMAGE_DB=... IMAGE_PNG=... openroad -python -exit scripts/layout_image.py [--width 1000]
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

UNITS = [
    ("u_phy_in", "#e6194b"),
    ("u_tracker", "#f58231"),
    ("u_xgem_parse", "#ffe119"),
    ("u_grant_in", "#bcf60c"),
    ("u_ks_sched", "#3cb44b"),
    ("u_xor", "#46f0f0"),
    ("u_delay_line", "#4363d8"),
    ("u_egress", "#911eb4"),
    ("u_frag", "#f032e6"),
    ("u_regs", "#800000"),
    ("u_apb u_cdc", "#808000"),
    ("memory wrappers", "#9a6324"),
    ("clock tree", "#000075"),
    ("unassigned", "#c8c8c8"),
]
WRAPPERS = re.compile(r"^u_(fifo|key_store|grant_hist|frag_ctx|onu_table)")
PREFIX = re.compile(r"^(u_[a-z0-9_]+?)(?:\\?\[|\.|$)")
NEIGHBOUR_PINS = 16
ROUNDS = 6


def unit_of(name):
    match = PREFIX.match(name)
    if match is None:
        return None
    unit = match.group(1)
    if WRAPPERS.match(unit):
        return "memory wrappers"
    if unit in ("u_apb", "u_cdc"):
        return "u_apb u_cdc"
    if unit.startswith("u_rst_sync"):
        return "u_regs"
    return unit if unit in dict(UNITS) else None


def dump(database, table):
    """Cell boxes with a unit each, from the netlist names and, for unnamed logic, from their neighbours."""
    import odb

    db = odb.read_db(odb.dbDatabase.create(), database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    cells = []
    macros = []
    index = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        rect = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
        if master.isBlock():
            macros.append((inst.getName().split(".")[0], rect))
            continue
        if master.isFiller() or not inst.isPlaced():
            continue
        name = inst.getName()
        unit = unit_of(name)
        if unit is None and re.match(r"^(clkbuf|clkload|delaybuf)", name):
            unit = "clock tree"
        index[name] = len(cells)
        cells.append([rect, unit])

    # unnamed logic takes the unit most of its neighbours have
    neighbours = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        members = [index[i.getInst().getName()] for i in net.getITerms() if i.getInst().getName() in index]
        if 1 < len(members) <= NEIGHBOUR_PINS:
            for member in members:
                neighbours[member].extend(m for m in members if m != member)
    for _ in range(ROUNDS):
        updates = {}
        for number, cell in enumerate(cells):
            if cell[1] is not None:
                continue
            votes = collections.Counter(cells[m][1] for m in neighbours[number] if cells[m][1] not in (None, "clock tree"))
            if votes:
                updates[number] = votes.most_common(1)[0][0]
        if not updates:
            break
        for number, unit in updates.items():
            cells[number][1] = unit

    die = block.getDieArea()
    with open(table, "w") as out:
        out.write(f"die\t{die.xMin() / scale}\t{die.yMin() / scale}\t{die.xMax() / scale}\t{die.yMax() / scale}\n")
        for name, rect in macros:
            out.write("macro\t{}\t{}\t{}\t{}\t{}\n".format(*rect, name))
        for rect, unit in cells:
            out.write("cell\t{}\t{}\t{}\t{}\t{}\n".format(*rect, unit or "unassigned"))
    counts = collections.Counter(unit or "unassigned" for _, unit in cells)
    print("cells per unit: " + ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))


def draw(table, image, width):
    import pya

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.cell(layout.add_cell("ubd_top"))
    layers = {unit: layout.layer(number + 1, 0) for number, (unit, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    label_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    key_layer = layout.layer(103, 0)
    die = None
    with open(table) as rows:
        for row in rows:
            kind, *fields = row.rstrip("\n").split("\t")
            box = pya.DBox(*map(float, fields[:4]))
            if kind == "die":
                die = box
                top.shapes(die_layer).insert(box)
            elif kind == "macro":
                top.shapes(macro_layer).insert(box)
                label = pya.DText(fields[4], box.center().x, box.center().y)
                label.halign = pya.HAlign.HAlignCenter
                label.valign = pya.VAlign.VAlignCenter
                top.shapes(label_layer).insert(label)
            else:
                top.shapes(layers[fields[4]]).insert(box)

    # legend right of the die
    step = die.height() / (len(UNITS) + 1)
    left = die.right + 0.04 * die.width()
    for number, (unit, _) in enumerate(UNITS):
        y = die.top - (number + 1) * step
        top.shapes(layers[unit]).insert(pya.DBox(left, y, left + 0.6 * step, y + 0.6 * step))
        key = pya.DText(unit, left + 0.8 * step, y + 0.3 * step)
        key.valign = pya.VAlign.VAlignCenter
        top.shapes(key_layer).insert(key)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    view.clear_layers()
    styles = [(layers[unit], colour, colour, 0) for unit, colour in UNITS]
    styles += [(macro_layer, "#e0e0e0", "#404040", 1), (die_layer, "#ffffff", "#000000", 1)]
    for layer, fill, frame, hollow in styles:
        node = pya.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    for layer in (label_layer, key_layer):
        node = pya.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0"
        node.frame_color = 0x000000
        node.fill_color = 0x000000
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = pya.DBox(die.left - 10, die.bottom - 10, left + 0.3 * die.width(), die.top + 10)
    view.zoom_box(frame)
    height = int(round(width * frame.height() / frame.width()))
    view.save_image(image, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()
    database = os.environ["IMAGE_DB"]
    image = os.environ["IMAGE_PNG"]
    with tempfile.TemporaryDirectory() as folder:
        table = os.path.join(folder, "cells.tsv")
        dump(database, table)
        subprocess.run(["klayout", "-b", "-nc", "-rx", "-r", os.path.abspath(__file__),
                        "-rd", f"table={table}", "-rd", f"image={image}", "-rd", f"width={args.width}"], check=True)
    print(f"{image}: {os.path.getsize(image)} bytes")


if "table" in globals():
    draw(table, image, int(width))  # noqa: F821 (klayout -rd sets them)
elif __name__ == "__main__":
    main()
