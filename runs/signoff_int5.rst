Sign-off run on route_int5
==========================

The first sign-off run on a routed database read the GDS and database of run
``route_int5`` (RTL of commit ``2a7ab9c``) with ``signoff run
signoff/ubd.toml -D flow=build/flow-int5``, every check but lock, design,
bench and mutants, which CI runs. It took 13 minutes on 6 threads.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, placement, equiv, antenna, grid, parasitics, corners, macros, power, clocks, constrained, exceptions, sdc, routing, coverage
     - pass
   * - structure
     - fail: ``apb_paddr[1:0]`` unread (the decoder ignores the byte-address bits)
   * - crossings
     - fail: a shift-mode entry named the synchronized resets that the functional entries had taken
   * - rtl
     - fail: the RTL is newer than the layout, and the engines' S-box registers were moved by synthesis
   * - gatesim
     - fail on ``+test=starts`` only, the case fixed in the RTL after ``2a7ab9c``
   * - slack
     - setup -1.751 ns at the slow corner (188 endpoints, -84.4 ns); hold -0.037 ns at every corner on one SRAM data pin
   * - electrical
     - 44 slew and 26 capacitance violations at the slow corner, SRAM data pins over the typical corner's slew limit

DRC and LVS were not reached in this run's record. The configuration faults
(structure, crossings, rtl) were corrected in ``signoff/ubd.toml``.

Setup
-----

Sign-off reads 0.7 ns worse than the flow's final report (-1.07 ns), because
it times the slow corner with 1.12 times the extracted capacitance. The worst
endpoints fall in two groups:

::

    -1.751   10 u_tracker.track_data[*] -> u_xgem_parse.frag_req_c3[*]
    -1.704   23 u_cdc.bus_addr[*] -> u_regs.bus_rdata[*]
    -0.896    2 u_frag.req_c5[*] -> u_frag.frag_res_c6[*]
    -0.852   58 u_frag.req_c5[*] -> u_frag.ctx_wr_data[*]

The first two are wire, not logic. On the worst path a two-input XNOR drives
284 fF and a flop output 222 fF, where the estimate after the clock tree gave
81 fF and 127 fF. The XNOR's net spans 438 um between its pins and is routed
over 1150 um. Of the block's 2- and 3-pin nets, 129 were routed at more than
1.6 times their span plus 150 um, and nearly all of them cross the key store
row (y 381 to 500 um, x 70 to 1680 um). No signal layer crosses a macro
upright here: the SRAMs own Metal1 to Metal4 and signals stop at Metal5,
which runs across. Nets between the fragment band under the row and the
engines above it go round the row's ends. The register bus logic was split
across the row as well, since the APB pins (y 313 to 601 um) straddled it.

The third and fourth are logic: the fragment check subtracted two 32-bit
superframe counts and compared the difference with the timeout in series,
ahead of the select of every context bit.

Fixes
-----

- Floorplan: the fragment band is 80 um high in place of 150, the key store
  row has a 200 um gap in its middle, and the APB pins lie above the row.
- RTL: the fragment check's age test became two compares against a window
  formed a cycle early (commit ``2c9dd9c``).
- Flow: an ECO stage (``make eco``) extracts the routed block, times it as
  sign-off does, repairs slew, capacitance, setup and hold against the
  extracted wires and routes the changed nets again. On this database it
  started from the same figures as sign-off (-1.751 ns, TNS -84.55 ns) and
  estimated -0.39 ns after repair, still limited by the fragment check.
- Clock tree: leaves are clustered to six sinks (Design review, finding 11).
  On this database 146 leaves near ``ubd_tracker`` and ``ubd_regs`` carried
  eight sinks (``scripts/check_clock_leaves.py``).
