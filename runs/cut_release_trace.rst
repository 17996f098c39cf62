Release 1.1: benches and port traces of the cut-frame fix
==========================================================

Release 1.1 changes the keystream scheduler and the XOR stage. The stale
blocks of a cut frame leave the tail of the keystream FIFO two cycles after
the cut, a head block that the XOR stage holds is never taken for stale, and
a held head that a later allocation's own request names is spent
(Specification, Keystream). Data, TLAST, TUSER, counters and registers stay
those of release 1.0 wherever release 1.0 decrypts correctly, and only the
cycle in which the payload words of a frame after a cut leave can be earlier
(Specification, Release 1.1). Revision A1 is revision A with the change, and
revision B1 is revision B with it.

The faults of release 1.0 are cases at the end of two bench runs. ``starts``
ends with 23 directed cuts and the 192 sweep cases that release 1.0 fails.
``review`` ends with the cases of the release 1.1 review, among them the
tag-reuse cases (Port-IDs 0x2487 to 0x2489) and the held-block cases, whose
first payload word release 1.0 decrypts with another allocation's block
(Port-IDs 0x1011, 0x1031 and 0x1012). The segments before them are release
1.0's ``starts`` and ``review``, and the ten other runs are unchanged.

All runs were made on commit ``182520f`` with the files of this record.
A second ``make cut-verif`` with the patch of commit ``1c73238``, which
changes only how the stale count is formed, gave the same result lines.
Release 1.0 is commit ``568a792``.

Commands
--------

``make cut-verif`` makes the vectors, the benches and the RTL traces and
ends with the result lines quoted below. From an empty ``build/trace11`` it
took 3 min 29 s with 3 jobs. Each part has its own target, and each exits
with an error on any result that the fix does not explain:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``cut-vectors``
     - makes private copies of A1, B and B1 (``make reva1 revb1``), revision
       B's suite at tolerances 0 to 3, and release 1.0's ``starts`` and
       ``review`` for each suite, and checks that every release 1.0 row
       opens today's files
   * - ``cut-bench``
     - runs the full bench on A and A1, and on B and B1 at each tolerance.
       A1 and B1 must pass every run, A and B must fail ``starts`` and
       ``review`` and nothing else
   * - ``cut-trace``
     - traces A1 against A, and B1 against B at each tolerance, and checks
       every beat of ``starts`` and ``review``
   * - ``cut-netlist``
     - traces the routed netlists of A1 and B1 against their RTL and against
       release 1.0's netlists
   * - ``cut-netlist-release10``
     - traces release 1.0's netlists against their own RTL

A set makes its copies once and keeps them to its end, so that a
``make reva1`` or a change of the vectors elsewhere cannot mix two states in
one set.

Vectors
-------

Revision B's suite is written by ``gen_vectors_revb.py --tolerance T``,
which presets ``CTRL.late_tolerance`` after power-up. At tolerance 0 the
files equal those of ``make revb``. Release 1.0's ``starts`` and ``review``
are taken from commit ``568a792`` for revision A, and for revision B from
today's revision B generator on that commit's model, which at tolerance 0
gives the release's own revision B vectors. In every suite, every row of the
release's files except the closing ones (figures and end) opens today's
file, for example::

    reva starts ctl.hex: its first 198 of 3801 lines are release 1.0's
    revb-t3 review ctl.hex: its first 107 of 1194 lines are release 1.0's

Benches
-------

Each bench is the simulator of sign-off's bench step (``signoff run ...
--only design,bench`` on the copy's design file), with random initial state,
run with the cases of its suite. Revision A's testbench was run inside the
A1 copy, so that it read the copy's ``tests/cases``.

===========  ===========  ====  ======  ======
build        vectors      runs  passed  failed
===========  ===========  ====  ======  ======
A            revision A   12    10      2
A1           revision A   12    12      0
B            tolerance 0  12    10      2
B            tolerance 1  12    10      2
B            tolerance 2  12    10      2
B            tolerance 3  12    10      2
B1           tolerance 0  12    12      0
B1           tolerance 1  12    12      0
B1           tolerance 2  12    12      0
B1           tolerance 3  12    12      0
===========  ===========  ====  ======  ======

The failures are ``starts`` and ``review`` in every suite of A and B.
``starts`` stops after 20 latency errors of 25 to 29 cycles. ``review`` ends
with 6 errors, 3 of 23 cycles in the tag-reuse cases and 3 of data in the
held-block cases::

    ERROR 56310000: beat 261: payload latency 23 cycles (word in stream cycle 209)
    ERROR 424563000: beat 1290 in stream cycle 168: data eab9851c2fa6c19b expected eab9851cb6471e38 keep ff

A1 passes ``starts`` in 358,372 cycles and ``review`` in 55,380 cycles, with
22 cycles at most.

Port traces
-----------

The trace tool compares every output port in every ``clk`` cycle and the
APB outputs in every ``pclk`` cycle, with both builds starting from zero
state. Both revisions run revision B's testbench, which is revision A's with
a cases folder, and its limit of 20 errors is lifted so that the old builds
reach the end of ``starts`` and ``review``. Neither change acts on a run that
passes.

Each fixed build is traced against its release 1.0 build three times. The ten
unchanged runs, and release 1.0's ``starts`` and ``review``, must be equal::

    reva1 trace unchanged: EQUAL: 10 runs, 262273 clk cycles and 105407 pclk cycles compared
    reva1 trace release10: EQUAL: 2 runs, 14969 clk cycles and 6016 pclk cycles compared
    revb1-t0 trace unchanged: EQUAL: 10 runs, 357322 clk cycles and 143607 pclk cycles compared
    revb1-t0 trace release10: EQUAL: 2 runs, 14969 clk cycles and 6016 pclk cycles compared
    revb1-t1 trace unchanged: EQUAL: 10 runs, 357623 clk cycles and 143728 pclk cycles compared
    revb1-t1 trace release10: EQUAL: 2 runs, 15019 clk cycles and 6036 pclk cycles compared

Tolerances 2 and 3 give the lines of tolerance 1. Today's ``starts`` and
``review`` must differ, and the trace tool takes only a reference that
passes, so the fixed build is the reference there. The traces of both
builds repeat those of release 1.0's run in every cycle up to its end, which
is the last cycle of the old segments, and the first difference comes
later:

.. list-table::
   :header-rows: 1

   * - comparison
     - run
     - old segments end
     - first difference
   * - A1 against A, B1 against B at tolerance 0
     - ``starts``
     - ``clk`` cycle 10054
     - ``clk`` cycle 10245
   * - A1 against A, B1 against B at tolerance 0
     - ``review``
     - ``clk`` cycle 4915
     - ``clk`` cycle 6981
   * - B1 against B at tolerances 1 to 3
     - ``starts``
     - ``clk`` cycle 10079
     - ``clk`` cycle 10270
   * - B1 against B at tolerances 1 to 3
     - ``review``
     - ``clk`` cycle 4940
     - ``clk`` cycle 7006

The extra ``CTRL`` write after power-up delays every run by 25 cycles at
tolerances 1 to 3. At each first difference ``m_axis_tvalid``,
``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser``
differ, because the fixed build sends a beat that the old build sends later.
In ``starts`` it is the last beat of the frame after the first directed cut,
and in ``review`` the truncated last beat of the first tag-reuse case's cut
frame::

    trace starts: port m_axis_tdata: A 7a0eebd5c7f9181b, B 0
    trace starts: port m_axis_tuser: A 661, B 0
    trace review: port m_axis_tdata: A 10f58c2b, B 0
    trace review: port m_axis_tuser: A 8688, B 0

Beats
-----

``scripts/trace/beats.py`` then reads both traces of each run to the end. A
beat is a ``clk`` cycle with ``m_axis_tvalid`` and ``m_axis_tready`` high
(the trace records ``m_axis_tready`` for this, without comparing it). The
beats must be equal in data, ``tkeep``, ``tlast``, ``tuser`` and order, and
``grant_ready``, ``scan_out`` and the APB outputs equal in every cycle. The
only data allowed to differ is a payload beat of a held-block case, in
``m_axis_tdata`` alone. A beat in another cycle is explained when the fixed
build sends it earlier and it belongs to the packet after a truncated packet
(``m_axis_tuser[15]`` on its last beat), to a tag-reuse case or to a
held-block case. The lines are the same for both revisions and every
tolerance, apart from the run lengths::

    reva1 beats starts: runs end after 358372/358372 clk cycles, other ports equal, 5507/5507 beats, 0 differ in data, tkeep, tlast, tuser or order, 0 in data alone where the old build took another block, 251 moved in 215 packets by 1 to 10 cycles, 251 explained, 0 not
    reva1 beats review: runs end after 55380/55380 clk cycles, other ports equal, 1261/1261 beats, 0 differ in data, tkeep, tlast, tuser or order, 3 in data alone where the old build took another block, 16 moved in 15 packets by 1 to 6 cycles, 16 explained, 0 not

In ``starts`` the frame after every one of the 215 cuts moved, and no other
packet. The 23 directed cases moved by 1 cycle at 8 and 9 silent slots and by
6 to 10 cycles from 10 slots on, as in the record of the cause (Cut-frame
latency: cause). All 251 are payload beats, and every header beat kept its
cycle.

=====  ============================
shift  beats moved in ``starts``
=====  ============================
1      18
3      4
4      15
5      4
6      84
7      76
9      17
10     33
=====  ============================

In ``review`` the differences belong to these cases:

.. list-table::
   :header-rows: 1

   * - cases
     - beats
     - difference
   * - tag reuse, the cut frame (truncated last beat)
     - 3
     - 6 cycles earlier
   * - tag reuse, the frame after it
     - 3
     - 4 cycles earlier
   * - close spacing, the frame after the cut
     - 3
     - 2 and 3 cycles earlier
   * - window swap, the frame after the cut
     - 1
     - 1 cycle earlier
   * - double cut, the frames after each cut
     - 4
     - 2 and 3 cycles earlier
   * - held block, the first payload beat
     - 3
     - low word of ``m_axis_tdata``, and 1 cycle earlier in two of them

The one header beat that moved (the second double cut) left right behind the
payload beat before it, because egress keeps the order of beats. In the
tag-reuse cases the cut frame's one payload word leaves 6 cycles earlier,
where release 1.0 took the held block for stale and popped it twice. In the
held-block cases the fixed build sends the data that the reference model
expects, and release 1.0 the word decrypted with the held block, as in the
bench error above. Every difference is explained by the fix.

The checks fail as intended. ``make cut-trace-reva1 CUT_REUSE_PORTS=`` ends
with ``beats review: FAIL: moved beats unexplained`` (13 explained, 3 not),
and ``CUT_DATA_PORTS=`` with ``FAIL: beats differ; moved beats unexplained``
(3 differ in data, 2 moved beats not explained). A copy of A1 whose
``m_axis_tdata`` is changed while ``m_axis_tvalid`` is low gives ``trace
unchanged: DIFFER: run test=backpressure,seed=6`` and exit 2. Traces edited
by hand to change one beat's data, delay one beat of another packet, change
``grant_ready`` in one cycle or change a cycle of the old segments each fail
the beat check. The trace tool now replaces the slashes of a cases folder in
a run's name. Its reject test still passes (``5 passed, 0 failed``), and
fails (``4 passed, 1 failed``) on a copy of the tool that ignores the ``clk``
ports.

Netlists
--------

Netlists are traced with ``scan_out`` left out, because their scan chains are
stitched. Release 1.0's netlists, ``eco_fix`` for revision A and ``revb`` for
revision B, against their own RTL over the ten unchanged runs and release
1.0's ``starts`` and ``review``::

    reva-rtl trace all: EQUAL: 12 runs, 277242 clk cycles and 111423 pclk cycles compared, scan_out not compared
    revb-rtl-t0 trace all: EQUAL: 12 runs, 372291 clk cycles and 149623 pclk cycles compared, scan_out not compared
    revb-rtl-t1 trace all: EQUAL: 12 runs, 372642 clk cycles and 149764 pclk cycles compared, scan_out not compared

Tolerances 2 and 3 give the line of tolerance 1. Today's ``starts`` and
``review`` cannot be traced there, because the RTL reference fails them.

Fixed netlists
--------------

``make cut-netlist cut_netlist_reva1=build/flow/results/ihp-sg13g2/ubd/reva1f/6_final.v
cut_netlist_revb1=build/flow/results/ihp-sg13g2/ubd/revb1f/6_final.v CUT_JOBS=2``
(from 03:00 UTC), on the final netlists of the development levels that
``signoff run`` passed (``runs/cut_release_eco.rst``, Final patch, signed
off; ``reva1.v`` has SHA-256 ``18dcd896f3cbbabe...``). Each fixed netlist
against its own RTL over the full bench, ``scan_out`` left out::

    reva1-rtl    trace all: EQUAL: 12 runs, 676025 clk cycles and 271694 pclk cycles compared, scan_out not compared
    revb1-rtl-t0 trace all: EQUAL: 12 runs, 771074 clk cycles and 309894 pclk cycles compared, scan_out not compared
    revb1-rtl-t1 trace all: EQUAL: 12 runs, 771420 clk cycles and 310033 pclk cycles compared, scan_out not compared
    revb1-rtl-t2 trace all: EQUAL: 12 runs, 771420 clk cycles and 310033 pclk cycles compared, scan_out not compared
    revb1-rtl-t3 trace all: EQUAL: 12 runs, 771420 clk cycles and 310033 pclk cycles compared, scan_out not compared

Each fixed netlist against release 1.0's netlist of its revision (A1
against ``eco_fix``, B1 against ``revb`` at each tolerance), as the RTL
traces are made: equal on the ten unchanged runs and on release 1.0's
segments of ``starts`` and ``review``; in the new segments the first
difference is after the old segments on the AXI4-Stream ports, and the beat
check explains every moved beat::

    reva1-reva     trace unchanged: EQUAL: 10 runs, 262273 clk cycles and 105407 pclk cycles compared, scan_out not compared
    reva1-reva     trace release10: EQUAL: 2 runs, 14969 clk cycles and 6016 pclk cycles compared, scan_out not compared
    reva1-reva     beats review: first difference in clk cycle 6981, after the old segments: m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser
    reva1-reva     beats review: ... 1261/1261 beats, 0 differ in data, tkeep, tlast, tuser or order, 3 in data alone where the old build took another block, 16 moved in 15 packets by 1 to 6 cycles, 16 explained, 0 not
    reva1-reva     beats starts: first difference in clk cycle 10245, after the old segments: (the same five ports)
    reva1-reva     beats starts: ... 5507/5507 beats, 0 differ in data, tkeep, tlast, tuser or order, 0 in data alone ..., 251 moved in 215 packets by 1 to 10 cycles, 251 explained, 0 not
    revb1-revb-t0  trace unchanged: EQUAL: 10 runs, 357322 clk cycles and 143607 pclk cycles compared, scan_out not compared
    revb1-revb-t0  trace release10: EQUAL: 2 runs, 14969 clk cycles and 6016 pclk cycles compared, scan_out not compared
    revb1-revb-t0  beats review: first difference in clk cycle 6981; beats starts: first difference in clk cycle 10245 (as A1)
    revb1-revb-t1  trace unchanged: EQUAL: 10 runs, 357623 clk cycles and 143728 pclk cycles compared, scan_out not compared
    revb1-revb-t1  trace release10: EQUAL: 2 runs, 15019 clk cycles and 6036 pclk cycles compared, scan_out not compared
    revb1-revb-t1  beats review: first difference in clk cycle 7006; beats starts: first difference in clk cycle 10270

Tolerances 2 and 3 give the lines of tolerance 1. At every tolerance the
beat check of ``review`` reads 16 moved beats and release 1.0's 3 wrongly
decrypted words, and that of ``starts`` 251 moved beats, all explained, as
on the RTL. ``make cut-netlist-verdict`` afterwards read a status of 0 from
every one of the ten comparisons and exited 0.

Not compared
------------

- The netlists traced are those of the development levels ``reva1f`` and
  ``revb1f``; the release run traces its own A1 and B1 netlists against
  their RTL (``make signoff``), not against release 1.0's netlists.
- Whether a moved packet is encrypted is not checked, because
  ``m_axis_tuser`` does not carry the key index.
- The tag-reuse and held-block cases are recognised by Port-ID, which would
  also accept a difference in a later packet of those ports. None exists in
  the run.
- The traces start from zero state and the benches from random state with
  one seed. Neither was run from all ones or with other seeds.
