First placement of the full RTL
===============================

The first complete RTL was synthesized and taken through global placement
with the committed flow (``make place``, 8 threads, ENGINES = 3). Timing is
read at the slow corner (1.08 V, 125 C) with the functional SDC, ideal clocks
and placement parasitics.

Synthesis
---------

Both engine counts were synthesized from the same RTL, ENGINES = 2 from a
copy of the package. Cells and area leave out the macros and the buffers that
ABC inserts, which the floorplan step removes again (``RSZ-0026 Removed 58350
buffers``).

.. list-table::
   :header-rows: 1

   * - ENGINES
     - cells
     - cell area (um2)
     - flip-flops
     - ABC buffers
   * - 3
     - 51,920
     - 669,023
     - 7,682
     - 58,329
   * - 2
     - 45,001
     - 579,392
     - 7,404
     - 51,045

With ENGINES = 3 the outline came out at W = 2810 um (H = 1756.25 um), where
the synthesized cells and the planned macros fill 51.8% of the L-shaped core
(4.07 mm2).

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack
     - -0.94 ns
   * - total negative slack
     - -336.5 ns, 1116 endpoints
   * - worst hold slack (before the tree)
     - -0.53 ns
   * - routability, weighted RUDY congestion
     - 1.11 (24% of tiles over)
   * - cells at placement
     - 1.086 mm2, 58.4% of the core with the macros

The CI step (``scripts/ci_place.sh``) took 7 min 36 s from a clean build,
checks included, on a later snapshot of the same RTL.

The failing endpoints fall into few groups:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - worst (ns)
     - endpoints
   * - ``u_ks_sched.g_engine[*].u_engine.done``
     - ``u_delay_line.line[*][*]``
     - -0.94
     - 944
   * - ``u_tracker.track_data[*]``
     - ``u_xgem_parse.entry_c3[*]``, ``frame_drop``
     - -0.76
     - 46
   * - ``u_ks_sched.g_engine[*].u_engine.round_key[*]``
     - ``u_engine.result[*]``, ``round_key[*]``
     - -0.58
     - 39
   * - ``u_ks_sched.g_engine[*].u_engine.result[*]``
     - ``u_engine.result[*]``
     - -0.48
     - 61
   * - ``u_ks_sched.g_engine[*].u_engine.done``
     - ``u_xor``
     - -0.20
     - 8
   * - ``u_delay_line.line_read[*]``
     - ``u_delay_line``, ``u_xor``
     - -0.12
     - 14
   * - ``u_grant_hist_lo.u_macro/B_DOUT``
     - its capture register
     - -0.05
     - 3

The worst path leaves an engine's ``done`` flag and passes about 25 gates of
keystream selection before it reaches the delay line's D input, so it is a
logic-depth problem of the RTL rather than of placement. The notch, the
macro channels and the pins came out as planned (the committed
``ubd_place.png`` now shows run ``int5`` of the placement timing record).

Later RTL
---------

The RTL kept changing during the run. A later snapshot, placed by the CI step
alone, keeps all 11 macros and passes the placement check. It has 48,842
cells (797,958 um2, 8,096 flip-flops), which set W = 2890 um, and placed at
58.3% of the L-shaped core with a weighted RUDY congestion of 1.12. Its timing
is worse: -2.61 ns worst, -851.3 ns total over 1535 endpoints.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - worst (ns)
     - endpoints
   * - ``u_ks_sched.queue_read[*]``
     - ``u_ks_sched.g_engine[*].u_engine.round_key[*]``
     - -2.61
     - 402
   * - ``u_ks_sched.ks_read[*]``
     - ``u_xor.out_body[*]``
     - -0.98
     - 7
   * - ``u_delay_line.line_read[*]``
     - ``u_delay_line.line[*][*]``, ``u_xor``
     - -0.57
     - 952
   * - ``u_frag.req_c5[*]``
     - ``u_frag.ctx_wr_data[*]``
     - -0.52
     - 58
   * - ``u_ks_sched.g_engine[*].u_engine.state[*]``
     - ``u_ks_sched.ks_data[*][*]``, ``u_engine.state[*]``
     - -0.47
     - 108

What failed
-----------

``u_frag_ctx_hi`` is missing from the netlist::

    [WARNING FLW-0104] no macro under u_frag_ctx_hi in the netlist, its site stays empty
    FAIL: 10 macros, the floorplan has 11 (none under u_frag_ctx_hi)

``ubd_frag`` stored a context narrower than 32 bits and wrote zeros to the
upper half, which nothing read, so synthesis removed the macro and the
placement check failed. The later snapshot keeps it.

``signoff run --early`` passes lock, constrained and exceptions and fails sdc.
The locked port limits give budgets, drivers and loads to the functional ports
in the functional mode only and to the scan ports in the shift mode only, and
nothing to ``rst_n`` and ``presetn``. Every port is constrained in both mode
SDCs, so each of those ports reads ``no [[timing.port]] gives ...``.

Not checked here: the clock tree, routing, DRC and hold after repair.
