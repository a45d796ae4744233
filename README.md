# Ruteng-RA

Ruteng-RA is the CCIX request agent of an emulator host-interface chip. It lets an accelerator model
running in a hardware emulator hold up to 1,024 lines of host memory coherently: a four-way directory
of 256 sets tracks every line in the CCIX states, sixteen SRAM macros hold the data copy, a pending
table tracks and replays the host requests, and the snoop responder answers the home agent within six
cycles (seven for the first data beat) while the model is paused to hear of each state change. It is one
flat ASAP7 block with 23 SRAM macros, clocked at 900 MHz at the SS corner.

![Routed block](doc/images/final.png)

The routed block of run 12 (cells and fill in grey, the 23 macros, the PLL
keep-out at the south edge and the M8/M9 straps), drawn by `flow/image.py` from its `final.def`.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, messages and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the model checking in
[doc/model_checking.rst](doc/model_checking.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). The hand-off views are described in
[doc/handoff.rst](doc/handoff.rst), and what the chip must provide around the block in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The sign-off command passes run 12 (`SIGNOFF PASS`), but two of the
project's own checks, the clock report and the bus plan, still fail. The RTL was frozen at commit 0a43c5a,
and the core outline is frozen at 311.742 x 240.030 um (die 313.902 x 242.190 um, see the specification's
"Outline and RTL freeze" section). After the freeze the RTL changed for eight faults, each shown by a
bench section that failed before its repair (record [repairs](runs/2026-12-26-repairs.rst)): the model
queue overran when nearly full, a core reset cut messages on the emulator port and let requests taken
during the sweep or before an emulator reset be answered, host requests starved under a snoop every two
cycles, and a two-beat malformed message counted two protocol errors. The last change to `rtl/` is
commit 906c11f.

Run 12 lays this RTL out (record [repairs](runs/2026-12-26-repairs.rst)): the flow of commit 3556b78 from
synthesis to detailed routing, then the ECO and final stages of commit 24e1b7a. `make final` at commit
24e1b7a rebuilds it, and no flow input has changed since. Its sign-off run (`signoff run
signoff/ruteng_ra.toml --record -j 8`, signoff 1.6d) reads `SIGNOFF PASS ruteng_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Setup at SS has +9.2 ps
of slack and hold at FF +5.1 ps, and no pin exceeds the slew or capacitance limit. The own clock report
(clk_core skew 81.2 ps at SS against 55.6 ps, insertion to 626.6 ps against 555.5 ps) and bus plan (5
nets over 100 um, 7 write-data nets over 15 um, bus nets on M7) fail. Each has missed in more than three
attempts and stands in [signoff/pending](signoff/pending) with its best figure and cause. Every figure
in the table below is of run 12 unless its row names another run.

The ECO closes setup and slew on the routed database in two rounds. Its threshold-voltage swaps run in
passes, each read on the extracted wires, and its slew repair splits a net with many loads into groups,
each behind its own buffer. Why the clock report misses: the balancing on the second global routes stops
at about 81 ps, because a padding or delay buffer comes out only while the earliest sink below it stays
in the window, and the insertion target needs a shallower top of the tree. Why the bus plan misses:
legalization moves the long-wire repeaters out of the macros by up to 18 um, and the router has one layer
range for every signal net. The record gives the figures behind both.

No ECO script or metal patch of an earlier layout is needed by run 12: the ECO is the flow's `make eco`
stage.

The bus stage (`make bus`, record [bus-stage](runs/2026-12-27-bus-stage.rst)) runs the write-data step
again after the ECO and routes the link and emulator nets that reach M7 again. On run 13 (run 12 with
this stage) it left no write-data net over 15 um and 65, 34, 137 and 2 link and emulator nets on M7, but
one slew pin 1.2 ps over the limit, which the sign-off's electrical group fails, and +0.1 ps of stage
slack on link receive. The final stage therefore still reads the ECO's result, and run 12 stays the
design's layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, setup slack >= 0 | +9.2 ps on `clk_core` (`link_tx.slot_head[0]` to `link_tx.lnk_tx_data[42]`); the reset bound to the outputs +53.4 ps | run 12 (24e1b7a; [repairs](runs/2026-12-26-repairs.rst)), slack group |
| Setup at TT and FF | slack >= 0 | +135.1 and +179.6 ps (both on the reset bound to `lnk_tx_valid`) | run 12, slack group |
| Hold at SS, TT and FF | slack >= 0 | +23.2, +15.7, +5.1 ps | run 12, slack group |
| Shift mode setup and hold | slack >= 0 | hold +23.2, +15.7, +5.1 ps at SS, TT, FF; setup met (+5.6 ns) | run 12, slack group |
| Clock skew at port registers | <= 55.6 ps | 30.3 / 25.2 / 22.9 ps at SS / TT / FF (0 of 861 over) | run 12, clocks group |
| Clock-pin slew at TT | <= 60 ps | 57.5 ps (0 of 14,918 clock pins over) | run 12, clocks group |
| Data slew, capacitance and fanout | within Liberty's and the SDC's limits (0.32 ns slew) | 0 pins over at SS, TT and FF in both modes (worst slew `place14832/A` 0.319 ns at SS, worst load 19.2 fF against 23.0 fF); nothing limits fanout | run 12, electrical group |
| Clock skew and insertion of clk_core (own clock report) | <= 55.6 ps, <= 555.5 ps | fails: 81.2 / 61.7 / 54.0 ps at SS / TT / FF (65.6 ps at TT and 57.5 ps at FF with the macros), 545.4 to 626.6 ps at SS. Run 5: 80.1 ps, 599.2 ps | run 12, `make clock-report`; run 5 |
| Bus plan (own check) | stations in region, repeaters <= 100 um, plan layers | fails: every station in its region, every stage slack positive (worst +22.1 ps, link receive); 5 nets over 100 um (up to 107.6 um) and 7 write-data macro-pin nets over 15 um; 179, 118, 160 and 11 link and emulator nets on M7 | run 12, `make bus-plan` |
| Global routing overflow on M2 to M7 | 0 | 0 (after 15 extra iterations) | run 11's stage, shared by run 12, `make grt` |
| Detailed routing violations | 0 | 0; the sign-off routing group passes (no open, short or rule violation) | run 12, `make route` (run 11's stage) and `make eco`; routing group |
| DRC of the GDS (kit deck) | no marker beyond a stock block's | passes on 160 of the die's 800 windows | run 12, drc group |
| Layout against the database (lvs) | every pin and port on its net | passes | run 12, lvs group |
| Static IR drop per rail | <= 3% | VDD 1.99% (14.0 mV), VSS 1.81% (12.7 mV), at the pending-table macro | run 12, ir group |
| Power on the workload run at TT | | 113.62 mW | run 12, power group |
| Host request wait under a snoop every two cycles | <= 34 cycles (specification, Request claim) | 24 on the RTL | `starvation` run, bench group of run 12's sign-off |
| Dataless snoop latency | <= 6 cycles | 6 on the routed netlist | run 12, gatesim group (`FIGURE` lines) |
| First data beat of a snoop hit | <= 7 cycles | 6 on the routed netlist | run 12, gatesim group |
| Receive line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | run 12, gatesim group, run `workload` |
| Transmit line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | run 12, gatesim group, run `workload` |
| Cells | about 50,000 | 81,425 synthesized | run 11's stage, shared by run 12, `make synth` |
| Utilization at the floorplan | 52% | 51.99% | run 11's stage, shared by run 12, `make floorplan` |
| SLVT share | <= 32% of cells | 1.1% of 120,405 cells (LVT 7.4%) on the final database | run 12, `make check-floorplan-final` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two survivors that no legal stimulus reaches, see the test plan) | run 12, mutants group |
| Line and branch coverage | 90%, 90% | 96.6%, 94.4% | run 12, coverage group; in CI |

The latency and line-rate figures come from a gate-level run without cell delays. Power and IR drop
rest on the typical-only SRAM models and the specification's macro powers, so they are estimates.
Every open miss stands in [signoff/pending](signoff/pending) with its figure and cause.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run signoff/ruteng_ra.toml` signs the design off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, Python 3, GNU make, `rumur` for the model checks, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (1,644 s in the last CI run and 2,235 s in the one before, with its parts three at a time, against the 20-minute aim; the global placement alone takes about 1,650 s): bench, tag parity run, sign-off groups lock, design, bench, mutants and coverage, the four-state reset check, the flow through detailed placement, the early sign-off run on the placed database, and the floorplan check |
| `make test-check-floorplan` | Shows the floorplan check failing on seven damaged copies of the placed design |
| `make model-broken` | Shows each Murphi model failing on its broken variants |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make xcheck` | Four-state Icarus run: no control output is unknown after reset |
| `make model` | Runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make bus`, `make final` | The flow stages, each saving its database in `build/flow/`; `eco` is the metal ECO on the routed database in two rounds (threshold-voltage swaps, clock repair at TT, setup, slew and hold repair, incremental routing of the changed nets); `bus` puts the write-data drivers beside their pins again, routes the link and emulator nets with a wire on M7 again with global routes on M2 to M6, and runs one more ECO round, but `final` does not read its result yet (see [doc/bus_plan.rst](doc/bus_plan.rst)); and `final` also streams `build/flow/final.gds` |
| `make scan-shift` | Flushes a pattern through every scan chain of `build/flow/final.v` (`SCAN_NETLIST=` for another netlist); `make test-scan-shift` shows it failing on damaged netlists |
| `make views` | Writes the hand-off views into `build/views/`: LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, the SDC of each mode and GDS, and reads each back, see [doc/handoff.rst](doc/handoff.rst) |
| `make test-views` | Shows the read-back of the views failing on five damaged copies |
| `make signoff` | Builds to GDS, runs `signoff run signoff/ruteng_ra.toml --record` and the project's own checks, see [doc/signoff.rst](doc/signoff.rst) |

`build/` is a scratch folder. Every result is rebuilt from the committed files.
