Revision A2 at placement and clock tree
=======================================

Revision A2 (the RTL of commit ``1662daf``: release 1.1's fix and 89 clock
gates) was placed on release 1.1's floorplan and pins, and its clock tree was
built in several ways from the same placement. Cells and area are summed from
the databases with the Liberty cell outlines; power is
``scripts/breakdown`` in placement mode with the workload's activity of the
same netlist (sign-off's activity run on the clock-tree database) and
placement parasitics, so it leaves routed wire out and reads lower than a
routed figure.

Clock buffers
-------------

Left to itself the tree builder took ``sg13g2_buf_16`` for every tree cell.
On revision A's placement of release 1.1, rebuilt with a list of
``sg13g2_buf_2`` to ``sg13g2_buf_8`` (runs ``x1``, ``x2``), the tree's power
by placement estimates with idle data fell from 53.5 to 22.5 mW and its area
from 110,029 to 38,921 um2. On A2 the 89 gates add a tree each, and with a
``sg13g2_buf_16`` root their last level took that cell too (run ``a2``);
a ``sg13g2_buf_8`` root (run ``c1``) removed it.

::

    c1, trees by root, cells and um2:
    gate sg13g2_buf_8 2689 63426      port:clk sg13g2_buf_8  334 7878
    gate sg13g2_inv_1  340  1851      port:clk sg13g2_buf_2  377 3420
    gate sg13g2_buf_2  188  1706

The gated trees are built one by one and hold 3,255 of the 4,086 tree cells;
their nets of 16 to 288 sinks are built as H-trees without sink clusters.

==========================  ==========  ==========  ==========
cells at the clock tree     1.1 (A)     a2          c1
==========================  ==========  ==========  ==========
clock tree cells, um2       110,029     98,511      79,952
hold buffers                796         1,728       1,793
timing-repair buffers       22,388      23,308      23,318
tie cells                   7,791       1,630       1,630
standard-cell area, um2     1,461,047   1,365,354   1,348,301
==========================  ==========  ==========  ==========

Run ``c1`` at its clock tree draws 34.4 mW by the breakdown in placement
mode: clock network 11.6 mW, register clock pins 10.3 mW, timing-repair
buffers 5.4 mW. The register clock pins spread from 3.06 to 3.96 ns at the
slow corner (placement estimate), against release 1.1's insertion delay of
2.51 ns and skew of 0.641 ns.

Ideas that failed
-----------------

- Buffers of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only (run ``c3``): the
  tree's repair stood at -0.93 ns on the engines' S-box registers and was
  stopped.
- 200 um between tree buffers (run ``c2``): -0.64 ns on the same registers,
  stopped.
- Leaves whose registers span more than 120 um split by place behind new
  buffers after the tree is built (run ``c4``, from ``c1``'s placement): 583
  nets split, tree area 79,952 to 102,263 um2, hold buffers 1,793 to 1,847,
  and the register clock pins spread from 3.06 to 4.14 ns instead of 3.96 ns.
  Not kept.
- The timing-driven placer's buffering dropped (run ``p1``): the placement
  held 1,085,303 um2, but the engines' round paths stood 9.2 ns over the
  period, and the tree's repair had 5,806 failing endpoints at -3.3 ns when
  it was stopped.

Run ``c1`` was routed and signed off as it stands (Revision A2, first
route).

Runs ``a2`` and ``c1`` used the flow of commit ``1662daf``, ``c1`` with the
``sg13g2_buf_8`` root that the flow now has.

Macro rows, scan order and repeater spacing (runs ``g1``, ``r1``, ``r1b``, ``r1c``)
-----------------------------------------------------------------------------------

The routed ``c1`` showed where its clock slew came from: a leaf of a
delay-line entry's tree drove flops on both sides of the key store row, and
since no signal layer crosses a macro row, its net ran round the row's east
end, 0.69 pF of wire by sign-off's slow-corner extraction for four flops. Of
its 2,966 hold buffers, 1,788 ended on a scan data pin (SCD), where the chain
passed between registers of different gated trees.

- ``g1`` (from ``c1``'s placement): each clock gate split by place into
  copies of at most six registers (89 gates into 1,136), so that a copy
  stands where a leaf buffer would. The tree builder still built a tree of
  three buffers under each copy, and balanced the gate tree against the
  register tree with 208 delay buffers: tree cells 79,952 to 102,844 um2,
  the copies 32,000 um2 more, register clock pins spread 3.01 to 3.86 ns
  against 3.06 to 3.96 ns. With a box of at most 40 um a group, the 89 gates
  became 4,703 copies, since a gate's registers stand beside their data
  logic and seldom near each other. Not kept.
- ``r1`` (a new placement by the flow with tie cells shared in 80 um bins:
  1,208 tie cells against 1,630): after the tree, clock loads behind a
  macro row get a buffer of their own (the ECO's ``ubd_split_clock_walls``,
  83 nets), and each scan chain is stitched again leaf by leaf
  (``flow/scan_leaves.tcl``): the same registers, scan inputs and outputs,
  and the passes of a chain from one clock leaf to another fell from 871 to
  1,079 a chain to 248 to 597 when the script was tried on ``c1``'s tree. Hold
  buffers at the tree's step 1,793 to 999, and the wall buffers put the
  latest register clock pins 0.17 ns later.
- ``r1b`` (from ``r1``'s placement): ``r1`` with 200 um between tree
  buffers. Tree cells 67,644 um2, register clock pins 2.41 to 3.48 ns at the
  slow corner, setup after the tree's repair -0.101 ns (``r1`` -0.106 ns).
- ``r1c``: ``r1b`` with ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only. The
  tree's repair still stood at -0.81 ns after 1,130 iterations, and it was
  stopped.

==========================  ==========  ==========  ==========  ==========
at the clock tree's step    c1          r1          r1b         r1c
==========================  ==========  ==========  ==========  ==========
clock tree cells, um2       79,952      82,062      67,644      stopped
hold buffers                1,793       999         867
timing-repair buffers       23,318      23,314      23,285
tie cells                   1,630       1,208       1,208
standard-cell area, um2     1,348,301   1,335,192   1,317,390
register clock pins, ns     3.06-3.96   3.06-4.13   2.41-3.48
setup after repair, ns      -0.181      -0.106      -0.101
==========================  ==========  ==========  ==========  ==========

The spread of register clock pins is the placement estimate at the slow
corner (``c1`` measured again with the same script). The flow keeps
``r1b``'s settings.
