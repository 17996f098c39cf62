#!/usr/bin/env python3
"""Copy of an RTL folder whose verdict and read-back signals synthesis keeps as nets."""

import argparse
import re
import shutil
from pathlib import Path

# read unchanged by revision B
INPUTS = ["head", "head_valid", "head_window", "word", "at_opening", "passed", "current", "stale", "alloc_time"]
# rewritten by revision B
OUTPUTS = ["open", "retire", "pop", "before_end", "continuing", "over"]
# revision B only
EXTRA = ["head_time", "load", "pop_a"]
# register read-back; in revision B, revision A's part of it and the two bits that change
READ = ["read_data", "read_data_a", "read_tolerance"]


def annotate(text, names):
    for name in names:
        pattern = re.compile(rf"^(\s*)((?:logic|grant_t)\b[^;\n]*\b{name});", re.MULTILINE)
        text, count = pattern.subn(r"\1(* keep *) \2;", text, count=1)
        if count != 1:
            raise SystemExit(f"no declaration of {name}")
    return text


def replace(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"expected once: {old.strip()}")
    return text.replace(old, new)


def tracker_b(text):
    # the allocation registers' load enable gets a name of its own
    text = replace(text, "end else if (open | skip) begin", "end else if (load) begin")
    text = replace(text, "  logic        pop;\n",
                   "  logic        pop;\n  logic        load;\n  logic        pop_a;\n\n"
                   "  assign load = open | skip;\n")
    # A grant at or past its opening pops in revision A. Retiring it is
    # stated from that pop, which the database has, so that the comparators
    # behind at_opening and passed are not built a second time.
    text = replace(text, "  assign retire = head_valid & (stale | (current & (beyond | (at_edge & ~open))));\n",
                   "  assign pop_a = head_valid & (stale | (current & (passed | at_opening)));\n"
                   "  assign retire = (pop_a & ~in_reach) | (head_valid & stale & in_reach)\n"
                   "                | (head_valid & current & at_edge & ~open);\n")
    return text


def regs_b(text):
    # the read-back of CTRL.late_tolerance is added to revision A's read data
    text = replace(text, "      read_data[5:4] = late_tolerance;\n", "")
    text = text.replace("read_data", "read_data_a")
    text = replace(text, "  logic [31:0] read_data_a;\n",
                   "  logic [31:0] read_data_a;\n  logic [1:0]  read_tolerance;\n  logic [31:0] read_data;\n\n"
                   "  assign read_tolerance = read_data_a[5:4] | (hit_ctrl ? late_tolerance : 2'd0);\n"
                   "  assign read_data = {read_data_a[31:6], read_tolerance, read_data_a[3:0]};\n")
    text = replace(text, "bus_rdata <= read_data_a;", "bus_rdata <= read_data;")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="RTL folder")
    parser.add_argument("copy", help="folder to write")
    args = parser.parse_args()

    source = Path(args.source)
    copy = Path(args.copy)
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    tracker = copy / "ubd_tracker.sv"
    regs = copy / "ubd_regs.sv"
    tracker_text = tracker.read_text()
    regs_text = regs.read_text()
    names = INPUTS + OUTPUTS
    read = ["read_data"]
    if "late_tolerance" in tracker_text:
        tracker_text = tracker_b(tracker_text)
        regs_text = regs_b(regs_text)
        # Two kept nets that synthesis finds equal cannot both be cut: the
        # low bits of head_time and alloc_time are the same when both windows
        # share them, so alloc_time is left to head_time.
        names = [name for name in names if name != "alloc_time"] + EXTRA
        read = ["read_data_a", "read_tolerance"]
    tracker.write_text(annotate(tracker_text, names))
    regs.write_text(annotate(regs_text, read))


if __name__ == "__main__":
    main()
