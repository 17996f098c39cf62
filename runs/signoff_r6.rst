Sign-off of revision A, run r6
==============================

``make signoff THREADS=8 RECORD=1`` in a clean clone, with every check of
``signoff run signoff/ubd.toml --record`` and the own checks, on the variant
``eco_fix`` of run ``r6``. The layout was built in that clone by the same
targets that ``make signoff`` runs, as the commits arrived:

================  ==========  =========================================
step              commit      what it did
================  ==========  =========================================
``make final``    ``bb0f13d``  flow of run ``r6``, 7 threads; its DEF and
                              netlist equal those of the development run
                              (the same MD5 sums)
``make eco``      ``757529e``  ECO round: 28 drivers sized from
                              sign-off's loads, 56 cells added, 82
                              resized or moved, every net routed again,
                              0 violations
``make eco-fix``  ``a36da9d``  8 drivers sized, 24 nets routed again,
                              0 violations
sign-off          ``a36da9d``  ``SKIP_BUILD=1 make signoff``
================  ==========  =========================================

None of the later commits changes an input of the earlier steps. The load
fix was run by the flow's ``run`` target with the arguments of ``make
eco-fix`` and the sign-off run's parasitics of the ``eco`` variant, which is
what ``make eco-fix`` extracts first.

One run from start to end
-------------------------

``make signoff THREADS=8 RECORD=1`` was then run once, from start to end,
in a clean clone of commit ``4db41bc``, in which ``make signoff`` runs each
layout stage with the thread count above (7 for the flow, 14 for the ECO
round, 8 for the load fix) and records a stamp of its inputs. It took 4 h
34 min: the sign-off step ended 4 h 13 min after the start, and the own
checks with their reject tests took the rest. It repeated
the run exactly: the DEF (dates aside) and the netlist of the flow's
database and of ``eco_fix`` have the same MD5 sums as those of the clean
run above.

::

    signoff: layout stage final, make final FLOW_CORES=7
    signoff: layout stage eco, make eco FLOW_CORES=14
    signoff: layout stage eco_fix, make eco-fix FLOW_CORES=8
    SIGNOFF PASS ubd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: 10 passed, 0 failed

Its record left ``runs/signoff.csv`` as it was: every figure equal. The lock check was not applicable in that clone because no copy of the
locked limits stood beside it. In a clone of commit ``4faffd0`` whose
``build/flow`` was the first clone's, where ``make signoff`` found the three
layout stages up to date by their stamps, sign-off of the same database
passed the lock check too: ``SIGNOFF PASS ubd: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``.

Verdict
-------

::

    SIGNOFF PASS ubd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures to ``runs/signoff.csv``. The own checks of
``make signoff`` are listed below.

================================  ==========================================
figure                            result
================================  ==========================================
setup, slow corner                +0.202 ns (``u_grant_hist_lo`` read data)
hold, every corner and mode       +0.058 ns (fast corner, scan path)
hold at the SRAM inputs           +0.093 ns (slow corner)
capacitance, slew, fanout         every pin inside its limit
clock slew                        63.7 ps (at most 150)
port skew, ``clk``                0.344 ns (at most 0.5)
clock insertion, skew             2.510 ns, 0.641 ns (slow corner)
router violations, DRC markers    0, 0 (latch-up rules left out)
LVS                               533,801 instances, 104,722 nets, 384
                                  ports, no fault
IR drop                           0.137% (1.64 mV) on VDD
power                             91.0 mW, typical corner, bench workload
placed cells, utilization         103,919, 53.4%
wire                              5,643,437 um
================================  ==========================================

The ECO round read -0.341 ns of setup and -0.130 ns of hold at its start,
as sign-off had on the flow's database; the repair's own estimate after
placement was +0.242 ns with its 0.3 ns margin, and sign-off read +0.202 ns
after routing.

Release run
-----------

``signoff run signoff/ubd.toml --release -j 10`` on the same database, after
the recording run:

::

    PASS  drc          3 of 3 items passed, 1395 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ubd: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first try beside other runs was stopped when the machine ran out of
memory (the kernel's report names the sign-off process, 8.4 GB).

Own checks
----------

``make signoff`` ended with ``signoff: 10 passed, 0 failed``:

==========================  ================================================
step                        result
==========================  ================================================
placement                   die is the floorplan box; nothing in the
                            notch; 11 macros where the floorplan puts
                            them, none turned; 63.3% of the L-shaped core
                            taken by cells and macros, fill left out
clock leaves                at most 6 sinks near ``u_tracker`` and
                            ``u_regs``, at most 8 loads on every clock net
TopMetal2                   no shape
scan shift                  8 chains (1184 to 1190 flops on ``clk``, 94 on
                            ``pclk``), each shifted through in gate
                            simulation
reset                       control outputs known over 1024 ``clk`` cycles
reject tests (4)            each check fails on its broken copy
==========================  ================================================

``make check-views`` on the same database (views in ``build/views/ubd``,
SPEF from the sign-off run): ``check_views: build/views/ubd, all passed``,
the slow model within 0.2 ps of the block on the setup, hold and
clock-to-output arcs.

``make trace BUILD_B=<the routed netlist 6_final.v> TRACE_IGNORE=scan_out``:
``trace: EQUAL: 12 runs, 277242 clk cycles and 111423 pclk cycles compared,
scan_out not compared``.
