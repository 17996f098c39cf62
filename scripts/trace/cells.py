import argparse
import os
import re
import sys
from pathlib import Path

LIBERTY = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "lib" / \
    "sg13g2_stdcell_typ_1p20V_25C.lib"

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        value = match.group()
        if value.isspace() or value.startswith("/*") or value == "\\\n":
            continue
        yield value


def parse(text):
    items = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(items):
        word = items[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        following = items[index + 1] if index + 1 < len(items) else ""
        if following == ":":
            end = items.index(";", index)
            stack[-1].attributes[word] = " ".join(items[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = items.index(")", index)
            args = [a.strip('"') for a in items[index + 2:end] if a != ","]
            if end + 1 < len(items) and items[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if end + 1 < len(items) and items[end + 1] == ";" else end + 1
        else:
            raise LibertyError(f"cannot read Liberty near '{word} {following}'")
    return root


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
        raise LibertyError(f"unsupported Liberty function '{text}'")
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def cell_model(cell):
    name = cell.args[0]
    pins = {}
    for pin in cell.find("pin"):
        for pin_name in pin.args:
            pins[pin_name] = pin
    inputs = [p for p, g in pins.items() if g.attributes.get("direction") == "input"]
    outputs = [p for p, g in pins.items() if g.attributes.get("direction") == "output"]
    ports = [f"input wire {p}" for p in inputs] + [f"output wire {p}" for p in outputs]
    body = []

    flops = cell.find("ff")
    latches = cell.find("latch")
    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        # the enable latch is open while CLK is low, as the statetable gives it
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise LibertyError(f"{name}: clock gate style {gating} not modelled")
        enable = " | ".join(p for p in ("GATE", "SCE") if p in inputs)
        body.append("  logic enabled;")
        body.append(f"  always_latch if (!CLK) enabled = {enable};")
        body.append("  assign GCLK = CLK & enabled;")
        return module(name, ports, body)
    if cell.find("statetable"):
        raise LibertyError(f"{name}: statetable outside a clock gate")

    for group in flops + latches:
        state, inverse = group.args
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        if clear and preset:
            raise LibertyError(f"{name}: clear and preset together are not modelled")
        body.append(f"  logic {state};")
        body.append(f"  wire {inverse} = ~{state};")
        if group.kind == "ff":
            clock = group.attributes["clocked_on"]
            if not re.fullmatch(r"\w+", clock):
                raise LibertyError(f"{name}: clock '{clock}' not modelled")
            edges = [f"posedge {clock}"]
            force = None
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                text = group.attributes.get(kind)
                if text:
                    match = re.fullmatch(r"!(\w+)", text)
                    if not match:
                        raise LibertyError(f"{name}: {kind} '{text}' not modelled")
                    edges.append(f"negedge {match.group(1)}")
                    force = (f"!{match.group(1)}", value)
            body.append(f"  always_ff @({' or '.join(edges)})")
            if force:
                body.append(f"    if ({force[0]}) {state} <= {force[1]};")
                body.append(f"    else {state} <= {expression(group.attributes['next_state'])};")
            else:
                body.append(f"    {state} <= {expression(group.attributes['next_state'])};")
        else:
            enable = expression(group.attributes["enable"])
            data = expression(group.attributes["data_in"])
            if clear:
                body.append(f"  always_latch if ({expression(clear)}) {state} = 1'b0;")
                body.append(f"    else if ({enable}) {state} = {data};")
            elif preset:
                body.append(f"  always_latch if ({expression(preset)}) {state} = 1'b1;")
                body.append(f"    else if ({enable}) {state} = {data};")
            else:
                body.append(f"  always_latch if ({enable}) {state} = {data};")

    for output in outputs:
        pin = pins[output]
        function = pin.attributes.get("function")
        if function is None:
            raise LibertyError(f"{name}: output {output} has no function")
        if "three_state" in pin.attributes:
            raise LibertyError(f"{name}: three-state output {output} not modelled")
        body.append(f"  assign {output} = {expression(function)};")
    return module(name, ports, body)


def module(name, ports, body):
    lines = [f"module {name} ("]
    lines += [f"  {port}," for port in ports[:-1]] + [f"  {ports[-1]}", ");"] if ports else [");"]
    return "\n".join(lines + body + ["endmodule", ""])


def netlist_cells(paths):
    cells = set()
    for path in paths:
        text = Path(path).read_text()
        cells.update(re.findall(r"^\s*(sg13g2_\w+)\s", text, re.MULTILINE))
    return cells


def main(argv):
    parser = argparse.ArgumentParser(description="Verilator models of the kit's standard cells, from Liberty")
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+", help="netlists or RTL files whose sg13g2 cells are modelled")
    args = parser.parse_args(argv)
    try:
        if not LIBERTY.is_file():
            raise LibertyError(f"no Liberty file at {LIBERTY}")
        library = parse(LIBERTY.read_text()).find("library")[0]
        cells = {cell.args[0]: cell for cell in library.find("cell")}
        wanted = netlist_cells(args.sources)
        missing = sorted(wanted - set(cells))
        if missing:
            raise LibertyError(f"cells not in the Liberty file: {', '.join(missing)}")
        models = [cell_model(cells[name]) for name in sorted(wanted)]
    except (LibertyError, OSError, KeyError, IndexError) as error:
        print(f"cells: FAIL: {error}")
        return 1
    header = f"// generated by scripts/trace/cells.py from {LIBERTY.name}\n`timescale 1ns/1ps\n\n"
    Path(args.output).write_text(header + "\n".join(models))
    print(f"cells: {len(models)} cell models in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
