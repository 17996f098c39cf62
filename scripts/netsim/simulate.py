import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

import netlist as gates

HERE = Path(__file__).resolve().parent
CLOCKS = ["clk"] * 7 + ["pclk"]
CONTROL = ["grant_ready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr"]


class CheckFailed(Exception):
    pass


def bench_ports():
    text = (HERE / "ubd_ports.vh").read_text()
    return set(re.findall(r"\.(\w+)\(", text))


def run(command, log, limit):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{Path(command[0]).name} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


def compile_bench(work, bench, top):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} is not on PATH")
    log = work / "compile.log"
    # the kit's specify blocks draw one 'sorry' per edge path from iverilog; they are timing only
    seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(HERE), "-s", top,
                   "-o", str(work / "bench.vvp"), str(HERE / bench), "-f", str(work / "files.f")],
                  log, 900)
    other = [line for line in log.read_text().splitlines()
             if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
    if other:
        raise CheckFailed(f"iverilog reported {len(other)} lines besides the kit's specify notes, "
                          f"first: {other[0]}")
    return seconds


def setup(path, work):
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("bench.vvp", "simulate.log", "chains.json"):
        (work / stale).unlink(missing_ok=True)
    netlist, library = gates.prepare(path, work)
    missing = set(netlist.ports) - bench_ports()
    extra = bench_ports() - set(netlist.ports)
    if missing or extra:
        raise CheckFailed(f"ports differ from the bench: netlist only {sorted(missing)}, "
                          f"bench only {sorted(extra)}")
    return netlist, library


def simulate(work, arguments, limit):
    log = work / "simulate.log"
    seconds = run(["vvp", "-n", str(work / "bench.vvp")] + arguments, log, limit)
    text = log.read_text().splitlines()
    other = [line for line in text if line.strip() and not line.startswith("netsim:")
             and not re.search(r": \$finish called at \d+", line)]
    if other:
        raise CheckFailed(f"vvp printed {len(other)} unexpected lines, first: {other[0]}")
    return [line for line in text if line.startswith("netsim:")], seconds


def tidy(work):
    for bulky in ("bench.vvp", "netlist.v"):
        (work / bulky).unlink(missing_ok=True)


def scan_shift(path, work, limit):
    netlist, library = setup(path, work)
    graph = gates.Graph(netlist, library)
    chains, problems = gates.trace_chains(graph, len(CLOCKS), CLOCKS)
    (work / "chains.json").write_text(json.dumps(chains, indent=1))
    for chain in chains:
        state = f"untraced: {chain['error']}" if chain["error"] else "traced"
        print(f"chain {chain['chain']}: {chain['length']} registers, {chain['latches']} lockup latches, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}, {CLOCKS[chain['chain']]}, {state}")
    if problems:
        raise CheckFailed("; ".join(problems))

    compiled = compile_bench(work, "scan_shift_tb.v", "scan_shift_tb")
    arguments = [f"+length{c['chain']}={c['length']}" for c in chains]
    arguments += [f"+inverted{c['chain']}={int(c['inverted'])}" for c in chains]
    lines, seconds = simulate(work, arguments, limit)
    print(f"compile {compiled:.0f} s, shift simulation {seconds:.0f} s")
    for line in sorted(lines, key=lambda line: (not line.startswith("netsim: chain"), line)):
        print(line)

    errors = [line for line in lines if line.startswith("netsim: error")]
    if errors:
        raise CheckFailed(errors[0][len("netsim: "):])
    verdicts = {}
    for line in lines:
        match = re.match(r"netsim: chain (\d+) length (\d+): (pass|FAIL)", line)
        if match:
            verdicts[int(match.group(1))] = (int(match.group(2)), match.group(3))
    if not any(line.startswith("netsim: done") for line in lines) or len(verdicts) != len(CLOCKS):
        raise CheckFailed("the shift simulation did not report every chain")
    for chain in chains:
        if verdicts[chain["chain"]][0] != chain["length"]:
            raise CheckFailed(f"chain {chain['chain']} simulated with the wrong length")
    failed = [c for c, (_, verdict) in sorted(verdicts.items()) if verdict != "pass"]
    if failed:
        raise CheckFailed(f"chains {', '.join(map(str, failed))} do not shift their traced length")
    lengths = "/".join(str(c["length"]) for c in chains)
    return f"8 chains shift their traced lengths {lengths}"


def reset_xcheck(path, work, limit, cycles):
    setup(path, work)
    compiled = compile_bench(work, "reset_xcheck_tb.v", "reset_xcheck_tb")
    lines, seconds = simulate(work, [f"+cycles={cycles}"], limit)
    print(f"compile {compiled:.0f} s, reset simulation {seconds:.0f} s")
    for line in lines:
        print(line)

    done = [line for line in lines if line.startswith("netsim: done")]
    if not done:
        raise CheckFailed("the reset simulation did not finish")
    bad = []
    for name in CONTROL:
        match = next((re.match(rf"netsim: {name}: (\d+) unknown", line) for line in lines
                      if line.startswith(f"netsim: {name}:")), None)
        if match is None:
            raise CheckFailed(f"no result for {name}")
        if int(match.group(1)):
            bad.append(name)
    if bad:
        raise CheckFailed(f"X or Z after reset on {', '.join(bad)}")
    return f"control outputs known over {cycles} clk cycles after reset"


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan_shift", "reset_xcheck"])
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--limit", type=int, default=3600, help="simulation time-out in seconds")
    parser.add_argument("--cycles", type=int, default=1024)
    args = parser.parse_args(argv)

    work = Path(args.work).resolve()
    try:
        if not Path(args.netlist).is_file():
            raise CheckFailed(f"no netlist at {args.netlist}")
        if args.check == "scan_shift":
            summary = scan_shift(args.netlist, work, args.limit)
        else:
            summary = reset_xcheck(args.netlist, work, args.limit, args.cycles)
        tidy(work)
    except (CheckFailed, gates.NetlistError, OSError) as error:
        print(f"{args.check}: FAIL: {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"{args.check}: FAIL: helper crashed: {error!r}")
        return 1
    print(f"{args.check}: PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
