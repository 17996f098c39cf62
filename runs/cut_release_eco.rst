Release 1.1 cut-frame ECO
=========================

The cut-frame fix of release 1.1 changes the keystream scheduler and, in its
later versions, the XOR stage. It was applied as a functional ECO to revision
A's signed-off block (``eco_fix``, variant ``reva1``) and to revision B's
(``revb``, variant ``revb1``) with revision B's ECO machinery, made general.
The trials below are of an intermediate version of the fix
(``eco/cut_release.patch`` with SHA-1 ``2b39a72``): it adds the ``ks_held``
port from the XOR stage and registers the trim count in ``trim[3:0]``. The
final patch (commit ``1c73238``) also bars a held head (``ks_barred``) and
takes the count without the late self pop. Its ECO is at the end.

Method
------

``eco/revb_eco.tcl`` is the one ECO script. It takes the start folder
(``UBD_PATCH_START``), a name for its work folder and reports
(``UBD_PATCH_NAME``) and a change description (``UBD_PATCH_CHANGE``).
Revision B's make rule passes ``eco/revb.toml``, the cut release
``eco/cut_release.toml``. A description gives:

- the prefix of the new cells and nets (``revb``, ``kstrim``), so that a
  change on a database that an earlier ECO patched makes no name twice,
- the instances and files that hold cut points, and the cut points of each
  side (``[before]``, ``[after]``),
- the old cut point that a new one replaces (``[counterparts]``), with a bit
  offset,
- text edits of the fixed side that keep its function and give the database
  nets to reuse (``[[after_edit]]``), checked to match exactly once,
- whether the patch is mapped again as one region (``remap``).

``eco/revb_cuts.py`` takes the description and a side, ``eco/revb_synth.tcl``
cuts the kept nets of the instances that the description names, and the make
function ``cut_synth`` in ``eco/revb.mk`` runs both for any change.
``eco/revb_cones.py`` reads the cut points, counterparts and prefix from the
description. Three changes were needed for the cut release:

- A miter that yices has not decided in 10 s goes to ABC (``iprove`` on a
  BLIF of both cones), whose sweeping merges the equal nets inside the cones.
  yices alone had not decided the counters' miters after 15 minutes. ABC's
  answer is used only where it proves the cones equal, so every other verdict
  and counterexample is yices' as before.
- The flow's synthesis of the fixed RTL names merged registers as the fixed
  cut netlist does (``u_xor.ks_held`` for the database's ``u_xor.used``), so
  it takes the same register aliases before the proofs against it.
- ``UBD_PATCH_PLACE=sinks`` places each new cell at the centre of the old
  cells that its outputs reach through new cells, instead of between all its
  neighbours. Placed between its anchors, the cut-release patch zigzagged
  over 450 um, and single-drive gates on 38 fF of wire cost 0.8 ns each.

``eco/cut_release.mk`` makes its own copies of revision B and both fixes
(``make cut-eco-copies``, under ``build/cut-eco``), so that a ``make reva1``
elsewhere cannot change them during a run.

===================  ==================================================================
target               result
===================  ==================================================================
``reva1-synth``      ``build/flow-reva1-synth``, the flow's synthesis of A1 (``files.synth``)
``revb1-synth``      ``build/flow-revb1-synth``, the same for B1
``reva1-cuts``       ``build/reva1-cuts/a.v`` and ``b.v``, revision A and A1 with cut points
``revb1-cuts``       ``build/revb1-cuts``, revision B and B1 with cut points
``reva1-eco``        the ECO as variant ``reva1_eco`` beside ``eco_fix``, then the setup
                     fix into variant ``reva1``, with the final report and GDS
``revb1-eco``        the same from ``revb``: ``revb1_eco``, then ``revb1``
``cut-fix``          the setup fix alone, from ``CUT_FIX_FROM`` into ``CUT_FIX_TO``
===================  ==================================================================

``CUT_FROM_HOME`` (default ``build/flow``), ``REVA1_FROM_STAGE``,
``REVB1_FROM_STAGE``, the variants, ``CUT_CORES``, the margins
(``CUT_FIRST_MARGIN``, ``CUT_SETUP_MARGIN``, ``REVA1_SIZE_MARGIN``,
``REVB1_SIZE_MARGIN``, ``CUT_FIX_MARGIN``), the derates of the patch
(``REVA1_DERATE``, ``REVB1_DERATE``) and the sinks allowed on a clock leaf
near the tracker and the registers (``REVA1_NEAR_LIMIT``,
``REVB1_NEAR_LIMIT``) can be set.
Sign-off's extraction of the start is made again only when its database is
newer than ``parasitics-STAGE/report.json``.

Revision B unchanged
--------------------

The general scripts give revision B's ECO what it gave before.
``make revb-cuts`` with the description wrote ``a.v`` and ``b.v`` equal, line
for line apart from the generator's header, to the cut netlists that the
release 1.0 run left in ``build/flow/objects/ihp-sg13g2/ubd/revb/revb``. On
those netlists, the release run's database dump and revision B's synthesis,
``eco/revb_cones.py --change eco/revb.toml`` wrote the release run's
``edits.txt`` byte for byte (213 cells added, 48 removed, 114 of 114 sinks
proved against both netlists), after each change to the script. The ECO
script itself was not run on revision B again. Its changes there are names
(environment variables ``UBD_PATCH_*``, procedures ``patch_*``) and the
placement option, which is off unless set.

Trials
------

Each trial was stopped once the repair of the patch's nets had settled, and
its cause read from the worst path. Cells are those of the patch before the
repair. The slack is the repair's, with its setup margin of 0.15 ns.

=====  =========  ==================================================  ============  ===============
trial  patch      patch and placement                                 cells A1, B1  repair A1, B1
=====  =========  ==================================================  ============  ===============
1      first      trim count as the RTL's chain, mapped again          158, 153      -0.81, n/a
2      first      trim count as a tree                                 147, 162      -1.18, n/a
3      first      popped stale head added back, one-bit steps last    153, 167      -0.59, -0.20
4      2b39a72    old stale flags and head flag named                  194, 225      -0.46, -0.07
5      2b39a72    one-bit terms summed apart                           241, 247      -0.41, -2.03
6      2b39a72    as trial 4, placed at the sinks                      194, 225      +0.16, +0.15
=====  =========  ==================================================  ============  ===============

In the first three trials the self pop, which arrives at 6.3 ns from the
head's tag compare, went through the trimmed count and the counters' adders,
twenty levels and 3.8 ns. The patch then changed under the runs: the fourth
trial's first proofs failed against the flow's synthesis (7 of 43 sinks), on
the register alias above, and the patch had 333 cells, because the stale
flags of the new ``ks_held`` were built again with their tag compares. Naming
the old flags in the fixed copy (``kept_stale_a``, ``head_stale_a``,
``stale_rest``) let the patch gate the database's flags. In trials 4 and 5
the worst paths ran through gates of the patch that lay 100 to 200 um apart,
which placing at the sinks removed.

Runs
----

Trial 6 ran to the end: ``make cut-eco-copies``, then ``make -o
cut-eco-copies reva1-eco CUT_CORES=4`` and the same for ``revb1-eco``, side by
side, with setup margin 0.15 ns and size margin 0.8 ns (logs under
``build/cut-eco``, work folders ``build/flow/objects/ihp-sg13g2/ubd/reva1``
and ``revb1``).

==========================================  ============  ============
figure (the ECO's own count)                A1            B1
==========================================  ============  ============
cells added by the patch                    194           225
fanout buffers among them                   6             6
cells removed (dead logic)                  126           144
buffers added by the repair                 34            34
cells added in all                          228           259
cells moved by the legalizer                45            45
cells given another size                    84            94
new registers (``trim[3:0]``)               4             4
nets whose wires were destroyed             580           653
router violations, first route              0             0
antenna diodes added                        7             2
router violations at the end                0             0
setup at the repair, slow (ns)              +0.184        +0.164
hold at the repair (ns)                     +0.025        +0.030
==========================================  ============  ============

The four trim registers joined ``clknet_leaf_972_clk_regs`` (three) and
``clknet_leaf_973_clk_regs`` (one), and the scan chain after
``u_ks_sched.ks_tag[7][10]``.

Sign-off
--------

``signoff run signoff/ubd_reva1.toml --out build/so-reva1 -j 4 -D
fixed=build/cut-eco/reva1`` and the same for ``ubd_revb1`` were stopped
after 24 and 35 minutes, with no verdict, to free memory and cores for the
ECO of the final patch. The checks that had ended:

=============  ==========================  ==========================
check          A1                          B1
=============  ==========================  ==========================
slack          fail, -0.388 ns             fail, -0.770 ns
bench          fail, 15 of 16              pass
coverage       error                       pass
mutants        error                       (not reached)
frozen         pass                        pass
equiv          pass                        pass
lvs, routing   (not reached)               pass
gatesim        (not reached)               pass
electrical     pass                        pass
=============  ==========================  ==========================

Lock, design, size, structure, crossings, placement, antenna, parasitics,
corners, grid, power and, for B1, clocks, constrained, exceptions, sdc,
macros and IR passed as well. DRC, rtl, goals and record had not ended. The
goal ``eco_cells`` would fail: 273 for A1 and 304 for B1, against 250.

Setup fails on the trim registers. A1 misses on 3 endpoints (-0.95 ns in
all), B1 on 6, among them ``trim[1..3]``, ``outstanding[3]`` (-0.165 ns) and
``ks_count[3]`` (-0.157 ns).
The path runs from the head's tag compare through the self pop, the clear of
the head's flag, a chain of four XORs of the count and the register's select::

    6.331 ^ _139120_/Y (sg13g2_a21oi_2)
    6.722 ^ kstrim_cell_m4/Y (sg13g2_nor2b_2)
    7.345 ^ kstrim_cell_m163/X (sg13g2_xor2_1)
    ...
   10.858 ^ u_ks_sched.trim[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -0.770   slack (VIOLATED)

The ECO timed the same path at +0.170 ns. Each stage of the patch read
20 to 22 fF at sign-off against 16 to 17 fF at the repair, after the second
legalization, routing and coupling. The path has four XORs of the count in
series although the fixed copy states the count as a tree, most likely from
mapping the patch again as one region. A restatement that counts every
stale entry and takes a popped stale head off last (``kept_count -
head_kept``, so that the self pop passes one decrement) was written but not
run.

A1's bench fails on ``test=review,seed=8``, one of the data-error cases that
commit ``a331531`` added to ``review``: the intermediate patch does not bar a
held head, so the case fails on its RTL, and coverage and the mutant search
stop on the same run. That is the patch's version, not the cases.

Own checks
----------

Run on the ECO's databases, netlists and GDS (``build/cut-eco/own``).

==================================  ==========================  ==========================
check                               A1                          B1
==================================  ==========================  ==========================
``check_placement.py``              pass                        pass
``check_clock_leaves.py``           fail (limit 6): 8 sinks     pass (limit 8)
                                    on leaf 972
``check_topmetal2.py``              pass                        pass
``scan_shift.sh``                   pass, 8 chains              pass, 8 chains
``reset_xcheck.sh``                 pass                        pass
==================================  ==========================  ==========================

The ECO fills a leaf up to the fanout limit of 8, so A1's leaf 972, which
the check counts as near the tracker, ends at 8 sinks against 6. A limit per
level in the leaf choice would keep A1 at 6.

``scripts/revb_reserve.tcl`` on A1 with sign-off's slow-corner parasitics
reads the tracker's verdict loop at +0.853 ns, as release 1.0 did. On B1 it
read +0.704 ns (release 1.0: +0.418 ns) with the flow's extraction, since
sign-off's slow-corner SPEF of B1 was not kept, so that figure is not
sign-off's.

Final patch
-----------

The ECO of the final patch (commit ``1c73238``), with the description in
``eco/cut_release.toml`` as committed beside it (the XOR stage's ``waiting``
and ``spent`` and the scheduler's request test as further cut points), ran
as ``make -j2 reva1-eco revb1-eco CUT_ECO=build/cut-eco3
REVA1_VARIANT=reva1c REVB1_VARIANT=revb1c CUT_CORES=4 REVB1_SIZE_MARGIN=0.3``
from 21:12 UTC; each ECO, on 4 threads, ended its route at 21:59. The counts are the
ECO's own (``FLW-0171`` to ``FLW-0176`` in ``7_reva1.log`` and
``7_revb1.log``):

==========================================  ============  ============
figure                                      A1            B1
==========================================  ============  ============
cells added, antenna diodes aside           166           165
cells moved by the legalizer                35            18
added plus moved (goal at most 250)         201           183
cells given another size                    66            39
nets whose wires were destroyed             498           425
router violations at the end                0             0
antenna diodes added                        9             3
setup at the ECO, slow corner (ns)          +0.202        +0.192
hold at the ECO (ns)                        +0.052        +0.047
==========================================  ============  ============

The ECO's timing reads sign-off's parasitics of the start for the nets it
keeps and the flow's estimate for the rest, so it is not sign-off's. Under
``make -j2`` the final report and the GDS step of the same variant ran side
by side, and B1's GDS step failed on the DEF that the report had not yet
written. ``make revb1-eco`` now runs the two one after the other.

Revision B through the general scripts
--------------------------------------

``make revb-eco REVB_FROM_HOME=build/flow-rc REVB_CORES=4``, started at
21:16 UTC from a copy of release 1.0's ``eco_fix`` results with the scripts
as committed, wrote revision B again with the netlist and the DEF of the
release 1.0 run of commit ``568a792``: ``6_final.v`` has MD5
``639ce57e3d6d4058f4dce19ca3a792b1`` in both, and ``6_final.def`` without
its date line ``7237b85be0db097c079d432071c934da`` in both.

Own checks on A1 (``reva1c``), run on its final database after the ECO::

    check_placement: all passed
    scan_shift: PASS: 8 chains shift their traced lengths 1187/1190/1189/1187/1187/1187/1187/94
    reset_xcheck: PASS: control outputs known over 1024 clk cycles after reset
    FAIL: at most 6 sinks on each leaf near u_tracker and u_regs: largest 8 on clknet_leaf_972_clk_regs (1 leaves over 6)
    pass: at most 8 loads on every clock net: largest 8 on clknet_leaf_972_clk_regs (0 nets over 8)

The ECO puts the new scheduler flops on the leaf with room up to the fanout
limit of 8, and leaf 972 counts as near the tracker, so A1 keeps revision
A's six-sink reserve on every leaf but this one. Either the ECO keeps a
limit per level when it picks a leaf, or the check takes revision A1's
limit with its reason; neither is done.

Setup fix on the routed level
-----------------------------

``signoff run signoff/ubd_reva1.toml -D variant=reva1c`` on ``reva1c``
(00:24 UTC) and the same for ``revb1c`` missed setup at the slow corner by
-0.130 ns on A1 and -0.066 ns on B1, where the ECO's own timing had read
+0.202 and +0.192 ns. A1's worst path starts at
``u_xgem_parse.frame_req_c3[87]``, a request register that the patch now
loads: its rerouted net read 190.7 fF behind a single-drive scan flop, and
the path's last gate drove 74.7 fF of a rerouted net (slews of 0.99 ns). The
next (-0.126 ns) runs from ``u_ks_sched.ks_count[3]`` through the patch's
stale count into ``outstanding[3]``. The ECO estimates the changed nets from
placement; the detailed router took some of them round the dense region of
the scheduler, and the estimate cannot see that.

Two changes follow from it:

- The ECO's repair sees the patch derated (``UBD_PATCH_DERATE``: the patch's
  cells, the old drivers of the changed nets and the changed nets, late data
  delays times 1.25 on A1 and 1.4 on B1), and the start's derates come back
  after it. Its first sizing touches only the cells on the patch's nets with
  a margin of its own (``CUT_FIRST_MARGIN`` 0.15 ns), and the next only the
  patch's own cells, before any buffer is added. At 1.4 on A1 the repair
  added 65 buffers and the ECO ended 9 cells past the goal, so A1 keeps
  1.25.
- A setup fix on the routed level, ``eco/cut_fix.tcl``, as the last stage of
  ``make reva1-eco`` and ``make revb1-eco``: sign-off's extraction of the
  routed ECO variant (``signoff run signoff/ubd.toml --only parasitics``),
  sizing only (no buffer; clock buffers held) to a margin of 0.1 ns
  (``CUT_FIX_MARGIN``), the resized cells alone legalized, only the nets
  whose pins changed routed again, then fill, the final report and GDS.
  With the sign-off SPEF loaded, the fix's timing of ``reva1c`` read
  -0.129 ns, sign-off's figure. Its first runs stopped with signal 11 in the
  resizer: with no placement estimate loaded before ``read_spef``, and then
  in the global router's callback until ``global_route -start_incremental``
  came before the sizing (as in ``flow/eco_fix.tcl``). On ``reva1c`` it
  sized 16 cells (among them ``frame_req_c3[87]`` and ``[88]`` to
  ``sg13g2_sdfrbpq_2``), moved 7, rerouted 45 nets with 0 router violations,
  and ``signoff run signoff/ubd_reva1.toml -D variant=reva1cf`` then passed
  every check but the record, which had no row yet: setup +0.103 ns,
  ``eco_cells`` 196.

The ECO also keeps a limit per level when it chooses a clock leaf for a new
register (``near_units`` in ``eco/cut_release.toml``, ``REVA1_NEAR_LIMIT`` 6
and ``REVB1_NEAR_LIMIT`` 8), the same limits that ``make signoff`` gives
``check_clock_leaves.py`` for each level.

Final patch, signed off
-----------------------

Development runs of the ECO scripts of commit ``f6f72be``:
``make -j2 reva1-eco revb1-eco REVA1_VARIANT=reva1d REVB1_VARIANT=revb1d
CUT_ECO=build/cut-eco4 CUT_CORES=4`` from 01:23 UTC (the ECO, 4 threads
each, wrote both variants with their GDS at 02:23), then ``make cut-fix``
from ``reva1d`` into ``reva1f`` and from ``revb1d`` into ``revb1f`` (4
threads each, 02:25 to 02:54). The make rules now write the ECO as
``reva1_eco`` and the fix as ``reva1`` (and ``revb1_eco``, ``revb1``), with
the same scripts; the variant names of these runs are the development
ones. ``signoff run signoff/ubd_reva1.toml -D variant=reva1f -D
fixed=build/cut-eco4/reva1 -j 4 --record`` and the same for ``revb1f`` ran
side by side from 02:54 to 03:26:

``SIGNOFF PASS ubd_reva1: 30 passed; not applicable: rebuilt, levels, faults, record``

``SIGNOFF PASS ubd_revb1: 30 passed; not applicable: rebuilt, levels, faults, record``

The record was written by these runs (``runs/signoff.csv``); the release run
records it again.

==========================================  ============  ============
figure                                      A1            B1
==========================================  ============  ============
ECO: cells added, antenna diodes aside      174           191
ECO: moved by the legalizer                 25            30
ECO: resized                                55            57
ECO: nets whose wires were destroyed        454           477
ECO: antenna diodes added                   11            3
fix: worst setup by sign-off's SPEF (ns)    +0.159        -0.245
fix: cells resized, moved                   0, 0          11, 3
fix: nets routed again                      0             27
sign-off ``eco_cells`` (goal at most 250)   199           222
sign-off cells added, moved, removed        174, 25, 48   191, 31, 49
sign-off setup, slow corner (ns)            +0.159        +0.091
sign-off hold, every corner (ns)            +0.051        +0.033
router violations, DRC markers, LVS         0, 0, pass    0, 0, pass
power, bench workload (mW)                  91.1          91.2
frozen pins, order, outline, tree, grid     0 changes     0 changes
mutants caught (all, control)               28/30, 17/20  27/30, 17/20
lines, branches covered (%)                 100, 99.17    100, 99.18
==========================================  ============  ============

B1's worst path before the fix ran from ``u_ks_sched.cut_from[1]`` into
the stale count ``trim[2]``; the fix sized ``cut_from[1]`` and ``[3]`` up,
two of the patch's gates and seven buffers on the path.

Own checks on ``reva1f`` and ``revb1f`` (as ``make signoff`` runs them):

==================================  ==========================  ==========================
check                               A1                          B1
==================================  ==========================  ==========================
``check_placement.py``              all passed                  all passed
``check_clock_leaves.py``           pass (limit 6): largest 6   pass (limit 8): largest 8
``check_topmetal2.py``              no shape on TopMetal2       no shape on TopMetal2
``scan_shift.sh``                   8 chains: 1187/1190/1189/   8 chains: 1190/1190/1189/
                                    1187/1187/1187/1187/94      1189/1187/1187/1187/94
``reset_xcheck.sh``                 known over 1024 cycles      known over 1024 cycles
==================================  ==========================  ==========================

The tracker's verdict loop, ``scripts/revb_reserve.tcl`` with each level's
sign-off SPEF of the slow corner: +0.853 ns on A1 (release 1.0's A:
+0.853 ns) and +0.418 ns on B1 (release 1.0's B: +0.418 ns), both through
the loop and ending at its registers, so the loop stays in one cycle on both
and the patch did not touch it.

Views: ``make views`` and ``make check-views`` with ``VIEWS_LEVEL=ubd_reva1``
and ``ubd_revb1`` on these databases and their sign-off folders:
``check_views: build/views/ubd_reva1, all passed`` and the same for
``ubd_revb1``. The port arcs against release 1.0's models are in
``runs/cut_release_arcs.txt`` (Integration, Release 1.1).

The make rules now write the routed ECO variant's database with
``eco/cut_eco_db.tcl`` and each level's final database, DEF and netlist with
``flow/final_db.tcl`` instead of the flow's final report (also for revision
B and revision A's ECO round and load fix), which these runs still used.
Both write the same files: on ``reva1d`` the database has the MD5 of the
final report's, and on ``revb1f`` the database, the netlist and the DEF
without its date have the MD5s of the final report's
(``fc48ed8e516e947d4f8f3722ad07a2c5``, ``d5a9e4cc8a1546a61824c06f164e4120``,
``90ca2e7069694e205d18b97dba1d25d4``); ``do-gds`` on it wrote a GDS of the
same size as the final report's, differing in 2358 bytes of timestamps.

``make -j2 revb-eco reva1-eco REVB_FROM_HOME=build/flow-rc
CUT_FROM_HOME=build/flow-rc CUT_CORES=4 REVB_CORES=4`` of commit ``3c74e28``
from 05:12 UTC, on a copy of release 1.0's ``eco_fix``, wrote revision B
through ``flow/final_db.tcl`` with the files of the release 1.0 run:
``6_final.v`` MD5 ``639ce57e3d6d4058f4dce19ca3a792b1``, ``6_final.def``
without its date ``7237b85be0db097c079d432071c934da``, and the same
``6_final.odb`` as before the change (``736a876897ce872a3e1d5d4cf8f56597``).
In the same run, ``make reva1-eco`` as committed (the ECO into
``reva1_eco``, its database by ``eco/cut_eco_db.tcl``, sign-off's
extraction, the setup fix into ``reva1``, ``flow/final_db.tcl`` and the GDS)
wrote A1 with the files of the development level ``reva1f`` that
``signoff run`` passed: ``6_final.v`` MD5
``76f926ef84015c0cf7058a9b546e8c9f``, ``6_final.odb``
``a29abef49e7b32649c890be853b5b919`` and ``6_final.def`` without its date
``abeeb199dac59594abc1fb3de632da89`` in both. Its ECO routed at 06:05 and
the rest took 18 minutes (to 06:23). Revision B's ECO, beside it, took
54 minutes with its synthesis.

make signoff on the development levels
--------------------------------------

``SKIP_BUILD=1 THREADS=2 make signoff`` (``bash scripts/signoff.sh``) of
commit ``88cfc32`` in a clone, with the flow's results linked to
``eco_fix``, ``revb``, ``reva1f`` (as ``reva1``) and ``revb1f`` (as
``revb1``), from 03:30 UTC. It ran every chain at once, which the release
run does not: four sign-offs and the release run of B1 side by side, each
holding about 10 GB, beside the CI run of the same commit. The kernel
stopped revision B's sign-off for memory (status 137), revision A's was
stopped by hand to keep the CI run alive (143), and revision B's views
then failed on the missing SPEF. Every other step passed:

- ``SIGNOFF PASS ubd_reva1: 30 passed; not applicable: lock, rebuilt,
  levels, faults`` and ``SIGNOFF PASS ubd_revb1`` with the same line, and
  the release run of ``ubd_revb1`` beside it with the same line (the clone
  had no lock beside it, so lock was not applicable; the record compared
  18 figures);
- the release run of ``ubd_reva1`` after its sign-off: ``SIGNOFF PASS
  ubd_reva1: 30 passed; not applicable: lock, rebuilt, levels, faults``;
- placement, clock leaves (6 on A1, 8 on B and B1), TopMetal2, scan shift
  and the reset X-check of B, A1 and B1; the verdict loop's slack (A1
  +0.853 ns, B and B1 +0.418 ns); the netlist traces of A1 and B1 against
  their RTL (``EQUAL: 12 runs``); the views of A1 and B1; revision A's own
  checks with their reject tests, and its views.

It ended ``signoff: failed steps: signoff signoff-revb views-revb`` and
``signoff: 39 passed, 3 failed`` at 05:50 UTC. Since then a sign-off starts
only when 12 GB are free (or after 30 minutes of waiting).

Plan of the release run
-----------------------

The critical path is revision A's three stages, revision B's ECO, revision
B1's ECO and setup fix, and B1's sign-off. In the release 1.0 run revision A
ended 3 h 14 min after the start, and revision B's ECO took 64 min, of
which 4.5 min were its synthesis and cut netlists, 5.5 min sign-off's
extraction of the start, 44 min the ECO and 10 min the final report. The
development runs above took about 30 min for B1's ECO, 5.5 min for the
extraction, 15 min for the setup fix and 32 min for the sign-off.
``make signoff`` therefore:

- makes the three ECOs' syntheses and cut netlists beside revision A's flow
  (tried in a clean clone: 5 min, exit 0);
- writes each final database without the final report (about 9 minutes
  less in each of revision A's ECO round and load fix, revision B, and the
  ECO and fix of A1 and B1);
- gives revision A's sign-off 4 threads (``UBD_THREADS``), so that it
  leaves the cores to revision B's and A1's ECOs (4 threads each, pinned as
  in the development runs);
- runs B1's release run beside its sign-off.

That is about 2 h 56 min for revision A, 50 min for revision B, 65 min for
B1 (its start's extraction, the ECO as long as A1's above, and the fix) and
35 min for its sign-off and views: about 5 h 30 min, with revision A's
sign-off, A1's chain and revision B's sign-off off the critical path. At
most three sign-offs run at once near the end (A1's release run, and B1's
sign-off and release run), about 30 GB.

Not done or not checked
-----------------------

These are development runs, not the release run: the release 1.1 run of
``make signoff`` from a clean checkout, which builds every level again and
runs ``signoff run --release`` on both new levels, has not been made.
