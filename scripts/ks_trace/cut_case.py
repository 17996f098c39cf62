#!/usr/bin/env python3
"""One cut-frame case: 45 words of a long encrypted frame, silent slots, then a new burst."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_vectors as gv  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="cases folder")
    parser.add_argument("--name", default="cut")
    parser.add_argument("--present", type=int, default=45, help="words sent of the cut allocation")
    parser.add_argument("--silent", type=int, default=16, help="silent slots before the new burst")
    parser.add_argument("--bytes", type=int, default=8, help="payload of the new burst's first frame")
    args = parser.parse_args()

    test = gv.Test(args.name, 1)
    rng = test.rng
    gv.standard_setup(test)
    frame_c = gv.SFC_BASE + 170
    seg = test.segment(start=gv.slot_of(frame_c, 50))
    base = gv.slot_of(frame_c, 0)
    cut, _ = seg.allocation(base + 100, 90, gv.body_of(rng, [(2000, 1, 0x2440)]), size=300, burst=True,
                            present=args.present)
    grant, _ = seg.allocation(base + 100 + args.present + args.silent, 90,
                              gv.body_of(rng, [(args.bytes, 1, 0x2450)]), burst=True, tag="strict")
    seg.bwmap(frame_c, [cut])
    seg.bwmap(frame_c, [grant])
    test.run(seg, latency="legal")
    test.check_counters()
    test.finish()
    test.save(args.out)


if __name__ == "__main__":
    main()
