Power and area breakdown of revision A1
========================================

Revision A1 of release 1.1 draws 91.086 mW at the typical corner on the
bench workload, and its standard cells cover 1,469,152 um2 (sign-off's
``power_mw`` and ``cell_area_um2`` of level ``ubd_reva1``). This record
splits both by class of cell, by unit and by register group, as the start of
a power and area recovery.

Method
------

``scripts/breakdown/power.tcl`` repeats sign-off's power run in OpenROAD:
the typical-corner standard-cell Liberty and sign-off's macro power models,
the routed database, sign-off's typical-corner SPEF, its port loads and
drivers and its per-pin activity of the bench workload on the final netlist.
It prints ``report_power`` and writes each instance's power, Liberty area and
outline area, and each pin's net and activity. A register's clock-pin power
comes from a second pass in which every other pin of every clocked cell has
its toggle rate set to zero, its duty kept so that the Liberty's ``when``
conditions weigh the tables as before. What a register then still draws is
the internal power of its clock pin. The rest of its power is its data share,
with its leakage.

``scripts/breakdown/breakdown.py`` classifies every instance and fails on
any it cannot place. Its classes are the clock network (tree buffers
``clkbuf*``, ``clkload*``, ``delaybuf*``, the clock gates and any buffer or
inverter on a clock net), registers, combinational logic, synthesis buffers
(buffers and inverters with synthesis names such as ``_123_`` and the ECO
patch's ``kstrim_cell_m*``), timing-repair buffers (``place*``,
``rebuffer*``, ``split*``, ``wire*``, ``fanout*``, ``max_cap*`` and the
ECO's ``kstrim_cell_fanout*``), port buffers (``input*``, ``output*``),
hold buffers (``hold*``, ``sg13g2_dlygate*``), macro pin buffers
(``*.pin_buffer_*``), tie cells, antenna diodes, SRAM macros, and fillers.
Clock nets are found from every register, macro and clock-gate clock pin back
through buffers, inverters and clock gates.

Units follow these rules:

- A named cell belongs to its top-level instance (``u_ks_sched``, ...), and a
  flat register to the unit of its output net's name (the 38 registers that
  the ECO synthesis added).
- Any other flat cell belongs to the unit that owns most of the registers,
  macros and named cells reached by its fanout cone through flat cells. A tie
  goes to the unit that owns most of its fanin cone, and a cell that reaches
  none goes to ``top``.
- A clock tree cell belongs to the unit of most of the register and macro
  clock pins on the net it drives (or, for a ``clkload`` cell, the net it
  loads), else to the clock trunk. A clock gate belongs to its own unit.
- An antenna diode belongs to the unit of its net's driver.

The memory wrappers (``u_fifo_0_lo``, ``u_key_store_hi``, ...) are kept as
units of their own.

The breakdown was made by::

    scripts/breakdown/run.sh /var/cache/rel11-build/signoff/ubd_reva1 build/breakdown/a1

which ran OpenROAD with 4 threads (3 min) and the classifier (1 min), and
ended ``BREAKDOWN PASS: 91.086 mW, 1,469,289 um2``.

Checks
------

=============================================  ==============  ==============  ========
figure                                          breakdown       reference       gap
=============================================  ==============  ==============  ========
power, sum of instances, against ``power_mw``   91.086 mW       91.086 mW       0.000%
power, against this run's ``report_power``      91.086 mW       91.083 mW       +0.004%
standard cells against ``placed_cells``         104,056         104,056         0
Liberty area against ``cell_area_um2``          1,469,289 um2   1,469,152 um2   +0.009%
instances classified                            533,355         533,355         0
pins annotated with activity                    324,427         324,427         0
=============================================  ==============  ==============  ========

The limit is 0.1% on each figure, and an exact count. Sign-off's area is
that of the cell outlines, which the breakdown also sums to exactly
1,469,152 um2. The Liberty area of ``sg13g2_a22oi_1`` (10.8486 um2) is
below its outline (10.8864 um2), and that cell alone makes 110 um2 of the
137 um2 gap. ``report_power``'s own total is 0.004% below the sum of its
instances.

``report_power``
----------------

::

    Group                    Internal    Switching      Leakage        Total
                                Power        Power        Power        Power (Watts)
    ------------------------------------------------------------------------
    Sequential           3.256572e-02 7.338656e-04 5.824989e-06 3.330541e-02  36.6%
    Combinational        3.628658e-02 2.136449e-02 1.512438e-05 5.766620e-02  63.3%
    Clock                -2.124138e-10 0.000000e+00 7.041606e-10 4.917468e-10   0.0%
    Macro                1.081573e-04 6.179431e-07 2.996740e-06 1.117720e-04   0.1%
    Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
    ------------------------------------------------------------------------
    Total                6.896011e-02 2.209884e-02 2.394751e-05 9.108290e-02 100.0%
                                75.7%        24.3%         0.0%

Sign-off's constraints for power set port loads and drivers but define no
clock, so ``report_power`` files the clock tree under Combinational and its
Clock group is empty.

Power by class
--------------

=====================  ========  =========  =======  ======  =====
class (mW)             internal  switching  leakage   total      %
=====================  ========  =========  =======  ======  =====
clock network            33.186     14.447    0.003  47.637   52.3
registers, clock pin     30.331      0.000    0.000  30.331   33.3
registers, data           2.234      0.734    0.006   2.974    3.3
combinational logic       1.327      2.196    0.006   3.529    3.9
synthesis buffers         0.084      0.533    0.000   0.617    0.7
timing-repair buffers     1.600      3.848    0.004   5.452    6.0
port buffers              0.026      0.315    0.000   0.341    0.4
hold buffers              0.060      0.021    0.000   0.082    0.1
macro pin buffers         0.006      0.005    0.000   0.011    0.0
tie cells                 0.000      0.000    0.000   0.000    0.0
antenna diodes            0.000      0.000    0.000   0.000    0.0
SRAM macros               0.108      0.001    0.003   0.112    0.1
total                    68.963     22.100    0.024  91.086  100.0
=====================  ========  =========  =======  ======  =====

A register's leakage is counted in its data row. Leakage is 0.024 mW in all.
The clock network's 47.637 mW equals sign-off's ``clock_power_mw``.

Power by unit
-------------

===============  =====  =======  ====  =====  =====  ======  ====  =====  =====  =====
unit (mW)        clock  clk pin  data  logic  synth  repair  port  other  total      %
===============  =====  =======  ====  =====  =====  ======  ====  =====  =====  =====
u_ks_sched        7.23     6.60  1.08   2.55   0.46    3.88  0.00   0.05  21.86   24.0
clock trunk      19.73     0.00  0.00   0.00   0.00    0.00  0.00   0.00  19.73   21.7
u_egress          5.07     6.18  0.30   0.20   0.06    0.34  0.16   0.01  12.32   13.5
u_delay_line      5.15     5.60  0.64   0.17   0.00    0.30  0.00   0.01  11.87   13.0
u_tracker         1.73     2.03  0.24   0.02   0.00    0.02  0.00   0.00   4.04    4.4
u_frag            1.88     1.87  0.08   0.03   0.00    0.04  0.00   0.00   3.90    4.3
u_xgem_parse      0.96     1.70  0.18   0.36   0.07    0.24  0.00   0.00   3.52    3.9
u_grant_in        1.57     1.91  0.01   0.00   0.00    0.00  0.00   0.00   3.50    3.8
u_regs            0.80     1.05  0.00   0.00   0.00    0.01  0.00   0.00   1.87    2.0
u_phy_in          0.55     0.53  0.28   0.00   0.00    0.27  0.17   0.00   1.81    2.0
u_xor             0.31     0.23  0.13   0.19   0.01    0.33  0.00   0.01   1.21    1.3
u_cdc             0.61     0.54  0.01   0.00   0.00    0.01  0.00   0.00   1.17    1.3
memory wrappers   1.96     1.96  0.02   0.00   0.00    0.02  0.00   0.13   4.08    4.5
u_apb, resets     0.09     0.12  0.00   0.00   0.00    0.00  0.00   0.00   0.22    0.2
total            47.64    30.33  2.97   3.53   0.62    5.45  0.34   0.20  91.09  100.0
===============  =====  =======  ====  =====  =====  ======  ====  =====  =====  =====

"Other" holds hold buffers, macro pin buffers and the macros. The eleven
memory wrappers and ``u_apb`` with the two reset synchronizers are summed
here; the tool's own output lists each.

Cells and area
--------------

=====================  =======  =========  =====
kind                    cells    area um2      %
=====================  =======  =========  =====
logic                   53,194    495,812   33.7
synthesis buffers        6,857     38,456    2.6
timing-repair buffers   22,462    200,689   13.7
port buffers               375      2,740    0.2
hold buffers             1,022     16,689    1.1
macro pin buffers        1,124     12,733    0.9
clock tree               2,660    110,488    7.5
registers                8,408    534,250   36.4
tie cells                7,791     56,544    3.8
antenna diodes             163        887    0.1
total                  104,056  1,469,289  100.0
=====================  =======  =========  =====

===============  =======  ======  =======  ======  =======  ========  ======  =========
unit (um2)         logic   synth   repair    hold    clock  register     tie      total
===============  =======  ======  =======  ======  =======  ========  ======  =========
u_ks_sched       333,340  26,151  160,781   5,813   31,770   209,001  22,150    789,308
u_egress          40,458   3,729   10,872     719    9,974    74,681   2,555    143,752
u_delay_line      25,775     504    5,465     702   10,188    78,808   8,782    130,232
u_frag            15,880   2,090    2,783     719    3,756    24,449       0     49,693
u_tracker         12,370   1,136    2,551     163    3,433    28,831       0     48,495
u_xgem_parse      18,278   1,709    2,128     114    1,912    22,834       0     47,014
u_regs            12,197   1,159    4,937   1,127    3,498    23,179       0     46,185
u_grant_in        11,387   1,129    1,511   1,862    3,124    23,623       0     43,556
clock trunk            0       0        0       0   35,658         0       0     35,658
u_xor             21,394     218    4,413   1,404      588     3,466     327     31,863
u_cdc              2,112     223    1,158     196    1,419     8,292     254     13,911
u_phy_in           1,419     142      802      65    1,072     7,938       0     11,995
memory wrappers      403       5    3,072   3,788    3,636    25,719  22,121     71,549
u_apb, resets        800     261      216      16      459     3,429     356      5,915
total            495,812  38,456  200,689  16,689  110,488   534,250  56,544  1,469,289
===============  =======  ======  =======  ======  =======  ========  ======  =========

The unit rows' totals also hold port buffers, macro pin buffers (all 12,733
um2 in the memory wrappers) and antenna diodes (163 um2 of these on port nets,
in no unit).

Register groups
---------------

Groups are register names with their indices stripped (the three AES engines
fall into one group). Enable duty is read where an ``sg13g2_mux2`` in front
of D takes the register's own Q: it is the mean share of cycles in which the
mux loads new data, over the bits where such a mux was found. Synthesis maps
most enable muxes into AOI and OAI cells, where the duty cannot be read.
"Q changes" is Q's toggles for each clock cycle that the register sees, the
least share of cycles that an enable could be asserted.

======================================  ====  ==========  =======  =====  ===========  =========
group, 20 of most power (mW)            bits  enable      clk pin   data  enable duty  Q changes
======================================  ====  ==========  =======  =====  ===========  =========
u_delay_line.line                       1024  yes           4.638  0.087  0.025 (948)      0.007
u_egress.drop_bits                       512  yes           2.758  0.000  \-               0.000
u_ks_sched.queue_key                     512  yes           2.178  0.017  \-               0.002
u_delay_line.stage_body                  186  no            0.825  0.510  \-               0.280
u_egress.out_data                        192  yes           1.006  0.111  \-               0.060
u_ks_sched.queue_sfc                     204  yes           1.033  0.001  \-               0.000
u_tracker.queue                          228  yes           1.030  0.002  \-               0.001
u_ks_sched...u_sbox.out (state, gated)   384  no            0.259  0.496  \-               0.503
u_regs.key_wr_data                       128  yes           0.642  0.001  \-               0.000
u_ks_sched.finished_body_q               144  yes           0.606  0.035  \-               0.021
u_ks_sched...round_key (gated)           384  no            0.260  0.343  \-               0.500
u_grant_in.window_sfc                    102  yes           0.524  0.001  0.019 (21)       0.000
u_xgem_parse.frame_req_c3                102  101 of 102    0.496  0.002  \-               0.002
u_egress.closed                           76  38 of 76      0.409  0.007  0.000 (1)        0.000
u_xgem_parse.entry_c3                     63  no            0.279  0.135  \-               0.279
u_egress.beat_data                        64  no            0.294  0.083  \-               0.141
u_frag.req_c5                             68  no            0.327  0.037  \-               0.039
u_xgem_parse.frag_req_c3                  68  no            0.327  0.029  \-               0.039
u_egress.fifo_wr_data                     64  no            0.345  0.008  \-               0.000
u_frag.req_c4                             68  no            0.327  0.025  \-               0.039
======================================  ====  ==========  =======  =====  ===========  =========

The two engine groups are ``u_ks_sched.g_engine.u_engine.g_state_sbox.u_sbox.out``
and ``u_ks_sched.g_engine.u_engine.round_key``, behind the engines' clock
gates. Every other group in the table has no clock gate. The enable column
gives the number of enable flops where only some bits of a group are.

=========================================  =========  ===========  =================
clock gate                                 registers  clk pin mW   share of edges
=========================================  =========  ===========  =================
none                                           6,232       29.522  1
``u_ks_sched.g_engine[0..2]`` (3 gates)          864        0.584  0.165 to 0.166
``u_ks_sched.u_ks_clock_gate``                 1,152        0.221  0.045
``u_regs.gen_group[0..4]`` (5 gates)             160        0.004  0 to 0.025
=========================================  =========  ===========  =================

Where the power and the area are
--------------------------------

The clock takes 78 mW of the 91 mW: 47.6 mW in the tree and 30.3 mW in the
clock pins of the registers. Logic, buffers, register data and macros
together draw only 13.1 mW, because the workload keeps most data still. Every
tree buffer is an ``sg13g2_buf_16``. The 1,458 leaf buffers draw 25.8 mW,
20.1 mW of it internal, and the 799 trunk and branch buffers 19.5 mW. The 6,232
ungated registers take 29.5 mW of the 30.3 mW on clock pins. The largest
groups among them load new data rarely. The delay line's 1,024 entry bits
(4.6 mW on clock pins) load in 2.5% of cycles, and ``u_egress.drop_bits``,
``u_ks_sched.queue_key``, ``queue_sfc``, ``u_tracker.queue`` and
``u_regs.key_wr_data`` (1,584 bits, 7.6 mW) change in at most 0.2% of
cycles. The tree and the clock pins are therefore where a recovery can gain
most, by smaller tree cells and by clock gates on these groups, which also
remove tree buffers behind them. Timing-repair buffers are the largest
remaining item at 5.5 mW.

Registers (36.4%) and logic (33.7%) take most of the area, and
``u_ks_sched`` with its three AES engines holds 54% of it. Timing-repair
buffers cover 200,689 um2 (13.7%), and 17,753 of the 22,462 sit in
``u_ks_sched``. The 7,791 tie cells (56,544 um2, 3.8%) are one ``tiehi`` on
the reset pin of every register without a reset and the ``tielo`` and
``tiehi`` cells on the unused macro pins. The clock tree covers 110,488 um2
(7.5%). The synthesis buffers that remain are all inverters, because the
flow removed the synthesized buffers before repair.

Placement mode
--------------

With ``--placed ODB ACTIVITY`` the driver reads a placed database and uses
``estimate_parasitics -placement`` with the platform's layer RC in place of a
SPEF. It checks its totals only against its own ``report_power``, the
database's cell outlines and instance count, because sign-off has no figures
of a placed database. Routed detours and coupling are not seen. Before clock
tree synthesis there is no tree, so the tree's power (47.6 mW here) is left
out. The clock port then drives every register through one net, so the slow
clock edge inflates the register clock pins. On revision A's placed database
with A1's activity (316,552 pins annotated, 197 not) the mode gave 64.475 mW,
49.5 mW of it on register clock pins against 30.3 mW routed. A database after
clock tree synthesis is the better input before routing. Hold buffers and the
repairs after placement are missing as well. Activity from another netlist
annotates only the pins whose names match, and the others take
``report_power``'s defaults.

Not checked
-----------

Glitch power is left out, as in sign-off, because the activity comes from a
simulation without cell delays. The clock-pin split assumes that the
Liberty's clock-pin tables do not depend on data toggles beyond their
``when`` states. The enable duty of most enable groups was not read. The
unit rule by fanout cone was not compared with any placement-based
attribution.
