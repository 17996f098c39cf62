Revision A2 with the four mends (run of commit 610b843)
=======================================================

The RTL of commit ``610b843`` (the mends of the register handshake's reset
crossing, the window intake order, framing by offset across silent slots and
a key write between two frames that share a keystream block) was laid out
once by the flow of commit ``8d454bd``, unchanged: ``make final
FLOW_CORES=8`` into ``build/flow`` from an empty build, 1 h 25 min to GDS.
The global route needed 9 extra iterations and left no overflow. The router
ended with 0 violations and the antenna check with none.

By the global route's estimates (slow corner), against run ``s14`` of the
same flow on the RTL before the mends (``runs/a2_fence_gaps.rst``):

=============================================  ==========  ==========
figure (global route)                          s14         this run
=============================================  ==========  ==========
setup, worst / total                           -1.964 ns   -0.041 ns
hold, worst                                    -0.761 ns   +0.024 ns
clock arrival at registers, max                5.803 ns    3.995 ns
port registers more than 0.5 ns off the mean   61          0
=============================================  ==========  ==========

The two runs differ in their RTL and so in their placement. Why this
placement keeps the delay line's clock branches shorter was not analysed.

Sign-off without a repair
-------------------------

``signoff run signoff/ubd.toml -D flow=build/flow -D stage=base -j 6``:

::

    SIGNOFF FAIL ubd (not signed off): 25 passed; failed: slack, clocks, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.99467 ns (at least 0), u_ks_sched.g_engine[2].u_engine.g_state_sbox[3].u_sbox.out[5]$_DFF_P_/Q to u_ks_sched.g_engine[2].u_engine.g_state_sbox[5].u_sbox.out[6]$_DFF_P_/D; 861 of 17525 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.030688 ns (at least 0), u_xgem_parse.frag_req_c3[62]$_DFF_PN0_/Q to u_frag_ctx_hi.u_macro/B_ADDR[4]; 15 of 17472 endpoints miss, by 0.1593 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.66463 ns (at most 0.5), u_egress.m_axis_tdata[4]$_DFF_P_/CLK at 3.591, mean 2.926; 8 of 433 port registers over
    fail slew/func/typ_1p20V_25C: 176.55 ps (at most 150), u_delay_line.line[975]$_DFF_P_/CLK; 5 of 8380 pins over
    fail slew/func/slow_1p08V_125C: 20 pins over; worst u_ks_sched.ks_data[588]$_DFF_P_/SCD 3.247 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_onu_table.rdata[32]$_DFF_P_/Q 508.1 fF (at most 300)
    fail pending/cell_area_um2: nothing fails under the pending row ubd:goals:cell_area_um2: remove the row

Bench, coverage, mutants, gate simulation, equivalence with the synthesised
netlist and with the RTL, crossings (the handshake's new reset registers
included), DRC (no marker), LVS, antenna, IR drop, placement and power
passed. Standard-cell area 1,313,600 um2 meets the target of 1,320,000 um2
for the first time, so the pending row is removed; power is 34.369 mW. The
``record`` failures compare with release 1.1's record.

=============================================  ==========  ==========  ==========
figure (sign-off, no repair)                   r3          r4          this run
=============================================  ==========  ==========  ==========
setup, slow corner                             -2.430 ns   -3.703 ns   -0.995 ns
endpoints missing setup                        1,431       1,019       861
hold, fast corner                              -0.645 ns   -1.251 ns   -0.031 ns
clock pins over 150 ps, typical                52          14          5
port registers over the skew window, slow      60          247         8
slew and load misses, slow (pins)              136, 97     69, 28      20, 18
standard-cell area (um2)                       1,333,281   1,343,240   1,313,600
=============================================  ==========  ==========  ==========

Not done
--------

The post-route repair (``make repair``) of this run finished and wrote its
GDS, but was not signed off, nor was the verdict loop measured. Revision B2's
ECO on this database, its sign-off, the views, the abstract comparison and
the netlist traces were not run.
