Integration
===========

Wanganui-UBD is delivered as a hard block, cell ``ubd_top``, to be placed
once for each OLT port. It is routed on Metal1 to Metal5 with supply pins on
TopMetal1, and TopMetal2 is left to the chip. Every figure below names the
run it comes from. Revision A is signed off on run ``r6`` after its ECO
round and load fix (the build's variant ``eco_fix``). "Sign-off on r6" is
the sign-off run on that database, which reads SIGNOFF PASS with 29 checks
passed, and the release run on the same database reads SIGNOFF PASS with 30
passed. The release 1.0 run, ``make signoff`` of commit ``568a792`` from
an empty build, built ``r6`` again with the same netlist and DEF, and its
sign-off and release runs read the same. The views of ``r6`` are those that
``make views`` writes from it. The outline, the pin regions and the grid
follow from the specification's ratios and the frozen RTL.

Outline and placement
---------------------

The outline is 2980 x 1862.5 um (5.550 mm2). The cells and macros fill an L:
the box less a notch of 1043 x 838.125 um at the north-east corner, from
(1937, 1024.375) to (2980, 1862.5). The notch holds the port's burst-mode
receiver, which belongs to the chip. Inside the block it carries no cell, no
wire and no strap. The LEF leaves it free of obstructions on every layer, and
gives the L as two rectangles on the OVERLAP layer, so that a placer that
honours OVERLAP accepts the receiver inside the block's box.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - outline
     - 2980 x 1862.5 um
     - sign-off on ``r6``
   * - core
     - 4.593 mm2, the box from (10.08, 11.34) to (2969.76, 1852.2) less the
       notch
     - database of ``r6``
   * - notch
     - (1937, 1024.375) to (2980, 1862.5)
     - database and LEF of ``r6``
   * - macros
     - 11 SRAMs, 1.442 mm2, all inside the L
     - sign-off on ``r6``
   * - utilization
     - 53.4% of the core box after routing, 63.3% of the L
     - sign-off on ``r6``

The block must be placed in R0 or a mirror of it (MX, MY, R180), never turned
by 90 degrees, so that its TopMetal1 straps stay vertical under the chip's
horizontal TopMetal2.

Pins
----

Every signal pin is on the block's edge or on the floor of the notch, on
Metal2 or Metal3. The spans are those of the LEF of ``r6``. The flow places
each group inside a fixed stretch of its edge (APB, for example, between
y = 323.1 and 611.1 um), so a pin of the final database can only move within
that stretch.

.. list-table::
   :header-rows: 1
   :widths: 30 18 10 42

   * - ports
     - edge
     - layer
     - span (um)
   * - ``phy_*`` (58)
     - notch floor, y = 1024.375, facing north
     - Metal2
     - x 1957.0 to 2950.1
   * - ``clk``, ``rst_n``
     - south
     - Metal2
     - x 1480.8 and 1499.0
   * - ``grant_*`` (126)
     - south
     - Metal2
     - x 1510.6 to 2273.8
   * - ``m_axis_*`` (91)
     - west
     - Metal3
     - y 1440.2 to 1594.7
   * - ``apb_*``, ``pclk``, ``presetn`` (87)
     - west
     - Metal3
     - y 509.5 to 611.1
   * - ``scan_*`` (18)
     - west
     - Metal3
     - y 241.5 to 312.9
   * - ``VDD`` (42 shapes), ``VSS`` (43 shapes)
     - over the core
     - TopMetal1
     - 2.2 um wide. 39 straps of each net 75.6 um apart, VSS at
       x = 22.58 + 75.6 k and VDD at x = 60.38 + 75.6 k (k = 0 to 38).
       Between the macro columns a VDD strap at x = 716.28 and a VSS strap
       at x = 711.72, each in three pieces, and a VSS strap at x = 809.76
       between the key stores

The PHY pins face the notch, so the receiver's outputs reach them without
leaving the notch.

Supplies
--------

The grid is Metal1 rails, Metal5 straps over the core and the macros, and
vertical TopMetal1 straps, which are the supply pins. The straps on the
75.6 um pitch run the height of the L and stop 1.6 um below the notch floor.
The chip joins them from its own TopMetal2 grid by TopVia2 where the two
cross, with no other connection. The block draws nothing on TopMetal2, and
the chip may route over it there.

The specification allows 3% static drop on each rail. Sign-off on ``r6``
measured the block's own share, with ideal supplies at its TopMetal1 pins,
so the chip's grid may take the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - static drop inside the block
     - 0.137% (1.64 mV)
     - 0.117% (1.4 mV)
     - sign-off on ``r6``
   * - left to the chip's grid, down to the pins
     - 2.86%
     - 2.88%
     -
   * - power
     - 91.0 mW (about 76 mA at 1.2 V)
     -
     - sign-off on ``r6``, bench workload, typical corner

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion, slow corner
     - insertion, fast corner
     - mean register arrival, slow / typical / fast
   * - ``clk``
     - 8.037 ns
     - 2.08 to 2.84 ns
     - 0.96 to 1.33 ns
     - 2.510 / 1.619 / 1.133 ns
   * - ``pclk``
     - 20 ns
     - 0.34 to 0.37 ns
     - 0.15 to 0.17 ns
     - 0.390 / 0.248 / 0.171 ns

The insertion ranges are the clock tree arcs of the models of ``r6`` (early
and late, rise and fall). The mean arrivals are those of sign-off on ``r6``.
The two clocks are asynchronous. The block runs the clock tree of each from
its pin, and the SRAMs are clocked from the register tree.

The chip's clock tree must reach the block's ``clk`` pin earlier than its own
registers by the block's insertion delay, as it does for an SRAM's clock pin.
OpenROAD's tree builder takes that delay from the models' clock tree arcs
unless it is run with ``-no_insertion_delay``. Time the block with propagated
clocks. With ideal clocks OpenSTA takes the model's clock tree delay off every
arc, which holds only until the chip's tree is built.

Port budgets
------------

The constraints count every port's external delay from the mean clock
arrival at the block's registers, not from the clock pin. The budget below
is what the block leaves to the chip. The minimum of 0 means the block meets
hold with data that changes right at that arrival. The budgets assume an
``sg13g2_buf_2`` driving each input and an ``sg13g2_buf_8`` each clock, and
20 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max
     - output delay, min and max
   * - ``phy_*``
     - ``clk``
     - 0 and 3.0 ns
     -
   * - ``grant_*``
     - ``clk``
     - 0 and 4.0 ns
     - 0 and 4.0 ns
   * - ``m_axis_*``
     - ``clk``
     - 0 and 3.6 ns
     - 0 and 3.6 ns
   * - ``apb_*``
     - ``pclk``
     - 0 and 8.0 ns
     - 0 and 8.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0 and 2.0 ns (``func``), 0 and 10.0 ns (``shift``)
     - the same
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 0 and 5.0 ns (``func``), 0 and 10.0 ns (``shift``)
     - the same
   * - ``rst_n``, ``presetn``
     - none
     - at most 8.0 ns from the pin to every register, no hold check
     -

Seen from the clock pins, as the models give it, the worst arcs of each
interface are:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, slow
     - hold, slow
     - hold, fast
     - clock to output at 20 fF, slow
     - clock to output at 20 fF, fast
   * - ``phy_*``
     - 0.01 ns
     - 1.47 ns
     - 0.78 ns
     -
     -
   * - ``grant_*`` (out: ``grant_ready``)
     - -0.32 ns
     - 1.87 ns
     - 0.91 ns
     - 2.99 to 3.01 ns
     - 1.34 to 1.35 ns
   * - ``m_axis_*`` (in: ``m_axis_tready``)
     - 0.65 ns
     - 1.70 ns
     - 0.81 ns
     - 2.94 to 3.60 ns
     - 1.34 to 1.57 ns
   * - ``apb_*`` (``pclk``)
     - 1.59 ns
     - -0.10 ns
     - -0.03 ns
     - 0.87 to 1.01 ns
     - 0.37 to 0.42 ns

These are nominal, from the models of ``r6`` (see `Views`_). The hold
figures are large because the block's registers see the clock an insertion
delay after the pin. A chip whose tree balances the ``clk`` pin early by that
delay gets most of it back.

Resets
------

Both resets are low active and asserted asynchronously. Each is released
through a two-stage synchronizer in its own domain and passed into the other
domain through another, so both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - after release
   * - ``rst_n``
     - 16 ``clk`` cycles and 5 ``pclk`` cycles (128.6 ns at the nominal
       clocks)
     - The 512 port contexts are cleared, one a cycle. ``grant_ready`` rises
       after 2 + 512 = 514 ``clk`` cycles, and APB transfers complete without
       ``apb_pslverr`` at most 3 ``pclk`` cycles later.
   * - ``presetn``
     - 16 ``clk`` cycles and 5 ``pclk`` cycles
     - The first APB transfer is accepted 2 ``pclk`` cycles after release.

Until the contexts are clear, ``grant_ready`` and ``m_axis_tvalid`` are low,
PHY words are discarded without being counted and APB transfers complete at
once with ``apb_pslverr``. The key store and the ONU table keep their
contents over a reset. Software writes the ONU table and the keys, and then
sets ``CTRL.enable``.

Test
----

``scan_en`` and ``scan_mode`` must be held low in functional operation. In
the ``shift`` mode both are high: ``scan_en`` selects the chain inputs and
opens every clock gate, and ``scan_mode`` bypasses the reset synchronizers,
so that the resets come straight from the pins, and holds every SRAM enable
low. Both clocks then run at 40 ns.

.. list-table::
   :header-rows: 1

   * - chain
     - input, output
     - clock
     - flops on ``r6``
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1187, 1190, 1184, 1187, 1187, 1187, 1187
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 94

The chains are stitched by location and never mix clocks, so they need no
lockup latch. The SRAMs are on no chain. The lengths were traced on the
netlist of ``r6`` by ``scripts/scan_shift.sh``, which shifts a pattern
through every chain.

Revisions
---------

Revision B accepts an allocation up to three words late against its grant
plus equalization delay. It is an ECO on revision A's routed database, with
macros, pins, grid and clock tree frozen, so its views drop into the same
place in the chip with the same outline, pins and supply connection. Its
timing models and netlist replace revision A's, and its insertion delay and
arcs must be read from its own views, because its new flops join the
existing clock leaves.

.. list-table::
   :header-rows: 1

   * - register
     - field
     - revision A
     - revision B
   * - ``CTRL`` (0x0004)
     - bits 5:4 ``late_tolerance``
     - reserved, reads zero and ignores writes
     - accepted lateness in words, 0 to 3

With ``late_tolerance`` at zero, revision B behaves as revision A cycle for
cycle, so one driver serves both. Software can tell them apart by writing a
non-zero ``late_tolerance`` and reading ``CTRL`` back. Revision B is for
networks whose ONUs may start an allocation up to three words late, and its
use waits for the operator's interoperability sign-off with those ONUs.
Every other chip takes revision A.

Revision B's database is the ECO of ``r6`` that ``make revb-eco`` builds
(development run ``revb_y``; ``make signoff`` of commit ``4faffd0``, and
the release 1.0 run of commit ``568a792``, built it again with the same
netlist and DEF). Its sign-off reads SIGNOFF PASS
with 30 checks passed and its release run 31. The figures that differ from
revision A:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (``r6``)
     - revision B (``revb_y``)
   * - setup slack, slow corner
     - +0.202 ns
     - +0.192 ns
   * - hold slack, every corner
     - +0.058 ns
     - +0.058 ns
   * - instances in the netlist view (no fill, tap or antenna cells)
     - 103,778
     - 103,945 (215 added, 48 removed)
   * - most sinks on a clock leaf near ``u_tracker`` and ``u_regs``
     - 6
     - 8 (the five new flops on existing leaves)
   * - power, typical corner, bench workload
     - 91.0 mW
     - 91.1 mW

Outline, pins, supply pins, macros, grid and clock tree are those of
revision A. The views of revision B passed the same read-back check as
revision A's (``check_views: build/views/ubd_revb, all passed``), and its
models give the same port arcs as revision A's within 0.2 ps at both
corners (slow: setup arc -0.2943 ns, hold arc 0.5912 ns, clock to
``m_axis_tdata[0]`` 3.4323 ns late and 3.3784 ns early; fast: -0.3800,
0.4865, 1.5254 and 1.5084 ns; ``scripts/check_views.py`` on the views of
``make signoff`` of ``4faffd0``).

Revision B's routed netlist was traced against revision A's RTL on every
output port in every cycle of revision A's full bench (twelve runs,
277,242 ``clk`` and 111,423 ``pclk`` cycles) and was equal, with
``apb_prdata`` and ``scan_out`` not compared. ``apb_prdata`` differs only
where the ``apb`` run writes ``CTRL`` with all ones and reads it back:
revision B returns the tolerance written. Revision A's signed-off netlist
equals the same RTL on the same runs with ``scan_out`` not compared. At
tolerances 1 to 3 the two revisions differ only in the late-allocation
segments of revision B's own bench, which revision A fails as expected
(Revision B against revision A: port traces, in the run records).

Release 1.1
~~~~~~~~~~~

Release 1.1 fixes three faults of release 1.0 in the keystream path
(Specification, Release 1.1): the latency miss after a cut frame, and the
two ways in which a keystream block held at the FIFO head served the eighth
allocation after it. It delivers revision A1, which is revision A with the
fix, and revision B1, which is revision B with it. Each is a functional ECO
on its revision's signed-off database, with macros, pins, pin order,
outline, grid and clock tree kept, so the abstract, the pins and the supply
pins are those of release 1.0 and the views drop into the same place. The
timing models and the netlist replace release 1.0's, because the ECO adds
five flops on existing clock leaves and changes cells near the keystream
scheduler and the XOR stage.

A chip that takes revision A takes revision A1, and one that takes
revision B takes revision B1. Release 1.0 should not be used for new
designs: it decrypts a word with another allocation's keystream in the
case above, which can be another ONU's. The releases have the same ports,
registers and ``ID`` and send the same beats wherever release 1.0 decrypts
correctly, so software cannot tell them apart. A test tells them apart by
the bench runs ``starts`` and ``review``, which release 1.0 fails.

Each port arc's change from release 1.0, read from the Liberty models of
the development levels of the final patch (``make views`` on the databases
that ``signoff run`` passed, against the views of the release 1.0 run;
``scripts/views/compare_liberty.py``, full table in the run records,
``runs/cut_release_arcs.txt``). The figure is the largest change over the
group's ports, arcs and tables, in ps; positive is later or larger. Every
arc of release 1.0 is in the new models, and no other. The release 1.1 run,
whose databases have the development levels' MD5s, wrote the models again
and read them back (``check_views``, all passed); they were not compared
with the development models.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - ports
     - A1 slow
     - A1 fast
     - B1 slow
     - B1 fast
     - largest, on
   * - ``phy_data``
     - -83.0
     - +25.7
     - -41.5
     - +15.5
     - setup and hold of ``phy_data[29]`` on A1 (the hold constraint grows
       by as much as the setup constraint shrinks)
   * - ``scan_en``
     - +321.4
     - +117.9
     - +29.3
     - +6.3
     - hold: a new scan flop's enable; ``scan_en`` is static in
       functional use
   * - ``rst_n``
     - +27.5
     - +14.0
     - +45.8
     - +23.8
     - recovery
   * - ``grant_sfc``
     - -7.4
     - +2.6
     - -42.3
     - +13.2
     - hold of ``grant_sfc[22]``
   * - ``scan_out``
     - +4.3
     - +4.6
     - +28.2
     - +9.3
     - clock to output
   * - ``m_axis_*``, ``clk`` tree
     - +3.0
     - +3.5
     - +3.0
     - +3.5
     - clock to output and the clock tree path
   * - ``scan_in``
     - +2.1
     - +2.1
     - +3.9
     - +2.1
     - hold
   * - ``apb_*``, ``pclk`` tree, ``presetn``
     - -1.6
     - +0.6
     - -1.5
     - +0.7
     - hold of ``apb_pwdata[11]``
   * - ``phy_time``, ``phy_sfc``, ``phy_valid``, ``phy_burst_start``,
       ``grant_*`` but ``grant_sfc``
     - -0.9
     - -0.3
     - -0.8
     - -0.3
     - setup and hold of ``phy_time[9]``

Every port budget of Interface, Port budgets still holds with these arcs:
sign-off times the same budgets on both new levels and passes.

Views
-----

``make views`` writes the views of a routed database into
``build/views/LEVEL/``. The database is named by ``VIEWS_RESULTS`` (default
the signed-off revision A, ``build/flow/results/ihp-sg13g2/ubd/eco_fix``)
and the level by ``VIEWS_LEVEL`` (default ``ubd``), so that revision B uses
the same target. The SPEF files are copied from the sign-off folder named by
``VIEWS_SIGNOFF`` (default ``build/signoff/ubd``), and are extracted from the
database when ``VIEWS_SIGNOFF`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``ubd_top.gds``
     - layout, the flow's ``6_final.gds``
   * - ``ubd_top.lef``
     - abstract: pins, obstructions on Metal1 to TopMetal1, the L outline on
       the OVERLAP layer, supply pins on TopMetal1
   * - ``ubd_top_slow_1p08V_125C.lib``, ``ubd_top_fast_1p32V_m40C.lib``
     - timing models, each written in a session with only its corner's
       libraries and SPEF loaded
   * - ``ubd_top.v``
     - netlist without fill, tap and antenna cells
   * - ``ubd_top_CORNER.spef``
     - parasitics at the slow, typical and fast corners, scaled by 1.12, 1
       and 0.88 as in sign-off
   * - ``ubd_func.sdc``, ``ubd_shift.sdc``
     - the block's constraints for the two modes, as sign-off reads them
   * - ``model.sdc``
     - the database's SDC without ``set_driving_cell`` and derates, from
       which the models are written

``scripts/check_views.py FOLDER`` reads the views back. It loads the LEF and
the slow model (another corner's with ``--corner``) as a macro in a new
session and compares a setup arc
(``phy_data[0]``), a hold arc and the clock-to-output delay of
``m_axis_tdata[0]`` with the block's own timing at the same corner and SPEF,
within 10 ps. It also checks the LEF pins against the ports, the supply pins,
the notch, the GDS outline and top cell, the absence of TopMetal2, and the
netlist against the database. ``make check-views`` builds the views and runs
it, and ``tests/check_views_rejects.sh`` shows it rejecting a LEF with a pin
removed and a model with a 5% longer clock-to-output arc.

On the views of ``r6`` the models matched the block within 0.2 ps on all
four figures at the slow corner and within 0.4 ps at the fast corner. The
slow model gives a setup arc of -0.2945 ns, a hold arc of 0.5913 ns, and
3.4323 ns late and 3.3784 ns early from the clock to ``m_axis_tdata[0]``.
The fast model gives -0.3800, 0.4865, 1.5254 and 1.5084 ns. The models are
nominal, because ``write_timing_model`` leaves the SDC's 5% derates out. The
block's derated timing differs from them as follows
(``scripts/check_views.py``, views of ``r6``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup arc, ``phy_data[0]``
     - +0.20 ns
     - +0.08 ns
   * - hold arc, ``phy_data[0]``
     - +0.19 ns
     - +0.08 ns
   * - clock to ``m_axis_tdata[0]``, late
     - +0.17 ns
     - +0.08 ns
   * - clock to ``m_axis_tdata[0]``, early
     - -0.17 ns
     - -0.08 ns

The chip must therefore apply its derates to the block's instance as to a
cell, and keep that margin on the setup and hold arcs, which a derate on
delays does not reach. For the chip's sign-off the block is timed flat from
its netlist and SPEF, as in the block's own sign-off.

The Liberty models list ``VDD`` and ``VSS`` as input pins without arcs. They
need no connection in a netlist.

Known weaknesses
----------------

- Sign-off on ``r6`` ran the kit's main DRC rules on the block and found no
  marker. The kit's extra rules, which sign-off leaves out for a block of
  over 10,000 cells, and its density rules were not run on it, so the chip's
  DRC must cover them inside the block.
- The timing models carry no derate (see `Views`_).
- The scan outputs are unknown in functional mode after reset, because the
  last flop of each chain has no reset. The chip must not use them outside
  test.
- Two lost fragments of one port in a row can join two SDUs without a flag.
  Allocations of over 16,383 words would alias block numbers, which a grant
  never reaches within one frame.
- Release 1.0 (revisions A and B): a frame cut after silent slots,
  followed by a new burst that opens with an encrypted frame, can take up
  to 29 cycles from ``phy_data`` to ``m_axis_tdata`` instead of at most 22,
  and a keystream block held at the FIFO head can serve the eighth
  allocation after it, which has the same 3-bit tag: the next frame then
  takes 23 cycles, or that allocation's first payload word is decrypted
  with the other allocation's keystream. Release 1.1 (revisions A1 and B1)
  fixes both (see `Revisions`_).
- Release 1.1 (revisions A1 and B1): a reset of one side of the register
  handshake alone can repeat a register transfer, leave the APB bus waiting
  until ``rst_n``, or answer a waiting read without ``apb_pslverr``; a
  window that becomes free out of turn is not filled until the other one is;
  a silent slot inside a frame shifts the frames after it, and in an
  encrypted frame stalls the datapath; a ``KEY_WRITE`` between two frames
  that share a keystream block leaves the second frame's first block on the
  old key. The RTL of release 2.0 (revisions A2 and B2) fixes all four.
- Revision B: a silent ONU's grant that opens at most ``late_tolerance``
  words before another burst's takes that burst unless the grant source
  leaves the gap, and lateness is taken once per burst (Design review,
  revision B).
- The SDU timeout limit is sampled a cycle before the check that uses it,
  so a new ``SDU_TIMEOUT`` reaches the check one cycle late. No bench case
  writes it during traffic.
