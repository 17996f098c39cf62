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
(`runs/cut_release_eco.rst`). A chip takes A1 or B1.
Release 1.0 (commit `568a792`, `runs/release_1_0.rst`) is superseded: after a
frame cut behind silent slots its payload latency reaches 29 cycles, and a
held keystream block can decrypt a word of another allocation
(Specification, Release 1.1).

Release 2.0 recovers power and area on release 1.1's abstract, as revision A2
(the function of A1) and revision B2 (the function of B1, again as an ECO on
A2's routed database). Level `ubd` (A2) is signed off on the database of
`runs/a2_fix_round.rst`; B2 and the release are open. Done so far:

- the breakdown of A1's power and area (`make breakdown`,
  `runs/power_breakdown_a1.rst`): of 91.1 mW the clock tree takes 47.6 mW,
  all of it in `sg13g2_buf_16` cells, and the registers' clock pins 30.3 mW;
- the plan and its review (Specification, Release 2.0; Design review,
  Release 2.0), with the review's cases added to the bench run `review`;
- the RTL of A2: release 1.1's fix folded in and 90 clock gates (9 in A1).
  It passes every bench run with coverage of 100% of lines and 99.3% of
  branches and 28 of 30 mutants caught (17 of 20 in control logic), by
  `make ci`'s function step, and its port trace equals A1's RTL on every run
  (`make trace` against `make reva1` of commit `f833654`);
- revision B's patch on the new RTL (B2): every bench run passes at late
  tolerances 0 to 3, and its trace equals B1's RTL at each;
- flow changes: release 1.1's outline and pin places, a clock tree of
  smaller buffers with repeaters 200 um apart, shared tie cells, output port
  drivers at their pins, clock loads behind a macro row on buffers of their
  own, clock leaves regrouped near their registers, scan chains stitched
  again by clock leaf after the tree with their ends on registers at the
  mean port arrival (with a check that stops the flow if the stitch changes
  any logic input), the whole
  verdict loop held in the flow's constraints, an abstract whose
  signal-layer obstructions come from the floorplan;
- four routed layouts of A2, each signed off without a repair
  (`runs/a2_first_route.rst`, `runs/a2_second_route.rst`,
  `runs/a2_third_route.rst`). None passes. The best, run `r1b` (the flow of
  commit `f87d2bc`): 35.3 mW on the bench workload (target 82.0 mW, met),
  1,332,769 um2 of standard cells (target 1,320,000 um2, missed), setup
  -1.98 ns, hold -0.38 ns, and `SIGNOFF FAIL` also on clock slew, port skew
  and load limits. Runs `r3` and `r4` (flows of commits `75d9cdd` and
  `9f558b4`) passed equivalence with the RTL, which `r1b`'s stitch fault had
  failed, but missed setup by 2.43 and 3.70 ns: on `r3` a power recovery
  after the global route shrank drivers of nets that the router takes round
  a macro row (no longer in the flow), and on `r4` a tree net that crosses
  the key store row was routed round it (0.59 pF, 1.05 ns), which also put
  247 port registers outside the skew window. `r4`'s regrouped clock leaves
  cut the clock-pin slew misses from 52 to 14;
- one round of the post-route repair on `r1b` (`make repair`, which keeps
  every other net's wires and global route and runs one detailed route):
  2,673 nets routed again with 0 violations, and at sign-off setup -0.588 ns
  on 48 endpoints (601 before), hold -0.205 ns on 2 (69 before), 3 load-limit
  pins (22 before), 1,340,531 um2;
- the `m_axis_*` drivers stand at their pins: the longest output wire is
  27.5 um on A2 against 1,183.8 um on A1 (`scripts/port_wires.py`, each
  port in `runs/a2_port_wires.rst`);
- four faults of release 1.1 mended in the RTL of A2 and B2 (Integration,
  Known weaknesses), each with a bench case or, for the reset crossing of
  the register handshake, a skewed-reset simulation in CI
  (`tests/handshake_reset`) that fails on the RTL before the mend. Release
  1.1's RTL fails the bench runs `keys`, `overflow` and `windows` and
  differs from A2's on `resets`, `review`, `tracker` and `starts`, so the
  netlist traces of `make signoff` now compare each level against its own
  RTL;
- one layout of A2 with the mends (RTL of commit `610b843`, flow of
  `8d454bd`), taken through the post-route repair and a last round
  (`make fix`, commit `f56c662`, `runs/a2_fix_round.rst`). Its sign-off
  reads `SIGNOFF PASS ubd: 29 passed` with setup +0.086 ns, hold
  +0.040 ns, 34.345 mW on the bench workload (target 82.0 mW) and
  1,319,000 um2 of standard cells (target 1,320,000 um2). On the same
  database the own checks pass (placement, clock leaves, TopMetal2, scan
  shift of all 8 chains, reset X-check), the netlist trace equals `rtl/`
  on all 12 runs, and the verdict loop keeps 1.810 ns (plan 1.2 ns);
- revision B2's ECO on that database (`make revb-eco`,
  `runs/a2_fix_round.rst`): the patch is proved against the new netlist
  and the flow's synthesis of revision B on 114 of 114 sinks, its netlist
  trace equals revision B's RTL on all 12 runs, and scan shift and reset
  X-check pass. Its sign-off reads `SIGNOFF FAIL ubd_revb (not signed off):
  27 passed; failed: slack, clocks; open: goals`;

Open: revision B2's sign-off. Its ECO adds or moves 327 cells (goal 250).
By the ECO's log, 76 of the 118 cut points of `eco/revb.toml` are no nets of A2's
netlist and `before_end` is built again from 216 cells; keeping those nets
through A2's synthesis needs a new layout of A2. Its paths from
`u_tracker.alloc_open` miss setup, and one clock leaf near the tracker
(`clknet_6_32__leaf_clk_regs`) ends with 9 sinks, over the fanout limit of
8: the ECO joined two new registers to it, and the check counts antenna
diodes on clock nets as sinks (4 in all). Nine register clock pins on the
leaves that took new registers see 204.76 ps at the typical corner (limit
150 ps). Each miss stands in `signoff/pending`. The release run (`--release`), the views, their read-back
and the abstract comparison were not run on this layout, and `make
signoff` has not yet run from a clean checkout with the last round in it,
so release 2.0 is not cut and release 1.1 stays the signed-off release.
On A2 five mutants survive (`ubd_xor` 7 and 90, and the reset mutants 26,
97 and 107 of `ubd_egress`, whose registers are reloaded before a valid
bit lets them be read). In simulation a gated flop with a reset takes its
reset value only from the simulator's zero start, since the bench starts
with `rst_n` low and a closed gate gives no clock edge; two registers that
reset to other values are left ungated for that reason.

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

Release 1.1, from the runs of the development levels `reva1f` and `revb1f`
(`runs/cut_release_eco.rst`), which the release levels equal by MD5
(`runs/release_1_1.rst`), by `signoff run --record` unless the run column
names another tool. The last three rows are the targets of release 2.0.

| target | specification | A1 | B1 | run |
| --- | --- | --- | --- | --- |
| payload latency | at most 22 cycles | 22 | 22 | sign-off bench |
| keystream blocks, heavy phase | at most 5.5 cycles a block | 4.794 | 4.794 | sign-off bench |
| setup, slow corner, extracted | 0 ns | +0.159 ns | +0.091 ns | sign-off |
| hold, every corner | 0 ns | +0.051 ns | +0.033 ns | sign-off |
| cells added or moved by the ECO | at most 250 | 199 | 222 | sign-off `eco_cells` |
| DRC, LVS, router | no violation | 0, passes, 0 | 0, passes, 0 | sign-off |
| static IR drop | 3% | 0.137% | 0.137% | sign-off |
| outline | at most 5,551,000 um2 | 2980 x 1862.5 um | the same | sign-off |
| coverage, lines and branches | 90% | 100%, 99.17% | 100%, 99.18% | sign-off |
| mutants caught, all and control | 85%, 70% | 93.3%, 85% | 90%, 85% | sign-off |
| clock leaves near tracker and registers | 6 (A), 8 (B) | 6 | 8 | `scripts/check_clock_leaves.py` |
| scan, reset, TopMetal2 | every chain shifts, outputs known, none | pass | pass | own checks |
| port trace of the final netlist | equal to the RTL | 12 runs equal | 12 runs equal | `make trace` |
| views | read back | pass | pass | `make check-views` |
| power, bench workload, typical corner | 2.0: at most 82.0 mW | 91.1 mW | 91.2 mW | sign-off `power_mw` |
| standard-cell area | 2.0: at most 1,320,000 um2 | 1,469,152 um2 | 1,472,081 um2 | sign-off `cell_area_um2` |
| verdict-loop slack, slow corner | 2.0: 1.2 ns on A2 | 0.853 ns | 0.418 ns | `scripts/revb_reserve.tcl` |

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
| `make revb`, `make revb-eco` | revision B's RTL and bench, and its ECO on revision A's database after `make fix` |
| `make reference-1.1`, `make release-1.1` | release 1.1's RTL of A1 and B1 in `build/ref11`, and all of release 1.1 rebuilt and signed off, from commit `f833654` in a git worktree under `build/release-1.1` |
| `make signoff` | A2 (flow, repair and fix) and B2 (ECO), their sign-off and release runs, own checks, verdict loop, views, abstracts and netlist traces against each level's RTL (outside CI; `RECORD=1` records, `RELEASE=0` leaves the release runs out, `SKIP_BUILD=1` signs off what is built) |
| `make views`, `make check-views` | the hand-off views and their read-back check |
| `make breakdown LEVEL=...` | power by class and unit, cells and area by unit and kind, of a signed-off level (`scripts/breakdown`) |
| `make compare-abstract` | a level's abstract LEF against release 1.1's: pins, pin order, outline and obstructions |
| `PORT_DB=... openroad -python -exit scripts/port_wires.py` | each port's routed wire on a routed database (`--ports` pattern, default `m_axis_*`) |
| `make stage-md5` | MD5 sums of every stage's netlist, DEF and database for a release record |
| `make model`, `make vectors` | the fragment protocol models, and the bench vectors from the reference model |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
