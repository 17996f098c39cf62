Clock tree of clk: what sets insertion delay and skew
=====================================================

Measured by ``scripts/clock_tree_report.tcl`` on run ``r4`` after its second
ECO round (variant ``eco2b``) with sign-off's slow-corner parasitics and the
``func`` constraints. Its worst setup slack (+0.1015 ns) and port skew agree
with the sign-off run on that database.

::

    clock clk: 8309 registers, 19 macro clock pins, 2623 tree cells, 2259 nets
    insertion delay (mean) 2.504 ns, skew 0.673 ns, earliest 2.268 ns, latest 2.941 ns
    port skew 0.434 ns on u_egress.out_data[0][128]$_DFFE_PP_/CLK at 2.938 ns (681 port registers)

Insertion delay
---------------

The clock pin stands at the foot of the die (1481, 0). An unbuffered port
net of 979 um runs to the register tree's root at (1368, 871), and the first
branch is reached 0.380 ns after the pin. Most registers sit 20 buffers below
the port, every one a ``sg13g2_buf_16`` of about 0.115 ns, with repeaters
about 190 um apart. Of the mean insertion delay, repeaters take 0.877 ns
(35%), branch buffers 0.853 ns (34%), root and trunk 0.352 ns (14%), the
delay buffers that balance the gated branches 0.197 ns (8%), leaves 0.127 ns
and clock gates 0.087 ns.

Skew
----

The late end is the egress band between the two FIFO rows. The latest
register, ``u_egress.closed[30]`` at (419, 1601), hangs on a leaf at
(396, 1593) whose driver was placed at (439, 1034), south of the key store
and lower FIFO rows. No signal layer crosses a macro row, so the last two
tree nets are 1,562 um and 1,377 um long for a hop of about 560 um and take
0.61 ns together. The tree builder clusters sinks by distance and does not
see the macro rows. The ECO's split of register loads behind a macro row
(``ubd_split_clock_walls``) covers nets that drive registers only, not these
tree nets.

The early end is the ``u_ks_sched`` gate branch (1,152 registers), fed at
(557, 667) over a 1,202 um net from the gate tree of ``flow/cts_pre.tcl``,
0.15 ns earlier than the register tree's mean.

===========================  =====  ==========  ===========  ===========
branch                       pins   min (ns)    mean (ns)    max (ns)
===========================  =====  ==========  ===========  ===========
register tree                6083   2.323       2.522        2.941
wall split                   50     2.537       2.698        2.752
``u_ks_sched`` clock gate    1152   2.268       2.374        2.406
keystream engines 0, 1, 2    864    2.313       2.434-2.603  2.633
``u_regs`` counter groups    160    2.452       2.460-2.594  2.599
SRAM clock pins              19     2.227       2.322        2.497
===========================  =====  ==========  ===========  ===========

What would shorten it
---------------------

- Tree nets into the egress band: a branch buffer for the band placed inside
  it, fed round the east end of the FIFO rows, would remove the two detours
  (about 0.3 ns of the late tail and of the port skew).
- Leaf clustering: six sinks a leaf are needed only near ``ubd_tracker`` and
  ``ubd_regs`` (Design review, finding 11). Eight elsewhere would remove
  about one level (0.12 ns).
- Repeater spacing: clock slew at the typical corner is 76.5 ps of 150, so a
  larger ``CTS_BUF_DISTANCE`` than 100 um would drop repeater stages.

None of these was tried: each changes the tree, so it needs a full flow run,
and the block's tree freezes with revision A's database. Port skew (0.434 of
0.5 ns) and clock slew pass at sign-off on that run, and the figures of the
final run are in the README.
