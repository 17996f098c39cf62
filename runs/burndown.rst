Burn-down of the sign-off misses of revision A
==============================================

Where each class stood at the start (run ``r4`` after two ECO rounds,
variant ``eco2b``, ``runs/signoff_r4.rst``), what caused each miss, the fix,
and where it stands in the clean run of ``make signoff`` (run ``r6``,
``runs/signoff_r6.rst``). Classes that passed at the start and still pass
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

After the ECO round: not measured, since the round of the clean run had not
finished.

Timing and clocks
-----------------

At the flow's database of ``r6`` sign-off read -0.341 ns of setup (25
endpoints, into the engines' S-box registers), -0.130 ns of hold at the slow
corner on SRAM data inputs, and 167.3 ps of clock slew at the typical corner
on three ``u_key_store_hi`` capture registers, whose clock net crosses a macro
row. The ECO repairs setup and hold against sign-off's own parasitics and
moves the registers behind macro rows onto buffers of their own.

After the ECO round: not measured, for the same reason. On run ``r4`` the
same kind of repair, with its own extraction, met setup, hold and clock slew
after two rounds (+0.101 ns, +0.039 ns, 76.5 ps).

Goals
-----

The locked limits gained the goal ``die_area_um2`` at most 5,551,000. The
outline is 2980 x 1862.5 um, 5,550,250 um2.

The goal is met by the floorplan, which follows from the 52% starting
utilization at RTL freeze.
