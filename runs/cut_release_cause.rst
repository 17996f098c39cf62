Cut-frame latency: cause
========================

Release 1.0 misses the payload latency bound of Interface, Payload latency
when an allocation ends inside an encrypted frame and a new burst opens with
an encrypted frame a few slots later. The case traced here: the cut
allocation sends 45 words of a 2000-byte frame with key index 1 into a grant
of 300 words, 16 slots stay silent, and a new burst of the same ONU opens
with an 8-byte frame with key index 1. Its first payload word takes 29
cycles on release 1.0 and 19 cycles with the fix of release 1.1.

The lines below come from ``scripts/ks_trace/run.sh``, which builds the bench
with two monitors bound into ``ubd_ks_sched`` and ``ubd_xor``
(``scripts/ks_trace/ks_monitor.sv``) and runs the case of
``scripts/ks_trace/cut_case.py``::

    bash scripts/ks_trace/run.sh rtl build/ks_trace/a --silent 16
    bash scripts/ks_trace/run.sh build/reva1/rtl build/ks_trace/a1 --silent 16   # after make reva1

Cycle numbers are the bench's own. ``in flight`` is the scheduler's count of
blocks loaded and not yet released (``outstanding``, at most 8), ``fifo`` the
keystream FIFO's occupancy, ``held`` the registered cut.

Release 1.0
-----------

::

    KS 2209 c3 ENTRY_CLOSE+close tag 1 | cut 1 held 0 from 0 | issue 0 | in flight 8 fifo 8 | self pop 0 pop 0 | head 1 tag 1 block 11
    KS 2211 c3 ENTRY_HEAD1 tag 2 | request 1 | cut 0 held 1 from 12 | issue 0 | in flight 8 fifo 8 | head 1 tag 1 block 11
    KS 2213 c3 ENTRY_PAYLOAD tag 2 | held 1 from 12 | issue 0 | in flight 8 fifo 8 | head 1 tag 1 block 11
    XOR 2221 head ENTRY_CLOSE+close tag 1 | aged 1 leaves 1 | pop 0
    XOR 2222 head ENTRY_HEAD0 tag 2 | aged 1 leaves 1 | pop 1
    KS 2223 held 1 from 12 | issue 1 | in flight 7 fifo 7 | self pop 1 pop 0 | head 0 tag 1 block 12
    XOR 2224 head ENTRY_PAYLOAD tag 2 block 0 word 3 | aged 1 leaves 0
    KS 2229 held 1 from 12 | issue 0 | in flight 3 fifo 1 | self pop 1 pop 0 | head 0 tag 1 block 18
    XOR 2234 head ENTRY_PAYLOAD tag 2 block 0 word 3 | aged 1 leaves 1 | pop 1

The cut is found as soon as it can be. The close is made when the tracker
opens the new allocation, so it reaches c3 with the new burst (2209), and the
scheduler takes the cut in that cycle. Blocks 12 and up of the cut frame are
stale. The FIFO holds block 11, which the cut frame's last words still need,
and stale blocks 12 to 18, so the count stands at 8. The new frame's request
follows in 2211, and its first block could load at c5 (2213).

The release waits for the XOR stage. Only the FIFO's head is tested for
staleness, and block 11 is at the head until the cut frame's close has aged
through the delay line (2221) and the block is spent (2222). The stale blocks
then leave one a cycle (2223 to 2229). The count first drops in 2223, so the
new frame's block 0 loads 10 cycles late and its first payload word, at the
head of the delay line from 2224, leaves in 2234. The close itself travels
down the delay line at the normal pace, and the detection is not late.

Release 1.1
-----------

::

    KS 2209 c3 ENTRY_CLOSE+close tag 1 | cut 1 held 0 from 0 | issue 0 | in flight 8 fifo 8 | head 1 tag 1 block 11
    KS 2211 c3 ENTRY_HEAD1 tag 2 | request 1 | cut 0 held 1 from 12 | issue 0 | in flight 8 fifo 8 | head 1 tag 1 block 11
    KS 2212 c3 ENTRY_PAYLOAD tag 2 | held 1 from 12 | issue 0 | in flight 1 fifo 1 | head 1 tag 1 block 11
    KS 2213 c3 ENTRY_PAYLOAD tag 2 | held 0 from 12 | issue 1 | in flight 1 fifo 1 | head 1 tag 1 block 11
    XOR 2224 head ENTRY_PAYLOAD tag 2 block 0 word 3 | aged 1 leaves 1 | pop 1

In the cycle after the cut (2210) the scheduler counts the seven stale blocks
in the FIFO, and at the end of the next cycle (2211) they leave its tail and
the count together. Block 11 stays for the cut frame's last words, the new
frame's block 0 loads at its c5 (2213), and the first payload word leaves as
soon as it is aged (2224).

.. list-table::
   :header-rows: 1

   * - silent slots (this case)
     - release 1.0
     - release 1.1
   * - 8 to 30
     - 20 cycles at 8 and 9 slots, 25 to 29 cycles from 10 slots on
     - 19 to 22 cycles
   * - 16
     - 29 cycles
     - 19 cycles

The ranges come from the same case with each of 8 to 30 silent slots, run
with the two builds above (``cut_case.py --silent N``). Those runs, and the sweep around the
case, are the bench's record of the miss and of the fix.
