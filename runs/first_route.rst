First route
===========

The placed block of the first placement (a later RTL snapshot, resynthesized
by ``make route``) was taken through the clock tree, global and detailed
routing and the final report with the flow as it stood then. Routing is clean:

::

    [INFO GRT-0096] Final congestion report: Total ... 28.66% 0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Global routing used 46% of Metal2, 51% of Metal3, 12% of Metal4 and 24% of
Metal5, with no overflow. Detailed routing took 17 min on 8 threads, the
whole run 45 min.

Timing
------

After global routing the flow read a worst slack of -0.14 ns. The extracted
block read far worse at the slow corner with the functional SDC:

.. list-table::
   :header-rows: 1

   * - figure
     - global route (estimate)
     - final (extracted)
   * - worst setup slack
     - -0.14 ns
     - -3.54 ns
   * - total negative slack
     - -1.2 ns
     - -572.7 ns, 978 endpoints
   * - worst hold slack
     - 0.04 ns (fast corner)
     - -0.06 ns, 3 endpoints (slow corner)
   * - slew and capacitance violations
     - 0
     - 136 and 47
   * - cells
     - 1.19 mm2, 61.0% of the core with the macros
     -

The worst path shows the cause::

    u_cdc.bus_addr[2]$_DFFE_PN0P_/Q   0.21 pF   slew 1.30   1.20
    _162039_/Y (sg13g2_nor2_1)        0.40 pF   slew 5.08   3.65
    ...
    u_regs.bus_rdata[1]$_DFFE_PN0P_/D                      slack -3.54

The routed wires of a few long nets carry far more capacitance than global
routing estimated, and repair had sized their drivers to the estimate with no
headroom. Most of the 978 endpoints sit behind such nets: the register-bus
address decode in ``u_regs`` and the engines' round counters
(``u_ks_sched.g_engine[*].u_engine.round``). The flow now repairs slew and
capacitance with 20% margin (``SLEW_MARGIN``, ``CAP_MARGIN``).

Two more faults showed on the way:

* The SRAMs were clocked about 0.34 ns after their read capture registers,
  because the tree builder gave them a tree of their own and balanced it with
  delay buffers. The read path of ``u_grant_hist_lo`` stayed the worst
  endpoint after the tree (-0.44 ns), and 777 hold buffers went into the SRAM
  inputs. See the SRAM clock record.
* In the flow SDC, ``scan_mode`` is left free and its edge was timed through
  the reset multiplexers into every recovery check. It is now a false path
  there, since it never switches while the block runs.

The placement check passes on the routed block except for the missing
``u_frag_ctx_hi``. Hold at the fast corner and both sign-off modes on the
extracted block were not run.
