Verdict-loop reserve for revision B, run r6
===========================================

``scripts/revb_reserve.tcl`` on the flow's routed database of run ``r6``
(before any ECO) with sign-off's slow-corner parasitics and the ``func``
constraints; the script's worst setup and hold slacks (-0.341 and
-0.130 ns) equal sign-off's on that database. It finds the loop from the
netlist: the registers that ``u_tracker.head_slot`` reaches in one cycle,
and the registers that feed the open flag.

::

    u_tracker.head_slot[*]$_DFFE_PN0P_              2       2        1.894
    u_tracker.track_onu[*]$_DFFE_PN0P_              0       7        0.973
    u_tracker.track_open$_DFF_PN0_                  0       1        1.371
    u_tracker.track_size[*]$_DFFE_PN0P_             0      16        0.812
    worst setup slack through the loop (loop inputs to loop results): 0.812 ns (short of 1.2 ns)

================================  ==========  ==========  ==============
endpoint                          r4 (ns)     r6 (ns)     r6 eco_fix (ns)
================================  ==========  ==========  ==============
open flag ``track_open``          1.373       1.371       1.373
head pointer ``head_slot``        1.923       1.894       1.768
allocation field ``track_size``   0.854       0.812       0.853
allocation field ``track_onu``    0.829       0.973       0.953
================================  ==========  ==========  ==============

The column "r6 eco_fix" is the signed-off database (the clean run of commit
``a36da9d`` after its ECO round and load fix), with sign-off's slow-corner
parasitics of it; the script read +0.202 ns setup and +0.093 ns hold there.
The leaves and free sites below are of the flow's database; on the
signed-off one the script found the same 234 leaves, none over six sinks.

The compare and the open flag keep the plan's 1.2 ns; the allocation fields
that an opening loads do not. Their paths run from the head pointer through
the queue select (an inverter and three placement buffers, about 1.2 ns on
``r4``) and then through the open flag's fan-out of three buffers to the load
enables. Revision B's compare costs about 0.36 ns more (Design review), so the
estimate leaves about 0.45 ns on these endpoints at revision B. The reserve
was not raised: a placement group for ``u_tracker`` changes the global
placement and needs a new flow run, and the RTL is frozen.

Clock leaves that drive ``u_tracker`` or ``u_regs`` flops: 234, none over six
sinks (177 at six, 10 at five, 45 at four, 2 at three), so revision B's five
new flops have 102 free places on existing leaves.

Free sites (fillers counted free) in boxes round the units' flops:

================================  ===========  =========
box                               free um2     free
================================  ===========  =========
``u_tracker`` centroid 100 um     3,849        38.5%
``u_tracker`` centroid 200 um     13,952       34.9%
``u_regs`` bounding box + 100 um  927,396      46.7%
================================  ===========  =========
