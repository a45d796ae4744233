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

The design is not signed off. The RTL was frozen at commit 0a43c5a, and the core outline is frozen at
311.742 x 240.030 um (die 313.902 x 242.190 um, see the specification's "Outline and RTL freeze"
section). After the freeze the RTL changed for eight faults, each shown by a bench section that failed
before its repair (record [repairs](runs/2026-12-26-repairs.rst)): the model queue overran when nearly
full, a core reset cut messages on the emulator port and let requests taken during the sweep or before
an emulator reset be answered, host requests starved under a snoop every two cycles, and a two-beat
malformed message counted two protocol errors. The last change to `rtl/` is commit 906c11f. Run 11 lays
this RTL out from synthesis with the flow of run 10 (commit 3556b78). It has routed with 0 violations
and finished the first of its two ECO rounds (setup at SS -82.4 ps, hold met, on the flow's
extraction); the second round, the final stage and the sign-off are still to run (figures of each stage
in the same record).

Every layout figure below is of the RTL before these repairs, until run 11 is signed off.

The latest sign-off run is on c11 (record [eco-clock](runs/2026-12-25-eco-clock.rst)): run 10's routed
database (commit 93a35f8, record [run10](runs/2026-12-25-run10.rst)) with the ECO stage of commit
1edba44, which adds a clock repair at TT (copies of leaf buffers among far registers, repeaters halfway to
slow buffer inputs). Its clocks now meet both sign-off limits (port-register skew 38.2 ps at SS, clock-pin
slew 56.9 ps at TT); setup at SS misses by 28.7 ps at 31 endpoints, hold at FF by 7.4 ps at 6 scan-in
pins, and 20 pins exceed the slew limit at SS. The verdict: `SIGNOFF FAIL ruteng_ra (not signed off): 25
passed; failed: clocks; open: slack, electrical`, where the clocks group failed only because the clone's
`signoff/pending` still held a row for it with nothing failing under it; that row is gone now. Its figures
are in `runs/signoff.csv`. The own clock report (clk_core skew 109.1 ps at SS, insertion to 655.5 ps) and
bus plan (repeater spacing to 110.7 um, link and emulator nets on M7) fail. Run 10's own sign-off (same
record) read setup -21.9 ps, hold met and one slew pin, with the clocks failing. Run 5 of 2026-12-24
(commit daa1aca, record [run5](runs/2026-12-24-run5.rst)) keeps the best setup figure (-15.0 ps at SS)
and clock report (80.1 ps), from a run without the station fences.

Why setup and hold miss: each ECO round estimates the nets it changes from placement and reads about
+5 ps, and routing takes 15 to 30 ps of setup and up to 15 ps of hold back. Commit 30e4f9e runs the ECO
in two rounds, the second on the first one's routed wires; by hand, a second and a third round on c11's
result (trials c12 and c13, flow extraction, no sign-off run) reached setup -15.2 ps at 7 endpoints with
hold at FF +5.2 ps and no slew pin. The worst paths end at data-array address pins and staged model-port
registers. Why the clock report misses: detailed routing moves the tree's ends apart from the global
routes it was balanced on, routed clock nets up to 280 um slow the branches behind them, and the
insertion target needs a shallower tree (record eco-clock).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, setup slack >= 0 | -28.7 ps on `clk_core` (31 endpoints, TNS -0.35 ns: model-port staging registers, data-array `addr_in`, link transmit data); the reset bound to the outputs passes. Run 10: -21.9 ps. Best: -15.0 ps in run 5; trial c13 reads -15.2 ps on the flow's extraction (no sign-off run) | c11 (ECO of 1edba44 on run 10; [eco-clock](runs/2026-12-25-eco-clock.rst)), slack group; run 5 ([run5](runs/2026-12-24-run5.rst)) |
| Setup at TT and FF | slack >= 0 | +162.0 and +244.4 ps | c11, slack group |
| Hold at SS, TT and FF | slack >= 0 | +14.1, +5.2, -7.4 ps (6 scan-in pins at FF). Run 10: +41.7, +17.1, +2.7 ps | c11, slack group; run 10 |
| Shift mode setup and hold | slack >= 0 | hold +14.1, +5.2, -7.4 ps at SS, TT, FF (the same scan-in pins); setup met | c11, slack group |
| Clock skew at port registers | <= 55.6 ps | 38.2 / 28.8 / 26.7 ps at SS / TT / FF (0 of 860 over). Run 10: 75.7 / 80.2 / 78.1 ps | c11, clocks group; run 10 |
| Clock-pin slew at TT | <= 60 ps | 56.9 ps (0 of 14,886 clock pins over). Run 10: 87.1 ps, 38 pins | c11, clocks group; run 10 |
| Data slew, capacitance and fanout | within Liberty's and the SDC's limits (0.32 ns slew) | 20 pins over the slew limit at SS (worst `eco_slew56309/A`, 0.352 ns, the input of an ECO slew buffer), none at TT and FF; no capacitance or fanout miss. Run 10: one pin | c11, electrical group; run 10 |
| Clock skew and insertion of clk_core (own clock report) | <= 55.6 ps, <= 555.5 ps | 109.1 / 84.4 / 69.9 ps at SS / TT / FF, 546.4 to 655.5 ps at SS. Run 10: 125.5 ps, 672.0 ps. Best: 80.1 / 67.1 / 59.3 ps and 599.2 ps in run 5 | c11, `make clock-report`; run 10; run 5 |
| Bus plan (own check) | stations in region, repeaters <= 100 um, plan layers | fails: every station in its region; 14 nets over 100 um (up to 110.7 um) and one write-data net over 15 um; link and emulator nets on M7; worst stage slack -2.4 (link receive), +384.0, +11.6 (line read), +147.5, +177.1, +175.9 ps (c11: -2.8 ps on link receive) | run 10, `make bus-plan`; c11 |
| Global routing overflow on M2 to M7 | 0 | 0 | run 5 and run 8 (with the station fences), `make grt` |
| Detailed routing violations | 0 | 0; the sign-off routing group passes (no open, short or rule violation) | run 5 and run 8, `make route`; run 8, routing group |
| DRC of the GDS (kit deck) | no marker beyond a stock block's | passes on 160 of the die's 800 windows | c11, drc group |
| Layout against the database (lvs) | every pin and port on its net | passes | c11, lvs group |
| Static IR drop per rail | <= 3% | VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV), at the pending-table macro | c11, ir group |
| Power on the workload run at TT | | 113.52 mW | c11, power group |
| Host request wait under a snoop every two cycles | <= 34 cycles (specification, Request claim) | 24 on the RTL | `starvation` run, bench group on commit 3556b78 ([repairs](runs/2026-12-26-repairs.rst)) |
| Dataless snoop latency | <= 6 cycles | 6 on the routed netlist | c11, gatesim group (`FIGURE` lines) |
| First data beat of a snoop hit | <= 7 cycles | 6 on the routed netlist | c11, gatesim group |
| Receive line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | c11, gatesim group, run `workload` |
| Transmit line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | c11, gatesim group, run `workload` |
| Cells | about 50,000 | 81,425 synthesized | run 11, `make synth` |
| Utilization at the floorplan | 52% | 51.99% | run 11, `make floorplan` |
| SLVT share | <= 32% of cells | 0.9% of 120,231 cells (LVT 7.6%) on the final database | c11, `make check-floorplan-final` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two survivors that no legal stimulus reaches, see the test plan) | mutants group on commit 3556b78 |
| Line and branch coverage | 90%, 90% | 96.6%, 94.4% | coverage group on commit 3556b78, in CI |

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
| `make ci` | The test command (2,235 s in the last CI run and 2,389 s in the one before, with its parts three at a time, against the 20-minute aim; the global placement alone takes about 1,650 s): bench, tag parity run, sign-off groups lock, design, bench, mutants and coverage, the four-state reset check, the flow through detailed placement, the early sign-off run on the placed database, and the floorplan check |
| `make test-check-floorplan` | Shows the floorplan check failing on seven damaged copies of the placed design |
| `make model-broken` | Shows each Murphi model failing on its broken variants |
| `make bench` | Builds the testbench with Verilator and runs every run of `design.json` |
| `make xcheck` | Four-state Icarus run: no control output is unknown after reset |
| `make model` | Runs the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | The flow stages, each saving its database in `build/flow/`; `eco` is the metal ECO on the routed database in two rounds (threshold-voltage swaps, clock repair at TT, setup, slew and hold repair, incremental routing of the changed nets), and `final` also streams `build/flow/final.gds` |
| `make scan-shift` | Flushes a pattern through every scan chain of `build/flow/final.v` (`SCAN_NETLIST=` for another netlist); `make test-scan-shift` shows it failing on damaged netlists |
| `make views` | Writes the hand-off views into `build/views/`: LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, the SDC of each mode and GDS, and reads each back, see [doc/handoff.rst](doc/handoff.rst) |
| `make test-views` | Shows the read-back of the views failing on five damaged copies |
| `make signoff` | Builds to GDS, runs `signoff run signoff/ruteng_ra.toml --record` and the project's own checks, see [doc/signoff.rst](doc/signoff.rst) |

`build/` is a scratch folder. Every result is rebuilt from the committed files.
