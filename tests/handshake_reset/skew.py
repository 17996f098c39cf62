"""Copies of the handshake's RTL with a delay on every register's clock, reset and output."""

import argparse
import random
import re
import sys
from pathlib import Path

FILES = ["ubd_sync.sv", "ubd_reset_sync.sv", "ubd_clock_gate.sv", "ubd_apb.sv", "ubd_cdc_handshake.sv"]

# clock insertion of every register on clk or pclk, in ns
BASE = 0.5

# Per register (module.register): q is the clock-to-output and clear-to-output
# delay, reset the delay of the reset net to it, data the extra delay of its D
# path (its clock arrives that much earlier). Unlisted registers get
# q 0.1, reset 0 and data 0. The enable of every clock gate is delayed by the
# data of sg13g2_slgcp_1.GATE.
CORNERS = {
    "report": {
        "ubd_sync.stage1": {"q": 0.1},
        "ubd_sync.stage2": {"q": 0.1},
        "ubd_cdc_handshake.ack_toggle": {"q": 0.2},
        "ubd_cdc_handshake.req_toggle": {"q": 0.1},
        "ubd_cdc_handshake.waiting": {"q": 0.2},
        "ubd_cdc_handshake.bus_req": {"data": 0.05},
    },
    "reverse": {
        "ubd_sync.stage1": {"q": 0.2},
        "ubd_sync.stage2": {"q": 0.2},
        "ubd_cdc_handshake.ack_toggle": {"q": 0.1},
        "ubd_cdc_handshake.req_toggle": {"q": 0.2},
        "ubd_cdc_handshake.waiting": {"q": 0.1},
        "ubd_cdc_handshake.busy": {"data": 0.05},
        "ubd_cdc_handshake.xfer_done": {"data": 0.05},
        "sg13g2_slgcp_1.GATE": {"data": 0.05},
    },
    "nets": {
        "ubd_sync.stage2": {"reset": 0.1},
        "ubd_cdc_handshake.owed": {"reset": 0.05},
        "ubd_cdc_handshake.waiting": {"reset": 0.1},
        "ubd_cdc_handshake.xfer_error": {"reset": 0.05},
        "ubd_cdc_handshake.bus_req": {"data": 0.08},
        "ubd_cdc_handshake.xfer_done": {"data": 0.08},
        "sg13g2_slgcp_1.GATE": {"data": 0.12},
    },
}
RANDOM_CORNERS = {"random1": 1, "random2": 2}
DEFAULT = {"q": 0.1, "reset": 0.0, "data": 0.0}


def delays(corner, key):
    if corner in RANDOM_CORNERS:
        pick = random.Random(f"{RANDOM_CORNERS[corner]}:{key}")
        return {"q": round(pick.uniform(0.05, 0.25), 3), "reset": round(pick.uniform(0.0, 0.15), 3),
                "data": round(pick.uniform(0.0, 0.15), 3)}
    return {**DEFAULT, **CORNERS[corner].get(key, {})}


def block_end(text, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start + match.end()
    raise SystemExit(f"skew: no end of the block at offset {start}")


def split_block(module, block, corner, table):
    header = re.match(r"always_ff\s*@\(\s*posedge\s+(\w+)(?:\s+or\s+negedge\s+(\w+))?\s*\)", block)
    if not header:
        raise SystemExit(f"skew: unexpected always_ff in {module}: {block.splitlines()[0]}")
    clock, reset = header.groups()
    body = block[header.end():]
    registers = sorted(set(re.findall(r"\b(\w+)\s*<=", body)))
    copies = []
    for register in registers:
        delay = delays(corner, f"{module}.{register}")
        table.append(f"{corner} {module}.{register} q {delay['q']} reset {delay['reset']} data {delay['data']}")
        clock_net = f"skew_clock_{register}"
        lines = [f"  wire {clock_net};"]
        # gated clocks come from the gate model, which adds the insertion itself
        if clock in ("clk", "pclk"):
            lines.append(f"  assign #({BASE - delay['data']:.3f}) {clock_net} = {clock};")
        else:
            lines.append(f"  assign {clock_net} = {clock};")
        copy = body
        events = f"posedge {clock_net}"
        if reset:
            reset_net = f"skew_reset_{register}"
            lines.append(f"  wire {reset_net};")
            lines.append(f"  assign #({delay['reset']:.3f}) {reset_net} = {reset};")
            copy = re.sub(rf"\b{reset}\b", reset_net, copy)
            events += f" or negedge {reset_net}"

        def assignment(match):
            if match.group(1) != register:
                return ";"
            return f"{match.group(1)} <= #({delay['q']:.3f}) {match.group(2)};"

        copy = re.sub(r"\b(\w+)\s*<=\s*([^;]*);", assignment, copy)
        lines.append(f"  always @({events}){copy}")
        copies.append("\n".join(lines))
    return "\n\n".join(copies)


def transform(text, corner, table):
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    out = []
    position = 0
    for match in re.finditer(r"\balways_ff\b", text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        out.append(text[position:match.start()].rstrip(" "))
        out.append(split_block(module, text[match.start():end], corner, table))
        position = end
    out.append(text[position:])
    return "`timescale 1ns/1ps\n" + "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("out")
    parser.add_argument("corner", choices=[*CORNERS, *RANDOM_CORNERS])
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = []
    for name in FILES:
        source = Path(args.rtl) / name
        if not source.is_file():
            sys.exit(f"skew: {source} is missing")
        (out / name).write_text(transform(source.read_text(), args.corner, table))
    gate = delays(args.corner, "sg13g2_slgcp_1.GATE")["data"]
    table.append(f"{args.corner} sg13g2_slgcp_1.GATE data {gate}")
    (out / "delays.txt").write_text("\n".join(table) + "\n")
    (out / "skew.svh").write_text(f'`define SKEW_BASE {BASE}\n`define SKEW_GATE {gate}\n'
                                  f'`define SKEW_CORNER "{args.corner}"\n')


if __name__ == "__main__":
    main()
