# Ruteng-RA

Ruteng-RA is the CCIX request agent of an emulator host-interface chip. It lets an accelerator model
running in a hardware emulator hold up to 1,024 lines of host memory coherently: a four-way directory
of 256 sets tracks every line in the CCIX states, sixteen SRAM macros hold the data copy, a pending
table tracks and replays the host requests, and the snoop responder answers the home agent within six
cycles (seven for the first data beat) while the model is paused to hear of each state change. It is one
flat ASAP7 block with 23 SRAM macros, clocked at 900 MHz at the SS corner.

![Routed block](doc/images/final.png)

The routed block of run 10 (cells and fill in grey, the 23 macros, the PLL
keep-out at the south edge and the M8/M9 straps), drawn by `flow/image.py` from its `final.def`.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, messages and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), the model checking in
[doc/model_checking.rst](doc/model_checking.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). The hand-off views are described in
[doc/handoff.rst](doc/handoff.rst), and what the chip must provide around the block in
[doc/integration.rst](doc/integration.rst).

## Status

The design is not signed off. The RTL is frozen at commit 0a43c5a, and the core outline is frozen at
311.742 x 240.030 um (die 313.902 x 242.190 um, see the specification's "Outline and RTL freeze"
section).

The latest sign-off run is on run 10 (clone at commit 93a35f8, record
[run10](runs/2026-12-25-run10.rst); sign-off in record [eco-clock](runs/2026-12-25-eco-clock.rst)):
the station fences, the M4/M6 layer adjustment, the clock balancing on the global routes and again on the
second global routes of the hold part (commit b572b0d), a clean detailed route, and the ECO stage in metal
mode in two sessions. Hold is met at every corner in both modes; setup at SS misses by 21.9 ps at 26
endpoints (link registers to data-array `addr_in`), one pin exceeds the slew limit at SS (0.351 ns), and
the clocks group fails on port-register skew (75.7 ps at SS) and clock-pin slew at TT (87.1 ps). The
verdict: `SIGNOFF FAIL ruteng_ra (not signed off): 25 passed; failed: clocks; open: slack, electrical`,
with its figures in `runs/signoff.csv`. The own clock report (clk_core skew 125.5 ps at SS, insertion to
672.0 ps) and bus plan (repeater spacing to 110.7 um, link and emulator nets on M7) fail. Run 5 of
2026-12-24 (commit daa1aca, record [run5](runs/2026-12-24-run5.rst)) keeps the best setup figure
(-15.0 ps at SS) and clock report (80.1 ps), from a run without the station fences.

Why the clocks miss: routed clock nets reach 280 um, and their far loads see up to 259 ps of slew, which
makes the branches behind them late (record eco-clock). Commit 1edba44 adds a clock repair at TT to the
ECO stage (copies of leaf buffers among far registers, repeaters halfway to slow buffer inputs). Stage
run c11 (the ECO of 1edba44 on run 10's routed database, same record) leaves no register clock pin over
60 ps at TT and the port registers within 27.5 ps of their mean, but setup at SS reads -28.7 ps and hold
at FF -7.4 ps on the flow's extraction, since the ECO's repairs estimate the nets they change from
placement. Why setup misses: the worst paths run from link registers to data-array SRAM pins, and the
launching registers' clock arrives later than the macros' (record run10).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, setup slack >= 0 | -21.9 ps on `clk_core` (26 endpoints, TNS -0.20 ns: link registers to data-array `addr_in`); the reset bound to the outputs passes. Best: -15.0 ps in run 5 | run 10 (commit 93a35f8; [eco-clock](runs/2026-12-25-eco-clock.rst)), slack group; run 5 ([run5](runs/2026-12-24-run5.rst)) |
| Setup at TT and FF | slack >= 0 | +158.2 and +240.6 ps | run 10, slack group |
| Hold at SS, TT and FF | slack >= 0 | +41.7, +17.1, +2.7 ps | run 10, slack group |
| Shift mode setup and hold | slack >= 0 | setup +6.313 ns at SS; hold +41.7, +17.1, +2.7 ps at SS, TT, FF | run 10, slack group |
| Clock skew at port registers | <= 55.6 ps | 75.7 / 80.2 / 78.1 ps at SS / TT / FF (4 of 860 port registers over). Run 4 passed; c11 reads 27.5 ps at TT on the flow's extraction (no sign-off run) | run 10, clocks group; c11, `eco_clock_after.log` |
| Clock-pin slew at TT | <= 60 ps | 87.1 ps (38 of 14,886 clock pins over). Run 4: 55.9 ps; c11 reads 56.9 ps on the flow's extraction (no sign-off run) | run 10, clocks group; c11, `eco_clock_after.log` |
| Data slew, capacitance and fanout | within Liberty's and the SDC's limits (0.32 ns slew) | one pin over the slew limit at SS (`eco_slew56294/A`, 0.351 ns, the input of an ECO slew buffer), none at TT and FF; no capacitance or fanout miss | run 10, electrical group |
| Clock skew and insertion of clk_core (own clock report) | <= 55.6 ps, <= 555.5 ps | 125.5 / 116.8 / 107.5 ps at SS / TT / FF, 546.5 to 672.0 ps at SS. Best: 80.1 / 67.1 / 59.3 ps and 599.2 ps in run 5 | run 10, `make clock-report`; run 5 |
| Bus plan (own check) | stations in region, repeaters <= 100 um, plan layers | fails: every station in its region; 14 nets over 100 um (up to 110.7 um) and one write-data net over 15 um; link and emulator nets on M7; worst stage slack -2.4 (link receive), +384.0, +11.6 (line read), +147.5, +177.1, +175.9 ps | run 10, `make bus-plan` |
| Global routing overflow on M2 to M7 | 0 | 0 | run 5 and run 8 (with the station fences), `make grt` |
| Detailed routing violations | 0 | 0; the sign-off routing group passes (no open, short or rule violation) | run 5 and run 8, `make route`; run 8, routing group |
| DRC of the GDS (kit deck) | no marker beyond a stock block's | passes on 160 of the die's 800 windows | run 10, drc group |
| Layout against the database (lvs) | every pin and port on its net | passes | run 10, lvs group |
| Static IR drop per rail | <= 3% | VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV), at the pending-table macro | run 10, ir group |
| Power on the workload run at TT | | 113.48 mW | run 10, power group |
| Dataless snoop latency | <= 6 cycles | 6 on the routed netlist | run 10, gatesim group (`FIGURE` lines) |
| First data beat of a snoop hit | <= 7 cycles | 6 on the routed netlist | run 10, gatesim group |
| Receive line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | run 10, gatesim group, run `workload` |
| Transmit line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | run 10, gatesim group, run `workload` |
| Cells | about 50,000 | 81,393 synthesized | run 4, `make synth` |
| Utilization at the floorplan | 52% | 51.97% | run 5, `make floorplan` |
| SLVT share | <= 32% of cells | 0.9% of 119,981 cells (LVT 7.6%) on the final database | run 10, `make check-floorplan-final` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two survivors that no legal stimulus reaches, see the test plan) | release run, mutants group (run 4: group passes) |
| Line and branch coverage | 90%, 90% | 96.2%, 94.0% | `signoff ... --only coverage`, in CI |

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
| `make ci` | The test command (2,650 s in the last CI run and 3,224 s in the one before, with its parts three at a time, against the 20-minute aim; the global placement alone takes about 1,650 s): bench, tag parity run, sign-off groups lock, design, bench, mutants and coverage, the four-state reset check, the flow through detailed placement, the early sign-off run on the placed database, and the floorplan check |
| `make test-check-floorplan` | Shows the floorplan check failing on seven damaged copies of the placed design |
| `make model-broken` | Shows each Murphi model failing on its broken variants |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make xcheck` | Four-state Icarus run: no control output is unknown after reset |
| `make model` | Runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | The flow stages, each saving its database in `build/flow/`; `eco` is the threshold-voltage ECO on the routed database, and `final` also streams `build/flow/final.gds` |
| `make scan-shift` | Flushes a pattern through every scan chain of `build/flow/final.v` (`SCAN_NETLIST=` for another netlist); `make test-scan-shift` shows it failing on damaged netlists |
| `make views` | Writes the hand-off views into `build/views/`: LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, the SDC of each mode and GDS, and reads each back, see [doc/handoff.rst](doc/handoff.rst) |
| `make test-views` | Shows the read-back of the views failing on five damaged copies |
| `make signoff` | Builds to GDS, runs `signoff run signoff/ruteng_ra.toml --record` and the project's own checks, see [doc/signoff.rst](doc/signoff.rst) |

`build/` is a scratch folder. Every result is rebuilt from the committed files.
