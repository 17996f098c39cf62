Revision A2, first route (run c1)
=================================

Run ``c1`` of ``runs/a2_clock_tree.rst`` was routed by the flow (global and
detailed route, 0 router violations), written out as the flow's final
database and signed off as it stands, with no post-route repair:
``signoff run signoff/ubd.toml -D flow=build/flow-c1 -D stage=base``.

::

    SIGNOFF FAIL ubd (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=1.3712e+06 ... power_mw=35.853 ... setup_slack_ns=-4.7883 hold_slack_ns=-0.44349
    fail setup/func/slow_1p08V_125C: -4.7883 ns (at least 0), u_delay_line.line_read[0]$_DFFE_PN0P_/Q to u_xor.out_body[7]$_DFF_P_/D; 342 of 17473 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.44349 ns (at least 0), u_delay_line.line[980]$_DFF_P_/Q to u_delay_line.line[590]$_DFF_P_/SCD; 196 of 17421 endpoints miss
    fail slew/func/typ_1p20V_25C: 1381.2 ps (at most 150), u_delay_line.line[13]$_DFF_P_/CLK; 223 of 8355 pins over
    fail capacitance/func/slow_1p08V_125C: 22 pins over; worst place60058/X 879.4 fF (at most 300)

Bench, coverage (100% of lines, 99.34% of branches), mutants (28 of 30, 17
of 20), gate simulation, equivalence, crossings, DRC, LVS, IR drop
(0.117%) and routing passed. ``record`` fails because ``runs/signoff.csv``
holds release 1.0's figures.

=============================  ==================  ==========
figure                         1.1 (A1, sign-off)  A2 (c1)
=============================  ==================  ==========
power, workload, typical       91.086 mW           35.853 mW
of it clock network            47.637 mW           12.282 mW
of it registers                33.305 mW           13.486 mW
standard-cell area             1,469,152 um2       1,371,242 um2
placed cells                   104,056             93,754
utilization                    53.4%               51.6%
clock insertion delay          2.511 ns            3.483 ns
clock skew                     0.644 ns            2.763 ns
setup, slow corner             +0.159 ns           -4.788 ns
hold, fast corner              +0.051 ns           -0.443 ns
=============================  ==================  ==========

The verdict loop (``scripts/revb_reserve.tcl`` with sign-off's slow-corner
parasitics) keeps 1.084 ns, worst on ``u_tracker.track_offset``, against
0.853 ns on A1 and the 1.2 ns that the plan asks:

::

    worst setup slack through the loop (loop inputs to loop results): 1.084 ns (short of 1.2 ns)

The flow's loop constraint did not reach this run, and it names only the
head slot and the ``track_*`` registers, while the script's loop also ends on
``alloc*``, ``queue_valid`` and ``grants_missed``.

The power target (82.0 mW) is met with room. The area target
(1,320,000 um2) is missed by 51,242 um2, and timing is far from met.

Causes
------

- Each of the 16 entries of the delay line has its own gate, but the bits of
  one entry are placed beside their read multiplexers, so the 65 sinks of a
  gate span about 500 um. The tree builder built these small nets as H-trees
  without sink clusters, and a ``sg13g2_buf_8`` leaf drives four flops over
  that span (``clknet_4_8_0_u_delay_line.g_line[0].line_clk``: flops at
  y = 975 to 1470 um). Their clock slew reaches 1.38 ns.
- The gated trees are deeper than the ungated tree, which the builder
  balances with eight delay buffers at the root (about 0.9 ns on every
  register). The skew of 2.76 ns left 2,966 hold buffers (48,434 um2), where
  A1 had 1,022.
- The read select of the delay line drives a buffer tree whose
  ``sg13g2_buf_1`` cells were left with up to 879 fF after the route, so the
  path to the XOR stage's output register takes 11.8 ns.

Cells and area of the routed level by kind, from the database:

::

    clock         4086      79952
    hold          2966      48434
    logic        52090     463095
    macropin      1124      12635
    reg           8444     533383
    repair       23414     221914
    tie           1630      11830
    total 1371242

Next
----

The post-route repair (``make repair VARIANT=c1``, 6 threads) repaired
against sign-off's parasitics of this database, whose worst setup slack it
read as -1.989 ns and hold as -0.386 ns, and changed 1,750 cells (666 added,
1,084 resized or moved; 1,113 upsized, 179 buffers and 139 hold buffers).
Routing only the changed nets then stalled: the passes ended at 4,261, 3,470,
3,378 and 3,327 router violations, and the run was stopped. A repair that keeps
every other wire needs a routed level with few failing paths.

The gated trees decide both the area and the timing: leaves clustered by
place under each gate, or the delay line's entries placed so that a gate's
sinks lie together, would shorten the leaves, remove the delay buffers at the
root and most of the extra hold buffers. 