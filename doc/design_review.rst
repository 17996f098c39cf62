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

Revision B
----------

The revision B plan (Specification, Revision B, and Interface, Late
allocations (revision B), with its rows in Where requests meet) was reviewed in
the same way. The review was given the requirements and the plan only. Each
finding was then worked through the patched RTL as a case in ``tracker`` on
revision B, and the plan, the RTL and the model were fixed where the case
failed. Where a limit stays, Interface states it in Where requests meet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 17 10

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - B1
     - Tolerance 3, a burst 2 words late with A (1020, 10 words), B (1030,
       1 word) and C (1031, 20 words). If an allocation stops being open
       when its GrantSize is used up, L is 0 in the cycle of slot 1032, so B
       and C are missed and 21 words discarded. The same gap lets a write of
       the tolerance reach into a burst.
     - serious
     - Interface defines an allocation as open up to and including the first
       cycle whose word time reaches its lagged end, shown in ``STATUS`` bit
       2, and judges the head grant against that allocation's lag while it
       is open. The RTL already kept L in that cycle.
     - ``tracker``: bursts of two and three allocations 1 to 3 words late
       with each opening at another phase of ``11111000``, ``STATUS`` in and
       after a burst, a write of 0 as a burst ends
     - run
   * - B2
     - A silent ONU's grant A and an on-time burst of another ONU whose grant
       opens k words later, k at most the tolerance. A takes the burst's first
       word. With GrantSize k every allocation of the burst is shifted by k
       words, with a shorter A only the first is lost, and the plan gave one
       outcome for both.
     - minor
     - Limit. Interface gives both outcomes and requires the grant source to
       leave at least t words between the end of a grant and the opening of
       a grant that starts another burst. Clipping the head grant's window to
       the next opening (about 50 cells) does not fit the budget beside B3.
     - ``tracker``: k from 1 to 3 with A of k words and of 1 word at
       tolerance 0 to 3, and once across the window swap
     - run
   * - B3
     - The first word of a later allocation of a burst is lost. The grant
       waits up to O + t, so on time the next grant is lost when the lost one
       is at most t words long, and in a late burst every later allocation
       opens with lag 0 on the wrong word.
     - minor
     - While an allocation is open the head grant waits only up to O + L. In
       a burst with L above 0 a grant retired there keeps its span (one more
       flip-flop), so the next grant still opens at the lag.
       Two lost words in a row on time, and a lost first word of a burst,
       stay as limits.
     - ``tracker``: a lost word of a DBRu grant, of a 10-word grant and of
       both in a row, on time and 1 to 3 words late, at tolerance 1 and 3
       (fails on the plan's RTL)
     - run
   * - B4
     - A burst later than the tolerance. Its later grants open on their own
       words and read shifted headers, and one passes the HEC check with
       probability 65/8192, which sends a packet with a random Port-ID that
       can take over that port's context.
     - minor
     - Limit, stated with its probability. Opening later grants only while
       an allocation is open would lose the rest of an on-time burst whose
       first word is lost, which revision A decodes.
     - ``tracker``: tolerance 1, two allocations 2 words late, the second's
       shifted header made correctable, one cut packet
     - run
   * - B5
     - The lag test runs only at tolerance 0 in the equivalence, and the bench
       cases fix a few openings, so the borrow path and the guard bit may
       never be exercised.
     - minor
     - A second proof task checks opening, retirement, the kept span and the
       lag against Interface at any tolerance for every opening and word
       time. Five broken trackers must fail the proofs.
     - ``make revb-equiv``; ``eco/check_equiv_rejects.sh`` (5 of 5 fail);
       ``tracker``: each residue of the opening modulo 4, 0 to 4 words late,
       at tolerance 1 to 3, and an opening of 65534
     - run
   * - B6
     - A write between bursts acts on a grant that already waits, and the
       cycle in which the field is read was given two ways.
     - note
     - Interface gives the cycle and says that a waiting grant is judged with
       the new value. The register for the tolerance in force is removed.
     - ``tracker``: writes from 3 to 0 and from 1 to 3 while the next grant
       waits
     - run
   * - B7
     - A late allocation that crosses the frame end could lose its window to
       the BWmap two frames on, and one that reaches word time 19440 loses
       its late words.
     - note
     - None for the first, because a window is not filled again while its
       allocation is open. The second is a limit row in Interface.
     - ``tracker``: a late allocation past the frame end with that BWmap
       offered at once, and one that reaches word time 19440
     - run
   * - B8
     - The lagged end must reach the parser's frame limit, padding and close
       token, or the last L words are cut or stall.
     - note
     - None. Offsets count from the first word and these work from offsets
       and GrantSize, so only the tracker's end compare needed the lag.
     - ``tracker``: lag 3 and 1, a frame ending on the last word, a frame
       longer than its allocation, the next allocation's first frame
     - run
   * - B9
     - An ONU that sends one word too many in an allocation shifts the next
       allocation of its burst by one word.
     - note
     - Limit, stated in Interface. Later allocations carry no marker, so the
       lag can only come from the first word.
     - ``tracker``: a burst 1 word late with one extra word
     - run
   * - B10
     - The equivalence holds the field at 0 from reset, so a return to 0
       after use is not covered.
     - note
     - None. The lag is used only while its allocation is open, and the bench
       covers the return.
     - ``tracker``: tolerance 3 with a burst 3 words late, then 0 and
       revision A's cases
     - run
   * - B11
     - ``ID`` is the same in both revisions, so software must write
       ``late_tolerance`` to tell them apart, on a live port if it is late.
     - note
     - Interface calls ``ID`` a block identifier and has software probe at
       bring-up with ``enable`` low. A new ``ID`` would change the trace of
       every bench run, each of which reads it after reset.
     - ``apb`` (``CTRL`` reads 0x31 after a write of all ones)
     - run

Release 1.1
-----------

The plan of release 1.1 (Specification, Keystream and Release 1.1) was
reviewed in the same way, given the requirements and the plan only, with
cases worked cycle by cycle: a cut in each cycle around the silent slots, a
cut that shares a block with a neighbouring frame, a cut during the window
swap, a cut followed at once by a DBRu word, and two cuts close together.
Each case is a segment at the end of ``review``, run on every revision. The
plan and the patch were fixed where a case failed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 17 10

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - C1
     - A cut frame cut right after its H1, whose first block is shared with
       the frame before: the plan counted the shared block as stale, so the
       complete frame before it would lose its last block.
     - serious
     - The stale range starts at the cut request's first own block. The RTL
       of release 1.0 already does so, and the plan was corrected.
     - ``review``: block 11 shared, cut after H1, then a DBRu word and an
       8-byte frame; the variant whose only new block is shared
     - run
   * - C2
     - A long frame's last block stays at the FIFO head, held by the XOR
       stage, through silent slots. Seven one-word DBRu allocations later,
       the allocation with the same 3-bit tag is cut after its only payload
       word. The block matches the cut, is popped as stale and popped again
       when spent, and the FIFO occupancy and the count of blocks in flight
       wrap. Release 1.0 fails it too (23 cycles).
     - serious
     - ``ubd_xor`` marks a held head, and the scheduler never takes it for
       stale, pops it or counts it.
     - ``review``: tag reuse with ``m_axis_tready`` high, low for 12 cycles,
       and with the long frame in the previous window
     - run
   * - C3
     - Every FIFO entry stale at the cut: the plan's head pop and the removal
       could both take the head.
     - serious
     - The head pop belongs to the cut's own cycle and is left out of the
       count, which is taken one cycle later.
     - ``review``: a frame ending on a block's last word, the close 25 or
       more cycles later, 8 of 8 entries stale
     - run
   * - C4
     - ``ID`` is unchanged, so software cannot read the release, and the
       trace of release 1.1 against 1.0 must differ where a cut frame delayed
       the next load.
     - note
     - ``ID`` stays because every bench run reads it. The releases send the
       same beats, and only the cycle of payload words after a cut moves.
       The trace comparison reports every moved beat.
     - ``runs/cut_release_trace.rst``
     - run
   * - C5
     - The plan gives no cell count, and revision B1 is a second ECO.
     - note
     - Each ECO has its own goal of 250 cells added or moved, counted
       against its start.
     - ``runs/cut_release_eco.rst``
     - planned
   * - C6
     - The next engine in turn can hold a live block loaded up to 3 cycles
       before the cut, so the next load can slip by up to 4 cycles. The bound
       holds because the close reaches c3 at least 2 cycles before the next
       H1.
     - note
     - None. The sweep's cases reach 22 cycles and no more.
     - ``starts`` (215 cut segments)
     - run
   * - C7
     - The plan did not say when blocks of stopped engines leave the count.
     - note
     - A stopped engine's block leaves the count in the cycle of the cut, and
       one in its last round when it is dropped at the FIFO a cycle later.
     - ``review``: two cuts three and four cycles apart
     - run
   * - C8
     - A DBRu word or 12 PLOAMu words after the cut, a window swap, a full
       frame queue, a reset or a key change around a cut show no fault.
     - note
     - None.
     - ``review``: window swap, DBRu and PLOAMu cases
     - run
   * - C9
     - Found by the search for tests of the XOR stage, not by the review. A
       frame ends on word 0 of block 3, seven one-word DBRu grants follow,
       and the eighth allocation, with the same tag, opens with a burst
       header and PLOAMu, so its first payload word is word 3 of block 3
       after one header pair. Release 1.0 decrypts it with the held block of
       the other allocation, which can be another ONU's.
     - serious
     - The scheduler bars a held head that an unshared request names by tag,
       key slot and block, and the XOR stage spends a barred head at once.
     - ``review``: the same ONU after a burst header or a DBRu word and
       PLOAMu, and another ONU's burst
     - run

Release 2.0
-----------

The plan of release 2.0 (Specification, Release 2.0 and the clock-gate table
of Modes) was reviewed given the requirements and the plan only. The cases
were worked cycle by cycle: a gated group in the cycle its enable rises and in
the cycle it falls, scan shift and capture through the gates, a reset of each
domain in mid-traffic with the clocks gated, an APB access to a gated counter
group, and each SRAM's enables when a read meets a write on one address. The
plan's wording was wrong where the review read an enable as the RTL does not
use it, and it was corrected. The cases that drive the ports are segments 50
to 60 of ``review``, which release 1.1's A1 and release 2.0's A2 both pass,
and the port trace of A2 against A1 is equal over every run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 17 10

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - status
   * - G1
     - A pipeline stage gated on its own valid bit misses the word that
       arrives while it is empty, so the fragment write-back at c6 would
       write one frame's context at the previous frame's address.
     - serious as written
     - The plan gives the arrival of a word at the stage, the valid bit of
       the stage before, as each such enable, which is what the RTL uses.
     - the twelve runs; trace of A2 against A1
     - run
   * - G2
     - The plan did not say when a stage may load more often than in
       release 1.1.
     - note
     - Only stages marked "valid" do, every reader qualifies them with an
       ungated valid bit or pointer, and none drives a port or a crossing.
       The output slots and the read data that ``pclk`` takes load exactly.
     - trace of A2 against A1, every port in every cycle
     - run
   * - G3
     - The output slots' enable depends on ``m_axis_tready``, which arrives
       3.6 ns into the cycle and must reach the gate before its clock edge.
     - note
     - The enable is the release 1.1 load condition. Sign-off times each
       gate's enable as a gated-clock check.
     - ``review`` segment 51 (tready patterns 1010, 0110, 1100 with 0 to 2
       FIFO entries); sign-off timing of A2
     - open
   * - G4
     - The XOR stage's enable, "the FIFO head is ready", would keep a clear
       frame's header or a close token out of the stage.
     - serious as written
     - The enable is the condition under which the delay line may pop a
       word, a superset of the pop; the plan now says so.
     - ``workload`` and ``review`` (clear frames after reset); trace
     - run
   * - G5
     - A window's superframe count taken when the window is claimed would
       keep the first transfer's count instead of the closing transfer's.
     - serious as written
     - The count follows ``grant_sfc`` while the window is the intake
       window and not yet claimed, so its last load is the closing
       transfer's.
     - ``review`` segment 50 (BWmaps whose earlier transfers carry another
       count)
     - run
   * - G6
     - If the clear walk after ``rst_n`` wrote through the gated write-back
       register, it would clear one context at most.
     - serious if so
     - The walk's address and data are selected after the register, at the
       macro's inputs.
     - ``review`` segments 59 and 60 (all 512 contexts opened, ``rst_n`` in
       mid-traffic, each context checked)
     - run
   * - G7
     - The egress FIFO's descriptor writes go through the gated FIFO write
       register, whose enable the plan gave as data only.
     - serious if so
     - The enable includes the descriptor writes.
     - ``review`` segment 51; ``backpressure`` and ``overflow``
     - run
   * - G8
     - One gate over registers that load under different conditions, with no
       hold path, would clear a counter's neighbours or overwrite the other
       key words.
     - serious as written
     - A release 2.0 gate serves registers of one load condition, so each key
       word has its own. The counter groups of release 1.1 keep a hold path
       for each counter behind their shared gate.
     - ``review`` segments 52 and 53 (a counter cleared and its neighbour
       read; key words written out of order and used)
     - run
   * - G9
     - A gated flop whose enable is low in a capture cycle keeps its shifted
       value, and the plan did not say that shift-mode hold covers the gated
       subtrees.
     - note
     - Capture through a closed gate costs coverage only. The flow repairs
       the functional and shift paths together, and sign-off times the
       ``shift`` mode.
     - scan shift of every chain (own check) and sign-off of A2
     - open
   * - G10
     - A gate's output reaches the 150 ps slew limit at about 21 fF, and the
       cell cannot be resized.
     - note
     - Each gate drives a buffered subtree of its own (Clocking).
     - sign-off clock slew of A2
     - open
   * - G11
     - The register-bus handshake can complete a transfer with a stale
       answer when a reset meets it. This is release 1.1's behaviour, which
       gating does not change.
     - note
     - None in release 2.0. The answer registers load under release 1.1's
       conditions.
     - ``review`` segments 54 and 55 (``presetn`` during an ONU table write
       held off by 256 grants)
     - run
   * - G12
     - Memories gave the fragment contexts' ports the other way round from
       Fragment contexts.
     - documentation
     - Memories corrected: A is written, B is read.
     - none needed
     - closed
   * - G13
     - The plan did not name the tracker's queue structure, keep the word
       time ungated, or keep ungated leaves for revision B2's new flops.
     - note
     - The queue is circular and written by slot, the word time and
       superframe relation load in every cycle, and B2's flops go onto leaves
       that no gate drives (Release 2.0).
     - trace of A2 against A1; B2's ECO and its netlist trace
     - open
   * - G14
     - The enables' timing budget was not given.
     - note
     - An enable settles before the gate's clock edge, about 0.5 to 0.9 ns
       ahead of the group's leaves. Sign-off times every gate.
     - sign-off timing of A2
     - open
