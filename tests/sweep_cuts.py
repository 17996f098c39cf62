#!/usr/bin/env python3

import argparse
import itertools
import json
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "eco"))

import gen_vectors as gv  # noqa: E402

FIELDS = ("present", "silent", "pli", "key", "cut_window", "new_window", "phase")
BASE = dict(present=45, silent=16, pli=8, key=1, cut_window=0, new_window=0, phase=0)
WINDOWS = ((0, 0), (1, 1), (1, 0))
BLOCK_LIMIT = 8
SEGMENT_END = 0x5


def case(**changes):
    values = dict(BASE, **changes)
    return tuple(values[name] for name in FIELDS)


def grid(sample=0):
    cases = []

    # random cases from the whole space, to check a fixed revision beyond the grid
    if sample:
        rng = random.Random(sample)
        space = list(itertools.product(range(37, 53), range(0, 41), (1, 4, 5, 8, 9, 12, 16, 24, 40), (1, 2), WINDOWS,
                                       range(8)))
        return [(present, silent, pli, key, cut_window, new_window, phase)
                for present, silent, pli, key, (cut_window, new_window), phase in rng.sample(space, sample)]

    # cut position against silent slots
    for present, silent in itertools.product(range(41, 49), range(0, 16)):
        cases.append(case(present=present, silent=silent))
    for silent in range(20, 41, 5):
        cases.append(case(silent=silent))

    # phy_valid phase, cut on each word of a block
    for phase, present, silent in itertools.product(range(1, 8), range(45, 49), (5, 8, 11, 14)):
        cases.append(case(phase=phase, present=present, silent=silent))

    # first frame of the new burst
    for pli, key, silent in itertools.product((1, 4, 5, 8, 9, 12, 16, 24, 40), (1, 2), (8, 12, 16)):
        cases.append(case(pli=pli, key=key, silent=silent))

    # grant windows, current (0) or previous (1) upstream frame
    for (cut_window, new_window), phase, silent in itertools.product(WINDOWS[1:], range(8), (5, 8, 12, 16)):
        cases.append(case(cut_window=cut_window, new_window=new_window, phase=phase, silent=silent))

    unique = []
    for item in cases:
        if item not in unique:
            unique.append(item)
    return unique


def describe(item):
    values = dict(zip(FIELDS, item))
    return ("present %(present)2d silent %(silent)2d pli %(pli)2d key %(key)d windows %(cut_window)d/%(new_window)d "
            "phase %(phase)d" % values)


def generate(index, item, folder):
    name = "case%05d" % index
    test = gv.Test(name, index)
    gv.standard_setup(test)
    busiest = gv.cut_burst(test, gv.SFC_BASE + 210, *item, reset=True)
    test.finish()
    if busiest <= BLOCK_LIMIT:
        test.save(folder)
    return name, busiest


def simulate(job):
    index, item, bench, work, seed = job
    cases = os.path.join(work, "tests", "cases")
    name, busiest = generate(index, item, cases)
    if busiest > BLOCK_LIMIT:
        return index, item, "illegal", busiest, None
    output, verdict, worst = run_bench(bench, work, name, seed)
    with open(os.path.join(cases, name, "bench.log"), "w") as handle:
        handle.write(output)
    return index, item, verdict, busiest, worst


def run_bench(bench, work, name, seed):
    with open(os.path.join(ROOT, "design.json")) as handle:
        period = json.load(handle)["clocks"][0]["period_ns"]
    command = [bench, "+verilator+seed+1", "+test=" + name, "+seed=%d" % seed,
               "+cases=" + os.path.join("tests", "cases"), "+period_ns=%g" % period]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=120)
    output = result.stdout + result.stderr
    worst = None
    for pattern in (r"payload latency (\d+) cycles at most", r"payload latency (\d+) cycles \(word"):
        for value in re.findall(pattern, output):
            worst = max(worst or 0, int(value))
    return output, "pass" if "BENCH PASS" in output else "FAIL", worst


def replay_segment(job):
    index, source, bench, work, seed = job
    name = "%s_%03d" % (os.path.basename(source), index)
    folder = os.path.join(work, "tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    for filename in ("phy.hex", "grant.hex", "ctl.hex"):
        with open(os.path.join(source, filename)) as original, open(os.path.join(folder, filename), "w") as copy:
            copy.write(original.read())

    # latency checks off outside the segment, so that the bench's error limit never hides a beat
    segment = 0
    ends = []
    rows = 0
    with open(os.path.join(source, "beat.hex")) as original, open(os.path.join(folder, "beat.hex"), "w") as copy:
        for line in original:
            if line.startswith("//"):
                copy.write(line)
                continue
            row = int(line, 16)
            code = row >> 116
            if code == 0 and segment != index:
                row &= ~(3 << 113)
            copy.write("%030x\n" % row)
            if code == SEGMENT_END:
                ends.append(rows)
                segment += 1
            rows += 1

    output, verdict, worst = run_bench(bench, work, name, seed)
    with open(os.path.join(folder, "bench.log"), "w") as handle:
        handle.write(output)

    # Data is checked in every segment, so an error is charged to the segment of its beat row. Errors
    # without a beat row fail every segment.
    own = []
    loose = []
    for line in output.splitlines():
        if not line.startswith("ERROR"):
            continue
        beat = re.search(r"beat (\d+)", line)
        if beat is None:
            loose.append(line)
        elif sum(1 for end in ends if end < int(beat.group(1))) == index:
            own.append(line)
    if verdict == "FAIL" and not own and not loose:
        verdict = "stopped" if "too many errors" in output else "other"
    first = (own + loose + [""])[0]
    return index, verdict, worst, first


def replay(source, bench, work, seed, jobs):
    with open(os.path.join(source, "beat.hex")) as handle:
        segments = sum(1 for line in handle if not line.startswith("//") and int(line, 16) >> 116 == SEGMENT_END)
    started = time.time()
    results = []
    with multiprocessing.Pool(jobs) as pool:
        for index, verdict, worst, first in pool.imap(replay_segment, [(index, source, bench, work, seed)
                                                                       for index in range(segments)]):
            results.append((index, verdict, worst))
            print("segment %3d  %-7s  worst %-3s  %s" % (index, verdict, "-" if worst is None else worst, first),
                  flush=True)
    failing = [entry for entry in results if entry[1] == "FAIL"]
    passing = [entry for entry in results if entry[1] == "pass"]
    worst = max((entry[2] for entry in results if entry[2] is not None), default=None)
    print()
    print("%s: %d segments, %d passed, %d failed, %d failed elsewhere or stopped; worst latency %s cycles; %.0f s"
          % (os.path.basename(source), segments, len(passing), len(failing), segments - len(passing) - len(failing),
             worst, time.time() - started))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="built bench binary")
    parser.add_argument("--work", required=True, help="folder for the cases and logs")
    parser.add_argument("--revision", choices=("a", "b"), default="a")
    parser.add_argument("--seed", type=int, default=12, help="bench seed, that of the starts run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep", help="file for the failing cases, one tuple a line, as CUT_SWEEP in "
                                       "model/gen_vectors.py lists them for the starts run")
    parser.add_argument("--sample", type=int, default=0, help="random cases from the whole space instead of the grid")
    parser.add_argument("--replay", help="a run's case folder (tests/cases/starts), replayed a segment at a time")
    arguments = parser.parse_args()

    # revision B's register file reads CTRL back with the tolerance
    if arguments.revision == "b":
        import gen_vectors_revb
        gv.Test = gen_vectors_revb.RevisionB

    bench = os.path.abspath(arguments.bench)
    work = os.path.abspath(arguments.work)
    os.makedirs(os.path.join(work, "tests", "cases"), exist_ok=True)
    if arguments.replay:
        return replay(os.path.abspath(arguments.replay), bench, work, arguments.seed, arguments.jobs)
    cases = grid(arguments.sample)
    jobs = [(index, item, bench, work, arguments.seed) for index, item in enumerate(cases)]

    started = time.time()
    results = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for index, item, verdict, busiest, worst in pool.imap(simulate, jobs):
            results.append((index, item, verdict, busiest, worst))
            if verdict == "illegal":
                print("%5d  %s  illegal, %d blocks in 44 cycles" % (index, describe(item), busiest), flush=True)
            else:
                print("%5d  %s  %-4s  worst %s" % (index, describe(item), verdict,
                                                  "-" if worst is None else worst), flush=True)

    legal = [entry for entry in results if entry[2] != "illegal"]
    failing = [entry for entry in legal if entry[2] == "FAIL"]
    worst = max((entry[4] for entry in legal if entry[4] is not None), default=None)
    print()
    print("%d cases: %d legal, %d illegal; %d passed, %d failed; worst latency %s cycles; %.0f s"
          % (len(results), len(legal), len(results) - len(legal), len(legal) - len(failing), len(failing), worst,
             time.time() - started))
    for name, positions in (("present", (0,)), ("silent", (1,)), ("pli", (2,)), ("key", (3,)), ("windows", (4, 5)),
                            ("phase", (6,))):
        counts = {}
        for entry in legal:
            value = tuple(entry[1][position] for position in positions)
            total, failed, top = counts.get(value, (0, 0, 0))
            counts[value] = (total + 1, failed + (entry[2] == "FAIL"), max(top, entry[4] or 0))
        print("%-8s" % name + "  ".join("%s:%d/%d@%d" % ("/".join(map(str, value)), failed, total, top)
                                        for value, (total, failed, top) in sorted(counts.items())))
    if arguments.keep:
        with open(arguments.keep, "w") as handle:
            for entry in failing:
                handle.write("    %s,\n" % (entry[1],))
    return 0


if __name__ == "__main__":
    sys.exit(main())
