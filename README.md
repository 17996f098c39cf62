# Wanganui-UBD

Wanganui-UBD is the upstream burst decryptor of one XG-PON OLT port. It takes
32-bit words from the port's FEC decoder, finds each allocation from the grant
history, checks and corrects the XGEM headers, decrypts the payload with an
AES-128 counter-mode keystream from three iterative engines, checks each
fragment against a per-port context, and sends every XGEM frame as a packet on
a 64-bit AXI4-Stream. It is built flat as level `ubd` (top `ubd_top`) on IHP
SG13G2 at 124.416 MHz, with 11 SRAM macros.

![global placement of run int6](runs/ubd_place.png)

The specification is in `doc/`: the design with its derivations
(Specification), the ports and registers (Interface) and the review of the
plan (Design review).

## Targets and results

Each figure names the run that gave it; the runs have records in `runs/`.
Figures come from the RTL of commit `75547f4` (placement `int6`, the bench
and the mutants), unless a row says otherwise. Later commits change documents,
run records and the TopMetal2 check only. The routed figures come from run
`route_int5` on the RTL of commit `2a7ab9c`.

| target | specification | result | run |
| --- | --- | --- | --- |
| payload latency, no backpressure | at most 22 cycles | 22 cycles | bench, `+test=workload` (`FIGURE payload_latency`) |
| keystream blocks in the heavy phase | at most 5.5 cycles a block | 4.794 cycles a block | bench, `+test=workload` (`FIGURE block_cycles`) |
| engines | 2 planned, 2 to 3 accepted | 3: two engines reach 73 cycles | `runs/engines_sweep.txt` |
| setup at the slow corner, global placement | within 5% of 8.037 ns (-0.40 ns) | -0.08 ns, TNS -1.1 ns (-0.38 ns on the RTL before it, `int5`) | `int6`, `runs/placement_timing.rst` |
| setup at the slow corner, routed (flow's own extraction) | 0 ns | -1.07 ns, TNS -27.9 ns, on the RTL of `2a7ab9c`; routing clean (0 DRC, 0 antenna, no overflow) | `route_int5` |
| hold | 0 ns | 7 violations in the flow's final report; the fast corner not measured by sign-off | `route_int5` |
| size | about 32,000 cells (specification's limit: 64,000 planned) | 68,473 cells, 1.002 mm2 without macros | `int6` synthesis |
| starting utilization on the L-shaped core | 52% | 53% at the floorplan (synthesized cells and macros), 60.2% at global placement; outline 2980 x 1862.5 um | `int6` |
| static IR drop | 3% per rail | not measured | |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30 (4 more proved equivalent), 16 of 20 | `signoff run --only mutants` at commit `75547f4` |
| fragment protocol models | no error in under five minutes | both pass (27 s and under 1 s) | `make model` |

The block is not signed off: no full `signoff run` has completed on a routed
database of the current RTL.

## Status

Closed:

- Specification, interface and review table; two Murphi models of the fragment
  protocol; the keystream timing sweep that sets `ENGINES = 3`.
- RTL of every unit with all 11 macros at full size; scan ports in the RTL with
  `scan_out` tied low.
- The self-checking testbench (twelve runs, about 15 s) against the Python
  reference model, passing on the RTL, with the mutants above the bars.
- Constraints for the `func` and `shift` modes, the ORFS flow with the
  L-shaped floorplan, macro and pin placement by query, the power grid, scan
  flop swap and chain stitching, and the clocking of the SRAMs from the
  register tree.
- CI: bench and mutants, then synthesis and placement with the gates on
  constraints, macros and supplies, `signoff run --early` and the placement
  check (which is seen to fail on a macro turned by 90 degrees), and the
  TopMetal2 check of a GDS (`scripts/check_topmetal2.py`, seen to fail on a
  layout with a TopMetal2 shape; it passes on the GDS of `route_int5`).

Open:

- Timing after routing. The route of `int5` reads -1.07 ns and 7 hold
  violations in the flow's final report (`runs/route_int5.rst`); the first
  routed runs showed long nets with more capacitance than global routing
  estimated (`runs/first_route.rst`, `runs/sram_clock.rst`).
- A full sign-off run in both modes, `make signoff`, the project's own checks
  (scan shift simulation, four-state simulation after reset, the clock-slew
  check), coverage and RTL freeze.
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

## Building

Tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`, which it installs when it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench and mutants, then synthesis and placement with the placed-design checks and the early sign-off run |
| `make bench` | the testbench on the RTL through `signoff` |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make model` | the two Murphi models of the fragment protocol (outside CI) |
| `make engines_sweep` | the keystream timing sweep |
| `make place` | synthesis, floorplan and global placement in `build/flow` |
| `make final` | the flow through routing and GDS |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
