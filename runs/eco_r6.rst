ECO stage: sign-off's parasitics and routing of the changed nets only
====================================================================

The ECO stage (``flow/eco.tcl``, ``make eco`` and ``make eco2``) used to
extract the block itself, repair against that, remove every signal wire and
route the whole block again. Each round therefore brought new wires that the
repair had not seen, and its own timing after the round disagreed with
sign-off. Both causes were found on run ``r4`` and fixed for run ``r6``.

Timing that disagreed with sign-off
-----------------------------------

On the first ECO round's database of ``r4``, sign-off read -0.018 ns. The
ECO's own report after its second extraction in the same session read
-0.449 ns. A fresh session that extracted the same database the ECO's way
read -0.018 ns, and so did one that read sign-off's SPEF; the flow and
``func`` constraints gave the same figure. Extracting twice in one session
(``build/ecodev/t4.tcl``) reproduced the difference:

::

    --- extraction a
    worst slack max -0.018
    --- extraction b
    worst slack max -0.449

The capacitance of one net in the written SPEF files shows why. The ECO
scaled capacitance by 1.12 for the slow corner and 0.88 for the fast one in
steps relative to the last call, but ``adjust_rc`` scales the extracted
values absolutely, and a second extraction in the session starts from the
last factor:

::

    net clknet_7_36_0_clk_regs   sign-off (every corner)  9.9967 fF
    first extraction             slow 11.1963  typ 8.9256  fast 8.7971 fF
    second extraction            slow 12.7231  typ 10.1428 fF

So the typical corner had been repaired at 0.893 times its capacitance in
every earlier round, and the check after a round at 1.27 times at the slow
corner. Sign-off itself reads one extraction at every corner, with the kit's
via resistances (the flow's RC setup leaves Via1 to Via4 at 2 ohm for the
kit's 20).

Fix: ``make eco`` first runs ``signoff run --only parasitics`` on the
database it starts from (6 minutes), and the ECO reads those SPEF files with
``read_spef -corner`` for the slow, typical and fast corners. It extracts
nothing itself. Its timing of the database it reads then follows sign-off's
by construction; the figures of each round are below.

The repair on global routes stopped with RSZ-0074 in run ``r4``'s second
round, on the net ``_102876_``: its driver and one of its two loads share one
7.2 um GCell, and the tree that the resizer builds from the global route
reached only one of the two pins there. With the incremental global router
started before the repair, ``repair_timing`` stopped at the same place of
each try with GRT-0703 (no segment of the route at a pin position), whether
the router's routes came from the stored guides or from a global route of its
own. The repair now times the nets that it changes by placement estimates,
with the 0.3 ns setup margin, and the global route of the whole block is made
after the repair and detailed placement.

Wires kept: three attempts
--------------------------

1. Run ``r2``: the ECO removed the wires of the changed nets and of every
   net with an extended wire end (SRAM pins and ports), which had stopped the
   router with DRT-1010, and cleared the global routes of all other nets. The
   router began from about 830,000 violations and did not converge. With the
   OpenROAD of this machine the router reads extended wire ends: 3,944 nets
   of ``r4``'s database have them, and a detailed route of the unchanged
   database read them without DRT-1010. The 830,000 violations came from the
   stored global route of every net, which makes the router route every net
   again over its own wires.

2. Run ``r4``, trial variant ``ecot``: the changed nets lost their wires and
   got global routes from the incremental router, the global routes of all
   other nets were cleared, and the nets named in the router's violations
   were routed again in further passes, marked for the incremental router by
   connecting one of their pins again. That mark does nothing: 0 of 30 nets
   so marked got a global route in a test, so those nets lost their wires
   and were not routed. The result had 166 nets without wires and 158
   violations after four passes.

3. Run ``r6``: the global route of the whole block is made after the repair
   (the incremental router, started before the repair, stopped it with
   GRT-0703 at the same place in two tries), the guides of every net are held
   aside, and each pass gives guides back only to the nets that it routes:
   first the nets whose pins changed or moved (about 600 nets, 4,726 guides),
   then the nets named in the violations (1,185 guides). The first pass went
   from 1,852 violations to 137 in seven iterations, and the second pass
   ended at the same 137:

   ::

       [INFO DRT-0157] Number of guides:     4726
       [INFO DRT-0199]   Number of violations = 1852.
       ...
       [INFO DRT-0199]   Number of violations = 137.
       [INFO DRT-0157] Number of guides:     1185
       [INFO DRT-0199]   Number of violations = 533.
       ...
       [INFO DRT-0199]   Number of violations = 137.

   Of the 137, 108 are spacing and 29 shorts, 74 on Metal1 and 61 on
   Metal2, mostly at the first via of a pin next to a cell that the repair
   inserted or resized, and some between rerouted clock nets and the VDD
   rail. Routing both nets of such a pair again did not remove them, and the
   cause was not found in the time left.

Revision A's rounds therefore route every net again after the repair
(``ECO_PASSES = 0`` in ``flow/flow.mk``): the ECO keeps the code of the third
attempt, which a later round or revision B can enable, and routes every net
when violations remain. The ECO stops if any net of two or more pins has no
wire.

Agreement with sign-off
-----------------------

Run ``r6``'s flow database, which the clean run of ``make signoff`` rebuilt
with the same global-route and repair figures, timed by the ECO at the start
of its round and by sign-off (``signoff run --only slack,electrical,clocks
-D flow=build/flow-r6 -D stage=base``):

::

    ECO       --- routed
              worst slack max -0.341
              worst slack min -0.130
              tns max -2.79
    sign-off  fail setup/func/slow_1p08V_125C: -0.34081 ns (at least 0), ... 25 of 17490 endpoints miss, by 2.789 ns in all
              fail hold/func/slow_1p08V_125C: -0.12991 ns (at least 0), u_egress.fifo_wr_data[4]$_DFF_P_/Q to u_fifo_1_lo.u_macro/A_DIN[4]

The ECO reads the flow's constraints and sign-off the ``func`` mode's, and the
ECO times after moving the clock loads behind macro rows; the worst setup and
hold slacks and the total agree to the reported digits.

Nets left without wires
-----------------------

The first clean rounds found 58 and then 56 nets of two or more pins without
wires (``clknet_leaf_1097_clk_regs``, ``net58853`` and others), which were
blamed on the global route. A development round of commit ``e56d6b0`` on the
same flow database, with a count after each step, placed the loss in the
antenna repair that follows the full route:

::

    [INFO FLW-0162] nets_rerouted 104047 (every net), 0 violations
    [INFO FLW-0164] 0 nets without wires after the route:
    [INFO GRT-0012] Found 8 antenna violations.
    [INFO GRT-0015] Inserted 20 diodes.

That repair used to route the block globally again and give guides back only
to the eight nets with new diodes. The detailed router then ripped up
neighbours that had no guides and could not route them again. The round now
repairs antennas as the flow's own route step does, with the guides of every
net kept and every wire left but the changed ones, and the router went from
204 violations to 0 in four iterations:

::

    [INFO DRT-0157] Number of guides:     872202
    [INFO DRT-0199]   Number of violations = 204.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0158] antenna repair: 8 nets changed, 0 violations

The same mechanism explains the 137 violations of the third keep-wires
attempt above, in which every unchanged net had lost its guides too.

Loads that the resizer underestimates
-------------------------------------

Sign-off of that development round (``build/so-s5trial``) passed every check
but ``electrical`` (and ``record``, against the figures recorded for ``r4``):

::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_xor.out_body[44]$_DFF_P_/Q 314.6 fF (at most 300), place57412/X 311.2 fF (at most 300)

``repair_design`` had found both on sign-off's parasitics and left them. It
sizes by its own estimate of the wire: for ``out_entry[44]`` that is
0.105 pF, against 0.313 pF extracted, since the routed net runs about three
times the length of its Steiner tree. The ECO now gives every driver whose
extracted load is over its Liberty limit less ``CAP_MARGIN`` (20%) the next
drive strength before the repair: 28 drivers on ``r6``'s flow database, 16
``u_xor.out_body`` flops, seven output buffers of ``m_axis_tdata`` and five
placement buffers (``FLW-0165``).

The clean run's round (commit ``757529e``) sized 28 drivers so, added 56
cells and resized or moved 82, routed every net with 0 violations and left
no net without wires. Its sign-off still found one driver over:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output8132/X 302.3 fF (at most 300)

A full reroute moves each net's extracted load by up to a factor of two
(``m_axis_tdata[43]`` 125.6 to 246.6 fF between the sign-off SPEF files
before and after the round, 317 nets over 200 fF afterwards), so no margin at
the start of a round covers every net. The output buffer of
``m_axis_tdata[57]`` stands 1.08 mm from its port.

Load fix on the routed block
----------------------------

``make eco-fix`` (``flow/eco_fix.tcl``) follows the round. It reads
sign-off's parasitics of the round's database, gives each driver whose load
(the port's load included) is over its Liberty limit less ``CAP_MARGIN`` the
next drive strength, legalizes only those cells, and routes only the nets
whose pins changed: the incremental global router gives them guides, every
other net keeps its guides and wires, and the detailed router works over the
wires as they stand. It writes the variant ``eco_fix``, which ``make
signoff`` signs off. On the clean run:

::

    [INFO FLW-0173] 8 drivers resized, nets_rerouted 24
    [INFO DRT-0157] Number of guides:     872065
    [INFO DRT-0199]   Number of violations = 183.
    [INFO DRT-0199]   Number of violations = 107.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.

This is the ECO that keeps wires which the three attempts above did not
reach: with the guides of every net kept, the router converges from the
wires as they stand. The ECO round itself still routes every net; making its
passes keep every guide, as this stage does, is the next step, and was not
run.
