# Ruteng-RA

Ruteng-RA is the CCIX request agent of an emulator host-interface chip. It lets an accelerator model
running in a hardware emulator hold up to 1,024 lines of host memory coherently: a four-way directory
of 256 sets tracks every line in the CCIX states, sixteen SRAM macros hold the data copy, a pending
table tracks and replays the host requests, and the snoop responder answers the home agent within six
cycles (seven for the first data beat) while the model is paused to hear of each state change. It is one
flat ASAP7 block with 23 SRAM macros, clocked at 900 MHz at the SS corner.

![Placed block](doc/images/place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports, messages and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the model checking in
[doc/model_checking.rst](doc/model_checking.rst) and the test plan in
[doc/verification.rst](doc/verification.rst).

## Status

The design is not signed off. The RTL is complete at full size, passes its testbench, its mutation and
coverage bars, and the four-state reset check. The physical flow runs through the clock tree and a
global route without overflow, and the stages for detailed routing, extraction and GDS are written.
Timing after the tree is not met (see the table), no full sign-off run has been made, and the RTL is
not frozen yet. The placement figures use ideal clocks and parasitics estimated from placement, and
the clock-tree and global-route figures use propagated clocks with estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, setup slack >= 0 | +9.0 ps after placement | [first closing placement](runs/2026-12-22-placement-closed.rst), commit 4dbabe3 |
| Main clock after the clock tree | same | -38.8 ps on `clk_core`, -335 ps on the reset-to-output bound | [clock tree](runs/2026-12-22-clock-tree.rst), commit b3dff76 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +5.0 ps after placement, -88.1 ps after the clock tree (scan-in pins) | same |
| Global routing overflow on M2 to M7 | 0 | 0 (21.5% of tracks used) | [clock tree](runs/2026-12-22-clock-tree.rst) |
| Dataless snoop latency | <= 6 cycles | 6 (RTL bench) | `signoff ... --only bench`, commit 4dbabe3 |
| First data beat of a snoop hit | <= 7 cycles | 6 (RTL bench) | same |
| Receive line rate | <= 2.0 cycles per line | 2.00 (RTL bench) | same, run `workload` |
| Transmit line rate | <= 2.0 cycles per line | 2.00 (RTL bench) | same, run `workload` |
| Cells | about 50,000 | 81,254 synthesized, 79,629 standard cells placed, taps aside | [placement record](runs/2026-12-22-placement-closed.rst) |
| Utilization at the floorplan | 52% | 51.9% (311.7 x 240.0 um core) | same |
| SLVT share | <= 32% of cells | 0% after placement | same |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff ... --only mutants`, commit 4dbabe3 |
| Line and branch coverage | 90%, 90% | 96.2%, 94.0% | `signoff ... --only coverage` |
| Static IR drop | <= 3% per rail | not measured | |
| Latencies and line rate on the routed netlist | as above | not run | |

The latency and line-rate figures are the worst over every bench run on the RTL, printed as
`FIGURE` lines. They rest on typical-only SRAM models and are estimates until the routed netlist runs.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/ruteng_ra.toml` signs the design off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make, `rumur` for the model checks, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (22 minutes in a clean clone on this machine): bench, sign-off groups lock, design, bench, mutants and coverage, the four-state reset check, the flow through detailed placement, the early sign-off run on the placed database, and the floorplan check |
| `make test-check-floorplan` | Shows the floorplan check failing on seven damaged copies of the placed design |
| `make model-broken` | Shows each Murphi model failing on its broken variants |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make xcheck` | Four-state Icarus run: no control output is unknown after reset |
| `make model` | Runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`, `make route`, `make final` | The flow stages, each saving its database in `build/flow/`; `final` also streams `build/flow/final.gds` |
| `make scan-shift` | Flushes a pattern through every scan chain of `build/flow/final.v` (`SCAN_NETLIST=` for another netlist); `make test-scan-shift` shows it failing on damaged netlists |
| `make signoff` | Builds to GDS, runs `signoff run signoff/ruteng_ra.toml --record` and the project's own checks, see [doc/signoff.rst](doc/signoff.rst) |

`build/` is a scratch folder. Every result is rebuilt from the committed files.
