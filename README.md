# Wanganui-UBD

Wanganui-UBD is the upstream burst decryptor of one XG-PON OLT port. It takes
32-bit words from the port's FEC decoder, finds each allocation from the grant
history, checks and corrects the XGEM headers, decrypts the payload with an
AES-128 counter-mode keystream from three iterative engines, checks each
fragment against a per-port context, and sends every XGEM frame as a packet on
a 64-bit AXI4-Stream. It is built flat as level `ubd` (top `ubd_top`) on IHP
SG13G2 at 124.416 MHz, with 11 SRAM macros.

![routed block of run r6 before its ECO round: macros by name, standard cells coloured by unit, routing hidden (scripts/layout_image.py)](runs/ubd_layout.png)

The specification is in `doc/`: the design with its derivations
(Specification), the ports and registers (Interface), the review of the plan
and of revision B (Design review), and how a chip places and uses the block
(Integration).

## Release state

Revision A is not signed off. The best routed database is still run `r4`
after two ECO rounds (variant `eco2b`, flow of commit `2e6ba2a`), whose
sign-off read `SIGNOFF OPEN ubd (not signed off): 29 passed; open:
electrical` (`runs/signoff_r4.rst`). This session's flow (run `r6`, with a
buffer at every macro pin) removed the macro pin misses at the flow's
database, and its ECO now times against sign-off's own parasitics, but no
`make signoff` of the final commit has finished: the clean run's ECO round
first left 58 nets unrouted, and after the fix it routed them and left one
router violation (`runs/eco_r6.rst`).

Release 1.0 is not made. Revision B is specified, patched, verified on the
RTL and proved equal to revision A at tolerance 0, but its ECO on the routed
database is not built: the script added 648 cells for a goal of 250 and did
not route clean on run `r4` (`runs/revb_eco.rst`), so `ubd_revb` has no
sign-off run and no hand-off views.

## Targets and results

The RTL is frozen at commit `2c9dd9c`. The column "r4" is run `r4` after two
ECO rounds (flow of commit `2e6ba2a`, variant `eco2b`), measured by
`signoff run --record` with every check (`runs/signoff_r4.rst`,
`runs/signoff.csv`). The column "r6 flow" is this session's flow of commit
`10b9f4b` (macro pin buffers), at the flow's database before any ECO, with
sign-off's `slack`, `electrical` and `clocks` checks only: `make final` in a
clean checkout repeated the development run `r6` exactly (the same
global-route and repair figures). The ECO round of the clean run with the last fix (commit `dcbf51b`) was stopped unfinished.

| target | specification | result | run |
| --- | --- | --- | --- |
| payload latency, no backpressure | at most 22 cycles | 22 cycles | bench, `+test=workload` (`FIGURE payload_latency`), RTL `2c9dd9c` |
| keystream blocks in the heavy phase | at most 5.5 cycles a block | 4.794 cycles a block | bench, `+test=workload` (`FIGURE block_cycles`) |
| engines | 2 planned, 2 to 3 accepted | 3: two engines reach 73 cycles | `runs/engines_sweep.txt` |
| setup, slow corner, extracted | 0 ns | r4: +0.101 ns; r6 flow: -0.341 ns on 25 endpoints | sign-off |
| hold, every corner | 0 ns | r4: +0.039 ns (fast); r6 flow: -0.130 ns (slow, SRAM data inputs) | sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | r4: two key store outputs at 71.27 and 71.17 fF for 64 fF, one ONU table input at 0.5972 ns for 0.5952; r6 flow: no macro pin over its limit, two `u_xor.out_body` flops at up to 322.5 fF for 300 | sign-off |
| routing rules, DRC | none broken | r4: 0 router violations, 0 DRC markers from the kit's main rules (latch-up rules left out, as at a release over 10,000 cells) | sign-off |
| LVS | every pin and port on its net | r4: passes | sign-off |
| clock slew | 150 ps (sign-off) | r4: 76.5 ps; r6 flow: 167.3 ps on three key store capture registers (typical corner) | sign-off |
| port skew | 0.5 ns from the mean at port registers (sign-off) | r4: 0.434 ns | sign-off |
| outline | die area at most 5,551,000 um2 | 2980 x 1862.5 um, 5,550,250 um2 | floorplan of `r4` and `r6` |
| size | about 32,000 cells (specification's limit: 64,000 planned) | r4: 68,355 logic cells (143,621 with the synthesis buffers), inside the 1.5 times size check; r6 adds 1,124 macro pin buffers | sign-off |
| starting utilization on the L-shaped core | 52% | 51.9% (0.944 mm2 of synthesized cells and 1.442 mm2 of macros) | floorplan |
| static IR drop | 3% per rail | r4: 0.29% (3.5 mV), fed at the TopMetal1 supply pins | sign-off |
| power | none set | r4: 90.6 mW on the bench workload, typical corner | sign-off |
| clock leaves near `ubd_tracker` and `ubd_regs` | at most six sinks | r4: 6 (237 leaves, 182 of them at six); no clock net over 8 loads | `scripts/check_clock_leaves.py`, `scripts/revb_reserve.tcl` |
| verdict-loop reserve for revision B | 1.2 ns at the slow corner (plan) | r4: 0.829 ns on the allocation fields loaded at an opening; 1.373 ns on the open flag itself | `scripts/revb_reserve.tcl` |
| scan | eight chains, every scan flop | r4: 8 chains of 1184 to 1190 flops on `clk` and 94 on `pclk` shift | `scripts/scan_shift.sh` |
| control outputs after reset | never unknown | r4: known over 1024 cycles | `scripts/reset_xcheck.sh` |
| TopMetal2 | none in the block | r4: none | `scripts/check_topmetal2.py` |
| coverage | 90% of lines and branches | 99.86% of lines, 99.02% of branches | CI on commit `47d55b2` |
| mutants caught | 85% of 30, and 70% of 20 in control logic | 29 of 30 and 17 of 20 | CI on commit `47d55b2` |
| fragment protocol models | no error in under five minutes | both pass (27 s and under 1 s) | `make model` |

## Status

Closed:

- Specification, interface and review table; two Murphi models of the fragment
  protocol; the keystream timing sweep that sets `ENGINES = 3`.
- RTL of every unit with all 11 macros at full size; scan ports in the RTL with
  `scan_out` tied low; RTL freeze at commit `2c9dd9c`.
- The self-checking testbench (twelve runs) against the Python reference
  model, with the mutants above the bars and 90% coverage. The `starts` run
  now has a directed case in which the cycle of a stale keystream block's
  pop decides whether a word meets 22 cycles; it catches two of the three
  `ubd_xor` look-ahead mutants that survived before.
- `make trace`: every output port of two builds compared cycle by cycle over
  every bench run (RTL against RTL, the synthesized or a routed netlist),
  with its reject cases in CI. The RTL equals the synthesized netlist of `r4`
  and its routed netlist (scan outputs aside) on all twelve runs.
- Macro pins: every signal pin of every macro has its own buffer, fixed in
  the first row in front of the pin edge after global placement. On the
  flow's routed database of `r6` every macro data pin is under 18% of its
  limit, against 111% on `r4` (`runs/macro_pins_r6.rst`).
- The ECO stage reads sign-off's parasitics of the database it starts from,
  so its timing equals sign-off's (-0.341 ns and -0.130 ns on `r6`'s flow
  database by both). The cause of the old disagreement was a second
  extraction in one session, which scaled capacitance again
  (`runs/eco_r6.rst`).
- A layout picture with the macros named and the cells coloured by unit
  (`scripts/layout_image.py`), a table of every macro pin's wire, load and
  slew (`scripts/macro_pins.tcl`), the verdict-loop reserve
  (`scripts/revb_reserve.tcl`) and the clock tree's make-up
  (`scripts/clock_tree_report.tcl`).
- Hand-off views (`make views`: GDS, abstract LEF, Liberty models at the slow
  and fast corners each written in a session of its own, netlist, SPEF and
  SDC) with a read-back check and its reject cases, and the integration
  document.
- Revision B: specification, a review of the plan given only the
  requirements and the plan (eleven findings, each with a bench case), the
  RTL and bench patch (`make revb`), the reference model, a bench of twelve
  runs that passes on the patched copy, formal proofs of the tracker at
  tolerance 0 against revision A and of the lag test at tolerances 1 to 3,
  each with a reject script, and the port trace against revision A
  (`runs/revb_trace.rst`).

Open:

- Revision A's sign-off: no run of this session's flow and ECO has passed
  sign-off. The first clean ECO round left 58 nets without global routes
  and so without wires; the fix (the changed nets lose their wires before the
  global route, and nets still without wires are routed on their own) routed
  them all and left one router violation (`runs/eco_r6.rst`). The flow's
  database of `r6` itself misses setup by 0.341 ns, hold by 0.130 ns, clock
  slew by 17 ps and two flop loads by 23 fF, which the ECO round is there to
  repair.
- The ECO still routes every net of the block in each round. Routing only the
  changed nets left 137 violations that a second pass over the nets they named
  did not reduce, after two other attempts failed for other causes
  (`runs/eco_r6.rst`).
- The verdict loop's reserve for revision B is short: 0.812 ns at the slow corner on the allocation fields that an opening loads, against the plan's 1.2 ns, while the compare and the open flag keep 1.371 ns
  (`runs/revb_reserve_r6.rst`).
- The clock tree's skew is set by two tree nets that detour round the FIFO
  rows into the egress band and by the early keystream gate branch
  (`runs/clock_tree.rst`); nothing was changed, since each fix needs a new
  flow run.
- Revision B's ECO on the routed database (648 cells added for a goal of 250,
  routing not clean), its sign-off, its views and release 1.0.
- `signoff run --release`: not run, since no database of revision A passes.

Known weaknesses:

- A frame cut after silent slots, followed by a new burst that opens with an
  encrypted frame, can take 23 to 29 cycles: the cut frame's stale keystream
  blocks are popped only once its close reaches the XOR stage, and until then
  they count against the eight blocks in flight. Found by a sweep of such
  cases (cut after 45 words, 8 to 30 silent slots, then an 8-byte frame); no
  bench run holds the case, and the frozen RTL is unchanged.
- Two lost fragments of one port in a row (for example the last of one SDU
  and the first of the next, both behind an uncorrectable header) join two
  SDUs without a flag; no sequence check can see it.
- The allocation tag that marks keystream blocks is 3 bits wide. Shared-block
  detection therefore also compares ONU, counter base and key slot, and the
  blocks of a cut frame are released when the cut is seen.
- Block numbers are 12 bits, so allocations of over 16,383 words would alias;
  GrantSize never reaches that within one frame.
- Four mutants survive the draw: three reset mutants of `ubd_egress`
  (`beat_keep`, `beat_last`, `full_words`), which change no port behaviour
  because each register is reloaded before it is read behind a reset valid
  bit, and one of `ubd_xor`'s look-ahead (`next_tag_match` stuck at 1), which
  needs the delay line's head to be the second header word of a frame whose
  next word uses a block of another allocation; no legal stimulus among about
  600 swept cases gave it.
- The SDU timeout limit is sampled in c4, a cycle before the check that
  uses it, so a write to `SDU_TIMEOUT` reaches the check one cycle later
  than before commit `2c9dd9c`. No bench case writes it during traffic.
- The scan outputs are unknown in functional mode after reset, since the
  last flop of each chain has no reset; they are not functional outputs.
- The Liberty models of the views carry no derate: the block's own timing
  with the constraints' 5% derates is about 0.18 ns worse at the slow corner
  and 0.08 ns at the fast one (Integration, Views).
- Revision B: a silent ONU's grant that opens at most `late_tolerance` words
  before another burst's takes that burst unless the grant source leaves the
  gap; lateness is taken per burst (Design review, revision B).
- Limit against requirement: the locked limits give `cells = 64000` as the
  planned size where the requirements say about 32,000 cells; the block has
  68,355 (run `r4`) logic cells, inside the 1.5 times size check.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`; the own checks of
`make signoff` also need Icarus Verilog and KLayout's Python module
(`$PYTHON_EXE`), and `make revb-equiv` needs sby with Yices. `make model` also
needs Debian's `rumur`, which it installs when it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants, the trace comparison's reject cases, then synthesis and placement with the placed-design checks and the early sign-off run |
| `make bench` | the testbench on the RTL through `signoff` |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make trace BUILD_A=rtl BUILD_B=...` | output ports of two builds (RTL folders or netlists) compared cycle by cycle over every bench run; `TRACE_IGNORE` leaves ports out (`scan_out` for a routed netlist) |
| `make model` | the two Murphi models of the fragment protocol (outside CI) |
| `make engines_sweep` | the keystream timing sweep |
| `make place` | synthesis, floorplan and global placement in `build/flow` |
| `make final` | the flow through routing and GDS |
| `make eco` | the ECO round on the routed block: sign-off's parasitics of it, repair against them, routing again, final report and GDS in `build/flow/results/ihp-sg13g2/ubd/eco` |
| `make eco2` | a further round, from `eco` into `eco2` |
| `make signoff` | `make final` and `make eco`, then `signoff run signoff/ubd.toml` and the own checks with their reject tests (outside CI; its flow stage takes about 95 minutes with 7 threads and its ECO round about 45 minutes with 14; no run of the final commit has finished) |
| `make views` | the hand-off views of a routed database into `build/views` (`VIEWS_RESULTS`, `VIEWS_SIGNOFF` choose the database and sign-off run) |
| `make revb` | revision B's RTL, bench and vectors in `build/revb` from `eco/revb.patch` |
| `make revb-equiv`, `make revb-equiv-rejects` | the tracker proofs of revision B and their reject cases |
| `make revb-eco` | revision B's ECO on revision A's routed database (not yet within its goal) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
