# Wanganui-UBD

Wanganui-UBD is the upstream burst decryptor of one XG-PON OLT port. It takes
32-bit words from the port's FEC decoder, finds each allocation from the grant
history, checks and corrects the XGEM headers, decrypts the payload with an
AES-128 counter-mode keystream from three iterative engines, checks each
fragment against a per-port context, and sends every XGEM frame as a packet on
a 64-bit AXI4-Stream. It is built flat as level `ubd` (top `ubd_top`) on IHP
SG13G2 at 124.416 MHz, with 11 SRAM macros.

![routed block of run r3, signal routing with supplies hidden](runs/ubd_layout.png)

The specification is in `doc/`: the design with its derivations
(Specification), the ports and registers (Interface) and the review of the
plan (Design review).

## Targets and results

The RTL is frozen at commit `2c9dd9c`. Every figure below names its run;
`runs/` has a record of each. The routed figures come from run `r2` (flow of
commit `ac1e1ad`, fragment band 80 um) after the ECO stage of commit
`1d588bd`, measured by
`signoff run -D flow=build/flow-r2 -D stage=eco` with every check but DRC and
mutants. The committed floorplan is that of run `r3` (band 150 um), whose
figures are given where they exist.

| target | specification | result | run |
| --- | --- | --- | --- |
| payload latency, no backpressure | at most 22 cycles | 22 cycles | bench, `+test=workload` (`FIGURE payload_latency`), RTL `2c9dd9c` |
| keystream blocks in the heavy phase | at most 5.5 cycles a block | 4.794 cycles a block | bench, `+test=workload` (`FIGURE block_cycles`) |
| engines | 2 planned, 2 to 3 accepted | 3: two engines reach 73 cycles | `runs/engines_sweep.txt` |
| setup, slow corner, extracted | 0 ns | -0.703 ns, 150 endpoints, TNS -24.8 ns (-2.081 ns before the ECO); run `r3` after its ECO: -0.837 ns, 130 endpoints, TNS -37.0 ns | `r2` ECO, `r3` ECO, sign-off |
| hold, every corner | 0 ns | met at slow, typical and fast (-0.061 ns before the ECO) | `r2` ECO, sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 9 slew and 10 capacitance pins over at the slow corner, 2 SRAM outputs 3% over their capacitance limit at the typical corner; fanout met | `r2` ECO, sign-off |
| routing rules | none broken | met on `r2` as routed by the flow; the ECO result broke 19,196 minimum-area rules, because the stage wrote its database after extraction, which drops the router's patches (fixed in `d94fd4c`, not yet re-measured) | `r2`, sign-off |
| clock slew and port skew | 150 ps, 0.5 ns from the mean at port registers (sign-off) | 166 ps on two flops at the typical corner (`r2`); 237 ps on two flops and 0.62 ns on 9 of 523 port registers (`r3` ECO) | sign-off |
| size | about 32,000 cells (specification's limit: 64,000 planned) | 68,355 logic cells (143,621 with the synthesis buffers); the size check, at most 1.5 times the plan, passes | `r2`, sign-off |
| starting utilization on the L-shaped core | 52% | 51.95% (0.944 mm2 of synthesized cells and 1.442 mm2 of macros); 63.3% after routing; outline 2980 x 1862.5 um | `r2` |
| static IR drop | 3% per rail | 0.19% (2.3 mV), static, fed at the TopMetal1 supply pins | `r2` ECO, sign-off |
| DRC | no violation | not decided: every rule group of the kit's deck found 0 on `route_int5` and `r2`, the latch-up groups were still running after more than two hours when the runs were stopped | `r2`, sign-off |
| LVS | every pin and port on its net | passes | `r2`, sign-off |
| clock leaves near `ubd_tracker` and `ubd_regs` | at most six sinks | 6 (229 leaves) | `r2`, `scripts/check_clock_leaves.py` |
| scan | eight chains, every scan flop | 8 chains of 1186 to 1188 flops on `clk` and 94 on `pclk` shift | `r2`, `scripts/scan_shift.sh` |
| control outputs after reset | never unknown | known over 1024 cycles | `r2`, `scripts/reset_xcheck.sh` |
| TopMetal2 | none in the block | none | `r2`, `scripts/check_topmetal2.py` |
| coverage | 90% of lines and branches | 99.7% of lines, 98.9% of branches | sign-off, RTL `2c9dd9c` |
| mutants caught | 85% of 30, and 70% of 20 in control logic | 93.3% (28 of 30) and 80% (16 of 20) | `signoff run --only mutants`, RTL `2c9dd9c` |
| fragment protocol models | no error in under five minutes | both pass (27 s and under 1 s) | `make model` |

The block is not signed off. No sign-off run has given SIGNOFF PASS: setup
and electrical stand in `signoff/pending`, and DRC has not completed.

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
  tree and clock leaves of six sinks; the ECO stage on the routed block.
- A routed GDS of the full design, and sign-off runs on it in both modes
  with every check but DRC completed (`runs/signoff_int5.rst`,
  `runs/route_r2.rst`).
- The own checks of the routed level, each seen to fail on a broken copy:
  the scan shift simulation, the four-state simulation after reset, the
  clock leaf count, the placement and utilization check and the TopMetal2
  check. `make signoff` rebuilds the level and runs them with `signoff`.
- CI: bench, coverage and mutants, then synthesis and placement with the gates
  on constraints, macros and supplies, `signoff run --early`, the placement
  check and the reject tests of the placement and TopMetal2 checks.

Open (the misses stand in `signoff/pending`):

- Setup after routing: -0.703 ns at sign-off on run `r2` after the ECO
  stage. The worst paths run from the fragment-context read registers
  through the fragment check along the fragment band. The ECO stage removes
  every signal wire before detailed routing, because the router could not
  route around the old ones (`runs/route_r2.rst`), so the wires it repairs
  against are not the ones that it routes.
- Electrical: slew and capacitance pins just over their limits at the slow
  corner, and two SRAM outputs at the typical corner.
- Clock slew: two flops at 166 ps at the typical corner against sign-off's
  150 ps, at the end of a long tree net.
- DRC: the kit's latch-up rule groups did not finish within the runs; every
  other group found nothing.
- Run `r3` (the committed floorplan) after its ECO was measured by the
  timing checks of sign-off only: -0.837 ns, a `pclk` root buffer with 16
  loads, 237 ps of clock slew on two flops and 0.62 ns of port skew on nine
  grant registers (`runs/route_r2.rst`).
- `make signoff` has not been run end to end from a clean checkout; its
  parts ran separately on runs `r2` and `r3`.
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
- The ECO stage's own timing after its second extraction disagreed with
  sign-off on run `r2` (-1.264 ns against -0.703 ns); the cause was not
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
| `make signoff` | `make final` and `make eco`, then `signoff run signoff/ubd.toml` and the own checks with their reject tests (outside CI, about four hours; the kit's latch-up rules alone take over two) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
