Revision A2, a fence for the delay line and tree buffers in the row gaps (runs s14 to s17)
==========================================================================================

Runs ``s14`` to ``s17`` tried the two changes that ``runs/a2_third_route.rst``
left for the next run, on the RTL of commit ``8d454bd``. Neither went into
the flow.

Run s14: the flow as it stands
------------------------------

``s14`` is the flow of commit ``8d454bd`` from synthesis to the global
route (``make cts VARIANT=s14``, then ``do-5_1_grt``, 8 and 4 threads). The
global route left no overflow after 26 extra iterations (4 min 19 s). By
the global route's estimates, with the SDC of the stage:

=============================================  ==========
figure (global route, slow corner)             s14
=============================================  ==========
setup, worst / total                           -1.964 ns / -32.17 ns
hold, worst                                    -0.761 ns
clock arrival at registers, min / mean / max   2.539 / 3.299 / 5.803 ns
port registers more than 0.5 ns off the mean   61 of 433 (worst 0.781 ns)
worst slew                                     6.41 ns, ``u_delay_line.g_line[12].u_clock_gate.u_cell/GATE``
=============================================  ==========

After the tree step 112 tree nets still had a driver and a load on either
side of a macro row, where both uprights cross a macro. 90 of them belong to
the gated branches of the delay line (``u_delay_line.g_line[*]``), whose
registers the placer spread over three sides of the key store and lower
FIFO rows (10% to 90% of them between x 614 and 1580 um and y 858 and
1459 um). The rest are trunk and leaf nets of the ungated tree, among them
``clknet_2_1_0_clk`` to ``clknet_2_1_1_clk`` across the key store row, the
net that run ``r4`` routed round the row.

Run s15: a fence for the delay line
-----------------------------------

The plan puts the payload delay line in the channel between the FIFO rows'
east end and the notch. ``s15`` held the delay line's 2,470 cells (88,176
um2) in an inclusive region there, x 1461 to 1927 um and y 1166 to 1629 um
(215,764 um2). Global placement stopped at once:

::

    [INFO GPL-0015] Region area:                215763.538 um^2
    [INFO GPL-0017] Fixed instances area:       979801.402 um^2
    [INFO GPL-0019] Utilization:                   -10.525 %
    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The placer counts 979,801 um2 of fixed cells against the region whatever
its place: the same figure came with the region moved to the south strip,
and it also took the region's bounding box as its area. An exclusive region
gave the same. A fence that the placer can hold needs a region larger than
that figure, which would hold nothing together, so the delay line stays
unfenced.

Runs s16 and s17: tree buffers in the row gaps
----------------------------------------------

A tree net whose load stands behind a macro row got a buffer of its
driver's cell in the row's opening nearest the two (a 40 um gap or the
row's end), at the row's middle, so that neither new net has a macro
between its pins; a load behind two rows got a second buffer in the next
pass. The step ran after the split of spread leaves, on ``s14``'s
placement.

=============================================  ============  ============
figure                                         s16           s17
=============================================  ============  ============
nets treated                                   every tree    ungated tree
buffers added                                  136           24
of them in the key store row's gap             65            10
extra global-route iterations, when stopped    256           70
time in the global route, when stopped         about 45 min  about 17 min
=============================================  ============  ============

Both global routes were stopped because they did not remove their overflow;
``s14`` had needed 26 iterations in all. The gaps are full before the tree
is built: the signal nets that cross the rows already use them, and every
buffer with its pins inside a gap takes tracks and pin access there. The
tree's crossings stay with the router.

Not tried, and open
-------------------

- A fence larger than the placer's count of fixed area, or a fence by
  hand (the delay line's cells moved into the channel after global
  placement and legalized there).
- Wider gaps in the FIFO and key store rows, which the outline of release
  1.1 and the plan's macro sites leave no room for without moving a row.
