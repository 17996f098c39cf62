Revision A2, second route (run r1b)
===================================

Run ``r1b`` of ``runs/a2_clock_tree.rst`` (the flow of commit ``f87d2bc``:
clock loads behind a macro row on their own buffer, scan chains stitched
again by clock leaf, tree repeaters 200 um apart, the whole verdict loop in
the flow's constraints) was routed by the flow (detailed route 30 min on 8
threads, 0 violations), written out as the flow's final database and signed
off as it stands, with no post-route repair:
``signoff run signoff/ubd.toml -D flow=build/flow-r1b -D stage=base``.

::

    SIGNOFF FAIL ubd (not signed off): 23 passed; failed: equiv, rtl, slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -1.9829 ns (at least 0), u_delay_line.incoming[64]$_DFF_P_/Q to u_delay_line.line[568]$_DFF_P_/D; 601 of 17473 endpoints miss, by 234.3 ns in all
    fail hold/func/fast_1p32V_m40C: -0.37787 ns (at least 0), u_delay_line.line[571]$_DFF_P_/Q to u_delay_line.line[967]$_DFF_P_/SCD; 69 of 17421 endpoints miss, by 6.604 ns in all
    fail slew/func/typ_1p20V_25C: 1915.2 ps (at most 150), u_delay_line.line[273]$_DFF_P_/CLK; 78 of 8355 pins over
    fail port_skew/func/slow_1p08V_125C/clk: 1.6759 ns (at most 0.5), u_delay_line.line[720]$_DFF_P_/CLK at 4.644, mean 2.968; 61 of 434 port registers over
    fail slew/func/slow_1p08V_125C: 49 pins over; worst u_delay_line.g_line[13].u_clock_gate.u_cell/SCE 3.592 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_key_store_hi.rdata[62]$_DFF_P_/Q 468.4 fF (at most 300)
    fail registers: 2 of 8355 registers' next states differ from the synthesised netlist: u_egress.drop_bits[481], u_egress.packet_flags[2]
    fail cell_area_um2: 1.3328e+06 (at most 1.32e+06)

Bench, coverage, mutants, gate simulation, crossings, DRC, LVS, IR drop,
routing and power passed. ``record`` fails because ``runs/signoff.csv`` holds
release 1.0's figures.

=============================  ==================  ============  ============
figure                         1.1 (A1, sign-off)  A2 (c1)       A2 (r1b)
=============================  ==================  ============  ============
power, workload, typical       91.086 mW           35.853 mW     35.326 mW
standard-cell area             1,469,152 um2       1,371,242 um2 1,332,769 um2
clock tree cells               110,488 um2         79,952 um2    67,644 um2
hold buffers                   1,022               2,966         1,453
wire length                    5,643,400 um        6,486,000 um  6,873,400 um
setup, slow corner             +0.159 ns           -4.788 ns     -1.983 ns
hold, fast corner              +0.051 ns           -0.443 ns     -0.378 ns
clock slew, typical            76.5 ps             1,381 ps      1,915 ps
=============================  ==================  ============  ============

The area and clock columns of 1.1 are from the breakdown of A1
(``runs/power_breakdown_a1.rst``), the others from sign-off's figures and
the databases.

Faults of this run and what the flow now does about them
--------------------------------------------------------

- **Equivalence.** Where the last register of a chain reached ``scan_out``
  through a repair buffer that also drove logic, the new stitch moved that
  buffer's input to the chain's new last register, so ``u_egress.drop_bits[481]``
  and ``packet_flags[2]`` read another register (gate simulation passed:
  the bench does not reach the difference). ``flow/scan_leaves.tcl`` now
  moves only the part of the way to the port that drives nothing else, and
  compares every logic input and output port with the driver that it saw
  before the stitch, through buffers; any change stops the flow
  (``FLW-0181``). The check passed on ``c1``'s tree with the fixed stitch
  and stopped the buggy one there (``_220500_/A now sees
  u_egress.drop_bits[477]``).
- **Clock slew and port skew.** A tree buffer in the channel between the key
  store row and the lower FIFO row drove delay-line flops above and below
  both rows; the wall split put all of them behind one buffer, whose net
  still ran round both rows. ``ubd_split_clock_walls`` now gives the loads
  above and below the driver a buffer each.
- **Setup and load limits.** The failing paths run through nets that the
  router took round a macro row: ``u_delay_line.incoming[64]`` drives 301 fF,
  ``u_key_store_hi.rdata[62]`` 468 fF. The global route's estimate saw such
  nets at a fraction of the extracted load (on ``c1``, 0.13 pF for 0.86 pF,
  0.36 for 0.74, 0.49 for 0.75 on nets of the same kind), so only a repair
  against sign-off's parasitics finds them.
- **Area.** 12,769 um2 over the target of 1,320,000 um2.

Verdict loop
------------

``scripts/revb_reserve.tcl`` with this run's slow-corner parasitics:
``worst setup slack through the loop (loop inputs to loop results): 1.087 ns
(short of 1.2 ns)``, from ``u_tracker.head_slot[0]`` to ``track_size[5]``,
with the launching clock 0.28 ns later than the capturing one. The flow held
1.2 ns on the loop in this run and now holds 1.5 ns; that change is not yet
routed.

Post-route repair
-----------------

``make repair`` routed only the changed nets with no global route for the
others, and on ``c1`` stalled at 3,327 violations. It now keeps every other
net's wires and the flow's global routes, gives the changed nets new global
routes and runs one detailed route. As a trial, the wires of 225 nets of
``c1``'s routed block (every 400th signal net) were removed and routed so:
0 violations after 613 s on 6 threads.

``make repair VARIANT=r1b FLOW_CORES=8`` then ran on this database (whose
netlist has the stitch fault above, so equivalence still fails). Against
sign-off's parasitics it read setup -1.833 ns and hold -0.378 ns, and
added 324 cells and resized or moved 729 (124 buffers, 712
upsized, 184 hold buffers, 54 drivers one size up for their extracted load):

::

    [INFO FLW-0180] nets_rerouted 2673, 91619 nets kept their flow guides (45 restored), 0 violations
    [INFO FLW-0158] antenna repair: 27 nets changed, 0 violations
    [INFO FLW-0158] antenna repair: 3 nets changed, 0 violations

Sign-off of the repaired level
(``signoff run signoff/ubd.toml -D flow=build/flow-r1b -D stage=repair``):

::

    fail setup/func/slow_1p08V_125C: -0.58807 ns (at least 0), u_ks_sched.queue_read[1]$_DFFE_PN0P_/Q to u_ks_sched.g_engine[1].u_engine.round_key[48]$_DFF_P_/D; 48 of 17473 endpoints miss, by 6.331 ns in all
    fail hold/func/fast_1p32V_m40C: -0.20504 ns (at least 0), u_delay_line.incoming[5]$_DFF_P_/Q to u_delay_line.line[5]$_DFF_P_/D; 2 of 17421 endpoints miss, by 0.2858 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _156059_/A 2.589 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold63669/X 325.4 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 1730.7 ps (at most 150), u_delay_line.line[963]$_DFF_P_/CLK; 66 of 8355 pins over
    fail port_skew/func/slow_1p08V_125C/clk: 1.6587 ns (at most 0.5), u_delay_line.line[720]$_DFF_P_/CLK at 4.624, mean 2.965; 61 of 434 port registers over

One round took setup from 601 failing endpoints (-234.3 ns in all) to 48
(-6.3 ns), hold from 69 to 2 endpoints, and load-limit misses from 22 pins
to 3. The clock slew and port skew are the delay line's gated trees behind
the macro rows, which the split by side (now in the flow, not yet routed)
addresses; the tree is not changed by the repair. Standard-cell area after
the repair: 1,340,531 um2 (7,762 um2 more); power 35.271 mW. DRC, LVS,
routing, antenna, bench, coverage, mutants, gate simulation and IR drop
passed on the repaired level; equivalence and the RTL comparison fail on
the stitch fault, and the area goal fails.

Not yet done: a second repair round, a routed run of the flow with the
fixed stitch, the wall split by side, power recovery and the 1.5 ns loop
constraint. Run ``r3`` (from ``r1``'s placement) reached the end of global
routing: the stitch check passed, power recovery resized 1,775 cells (area
-0.2% by the resizer), and the level held 1,332,998 um2 there against
``r1b``'s 1,332,639 um2 at the same step, with 1,720 hold buffers against
1,453, and hold at -0.659 ns on a scan data pin by the global route's
estimate. It was not routed further.
