# Wanganui-UBD

Wanganui-UBD is the upstream burst decryptor of one XG-PON OLT port. It takes
32-bit words from the port's FEC decoder, finds each allocation from the grant
history, checks and corrects the XGEM headers, decrypts the payload with an
AES-128 counter-mode keystream from three iterative engines, checks each
fragment against a per-port context, and sends every XGEM frame as a packet on
a 64-bit AXI4-Stream. It is built flat as level `ubd` (top `ubd_top`) on IHP
SG13G2 at 124.416 MHz, with 11 SRAM macros. The documents are in `doc/`:
Specification, Interface, Design review and Integration.

![routed block of revision A: macros by name, standard cells coloured by unit (scripts/layout_image.py)](runs/ubd_layout.png)

## Release state

Release 1.1, commit `f833654`, is the signed-off release. One `make signoff
THREADS=8 RECORD=1` of that commit from an empty build (5 h 48 min,
`runs/release_1_1.rst`) ended `signoff: 42 passed, 0 failed` and wrote
revisions A1 (`ubd_reva1`) and B1 (`ubd_revb1`) with the netlists, DEFs and
databases of the development levels `reva1f` and `revb1f`, equal by MD5.
That run's own verdict lines are not kept. The verdicts of the development
levels are `SIGNOFF PASS ubd_reva1: 30 passed; not applicable: rebuilt,
levels, faults, record` and the same for `ubd_revb1`
(`runs/cut_release_eco.rst`). A chip takes A1 or B1. Release 1.1's ECO
scripts and patch (`eco/cut_*`) are not in this tree; they run at commit
`f833654`, which `make release-1.1` checks out.
Release 1.0 (commit `568a792`, `runs/release_1_0.rst`) is superseded: after a
frame cut behind silent slots its payload latency reaches 29 cycles, and a
held keystream block can decrypt a word of another allocation
(Specification, Release 1.1).

Release 2.0 recovers power and area on release 1.1's abstract, as revision A2
(the function of A1) and revision B2 (the function of B1, again as an ECO on
A2's routed database). Its RTL also mends four function faults of release 1.1
(Integration, Known weaknesses), each with a bench case or, for the reset
crossing of the register handshake, a skewed-reset simulation in CI
(`tests/handshake_reset`) that fails on the RTL before the mend. Release 2.0
is not cut yet; its levels stand as follows.

- A2 (level `ubd`, stage fix, `runs/a2_fix_round.rst`): `SIGNOFF PASS ubd:
  29 passed` (setup +0.086 ns, hold +0.040 ns, 34.345 mW on the bench
  workload, 1,319,000 um2 of standard cells), and the release run on the
  same database `SIGNOFF PASS ubd: 30 passed`. The views read back
  (`make check-views`), and the abstract equals release 1.1's (`make
  compare-abstract`: outline 2980.0 x 1862.5 um, 384 pins in order, 35
  obstructions). Placement, clock leaves, TopMetal2, scan shift and reset
  X-check pass, the verdict loop keeps 1.810 ns (plan 1.2 ns), and the
  netlist's port trace equals the frozen design's A1 on all 12 bench runs.
- B2 (level `ubd_revb`, `runs/b2_eco_rounds.rst`): `make revb-eco` on A2's
  stage fix, then a setup fix on the routed level (`eco/revb_fix.tcl`),
  at commit `f21dcba`: `SIGNOFF PASS ubd_revb: 30 passed` (setup
  +0.014 ns, hold +0.040 ns, 240 cells added and none moved against the
  goal of 250, 34.428 mW, 1,322,817 um2), and the release run on the same
  database `SIGNOFF PASS ubd_revb: 31 passed`. The views read back, and the
  abstract equals release 1.1's. Placement, clock leaves (8 sinks at most),
  TopMetal2, scan shift and reset X-check pass, and the netlist's port trace
  equals the frozen design's B1 on all 12 bench runs. The verdict loop keeps
  0.014 ns within the cycle, since B2's compare takes the reserve that A2
  holds for it. Layout picture: `runs/b2_layout.png`.
- The frozen design is release 1.1's RTL of A1 and B1 with release 2.0's
  four mends, ported by hand (`reference/mends_1_1.patch`, `make
  reference-frozen`). Its trace equals release 2.0's RTL on all 12 runs
  (A2: 729,829 clk and 293,318 pclk cycles; B2: 824,878 and 331,518), and
  `make signoff` traces each level's netlist against it. Release 1.1's RTL
  without the patch differs on `resets`, `review`, `tracker`, `overflow`,
  `windows`, `keys` and `starts`.

Open on release 2.0: `make signoff` (the whole chain from an empty build)
has not run with the scripts of this commit, so neither level has been
built and signed off from an empty build in one run. B2's cell area is
3,841 um2 above A2's, and over the 1,320,000 um2 that the release holds A2
to. On B2 mutant 4 (`u_phy_in.raw_burst_start` never reset) also survives.
On A2 five mutants
survive (`ubd_xor` 7 and 90, and the reset mutants 26, 97 and 107 of
`ubd_egress`, whose registers are reloaded before a valid bit lets them be
read). In simulation a gated flop with a reset takes its reset value only
from the simulator's zero start, since the bench starts with `rst_n` low and
a closed gate gives no clock edge; two registers that reset to other values
are left ungated for that reason. Found while mending the faults and not
covered by a bench case: a key write waiting on a pending bar; a silent
first header word with no later word in its allocation, which is not
counted as uncorrectable (only Specification says so); clearing
`CTRL.enable` inside an allocation, which truncates at once and can add 1
to `HEC_UNCORRECTABLE`. The reset-crossing simulation models no
metastability.

Open on release 1.1, none of them a limit of the specification:

- the verdict loop keeps 0.853 ns on A1 against the plan's 1.2 ns
  (`runs/revb_reserve_r6.rst`);
- revision A's ECO round routes every net again (`runs/eco_r6.rst`);
- the clock tree detours round the FIFO rows (`runs/clock_tree.rst`), and the
  `m_axis_*` drivers stand up to 1.1 mm from their pins;
- mutants 9 and 90 of `ubd_xor` and three reset mutants of `ubd_egress`
  survive on A1, and also mutant 5 on B1. The reset mutants change registers
  that are reloaded before a valid bit lets them be read; 90 needs a head
  block of another allocation with the next word's slot and block number,
  which no legal case among several thousand swept gave; 9 shows only after a
  gap of 10 cycles or more inside an allocation, outside the PHY contract;
  5 differs only in the first cycle after reset, while `in_valid` is low;
- the Liberty models written by the release run were read back but not
  compared arc by arc with the development models (the databases are
  identical by MD5);
- the locked limits give `cells = 64000` as the planned size where the
  requirements say about 32,000 cells; the block has 68,652 logic cells
  (A1), inside the 1.5 times size check.

Known weaknesses of the design are listed in Integration, Known weaknesses.

## Targets and results

Release 1.1 (A1, B1) from the runs of the development levels `reva1f` and
`revb1f` (`runs/cut_release_eco.rst`), which the release levels equal by
MD5 (`runs/release_1_1.rst`). Release 2.0: A2 from `runs/a2_fix_round.rst`
and B2 from `runs/b2_eco_rounds.rst`, by `signoff run --record` unless the
run column names another tool. The last three rows are the targets of
release 2.0.

| target | specification | A1 | B1 | A2 | B2 | run |
| --- | --- | --- | --- | --- | --- | --- |
| payload latency | at most 22 cycles | 22 | 22 | 22 | 22 | sign-off bench |
| keystream blocks, heavy phase | at most 5.5 cycles a block | 4.794 | 4.794 | 4.794 | 4.794 | sign-off bench |
| setup, slow corner, extracted | 0 ns | +0.159 ns | +0.091 ns | +0.086 ns | +0.014 ns | sign-off |
| hold, every corner | 0 ns | +0.051 ns | +0.033 ns | +0.040 ns | +0.040 ns | sign-off |
| cells added or moved by the ECO | at most 250 | 199 | 222 | - | 240 | sign-off `eco_cells` |
| DRC, LVS, router | no violation | 0, passes, 0 | 0, passes, 0 | 0, passes, 0 | 0, passes, 0 | sign-off |
| static IR drop | 3% | 0.137% | 0.137% | 0.098% | 0.098% | sign-off |
| outline | at most 5,551,000 um2 | 2980 x 1862.5 um | the same | the same | the same | sign-off |
| coverage, lines and branches | 90% | 100%, 99.17% | 100%, 99.18% | 100%, 99.37% | 100%, 99.37% | sign-off |
| mutants caught, all and control | 85%, 70% | 93.3%, 85% | 90%, 85% | 93.3%, 85% | 90%, 90% | sign-off |
| clock leaves near tracker and registers | 6 (A), 8 (B) | 6 | 8 | 6 | 8 | `scripts/check_clock_leaves.py` |
| scan, reset, TopMetal2 | every chain shifts, outputs known, none | pass | pass | pass | pass | own checks |
| port trace of the final netlist | matches the frozen RTL's port trace cycle for cycle on the full testbench | 12 runs equal to 1.1's RTL | 12 runs equal to 1.1's RTL | 12 runs equal to the frozen design's A1 | 12 runs equal to the frozen design's B1 | `make trace` |
| views | read back | pass | pass | pass | pass | `make check-views` |
| power, bench workload, typical corner | 2.0: at most 82.0 mW on A2 | 91.1 mW | 91.2 mW | 34.345 mW | 34.428 mW | sign-off `power_mw` |
| standard-cell area | 2.0: at most 1,320,000 um2 on A2 | 1,469,152 um2 | 1,472,081 um2 | 1,318,976 um2 | 1,322,817 um2 | sign-off `cell_area_um2` |
| verdict-loop slack, slow corner | 2.0: 1.2 ns on A2, within the cycle on B2 | 0.853 ns | 0.418 ns | 1.810 ns | 0.014 ns | `scripts/revb_reserve.tcl` |

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator, Icarus Verilog, Python 3, KLayout's Python module
(`$PYTHON_EXE`), sby with Yices for the tracker proofs, and the IHP SG13G2 kit
in `$PDK_ROOT`. `make model` installs Debian's `rumur` when it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants, the trace's reject cases, synthesis and placement with the placement checks and the early sign-off run |
| `make bench` | the testbench on the RTL through `signoff` |
| `make trace BUILD_A=... BUILD_B=...` | output ports of two builds (RTL folders or netlists) compared cycle by cycle over every bench run |
| `make place`, `make cts`, `make final` | the flow to global placement, to the clock tree, and through routing and GDS, in `build/flow` |
| `make repair` | the post-route repair of the routed flow: sizing and repair against sign-off's parasitics; the changed nets get new global routes, every other net keeps its wires, one detailed route; into `repair` |
| `make fix` | the last round on the repaired database: the edits that `flow/fix_list.tcl` finds with sign-off's parasitics (clock slew, port skew, clock-leaf room, slow drivers on missed paths, sizes for the area goal), then the same repair and route; into `fix` |
| `make revb`, `make revb-eco` | revision B's RTL and bench, and its ECO on revision A's database after `make fix` (`eco/revb_eco.tcl`, into variant `revb_eco`), then the setup fix of that routed level from sign-off's extraction (`eco/revb_fix.tcl`, into variant `revb`) |
| `make reference-1.1`, `make release-1.1` | release 1.1's RTL of A1 and B1 in `build/ref11`, and all of release 1.1 rebuilt and signed off, from commit `f833654` in a git worktree under `build/release-1.1` |
| `make reference-frozen` | the frozen design: release 1.1's RTL of A1 and B1 with release 2.0's four function mends (`reference/mends_1_1.patch`) in `build/frozen/a1` and `build/frozen/b1` |
| `make signoff` | A2 (flow, repair and fix) and B2 (ECO), their sign-off and release runs, own checks, verdict loop, views, abstracts and netlist traces against the frozen design (outside CI; `RECORD=1` records, `RELEASE=0` leaves the release runs out, `SKIP_BUILD=1` signs off what is built) |
| `make views`, `make check-views` | the hand-off views and their read-back check |
| `make breakdown LEVEL=...` | power by class and unit, cells and area by unit and kind, of a signed-off level (`scripts/breakdown`) |
| `make compare-abstract` | a level's abstract LEF against release 1.1's: pins, pin order, outline and obstructions |
| `PORT_DB=... openroad -python -exit scripts/port_wires.py` | each port's routed wire on a routed database (`--ports` pattern, default `m_axis_*`) |
| `make stage-md5` | MD5 sums of every stage's netlist, DEF and database for a release record |
| `make model`, `make vectors` | the fragment protocol models, and the bench vectors from the reference model |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
