Placement timing
================

Six placements of successive RTL (runs ``int1`` to ``int6``) took the worst
setup slack at global placement from -0.68 ns to -0.08 ns, within 5% of the
8.037 ns period. Each run is ``make -f flow/flow.mk place`` on a copy of
``rtl/`` (``UBD_RTL_DIR``), read at the slow corner with the functional SDC,
ideal clocks and placement parasitics. The outline follows each synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - cell area (mm2)
     - die (um)
     - WNS (ns)
     - TNS (ns)
   * - int1
     - bench fixes, before any timing work
     - 47,512
     - 0.842
     - 2890 x 1806
     - -0.68
     - -45.1
   * - int2
     - round key expanded one round ahead, last round combinational
     - 48,842
     - 0.853
     - 2890 x 1806
     - -2.61
     - -851.3
   * - int3
     - round key back in the round, key sums beside the S-boxes
     - 48,907
     - 0.851
     - 2890 x 1806
     - -0.88
     - -421.3
   * - int4
     - parser HEC split over two words, late timeout select, staged keystream block
     - 49,807
     - 0.868
     - 2900 x 1813
     - -0.53
     - -18.6
   * - int5
     - S-box as a table
     - 68,167
     - 0.998
     - 2980 x 1863
     - -0.38
     - -18.2
   * - int6
     - blocks of a cut frame released at the cut (commit ``75547f4``)
     - 68,473
     - 1.002
     - 2980 x 1863
     - -0.08
     - -1.1

Cells and cell area leave out the 11 macros and the buffers that ABC inserts
and the floorplan removes (``RSZ-0026``); the area is the floorplan's design
area less the macros' 1.442 mm2.

Causes and fixes
----------------

In ``int1`` the worst paths started at ``u_tracker.track_data`` and ended in
the parser (-0.68 ns, HEC syndrome, correction and the block-count adder in
one cycle), in the engines' round (-0.50 ns) and in the keystream selection
into ``u_xor`` (-0.43 ns)::

     -0.683    1 u_tracker.track_data[*] -> u_xgem_parse.frame_drop
     -0.498   26 u_engine.result[*] -> u_engine.result[*]
     -0.431    8 u_engine.done -> u_xor.out_body[*]

Expanding the round key one round ahead (``int2``) moved a key S-box onto the
load path from the frame queue and made it far worse (-2.61 ns,
``u_ks_sched.queue_read`` to ``round_key``), so it was taken back. What stayed
is the last round leaving the state register combinationally, without the
mix-columns select, and the running key sums formed beside the S-boxes.

``int3`` showed the delay line's push waiting for the late pop of the XOR
stage (-0.88 ns, 235 endpoints) and the 32-bit fragment age compare in series
with the fragment check (-0.74 ns). The line now counts a full line as full
whatever pops in that cycle, the XOR stage loads its output register in every
cycle, the fragment check is formed for a live and an expired context and the
age selects late, and the parser registers H0's syndrome with H0 and forms
its verdicts for every single-bit error of H0 ahead of the decode (parser
endpoints from -0.68 to +0.76 ns).

In ``int4`` only the engines were left: every failing group ran through the
composite-field S-box (4.2 ns of the period)::

     -0.530   23 u_engine.round_key[*] -> u_ks_sched.finished_body_q[*]
     -0.458   73 u_engine.state[*] -> u_engine.state[*]

The table S-box takes 2.4 ns for 2.3 times the area. With 60 of them the
block grew by 18,400 cells, and the worst slack reached -0.38 ns::

     -0.377   89 u_ks_sched.queue_read[*] -> u_engine.g_state_sbox[*].u_sbox.out[*]
     -0.169   52 u_frag.req_c5[*] -> u_frag.ctx_wr_data[*]

``int6`` adds the release of a cut frame's keystream (a bench fault, not a
timing fix) and lands at -0.08 ns, with the fragment write-back as the worst
group::

     -0.082   35 u_frag.req_c5[*] -> u_frag.ctx_wr_data[*]

The step from -0.38 to -0.08 ns comes from a placement that fell differently
more than from the small change in the scheduler, so about 0.3 ns of the
figures is placement noise.

Synthesis folds each state register into the following table (a registered
ROM), so the engines' state flip-flops appear as ``u_sbox.out``. The
equivalence and RTL checks of a full sign-off run must list them as retimed.

Not checked here
----------------

Hold, the clock tree, routing and extracted timing of ``int6``; the block
grew past the 32,000 cells first estimated, and the count is stated in the
specification.
