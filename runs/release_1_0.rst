Release 1.0: make signoff of both levels
========================================

``make signoff THREADS=8 RECORD=1`` of commit ``568a792`` in a clean clone
with an empty ``build/``, a copy of the locked limits beside it, and the
normal environment of the machine, run once from start to end: started
07:01 UTC, ended 12:13 UTC (5 h 12 min). Every step of both levels passed.

Layout stages
-------------

Each layout stage ran with the thread count of run r6. Every result equals
the earlier clean runs: the netlist ``6_final.v`` has the same MD5, and the
DEF with its date lines aside the same MD5, as the run of commit
``4db41bc`` (revision A) and of commit ``4faffd0`` (revision B).

===================  ========  ============  ====================================
stage                threads   ended (UTC)   result
===================  ========  ============  ====================================
``make final``       7         08:57         flow of run r6, 1 h 56 min
``make eco``         14        09:42         ECO round, 45 min
``make eco-fix``     8         10:15         load fix, 33 min: revision A
``make revb-eco``    4         11:19         revision B's ECO, 64 min, beside
                                             revision A's sign-off and checks
===================  ========  ============  ====================================

Revision A
----------

::

    SIGNOFF PASS ubd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record wrote the same 15 figures as before (``runs/signoff.csv`` came
out unchanged): setup +0.20227 ns, hold +0.057697 ns, 91.021 mW and
41,089 timed endpoints. The own checks (placement, clock
leaves, TopMetal2, scan shift, reset) and their four reject tests passed,
and ``make check-views`` gave ``check_views: build/views/ubd, all passed``.

Revision B
----------

::

    SIGNOFF PASS ubd_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.19178 ns, hold +0.057674 ns, eco_cells 235 (at most 250), 91.1
mW, 41,119 timed endpoints. The own checks passed: placement, TopMetal2,
scan shift (the five new flops in chains 0 and 3), reset, and the clock
leaves with revision B's limit::

    pass: at most 8 sinks on each leaf near u_tracker and u_regs: largest 8 on clknet_leaf_794_clk_regs (0 leaves over 8)
    pass: at most 8 loads on every clock net: largest 8 on clknet_leaf_794_clk_regs (0 nets over 8)

``make check-views`` of revision B's views: ``check_views:
build/views/ubd_revb, all passed``. The trace of revision B's netlist
against revision A's RTL::

    trace: EQUAL: 12 runs, 277242 clk cycles and 111423 pclk cycles compared, apb_prdata, scan_out not compared

Release runs
------------

Each compared the recorded figures (17 items for revision A, 18 for
revision B) and ran the kit's main DRC rules (1586 s and 1678 s, side by
side)::

    SIGNOFF PASS ubd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ubd_revb: 31 passed; not applicable: rebuilt, levels, faults

Totals::

    signoff: 21 passed, 0 failed

Verdict loop
------------

``scripts/revb_reserve.tcl`` on the two final databases of this run, with
their sign-off runs' slow-corner SPEF, after the run:

================================  ==================  ==================
figure                            revision A (ns)     revision B (ns)
================================  ==================  ==================
worst setup slack                 +0.202              +0.192
worst through the verdict loop    0.853               0.418 (``track_onu``)
``track_size``                    0.853               0.432
open flag ``track_open``          1.373               1.595
================================  ==================  ==================

Revision B keeps the tracker in one cycle. Revision A's 0.853 ns is short
of the plan's 1.2 ns reserve, as on r6.
