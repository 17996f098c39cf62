Revision B against revision A: port traces
==========================================

``make trace BUILD_A=rtl BUILD_B=build/revb/rtl`` after ``make revb``
(commit ``d7272f9``): revision A's testbench and vectors, all twelve runs,
on revision A's RTL and on the patched RTL of revision B. Every output port
is compared in every ``clk`` cycle and the APB outputs in every ``pclk``
cycle. Both builds start from zero state.

::

    trace: run test=workload,seed=1: equal over 12313 clk and 4949 pclk cycles
    trace: run test=resets,seed=2: equal over 114206 clk and 45899 pclk cycles
    trace: run test=hec,seed=3: equal over 5679 clk and 2282 pclk cycles
    trace: run test=frag,seed=4: equal over 10482 clk and 4213 pclk cycles
    trace: run test=keys,seed=5: equal over 6036 clk and 2426 pclk cycles
    trace: run test=backpressure,seed=6: equal over 22626 clk and 9093 pclk cycles
    trace: run test=apb,seed=7: first difference in pclk cycle 851 (near 17020 ns)
        A: apb_prdata=1 apb_pready=1 apb_pslverr=0
        B: apb_prdata=31 apb_pready=1 apb_pslverr=0

The one difference is the read-back of ``CTRL`` after the ``apb`` run writes
it with all ones: revision A reads the reserved ``late_tolerance`` bits as
zero, revision B returns the tolerance of 3 that was written. With
``apb_prdata`` left out (``TRACE_IGNORE=apb_prdata``) the traces are equal:

::

    trace: EQUAL: 12 runs, 277242 clk cycles and 111423 pclk cycles compared, apb_prdata not compared

Every run except ``apb`` leaves ``late_tolerance`` at its reset value of 0,
so revision B at tolerance 0 equals revision A on every port in every cycle
of the full testbench. At tolerances 1 to 3, revision B's own bench
(``make revb``, twelve runs with the late-allocation segments added to
``tracker``) passes against the reference model; the revision A vectors of
that run are not late, and revision A fails the late segments, as expected.

Revision B's routed netlist
---------------------------

``make trace BUILD_A=rtl BUILD_B=<revision B's 6_final.v>
TRACE_IGNORE="scan_out apb_prdata"`` on the netlist of revision B's ECO of
run r6 (development run ``revb_y``, commit ``9caf220``, signed off as
recorded in the ECO record), against revision A's RTL, took 6 minutes::

    trace: run test=apb,seed=7: equal over 8358 clk and 3359 pclk cycles
    trace: EQUAL: 12 runs, 277242 clk cycles and 111423 pclk cycles compared, apb_prdata, scan_out not compared

Revision A's own signed-off netlist equals its RTL over the same runs
(sign-off record of r6), so the two final netlists are equal on every port
that the comparison reads. ``make signoff`` runs this comparison on the
netlist that it builds.
