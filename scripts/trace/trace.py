import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
CONTEXT = 3


class TraceError(Exception):
    pass


def run_name(plusargs):
    # a case folder in the plusargs would otherwise put the run's files in subfolders
    return ",".join(word.lstrip("+").replace("/", "_") for word in plusargs.split())


def sram_files(cells):
    files = [SRAM_MODELS / f"{cell}.v" for cell in sorted(cells)]
    if any("_1P_" in cell for cell in cells):
        files.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in cell for cell in cells):
        files.append(SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise TraceError(f"missing kit model {', '.join(missing)}")
    return files


def design_sources(source, design):
    # an RTL folder stands in for rtl/ in the design's file list
    folder = Path(source).resolve()
    files = []
    for name in design["files"]:
        path = Path(name)
        if path.parts[0] == "rtl":
            path = folder.joinpath(*path.parts[1:])
        else:
            path = ROOT / path
        files.append(path)
    include = [folder] + [ROOT / d for d in design.get("inc") or []]
    return files, include


def netlist_cells(path):
    text = Path(path).read_text()
    top = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if top != ["ubd_top"]:
        raise TraceError(f"{path}: expected the one module ubd_top, found {top or 'none'}")
    return set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.MULTILINE))


def digest(paths, words):
    hasher = hashlib.sha256()
    for word in words:
        hasher.update(word.encode() + b"\0")
    for path in paths:
        hasher.update(str(path).encode() + b"\0")
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def logged(command, log, limit, cwd):
    started = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(str(c)) for c in command) + "\n")
        output.flush()
        try:
            result = subprocess.run([str(c) for c in command], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=limit, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise TraceError(f"{Path(str(command[0])).name} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        raise TraceError(f"{Path(str(command[0])).name} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


def build(label, source, defines, design, builds, jobs):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            raise TraceError(f"{tool} is not on PATH")
    source_path = Path(source)
    if source_path.is_dir():
        files, include = design_sources(source_path, design)
        macros = set(design.get("macros") or [])
        kind = "rtl"
    elif source_path.is_file():
        files, include = [source_path.resolve()], []
        macros = netlist_cells(source_path)
        kind = "netlist"
    else:
        raise TraceError(f"build {label}: {source} is neither an RTL folder nor a netlist")
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        raise TraceError(f"build {label}: missing {', '.join(missing)}")
    bench = design["bench"]
    bench_files = [ROOT / f for f in bench["files"]] + [HERE / "ubd_trace.sv"]
    models = sram_files(macros)
    flags = [f"-D{d}" for d in (design.get("defines") or []) + (bench.get("defines") or []) + defines]
    timescale = bench.get("timescale") or "1ns/1ps"

    inputs = files + bench_files + models + [HERE / "cells.py"]
    stamp = digest(inputs, flags + [timescale, kind])
    folder = builds / stamp[:16]
    binary = folder / "obj" / "trace"
    if binary.is_file() and (folder / "stamp").is_file() and (folder / "stamp").read_text() == stamp:
        print(f"trace: build {label} ({kind} {source}) up to date in {folder}")
        return binary
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    cells = folder / "cells.sv"
    result = subprocess.run([sys.executable, str(HERE / "cells.py"), str(cells)] + [str(f) for f in files],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise TraceError(f"build {label}: {result.stdout.strip() or result.stderr.strip()}")

    # Uninitialised state starts at zero in both builds, so neither build sees values that the other
    # was never given. Sign-off's bench starts from random values instead.
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "0", "--x-assign", "0",
               "--top-module", "ubd_trace", "--Mdir", folder / "obj", "-o", "trace", "-j", str(jobs),
               "--output-split", "20000", "--output-split-cfuncs", "1000",
               "-CFLAGS", "-O1", "-MAKEFLAGS", f"-j{jobs} OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="]
    command += [f"-I{d}" for d in include + [ROOT / d for d in bench.get("inc") or []]] + flags
    command += [cells] + models + files + bench_files
    print(f"trace: building {label} ({kind} {source}) in {folder}", flush=True)
    seconds = logged(command, folder / "build.log", 7200, ROOT)
    if not binary.is_file():
        raise TraceError(f"build {label}: no simulator after the build, see {folder / 'build.log'}")
    (folder / "stamp").write_text(stamp)
    print(f"trace: built {label} in {seconds:.0f} s", flush=True)
    return binary


def record(label, binary, plusargs, period, folder, limit):
    name = run_name(plusargs)
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    for stale in (trace, trace.with_suffix(".trace.gz"), log):
        stale.unlink(missing_ok=True)
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}", f"+trace_file={trace}"]
    seconds = logged(command, log, limit, ROOT)
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    verdict = next((line for line in reversed(lines) if line in ("BENCH PASS", "BENCH FAIL")), None)
    if verdict is None:
        raise TraceError(f"build {label}, run {name}: the bench printed no verdict, see {log}")
    if not trace.is_file():
        raise TraceError(f"build {label}, run {name}: no trace written, see {log}")
    with open(trace, "rb") as raw, gzip.open(trace.with_suffix(".trace.gz"), "wb", compresslevel=6) as packed:
        shutil.copyfileobj(raw, packed)
    trace.unlink()
    return name, verdict, seconds


def record_all(label, binary, runs, period, work, jobs, limit):
    folder = work / "traces" / label
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(record, label, binary, plusargs, period, folder, limit) for plusargs in runs]
        for future in futures:
            name, verdict, seconds = future.result()
            verdicts[name] = verdict
            print(f"trace: {label} {name}: {verdict.lower()}, {seconds:.1f} s", flush=True)
    print(f"trace: {label}: {len(runs)} runs in {time.monotonic() - started:.0f} s", flush=True)
    return folder, verdicts


class Trace:
    def __init__(self, path):
        self.path = path
        self.fields = {}
        self.changes = {"c": [], "p": []}
        self.cycles = None
        with gzip.open(path, "rt") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "ports":
                    domain = "c" if words[1] == "clk" else "p"
                    self.fields[domain] = [(n, int(w)) for n, w in (f.split(":") for f in words[2:])]
                elif words[0] in ("c", "p"):
                    self.changes[words[0]].append((int(words[1]), int(words[2], 16)))
                elif words[0] == "end":
                    self.cycles = {"c": int(words[1]), "p": int(words[2])}
        if self.cycles is None:
            raise TraceError(f"{path}: the trace has no end line, so its run did not finish")
        if set(self.fields) != {"c", "p"}:
            raise TraceError(f"{path}: the trace names no ports")

    def ignore(self, ports):
        # ignored ports read as zero, and changes that touch only them are dropped
        for domain, fields in self.fields.items():
            keep = 0
            shift = sum(width for _, width in fields)
            for name, width in fields:
                shift -= width
                if name not in ports:
                    keep |= ((1 << width) - 1) << shift
            changes = []
            for cycle, value in self.changes[domain]:
                value &= keep
                if not changes or changes[-1][1] != value:
                    changes.append((cycle, value))
            self.changes[domain] = changes

    def value_at(self, domain, cycle):
        value = None
        for at, bits in self.changes[domain]:
            if at > cycle:
                break
            value = bits
        return value

    def split(self, domain, value):
        fields = {}
        shift = sum(width for _, width in self.fields[domain])
        for name, width in self.fields[domain]:
            shift -= width
            fields[name] = (value >> shift) & ((1 << width) - 1)
        return fields


def first_difference(a, b, domain):
    # walk both change lists together, so every cycle up to the shorter end is compared
    changes_a, changes_b = a.changes[domain], b.changes[domain]
    index_a = index_b = 0
    value_a = value_b = None
    end = min(a.cycles[domain], b.cycles[domain])
    while True:
        next_a = changes_a[index_a][0] if index_a < len(changes_a) else None
        next_b = changes_b[index_b][0] if index_b < len(changes_b) else None
        cycle = min(c for c in (next_a, next_b, end + 1) if c is not None)
        if cycle > end:
            break
        if next_a == cycle:
            value_a = changes_a[index_a][1]
            index_a += 1
        if next_b == cycle:
            value_b = changes_b[index_b][1]
            index_b += 1
        if value_a != value_b:
            return cycle
    if a.cycles[domain] != b.cycles[domain]:
        return end + 1
    return None


def show(label, trace, domain, cycle):
    if cycle > trace.cycles[domain]:
        return f"    {label}: run ended after {trace.cycles[domain]} cycles"
    value = trace.value_at(domain, cycle)
    if value is None:
        return f"    {label}: no value"
    return f"    {label}: " + " ".join(f"{n}={v:x}" for n, v in trace.split(domain, value).items())


def compare(runs, folder_a, folder_b, period, ignored):
    totals = {"c": 0, "p": 0}
    for plusargs in runs:
        name = run_name(plusargs)
        a = Trace(folder_a / f"{name}.trace.gz")
        b = Trace(folder_b / f"{name}.trace.gz")
        if a.fields != b.fields:
            raise TraceError(f"run {name}: the two traces record different ports")
        known = {port for fields in a.fields.values() for port, _ in fields}
        if not ignored <= known:
            raise TraceError(f"no port {', '.join(sorted(ignored - known))} to ignore")
        a.ignore(ignored)
        b.ignore(ignored)
        found = []
        for domain, clock, cycle_ns in (("c", "clk", period), ("p", "pclk", 20.0)):
            cycle = first_difference(a, b, domain)
            if cycle is not None:
                found.append((cycle * cycle_ns, domain, clock, cycle))
        if found:
            _, domain, clock, cycle = min(found)
            print(f"trace: run {name}: first difference in {clock} cycle {cycle} "
                  f"(near {cycle * (period if domain == 'c' else 20.0):.0f} ns)")
            if cycle <= min(a.cycles[domain], b.cycles[domain]):
                fields_a = a.split(domain, a.value_at(domain, cycle))
                fields_b = b.split(domain, b.value_at(domain, cycle))
                for port in fields_a:
                    if fields_a[port] != fields_b[port]:
                        print(f"trace: port {port}: A {fields_a[port]:x}, B {fields_b[port]:x}")
            else:
                print(f"trace: runs end after {a.cycles[domain]} (A) and {b.cycles[domain]} (B) {clock} cycles")
            for shown in range(max(1, cycle - CONTEXT), cycle + CONTEXT + 1):
                print(f"  {clock} cycle {shown}")
                print(show("A", a, domain, shown))
                print(show("B", b, domain, shown))
            return f"DIFFER: run {name}, {clock} cycle {cycle}"
        totals["c"] += a.cycles["c"]
        totals["p"] += a.cycles["p"]
        print(f"trace: run {name}: equal over {a.cycles['c']} clk and {a.cycles['p']} pclk cycles", flush=True)
    left_out = f", {', '.join(sorted(ignored))} not compared" if ignored else ""
    return f"EQUAL: {len(runs)} runs, {totals['c']} clk cycles and {totals['p']} pclk cycles compared{left_out}"


def read_runs(path, design):
    if path:
        runs = [line.strip() for line in Path(path).read_text().splitlines()
                if line.strip() and not line.lstrip().startswith("#")]
    else:
        runs = list(design["bench"]["plusargs"])
    if not runs:
        raise TraceError("no runs to compare")
    names = [run_name(r) for r in runs]
    if len(set(names)) != len(names):
        raise TraceError("two runs share a name")
    return runs


def main(argv):
    parser = argparse.ArgumentParser(description="compare the output ports of two builds of ubd_top, cycle by cycle")
    parser.add_argument("build_a", help="RTL folder or gate netlist")
    parser.add_argument("build_b", help="RTL folder or gate netlist")
    parser.add_argument("--defines-a", default="", help="extra defines of build A, separated by spaces")
    parser.add_argument("--defines-b", default="", help="extra defines of build B")
    parser.add_argument("--design-a", default="design.json", help="design file that lists build A's RTL")
    parser.add_argument("--design-b", default="design.json")
    parser.add_argument("--ignore", default="", help="output ports left out of the comparison, separated by spaces")
    parser.add_argument("--runs", default="", help="file of plusargs entries, one a line (default: the bench's)")
    parser.add_argument("--work", default="build/verif/trace")
    parser.add_argument("--builds", default="", help="folder of the simulators, shared between comparisons "
                        "(default: builds in the work folder)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--limit", type=int, default=3600, help="time-out of one run in seconds")
    args = parser.parse_args(argv)

    started = time.monotonic()
    try:
        designs = []
        for path in (args.design_a, args.design_b):
            try:
                designs.append(json.loads((ROOT / path).read_text()))
            except (OSError, ValueError) as error:
                raise TraceError(f"cannot read {path}: {error}")
        # both builds run the one bench of this tree, so its sources must not differ between the designs
        for key in ("top", "files", "inc", "defines", "timescale"):
            if designs[0]["bench"].get(key) != designs[1]["bench"].get(key):
                raise TraceError(f"the two design files give different bench {key}")
        runs = read_runs(args.runs, designs[0])
        period = designs[0]["clocks"][0]["period_ns"]
        work = (ROOT / args.work).resolve()
        builds = (ROOT / args.builds).resolve() if args.builds else work / "builds"
        folders = []
        for label, source, defines, design in (("A", args.build_a, args.defines_a, designs[0]),
                                               ("B", args.build_b, args.defines_b, designs[1])):
            binary = build(label, ROOT / source, defines.split(), design, builds, args.jobs)
            folder, verdicts = record_all(label, binary, runs, period, work, args.jobs, args.limit)
            failing = [name for name, verdict in verdicts.items() if verdict != "BENCH PASS"]
            if label == "A" and failing:
                raise TraceError(f"build A is the reference and fails the bench in {', '.join(failing)}")
            folders.append(folder)
        verdict = compare(runs, folders[0], folders[1], period, set(args.ignore.split()))
    except (TraceError, OSError, KeyError, ValueError) as error:
        print(f"trace: ERROR: {error}")
        return 2
    print(f"trace: {time.monotonic() - started:.0f} s in all")
    print(f"trace: {verdict}")
    return 0 if verdict.startswith("EQUAL") else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
