Design review
=============

The architecture was reviewed against the requirements by working concrete
cases through it. The table keeps every fault that was shown with a failing
case, the decision taken, and the bench run (``+test=NAME``) or the run record
that covers it. The area, macro fit, pin counts, SRAM read capture, AES round
timing and the revision B compare were recomputed and held. The findings of
the protocol models are listed in Specification, Fragment contexts.

Status is "run" where the run exists and passes on the RTL, and "planned"
where it needs revision B or a routed database that has not been measured.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 17 10

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - 1
     - Two engines, block requests made per payload word, full input rate.
       The header delays block 0's request but not block 2's, so the two
       bunch, and long allocations with a DBRu word reach 25 cycles.
       Back-to-back 5-word allocations ask for a block every 4 cycles and
       queue without limit.
     - serious
     - Keystream requests per frame at header decode and ``ENGINES = 3``,
       chosen by the timing model's sweep.
     - ``runs/engines_sweep.txt``; ``review`` (12-word allocations, twenty 5-word allocations), ``workload``
     - run
   * - 2
     - Three one-word DBRu-only grants in a row: the opening time needs a
       grant read, an ONU-table read and an add, so the third grant's opening
       is missed. The grant record has no room for the ONU.
     - serious
     - Opening time and ONU computed at intake and stored in the 64-bit
       grant-history entry. Read-ahead queue of 4, refilled every cycle.
     - timing model (no missed opening with 3 or 4 entries); ``review`` (four DBRu-only grants and a payload word)
     - run
   * - 3
     - An ONU that sends nothing leaves its grants' differences above zero,
       and every later grant of the window is lost. A grant that opens after
       slot 9719 is never reached.
     - serious
     - A grant whose opening time has passed is retired as missed and
       counted. A window of the previous frame uses the word time
       ``phy_time + 9720``.
     - ``tracker``
     - run
   * - 4
     - Revision B, tolerance 3, a burst of two allocations two words late:
       the second grant's opening passes while the first allocation still has
       two words, so one of them is cut or shifted.
     - serious
     - The lateness is latched at ``phy_burst_start`` and applied to every
       allocation of the burst. At tolerance 0 revision B equals revision A.
     - ``tracker`` on revision B; trace comparison at tolerance 0
     - planned
   * - 5
     - A key read and the engine load in the same cycle contradict capture at
       the macro pins. Choosing an engine's next block after its tenth round
       gives 13 cycles a block.
     - serious
     - Key read at c3, captured at c4, earliest load c5. An engine loads its
       next block in the cycle after its tenth round: 11 cycles.
     - ``block_cycles`` in ``workload`` (4.794)
     - run
   * - 6
     - After an odd number of APB transfers the toggles are 1. ``rst_n`` alone
       clears only the ``clk`` side, so the last write is performed again on
       release. ``presetn`` alone makes the ``clk`` side see a new request.
     - serious
     - Each reset, synchronized into the other domain, clears both sides of
       the handshake. ``apb_pslverr`` while the ``clk`` side is in reset. The
       minimum reset length covers the other domain's synchronizer.
     - ``resets``, ``apb``
     - run
   * - 7
     - A 9000-byte frame (1126 beats) never fits the 1024-entry FIFO, and a
       frame that started on the bypass cannot be dropped whole when
       ``m_axis_tready`` falls.
     - serious
     - Drop whole only when the header beat finds no room. Otherwise cut at
       the last beat that fits, with TLAST and the truncated flag.
     - ``backpressure``
     - run
   * - 8
     - A bit error in H0's Port-ID is corrected on H1, when H0 is already in
       the delay line, so beat 0 shows the wrong Port-ID while TUSER has the
       right one. A corrected PLI bit moves TLAST.
     - serious
     - The H0 correction travels with H1 as a 5-bit position and is applied
       at packing. TLAST uses the corrected PLI.
     - ``hec``
     - run
   * - 9
     - With ``phy_valid`` ``11111000`` the partner of the fifth word arrives 4
       cycles later, and a longer gap inside a beat adds to the latency
       without limit.
     - serious
     - Egress cut to three stages (18 cycles of pipeline). The PHY contract
       bounds the gap within an allocation to 4 cycles (Interface, PHY
       words). Longer gaps are handled but not bounded.
     - ``review`` (``11111000`` in both pair phases, a 13-cycle gap)
     - run
   * - 10
     - ``payload_latency`` over a phase that saturates by design fails by
       construction. ``block_cycles`` over a short window has edge effects.
     - minor
     - Latency measured over legal traffic only. ``block_cycles`` in steady
       state over the heavy phase.
     - ``workload``
     - run
   * - 11
     - The Liberty fanout limit of 8 fills the clock leaves near
       ``ubd_regs``, and revision B's new flops would need a ninth sink on a
       frozen tree.
     - minor
     - At most six sinks on each leaf near ``ubd_tracker`` and ``ubd_regs``
       in revision A. The tree is clustered to six sinks throughout.
     - ``scripts/check_clock_leaves.py`` on the routed database (run ``r2``:
       229 leaves near the two units, at most 6 sinks); revision B sign-off
     - run
   * - 12
     - A fragment written back and then lost in ``rst_n``: after release the
       next fragment checks against a context that records the lost one and
       passes. An egress drop leaves the same gap.
     - minor
     - Clear walk of all 512 contexts after ``rst_n``. Drop bit per port
       context at egress.
     - ``resets`` (``rst_n`` between a write-back and its egress), ``backpressure``
     - run
   * - a
     - A grant window had no link to the upstream frame it describes, so a
       late or missing BWmap made the tracker walk the wrong frame's grants.
     - serious
     - ``phy_sfc`` names the upstream frame. Each window keeps its superframe
       count and is current, previous, stale or future against it. A BWmap
       without allocations is sent with ``grant_empty``.
     - ``tracker``
     - run
   * - b
     - An ONU that stays silent produces no words, so the tracker, driven by
       words, never retires its grant and misses the next ONU's burst.
     - serious
     - ``phy_time`` is valid in every cycle and moves on silent slots. The
       tracker retires grants in cycles without a word.
     - ``tracker``, ``windows``
     - run
   * - c
     - The egress FIFO stored 64-bit beats only, with no room for TLAST,
       TKEEP and TUSER.
     - serious
     - One descriptor entry for each group of up to seven beats, reserved
       when the group opens and written when it closes. 896 beats for
       packets of a multiple of seven beats, 512 in any case.
     - ``backpressure`` (queued frames keep TLAST, TKEEP and TUSER)
     - run
   * - d
     - A frame whose allocation ends early had no end on the stream, so the
       next ONU's frame continued the same packet.
     - serious
     - A close token ends the packet with a closing beat that carries TLAST
       and the truncated flag.
     - ``review`` (allocations that end before their frames)
     - run
   * - e
     - After an egress drop, the next fragment of the port had already passed
       its order check at c5 and left clean.
     - serious
     - Drop bit per port context at egress. The next frame of the port that
       is not dropped gets the order error.
     - ``model/frag_sequence.m``; ``backpressure``
     - run
   * - f
     - A 9-word allocation with a DBRu word and two 2-word frames under
       different keys asks for four blocks within 11 cycles. Three engines
       with requests per word leave a word at 25 cycles.
     - serious
     - Keystream requests per frame at header decode, ahead of the payload.
       The same case then stays at 22 cycles.
     - ``runs/engines_sweep.txt``; ``review`` (the 9-word case, latency checked at 22)
     - run
