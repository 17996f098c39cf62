import os
import re
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
STDCELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  """, re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text, path):
    line = 1
    position = 0
    size = len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(Path(path).read_text(), path))
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return item

    def identifier(self):
        kind, value, _ = self.peek()
        if kind == "escaped":
            self.index += 1
            return value
        if kind == "name":
            self.index += 1
            return value
        self.fail("expected a name")

    def fail(self, message):
        kind, value, line = self.peek()
        raise NetlistError(f"{self.path}:{line}: {message}, found '{value}'")


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return None
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{b}" for b in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.read()

    def read(self):
        reader = Reader(self.path)
        modules = 0
        while reader.peek()[0] != "end":
            reader.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: more than one module")
            self.name = reader.identifier()
            reader.take("(")
            while reader.peek()[1] != ")":
                self.port_order.append(reader.identifier())
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            while reader.peek()[1] != "endmodule":
                self.statement(reader)
            reader.take("endmodule")

    def range(self, reader):
        if reader.peek()[1] != "[":
            return None
        reader.take("[")
        msb = int(reader.take()[1])
        reader.take(":")
        lsb = int(reader.take()[1])
        reader.take("]")
        return msb, lsb

    def statement(self, reader):
        kind, word, line = reader.peek()
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            bounds = self.range(reader)
            while True:
                name = reader.identifier()
                if bounds:
                    self.vectors[name] = bounds
                if word != "wire":
                    self.ports[name] = word
                if reader.peek()[1] == ",":
                    reader.take()
                    continue
                break
            reader.take(";")
            return
        if word == "assign":
            reader.take()
            target = self.expression(reader)
            reader.take("=")
            source = self.expression(reader)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{self.path}:{line}: assign widths differ")
            self.assigns.extend(zip(target, source))
            return
        if kind in ("name", "escaped"):
            cell = reader.identifier()
            name = reader.identifier()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = self.expression(reader) if reader.peek()[1] != ")" else []
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            self.instances.append((cell, name, pins, line))
            return
        reader.fail("unexpected statement")

    def expression(self, reader):
        kind, value, _ = reader.peek()
        if value == "{":
            reader.take()
            bits = []
            while True:
                bits.extend(self.expression(reader))
                if reader.peek()[1] == ",":
                    reader.take()
                    continue
                break
            reader.take("}")
            return bits
        if kind == "number":
            reader.take()
            bits = constant_bits(value)
            if bits is None:
                reader.fail("bare number in a connection")
            return bits
        name = reader.identifier()
        if reader.peek()[1] == "[":
            reader.take("[")
            high = int(reader.take()[1])
            if reader.peek()[1] == ":":
                reader.take()
                low = int(reader.take()[1])
                reader.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            reader.take("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            low, high = min(msb, lsb), max(msb, lsb)
            return [f"{name}[{i}]" for i in range(low, high + 1)]
        return [name]


class Library:
    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.latches = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name, body = match.group(1), match.group(2)
            outputs, inputs = set(), set()
            for direction, names in re.findall(r"\b(output|input)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
                target = outputs if direction == "output" else inputs
                target.update(n.strip() for n in names.split(",") if re.fullmatch(r"\w+", n.strip()))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
            if re.search(r"\bihp_dff", body):
                self.sequential.add(name)
            elif re.search(r"\bihp_latch", body) and "GCLK" not in outputs:
                self.sequential.add(name)
                self.latches.add(name)


def kit_files(cells):
    if not os.environ.get("PDK_ROOT"):
        raise NetlistError("PDK_ROOT is not set")
    stdcell = [STDCELL_MODELS / "sg13g2_stdcell.v", STDCELL_MODELS / "sg13g2_udp.v"]
    srams = []
    for cell in sorted(cells):
        if cell.startswith("RM_IHPSG13_"):
            srams.append(SRAM_MODELS / f"{cell}.v")
    if any("_1P_" in cell for cell in cells):
        srams.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in cell for cell in cells):
        srams.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    missing = [str(p) for p in stdcell + srams if not p.is_file()]
    if missing:
        raise NetlistError("missing kit model " + ", ".join(missing))
    return stdcell, srams


class Graph:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        self.cells = {}
        for cell, name, pins, line in netlist.instances:
            if cell not in library.outputs:
                raise NetlistError(f"{netlist.path}:{line}: no model for cell {cell}")
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                output = pin in library.outputs[cell]
                if not output and pin not in library.inputs[cell]:
                    raise NetlistError(f"{netlist.path}:{line}: {cell} has no pin {pin}")
                for bit in bits:
                    if output:
                        self.drive(bit, (name, pin), line)
                    else:
                        self.loads[bit].append((name, pin))
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.drive(bit, ("port", bit), 0)
                else:
                    self.loads[bit].append(("port", bit))
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source), 0)
            self.loads[source].append(("assign", target))

    def drive(self, bit, driver, line):
        if bit in self.drivers:
            raise NetlistError(f"{self.netlist.path}:{line}: net {bit} has two drivers")
        self.drivers[bit] = driver

    @staticmethod
    def buffering(cell):
        if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
            return "X", False
        if re.fullmatch(r"sg13g2_inv_\d+", cell):
            return "Y", True
        return None

    def reach(self, net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin in self.loads.get(bit, []):
                if name == "port":
                    found.append(("port", pin, parity))
                    continue
                if name == "assign":
                    pending.append((pin, parity))
                    continue
                cell, pins = self.cells[name]
                through = self.buffering(cell)
                if through and pin == "A":
                    pending.extend((b, parity ^ through[1]) for b in pins.get(through[0], []))
                elif pin == "SCD":
                    found.append(("scan", name, parity))
                elif pin == "D" and cell in self.library.latches:
                    found.append(("latch", name, parity))
        return found

    def clock_source(self, name, pin="CLK"):
        bits = self.cells[name][1].get(pin, [])
        if len(bits) != 1:
            return None
        bit = bits[0]
        for _ in range(256):
            driver = self.drivers.get(bit)
            if driver is None:
                return None
            source, source_pin = driver
            if source == "port":
                return source_pin
            if source == "assign":
                bit = source_pin
                continue
            cell, pins = self.cells[source]
            if self.buffering(cell):
                bit = pins["A"][0]
            elif "GCLK" in self.library.outputs[cell] and "CLK" in pins:
                bit = pins["CLK"][0]
            else:
                return f"{cell} {source}"
        return None


def trace_chains(graph, chains, clocks):
    netlist = graph.netlist
    library = graph.library
    problems = []
    results = []
    placed = {}
    for index in range(chains):
        start = f"scan_in[{index}]"
        finish = f"scan_out[{index}]"
        members = []
        net, parity = start, False
        error = None
        while error is None:
            found = graph.reach(net, parity)
            stages = [f for f in found if f[0] in ("scan", "latch")]
            ends = [f for f in found if f[0] == "port" and f[1].startswith("scan_out[")]
            if len(stages) + len(ends) == 0:
                error = f"{net} reaches no scan register and no scan_out"
                break
            if len(stages) + len(ends) > 1:
                names = ", ".join(f[1] for f in stages + ends)
                error = f"{net} fans out into the scan path of several stages: {names}"
                break
            if ends:
                if ends[0][1] != finish:
                    error = f"chain ends at {ends[0][1]}, not {finish}"
                else:
                    parity = ends[0][2]
                break
            kind, name, parity = stages[0]
            if name in placed:
                error = f"{name} is reached twice (chain {placed[name]})"
                break
            placed[name] = index
            members.append((kind, name))
            cell, pins = graph.cells[name]
            outputs = [(p, b) for p, b in pins.items() if p in library.outputs[cell] and b]
            if kind == "latch":
                outputs = [(p, b) for p, b in outputs if p == "Q"]
            else:
                outputs = [(p, b) for p, b in outputs if p in ("Q", "Q_N")]
            if len(outputs) != 1 or len(outputs[0][1]) != 1:
                error = f"{name} has {len(outputs)} connected outputs to follow"
                break
            pin, bits = outputs[0]
            net = bits[0]
            parity ^= pin == "Q_N"
        registers = [n for k, n in members if k == "scan"]
        latches = [n for k, n in members if k == "latch"]
        if error is None and not registers:
            error = "no scan register in the chain"
        if error is None:
            sources = {graph.clock_source(n) for n in registers}
            if sources != {clocks[index]}:
                shown = ", ".join(sorted(str(s) for s in sources))
                error = f"registers clocked from {shown}, expected {clocks[index]}"
        results.append({"chain": index, "length": len(registers), "latches": len(latches),
                        "inverted": bool(parity), "error": error, "members": registers})
        if error:
            problems.append(f"chain {index}: {error}")

    # every scan register must sit on one chain
    stranded = sorted(name for name, (cell, pins) in graph.cells.items()
                      if "SCD" in pins and cell in library.sequential and name not in placed)
    if stranded:
        problems.append(f"{len(stranded)} scan registers on no chain, e.g. {', '.join(stranded[:3])}")
    return results, problems


def delayed_models(library, cells, delay):
    lines = ["`timescale 1ns/1ps"]
    for cell in sorted(cells):
        if cell not in library.sequential:
            continue
        pins = sorted(library.inputs[cell] | library.outputs[cell])
        lines.append(f"module netsim_{cell} ({', '.join(pins)});")
        for pin in sorted(library.inputs[cell]):
            lines.append(f"  input {pin};")
        for pin in sorted(library.outputs[cell]):
            lines.append(f"  output {pin};")
            lines.append(f"  wire {pin}_undelayed;")
            lines.append(f"  assign #({delay}) {pin} = {pin}_undelayed;")
        connections = [f".{p}({p}_undelayed)" if p in library.outputs[cell] else f".{p}({p})" for p in pins]
        lines.append(f"  {cell} model ({', '.join(connections)});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def renamed_netlist(source, target, cells):
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(c) for c in sorted(cells)) + r")(\s)", re.MULTILINE)
    text = Path(source).read_text()
    Path(target).write_text(pattern.sub(lambda m: f"{m.group(1)}netsim_{m.group(2)}{m.group(3)}", text))


def load(path):
    netlist = Netlist(path)
    if netlist.name != "ubd_top":
        raise NetlistError(f"{path}: top module is {netlist.name}, not ubd_top")
    cells = {cell for cell, _, _, _ in netlist.instances}
    stdcell, srams = kit_files(cells)
    library = Library(stdcell + srams)
    return netlist, library, cells, stdcell, srams


def prepare(path, work):
    netlist, library, cells, stdcell, srams = load(path)
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sequential = cells & library.sequential

    # Register outputs go through a 50 ps wrapper. Behind a zero-delay clock tree the kit's
    # models otherwise update Q before a later leaf samples D, and shifted bits are lost.
    (work / "delayed_cells.v").write_text(delayed_models(library, sequential, "0.05"))
    renamed_netlist(path, work / "netlist.v", sequential)
    files = [work / "netlist.v", work / "delayed_cells.v"] + stdcell + srams
    (work / "files.f").write_text("".join(f"{f}\n" for f in files))
    return netlist, library
