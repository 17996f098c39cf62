Route of int5
=============

The placed block of run ``int5`` (commit ``2a7ab9c``, table S-boxes) was
taken through the clock tree, global and detailed routing, fill and the
final report with the committed flow (``make final``, 6 threads, about 80
minutes). Routing is clean:

::

    [INFO GRT-0096] Final congestion report: Total 2334744 850202 36.42% 0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Global routing used 53% of Metal2, 60% of Metal3, 17% of Metal4 and 34% of
Metal5. The final design area is 2.882 mm2 (53% in the flow's count, which
takes the full rectangle of the core). ``scripts/check_topmetal2.py`` passes
on the GDS (no shape on TopMetal2).

Timing, as the flow's final report reads it at the slow corner with its own
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``sram_clock`` (older RTL)
     - run ``int5``
   * - worst setup slack
     - -1.79 ns
     - -1.07 ns
   * - total negative slack
     - -254.6 ns
     - -27.9 ns
   * - setup violations
     -
     - 87
   * - hold violations
     -
     - 7
   * - slew, capacitance, fanout violations
     - 50, 26, -
     - 23, 17, 7

The failing paths were not read in this session, and no sign-off run was
made on this database: ``signoff`` extracts its own parasitics and times each
mode and corner, so these figures are the flow's and not sign-off's. The RTL
of the landed commit adds the release of a cut frame's keystream to this one;
its placement (``int6``) was not routed.
