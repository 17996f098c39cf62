Runs r1, r2 and r3
==================

Three routes followed the sign-off run on ``route_int5``
(``runs/signoff_int5.rst``), each with the clock tree clustered to six sinks,
the key store row split by a 200 um gap and the APB pins above it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - fragment band
     - after the clock tree
     - after global routing and repair
     - routed
   * - ``r1``
     - ``75547f4``
     - 80 um
     - -0.28 ns
     - -0.56 ns (stopped here)
     -
   * - ``r2``
     - ``2c9dd9c``
     - 80 um
     - +0.001 ns
     - -0.28 ns, TNS -0.3 ns
     - -1.45 ns in the flow's report, -2.08 ns at sign-off
   * - ``r3``
     - ``2c9dd9c``
     - 150 um
     - +0.017 ns
     - +0.002 ns
     - -0.61 ns in the flow's report, -1.287 ns as the ECO stage extracted it

The slack columns are the flow's own estimates at the slow corner. Run ``r1``
showed that the fragment check of the old RTL set the worst paths once the
key store row no longer did, which led to commit ``2c9dd9c``.

Run r2
------

The flow's final report read -1.45 ns, and the sign-off run on its database
(``signoff run ... -D flow=build/flow-r2 -D stage=base``) read -2.081 ns at
the slow corner, 800 of 17,490 endpoints and -305.9 ns in all. The worst
path starts at a read-capture register of the upper fragment-context macro
that drives 427 fF:

::

    u_frag_ctx_hi.rd_data[16]$_DFF_P_/Q    fanout 4   427 fF   slew 2.41 ns

The 80 um band was too narrow. Its floor is the fragment-context row with
all its pins, its ceiling the key store row, whose Metal1 to Metal4 no
vertical wire can cross, so every net in the band runs along it to an end or
to the gap. One net with 78 um between its pins was routed over 1985 um, and
98 two- and three-pin nets ran at more than 1.6 times their span plus 150 um
(129 in ``route_int5``). Run ``r3`` restores the 150 um band and keeps the gap
and the APB pins; its global routing was the first with no negative slack
after repair.

Sign-off on r2 without the ECO passed lock, design, bench, coverage, size,
structure, crossings, equiv, placement, antenna, parasitics, corners, grid,
constrained, exceptions, sdc, power, LVS, IR and routing. It failed slack,
electrical (22 slew and 11 capacitance pins at the slow corner) and clocks:
two flops of ``ubd_ks_sched`` saw 166 ps of clock slew at the typical corner
against 150 ps, at the end of a tree net of 1307 um. The own checks passed
on its netlist and database: eight chains shift (1186 to 1188 registers on
``clk``, 94 on ``pclk``), no control output is unknown after reset, the
clock leaves near ``ubd_tracker`` and ``ubd_regs`` carry at most six sinks,
63.3% of the L is used, and the GDS has no TopMetal2 shape.

ECO on r2
---------

``make eco`` extracted the routed block and read -2.082 ns, as sign-off
did. Its repair estimated +0.017 ns, with hold met at every corner. Detailed
routing then had to start from every net:

- With the old wires kept, the router read its own wires that end in an
  extended point (3,900 nets at SRAM pins and ports) as non-orthogonal
  segments (DRT-1010) and stopped.
- With those nets and the 1,090 changed ones removed, and the stored global
  routes of every other net cleared, it began from about 830,000 violations
  and had not converged after two passes. That attempt was stopped.
- With every signal wire removed, it routed clean (0 violations, 0 antenna
  violations) in about 25 minutes.

The ECO stage as committed removes every signal wire. Sign-off on its result
(``-D stage=eco``, every check but DRC and mutants) read -0.703 ns at the
slow corner, 150 endpoints and -24.8 ns in all, with hold met at every
corner; electrical kept 9 slew and 10 capacitance pins at the slow corner,
most of them just over their limits. The ECO's own timing after its second
extraction read -1.264 ns and TNS -373 ns. That figure disagrees with
sign-off's and was not traced; sign-off's is the one recorded.

ECO on r3
---------

The ECO stage of commit ``d94fd4c`` (database written before the final
extraction) ran on ``r3``: extracted, the block read -1.287 ns and TNS
-146.3 ns, the repair estimated +0.030 ns, and routing from every net ended
clean after one antenna round. Sign-off on the result, limited to the timing
checks (``--only parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions``),
read:

- setup -0.837 ns at the slow corner, 130 endpoints, -37.0 ns in all; the
  worst path now runs from ``u_ks_sched.queue_read`` into an engine's S-box
  register, and the fragment check is off the list; hold met at every corner;
- 4 slew and 5 capacitance pins over at the slow corner, and the root buffer
  of the ``pclk`` tree drives 16 loads against Liberty's 8;
- clock slew of 237 ps on two ``ubd_frag`` flops at the typical corner, and
  9 of 523 port registers of ``clk`` (``u_grant_in.window_sfc``) 0.62 ns from
  the mean arrival against 0.5 ns.

Routing, DRC, LVS and the other checks were not run on it. Against run
``r2`` after its ECO the worst slack is 0.13 ns worse and the total 12 ns
worse, while the electrical misses are fewer; neither run closes timing.
