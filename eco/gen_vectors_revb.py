#!/usr/bin/env python3

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import gen_vectors as gv  # noqa: E402
import ubd_model as um  # noqa: E402
from gen_vectors import SFC_BASE, body_of, slot_of  # noqa: E402

TOLERANCE_SHIFT = 4


class RevisionB(gv.Test):
    """Revision A's test with CTRL.late_tolerance read back and applied by the model."""

    preset = 0

    def power_up(self):
        super().power_up()
        if self.preset:
            self.write(um.REG_CTRL, self.preset << TOLERANCE_SHIFT, error=0)

    # revision A's tests write CTRL whole, so the enable keeps the tolerance that is in force
    def enable(self, value=1):
        super().enable(value | (self.model.tolerance << TOLERANCE_SHIFT))

    def write(self, addr, data, error=None):
        if addr & 0xFFFC == um.REG_CTRL and not error:
            self.model.tolerance = (data >> TOLERANCE_SHIFT) & 3
        super().write(addr, data, error)

    def read(self, addr, data, mask=0xFFFFFFFF, error=0, alternative=None, add=0):
        if addr & 0xFFFC == um.REG_CTRL and not error:
            data |= self.model.tolerance << TOLERANCE_SHIFT
        super().read(addr, data, mask, error, alternative, add)


def set_tolerance(test, value):
    test.write(um.REG_CTRL, 1 | (value << TOLERANCE_SHIFT), error=0)


def reopen(test):
    codes = [row >> 120 for row in test.ctl[-2:]]
    assert codes == [gv.CTL_FIGURES, gv.CTL_END], codes
    del test.ctl[-2:]


def encrypted_body(rng, port, frames=1):
    return body_of(rng, [(4 * rng.randrange(2, 12), rng.choice((1, 2)), port) for _ in range(frames)])


def first_opening(test, seg):
    """Stream cycle in which the segment's first allocation opens, from a copy of the model."""
    model = copy.deepcopy(test.model)
    _, allocations = model.track(seg.cycles(), seg.bwmaps)
    return allocations[0].cycle


def test_tracker(seed):
    test = gv.test_tracker(seed)
    reopen(test)
    rng = test.rng
    frame = SFC_BASE + 40

    # lateness of 0 to 4 words at each tolerance
    for tolerance in range(4):
        set_tolerance(test, tolerance)
        seg = test.segment(start=slot_of(frame, 200))
        slot = seg.start + 100
        grants = []
        for late, onu in enumerate((3, 12, 37, 90, 127)):
            grant, slot = seg.allocation(slot, onu, encrypted_body(rng, 0x1100 + 8 * tolerance + late, 2), burst=True,
                                         dbru=late % 2, late=late)
            grants.append(grant)
            slot += 12
        seg.bwmap(frame, grants)
        test.run(seg, latency="legal")
        test.check_counters()
        frame += 1

    # bursts of four allocations late together, the second a single DBRu word
    set_tolerance(test, 3)
    for late in (1, 2, 3):
        seg = test.segment(start=slot_of(frame, 200))
        slot = seg.start + 100
        grants = []
        grant, slot = seg.allocation(slot, 37, encrypted_body(rng, 0x1120 + late, 2), burst=True, late=late)
        grants.append(grant)
        grant, slot = seg.allocation(slot, 37, [], dbru=1, late=late)
        grants.append(grant)
        grant, slot = seg.allocation(slot, 37, encrypted_body(rng, 0x1124 + late), dbru=1, late=late)
        grants.append(grant)
        grant, slot = seg.allocation(slot, 37, encrypted_body(rng, 0x1128 + late, 2), ploam=1, late=late)
        grants.append(grant)
        grant, slot = seg.allocation(slot + 10, 90, encrypted_body(rng, 0x112C + late), burst=True)
        grants.append(grant)
        seg.bwmap(frame, grants)
        test.run(seg, latency="legal")
        test.check_counters()
        frame += 1

    # tolerance writes inside a burst take effect after its last allocation
    for before, after, late in ((3, 0, 3), (0, 2, 0)):
        set_tolerance(test, before)
        seg = test.segment(start=slot_of(frame, 200))
        slot = seg.start + 100
        grants = []
        for n in range(3):
            grant, slot = seg.allocation(slot, 90, encrypted_body(rng, 0x1130 + n, 8), size=120, burst=(n == 0),
                                         late=late)
            grants.append(grant)
        burst_end = slot + late
        slot += 12
        grant, slot = seg.allocation(slot, 12, encrypted_body(rng, 0x1134), burst=True, late=2)
        grants.append(grant)
        slot += 12
        grant, slot = seg.allocation(slot, 3, encrypted_body(rng, 0x1135), burst=True)
        grants.append(grant)
        seg.bwmap(frame, grants)
        when = first_opening(test, seg) + 20
        assert gv.word_cycle(seg.cycles(), burst_end, seg.start) > when + 300
        test.model.tolerance_writes = [(when, after)]
        test.run(seg, latency="legal", during=[(when, lambda: set_tolerance(test, after))])
        test.check_counters()
        frame += 1

    # a later grant inside an earlier grant's tolerance: the earlier one takes the burst
    for tolerance in (3, 1):
        set_tolerance(test, tolerance)
        seg = test.segment(start=slot_of(frame, 200))
        slot = seg.start + 100
        silent = seg.grant(slot, 12, 2)
        grant, slot = seg.allocation(slot + 2, 90, encrypted_body(rng, 0x1140 + tolerance, 3), burst=True)
        seg.bwmap(frame, [silent, grant])
        test.run(seg, latency="legal")
        test.check_counters()
        frame += 1

    # a burst three words late across the frame end, then the next window's first grant
    set_tolerance(test, 3)
    seg = test.segment(start=slot_of(frame, 9400))
    grant, _ = seg.allocation(slot_of(frame, 9718), 3, encrypted_body(rng, 0x1150, 3), burst=True, window=frame,
                              late=3)
    seg.bwmap(frame, [grant])
    grant, _ = seg.allocation(slot_of(frame + 1, 60), 37, encrypted_body(rng, 0x1151), burst=True)
    seg.bwmap(frame + 1, [grant])
    test.run(seg, latency="legal")
    test.check_counters()
    frame += 2

    # a silent last grant whose tolerance reaches into the next window's first opening
    seg = test.segment(start=slot_of(frame, 9400))
    silent = seg.grant(slot_of(frame, 9718), 12, 2, window=frame)
    seg.bwmap(frame, [silent])
    grant, _ = seg.allocation(slot_of(frame + 1, 0), 3, encrypted_body(rng, 0x1152, 3), burst=True)
    seg.bwmap(frame + 1, [grant])
    test.run(seg, latency="legal")
    test.check_counters()
    frame += 2

    # the edge of the tolerance: retired a word before the burst, retired on a plain word, opened on it
    set_tolerance(test, 2)
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grants = []
    grant, slot = seg.allocation(slot, 3, encrypted_body(rng, 0x1160), burst=True, late=3)
    grants.append(grant)
    slot += 12
    seg.put(slot + 2, [rng.getrandbits(32)])
    grant, slot = seg.allocation(slot, 37, encrypted_body(rng, 0x1161), burst=True, late=3)
    grants.append(grant)
    slot += 12
    grant, slot = seg.allocation(slot, 90, encrypted_body(rng, 0x1162), burst=True, late=2)
    grants.append(grant)
    seg.bwmap(frame, grants)
    test.run(seg, latency="legal")
    test.check_counters()
    frame += 1

    # a burst later than the tolerance: its first grant is missed, the second opens on its own word
    set_tolerance(test, 1)
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grants = []
    grant, slot = seg.allocation(slot, 127, encrypted_body(rng, 0x1170, 2), burst=True, late=2)
    grants.append(grant)
    grant, slot = seg.allocation(slot, 127, encrypted_body(rng, 0x1171, 2), dbru=1, late=2)
    grants.append(grant)
    seg.bwmap(frame, grants)
    test.run(seg, latency="legal")
    test.check_counters()
    frame += 1

    frame = test_lags(test, frame)
    frame = test_burst_ends(test, frame)
    frame = test_silent_grants(test, frame)
    frame = test_lost_words(test, frame)
    frame = test_shifted_header(test, frame)
    frame = test_waiting_grants(test, frame)
    frame = test_frame_end(test, frame)
    frame = test_allocation_end(test, frame)
    frame = test_extra_word(test, frame)
    test_return_to_zero(test, frame)

    set_tolerance(test, 0)
    test.finish()
    return test


def opening_of(slot):
    return slot % um.FRAME_SLOTS


def outcome(test, seg, writes=()):
    """Allocations that the model opens in a segment, as (opening, lag), and the number of grants it misses."""
    model = copy.deepcopy(test.model)
    model.clear_counters()
    model.tolerance_writes = list(writes)
    _, allocations = model.track(seg.cycles(), seg.bwmaps)
    return [(allocation.grant.opening, allocation.lag) for allocation in allocations], model.counters["GRANTS_MISSED"]


def expect(test, seg, opened, missed=None, writes=()):
    result = outcome(test, seg, writes)
    assert result[0] == opened, (result[0], opened)
    assert missed is None or result[1] == missed, (result[1], missed)


def status_read(test, value):
    return lambda: test.read(um.REG_STATUS, value, mask=0x4)


def test_lags(test, frame):
    rng = test.rng

    # every residue of the opening modulo 4, at lateness 0 to 4
    for tolerance in (1, 2, 3):
        set_tolerance(test, tolerance)
        seg = test.segment(start=slot_of(frame, 200))
        slot = seg.start + 100
        grants = []
        opened = []
        for residue in range(4):
            for late in range(5):
                slot += (residue - opening_of(slot)) % 4
                grant, after = seg.allocation(slot, (3, 12, 37, 90, 127)[late], encrypted_body(rng, 0x1200 + late),
                                              burst=True, dbru=(residue + late) % 2, late=late)
                grants.append(grant)
                if late <= tolerance:
                    opened.append((opening_of(slot), late))
                slot = after + 8
        seg.bwmap(frame, grants)
        expect(test, seg, opened, 20 - len(opened))
        test.run(seg, latency="legal")
        test.check_counters()
        frame += 1

    # an opening near 65535 never meets a word time near 0, so it waits until its window is stale
    set_tolerance(test, 3)
    seg = test.segment(start=slot_of(frame, 9600))
    grant, _ = seg.allocation(slot_of(frame, 9717), 3, encrypted_body(rng, 0x1210, 2), burst=True, late=3)
    seg.bwmap(frame, [grant])
    end = seg.end
    far = seg.grant(slot_of(frame + 1, 65534), 12, 4, window=frame + 1)
    seg.bwmap(frame + 1, [far])
    seg.end = max(end, slot_of(frame + 3, 20))
    expect(test, seg, [(9717, 3)], 1)
    test.run(seg, latency="legal")
    test.check_counters()
    return frame + 4


def test_burst_ends(test, frame):
    rng = test.rng
    set_tolerance(test, 3)

    # each allocation opens in the cycle after the one before it ends, at every phase of 11111000
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grants = []
    opened = []
    during = []
    phase = 0
    for late in (1, 2, 3):
        for count in (2, 3):
            for n in range(count):
                body = encrypted_body(rng, 0x1220 + n)
                # padding that puts the next opening on the next phase
                if n < count - 1:
                    words = len(body) + (1 if n == 0 else 0)
                    pad = (phase - (slot + words + late - seg.start - 1)) % 5
                    phase = (phase + 1) % 5
                    body += gv.fill(rng, pad)
                grant, after = seg.allocation(slot, 37, body, burst=(n == 0), late=late)
                grants.append(grant)
                opened.append((opening_of(slot), late))
                slot = after
            slot += 80
    seg.bwmap(frame, grants)
    expect(test, seg, opened, 0)
    cycles = seg.cycles()
    during.append((gv.word_cycle(cycles, slot - 40, seg.start) - 30, status_read(test, 0)))
    test.run(seg, latency="legal", during=during)
    test.check_counters()
    frame += 1

    # STATUS inside a late burst, in the gap after it, and a write of 0 as the burst ends
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grants = []
    grant, slot = seg.allocation(slot, 90, encrypted_body(rng, 0x1230, 2), burst=True, late=3)
    grants.append(grant)
    middle = slot + 60
    grant, slot = seg.allocation(slot, 90, encrypted_body(rng, 0x1231, 8), size=120, dbru=1, late=3)
    grants.append(grant)
    burst_end = slot + 3
    slot += 100
    grant, slot = seg.allocation(slot, 12, encrypted_body(rng, 0x1232), burst=True, late=2)
    grants.append(grant)
    seg.bwmap(frame, grants)
    cycles = seg.cycles()
    end_cycle = gv.word_cycle(cycles, burst_end, seg.start)
    gap_cycle = gv.word_cycle(cycles, burst_end + 50, seg.start)
    writes = [(end_cycle - 8, 0)]
    opened = outcome(test, seg, writes)[0]
    assert len(opened) == 2, opened
    for shift in (20, 40):
        expect(test, seg, opened, 1, writes=[(end_cycle - 8 + shift, 0)])
    test.model.tolerance_writes = writes
    test.run(seg, latency="legal", during=[(gv.word_cycle(cycles, middle, seg.start), status_read(test, 0x4)),
                                           (end_cycle - 8, lambda: set_tolerance(test, 0)),
                                           (gap_cycle, status_read(test, 0))])
    test.check_counters()
    return frame + 1


def test_silent_grants(test, frame):
    rng = test.rng

    # a silent grant k words before an on-time burst of another ONU, with GrantSize k and 1
    for tolerance in range(4):
        set_tolerance(test, tolerance)
        seg = test.segment(start=slot_of(frame, 200))
        slot = seg.start + 100
        grants = []
        opened = []
        for gap, size in ((1, 1), (2, 2), (2, 1), (3, 3), (3, 1)):
            silent = seg.grant(slot, 12, size)
            first, middle = seg.allocation(slot + gap, 90, encrypted_body(rng, 0x1240 + gap, 2), burst=True)
            second, after = seg.allocation(middle, 90, encrypted_body(rng, 0x1244 + gap), dbru=1)
            grants += [silent, first, second]
            if gap > tolerance:
                opened += [(opening_of(slot + gap), 0), (opening_of(middle), 0)]
            elif size == gap:
                opened += [(opening_of(slot), gap), (opening_of(slot + gap), gap), (opening_of(middle), gap)]
            else:
                opened += [(opening_of(slot), gap), (opening_of(middle), 0)]
            slot = after + 40
        seg.bwmap(frame, grants)
        expect(test, seg, opened)
        test.run(seg, latency="legal")
        test.check_counters()
        frame += 1

    # the same across the window swap: the last grant of a window takes the next window's burst
    set_tolerance(test, 3)
    seg = test.segment(start=slot_of(frame, 9600))
    silent = seg.grant(slot_of(frame, 9719), 12, 1, window=frame)
    seg.bwmap(frame, [silent])
    first, middle = seg.allocation(slot_of(frame + 1, 1), 3, encrypted_body(rng, 0x1248, 2), burst=True)
    second, _ = seg.allocation(middle, 3, encrypted_body(rng, 0x1249), dbru=1)
    seg.bwmap(frame + 1, [first, second])
    expect(test, seg, [(9719, 2), (opening_of(middle), 0)], 1)
    test.run(seg, latency="legal")
    test.check_counters()
    return frame + 2


def test_lost_words(test, frame):
    rng = test.rng

    # the first word of an allocation inside a burst is lost: only that grant is missed
    for tolerance, lates in ((1, (0, 1)), (3, (0, 2, 3))):
        set_tolerance(test, tolerance)
        seg = test.segment(start=slot_of(frame, 200))
        slot = seg.start + 100
        grants = []
        opened = []
        for late in lates:
            for middle in (1, 10, 0):
                opened.append((opening_of(slot), late))
                first, slot = seg.allocation(slot, 37, encrypted_body(rng, 0x1250, 2), burst=True, late=late)
                grants.append(first)
                lost = []
                if middle == 1:
                    grant, following = seg.allocation(slot, 37, [], dbru=1, late=late)
                    lost.append((grant, slot))
                    slot = following
                else:
                    grant, following = seg.allocation(slot, 37, body_of(rng, [(32, 1, 0x1251)]), late=late)
                    lost.append((grant, slot))
                    slot = following
                    if middle == 0:
                        grant, following = seg.allocation(slot, 37, [], dbru=1, late=late)
                        lost.append((grant, slot))
                        slot = following
                for grant, start in lost:
                    grants.append(grant)
                    del seg.slots[start + late]
                last, after = seg.allocation(slot, 37, encrypted_body(rng, 0x1252), dbru=1, late=late)
                grants.append(last)
                # on time, a second lost word in a row leaves no allocation open, so the tolerance applies
                if late or middle:
                    opened.append((opening_of(slot), late))
                slot = after + 40
        seg.bwmap(frame, grants)
        expect(test, seg, opened)
        test.run(seg, latency="legal")
        test.check_counters()
        frame += 1
    return frame


def test_shifted_header(test, frame):
    rng = test.rng

    # a burst later than the tolerance: the second grant opens on the first one's words
    set_tolerance(test, 1)
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    fake = um.make_header(4 * 60, 0, 0x12A0, 0, 1) ^ (1 << 40)
    first, slot = seg.allocation(slot, 127, encrypted_body(rng, 0x12A1) + [fake >> 32], burst=True, late=2)
    words = [fake & 0xFFFFFFFF] + encrypted_body(rng, 0x12A2, 2)
    seg.put(slot + 2, words)
    second = seg.grant(slot, 127, len(words), dbru=1)
    seg.bwmap(frame, [first, second])
    expect(test, seg, [(opening_of(slot), 0)], 1)
    _, packets = test.run(seg, latency="legal")
    assert [(packet.port, packet.complete) for packet in packets] == [(0x12A0 & 0x1FF, False)], packets
    test.check_counters()
    return frame + 1


def test_waiting_grants(test, frame):
    rng = test.rng

    # writes that land while the next grant waits: it is judged with the new value
    set_tolerance(test, 3)
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grants = []
    grant, after = seg.allocation(slot, 3, encrypted_body(rng, 0x1260), burst=True)
    grants.append(grant)
    lowered = after + 100
    grant, _ = seg.allocation(after + 300, 12, encrypted_body(rng, 0x1261), burst=True, late=2)
    grants.append(grant)
    raised = after + 500
    grant, _ = seg.allocation(after + 700, 90, encrypted_body(rng, 0x1262), burst=True, late=3)
    grants.append(grant)
    seg.bwmap(frame, grants)
    cycles = seg.cycles()
    writes = [(gv.word_cycle(cycles, lowered, seg.start), 0), (gv.word_cycle(cycles, raised, seg.start), 3)]
    opened = [(opening_of(slot), 0), (opening_of(after + 700), 3)]
    for shift in (0, 40):
        expect(test, seg, opened, 1, writes=[(when + shift, value) for when, value in writes])
    test.model.tolerance_writes = writes
    test.run(seg, latency="legal", during=[(when, lambda value=value: set_tolerance(test, value))
                                           for when, value in writes])
    test.check_counters()

    # tolerance 1 to 3 between bursts
    frame += 1
    set_tolerance(test, 1)
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grant, after = seg.allocation(slot, 37, encrypted_body(rng, 0x1263), burst=True, late=1)
    raised = after + 100
    last, _ = seg.allocation(after + 300, 127, encrypted_body(rng, 0x1264), burst=True, late=3)
    seg.bwmap(frame, [grant, last])
    cycles = seg.cycles()
    writes = [(gv.word_cycle(cycles, raised, seg.start), 3)]
    expect(test, seg, [(opening_of(slot), 1), (opening_of(after + 300), 3)], 0, writes=writes)
    test.model.tolerance_writes = writes
    test.run(seg, latency="legal", during=[(writes[0][0], lambda: set_tolerance(test, 3))])
    test.check_counters()
    return frame + 1


def test_frame_end(test, frame):
    rng = test.rng
    set_tolerance(test, 3)

    # a late allocation past the frame end keeps its window while the next BWmap waits for it
    seg = test.segment(start=slot_of(frame, 9500))
    body = body_of(rng, [(28, 1, 0x1270), (24, 2, 0x1270)]) + [rng.getrandbits(32)]
    grant, _ = seg.allocation(slot_of(frame, 9700), 3, body, burst=True, late=3)
    seg.bwmap(frame, [grant])
    grant, _ = seg.allocation(slot_of(frame + 1, 60), 37, encrypted_body(rng, 0x1271), burst=True)
    seg.bwmap(frame + 1, [grant])
    grant, _ = seg.allocation(slot_of(frame + 2, 60), 90, encrypted_body(rng, 0x1272), burst=True)
    seg.bwmap(frame + 2, [grant])
    seg.end = max(seg.end, slot_of(frame + 2, 120))
    expect(test, seg, [(9700, 3), (60, 0), (60, 0)], 0)
    test.run(seg, latency="legal", eager=True)
    test.check_counters()
    frame += 3

    # an allocation that reaches word time 19440 of its window loses its late words to the stale window
    seg = test.segment(start=slot_of(frame + 1, 9500))
    body = body_of(rng, [(24, 1, 0x1273)]) + [rng.getrandbits(32)]
    grant, _ = seg.allocation(slot_of(frame, 19430), 12, body, burst=True, window=frame, late=3)
    seg.bwmap(frame, [grant])
    expect(test, seg, [(19430, 3)], 0)
    _, packets = test.run(seg, latency="legal")
    assert [packet.complete for packet in packets] == [False], packets
    test.check_counters()
    return frame + 2


def test_allocation_end(test, frame):
    rng = test.rng
    set_tolerance(test, 3)

    # frames that end on the last word, run past it, and start the next allocation, at lag 3 and 1
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grants = []
    opened = []
    for late in (3, 1):
        opened.append((opening_of(slot), late))
        grant, slot = seg.allocation(slot, 90, body_of(rng, [(24, 1, 0x1280)]), burst=True, late=late)
        grants.append(grant)
        opened.append((opening_of(slot), late))
        grant, slot = seg.allocation(slot, 90, gv.frame(rng, 80, 2, 0x1281), size=11, dbru=1, late=late)
        grants.append(grant)
        opened.append((opening_of(slot), late))
        grant, slot = seg.allocation(slot, 90, encrypted_body(rng, 0x1282, 2), late=late)
        grants.append(grant)
        slot += 40
    seg.bwmap(frame, grants)
    expect(test, seg, opened, 0)
    _, packets = test.run(seg, latency="legal")
    assert [packet.complete for packet in packets] == [True, False, True, True] * 2, packets
    test.check_counters()
    return frame + 1


def test_extra_word(test, frame):
    rng = test.rng
    set_tolerance(test, 3)

    # an ONU that sends one word too many: the next allocation opens on it, one word early
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    first, after = seg.allocation(slot, 90, body_of(rng, [(28, 1, 0x1290)]), burst=True, late=1)
    seg.put(after + 1, [rng.getrandbits(32)])
    second, _ = seg.allocation(after, 90, encrypted_body(rng, 0x1291, 2), dbru=1, late=2)
    seg.bwmap(frame, [first, second])
    expect(test, seg, [(opening_of(slot), 1), (opening_of(after), 1)], 0)
    test.run(seg, latency="legal")
    test.check_counters()
    return frame + 1


def test_return_to_zero(test, frame):
    rng = test.rng

    # tolerance 3 with a burst 3 late, then back to 0: revision A's outcomes again
    set_tolerance(test, 3)
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    first, slot = seg.allocation(slot, 37, encrypted_body(rng, 0x12B0, 2), burst=True, late=3)
    second, _ = seg.allocation(slot, 37, encrypted_body(rng, 0x12B1), dbru=1, late=3)
    seg.bwmap(frame, [first, second])
    test.run(seg, latency="legal")
    test.check_counters()
    frame += 1

    set_tolerance(test, 0)
    seg = test.segment(start=slot_of(frame, 200))
    slot = seg.start + 100
    grants = []
    opened = []
    for late in range(4):
        if late == 0:
            opened.append((opening_of(slot), 0))
        grant, slot = seg.allocation(slot, 3, encrypted_body(rng, 0x12B2), burst=True, late=late)
        grants.append(grant)
        slot += 12
    opened.append((opening_of(slot), 0))
    grant, middle = seg.allocation(slot, 12, encrypted_body(rng, 0x12B3), burst=True)
    grants.append(grant)
    lost, after = seg.allocation(middle, 12, [], dbru=1)
    del seg.slots[middle]
    grants.append(lost)
    opened.append((opening_of(after), 0))
    grant, slot = seg.allocation(after, 12, encrypted_body(rng, 0x12B4), dbru=1)
    grants.append(grant)
    slot += 20
    grants.append(seg.grant(slot, 37, 1))
    opened.append((opening_of(slot + 1), 0))
    grant, slot = seg.allocation(slot + 1, 90, encrypted_body(rng, 0x12B5), burst=True)
    grants.append(grant)
    seg.bwmap(frame, grants)
    expect(test, seg, opened, 5)
    test.run(seg, latency="legal")
    test.check_counters()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=int, choices=range(4), default=0,
                        help="CTRL.late_tolerance written after power-up in every test")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    # the suite's tests create their Test by name, so revision B's register file is swapped in there
    gv.Test = RevisionB
    RevisionB.preset = arguments.tolerance
    gv.HEADER_LINE = "// generated by eco/gen_vectors_revb.py"
    tests = dict(gv.TESTS, tracker=test_tracker)
    for name in arguments.names or list(tests):
        test = tests[name](1)
        test.save(arguments.out)
        print("%-12s %6d cycles  %s" % (name, test.max_cycles, getattr(test, "stats", "")))


if __name__ == "__main__":
    main()
