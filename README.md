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

The design is not signed off. The RTL is complete at full size and passes its testbench. The
physical flow runs through placement. Clock tree, routing, GDS and the full sign-off run are not
done yet, so no layout figure below is a sign-off figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C with OCV | 1.111 ns, slack >= 0 | see placement record | [runs/](runs/README.md) |
| Dataless snoop latency | <= 6 cycles | 6 (RTL bench) | `make bench`, run `snoop_burst` |
| First data beat of a snoop hit | <= 7 cycles | 6 (RTL bench) | `make bench`, run `snoop_burst` |
| Receive line rate | <= 2.0 cycles per line | 2.00 (RTL bench) | `make bench`, run `workload` |
| Transmit line rate | <= 2.0 cycles per line | 2.00 (RTL bench) | `make bench`, run `workload` |
| Cells as placed | about 50,000 | 80,091 synthesized | [runs/2026-12-22-synth-pending-entries.rst](runs/2026-12-22-synth-pending-entries.rst) |
| Utilization at the floorplan | 52% | see placement record | [runs/](runs/README.md) |
| SLVT share | <= 32% of cells | not measured | |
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
| `make ci` | The test command: bench, sign-off groups lock, design and bench, the four-state reset check, the flow through global placement, the early sign-off run on the placed database, and the floorplan check |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make xcheck` | Four-state Icarus run: no control output is unknown after reset |
| `make model` | Runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saving its database in `build/flow/` |

`build/` is a scratch folder. Every result is rebuilt from the committed files.
