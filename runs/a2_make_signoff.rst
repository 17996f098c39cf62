``make signoff`` of release 2.0's flow from a clean checkout (commit 75d9cdd)
=============================================================================

``make signoff THREADS=8`` ran once from a clean clone of commit
``75d9cdd`` with an empty build (``build/`` a link to an empty cache
folder, an empty ``HOME``), from 01:58 to 06:33 (4 h 35 min) UTC on 29 December 2026:
the flow from synthesis to GDS, one post-route repair, revision B2's ECO on
the repaired database, then for each level the sign-off run, the release
run, the own checks, the verdict loop, the views and the abstract
comparison, and the netlist traces against release 1.1's RTL. It is not a
release: neither level is signed off. The flow of this commit is run
``r3``'s (``runs/a2_third_route.rst``); the later commits removed the power
recovery, regrouped the clock leaves and rotated the chain ends.

Repeatability
-------------

The flow's final database of this run equals run ``r3``'s, which was built
stage by stage in another folder from ``r1``'s placement: the MD5 sums of
``3_place.odb``, ``4_1_cts.odb``, ``6_final.odb`` and ``6_final.v`` agree.

MD5 sums of each stage (``make stage-md5`` on this run's build):

::

    stage                  netlist                            def_without_date                   odb
    base                   d4e613567d80bef3fbb24716f0b9e6e9   7dbaed2204b98b93232cbc2ae1557463   559dcaa3d4dc28b37ddcf37f5bbf095a
    repair                 64ad6c6dac20ca75847ddd819c38d58c   5051634965f2b1a73f99ea66febc8468   9146406cb5fc74f059af677edf963f38
    revb                   c4504100883a09d99c3a7da69890a51e   a8d1afc8cfd18d9ee70783d5672bc117   e41a1a377be238f4b82bbf97d239c935

    synthesis              netlist
    flow                   b85b659d6e3bba3b4c6803c32b2bfae7
    flow-revb-synth        773adc7ea9685438f4d25a0c88b6f125

Results
-------

``scripts/signoff.sh`` ended with ``signoff: 17 passed, 9 failed``.

=============================================  ===========================  ===========================
step                                           A2 (``ubd``, stage repair)   B2 (``ubd_revb``)
=============================================  ===========================  ===========================
sign-off run                                   SIGNOFF FAIL                 killed (see below)
release run (``--release``)                    SIGNOFF FAIL, same items     killed (see below)
placement check                                pass                         pass
clock leaves (``check_clock_leaves.py``)       fail: 2 leaves of 7 sinks    fail: 2 clock nets of 10
                                               near the tracker (limit 6),  loads (limit 8)
                                               2 clock nets of 10 loads
TopMetal2                                      pass                         pass
scan shift of every chain                      pass                         pass
reset X-check                                  pass                         pass
netlist trace against 1.1's RTL                equal, 12 runs               equal, 12 runs
verdict loop (``scripts/revb_reserve.tcl``)    1.586 ns (meets 1.2 ns)      0.061 ns
views, read back                               pass                         pass
abstract against 1.1's                         differ (59)                  differ (59)
=============================================  ===========================  ===========================

A2's sign-off (``build/signoff/ubd``), after one post-route repair that
routed 3,394 nets again with 0 violations:

::

    SIGNOFF FAIL ubd (not signed off): 23 passed; failed: drc, slack, clocks, electrical, goals, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.98039 ns (at least 0), u_delay_line.line[923]$_DFF_P_/Q to u_ks_sched.outstanding[3]$_DFF_PN0_/D; 46 of 17474 endpoints miss, by 19.8 ns in all
    fail recovery/shift/slow_1p08V_125C: -0.1092 ns (at least 0), rst_n to u_egress.drop_bits[37]$_DFFE_PN0P_/RESET_B; 14 of 3211 endpoints miss, by 0.7874 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _156059_/B 2.721 ns (at most 2.507), _156057_/Y 2.714 ns (at most 2.507)
    fail slew/func/typ_1p20V_25C: 1572.6 ps (at most 150), u_delay_line.line[831]$_DFF_P_/CLK; 46 of 8355 pins over
    fail port_skew/func/slow_1p08V_125C/clk: 1.6537 ns (at most 0.5), u_delay_line.line[720]$_DFF_P_/CLK at 4.619, mean 2.965; 36 of 434 port registers over
    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1155.36, 418.91) in ubd_top
    fail cell_area_um2: 1.3437e+06 (at most 1.32e+06)
    figures: ... cell_area_um2=1.3437e+06 ... power_mw=35.235 ... setup_slack_ns=-0.98039 hold_slack_ns=0.00665

Hold passed at every corner, and bench, coverage, mutants, gate
simulation, equivalence with the synthesised netlist and with the RTL,
LVS, routing, antenna and IR drop passed. The M2.b marker was in the
flow's route already (run ``r3``'s sign-off shows it at the same place).
``record`` fails because ``runs/signoff.csv`` holds release 1.1's figures.
``lock`` was not applicable: the clean checkout stood in a folder with no
locked limits beside it, so the run compared nothing there; the project's
own checkout passes it.

The abstract comparison found 59 differences: 58 ``phy_*`` pins stood
5 nm above 1.1's (1023.88 for 1023.875 um), since ``scripts/pin_places.py``
wrote the pin places with six significant digits. Commit ``3c13a06``
writes every digit and puts all 382 signal pins where 1.1's abstract has
them (compared by script against ``flow/ubd_top_r11.lef``); the
comparison's full output of this run was not kept beyond its first 20
lines, so the 59th difference is not named here, and no run has yet
compared an abstract written with the fixed pins.

``clock-leaves-rejects`` failed as a consequence of A2's own clock-leaf
miss: the script expects the unmodified database to pass before it
breaks it.

B2's ECO (``make revb-eco``) added 251 cells and moved 143 by its own
count (FLW-0171); its goal is at most 250 added and moved.

The sign-off run of B2 was killed by the kernel's out-of-memory killer at
05:53, while this session's other runs (a sign-off and a repair of other
databases) shared the machine; it had printed the checks listed above and
no verdict. It was run again alone on the same database after the release
run: ``signoff run signoff/ubd_revb.toml -D flow=build/flow -D stage=repair``,
06:29 to 06:50, from the same checkout:

::

    SIGNOFF FAIL ubd_revb (not signed off): 24 passed; failed: drc, slack, clocks, electrical, goals, record; not applicable: lock, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -1.0063 ns (at least 0), u_delay_line.line[20]$_DFF_P_/Q to u_delay_line.count[0]$_DFF_PN0_/D; 32 of 17484 endpoints miss, by 18.42 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _156059_/B 2.723 ns (at most 2.507), _156057_/Y 2.715 ns (at most 2.507)
    fail port_skew/func/slow_1p08V_125C/clk: 1.6593 ns (at most 0.5), u_delay_line.line[720]$_DFF_P_/CLK at 4.623, mean 2.963; 60 of 434 port registers over
    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1155.36, 418.91) in ubd_top
    fail eco_cells: 394 (at most 250)
    figures: ... cell_area_um2=1.3492e+06 ... power_mw=35.349 ... setup_slack_ns=-1.0063 hold_slack_ns=0.004077 ... eco_cells=394

Bench, frozen placement, equivalence with the synthesised netlist and with
the RTL, gate simulation and LVS passed; hold was met. B2's release run
(``--release``) was not run again.
