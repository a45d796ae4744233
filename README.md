# Ruteng-RA

Ruteng-RA is the CCIX request agent of an emulator host-interface chip. It lets an accelerator model
running in a hardware emulator hold up to 1,024 lines of host memory coherently: a four-way directory
of 256 sets tracks every line in the CCIX states, sixteen SRAM macros hold the data copy, a pending
table tracks and replays the host requests, and the snoop responder answers the home agent within six
cycles (seven for the first data beat) while the model is paused to hear of each state change. It is one
flat ASAP7 block with 23 SRAM macros, clocked at 900 MHz at the SS corner.

![Routed block](doc/images/final.png)

The routed block of run 11 (cells and fill in grey, the 23 macros, the PLL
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
malformed message counted two protocol errors. The last change to `rtl/` is commit 906c11f.

Run 11 lays this RTL out from synthesis (record [repairs](runs/2026-12-26-repairs.rst)) with the flow of
run 10 up to detailed routing and the ECO stage of commit ebbbfd7; `make final` at ebbbfd7 rebuilds it.
Its sign-off run (`signoff run signoff/ruteng_ra.toml --record -j 8`, signoff 1.6d) reads `SIGNOFF OPEN
ruteng_ra (not signed off): 26 passed; open: slack, electrical`. Setup at SS misses by 23.0 ps at 4
endpoints, and 52 pins exceed the slew limit at SS; hold at every corner, setup at TT and FF, the clocks
group (port-register skew 31.1 ps, clock-pin slew 57.6 ps), drc, lvs, IR drop, power and the gate-level
runs pass. The own clock report (clk_core skew 81.1 ps at SS, insertion to 626.6 ps) and bus plan (5
nets over 100 um, bus nets on M7) fail. Every figure in the table below is of run 11 unless its row names
another run; each miss stands in [signoff/pending](signoff/pending).

Why setup and slew miss: every setup and slew miss sits on one net, `net16539`, whose BUFx10 drives 101
loads in the model port's queue-head decode, and nothing limits fanout. The ECO's second round put one
slew buffer among 17 of its loads; the router then routed the whole net again, and its wire to the new
buffer read 124 ps. The first round had ended at -5.7 ps with 12 slew pins. Before commit ebbbfd7 the
ECO's swaps estimated each swapped cell's nets from placement, although a swap keeps its wires, and
read 107 ps too well (run 11's first try: -82.4 ps once extracted); each pass of swaps now ends on the
extracted wires. The ECO now splits such a net into groups of loads, each behind its own buffer (commit 24e1b7a): a third
round by hand on run 11's result with it (trial x3, flow extraction, no sign-off run) read setup at SS
+25.5 ps, hold at FF +5.2 ps and no slew pin; the flow's own two rounds with it have not run. Why the clock report misses: detailed routing moves the tree's
ends apart from the global routes it was balanced on, and the insertion target needs a shallower tree
(record eco-clock). Layouts of the RTL before the repairs: c11 (record
[eco-clock](runs/2026-12-25-eco-clock.rst)) read setup -28.7 ps, and run 5 of 2026-12-24 (record
[run5](runs/2026-12-24-run5.rst)) -15.0 ps with a clock report of 80.1 ps.

No ECO script or metal patch of an earlier layout is needed by run 11: the ECO is the flow's `make eco`
stage.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1.111 ns, setup slack >= 0 | -23.0 ps on `clk_core` (4 endpoints, TNS -0.051 ns: model-port `head_item` registers behind the 101-load net `net16539`, one link transmit data register); the reset bound to the outputs passes. Layouts of the RTL before the repairs: c11 -28.7 ps, run 5 -15.0 ps | run 11 (ebbbfd7; [repairs](runs/2026-12-26-repairs.rst)), slack group; c11 ([eco-clock](runs/2026-12-25-eco-clock.rst)); run 5 ([run5](runs/2026-12-24-run5.rst)) |
| Setup at TT and FF | slack >= 0 | +135.5 and +179.6 ps | run 11, slack group |
| Hold at SS, TT and FF | slack >= 0 | +23.3, +14.8, +4.8 ps | run 11, slack group |
| Shift mode setup and hold | slack >= 0 | hold +23.3, +14.8, +4.8 ps at SS, TT, FF; setup met (+5.6 ns) | run 11, slack group |
| Clock skew at port registers | <= 55.6 ps | 31.1 / 25.9 / 23.6 ps at SS / TT / FF (0 of 861 over) | run 11, clocks group |
| Clock-pin slew at TT | <= 60 ps | 57.6 ps (0 of 14,918 clock pins over) | run 11, clocks group |
| Data slew, capacitance and fanout | within Liberty's and the SDC's limits (0.32 ns slew) | 52 pins over the slew limit at SS, 51 at TT, 54 at FF (worst `_127043_/A`, 0.394 ns at SS), all loads of `net16539`; no capacitance miss; nothing limits fanout | run 11, electrical group |
| Clock skew and insertion of clk_core (own clock report) | <= 55.6 ps, <= 555.5 ps | 81.1 / 62.1 / 54.4 ps at SS / TT / FF (57.9 ps with the macros at FF), 545.4 to 626.6 ps at SS. c11: 109.1 ps; run 5: 80.1 ps, 599.2 ps | run 11, `make clock-report`; c11; run 5 |
| Bus plan (own check) | stations in region, repeaters <= 100 um, plan layers | fails: every station in its region, every stage slack positive (worst +21.7 ps, link receive); 5 nets over 100 um (up to 107.6 um) and 7 write-data macro-pin nets over 15 um; 179, 117, 159 and 11 link and emulator nets on M7 | run 11, `make bus-plan` |
| Global routing overflow on M2 to M7 | 0 | 0 (after 15 extra iterations) | run 11, `make grt` |
| Detailed routing violations | 0 | 0; the sign-off routing group passes (no open, short or rule violation) | run 11, `make route` and `make eco`; routing group |
| DRC of the GDS (kit deck) | no marker beyond a stock block's | passes on 160 of the die's 800 windows | run 11, drc group |
| Layout against the database (lvs) | every pin and port on its net | passes | run 11, lvs group |
| Static IR drop per rail | <= 3% | VDD 1.99% (14.0 mV), VSS 1.81% (12.7 mV), at the pending-table macro | run 11, ir group |
| Power on the workload run at TT | | 113.62 mW | run 11, power group |
| Host request wait under a snoop every two cycles | <= 34 cycles (specification, Request claim) | 24 on the RTL | `starvation` run, bench group of run 11's sign-off |
| Dataless snoop latency | <= 6 cycles | 6 on the routed netlist | run 11, gatesim group (`FIGURE` lines) |
| First data beat of a snoop hit | <= 7 cycles | 6 on the routed netlist | run 11, gatesim group |
| Receive line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | run 11, gatesim group, run `workload` |
| Transmit line rate | <= 2.0 cycles per line | 2.00 on the routed netlist | run 11, gatesim group, run `workload` |
| Cells | about 50,000 | 81,425 synthesized | run 11, `make synth` |
| Utilization at the floorplan | 52% | 51.99% | run 11, `make floorplan` |
| SLVT share | <= 32% of cells | 1.1% of 120,392 cells (LVT 7.4%) on the final database | run 11, `make check-floorplan-final` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (two survivors that no legal stimulus reaches, see the test plan) | run 11, mutants group |
| Line and branch coverage | 90%, 90% | 96.6%, 94.4% | run 11, coverage group; in CI |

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
