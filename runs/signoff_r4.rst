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
