Revision B2's ECO on A2's stage fix: the rounds to sign-off
============================================================

All rounds start from A2's signed-off database of stage fix
(``runs/a2_fix_round.rst``), run the ECO with 4 threads
(``REVB_CORES=4``), and were signed off by ``signoff run
signoff/ubd_revb.toml -D flow=build/flow -D stage=fix -D variant=V -j 8``.
The goal counts the cells that the ECO adds or moves against A2's database
(``eco_cells`` = ``cells_added + cells_moved``, at most 250); a resized cell
counts only when it has moved.

The round of ``runs/a2_fix_round.rst`` (scripts of commit ``f56c662``)
gave 327 cells (264 added, 63 moved) and setup -0.274 ns at sign-off. The
rounds below are those that followed it.

Reuse of removed cells (scripts of commit ``733081e`` with the reuse)
-----------------------------------------------------------------------

A new cell that has a removed cell of its master within 50 um takes that
cell where it stands (``REVB_REUSE=50``, FLW-0152): 31 of the 61 removed
cells were taken, so the patch added 199 cells where it had added 230. The
ECO then reported ``cells_added 267, cells_moved 59, cells_resized 101``;
0 router violations, 18 antenna diodes. Sign-off (no ``--record``):
``SIGNOFF FAIL ubd_revb: 27 passed; failed: clocks, record; open: slack,
goals``.

- Setup -0.958 ns on one endpoint, ``u_tracker.alloc_skipped``: the path
  runs from ``revb_cell_m205`` through 34 ``sg13g2_buf_1`` rebuffer cells
  in a row (``rebuffer62481`` to ``rebuffer62448``), 3.9 ns, each driving
  only the next. The ECO's repair had made the run and its estimate had
  read -0.028 ns over all paths.
- The 59 moved cells were all resized cells of A2 that the legalizer moved
  to make room for their new size (the frozen check's start and final DEF
  compared cell by cell).
- ``clocks`` failed only on the pending row for clock slew, under which
  nothing failed; ``record`` compared with release 1.1's figures.

Two more tries on that ECO were stopped: revision B's RTL with the lag added
to ``alloc_end`` at its load (280 cells added, 84 removed; the repair stood
at -0.477 ns), and the patch's own cells sized before any other repair
(``REVB_SIZE_FIRST=1``: -2.854 ns after that sizing, -2.16 ns after the
buffering).

Runs cut and resized cells kept in place (variant ``revb5``)
--------------------------------------------------------------

Two changes to ``eco/revb_eco.tcl``, each from the round above:

- after the repair, each run of four or more new rebuffer cells that each
  drive only the next is cut to its first cell (FLW-0153). With the whole
  run taken out, the branch's load came back onto ``revb_cell_m205`` and
  the estimate at ``u_tracker.track_size`` fell from -0.145 to -0.224 ns;
  with the first cell kept it stayed at -0.145 ns;
- each old cell that the repair resized keeps its place at the largest size
  of its family, from its start master to the repair's, whose outline fits
  in its row beside the old cells (``patch_fit_in_place`` in
  ``eco/revb_place.tcl``); the paths are sized again with the cells that
  had to take a smaller size held, at most twice, and every old cell is
  locked in the legalization. In the first pass 57 of 101 resized cells
  took a smaller size, then 6, then 1.

``make revb-eco REVB_FROM_STAGE=fix REVB_CORES=4 REVB_VARIANT=revb5``
(scripts as committed with this record, before ``eco/revb_fix.tcl``): 32
rebuffer cells taken out, ``cells_added 235, cells_moved 0,
cells_resized 68``, 583 nets routed again with 0 violations, 22 antenna
diodes. The ECO's estimate ended at -0.309 ns against the flow's bound on
the verdict loop (1.5 ns short of the period).

Sign-off with ``--record``: ``SIGNOFF FAIL ubd_revb (not signed off): 27
passed; failed: clocks, goals; open: slack``. ``eco_cells`` 235 (the goal
met; ``goals`` and ``clocks`` failed only on their pending rows, under
which nothing failed). Setup -0.922 ns on one endpoint of 17,535:

::

    u_cdc.bus_addr[2]$_DFF_PN0_/Q        74 fF   0.665 ns
    place58761 (sg13g2_buf_2)           238 fF   0.768 ns
    ...
    revb_cell_m12 (sg13g2_o21ai_1)      138 fF   1.818 ns, slew 2.067 ns
    revb_cell_m13 (sg13g2_a21o_2)       105 fF   0.815 ns
    revb_cell_m15 (sg13g2_mux2_2)        71 fF   0.505 ns
    u_regs.bus_rdata[4]$_DFF_PN0_/D      slack -0.922 ns

The read-back of ``CTRL.late_tolerance``, whose registers stand among the
tracker's (``[register_places]`` of ``eco/revb.toml``), reaches
``ubd_regs`` on a routed net of 138 fF behind an ``sg13g2_o21ai_1`` of the
patch. The next worst path of the clock group kept +0.016 ns (to
``u_tracker.track_size[15]``). Hold +0.041 ns, power 34.428 mW, cell area
1,322,700 um2. Own checks on the same database: placement, clock leaves
(largest 8 sinks, on ``clknet_leaf_286_clk_regs``), TopMetal2, scan shift
and reset X-check pass; the netlist trace against the frozen design's B1
(``build/frozen/b1``) is ``EQUAL: 12 runs, 824878 clk cycles and 331518
pclk cycles compared, scan_out not compared``.

Setup fix on the routed ECO level (``eco/revb_fix.tcl``, variant ``revb6``)
-----------------------------------------------------------------------------

Three forms were tried on ``revb5`` with its sign-off extraction:

- the resizer's setup repair, sizing only, with resized cells kept in
  place: 46 of 50 resized cells had no room, and clamping them left
  -0.922 ns; with buffering allowed the resizer stopped with RSZ-0074 (no
  tree from the incremental global routes);
- the same sizing with the cells that have no room moved by the legalizer:
  35 of A2's cells moved (235 + 35 over the goal). That repair also saw 63
  missing endpoints where sign-off sees one, since the global route's hook
  (``flow/groute.tcl``) reads the flow's constraints again, with the verdict
  loop's bound;
- as committed: a ``sg13g2_buf_4`` beside each driver whose output slew is
  over 0.8 ns on a path under 0 ns of slack, the rule of A2's last round
  (``flow/fix_list.tcl``), nothing sized, only the new buffers legalized.
  Timed with sign-off's function-mode constraints read after the
  parasitics, the level showed -0.922 ns on one endpoint as sign-off does;
  the selection ran after the global route's hook, so the verdict loop's
  bound applied too. Five drivers were buffered: ``revb_cell_m12`` and
  ``_185353_`` on the read-back path, and ``_178686_``, ``_178640_`` and
  ``_178677_`` on paths to ``u_tracker.track_offset`` that miss the loop's
  bound. ``cells_added 5``; of A2's cells 0 resized and 0 moved; 10 nets
  routed again.

``eco/revb_fix.tcl`` on ``revb5`` into ``revb6``, then the flow's final
database and GDS: 0 router violations, 0 antenna diodes added. Sign-off with
``--record`` read ``signoff/pending`` as it stood, with the four rows of the
rounds before: ``SIGNOFF FAIL ubd_revb (not signed off): 27 passed; failed:
slack, clocks, goals``, each only on a row under which nothing failed
(setup, clock slew, ``eco_cells``); the rows were then removed.

=============================================  ==============  ==============
figure (sign-off)                              revb5           revb6
=============================================  ==============  ==============
setup, slow corner                             -0.922 ns       +0.0137 ns
hold, every corner                             +0.0405 ns      +0.0401 ns
cells added or moved (``eco_cells``)           235             240
cells added, moved, resized (frozen check)     235, 0, 68      240, 0, 68
standard-cell area (um2)                       1,322,700       1,322,817
power, bench workload (mW)                     34.428          34.428
=============================================  ==============  ==============

On ``revb6`` every other check passed: DRC, LVS, routing, antenna,
equivalence, RTL, gate simulation, coverage (100% of lines, 99.37% of
branches), mutants (27 of 30 caught; survivors 4, 7, 26, 90 and 107 named
in the report), IR drop (0.098%), clock slew (124.6 ps), port skew
(0.449 ns). Own checks: placement, clock leaves (largest 8 sinks), TopMetal2,
scan shift (8 chains, 1184/1189/1184/1184/1184/1184/1181/95) and reset
X-check pass; the netlist trace against ``build/frozen/b1`` is ``EQUAL: 12
runs, 824878 clk cycles and 331518 pclk cycles compared, scan_out not
compared``. The worst path of the clock group keeps +0.014 ns, from
``u_tracker.alloc_open`` to ``u_tracker.track_size[15]``, which is also
the verdict loop's (``scripts/revb_reserve.tcl``: 0.014 ns through the loop).

The level as ``make`` builds it (variant ``revb``)
--------------------------------------------------

``make revb-eco -o revb -o revb-synth -o revb-cuts REVB_FROM_STAGE=fix
REVB_CORES=4`` at commit ``f21dcba`` wrote the ECO into ``revb_eco`` and
the fixed level into ``revb``. Its log lines (FLW-0152 to FLW-0198) equal
those of ``revb5`` and ``revb6``, and its netlist and DEF equal
``revb6``'s by MD5 (the GDS differs in its header's date). With
``signoff/pending`` empty:

::

    signoff run signoff/ubd_revb.toml -D flow=build/flow -D stage=fix -D variant=revb -j 8 --record
    SIGNOFF PASS ubd_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... cell_area_um2=1.3228e+06 wire_length_um=6.4505e+06 power_mw=34.428 period_ns=8.037 setup_slack_ns=0.013719 hold_slack_ns=0.040087 ... eco_cells=240

    signoff run signoff/ubd_revb.toml -D flow=build/flow -D stage=fix -D variant=revb -j 6 --release
    SIGNOFF PASS ubd_revb: 31 passed; not applicable: rebuilt, levels, faults

The own checks, the trace against ``build/frozen/b1`` and the verdict loop
read as on ``revb6``. ``make check-views VIEWS_LEVEL=ubd_revb`` passed, and
``make compare-abstract`` on its abstract ended ``EQUAL: outline 2980.0 x
1862.5, 384 pins in order, 35 obstructions``. Layout picture:
``runs/b2_layout.png`` (``scripts/layout_image.py``).

Not run: ``make signoff`` from an empty build with these scripts.
