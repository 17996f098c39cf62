# Wanganui-UBD

Wanganui-UBD is the upstream burst decryptor of one XG-PON OLT port. It takes
32-bit words from the port's FEC decoder, finds each allocation from the grant
history, checks and corrects the XGEM headers, decrypts the payload with an
AES-128 counter-mode keystream from three iterative engines, checks each
fragment against a per-port context, and sends every XGEM frame as a packet on
a 64-bit AXI4-Stream. It is built flat as level `ubd` (top `ubd_top`) on IHP
SG13G2 at 124.416 MHz, with 11 SRAM macros.

![routed block of revision A (run r6 after its ECO round and load fix): macros by name, standard cells coloured by unit, routing hidden (scripts/layout_image.py)](runs/ubd_layout.png)

The specification is in `doc/`: the design with its derivations
(Specification), the ports and registers (Interface), the review of the plan
and of revision B (Design review), and how a chip places and uses the block
(Integration).

## Release state

Release 1.1 is commit `f833654`: revisions A1 and B1 are signed off by one
`make signoff THREADS=8 RECORD=1` of that commit in a clean clone with an
empty build, run once from start to end (started 07:00 UTC, ended 12:48 UTC,
5 h 48 min; `runs/release_1_1.rst`, which lists each stage's MD5 sums). The
run rebuilt revision A and revision B with the netlists of release 1.0, and
A1 and B1 with the netlist, DEF and database of the development levels
`reva1f` and `revb1f`. It gave `SIGNOFF PASS ubd_reva1: 30 passed` and
`SIGNOFF PASS ubd_revb1: 30 passed` (not applicable: rebuilt, levels,
faults, record), `--release` on both `SIGNOFF PASS ... 31 passed`, the own
checks, traces, verdict loop (+0.853 ns on A1, +0.418 ns on B1) and views
of every level, and `signoff: 42 passed, 0 failed`. `ubd` and `ubd_revb`
end `SIGNOFF OPEN` on the rows of `signoff/pending` only (the bench runs that
release 1.0 fails, and coverage, mutants and gate simulation, which the tool
runs only when every run passes). Release 1.0 misses the payload-latency
target of 22 cycles after a cut frame (below). A chip takes A1 or B1.

Release 1.0 (tables below marked 1.0):

Release 1.0 is commit `568a792`: revision A and revision B are both signed
off by one `make signoff THREADS=8 RECORD=1` of that commit in a clean clone
with an empty build, run once from start to end (started 07:01 UTC, ended
12:13 UTC, 5 h 12 min; `runs/release_1_0.rst`). Later commits add the
cases that release 1.0 fails and release 1.1's work (below); revision A's
RTL, constraints and flow are unchanged. The run:

- built revision A (flow, ECO round, load fix) and repeated run `r6`
  exactly: the netlists of all three stages have the MD5 of `r6`'s clean run;
- signed off revision A: `SIGNOFF PASS ubd: 29 passed; not applicable:
  frozen, rebuilt, levels, faults, record`, lock included; its record wrote
  `runs/signoff.csv` again, unchanged;
- passed revision A's own checks with their reject tests and `make
  check-views`;
- built revision B by its ECO (`make revb-eco`), with the netlist and DEF
  of the development run `revb_y`, and signed it off: `SIGNOFF PASS
  ubd_revb: 30 passed; not applicable: rebuilt, levels, faults, record`;
- passed revision B's own checks (the clock leaves with their limit of
  eight sinks), `make check-views` of its views, and the trace of its
  netlist against revision A's RTL: `trace: EQUAL: 12 runs, 277242 clk
  cycles and 111423 pclk cycles compared, apb_prdata, scan_out not
  compared`;
- ran `signoff run --release` on both levels, which compared the recorded
  figures (17 and 18 items): `SIGNOFF PASS ubd: 30 passed; not applicable:
  frozen, rebuilt, levels, faults` and `SIGNOFF PASS ubd_revb: 31 passed;
  not applicable: rebuilt, levels, faults`;
- ended `signoff: 21 passed, 0 failed`.

Release 1.0 misses a target of the specification and has a data error.
Its payload latency exceeds 22 cycles, up to 29, when a frame is cut after
silent slots and a new burst opens with an encrypted frame. A keystream
block that the XOR stage holds at the FIFO head can serve the eighth
allocation after it, which has the same 3-bit tag: when that allocation is
cut, the FIFO count wraps and the next frame takes 23 cycles, and when its
first payload word falls on word 3 of the held block's number, that word
is decrypted with the other allocation's keystream, which can be another
ONU's (Specification, Release 1.1). The traffic is legal. The bench runs
`starts` and `review` now hold these cases and fail on revisions A and B,
so `ubd` and `ubd_revb` are open on their bench rows in `signoff/pending`
(and on coverage, mutants and gate simulation, which the sign-off tool
runs only when every run passes). Release 1.1 fixes all three by a functional ECO on each
revision: revision A1 and revision B1 (below). It is released as 1.1 (above).

Release 1.1:

- The change (`eco/cut_release.patch`, commit `1c73238`; Specification,
  Keystream and Release 1.1) was reviewed (Design review, Release 1.1),
  and the faults that the review and the mutant search showed are fixed in
  it. `make reva1` and `make revb1` apply it to copies of revision A's and
  revision B's RTL. Both pass every bench run with a worst payload latency
  of 22 cycles and no data error. Revision A1 passes coverage and the
  mutants (`signoff run signoff/ubd_reva1.toml --only
  design,bench,coverage,mutants`, which CI runs): 28 of 30 and 17 of 20
  caught, with mutants 9 and 90 of `ubd_xor` and the three reset mutants of
  `ubd_egress` surviving.
- The cause of the miss is recorded with the scheduler's cycle lines
  (`runs/cut_release_cause.rst`), and the timing model gives both
  releases' latency over 20,172 cut cases (`runs/cut_release_timing.txt`:
  release 1.0 up to 29 cycles, release 1.1 at most 22).
- RTL traces (`make cut-verif`, `runs/cut_release_trace.rst`): A1 against
  A, and B1 against B at tolerances 0 to 3, are equal on the ten unchanged
  runs and on release 1.0's part of `starts` and `review`. In their new
  segments only beats after a cut move, earlier, and only release 1.0's
  three wrongly decrypted words differ in data. B and B1 pass or fail the
  same runs at every tolerance.
- The ECO: revision B's machinery is made general (`eco/revb_eco.tcl`
  with a change description, `eco/revb.toml`, `eco/cut_release.toml`;
  `make reva1-eco`, `make revb1-eco`). Revision B's ECO through the general
  scripts rebuilt release 1.0's revision B exactly: the same netlist and the
  same DEF, its date aside, as the release 1.0 run. Development runs of
  earlier versions of the patch missed the 250-cell goal and setup at
  sign-off; the final patch's first ECO (`reva1c`, `revb1c`) met the goal
  but missed setup at sign-off by -0.130 ns (A1) and -0.066 ns (B1) on nets
  that the router took round the scheduler (`runs/cut_release_eco.rst`).
- The ECO now repairs with the patch derated, keeps each level's limit of
  sinks on a clock leaf near the tracker (6 on A1, 8 on B1), and ends with a
  setup fix on the routed level (`eco/cut_fix.tcl`): sign-off's extraction
  of the routed ECO, sizing only, the resized cells alone moved and only
  their nets routed again. On development runs of these scripts (`reva1f`,
  `revb1f`, the ECO scripts of commit `f6f72be`), `signoff run --record` gave
  `SIGNOFF PASS ubd_reva1: 30 passed; not applicable: rebuilt, levels,
  faults, record` and `SIGNOFF PASS ubd_revb1: 30 passed; not applicable:
  rebuilt, levels, faults, record`, and the own checks (placement, clock
  leaves, TopMetal2, scan shift of all eight chains, reset X-check) pass on
  both. The tracker's verdict loop reads +0.853 ns on A1 and +0.418 ns on
  B1, as in release 1.0. `make check-views` passes on both, and the port
  arcs' changes from release 1.0 are in Integration, Release 1.1. The final
  netlists equal their RTL on all twelve runs (B1 at tolerances 0 to 3),
  and release 1.0's netlists on the ten unchanged runs and on release 1.0's
  segments of `starts` and `review`; in the new segments only beats after a
  cut move, and only release 1.0's three wrongly decrypted words differ in
  data (`make cut-netlist`, `runs/cut_release_trace.rst`). Figures in the tables below.
- Closed: the release 1.1 run of `make signoff` of commit `f833654`
  (above; `runs/release_1_1.rst`). Its levels are the development levels
  file for file, so the figures in the tables below are the release's too.

Still open besides are revision A's verdict-loop reserve against the plan's
1.2 ns, the ECO round of revision A that routes every net, and the clock
tree's skew (Status, below); none is a limit of the specification. The
known weaknesses below hold for both revisions.

## Targets and results

The RTL is frozen at commit `2c9dd9c`. "r6" is revision A's signed-off
database, which `make signoff` built again, equal in every figure, in the
release run of commit `568a792` (above) and before that in one run of commit
`4db41bc`; its figures are those of `signoff run
signoff/ubd.toml --record` (`runs/signoff_r6.rst`, `runs/signoff.csv`)
unless the run column names another tool.

Release 1.0, revision A:

| target | specification | result | run |
| --- | --- | --- | --- |
| payload latency, no backpressure | at most 22 cycles | 22 cycles on the workload; missed after a cut frame: up to 29 cycles in `starts` and 23 in `review` (release 1.0) | bench, `+test=workload` (`FIGURE payload_latency`), RTL `2c9dd9c`; `tests/sweep_cuts.py --replay` of `starts` |
| keystream blocks in the heavy phase | at most 5.5 cycles a block | 4.794 cycles a block | bench, `+test=workload` (`FIGURE block_cycles`) |
| engines | 2 planned, 2 to 3 accepted | 3: two engines reach 73 cycles | `runs/engines_sweep.txt` |
| setup, slow corner, extracted | 0 ns | +0.202 ns | sign-off, r6 |
| hold, every corner | 0 ns | +0.058 ns (fast corner); +0.093 ns at the slow corner | sign-off, r6 |
| slew, capacitance, fanout | Liberty and SDC limits | every pin inside its limit; no macro pin within 90% of its limit | sign-off, r6; `runs/macro_pins_r6.rst` |
| routing rules, DRC | none broken | 0 router violations, 0 DRC markers from the kit's main rules (latch-up rules left out, as at a release over 10,000 cells) | sign-off, r6 |
| LVS | every pin and port on its net | passes (533,801 instances, 104,722 nets) | sign-off, r6 |
| clock slew | 150 ps (sign-off) | 63.7 ps | sign-off, r6 |
| port skew | 0.5 ns from the mean at port registers (sign-off) | 0.344 ns | sign-off, r6 |
| outline | die area at most 5,551,000 um2 | 2980 x 1862.5 um, 5,550,250 um2 | sign-off, r6 |
| size | about 32,000 cells (specification's limit: 64,000 planned) | 68,355 logic cells (143,621 with the synthesis buffers), inside the 1.5 times size check; 103,919 placed cells with the tree, repairs and 1,124 macro pin buffers | sign-off, r6 |
| starting utilization on the L-shaped core | 52% | 51.9% at the floorplan; 53.4% routed | floorplan; sign-off, r6 |
| static IR drop | 3% per rail | 0.137% (1.64 mV), fed at the TopMetal1 supply pins | sign-off, r6 |
| power | none set | 91.0 mW on the bench workload, typical corner | sign-off, r6 |
| clock leaves near `ubd_tracker` and `ubd_regs` | at most six sinks | 6 (234 leaves, 177 of them at six); no clock net over 8 loads | `scripts/check_clock_leaves.py`, `scripts/revb_reserve.tcl`, r6 |
| verdict-loop reserve for revision B | 1.2 ns at the slow corner (plan) | 0.853 ns on the allocation fields loaded at an opening; 1.373 ns on the open flag itself | `scripts/revb_reserve.tcl`, r6 (`runs/revb_reserve_r6.rst`) |
| scan | eight chains, every scan flop | 8 chains of 1184 to 1190 flops on `clk` and 94 on `pclk` shift | `scripts/scan_shift.sh`, r6 |
| control outputs after reset | never unknown | known over 1024 cycles | `scripts/reset_xcheck.sh`, r6 |
| TopMetal2 | none in the block | none | `scripts/check_topmetal2.py`, r6 |
| coverage | 90% of lines and branches | 99.86% of lines, 99.02% of branches | sign-off, r6 |
| mutants caught | 85% of 30, and 70% of 20 in control logic | 29 of 30 and 17 of 20 | sign-off, r6 |
| fragment protocol models | no error in under five minutes | both pass (27 s and under 1 s) | `make model` |

Release 1.0, revision B, on its ECO of `r6` (development run `revb_y`, commit
`9caf220`, which `make signoff` of commits `4faffd0` and `568a792` built
again with the same netlist and the same recorded figures), measured by `signoff
run signoff/ubd_revb.toml --record` unless the run column names another
tool:

| target | specification | result | run |
| --- | --- | --- | --- |
| cells added or moved by the ECO | at most 250 | 235 (215 added, 20 moved by the legalizer; 48 removed, 39 resized) | sign-off, `revb_y` |
| frozen pins, pin order, outline, clock tree, top layers | unchanged from `r6` | unchanged; the five new flops on existing leaves | sign-off, `revb_y` |
| setup, slow corner, extracted | 0 ns | +0.192 ns | sign-off, `revb_y` |
| hold, every corner | 0 ns | +0.058 ns | sign-off, `revb_y` |
| verdict loop in one cycle | slack of 0 ns or more at the slow corner | +0.418 ns (`track_onu`; revision A 0.853 ns on `track_size`) | `scripts/revb_reserve.tcl`, `revb_y` and the release run |
| routing rules, DRC, LVS | none broken | 0 router violations, 0 DRC markers (main rules), LVS passes | sign-off, `revb_y` |
| tolerance 0 against revision A | equal on every port in every cycle | netlist equal to revision A's RTL over all twelve runs (`apb_prdata`, which reads the tolerance back, and `scan_out` left out) | `make trace`, `revb_y` |
| clock leaves near `ubd_tracker` and `ubd_regs` | at most eight sinks (six of revision A and room for two) | 8 on two leaves, 7 on one; no clock net over 8 loads | `scripts/check_clock_leaves.py --near-limit 8`, release run |
| views | GDS, LEF, Liberty, netlist, SPEF, SDC, read back | `check_views: build/views/ubd_revb, all passed` | `make check-views`, release run |
| release run | `signoff run --release` | SIGNOFF PASS ubd_revb: 31 passed; not applicable: rebuilt, levels, faults | release run |
| scan | new flops in existing chains | chains of 1190, 1190, 1184, 1189, 1187, 1187, 1187 and 94 flops shift | `scripts/scan_shift.sh`, `revb_y` |


Revisions A1 and B1 of release 1.1, on the development runs `reva1f` and
`revb1f` of the final patch and the ECO scripts of commit `f6f72be`, which the
release 1.1 run of commit `f833654` rebuilt with the same netlists, DEFs and
databases and the same recorded figures, measured by `signoff run signoff/ubd_reva1.toml --record` and
`signoff/ubd_revb1.toml --record` unless the run column names another tool
(`runs/cut_release_eco.rst`):

| target | specification | A1 | B1 | run |
| --- | --- | --- | --- | --- |
| payload latency, every bench run | at most 22 cycles | 22 | 22 | sign-off bench |
| cells added or moved by the ECO | at most 250 | 199 (174 added, 25 moved; 48 removed) | 222 (191 added, 31 moved; 49 removed) | sign-off `eco_cells` |
| frozen pins, pin order, outline, clock tree, top layers | unchanged from the start | unchanged; new flops on existing leaves | unchanged | sign-off `frozen` |
| setup, slow corner, extracted | 0 ns | +0.159 ns | +0.091 ns | sign-off |
| hold, every corner | 0 ns | +0.051 ns | +0.033 ns | sign-off |
| verdict loop in one cycle | slack of 0 ns or more | +0.853 ns (1.0: +0.853) | +0.418 ns (1.0: +0.418) | `scripts/revb_reserve.tcl` |
| routing rules, DRC, LVS | none broken | 0, 0, passes | 0, 0, passes | sign-off |
| clock leaves near `ubd_tracker` and `ubd_regs` | 6 (A1), 8 (B1) | largest 6 | largest 8 | `scripts/check_clock_leaves.py` |
| scan | new flops in existing chains | 8 chains shift | 8 chains shift | `scripts/scan_shift.sh` |
| control outputs after reset | never unknown | known over 1024 cycles | known over 1024 cycles | `scripts/reset_xcheck.sh` |
| TopMetal2 | none in the block | none | none | `scripts/check_topmetal2.py` |
| coverage | 90% of lines and branches | 100%, 99.17% | 100%, 99.18% | sign-off |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off |
| port traces of the final netlist | equal to its RTL; equal to release 1.0 on every existing run | RTL: 12 runs equal; A: 10 runs and 1.0's segments equal, every moved beat explained | the same at tolerances 0 to 3 against B | `make cut-netlist` |
| views | read back | all passed | all passed | `make check-views` |
| power | none set | 91.1 mW | 91.2 mW | sign-off |

## Status

Closed:

- Specification, interface and review table; two Murphi models of the fragment
  protocol; the keystream timing sweep that sets `ENGINES = 3`.
- RTL of every unit with all 11 macros at full size; scan ports in the RTL with
  `scan_out` tied low; RTL freeze at commit `2c9dd9c`.
- The self-checking testbench (twelve runs) against the Python reference
  model, with the mutants above the bars and 90% coverage. The `starts` run
  has a directed case in which the cycle of a stale keystream block's pop
  decides whether a word meets 22 cycles; it catches two of the three
  `ubd_xor` look-ahead mutants that survived before.
- `make trace`: every output port of two builds compared cycle by cycle over
  every bench run (RTL against RTL, the synthesized or a routed netlist),
  with its reject cases in CI. The RTL equals the synthesized netlist of `r4`
  and its routed netlist, and the signed-off netlist of `r6` (`eco_fix`),
  scan outputs aside, on all twelve runs (277,242 `clk` cycles).
- Revision A's layout and sign-off (above). Every macro signal pin has its
  own buffer, fixed in front of the pin edge after global placement. The ECO
  round repairs against sign-off's own parasitics of the database it starts
  from, so its timing at the start equals sign-off's (-0.341 ns and
  -0.130 ns on `r6`'s flow database by both), sizes the drivers whose
  extracted load nears their limit before it repairs, and repairs antennas
  with every net keeping its guides. The load fix that follows it
  (`make eco-fix`) sizes the drivers that the round's reroute took near
  their limit and routes only their nets, every other wire kept
  (`runs/eco_r6.rst`).
- A layout picture with the macros named and the cells coloured by unit
  (`scripts/layout_image.py`), a table of every macro pin's wire, load and
  slew (`scripts/macro_pins.tcl`), the verdict-loop reserve
  (`scripts/revb_reserve.tcl`) and the clock tree's make-up
  (`scripts/clock_tree_report.tcl`).
- Hand-off views (`make views`: GDS, abstract LEF, Liberty models at the slow
  and fast corners each written in a session of its own, netlist, SPEF and
  SDC) with a read-back check and its reject cases, and the integration
  document. `make check-views` passed on the signed-off database.
- Revision B: specification, a review of the plan given only the
  requirements and the plan (eleven findings, each with a bench case), the
  RTL and bench patch (`make revb`), the reference model, a bench of twelve
  runs that passes on the patched copy, formal proofs of the tracker at
  tolerance 0 against revision A and of the lag test at tolerances 1 to 3,
  each with a reject script, and the port trace against revision A on the
  RTL (`runs/revb_trace.rst`).
- Revision B's ECO (`make revb-eco`): the patch at cut points, placed in
  free sites with every old cell held, a timing repair against sign-off's
  parasitics of the start and then a sizing of the paths through the patch
  for the coupling its new wires add, and a route of the changed nets only.
  Its development run on `r6` passes sign-off, the scan shift, the reset
  check and the netlist trace (above; `runs/revb_eco.rst`).
- `make signoff` of revision A, run once from start to end in a clean clone
  (commit `4db41bc`), repeats `r6` and passes (above).
- Release 1.0: `make signoff` of commit `568a792` from an empty build passed
  every step of both levels (Release state, above).
- Release 1.1: `make signoff` of commit `f833654` from an empty build passed
  every step of the four levels, SIGNOFF PASS for `ubd_reva1` and `ubd_revb1`
  (Release state, above).

Open:

- The ECO round of revision A still routes every net. Only the load fix and
  revision B's ECO keep every other wire (`runs/eco_r6.rst`).
- The verdict loop's reserve that the plan asks of revision A, 1.2 ns at
  the slow corner, is short: 0.853 ns on the allocation fields that an
  opening loads, while the open flag keeps 1.373 ns
  (`runs/revb_reserve_r6.rst`). Revision B meets timing with +0.418 ns on
  that loop all the same, after its ECO sized the paths through the patch.
  Not raised, since a placement group needs a new flow run.
- The clock tree's skew is set by two tree nets that detour round the FIFO
  rows into the egress band and by the early keystream gate branch
  (`runs/clock_tree.rst`, measured on `r4`); nothing was changed.

Known weaknesses:

- Release 1.0: a frame cut after silent slots, followed by a new burst that
  opens with an encrypted frame, can take up to 29 cycles, because the cut
  frame's stale keystream blocks are popped only once its close reaches the
  XOR stage, and until then they count against the eight blocks in flight
  (`runs/cut_release_cause.rst`). A block held at the FIFO head can be taken
  for stale by the cut of the eighth allocation after it, and the FIFO count
  wraps (23 cycles), or it can decrypt that allocation's first payload word
  (data error). These are listed misses of `starts` and `review` in
  `signoff/pending`, and release 1.1 fixes them.
- Two lost fragments of one port in a row (for example the last of one SDU
  and the first of the next, both behind an uncorrectable header) join two
  SDUs without a flag; no sequence check can see it.
- The allocation tag that marks keystream blocks is 3 bits wide. Shared-block
  detection therefore also compares ONU, counter base and key slot. The
  stale test of a cut compares tag, key slot and block number only; release
  1.1 keeps a block held at the FIFO head out of it, and the argument that no
  other block of an older allocation with the same tag can be in the FIFO at
  a cut holds only within the stated rate (Specification, Keystream).
- Block numbers are 12 bits, so allocations of over 16,383 words would alias;
  GrantSize never reaches that within one frame.
- Four mutants survive the draw on release 1.0 and five on revision A1:
  three reset mutants of `ubd_egress` (`beat_keep`, `beat_last`,
  `full_words`), which change no port behaviour because each register is
  reloaded before it is read behind a reset valid bit, and `ubd_xor`'s
  look-ahead with `next_tag_match` stuck at 1 (90), which needs a head block
  of another allocation with the next word's slot and block number; no
  legal stimulus among several thousand swept cases gave it. On revision A1
  also mutant 9 (`passed` saturating at 2) survives: it delays the spending
  of a block held through headers, which only a gap of 10 or more cycles
  inside an allocation, outside the PHY contract, would show. Release 1.0's
  `starts` caught it through the timing of stale pops, which release 1.1
  removes. Mutant 109 is caught on A1 by a case of `review` added for it.
  Revisions B and B1 draw the same mutants; on them mutant 5
  (`u_phy_in.raw_burst_start` never reset) also survives, which the tool
  proves equivalent on A and A1 but not on B. By a reading of revision B's
  RTL it changes no port either: the register differs only in the first
  cycle after reset, when `in_valid` is still low, and the tracker and the
  header parser use the burst start only with a valid word (`word` in the
  tracker's opening, `track_open` in `ubd_xgem_parse`). No test is written
  for it, because none can catch it. B1 thus survives 5, 9, 26, 90, 98 and
  104 (27 of 30, 17 of 20), and release 1.0's B survived the same but 9.
- The SDU timeout limit is sampled in c4, a cycle before the check that
  uses it, so a write to `SDU_TIMEOUT` reaches the check one cycle later
  than before commit `2c9dd9c`. No bench case writes it during traffic.
- The scan outputs are unknown in functional mode after reset, since the
  last flop of each chain has no reset; they are not functional outputs.
- The Liberty models of the views carry no derate: the block's own timing
  with the constraints' 5% derates is 0.17 to 0.20 ns worse at the slow
  corner and 0.08 ns at the fast one on run `r6` (Integration, Views).
- Revision B: a silent ONU's grant that opens at most `late_tolerance` words
  before another burst's takes that burst unless the grant source leaves the
  gap; lateness is taken per burst (Design review, revision B).
- Limit against requirement: the locked limits give `cells = 64000` as the
  planned size where the requirements say about 32,000 cells; the block has
  68,355 logic cells (runs `r4` and `r6`), inside the 1.5 times size check.
- The output buffers of `m_axis_tdata` stand up to 1.1 mm from their ports
  (placed near the egress logic), so those port nets load their drivers
  with up to 300 fF; the ECO and the load fix size the drivers, but the
  ports' slew at the chip depends on these long wires.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`; the own checks of
`make signoff` also need Icarus Verilog and KLayout's Python module
(`$PYTHON_EXE`), and `make revb-equiv` needs sby with Yices. `make model` also
needs Debian's `rumur`, which it installs when it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants on revision A (open on the rows of `signoff/pending`) and on revision A1, the trace comparison's reject cases, then synthesis and placement with the placed-design checks and the early sign-off run |
| `make bench` | the testbench on the RTL through `signoff` |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make trace BUILD_A=rtl BUILD_B=...` | output ports of two builds (RTL folders or netlists) compared cycle by cycle over every bench run; `TRACE_IGNORE` leaves ports out (`scan_out` for a routed netlist) |
| `make model` | the two Murphi models of the fragment protocol (outside CI) |
| `make engines_sweep` | the keystream timing sweep |
| `make place` | synthesis, floorplan and global placement in `build/flow` |
| `make final` | the flow through routing and GDS |
| `make eco` | the ECO round on the routed block: sign-off's parasitics of it, repair against them, routing again, final report and GDS in `build/flow/results/ihp-sg13g2/ubd/eco` |
| `make eco2` | a further round, from `eco` into `eco2` |
| `make eco-fix` | the load fix on the ECO round's database: sign-off's parasitics of it, drivers near their load limit sized up, only their nets routed again, into `eco_fix` |
| `make signoff` | every level and its sign-off (outside CI): `make final`, `make eco` and `make eco-fix` (each stage skipped when a stamp shows it was built from the same content of its inputs), with the three ECOs' syntheses and cut netlists beside them; then the ECOs of revision B (`make revb-eco`, 4 threads) and of revision A1 (`make reva1-eco`, 4) beside `signoff run signoff/ubd.toml` and revision A's own checks with their reject tests and views, and revision B1's ECO (`make revb1-eco`, 4) as soon as revision B is written; `signoff run` of `ubd_revb`, `ubd_reva1` and `ubd_revb1` with the own checks, the verdict loop's slack, views and netlist traces of each; `signoff run --release` of `ubd_reva1` (after its sign-off) and `ubd_revb1` (beside its sign-off, at the end of the critical path). `RECORD=1` records the fixed revisions' sign-off runs, `RELEASE=0` leaves the release runs out, `SKIP_BUILD=1` signs off what is built. `UBD_THREADS` (default 4) sets revision A's sign-off threads. The sign-off part was run with `SKIP_BUILD=1` on the development levels (all chains at once: revision B's sign-off was stopped for memory, every step of A1 and B1 passed; `runs/cut_release_eco.rst`); the whole ran once for release 1.1 (`runs/release_1_1.rst`) |
| `make stage-md5` | MD5 sums of every layout stage's netlist, DEF without date lines and database, and of the syntheses, for a release record |
| `make views`, `make check-views` | the hand-off views of the signed-off database into `build/views`, and their read-back check (`VIEWS_RESULTS`, `VIEWS_SIGNOFF` choose another database and sign-off run) |
| `make revb` | revision B's RTL, bench and vectors in `build/revb` from `eco/revb.patch` |
| `make revb-equiv`, `make revb-equiv-rejects` | the tracker proofs of revision B and their reject cases |
| `make reva1`, `make revb1` | release 1.1's RTL, bench and vectors in `build/reva1` and `build/revb1`: revision A's and revision B's copies with `eco/cut_release.patch` |
| `make reva1-eco`, `make revb1-eco` | the functional ECO of release 1.1 on revision A's and revision B's signed-off databases, by revision B's ECO machinery with the cut points of `eco/cut_release.toml`, into the variants `reva1_eco` and `revb1_eco`; then the setup fix of `eco/cut_fix.tcl` on sign-off's extraction of each into `reva1` and `revb1`, with the final report and GDS |
| `make cut-verif` | release 1.1's benches (A1, and B and B1 at tolerances 0 to 3) and its RTL traces against release 1.0, with the beat check of the moved beats (`runs/cut_release_trace.rst`) |
| `make cut_timing` | the timing model's table of cut-frame latency for both releases (`runs/cut_release_timing.txt`) |
| `make revb-eco` | revision B's ECO on revision A's signed-off database into the variant `revb`: the patch, a timing repair against sign-off's parasitics of the start, and a route of the changed nets only |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
