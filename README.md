# Wanganui-UBD

Wanganui-UBD is the upstream burst decryptor of one XG-PON OLT port. It takes
32-bit words from the port's FEC decoder, finds each allocation from the grant
history, checks and corrects the XGEM headers, decrypts the payload with an
AES-128 counter-mode keystream from three iterative engines, checks each
fragment against a per-port context, and sends every XGEM frame as a packet on
a 64-bit AXI4-Stream. It is built flat as level `ubd` (top `ubd_top`) on IHP
SG13G2 at 124.416 MHz, with 11 SRAM macros.

![routed block of run r4 after its second ECO round, signal routing with supplies hidden](runs/ubd_layout.png)

The specification is in `doc/`: the design with its derivations
(Specification), the ports and registers (Interface) and the review of the
plan (Design review).

## Targets and results

The RTL is frozen at commit `2c9dd9c`. Every figure below names its run;
`runs/` has a record of each. The routed figures come from run `r4` (flow
and first ECO round of commit `2e6ba2a`) after a second ECO round run with
the recipe of `make eco2` and the ECO stage of commit `996742e` (in the
build's variant `eco2b`), measured by `signoff run -D flow=build/flow-r4
-D stage=eco2b --record` with every check (`runs/signoff_r4.rst`). The
first round alone is what `make signoff` of commit `2e6ba2a` rebuilt from a
clean checkout, with the same figures as `r4`; its result is in the last
column where it differs.

| target | specification | result after two ECO rounds | run | after one round (`make signoff`, `2e6ba2a`) |
| --- | --- | --- | --- | --- |
| payload latency, no backpressure | at most 22 cycles | 22 cycles | bench, `+test=workload` (`FIGURE payload_latency`), RTL `2c9dd9c` | |
| keystream blocks in the heavy phase | at most 5.5 cycles a block | 4.794 cycles a block | bench, `+test=workload` (`FIGURE block_cycles`) | |
| engines | 2 planned, 2 to 3 accepted | 3: two engines reach 73 cycles | `runs/engines_sweep.txt` | |
| setup, slow corner, extracted | 0 ns | +0.101 ns | `r4`, sign-off | -0.018 ns on 2 endpoints (-0.453 ns before the ECO) |
| hold, every corner | 0 ns | +0.039 ns (fast corner) | `r4`, sign-off | +0.015 ns (-0.258 ns before the ECO) |
| slew, capacitance, fanout | Liberty and SDC limits | two key store outputs at 71.27 and 71.17 fF for 64 fF, and one ONU table input at 0.5972 ns of slew for 0.5952 (slow corner); fanout met | `r4`, sign-off | three key store outputs, up to 71.22 fF |
| routing rules, DRC | none broken | 0 router violations; 0 DRC markers from the kit's main rules (the extra latch-up rules left out, as at a release over 10,000 cells) | `r4`, sign-off | the same |
| LVS | every pin and port on its net | passes | `r4`, sign-off | passes |
| clock slew | 150 ps (sign-off) | 76.5 ps at worst | `r4`, sign-off | 152.8 ps on one flop |
| port skew | 0.5 ns from the mean at port registers (sign-off) | 0.434 ns | `r4`, sign-off | 0.453 ns |
| size | about 32,000 cells (specification's limit: 64,000 planned) | 68,355 logic cells (143,621 with the synthesis buffers); the size check, at most 1.5 times the plan, passes | `r4`, sign-off | |
| starting utilization on the L-shaped core | 52% | 51.9% (0.944 mm2 of synthesized cells and 1.442 mm2 of macros); 53.2% after routing; outline 2980 x 1862.5 um | `r4` | |
| static IR drop | 3% per rail | 0.29% (3.5 mV), static, fed at the TopMetal1 supply pins | `r4`, sign-off | 0.30% |
| power | none set | 90.6 mW on the bench workload, typical corner | `r4`, sign-off | 90.5 mW |
| clock leaves near `ubd_tracker` and `ubd_regs` | at most six sinks | 6; no clock net over 8 loads | `r4`, `scripts/check_clock_leaves.py` | the same |
| scan | eight chains, every scan flop | 8 chains of 1184 to 1190 flops on `clk` and 94 on `pclk` shift | `r4`, `scripts/scan_shift.sh` | the same |
| control outputs after reset | never unknown | known over 1024 cycles | `r4`, `scripts/reset_xcheck.sh` | the same |
| TopMetal2 | none in the block | none | `r4`, `scripts/check_topmetal2.py` | none |
| coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | `r4` sign-off, RTL `2c9dd9c` | |
| mutants caught | 85% of 30, and 70% of 20 in control logic | passes (28 of 30 and 16 of 20 at RTL freeze) | `r4` sign-off, RTL `2c9dd9c` | |
| fragment protocol models | no error in under five minutes | both pass (27 s and under 1 s) | `make model` | |

The block is not signed off. The run's verdict was SIGNOFF FAIL: electrical
is open in `signoff/pending`, and slack and clocks failed only because their
pending rows had nothing left to cover. With those rows removed, the same run
again on the same database (commit `3797723`, every check) read
`SIGNOFF OPEN ubd (not signed off): 29 passed; open: electrical`.

## Status

Closed:

- Specification, interface and review table; two Murphi models of the fragment
  protocol; the keystream timing sweep that sets `ENGINES = 3`.
- RTL of every unit with all 11 macros at full size; scan ports in the RTL with
  `scan_out` tied low. RTL freeze at commit `2c9dd9c`, whose last change split
  the fragment check's age test into two compares after the sign-off run on
  `route_int5` found it on the worst paths. The cell area at the floorplan is
  0.944 mm2 of synthesized cells (buffers aside) with 1.442 mm2 of macros,
  which sets W = 2980 um at the 52% starting utilization.
- The self-checking testbench (twelve runs, about 15 s) against the Python
  reference model, passing on the RTL and on the synthesized and routed
  netlists (sign-off's gatesim), with the mutants above the bars and 90%
  coverage.
- Constraints for the `func` and `shift` modes; the ORFS flow with the
  L-shaped floorplan, macro and pin placement by query, the power grid, scan
  flop swap and chain stitching, the clocking of the SRAMs from the register
  tree, clock leaves of six sinks and clock nets split to the fanout limit;
  the ECO stage on the routed block.
- The floorplan of run `r4`: the key store row stands against the lower FIFO
  row, so that no macro row divides the south strip. Run `r3`, with the row
  across the strip, routed 486 nets over 100 um longer than their span and
  read -0.837 ns after its ECO; `r4` routed 276 such nets and read
  -0.018 ns after one ECO round and +0.101 ns after two
  (`runs/route_r4.rst`).
- A routed GDS of the full design, and a sign-off run on it in both modes at
  the slow, typical and fast corners with every check completed, DRC and
  mutants included (`runs/signoff_r4.rst`).
- Two ECO rounds: the second repairs what the first round's new wires
  broke, and each moves registers that hang on a clock net across a macro
  row behind a buffer of their own. After the second round setup, hold,
  clock slew and port skew pass at sign-off (`runs/signoff_r4.rst`).
- `make signoff` ran end to end from a clean checkout of commit `2e6ba2a`
  (then with one ECO round) with 7 threads in 2 h 40 min: the flow, the ECO,
  `signoff run` with `--record`, and the own checks of the routed level,
  each passing, with their reject tests, each seeing its check fail on a
  broken copy: the scan shift simulation, the four-state simulation after
  reset, the clock leaf count, the placement and utilization check and the
  TopMetal2 check.
- CI: bench, coverage and mutants, then synthesis and placement with the gates
  on constraints, macros and supplies, `signoff run --early`, the placement
  check and the reject tests of the placement and TopMetal2 checks.

Open (the misses stand in `signoff/pending`):

- Electrical: two outputs of the upper key store macro 7 fF over their
  64 fF limit, on the wires to their capture registers, and one ONU table
  input 2 ps over its slew limit, on a wire of the second round's reroute.
  The ECO stage removes every signal wire before detailed routing, because
  the router could not route around the old ones (`runs/route_r2.rst`), so
  the wires it repairs against are not the ones that it routes, and each
  round leaves small new misses.
- `make signoff` as it now stands, with the second ECO round, has not
  been run from a clean checkout; its parts ran on run `r4`.
- Revision B.

Known weaknesses:

- Two lost fragments of one port in a row (for example the last of one SDU
  and the first of the next, both behind an uncorrectable header) join two
  SDUs without a flag; no sequence check can see it.
- The allocation tag that marks keystream blocks is 3 bits wide. Shared-block
  detection therefore also compares ONU, counter base and key slot, and the
  blocks of a cut frame are released when the cut is seen.
- Block numbers are 12 bits, so allocations of over 16,383 words would alias;
  GrantSize never reaches that within one frame.
- Six mutants survive the draw: three reset mutants of `ubd_egress`
  (`beat_keep`, `beat_last`, `full_words`), which change no port behaviour
  because each register is reloaded before it is read behind a reset valid
  bit, and three in the look-ahead popping of `ubd_xor`, which only move the
  cycle in which a stale keystream block is popped; no bench case found a
  word at the latency bound that they delay.
- The SDU timeout limit is sampled in c4, a cycle before the check that
  uses it, so a write to `SDU_TIMEOUT` reaches the check one cycle later
  than before commit `2c9dd9c`. No bench case writes it during traffic.
- The ECO stage's own timing after its second extraction disagrees with
  sign-off (run `r4`: -0.449 ns against -0.018 ns on the same database),
  while its first extraction, of the database that it reads, gives sign-off's
  figure (-0.018 ns at the start of the second round); the cause was not
  traced.
- The scan outputs are unknown in functional mode after reset, since the
  last flop of each chain has no reset; they are not functional outputs.

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`; the own checks of
`make signoff` also need Icarus Verilog and KLayout's Python module
(`$PYTHON_EXE`). `make model` also
needs Debian's `rumur`, which it installs when it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants, then synthesis and placement with the placed-design checks and the early sign-off run |
| `make bench` | the testbench on the RTL through `signoff` |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make model` | the two Murphi models of the fragment protocol (outside CI) |
| `make engines_sweep` | the keystream timing sweep |
| `make place` | synthesis, floorplan and global placement in `build/flow` |
| `make final` | the flow through routing and GDS |
| `make eco` | the ECO stage on the routed block: extraction, repair against the extracted wires, routing again, final report and GDS in `build/flow/results/ihp-sg13g2/ubd/eco` |
| `make eco2` | a second ECO round, from the first round's result into `build/flow/results/ihp-sg13g2/ubd/eco2` |
| `make signoff` | `make final`, `make eco` and `make eco2`, then `signoff run signoff/ubd.toml` and the own checks with their reject tests (outside CI; 2 h 40 min with `THREADS=7` on commit `2e6ba2a`, before the second round was added, which takes about 50 minutes more) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
