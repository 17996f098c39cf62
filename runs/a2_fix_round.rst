Revision A2 with the four mends: repair and last round (stage fix)
==================================================================

The layout of ``runs/a2_fifth_route.rst`` (RTL of commit ``610b843``, flow
of ``8d454bd``) was taken through the post-route repair (``make repair``,
8 threads) and then one more round, ``make fix``, which is new. Both read
sign-off's parasitics of the database that they start from.

The repair, signed off
----------------------

``signoff run signoff/ubd.toml -D flow=build/flow -D stage=repair -j 8``
(configuration of commit ``9a95616``):

::

    SIGNOFF FAIL ubd (not signed off): 26 passed; failed: slack, clocks, goals, record
    fail setup/func/slow_1p08V_125C: -0.21897 ns (at least 0), u_ks_sched.g_engine[1].u_engine.g_key_sbox[3].u_sbox.out[2]$_DFF_P_/Q to u_ks_sched.g_engine[1].u_engine.g_state_sbox[15].u_sbox.out[2]$_DFF_P_/D; 6 of 17525 endpoints miss
    fail recovery/shift/slow_1p08V_125C: -0.46863 ns (at least 0), rst_n to u_egress.drop_bits[434]$_DFFE_PN0P_/RESET_B; 196 of 3234 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.66343 ns (at most 0.5), u_egress.m_axis_tdata[4]$_DFF_P_/CLK at 3.592, mean 2.929; 8 of 433 port registers over
    fail slew/func/typ_1p20V_25C: 175.05 ps (at most 150), u_delay_line.line[975]$_DFF_P_/CLK; 5 of 8380 pins over
    fail cell_area_um2: 1.3217e+06 (at most 1.32e+06)

Causes, read from the reports and from the database with sign-off's
parasitics:

- Shift-mode recovery. The shift constraints gave ``rst_n`` its input delay
  at the mean clock arrival, and the reset bound of 8 ns, which ignores
  clock latency, then counted the 3.07 ns of that arrival as part of every
  reset path. Commit ``74bc75b`` puts the input delay at the clock's ideal
  edge; on the same database the worst reset pin then keeps 2.607 ns, and
  the handshake's reset registers stay constrained (5.786 ns). No layout
  change.
- Clock slew. The five pins are on three leaf nets of the delay line, each a
  ``sg13g2_buf_8`` that drives its local registers and, 420 to 450 um away
  across a macro row, a buffer of the flow's wall split. The long wire
  (0.35 pF) slows the edge at the near registers too. A ``sg13g2_buf_16``
  there gave 92 to 119 ps at those pins by sign-off's typical parasitics.
- Port skew. The seven latest port registers of ``u_egress`` and one of
  ``u_phy_in`` hang on the flow's spread buffers (``clkbuf_spread_*``), one
  stage below the leaves of their tree. With the spread buffer bypassed,
  its loads sit on the leaf, whose fanout stays within 8.
- Setup. Every missing endpoint lies behind one ``sg13g2_xnor2_1``
  (``_148504_``) that drives 94 fF at 1.24 ns of slew. The repair timed
  that net by its own estimate from placement, which is shorter.
- Area. The repair added 8,100 um2 (921 cells sized up, 144 buffers, 98
  hold buffers), 1,700 um2 over the goal.
- The own clock-leaf check also failed on this database: one leaf near the
  tracker (``clknet_6_1__leaf_clk_regs``) has 7 sinks, where revision B
  needs room for two on a limit of 8.

The last round (``make fix``)
-----------------------------

``flow/fix_list.tcl`` reads the repaired database with sign-off's
parasitics, one session per corner set, and lists edits by rule, not by
name. ``flow/eco.tcl`` makes them before it reads any parasitics (a cell
changed after ``read_spef`` stops the next repair with EST-0104), leaves the
nets that they connect anew out of sign-off's parasitics, and then runs the
same repair and route as ``make repair``. The listed edits on this
database:

=============================================  ==========================================
rule                                           edits
=============================================  ==========================================
register clock slew over 140 ps (typical)      3 leaf buffers to ``sg13g2_buf_16``
leaf near the tracker over 6 sinks             1 split (3 of 7 sinks on a new leaf buffer)
driver over 0.8 ns of slew on a path under     3 buffers (``_148504_``, ``_136030_``,
0.1 ns of setup slack (slow)                   ``_136032_``)
port register over 0.4 ns after the mean       5 spread buffers bypassed
(slow)
logic cell with 0.5 ns of setup slack, for     372 cells one size smaller, 4,001 um2
4,000 um2 (slow and fast)
=============================================  ==========================================

A first form of the round, run once, moved the register to a sibling leaf
instead, which left that sibling with 7 sinks near the tracker, and had no
buffer rule. Its sign-off failed only on setup (-0.130 ns on 3 endpoints,
all behind ``_148504_``), with area 1,319,000 um2. A form that changed sizes
after the repair was stopped: ``report_worst_slack`` read -9.451 ns there
while ``report_checks`` read +0.080 ns, and sizes changed after
``read_spef`` stop any later repair (EST-0104), so the sizes are now listed
and made first.

The round as committed (``f56c662``), from the repaired database, 8
threads, 50 minutes: after the edits the routed estimate read -0.020 ns
(-0.219 before); the repair sized 157 cells up and added 22 buffers and 12
hold buffers; 1,357 nets were routed again with 0 violations, and one
antenna round changed 11 nets. MD5 of ``6_final.odb``
``592268028449cd37f6809aa92fa639b0``, of ``6_final.v``
``da199154f72db974da1c0c2693295d7f``.

Sign-off of stage fix
---------------------

``signoff run signoff/ubd.toml -D flow=build/flow -D stage=fix -j 8
--record`` at commit ``f56c662``:

::

    SIGNOFF PASS ubd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_payload_latency=22 bench_block_cycles=4.794 synth_cells=1.2334e+05 die_area_um2=5.5502e+06 core_area_um2=5.4484e+06 cell_area_um2=1.319e+06 wire_length_um=6.4189e+06 power_mw=34.345 period_ns=8.037 setup_slack_ns=0.086394 hold_slack_ns=0.039821 ...

=============================================  ==========  ==========  ==========  ==========
figure (sign-off)                              A1 (1.1)    base        repair      fix
=============================================  ==========  ==========  ==========  ==========
setup, slow corner                             +0.159 ns   -0.995 ns   -0.219 ns   +0.086 ns
hold, every corner                             +0.051 ns   -0.031 ns   +0.030 ns   +0.040 ns
shift-mode recovery                            met         met         -0.469 ns   met
port registers over the skew window            0           8           8           0
register clock pins over 150 ps (typical)      0           5           5           0
slew and load pins over their limits           0           20, 18      0           0
standard-cell area (um2)                       1,469,152   1,313,600   1,321,700   1,319,000
power, bench workload (mW)                     91.1        34.369      34.404      34.345
=============================================  ==========  ==========  ==========  ==========

The base and repair columns were signed off with the shift constraints of
commit ``610b843``; the base column's recovery is met there as well.

The project's own checks on the same database: placement, clock leaves
(largest leaf near the tracker 6 sinks), TopMetal2, the scan shift of all 8
chains (1184 x 6, 1181 and 95 registers) and the reset X-check pass. The
netlist trace against ``rtl/`` (``make trace``) ended ``EQUAL: 12 runs,
729829 clk cycles and 293318 pclk cycles compared``. The verdict loop
(``scripts/revb_reserve.tcl`` with sign-off's slow parasitics) keeps
1.810 ns through the loop, against the plan's 1.2 ns.

Not run on this database: the release run (``--release``), the views and
their read-back, and the abstract comparison.

Revision B2 on stage fix
------------------------

``make revb-eco REVB_FROM_STAGE=fix REVB_CORES=4`` (commit ``f56c662``):
the patch was 230 cells with 61 removed, proved against the new netlist
and against the flow's synthesis of revision B on 114 of 114 sinks; after
the repair of its paths ``cells_added 264, cells_moved 63, cells_resized
103``, 647 nets routed again with 0 violations, 15 antenna diodes. The
same ECO on the repaired database before the last round gave 255 cells of
patch and 311 added with 64 moved. The goal of 250 cells added or moved is
missed, and is listed in ``signoff/pending``: of the 118 cut points of
``eco/revb.toml``, 42 are nets of A2's database (``at_opening``,
``continuing`` and ``passed`` are among those that are not), and the ECO
builds ``before_end`` again from 216 cells. Keeping the cut points as nets
in A2's own synthesis would need a new layout of A2.

The ECO's own repair ended at -0.208 ns of setup by its estimate (-0.924 ns
with the patch placed). On the B2 database the netlist trace against
revision B's RTL ended ``EQUAL: 12 runs, 824878 clk cycles and 331518 pclk
cycles compared``; the scan shift (8 chains) and the reset X-check pass;
the clock-leaf check fails, since ``clknet_6_32__leaf_clk_regs`` took two
of the new registers and ends with 9 sinks (the check counts the antenna
diodes on clock nets as sinks).

``signoff run signoff/ubd_revb.toml -D flow=build/flow -D stage=fix -j 10
--record``:

::

    SIGNOFF FAIL ubd_revb (not signed off): 27 passed; failed: slack, clocks; open: goals; not applicable: rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.27408 ns (at least 0), u_tracker.alloc_open$_DFFE_PN0P_/Q to u_tracker.track_size[2]$_DFFE_PN0P_/D; 13 of 17535 endpoints miss, by 1.287 ns in all
    fail slew/func/typ_1p20V_25C: 204.76 ps (at most 150), u_regs.late_tolerance[1]$_DFFE_PN0P_/CLK; 9 of 8385 pins over
    fail eco_cells: 327 (at most 250) [open]

The run read signoff/pending with only the eco_cells row; the rows
for setup, clock slew and the clock-leaf check were added after it. Frozen
placement, equivalence, gate simulation, LVS and DRC passed.

Only A2's figures were kept in ``runs/signoff.csv``; B2's rows stay as
they were, since its run failed.
