Burn-down of the sign-off misses of revision A
==============================================

Where each class stood at the start (run ``r4`` after two ECO rounds,
variant ``eco2b``, ``runs/signoff_r4.rst``), what caused each miss, the fix,
and where it stands in the clean run of ``make signoff`` (run ``r6``, variant
``eco_fix``, ``runs/signoff_r6.rst``), which passed every check. Classes that passed at the start and still pass
are not listed.

Electrical
----------

::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_key_store_hi.u_macro/A_DOUT[31] 71.27 fF (at most 64)
    fail slew/func/slow_1p08V_125C: u_onu_table.u_macro/A_DIN[11] 0.5972 ns (at most 0.5952)

Cause: the placer puts each macro's capture registers and input drivers where
the rest of their logic pulls them, up to hundreds of micrometres from the
pins, and the ECO's reroute of every net changed those wires after the
repair. ``scripts/macro_pins.tcl`` found a third key store output at
64.53 fF on the same database, which sign-off's report did not list.

Fix: a buffer of its own for every macro signal pin, fixed in the first row
in front of the pin edge after global placement (``flow/macro_pins.tcl``),
so that each output drives one nearby input and each input is driven from
close by. At the flow's database of ``r6`` no macro pin misses; the only
capacitance misses were two ``u_xor.out_body`` flops at up to 322.5 fF for
300, which the ECO repairs.

After the ECO round: the round's full reroute took one output buffer to
302.3 fF (``output8132``, ``m_axis_tdata[57]``), since a reroute moves a
net's extracted load by up to a factor of two. The ECO now sizes drivers
from sign-off's loads before it repairs (28 drivers), and the load fix that
follows it sizes those that the reroute took near their limit (8 drivers)
and routes only their nets (``runs/eco_r6.rst``). Sign-off of ``r6``:
``electrical`` passed, 19 of 19 items; no macro pin within 90% of its limit
(``runs/macro_pins_r6.rst``).

Timing and clocks
-----------------

At the flow's database of ``r6`` sign-off read -0.341 ns of setup (25
endpoints, into the engines' S-box registers), -0.130 ns of hold at the slow
corner on SRAM data inputs, and 167.3 ps of clock slew at the typical corner
on three ``u_key_store_hi`` capture registers, whose clock net crosses a macro
row. The ECO repairs setup and hold against sign-off's own parasitics and
moves the registers behind macro rows onto buffers of their own.

After one ECO round and the load fix: setup +0.202 ns, hold +0.058 ns (fast
corner), clock slew 63.7 ps, port skew 0.344 ns; ``slack`` and ``clocks``
passed.

========================  ===============  ===============  ===============
figure                    r4 ``eco2b``     r6 flow          r6 ``eco_fix``
========================  ===============  ===============  ===============
setup, slow corner        +0.101 ns        -0.341 ns        +0.202 ns
hold, worst corner        +0.039 ns        -0.130 ns        +0.058 ns
worst capacitance share   111%             108%             inside
clock slew                76.5 ps          167.3 ps         63.7 ps
verdict                   OPEN             not run in full  PASS
========================  ===============  ===============  ===============

Goals
-----

The locked limits gained the goal ``die_area_um2`` at most 5,551,000. The
outline is 2980 x 1862.5 um, 5,550,250 um2.

The goal is met by the floorplan, which follows from the 52% starting
utilization at RTL freeze.
