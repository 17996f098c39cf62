Revision B ECO at cut points on run r6
======================================

Revision B changes the tracker's verdict on the head grant and adds five
registers (``u_regs.late_tolerance[1:0]``, ``u_tracker.alloc_lag[1:0]``,
``u_tracker.alloc_skipped``). The ECO rectifies revision A's routed database
at the internal signals that the change rewrites and keeps revision A's gates
for everything else.

Method
------

``make revb-cuts`` copies both revisions' RTL and marks the verdict signals
``(* keep *)`` (``eco/revb_cuts.py``): ``head``, ``head_valid``,
``head_window``, ``word``, ``current``, ``stale``, ``at_opening``,
``passed`` and ``alloc_time`` as inputs of the change, ``open``, ``retire``,
``pop``, ``before_end``, ``continuing`` and ``over`` as its outputs, and
``read_data`` in ``ubd_regs``. Revision B's copy also names the allocation
registers' load enable (``load = open | skip``) and ``head_time``, and states
``retire`` from revision A's pop and the CTRL read-back as revision A's read
data with the two tolerance bits added, with the same function. Both copies
are synthesized by ``eco/revb_synth.tcl``: the flow's synthesis steps, each
kept net cut into a port pair so that ABC cannot copy logic across it, and ABC
mapping for area against a Liberty copy in which every cell costs about one
(``eco/revb_unit_area.py``).

``eco/revb_cones.py`` matches each of revision A's cut points to a database
net by simulation and a SAT proof, follows it through buffers and inverters
to the pins that read it, and lets each pin read one of revision B's cut
points of the same name or role (``load`` for ``open``, ``head_time`` for
``head.opening``). The choice per pin is made on simulated sink values and
every sink that the moves touch is then proved against revision B; a failed
proof adds its inputs as patterns and the choice is made again. Revision B's
cut points are built from database nets wherever a net of the same function
exists, sinks that no cut point mends are copied whole, dead gates are swept,
and nets past the fanout limit of 8 get buffers. ``eco/revb_eco.tcl`` applies
the edits, places the new cells with every other cell locked, destroys the
wires of the nets whose pins changed, routes the block globally, checks that
each changed net has guides, and runs the detailed router and the antenna
loop with every net's guides and wires kept.

Run
---

``make revb-eco BUILD=build/revb-eco-dev REVB_FROM_HOME=build/revb-eco-dev/home
REVB_FROM_STAGE=base REVB_CORES=3``, with the home linked to the flow
database of run r6 (``base/6_final.odb``, before its ECO round). The first
attempt stopped at the edits (``ODB-0373``): the patch had reused
``u_onu_table.pin_net_A_DIN_4``, a dont_touch net of the macro pin buffers.
The dump now lists dont_touch nets and cells, which the patch neither reuses
nor removes, and the ECO step was run again through the flow's ``run``
target with the same arguments and the same cut netlists.

==========================================  ===================  ==================
item                                        trial on r4          cut points on r6
==========================================  ===================  ==================
changed register cones                      104                  104
cut points found in the database            (none used)          49 of 118
cells added                                 648                  340
cells moved                                 0                    0
cells removed                               384                  103
nets whose wires were destroyed             3,610                610
router violations at the end                328                  0 (before antennas)
sinks proved against revision B             (not run)            114 of 114
==========================================  ===================  ==================

The 340 cells are 5 flops, 11 fanout buffers and 324 gates, 52 of them
inverters. The rectified points are 67 pins of ``open`` (the allocation
registers' selects now read ``load``), 7 of ``pop``, 2 of ``retire``, 2 of
``before_end``, 1 of ``over``, the 16 data pins of ``alloc.opening`` (now
``head_time``) and the read-back bits 4 and 5. ``track_alloc`` is copied
whole, because revision A's ``continuing`` is not a net of the database.
Every touched sink was proved equal to the cut netlist of revision B and to
the flow's own synthesis of revision B (114 of 114 each).

The detailed router took 15 min 43 s on 3 threads and worked over every net,
keeping the wires of the unchanged ones::

    [INFO DRT-0199]   Number of violations = 1550.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 613.
    [INFO DRT-0199]   Number of violations = 608.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.    (iteration 4)
    [INFO ANT-0002] Found 8 net violations.

The first ``repair_antennas`` then stopped OpenROAD with signal 11 in
``grt::RepairAntennas::setDiodeLoc`` (``odb::dbInst::getBBox``), so no
variant database, report or GDS was written. The script now writes the routed
block (``7_revb_route.odb``) before the antenna loop; that version has not
been run.

Causes
------

- Cell count: the goal is 250 and the patch is 340. In a cut netlist of
  revision B without the port cuts, the logic between the cut points was 241
  cells, 86 of them for ``before_end`` and its adder (``alloc_end +
  alloc_lag``) and most of the rest for the new opening test (``near``,
  ``lag``, the thresholds). The database lacks ``stale``, ``at_opening``,
  ``passed`` and ``continuing`` as nets, and nets whose function the moves
  change may not be reused, which costs further copies.
- First attempt: the dont_touch nets of the macro pin buffers, see above.
- Antenna repair: the crash came after 103 cells had been destroyed with
  ``odb::dbInst_destroy``, which the flow's own ECO round never does; the
  cause is not known.

Not done or not checked: the patch is over the goal of 250 cells, and the
run ended without a routed database, so revision B is not delivered. The 8
antenna violations are not repaired, the count of nets without wires at the
end was not reached, and sign-off (``signoff run signoff/ubd_revb.toml``:
equiv, frozen, goals) was not run, nor timing, the scan chains with the new
flops, or the netlist trace comparison. Cells added and moved are the
script's own count (instances absent from the start, and start instances
whose place changed, after detailed placement), not sign-off's figure.
