#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

PATTERN = "11111000"

LATENCY_LIMIT = 22
DELAY_DEPTH = 16
FRAME_QUEUE_DEPTH = 4
KS_DEPTH = 8
READ_AHEAD = 4
ROUNDS = 11

XOR_STAGE = 15
EGRESS_STAGES = 3


@dataclass
class Frame:
    payload: int
    slot: int | None


@dataclass
class Allocation:
    size: int
    dbru: bool = False
    frames: list = field(default_factory=list)
    gap: int = 0


@dataclass
class Block:
    alloc: int
    slot: int
    index: int
    ready: int = 0
    load: int | None = None
    done: int | None = None
    users: int = 0


@dataclass
class Word:
    c0: int
    alloc: int
    offset: int
    kind: str
    frame: int
    beat: int = 0
    block: Block | None = None
    leave: int | None = None


@dataclass
class FrameState:
    alloc: int
    slot: int | None
    words: list
    h1: Word
    blocks: list = field(default_factory=list)
    truncated: bool = False


def one_frame(size, dbru, slot=0):
    payload = size - 2 - int(dbru)
    return Allocation(size, dbru, [Frame(max(payload, 0), slot)])


def lay_out(allocations, phase):
    words = []
    frames = []
    cycle = phase

    def next_slot():
        nonlocal cycle
        while PATTERN[cycle % len(PATTERN)] != "1":
            cycle += 1
        cycle += 1
        return cycle

    for alloc_index, alloc in enumerate(allocations):
        for _ in range(alloc.gap):
            next_slot()
        kinds = []
        if alloc.dbru:
            kinds.append(("dbru", -1))
        for frame in alloc.frames:
            frame_index = len(frames)
            frames.append(FrameState(alloc_index, frame.slot, [], None))
            kinds.append(("h0", frame_index))
            kinds.append(("h1", frame_index))
            kinds.extend([("pay", frame_index)] * frame.payload)
        if len(kinds) > alloc.size:
            raise ValueError(f"allocation {alloc_index} overfilled")
        kinds.extend([("pad", -1)] * (alloc.size - len(kinds)))

        for offset, (kind, frame_index) in enumerate(kinds):
            c0 = next_slot()
            word = Word(c0, alloc_index, offset, kind, frame_index)
            words.append(word)
            if frame_index >= 0:
                frames[frame_index].words.append(word)
                if kind == "h1":
                    frames[frame_index].h1 = word

    for frame in frames:
        payload_count = 0
        for word in frame.words:
            if word.kind in ("h0", "h1"):
                word.beat = 0
            else:
                word.beat = 1 + payload_count // 2
                payload_count += 1
    return words, frames


def tracker_misses(words):
    openings = [w.c0 + 1 for w in words if w.offset == 0]
    queued = min(READ_AHEAD, len(openings))
    issued = queued
    in_flight = []
    misses = 0
    if not openings:
        return 0
    last = openings[-1]
    opening_set = {}
    for t in openings:
        opening_set[t] = opening_set.get(t, 0) + 1
    for t in range(0, last + 1):
        refill = queued + len(in_flight) < READ_AHEAD and issued < len(openings)
        queued += sum(1 for arrival in in_flight if arrival == t)
        in_flight = [arrival for arrival in in_flight if arrival > t]
        for _ in range(opening_set.get(t, 0)):
            if queued:
                queued -= 1
            else:
                misses += 1
        if refill:
            in_flight.append(t + 2)
            issued += 1
    return misses


def bind_frame(frame, previous):
    payload = [w for w in frame.words if w.kind == "pay"]
    first = payload[0].offset // 4
    last = payload[-1].offset // 4
    own = []
    for index in range(first, last + 1):
        if previous is not None and previous.slot == frame.slot and previous.index == index:
            block = previous
        else:
            block = Block(frame.alloc, frame.slot, index)
            own.append(block)
        for word in payload:
            if word.offset // 4 == index:
                word.block = block
                block.users += 1
    return own, block


def request_blocks_per_word(frames):
    blocks = []
    known = {}
    for frame in frames:
        if frame.slot is None:
            continue
        for word in frame.words:
            if word.kind != "pay":
                continue
            key = (frame.alloc, frame.slot, word.offset // 4)
            block = known.get(key)
            if block is None:
                block = Block(frame.alloc, frame.slot, word.offset // 4)
                block.ready = word.c0 + 4
                known[key] = block
                blocks.append(block)
            word.block = block
            block.users += 1
    return blocks


def simulate(allocations, engines, scheme, phase=0):
    words, frames = lay_out(allocations, phase)
    pushed = [w for w in words if w.kind in ("h0", "h1", "pay")]
    by_c6 = {}
    for word in pushed:
        by_c6.setdefault(word.c0 + 6, []).append(word)
    h1_at_c2 = {}
    for frame in frames:
        if frame.h1 is not None:
            h1_at_c2.setdefault(frame.h1.c0 + 2, []).append(frame)

    by_ready = {}
    if scheme == "word":
        for block in request_blocks_per_word(frames):
            by_ready.setdefault(block.ready, []).append(block)
    last_block = {}

    engine_free = [0] * engines
    next_engine = 0
    frame_queue = []
    pending = []
    loaded = []
    line = []
    line_head = 0
    drops = 0
    horizon = (pushed[-1].c0 if pushed else 0) + 2000
    t = 0
    unreleased = len(pushed)
    peaks = {"line": 0, "queue": 0, "keystream": 0}

    while t < horizon and unreleased:

        # xor stage
        if scheme == "frame":
            if loaded and loaded[0].users == 0 and loaded[0].done <= t:
                loaded.pop(0)
        if line_head < len(line):
            word = line[line_head]
            ready = word.c0 + XOR_STAGE <= t
            if ready and word.block is not None:
                ready = word.block.done is not None and word.block.done <= t
            if ready:
                word.leave = t
                line_head += 1
                unreleased -= 1
                if word.block is not None:
                    word.block.users -= 1

        # engine load
        if scheme == "word":
            pending.extend(by_ready.get(t, []))
        if scheme == "frame":
            while frame_queue and not frame_queue[0].blocks:
                frame_queue.pop(0)
            outstanding = len(loaded)
            if frame_queue and outstanding < KS_DEPTH:
                frame = frame_queue[0]
                block = frame.blocks[0]
                if block.ready <= t and engine_free[next_engine] <= t:
                    block.load = t
                    block.done = t + ROUNDS
                    engine_free[next_engine] = t + ROUNDS
                    next_engine = (next_engine + 1) % engines
                    loaded.append(block)
                    frame.blocks.pop(0)
                    if not frame.blocks:
                        frame_queue.pop(0)
        else:
            candidates = [b for b in pending if b.ready <= t]
            free = [e for e in range(engines) if engine_free[e] <= t]
            if candidates and free:
                block = min(candidates, key=lambda b: (b.ready + XOR_STAGE - 4, b.index))
                engine = free[0]
                block.load = t
                block.done = t + ROUNDS
                engine_free[engine] = t + ROUNDS
                pending.remove(block)

        # delay-line push at c6
        for word in by_c6.get(t, []):
            frame = frames[word.frame]
            occupancy = len(line) - line_head
            if frame.truncated or occupancy >= DELAY_DEPTH:
                if not frame.truncated:
                    drops += 1
                frame.truncated = True
                unreleased -= 1
                if word.block is not None:
                    word.block.users -= 1
                continue
            line.append(word)

        # frame request at c2 of the second header word
        if scheme == "frame":
            for frame in h1_at_c2.get(t, []):
                if frame.slot is None or not any(w.kind == "pay" for w in frame.words):
                    continue
                if len(frame_queue) >= FRAME_QUEUE_DEPTH:
                    frame.truncated = True
                    drops += 1
                    last_block[frame.alloc] = None
                    continue
                own, last = bind_frame(frame, last_block.get(frame.alloc))
                last_block[frame.alloc] = last
                for block in own:
                    block.ready = t + 3
                frame.blocks = own
                if own:
                    frame_queue.append(frame)

        peaks["line"] = max(peaks["line"], len(line) - line_head)
        peaks["queue"] = max(peaks["queue"], len(frame_queue))
        peaks["keystream"] = max(peaks["keystream"], len(loaded))
        t += 1

    return words, frames, drops, unreleased, peaks


def latencies(words, frames):
    result = []
    for frame in frames:
        if frame.truncated:
            continue
        beats = {}
        for word in frame.words:
            beats.setdefault(word.beat, []).append(word)
        for beat_words in beats.values():
            if any(w.leave is None for w in beat_words):
                continue
            shown = max(w.leave for w in beat_words) + EGRESS_STAGES
            for word in beat_words:
                if word.kind == "pay":
                    result.append(shown - word.c0)
    return result


def block_demand(allocations):
    words = sum(a.size + a.gap for a in allocations)
    blocks = 0
    for alloc in allocations:
        offset = int(alloc.dbru)
        seen = set()
        for frame in alloc.frames:
            offset += 2
            for _ in range(frame.payload):
                if frame.slot is not None:
                    seen.add((frame.slot, offset // 4))
                offset += 1
        blocks += len(seen)
    if not blocks:
        return None
    return words * len(PATTERN) / PATTERN.count("1") / blocks


def run_case(name, allocations, engine_counts, deciding=True, phases=range(len(PATTERN))):
    row = {"case": name, "demand": block_demand(allocations), "results": {}, "deciding": deciding, "peaks": {}}
    row["tracker_misses"] = 0
    for phase in phases:
        words, _ = lay_out(allocations, phase)
        row["tracker_misses"] += tracker_misses(words)
    for scheme in ("frame", "word"):
        for engines in engine_counts:
            worst = 0
            over = 0
            total = 0
            drops = 0
            stuck = 0
            peaks = {}
            for phase in phases:
                words, frames, dropped, unreleased, run_peaks = simulate(allocations, engines, scheme, phase)
                for key, value in run_peaks.items():
                    peaks[key] = max(peaks.get(key, 0), value)
                values = latencies(words, frames)
                if values:
                    worst = max(worst, max(values))
                over += sum(1 for v in values if v > LATENCY_LIMIT)
                total += len(values)
                drops += dropped
                stuck += unreleased
            row["results"][(scheme, engines)] = (worst, over, total, drops, stuck)
            row["peaks"][(scheme, engines)] = peaks
    return row


def build_cases(quick=False):
    cases = []
    sizes = range(3, 41) if not quick else (3, 5, 9, 12, 17, 40)
    for size in sizes:
        for dbru in (False, True):
            count = max(20, 400 // size)
            name = f"sweep {size:2d} words{' dbru' if dbru else ''}"
            cases.append((name, [one_frame(size, dbru) for _ in range(count)], True))

    cases.append(("back-to-back 5 words x20", [one_frame(5, False) for _ in range(20)], True))
    cases.append(("back-to-back 12 words x20", [one_frame(12, False) for _ in range(20)], True))
    cases.append(("back-to-back 12 words dbru x20", [one_frame(12, True) for _ in range(20)], True))

    nine = Allocation(9, True, [Frame(2, 0), Frame(2, 1)])
    tail = [one_frame(12, False) for _ in range(8)]
    cases.append(("9 words, dbru, two keys, once", [nine] + tail, True))
    cases.append(("9 words, dbru, two keys, x20 (record only)", [nine] * 20, False))

    for size in (12, 24, 40):
        frames = [Frame(2, i % 2) for i in range(size // 4)]
        cases.append((f"key change every frame, 2-word frames, {size} words", [Allocation(size, False, frames)] * 10, True))
        frames = [Frame(1, i % 2) for i in range(size // 3)]
        cases.append((f"key change every frame, 1-word frames, {size} words", [Allocation(size, False, frames)] * 10, True))
        frames = [Frame(size // 2 - 2, 0), Frame(size - size // 2 - 2, 1)]
        cases.append((f"key change mid allocation, {size} words", [Allocation(size, False, frames)] * 10, True))

    grants = [Allocation(1, True, []) for _ in range(8)] + [one_frame(3, False)]
    cases.append(("eight dbru-only grants and a 3-word allocation", grants * 4, True))

    generator = random.Random(1)
    mix = []
    for _ in range(200):
        size = generator.randint(4, 40)
        dbru = generator.random() < 0.5
        room = size - int(dbru)
        frames = []
        while room >= 3:
            payload = generator.randint(1, min(room - 2, 12))
            slot = generator.choice((0, 1, None))
            frames.append(Frame(payload, slot))
            room -= 2 + payload
        mix.append(Allocation(size, dbru, frames))
    cases.append(("random mix, 200 allocations of 4 to 40 words", mix, True))
    return cases


def format_table(rows, engine_counts):
    header = f"{'case':52s} {'cyc/blk':>7s}"
    for scheme, label in (("frame", "per-frame"), ("word", "per-word")):
        for engines in engine_counts:
            header += f" {label + ' E=' + str(engines):>18s}"
    lines = [header]
    for row in rows:
        demand = f"{row['demand']:.2f}" if row["demand"] else "-"
        line = f"{row['case']:52s} {demand:>7s}"
        for scheme in ("frame", "word"):
            for engines in engine_counts:
                worst, over, total, drops, stuck = row["results"][(scheme, engines)]
                cell = f"{worst}/{over}"
                if drops:
                    cell += f" d{drops}"
                line += f" {cell:>18s}"
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engines", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--output")
    args = parser.parse_args()

    rows = [run_case(name, allocs, args.engines, deciding) for name, allocs, deciding in build_cases(args.quick)]

    lines = ["generated by model/ubd_timing.py", ""]
    lines.append("Payload latency in cycles, from c0 to the beat on m_axis_tdata, phy_valid 11111000,")
    lines.append("every case run from each of the 8 pattern phases. Cell: worst/words over 22;")
    lines.append("dN: frames truncated at the delay line or frame queue (their words are not counted).")
    lines.append("cyc/blk: cycles per keystream block that the traffic asks for (line rate 1.6 cycles a word).")
    lines.append("per-frame: requests at header decode (the design). per-word: a block requested when its")
    lines.append("first payload word reaches c4, earliest deadline first (the earlier scheme).")
    lines.append("")
    lines += format_table(rows, args.engines)
    lines.append("")

    deciding = [r for r in rows if r["deciding"]]
    for scheme in ("frame", "word"):
        for engines in args.engines:
            results = [r["results"][(scheme, engines)] for r in deciding]
            worst = max(result[0] for result in results)
            over = sum(result[1] for result in results)
            total = sum(result[2] for result in results)
            drops = sum(result[3] for result in results)
            over_cases = sum(1 for result in results if result[1])
            stuck = sum(result[4] for result in results)
            lines.append(f"{scheme:5s} E={engines}: worst {worst}, {over} of {total} words over 22 in {over_cases} cases, "
                         f"{drops} frames truncated, {stuck} words never left")
            if scheme == "frame":
                peaks = {}
                for r in deciding:
                    for key, value in r["peaks"][(scheme, engines)].items():
                        peaks[key] = max(peaks.get(key, 0), value)
                lines.append(f"      peak occupancy: delay line {peaks['line']}, frame queue {peaks['queue']}, keystream blocks {peaks['keystream']}")
    lines.append("totals leave out the rows marked record only")
    misses = sum(r["tracker_misses"] for r in rows)
    lines.append(f"tracker: {misses} openings without a read-ahead entry")

    passing = [e for e in sorted(args.engines)
               if all(r["results"][("frame", e)][1] == 0 and r["results"][("frame", e)][3] == 0
                      for r in rows if r["deciding"])]
    lines.append(f"smallest ENGINES with no word over 22 (per-frame requests): {passing[0] if passing else 'none'}")

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
