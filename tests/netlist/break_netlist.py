import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "netsim"))
import netlist as gates  # noqa: E402

HELD_OUTPUTS = ["m_axis_tlast", "m_axis_tvalid", "grant_ready", "apb_pready", "apb_pslverr"]


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s+\(", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"instance {name} not found in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        raise SystemExit(f"{name} has no connected {pin}")
    return found.group(1)


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    block = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    found = pattern.search(block)
    if not found:
        raise SystemExit(f"{name} has no connected {pin}")
    block = block[:found.start()] + f".{pin}({value})" + block[found.end():]
    return text[:start] + block + text[end:], found.group(1)


def chain_members(path, chain):
    netlist, library, *_ = gates.load(path)
    graph = gates.Graph(netlist, library)
    results, problems = gates.trace_chains(graph, 8, ["clk"] * 7 + ["pclk"])
    if problems:
        raise SystemExit("the source netlist does not trace: " + "; ".join(problems))
    return results[chain]["members"]


def swap_scan_data(source, target, chain):
    members = chain_members(source, chain)
    first, second = members[len(members) // 3], members[2 * len(members) // 3]
    text = Path(source).read_text()
    first_net, second_net = pin_net(text, first, "SCD"), pin_net(text, second, "SCD")
    text, _ = set_pin(text, first, "SCD", second_net)
    text, _ = set_pin(text, second, "SCD", first_net)
    Path(target).write_text(text)
    print(f"swapped SCD of {first} and {second} on chain {chain}")


def tie_scan_enable(source, target, chain):
    netlist, library, *_ = gates.load(source)
    graph = gates.Graph(netlist, library)
    members = chain_members(source, chain)

    # synchronizer stages take D from the register before them in the chain, so SCE makes no difference there
    def logic_fed(name):
        driver = graph.drivers.get(graph.cells[name][1]["D"][0], ("port", ""))[0]
        return driver not in ("port", "assign") and graph.cells[driver][0] not in library.sequential
    candidates = [name for name in members[len(members) // 2:] if logic_fed(name)]
    if not candidates:
        raise SystemExit(f"no register on chain {chain} takes D from logic")
    victim = candidates[0]
    text, _ = set_pin(Path(source).read_text(), victim, "SCE", "1'b0")
    Path(target).write_text(text)
    print(f"tied SCE of {victim} low on chain {chain}")


def unreset_output(source, target):
    netlist, library, *_ = gates.load(source)
    graph = gates.Graph(netlist, library)
    for port in HELD_OUTPUTS:
        bit = port
        while True:
            source_name, pin = graph.drivers[bit]
            if source_name in ("port", "assign"):
                break
            cell, pins = graph.cells[source_name]
            if graph.buffering(cell):
                bit = pins["A"][0]
                continue
            if cell in library.sequential and "RESET_B" in pins:
                text, _ = set_pin(Path(source).read_text(), source_name, "RESET_B", "1'b1")
                Path(target).write_text(text)
                print(f"tied RESET_B of {source_name} high, it drives {port}")
                return
            break
    raise SystemExit("no control output is driven from a register with RESET_B")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=["swap-scan-data", "tie-scan-enable", "unreset-output"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args(argv)
    if args.change == "swap-scan-data":
        swap_scan_data(args.source, args.target, args.chain)
    elif args.change == "tie-scan-enable":
        tie_scan_enable(args.source, args.target, args.chain)
    else:
        unreset_output(args.source, args.target)


if __name__ == "__main__":
    main(sys.argv[1:])
