Run r4: the key store row moved against the lower FIFO row
==========================================================

Diagnosis on run r3
-------------------

Sign-off's timing checks on run ``r3`` after the ECO stage read -0.837 ns at
the slow corner. The worst path, from ``u_ks_sched.queue_read[0]`` into an
engine's S-box register, loses 1.59 ns in one gate:

::

     1  160.6671    2.0670    1.5867    6.1300 ^ _135316_/Y (sg13g2_a22oi_1)
     1   59.4468    0.6085    0.9718    7.1018 v _135318_/Y (sg13g2_nand2_2)

``_135316_`` stands at (1634.4, 362.9) um, under the key store row, and its
only load ``_135318_`` at (1635.4, 551.9) um, above it. Their net spans
189 um and was routed over 688 um in the flow's database and 685 um after the
ECO, round the east end of ``u_key_store_hi``: no signal layer crosses a macro
upright. ``scripts/route_detours.py`` on the flow's routed database of ``r3``:

::

    100159 routed signal nets; 486 over their span by more than 100 um, 167230 um in all
    1057 1238 181 frag_req_c3\[38\] u_xgem_parse (450,355)-(465,522)
    998 1230 232 u_xgem_parse.header_pli\[0\] u_xgem_parse (420,355)-(456,552)

Most of those nets join cells under the key store row (``ubd_frag``, and the
parser and scheduler cells that the placer drew to it) to cells above it. The
clock slew miss of ``r3`` has the same cause: ``u_frag.req_c5[23]`` hangs on
``clknet_8_224_0_clk_regs``, driven from (1375.2, 514.1) um above the row and
routed over 1154 um to the flop at (1371.8, 253.3) um.

Fix
---

``flow/floorplan.py`` puts the key store row one channel under the lower FIFO
row, pins down toward the engines. The south strip is then one band from the
fragment contexts to the key store, and the only walls inside the core are
the lower FIFO row with the key row under it, and the upper grant-history
macro with the ONU table. Scan pins stay at the foot of the west edge, with
the APB pins above them.

Two more changes went into the same run:

- ``flow/clock_fanout.tcl``, called after the tree is built, splits a clock
  net with more loads than Liberty's fanout limit of 8 by place behind new
  buffers of its driver's cell (``r3``: the ``pclk`` root drove 16 leaf
  buffers). In ``r4`` the tree builder left no such net, so it added nothing.
- The ECO stage repairs slew and capacitance once more after hold repair, and
  its setup margin is 0.3 ns, the difference between its global-route
  estimate and the extracted wires at ``r3``'s worst endpoint (-1.028 against
  -1.287 ns).

Figures
-------

Flow estimates at the slow corner, RTL ``2c9dd9c``, synthesis unchanged.

.. list-table::
   :header-rows: 1

   * - step
     - ``r3``
     - ``r4``
   * - after the clock tree, before repair
     - -0.963 ns, 411 endpoints
     - -0.353 ns, 109 endpoints
   * - after the clock tree and repair
     - +0.017 ns
     - -0.028 ns
   * - global routing, before repair
     - -1.301 ns, 264 endpoints
     - -0.486 ns, 205 endpoints
   * - global routing: wirelength, overflow, run time
     - 7,641,244 um, 0, 6 min 27 s
     - 7,499,095 um, 0, 1 min 33 s
   * - after global routing and repair
     - +0.002 ns
     - -0.086 ns (``u_ks_sched.outstanding[3]``, 25 levels of logic)
   * - routed, the flow's final report
     - -0.61 ns, TNS -25.5 ns
     - -0.21 ns, TNS -1.19 ns
   * - routed, sign-off's timing checks
     - not run
     - -0.453 ns, 106 endpoints, TNS -14.47 ns; hold -0.258 ns
   * - after one ECO round, sign-off
     - -0.837 ns, 130 endpoints, TNS -37.0 ns
     - -0.018 ns, 2 endpoints, TNS -0.034 ns; hold met
   * - after two ECO rounds, sign-off
     - not run
     - +0.101 ns; hold +0.039 ns
   * - nets over 100 um longer than their span (``scripts/route_detours.py``, flow's routed database)
     - 486, 167,230 um in all
     - 276, 67,012 um in all

The remaining long nets of ``r4`` mostly join ``ubd_xor`` cells that the
placer put in the south strip to the egress band over the lower FIFO row
(``out_entry[1]``: 2221 um for a span of 955 um).

Run ``r4`` took 93 minutes from synthesis to GDS with 7 threads, and the ECO
round 48 minutes. ``make signoff`` from a clean checkout of commit
``2e6ba2a`` repeated the run exactly (the same global routing wirelength and
repair figures, and the same sign-off figures) and finished in 2 h 40 min;
``runs/signoff_r4.rst`` records its sign-off.

The placed database of ``r4`` passes the CI placement checks
(``scripts/ci_place.tcl`` with the three SDC files, ``scripts/check_placement.py``)
and ``signoff run --early``.
