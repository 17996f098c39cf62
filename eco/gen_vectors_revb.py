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

    set_tolerance(test, 0)
    test.finish()
    return test


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    # the suite's tests create their Test by name, so revision B's register file is swapped in there
    gv.Test = RevisionB
    gv.HEADER_LINE = "// generated by eco/gen_vectors_revb.py"
    tests = dict(gv.TESTS, tracker=test_tracker)
    for name in arguments.names or list(tests):
        test = tests[name](1)
        test.save(arguments.out)
        print("%-12s %6d cycles  %s" % (name, test.max_cycles, getattr(test, "stats", "")))


if __name__ == "__main__":
    main()
