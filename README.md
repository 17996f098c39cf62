# Wanganui-UBD

Wanganui-UBD is the upstream burst decryptor of one XG-PON OLT port. It takes
32-bit words from the port's FEC decoder, finds each allocation from the grant
history, checks and corrects the XGEM headers, decrypts the payload with an
AES-128 counter-mode keystream from three iterative engines, checks each
fragment against a per-port context, and sends every XGEM frame as a packet on
a 64-bit AXI4-Stream. It is built flat as level `ubd` (top `ubd_top`) on IHP
SG13G2 at 124.416 MHz, with 11 SRAM macros.

![placement](runs/ubd_place.png)

The specification is in `doc/`: the design and its derivations (Specification),
the ports and registers (Interface) and the review of the plan (Design review).

## Targets and results

Figures come from the runs named; each run has a record in `runs/`.

TARGETS_TABLE

## Status

STATUS_TEXT

## Building

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end,
Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also
needs Debian's `rumur`, which it installs when it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the test command: bench and mutants, then synthesis and placement with the placed-design checks and the early sign-off run |
| `make bench` | the self-checking testbench on the RTL through `signoff` |
| `make vectors` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make model` | the two Murphi models of the fragment protocol (outside CI) |
| `make engines_sweep` | the keystream timing sweep that sets `ENGINES` |
| `make -f flow/flow.mk place` | synthesis, floorplan and placement in `build/flow` |
| `make -f flow/flow.mk final` | the flow through routing and GDS |

The build folder `build/` may be a link to a cache folder. Every result is
rebuilt from the committed files.
