Revision A2, third and fourth routes (runs r3 and r4)
=====================================================

Run r3: the flow of commit 75d9cdd
----------------------------------

Run ``r3`` took ``r1``'s placement through the flow of commit ``75d9cdd``:
the fixed scan stitch with its check, clock loads behind a macro row split
by side of the driver, power recovery after the global route's repair
(then ``flow/groute_post.tcl``) and the verdict loop held at 1.5 ns. It was
routed by the flow (0 violations; three antenna rounds) and signed off as
it stands, with no post-route repair:
``signoff run signoff/ubd.toml -D flow=build/flow-r3 -D stage=base``.

::

    SIGNOFF FAIL ubd (not signed off): 24 passed; failed: drc, slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -2.4296 ns (at least 0), u_delay_line.incoming[64]$_DFF_P_/Q to u_delay_line.line[106]$_DFF_P_/D; 1431 of 17474 endpoints miss, by 710 ns in all
    fail recovery/func/slow_1p08V_125C: -0.16434 ns (at least 0), u_rst_sync_clk.stage2$_DFF_PN0_/Q to u_tracker.queue[168]$_DFF_PN0_/RESET_B; 11 of 3211 endpoints miss, by 1.69 ns in all
    fail hold/func/slow_1p08V_125C: -0.9239 ns (at least 0), u_delay_line.line[976]$_DFF_P_/Q to u_delay_line.line[54]$_DFF_P_/SCD; 27 of 17421 endpoints miss, by 4.57 ns in all
    fail slew/func/typ_1p20V_25C: 1739.2 ps (at most 150), u_delay_line.line[831]$_DFF_P_/CLK; 52 of 8355 pins over
    fail port_skew/func/slow_1p08V_125C/clk: 1.6354 ns (at most 0.5), u_delay_line.line[720]$_DFF_P_/CLK at 4.606, mean 2.971; 60 of 434 port registers over
    fail slew/func/slow_1p08V_125C: 136 pins over; worst u_fifo_1_hi.rd_data[30]$_DFF_P_/SCD 4.844 ns (at most 2.507), place60535/X 4.388 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 97 pins over; worst place60535/X 700.9 fF (at most 300), u_delay_line.line[311]$_DFF_P_/Q 577.1 fF (at most 300)
    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1155.36, 418.91) in ubd_top
    fail cell_area_um2: 1.3333e+06 (at most 1.32e+06)

Equivalence with the synthesised netlist and with the RTL passed, so the
stitch fault of ``r1b`` is gone. Bench, coverage, mutants, gate
simulation, crossings, LVS, routing, antenna, IR drop and power (35.226 mW)
passed. ``scripts/revb_reserve.tcl`` on the slow-corner parasitics: the
verdict loop kept 0.984 ns, from ``u_tracker.head_slot[1]`` to
``track_start_time[7]``; the capturing clock came 0.33 ns before the
launching one, and the path holds two ``sg13g2_buf_1`` at fanout 8 and an
``sg13g2_a21oi_1`` driving 74 fF.

Against ``r1b`` (the same flow without the power recovery, the side split
and the fixed stitch) setup went from -1.98 ns on 601 endpoints to -2.43 ns
on 1,431, and pins over the slew and load limits at the slow corner from 49
and 22 to 136 and 97. Power recovery sized cells down
against the global route's parasitics, which see a net that the router
takes round a macro row at a fraction of its extracted load (see
``runs/a2_second_route.rst``), so it shrank exactly the drivers that sign-off
finds short. It is no longer in the flow. The clock slew and port skew did
not move: the worst pins are delay-line registers on leaves that the side
split does not reach (next section).

Run r4: clock leaves near their registers, chain ends at the mean arrival
-------------------------------------------------------------------------

Reading ``r3``'s clock nets (placement estimates at the typical corner,
against sign-off's extraction of ``r1b``'s repaired level):

- The tree builder places a leaf buffer at its H-tree point, and the
  legalizer moves it out of a macro row. Some leaves then drive a few
  registers over up to 1 mm: on ``r3`` a buffer at the right end of the lower
  FIFO row drove delay-line flops 660 um along the channel above it, and 64
  register clock pins stood over 150 ps (0.42 ns at worst) by estimate. A
  clock wire on this kit's thin metals has about 2.5 ohm/um.
- Where the estimate and the extraction differ, the wire runs round a row:
  on ``r1b``, ``u_delay_line.line[963]`` read 0.069 ns by estimate and
  1.731 ns extracted (its buffer stood in the channel between the key store
  and the lower FIFO row, with flops below the one and above the other). For
  the other clock pins the two agreed (median ratio 1.00).
- The pins over the port-skew window were the chain ends that the stitch by
  leaf happened to pick (``u_delay_line.line[720]``, 1.66 ns after the mean)
  and 57 ``u_grant_in.a_data`` registers about 0.53 ns before it.

What the flow now does after the tree (commit ``9f558b4`` and the next):

- ``ubd_split_clock_spread`` (``flow/clock_fanout.tcl``): the registers on a
  clock net that span, with the driver, more than 300 um are grouped by place
  (at most 8 within 150 um of the group's first, never across a macro row).
  A net of registers only in one group gets its driver moved there; other
  groups away from the driver get an ``sg13g2_buf_4`` at their centre. SRAM
  clock pins are left where they hang (a first try that moved one behind such
  a buffer made it 0.32 ns late, and hold at the SRAMs' data inputs fell to
  -1.19 ns).
- Each scan chain's serpentine of units is rotated so that its first and
  last registers are neighbours whose clock arrives nearest the mean over
  their clock's port registers (by estimate); the chain gains one long hop.
- The SRAM pin buffers, placed FIRM beside their pins, are PLACED around each
  legalization: the tree step's repair had sized two of them up in place,
  and the legalizer stopped (DPL-0033).
- No power recovery after the global route's repair.
- The post-route repair reads the flow's constraints again, so that it holds
  the verdict loop, whose pin lists the written SDC loses.

At the tree step (same placement as ``r3``):

=============================================  ==========  ==========
figure (flow's estimates)                      r3          r4
=============================================  ==========  ==========
clock pins over 150 ps, typical                64          0
clock buffers added by the spread split        --          174
drivers moved to their registers               --          25
scan chain ends from their clock's mean        --          6 ps at most
setup after the tree's repair                  -0.101 ns   -0.009 ns
hold buffers after the tree's repair           867         958
=============================================  ==========  ==========

At the global route ``r4`` held 1,343,120 um2 (``r3`` 1,332,998 with the
power recovery), 2,013 hold buffers (1,720) and setup -0.517 ns by the
global route's estimate. Its hold repair left -1.228 ns on
``u_xgem_parse.entry_c3[34]/SCD`` by that estimate, where placement
estimates read +0.62 ns; the launching and
capturing leaves hang on tree buffers in the channels on either side of the
key store row.

``r4`` was routed by the flow (0 violations; two antenna rounds) and signed
off as it stands (``signoff run signoff/ubd.toml -D flow=build/flow-r4
-D stage=base``). The run was stopped while LVS ran, so it printed no
verdict; every other check had reported:

::

    fail setup/func/slow_1p08V_125C: -3.7032 ns (at least 0), u_delay_line.line_read[0]$_DFFE_PN0P_/Q to u_xor.out_body[1]$_DFF_P_/D; 1019 of 17473 endpoints miss, by 425.2 ns in all
    fail hold/func/slow_1p08V_125C: -1.6334 ns (at least 0), u_delay_line.line_read[2]$_DFFE_PN0P_/Q to u_xgem_parse.entry_c3[34]$_DFF_PN0_/SCD; 5 of 17421 endpoints miss, by 1.962 ns in all
    fail hold/func/fast_1p32V_m40C: -1.2513 ns (at least 0), u_delay_line.line_read[2]$_DFFE_PN0P_/Q to u_xgem_parse.entry_c3[34]$_DFF_PN0_/SCD; 71 of 17421 endpoints miss, by 6.494 ns in all
    fail slew/func/typ_1p20V_25C: 925.86 ps (at most 150), u_delay_line.line[963]$_DFF_P_/CLK; 14 of 8355 pins over
    fail port_skew/func/slow_1p08V_125C/clk: 1.0931 ns (at most 0.5), u_egress.out_data[117]$_DFF_P_/CLK at 4.242, mean 3.148; 247 of 435 port registers over
    fail slew/func/slow_1p08V_125C: 69 pins over; worst u_delay_line.g_line[13].u_clock_gate.u_cell/GATE 5.353 ns (at most 2.507), _215126_/Y 5.196 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 28 pins over; worst place58865/X 671.9 fF (at most 300), rebuffer63109/X 608.4 fF (at most 300)

Bench, coverage, mutants, gate simulation, equivalence with the
synthesised netlist and with the RTL, crossings, DRC, routing, antenna, IR
drop and power passed. Standard-cell area 1,343,240 um2 (registers 533,425,
logic 462,855, repair buffers 222,257, clock tree 70,264, hold buffers
32,901 in 2,013 cells, SRAM pin buffers 12,772, ties 8,767).

=============================================  ==========  ==========  ==========
figure (sign-off, no repair)                   r1b         r3          r4
=============================================  ==========  ==========  ==========
setup, slow corner                             -1.983 ns   -2.430 ns   -3.703 ns
endpoints missing setup                        601         1,431       1,019
hold, fast corner                              -0.378 ns   -0.645 ns   -1.251 ns
clock pins over 150 ps, typical                78          52          14
worst clock-pin slew, typical                  1,915 ps    1,739 ps    926 ps
port registers over the skew window, slow      61          60          247
slew and load misses, slow (pins)              49, 22      136, 97     69, 28
standard-cell area (um2)                       1,332,769   1,333,281   1,343,240
=============================================  ==========  ==========  ==========

The spread split cut the clock-pin slew misses from 52 to 14, and the
remaining ones are again leaves whose wire runs round a row. The port skew
got worse for another reason: with the slow corner's parasitics, the trunk
net from ``clkbuf_2_1_0_clk`` (below the key store row, at x 1034 um) to
``clkbuf_2_1_1_clk`` (in the channel above it, at x 952 um) carries 0.59 pF
and takes 1.05 ns, so every branch behind it, the egress and its
``m_axis_*`` registers among them, comes about 1.1 ns late. The two buffers
stand where they stood on ``r3``; the router took that net round the row
on ``r4`` and through the 40 um gap on ``r3``. The tree builder puts trunk
buffers on both sides of a macro row, and whether their net finds a gap is
left to the router's congestion.

.. figure:: a2_r4_layout.png

   Run ``r4``, routed: macros by name, standard cells by unit
   (``scripts/layout_image.py``). The delay line (blue) stands below the key
   store row, in the channel between the FIFO rows and right of the lower
   FIFO row; the egress (purple) between the FIFO rows.

Clock tree against release 1.1
------------------------------

``scripts/clock_tree_report.tcl`` with sign-off's slow-corner parasitics
(release 1.1's figures from ``runs/clock_tree.rst``, on its run ``r4``;
its release run's sign-off read 2.51 ns and 0.641 ns):

=======================================  ==========  ==========  ==========
clock ``clk``, slow corner               1.1         A2, r1b     A2, r4
                                                     repaired    (no repair)
=======================================  ==========  ==========  ==========
insertion delay, mean                    2.504 ns    2.965 ns    3.148 ns
skew (latest - earliest register)        0.673 ns    2.931 ns    3.602 ns
latest register                          2.941 ns    5.263 ns    6.091 ns
port skew                                0.434 ns    1.659 ns    1.093 ns
tree cells                               2,623       3,632       3,806
=======================================  ==========  ==========  ==========

On ``r4`` the branches split by arrival: ungated and delay-balanced
registers at 2.9 ns on average, the egress's gated branches at 3.8 to
4.1 ns, and every gated branch of the delay line's storage
(``u_delay_line.g_line[0]`` to ``[15]``) at 3.4 to 4.4 ns on average, with
single registers up to 6.1 ns. Those branches start behind trunk nets that
cross the key store or lower FIFO row. The detours round the FIFO rows that
1.1's record describes are still there, in the trunk rather than the leaves.

What is open for the next run, from these readings:

- tree nets that cross a macro row: keep the tree builder's trunk on one side
  of each row, or pin the crossing to a gap with its own buffer on each side
  and routing resources kept for it;
- the delay line's flops sit on three sides of the key store and lower FIFO
  rows, so its ``incoming`` nets (fanout 16) and its gated leaves cross
  rows; a region for the delay line would keep them together;
- the hold misses on scan data pins are between leaves on either side of
  the key store row (``line_read[2]`` to ``entry_c3[34]``), the same cause;
- the post-route repair was stopped on ``r4`` and not run on ``r3``
  (the clean ``make signoff`` run of ``runs/a2_make_signoff.rst`` repaired
  the same database as ``r3``'s: setup -2.43 to -0.98 ns, 1,431 to 46
  endpoints, hold met);
- a second repair round on ``r1b`` (``make repair2 VARIANT=r1b``) routed
  3,824 nets again with 0 violations (360 cells added, 1,209 resized or
  moved); its sign-off was stopped to free memory and has not been run.
