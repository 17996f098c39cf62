#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from multiprocessing import Pool

PATTERN = "11111000"

LATENCY_LIMIT = 22
DELAY_DEPTH = 16
FRAME_QUEUE_DEPTH = 4
KS_DEPTH = 8
READ_AHEAD = 4
ROUNDS = 11

XOR_STAGE = 15
EGRESS_STAGES = 3

ENGINES = 3
RELEASES = ("1.0", "1.1")
CUT_GRANT = 300
CUT_FRAME_BYTES = 2000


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
    burst: bool = False
    sent: int | None = None


@dataclass
class Block:
    alloc: int
    slot: int
    index: int
    ready: int = 0
    load: int | None = None
    done: int | None = None
    users: int = 0
    engine: int | None = None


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
    closes: Block | None = None


@dataclass
class FrameState:
    alloc: int
    slot: int | None
    words: list
    h1: Word
    blocks: list = field(default_factory=list)
    truncated: bool = False
    first_block: int | None = None
    last_block: int | None = None
    unsent: dict = field(default_factory=dict)
    cut: bool = False
    close: Word | None = None
    requested: list = field(default_factory=list)


def one_frame(size, dbru, slot=0):
    payload = size - 2 - int(dbru)
    return Allocation(size, dbru, [Frame(max(payload, 0), slot)])


def lay_out(allocations, phase):
    words = []
    frames = []
    cycle = phase
    cut = None
    grant_end = None

    def next_slot():
        nonlocal cycle
        while PATTERN[cycle % len(PATTERN)] != "1":
            cycle += 1
        cycle += 1
        return cycle

    def slot_after(count):
        nonlocal cycle
        saved = cycle
        for _ in range(count):
            found = next_slot()
        cycle = saved
        return found

    # close of a cut frame, made when the tracker ends its allocation
    def close_at(c0, word=None):
        frame = frames[cut]
        if word is None:
            word = Word(c0, frame.alloc, None, "close", cut)
            words.append(word)
        frame.close = word

    for alloc_index, alloc in enumerate(allocations):
        for _ in range(alloc.gap):
            next_slot()
        kinds = []
        if alloc.burst:
            kinds.append(("burst", -1))
        if alloc.dbru:
            kinds.append(("dbru", -1))
        for frame in alloc.frames:
            frame_index = len(frames)
            frames.append(FrameState(alloc_index, frame.slot, [], None))
            kinds.append(("h0", frame_index))
            kinds.append(("h1", frame_index))
            kinds.extend([("pay", frame_index)] * frame.payload)
        if len(kinds) > alloc.size:
            if alloc.sent is None:
                raise ValueError(f"allocation {alloc_index} overfilled")
            del kinds[alloc.size:]
        kinds.extend([("pad", -1)] * (alloc.size - len(kinds)))

        # block range of each frame, up to the end of the grant
        for offset, (kind, frame_index) in enumerate(kinds):
            if kind == "pay":
                frame = frames[frame_index]
                if frame.first_block is None:
                    frame.first_block = offset // 4
                frame.last_block = offset // 4

        sent = alloc.size if alloc.sent is None else min(alloc.sent, alloc.size)
        for offset, (kind, frame_index) in enumerate(kinds[:sent]):
            c0 = next_slot()
            word = Word(c0, alloc_index, offset, kind, frame_index)
            if offset == 0 and cut is not None:
                if grant_end < c0:
                    close_at(grant_end)
                elif kind == "h0":
                    close_at(c0, word)
                else:
                    close_at(c0)
                cut = None
            words.append(word)
            if frame_index >= 0:
                frames[frame_index].words.append(word)
                if kind == "h1":
                    frames[frame_index].h1 = word

        # words that the grant allows but the ONU does not send
        if sent < alloc.size:
            for offset in range(sent, alloc.size):
                kind, frame_index = kinds[offset]
                if kind == "pay":
                    unsent = frames[frame_index].unsent
                    unsent[offset // 4] = unsent.get(offset // 4, 0) + 1
            frame_index = kinds[sent][1]
            if frame_index >= 0 and frames[frame_index].words:
                frames[frame_index].cut = True
                cut = frame_index
                grant_end = slot_after(alloc.size - sent + 1)

    if cut is not None:
        close_at(grant_end)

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
    own = []
    for index in range(frame.first_block, frame.last_block + 1):
        if previous is not None and previous.slot == frame.slot and previous.index == index:
            block = previous
        else:
            block = Block(frame.alloc, frame.slot, index)
            own.append(block)
        for word in payload:
            if word.offset // 4 == index:
                word.block = block
                block.users += 1

        # words of a cut frame that never come hold their blocks until the cut is seen
        block.users += frame.unsent.get(index, 0)
    return own, block


def cut_blocks(frame, t, release, frame_queue, loaded, engine_free, releases):
    sent = [w for w in frame.words if w.kind == "pay"]
    last = sent[-1].block if sent else None
    if last is not None:
        last.users += 1 - frame.unsent.get(last.index, 0)
        frame.close.closes = last

    for block in frame.requested:
        if last is not None and block.index <= last.index:
            continue
        block.users = 0

        # A release takes effect at the end of its cycle, so the count drops for loads one cycle later.
        # Engines short of their last round stop, later ones are dropped on their way into the fifo.
        if block.load is None:
            frame.blocks.remove(block)
        elif block.done > t + 1:
            engine_free[block.engine] = t + 1
            releases.setdefault(t + 1, []).append(block)
        elif block.done >= t:
            releases.setdefault(block.done + 1, []).append(block)
        elif release == "1.1":
            releases.setdefault(t + 2, []).append(block)

    if not frame.blocks and frame in frame_queue:
        frame_queue.remove(frame)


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


def simulate(allocations, engines, scheme, phase=0, release="1.1"):
    words, frames = lay_out(allocations, phase)
    pushed = [w for w in words if w.kind in ("h0", "h1", "pay", "close")]
    by_c6 = {}
    for word in pushed:
        by_c6.setdefault(word.c0 + 6, []).append(word)
    h1_at_c2 = {}
    for frame in frames:
        if frame.h1 is not None:
            h1_at_c2.setdefault(frame.h1.c0 + 2, []).append(frame)

    cuts = {}
    for frame in frames:
        if frame.close is not None:
            cuts.setdefault(frame.close.c0 + 3, []).append(frame)
    releases = {}
    spent = {}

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
            for block in releases.pop(t, []):
                if block in loaded:
                    loaded.remove(block)
            if loaded and loaded[0].users == 0 and loaded[0].done <= t:
                loaded.pop(0)

        # A block that a close holds is spent only in the cycle after the close leaves, once an entry
        # has passed behind its last word, so the count sees it a cycle later than a block ended by word 3.
        for block in spent.pop(t, []):
            block.users -= 1

        if line_head < len(line):
            word = line[line_head]
            ready = word.c0 + XOR_STAGE <= t
            if ready and word.block is not None:
                ready = word.block.done is not None and word.block.done <= t

                # only the fifo head serves a word
                if scheme == "frame" and ready:
                    ready = loaded[0] is word.block
            if ready:
                word.leave = t
                line_head += 1
                unreleased -= 1
                if word.block is not None:
                    word.block.users -= 1
                if word.closes is not None:
                    spent.setdefault(t + 1, []).append(word.closes)

        # cut seen at c3, no load in that cycle
        hold = False
        if scheme == "frame":
            for frame in cuts.get(t, []):
                hold = hold or frame in frame_queue
                cut_blocks(frame, t, release, frame_queue, loaded, engine_free, releases)

        # engine load
        if scheme == "word":
            pending.extend(by_ready.get(t, []))
        if scheme == "frame":
            while frame_queue and not frame_queue[0].blocks:
                frame_queue.pop(0)
            outstanding = len(loaded)
            if frame_queue and outstanding < KS_DEPTH and not hold:
                frame = frame_queue[0]
                block = frame.blocks[0]
                if block.ready <= t and engine_free[next_engine] <= t:
                    block.load = t
                    block.done = t + ROUNDS
                    block.engine = next_engine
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
            if word.kind == "close":
                if occupancy >= DELAY_DEPTH:
                    by_c6.setdefault(t + 1, []).append(word)
                else:
                    line.append(word)
                continue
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
                if frame.slot is None or frame.first_block is None:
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
                frame.requested = list(own)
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
        if frame.truncated or frame.cut:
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


def first_payload_latency(frame):
    payload = [w for w in frame.words if w.kind == "pay"]
    if frame.truncated or not payload:
        return None
    beat = [w for w in frame.words if w.beat == payload[0].beat]
    if any(w.leave is None for w in beat):
        return None
    return max(w.leave for w in beat) + EGRESS_STAGES - payload[0].c0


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


def sweep_report(args):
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
    return lines


def cut_case(sent, silent, length):
    words = -(-length // 4)
    cut = Allocation(CUT_GRANT, False, [Frame(CUT_FRAME_BYTES // 4, 0)], burst=True, sent=sent)
    following = Allocation(3 + words, False, [Frame(words, 0)], gap=silent, burst=True)
    return [cut, following]


def build_cut_cases(quick=False):
    sents = range(20, 61) if not quick else (20, 45, 60)
    silents = range(0, 41) if not quick else range(0, 41, 4)
    lengths = range(4, 49, 4) if not quick else (4, 8, 48)
    return [(sent, silent, length) for sent in sents for silent in silents for length in lengths]


def run_cut_case(task):
    sent, silent, length, releases = task
    allocations = cut_case(sent, silent, length)
    result = {}
    for release in releases:
        worst = 0
        over = 0
        total = 0
        drops = 0
        stuck = 0
        first = []
        for phase in range(len(PATTERN)):
            words, frames, dropped, unreleased, _ = simulate(allocations, ENGINES, "frame", phase, release)
            values = latencies(words, frames)
            if values:
                worst = max(worst, max(values))
            over += sum(1 for v in values if v > LATENCY_LIMIT)
            total += len(values)
            drops += dropped
            stuck += unreleased
            first.append(first_payload_latency(frames[-1]))
        result[release] = (worst, over, total, drops, stuck, first)
    return (sent, silent, length), result


def cut_report(args):
    cases = build_cut_cases(args.quick)
    tasks = [case + (args.release,) for case in cases]
    if args.jobs > 1:
        with Pool(args.jobs) as pool:
            results = dict(pool.imap(run_cut_case, tasks, chunksize=32))
    else:
        results = dict(map(run_cut_case, tasks))

    sents = sorted({c[0] for c in cases})
    silents = sorted({c[1] for c in cases})
    lengths = sorted({c[2] for c in cases})

    lines = ["generated by model/ubd_timing.py --cut", ""]
    lines.append(f"Payload latency in cycles after a cut frame, ENGINES {ENGINES}, per-frame requests, phy_valid 11111000,")
    lines.append("every case run from each of the 8 pattern phases. The cut allocation is a burst header and")
    lines.append(f"one {CUT_FRAME_BYTES}-byte frame of key index 1 in a {CUT_GRANT}-word grant, of which the first N words are sent")
    lines.append("(burst header included). S silent slots later a new burst opens with a burst header and one")
    lines.append("frame of key index 1 and B bytes. Only complete frames are counted, so the cut frame is left out.")
    lines.append(f"Cases: N {sents[0]} to {sents[-1]} ({len(sents)} values), S {silents[0]} to {silents[-1]} ({len(silents)} values), "
                 f"B {lengths[0]} to {lengths[-1]} ({len(lengths)} values), {len(cases)} cases.")
    lines.append("B enters the model only as its payload word count, so B in steps of 4 covers every length.")
    lines.append("Release 1.0: stale blocks in the keystream FIFO leave from its head, one a cycle, once the cut")
    lines.append("frame's last block is spent. Release 1.1: they leave in the cycle after the cut.")
    lines.append(f"A row of the first table holds the {len(cases) // len(silents)} cases of one S.")
    lines.append("")

    # by silent slots
    header = f"{'S':>3s}"
    for release in args.release:
        header += f" {'release ' + release:>24s}"
    lines.append(header)
    lines.append(f"{'':3s}" + f" {'worst/cases over 22':>24s}" * len(args.release))
    for silent in silents:
        line = f"{silent:3d}"
        for release in args.release:
            rows = [r[release] for c, r in results.items() if c[1] == silent]
            worst = max(row[0] for row in rows)
            over_cases = sum(1 for row in rows if row[1])
            line += f" {f'{worst}/{over_cases}':>24s}"
        lines.append(line)
    lines.append("")

    for release in args.release:
        rows = [r[release] for r in results.values()]
        worst = max(row[0] for row in rows)
        over = sum(row[1] for row in rows)
        total = sum(row[2] for row in rows)
        over_cases = sum(1 for row in rows if row[1])
        drops = sum(row[3] for row in rows)
        stuck = sum(row[4] for row in rows)
        lines.append(f"release {release}: worst {worst}, {over} of {total} words over 22 in {over_cases} of {len(cases)} cases, "
                     f"{drops} frames truncated, {stuck} words never left")
    lines.append("")

    # cases over the bound on the newest release
    newest = max(args.release)
    over = sorted(c for c, r in results.items() if r[newest][1])
    lines.append(f"cases over 22 on release {newest}: {len(over)}")
    for sent, silent, length in over:
        worst, count = results[(sent, silent, length)][newest][:2]
        lines.append(f"  N {sent} S {silent} B {length}: worst {worst}, {count} words over 22")
    lines.append("")

    # the measured case, first payload word of the new burst
    sent, length = 45, 8
    if (sent, silents[0], length) in results:
        lines.append(f"First payload word of the new burst, N {sent}, B {length}, by phase 0 to 7. Phase 4 places the")
        lines.append("cut burst's first word on the last slot before the pattern's gap, as the bench's phase 0 does.")
        header = f"{'S':>3s}"
        for release in args.release:
            header += f"  {'release ' + release:<31s}"
        lines.append(header.rstrip())
        for silent in silents:
            line = f"{silent:3d}"
            for release in args.release:
                first = results[(sent, silent, length)][release][5]
                line += "  " + " ".join(f"{v:3d}" if v is not None else "  -" for v in first)
            lines.append(line.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engines", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--cut", action="store_true")
    parser.add_argument("--release", nargs="+", choices=RELEASES, default=["1.1"])
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--output")
    args = parser.parse_args()

    lines = cut_report(args) if args.cut else sweep_report(args)

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
