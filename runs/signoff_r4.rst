Sign-off on run r4 after the ECO stage
======================================

``signoff run signoff/ubd.toml -D flow=build/flow-r4 -D stage=eco`` with
every check but ``mutants``, on the ECO database of run ``r4`` (flow and ECO
of commit ``2e6ba2a``, RTL ``2c9dd9c``; ``runs/route_r4.rst``). The deck's
extra rules (latch-up) are left out, as ``decks.extra_rules = false`` sets
and as a release does for a block of over 10,000 cells.

Verdict: SIGNOFF FAIL. Passed: lock, design, bench, size, structure, antenna,
coverage, crossings, equiv, grid, placement, parasitics, gatesim, corners,
macros, power, constrained, exceptions, sdc, ir, lvs, rtl, goals. Open:
slack, clocks, electrical. Failed: drc and routing, each only because its
pending row no longer had anything to cover (the rows were removed), and
record, because ``runs/signoff.csv`` held the figures of an older run.
Not run: mutants.

The tool's lines for the misses:

::

    fail setup/func/slow_1p08V_125C: -0.018186 ns (at least 0), u_ks_sched.key_pending[1]$_DFF_PN0_/Q to u_ks_sched.g_engine[2].u_engine.g_state_sbox[6].u_sbox.out[7]$_DFF_P_/D; 2 of 17490 endpoints miss, by 0.03367 ns in all
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_key_store_hi.u_macro/A_DOUT[31] 71.22 fF (at most 64), u_key_store_hi.u_macro/A_DOUT[14] 70.39 fF (at most 64)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_key_store_hi.u_macro/A_DOUT[31] 64.05 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 152.79 ps (at most 150), u_egress.out_side[40]$_DFFE_PN0P_/CLK; 1 of 8403 pins over
    fail pending/*: nothing fails under the pending row ubd:drc: remove the row
    fail pending/*: nothing fails under the pending row ubd:routing: remove the row

Figures of the run: hold +0.015 ns (fast corner), port skew 0.453 ns, clock
skew 0.690 ns, clock latency 2.51 ns at the slow corner; 0 DRC markers and 0
router violations; IR drop 0.30% (3.6 mV); power 90.5 mW; 102,814 placed
cells, 53.2% utilization; 5,648,992 um of wire.

Before the ECO stage, sign-off's timing checks on the flow's database of
``r4`` read -0.453 ns (106 endpoints, -14.47 ns; worst from the
``m_axis_tready`` input through a chain of four ``sg13g2_buf_1``), hold
-0.258 ns at the slow corner (14 endpoints, SRAM data inputs), one SRAM
address pin at 0.734 ns of slew for 0.595 and nine capacitance pins, and the
same clock slew pin at 153.7 ps.

Diagnosis of what is left
-------------------------

- The clock slew pin hangs directly on a tree net whose driver stands under
  the key row and whose loads are in the egress band over the lower FIFO
  row: 1102 um of wire for 430 um between driver and loads. The ECO stage
  now moves such registers behind a buffer of their own
  (``flow/clock_fanout.tcl``, ``ubd_split_clock_walls``).
- The setup and capacitance misses are new wires of the ECO's full
  reroute, which the repair did not see; a second ECO round repairs against
  them (``make eco2``).

Second ECO round (first attempt)
--------------------------------

``make eco2`` on run ``r4`` (7 threads) moved the registers of two tree nets
behind buffers of their own (``FLW-0132``: ``clknet_8_82_0_clk_regs`` and
``clknet_8_108_0_clk_regs``, five loads each), and its first extraction read
-0.018 ns, sign-off's figure. Its repair on global-route estimates stopped at
once:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_187232_/Y' and net '_102876_' at grid (1270800, 464400): found route to 1 pins, expected 2

It went on with placement estimates (``FLW-0154``), changed 345 nets and
routed again. Sign-off on the result (every check but mutants, record, and
those after ``sdc`` in the run order, which were stopped) passed setup and
the clocks check (the pending rows ``ubd:slack`` and ``ubd:clocks`` had
nothing left to cover), but failed parasitics: 17 nets without parasitics,
all new hold-buffer nets (``net64085`` to ``net64089`` and 12 more), which had
no global route and so no detailed route. With placement estimates the
repair routes none of its new nets; the stage now routes them globally when
the repair ends. The three key store outputs stayed at up to 71.26 fF.

Second ECO round
----------------

The same round again with the fallback's global routing (ECO stage of
commit ``996742e``, the recipe of ``make eco2`` into the build's variant
``eco2b``, 7 threads, 45 minutes): the same two clock nets split, the same
RSZ-0074 stop and fallback, 345 nets changed, every signal net routed again.
``signoff run signoff/ubd.toml -D flow=build/flow-r4 -D stage=eco2b
--record``, every check:

::

    FAIL  slack        39 of 40 items passed, 357 s
            fail pending/*: nothing fails under the pending row ubd:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 530 s
            fail pending/*: nothing fails under the pending row ubd:clocks: remove the row
    OPEN  electrical   13 of 19 items passed, 345 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_onu_table.u_macro/A_DIN[11] 0.5972 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_key_store_hi.u_macro/A_DOUT[31] 71.27 fF (at most 64), u_key_store_hi.u_macro/A_DOUT[14] 71.17 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_key_store_hi.u_macro/A_DOUT[14] 64.16 fF (at most 64)
    SIGNOFF FAIL ubd (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, mutants, DRC, LVS, routing and parasitics
included. Figures: setup +0.101 ns at the slow corner, hold +0.039 ns
(fast), clock slew 76.5 ps at worst, port skew 0.434 ns, clock skew
0.673 ns; IR drop 0.29% (3.5 mV); power 90.6 mW; 102,848 placed cells,
53.2% utilization; 5,650,063 um of wire; 0 DRC markers and 0 router
violations. ``runs/signoff.csv`` holds this run's record. The pending rows of
slack and clocks are removed; the electrical row stands with these figures.

The key store outputs drive their capture registers over wires that neither
round shortened: the repair does not buffer them, and placing the capture
registers at the macro pins before global placement would. The ONU table
input is 2 ps over, on a wire of this round's reroute.

The own checks on this database: placement and utilization, clock leaves
(at most 6 sinks near ``ubd_tracker`` and ``ubd_regs``, no clock net over 8
loads), TopMetal2 (none), scan shift (8 chains, 1184 to 1190 flops on
``clk``, 94 on ``pclk``) and four-state reset (control outputs known over
1024 cycles) all pass.

The same run again on the same database, at commit ``3797723`` with those
rows removed (every check, no ``--record``; the record check compares):

::

    SIGNOFF OPEN ubd (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
