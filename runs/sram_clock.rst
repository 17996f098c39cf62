SRAM clocking
=============

The read data of every SRAM is captured in a register at its pins, and the
read takes 6.56 ns (two-port) or 5.15 ns (single-port) of the 8.037 ns period
at the slow corner. That leaves no room for an SRAM clocked after its capture
register. The first clock tree did exactly that::

    [INFO CTS-0011]  Clock net "clk" for macros has 26 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5508 sinks.
    [INFO CTS-0036]  inserted 80 delay buffers

The tree builder gave the SRAM clock pins a tree of their own and balanced it
against the register tree with chains of delay buffers. ``u_grant_hist_lo``
was clocked at 2.80 ns, its capture register ``rd_data[28]`` at 2.46 ns, and
its read path stayed the worst endpoint after repair (-0.44 ns). The late SRAM
clock also cost hold margin at the SRAM inputs (0.85 ns of address hold and
1.03 ns of data hold at the slow corner), so repair filled them with buffers.

The SRAM clock pins are now taken off the clock net before the tree is built
(``flow/cts_pre.tcl``) and connected afterwards to the tree net two buffers
above the leaf of one of their capture registers (``flow/cts.tcl``), which
clocks each SRAM about 0.25 ns ahead of its capture registers. The
``-delay_buffer_derate`` option of the tree builder was tried first and
changed nothing (80 delay buffers at 0, 0.5 and 1).

Both runs start from the same placed database. The first and third rows come
from a session of their own at the slow corner right after the tree, the
others from the flow's logs.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAMs on their own tree
     - SRAMs on the register tree
   * - worst read-path slack before repair
     - -0.55 ns
     - 0.00 ns
   * - worst setup slack after repair at the tree
     - -0.44 ns (``u_grant_hist_lo`` read)
     - 0.00 ns
   * - SRAM input pins within 0.05 ns of hold
     - 436
     - 247
   * - hold buffers at the tree
     - 777
     - 493
   * - hold buffers at global routing
     - 223
     - 32
   * - worst setup slack at global routing
     - -0.14 ns
     - -0.36 ns (``u_tracker`` to ``u_xgem_parse``)

The worst path at global routing is now a logic path of the RTL (the
tracker's ``track_data`` into ``u_xgem_parse.entry_c3``), which placement
alone cannot close.

Route with both fixes
---------------------

The same database was then routed with the SRAM clocking above and with 20%
slew and capacitance margin in repair, against the first route. Both are clean
(no routing violation, no antenna violation). Timing is the extracted block at
the slow corner with the functional SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - both fixes
   * - worst setup slack at global routing (flow)
     - -0.14 ns
     - -0.10 ns, 1 endpoint
   * - worst setup slack, extracted
     - -3.54 ns
     - -1.79 ns
   * - total negative slack, extracted
     - -572.7 ns, 978 endpoints
     - -254.6 ns, 661 endpoints
   * - worst hold slack, extracted
     - -0.06 ns
     - -0.11 ns, 5 endpoints
   * - slew and capacitance violations
     - 136 and 47
     - 50 and 26

The gap between global routing and extraction is still the main loss. The
worst paths now start at the scheduler's engine select ``u_ks_sched.turn``
(into the engines' clock-gate enables and round registers, 289 endpoints) and
at ``u_cdc.bus_addr`` (register read decode), both high-fanout nets whose
routed capacitance exceeds the estimate. Repair after detailed routing, or an
RC correlation of the estimate against extraction, comes next. Hold at the
fast corner was not run.
