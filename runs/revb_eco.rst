Revision B ECO on run r4: first trial
=====================================

``make revb-eco REVB_FROM_HOME=build/flow-r4 REVB_FROM_STAGE=eco2b
REVB_VARIANT=revb-dev`` with 4 threads, on run ``r4``'s database after its
second ECO round, with the patch of commit ``6a62966`` (five new registers:
``u_regs.late_tolerance[1:0]``, ``u_tracker.alloc_lag[1:0]`` and
``u_tracker.alloc_skipped``).

The script synthesizes the patched RTL with the flow's synthesis, matches the
registers of the two netlists by name and finds the registers whose fan-in
cone changed. A structural hash alone marks about 5,900 cones all over the
block, because ABC restructures them on every run, so a cone counts as
changed only where simulation or a SAT proof shows another function. One
register was renamed by synthesis (``u_egress.packet_flags`` for
``beat_flags``) and is matched by function. The changed cones are copied into
the routed database, reusing its nets only where they are equal by structure
or by proof, dead gates are swept, each new flop joins a clock leaf with room
and a scan chain next to a neighbour, and unchanged cells are locked around
detailed placement.

============================================  ==========================
item                                          result
============================================  ==========================
changed register cones                        104 (102 in ``u_tracker``,
                                              ``u_regs.bus_rdata[4,5]``);
                                              98 found only by proof
new registers                                 5
cells added                                   648 (607 logic, 5 flops,
                                              36 fanout buffers)
cells moved                                   0
cells removed                                 384
nets routed again                             3,610
routing after 10 iterations                   165 violations
after antenna repair and routing again        328 violations (stopped)
============================================  ==========================

On a patched copy of the database without placement or routing, sign-off's
``equiv`` (6 of 6), ``structure`` and ``crossings`` passed, and
``scripts/scan_shift.sh`` shifted all eight chains. ``goals`` failed on
648 cells for the goal of 250.

Causes
------

- Cell count: ABC maps the tracker's logic afresh, so few of revision B's
  internal nets exist in revision A's database and most of each changed cone
  is copied whole. Moving loads onto the new control nets saved 6 of the 104
  cones. A patch that stays within 250 cells needs the cone copy to start
  from revision A's own gates (a logic difference computed against the
  database's netlist rather than a second synthesis).
- Routing: the router cannot move wires of nets that it does not route, the
  same limit that left 137 violations in revision A's ECO
  (``runs/eco_r6.rst``), and the first trial's choice of neighbouring nets
  left out clock nets. The script now includes clock and port nets; that
  version has not been run.

Not done: a routed revision B database, its report and GDS, ``signoff run
signoff/ubd_revb.toml``, the verdict loop's routed slack, the netlist trace
comparison, and revision B's hand-off views. The patch also puts a ninth load
on one existing net (``in_time[17]``), over Liberty's fanout limit of 8,
which the ECO's repair must buffer.
