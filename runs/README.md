Runs
====

One row per run of the flow that decided something. Slack is in ps at SS (setup) and FF (hold), from
the placement parasitics estimate unless the stage says otherwise. Each run's record is named in the
last column.

| Date | Commit | Stage reached | WNS (ps) | TNS (ns) | Hold WNS (ps) | Overflow | DRC | Cells | Std-cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| 2026-12-22 | 242afb7 | synthesis | | | | | | 82,487 | 10,495 | [synth-pending-entries](2026-12-22-synth-pending-entries.rst) |
| 2026-12-22 | 303bb53 | synthesis, 24 entries | | | | | | 80,091 | 10,102 | [synth-pending-entries](2026-12-22-synth-pending-entries.rst) |
| 2026-12-22 | 351220f | placement, 32 entries | -363 (flow report), -186 (clk_core, re-timed) | -226 | 5 | | | 99,519 | 39,989 with macros | [first-placement](2026-12-22-first-placement.rst) |
| 2026-12-22 | 4dbabe3 | placement, 24 entries | +9.0 | 0 | +5.0 | | | 79,629 | 39,325 with macros | [placement-closed](2026-12-22-placement-closed.rst) |
| 2026-12-22 | b3dff76 | clock tree (first run, stale port references) | -187 | | -296.5 | | | | | [clock-tree](2026-12-22-clock-tree.rst) |
| 2026-12-22 | b3dff76 | clock tree | -335 (reset to outputs), -38.8 (clk_core) | -2.1 | -88.1 | | | | 40,673 with macros | [clock-tree](2026-12-22-clock-tree.rst) |
| 2026-12-22 | b3dff76 + global route without repair | global route | -317.6 | -17.5 | -134.2 | 0 | | | | [clock-tree](2026-12-22-clock-tree.rst) |
| 2026-12-22 | 4d26e48 | detailed route (not saved: fill stopped on DPL-0050) | | | | 0 | 2 | | | [clock-tree](2026-12-22-clock-tree.rst) |
| 2026-12-22 | ce9210e | placement, frozen outline | +19.5 | 0 | +5.1 | | | 79,618 | 39,319 with macros | [full-run](2026-12-22-full-run.rst) |
| 2026-12-22 | ce9210e | clock tree | -342.5 (reset to outputs), -65.4 (clk_core) | -8.0 | -91.6 | | | | 40,644 with macros | [full-run](2026-12-22-full-run.rst) |
| 2026-12-22 | ce9210e | global route | -317.7 (reset to outputs), -182.3 (clk_core) | -30.8 | -121.2 | 0 | | | 40,644 with macros | [full-run](2026-12-22-full-run.rst) |
| 2026-12-22 | ce9210e | detailed route | | | | 0 | 0 after 64 iterations (1 h 25 min, 12 threads) | | | [full-run](2026-12-22-full-run.rst) |
| 2026-12-22 | ce9210e | sign-off groups without GDS on the routed database | -321.2 (reset to outputs), -212.1 (clk_core) | | -148.9 at SS, -130.8 at FF | 0 | 0 | 81,254 synthesized | | [full-run](2026-12-22-full-run.rst) |
| 2026-12-22 | a924e23 (placement only) | placement with port buffers | +16.6 | 0 | +5.2 | | | | 39,514 with macros | [port-buffers](2026-12-22-port-buffers.rst) |
| 2026-12-22 | 123dac6 (tree only) | clock tree with balancing | -389.4 (reset to outputs), -41.0 (clk_core) | -3.9 | -34.7 | | | | 40,681 with macros | [clock-balance](2026-12-22-clock-balance.rst) |
| 2026-12-23 | 5257c88 | placement (release run) | +4.3 | 0 | +5.2 | | | 94,172 with taps | 39,563 with macros | [release](2026-12-23-release.rst) |
| 2026-12-23 | 5257c88 | clock tree (release run) | -381.1 (reset to outputs), -43.6 (clk_core) | -2.7 | -32.3 | | | | 40,891 with macros | [release](2026-12-23-release.rst) |
| 2026-12-23 | 5257c88 | global route (release run) | -361.9 (reset to outputs), -94.4 (clk_core) | -26.2 | -42.5 | 0 | | | 40,891 with macros | [release](2026-12-23-release.rst) |
| 2026-12-23 | 5257c88 | detailed route and final (release run), flow extraction | -397.9 (reset to outputs), -142.8 (clk_core) | -53.9 | -49.8 | 0 | 1 (M6 spacing) | | | [release](2026-12-23-release.rst) |
| 2026-12-23 | 5257c88 | sign-off (release run) | -394.9 (reset to outputs), -142.8 (clk_core) | | -41.7 at SS, -49.8 at FF | 0 | deck passes on 160 of 800 windows | 81,416 synthesized | | [release](2026-12-23-release.rst) |
| 2026-12-23 | b1de20b (SDC only, on the final database of 2026-12-22) | sign-off timing | +163.0 (reset to outputs), -212.1 (clk_core) | | -130.8 at FF | | | | | [reset-bound](2026-12-23-reset-bound.rst) |
| 2026-12-23 | ECO repair without route, on the routed database of 2026-12-22 | ECO repair (estimates for changed nets) | -27.1 | -0.09 | +6.3 | | | | +465.4 | [release](2026-12-23-release.rst) |
| 2026-12-23 | c1e2357 (run 3) | clock tree | -2.4 (clk_core) | | -25.7 after 5,155 hold buffers | | | | 40,939 with macros | [grt-repair](2026-12-23-grt-repair.rst) |
| 2026-12-23 | ac7a606 (run 3, stage only) | global route with repair (crashed in legalization after the delay cells) | +30.0 after setup repair, global-route parasitics | | | 0 | | | | [grt-repair](2026-12-23-grt-repair.rst) |
| 2026-12-23 | 317bc27 (run 4) | clock tree | -2.4 (clk_core) | | -25.7 after the tree's hold repair | | | | 40,939 with macros | [grt-repair](2026-12-23-grt-repair.rst) |
| 2026-12-23 | 3035485 + 01de838 (run 4) | global route with repair, global-route parasitics | -76.6 (SRAM wd_in) | -3.0 | -0.1 after 4,172 delay cells and 51 hold buffers | 0 | | | 41,255 with macros | [grt-repair](2026-12-23-grt-repair.rst) |
| 2026-12-23 | 01de838 (run 4) | detailed route and final, flow extraction | -136.3 (SRAM wd_in) | -10.8 | -11.7 | 0 | 1 (M6 spacing to the keep-out) | | | [grt-repair](2026-12-23-grt-repair.rst) |
| 2026-12-23 | a6d44fd (run 4) | sign-off | -141.1 (clk_core, SRAM wd_in) | -11.6 | +15.3 at SS, -11.7 at FF | 0 | 1 routing marker; deck passes on 160 of 800 windows | 81,393 synthesized | 13,562 cells (sign-off) | [grt-repair](2026-12-23-grt-repair.rst) |
| 2026-12-24 | 6250505 (trial on run 5's floorplan, 4 threads) | placement and clock tree with the bus-station fences | -0.4 at placement, -2.3 after the tree (clk_core) | -3.6 | -37.6 after the tree's hold repair | | | | | [bus-regions](2026-12-24-bus-regions.rst) |
| 2026-12-24 | 4bb78b5 (trial on run 5's placement, 4 threads) | clock tree with the corridor repeater, placement parasitics | +2.1 (clk_core) | 0.0 | -17.3 after 3,727 hold buffers | | | | 40,808 with macros | [clock-insertion](2026-12-24-clock-insertion.rst) |
| 2026-12-24 | daa1aca (run 5) | clock tree | -2.0 (clk_core) | -3.8 | -25.7 after the tree's hold repair | | | | 40,941 with macros | [run5](2026-12-24-run5.rst) |
| 2026-12-24 | daa1aca (run 5) | global route with repair, global-route parasitics | +15.6 (pending table) | 0.0 | -0.7 after 19,113 delay cells and 52 hold buffers | 0 | | | 42,210 with macros | [run5](2026-12-24-run5.rst) |
| 2026-12-24 | daa1aca, ECO script of 9a77f4d (run 5) | detailed route, threshold-voltage ECO and final, flow extraction | -68.8 (reset bound to the outputs); clk_core -15.0 | -0.39 | -6.0 (60 endpoints, none scan-in) | 0 | 0 | | 42,210 with macros | [run5](2026-12-24-run5.rst) |
| 2026-12-24 | 1ac8ee5 (run 6) | placement, station fences | -16.9 | -0.18 | +5.2 | | | 81,416 synthesized | | [run6](2026-12-24-run6.rst) |
| 2026-12-24 | 1ac8ee5 (run 6) | clock tree | +3.8 | 0 | -29.5 | | | | | [run6](2026-12-24-run6.rst) |
| 2026-12-24 | 1ac8ee5 (run 6) | global route, failed (GRT-0116) | | | | 480 after 50 extra iterations | | | | [run6](2026-12-24-run6.rst) |
| 2026-12-24 | f37d9ad (stage on run 5's tree) | global route with clock balancing on the global routes | +7.6 | 0 | 0.0 | | | | | [clock-grt](2026-12-24-clock-grt.rst) |
| 2026-12-24 | branch eco-metal (on run 5's route.odb) | ECO with new cells, route not clean | -64.4 (flow, before routing) | | +4.5 (estimate) | | 1,425 | | | [eco-metal](2026-12-24-eco-metal.rst) |
| 2026-12-24 | branch eco-metal2, 52fdf64 (on run 5's route.odb, 4 threads, two sessions) | metal ECO with incremental global route and a rip-up round, flow extraction after routing | -68.7 | -0.34 | -0.5 (2 endpoints) | | 0 after the rip-up of 501 nets | | | [eco-metal2](2026-12-24-eco-metal2.rst) |
| 2026-12-24 | 1069478 (stages on run 5's tree database) | global route with write-data drivers and clock balancing, global-route parasitics | -56.9 (SRAM wd_in) | -0.28 | +3.0 after 17,687 delay cells | 0 | | | 42,561 with macros | [run5-stages](2026-12-24-run5-stages.rst) |
| 2026-12-24 | c049116 + 1069478 (run 7) | clock tree with shallow fences; global route stopped at extra iteration 24 | -4.1 (tree) | -0.01 | -27.0 (tree) | 804 in a 5-iteration route of the tree database | | | | [run7](2026-12-24-run7.rst) |
| 2026-12-24 | ba4ca07 (trial clone ra_f8) | clock tree with pins spread along their halves | -2.2 (tree) | -0.01 | -26.4 (tree) | 465 in a 5-iteration route of the tree database | | | | [run7](2026-12-24-run7.rst) |
| 2026-12-24 | 1069478 (stages on run 5's tree database) | detailed route, threshold-voltage ECO and final, flow extraction | -117.7 (reset bound to the outputs); clk_core -24.2 (SRAM wd_in) | -0.76 | -5.2 (14 endpoints, link-receive header) | 0 | 0 | | | [run5-stages](2026-12-24-run5-stages.rst) |
| 2026-12-24 | ba4ca07 (trial clone ra_f8) | global route, failed (GRT-0116) | | | | 31 after 50 extra iterations | | | | [run7](2026-12-24-run7.rst) |
| 2026-12-25 | 36a3e43 (run 8, from ra_f8's tree database) | global route with M4 and M6 at 18%, global-route parasitics | -52.6 (pending_table.entry_state) | -1.35 | -2.6 after 18,100 delay cells and 1,580 hold buffers | 0 (15 extra iterations) | | | 43,095 with macros | [run8](2026-12-25-run8.rst) |
| 2026-12-25 | 36a3e43 (run 8) | detailed route | | | | | 0 (1,245,079 um, 6,002 s, 12 threads) | | | [run8](2026-12-25-run8.rst) |
| 2026-12-25 | 5197bf7 (run 9, from ra_f8's tree database) | global route with the balancing floor, global-route parasitics | -72.6 (line_buffer wd_in); reset bound to the outputs -40.9 | -1.00 | +0.1 after 18,382 delay cells and 5 hold buffers | 0 | | | | [run8](2026-12-25-run8.rst) |
| 2026-12-25 | 36a3e43 (run 8) | threshold-voltage ECO and final, flow extraction | -204.1 (reset bound to the outputs, flow reading); clk_core -58.2 (link_tx.lnk_tx_data) | -3.01 | -58.7 (549 endpoints, scan-in of data-array holding registers) | 0 | 0 | 121,144 with fill excluded | 43,095 with macros | [run8](2026-12-25-run8.rst) |
| 2026-12-25 | 5197bf7 (run 9) | detailed route, threshold-voltage ECO and final, flow extraction | -313.8 (reset bound to the outputs, flow reading); clk_core -93.5 (data-array addr_in) | -4.56 | -22.2 (17 endpoints) | 0 | 0 (1,232,306 um, 5,783 s) | | 43,000 with macros | [run8](2026-12-25-run8.rst) |
| 2026-12-25 | 14d4812 (e10: metal ECO on run 9's route.odb, two sessions) | metal ECO and final, flow extraction | -93.6 (link_rx.lookup_select to data-array addr_in) | -2.38 | +2.8 (none below zero) | | 0 after the second session (378 left by the first) | 119,987 with fill excluded | | [run10](2026-12-25-run10.rst) |
| 2026-12-25 | 14d4812 (e10) | sign-off (signoff command with --record and make signoff-own side by side) | -93.6 at SS (157 endpoints); TT +119.3, FF +169.6 | -2.39 | +25.5 / +15.9 / +2.8 at SS / TT / FF | | routing and drc groups: see record | | | [run10](2026-12-25-run10.rst) |
| 2026-12-25 | b572b0d (trial h10, hold part on run 9's grt_delay.odb, 6 threads) | global route with balancing and setup repair on the second routes, global-route parasitics | +27.9 | 0 | +0.2 after 4 hold buffers | 0 | | | 43,002 with macros | [run10](2026-12-25-run10.rst) |
| 2026-12-25 | b572b0d (run 10, grt.odb of trial h10) | detailed route | -66.1 (flow extraction before the ECO) | -3.62 | -7.3 (17 endpoints) | | 0 (1,232,272 um, 7,100 s, 12 threads) | | | [run10](2026-12-25-run10.rst) |
| 2026-12-25 | 93a35f8 (run 10) | metal ECO in two sessions, flow extraction | -21.9 (26 endpoints) | -0.20 | +2.7 (none below zero) | | 0 after the second session (502 left by the first) | | | [run10](2026-12-25-run10.rst) |
| 2026-12-25 | 93a35f8 (run 10) | final, flow extraction | -21.9 (data-array addr_in); reset bound to the outputs +68.2 | -0.20 | +2.7 | | | | | [run10](2026-12-25-run10.rst) |
| 2026-12-25 | 93a35f8 (run 10) | sign-off (signoff command with --record and make signoff-own side by side): FAIL, failed clocks, open slack and electrical | -21.9 at SS (26 endpoints); TT +158.2, FF +240.6 | -0.20 | +41.7 / +17.1 / +2.7 at SS / TT / FF | | 0 (routing group) | | 15,314.7 | [eco-clock](2026-12-25-eco-clock.rst) |
| 2026-12-25 | 1edba44 (c11: ECO with the clock repair on run 10's route.odb, two sessions) | metal ECO and final, flow extraction | -28.7 (31 endpoints) | -0.35 | -7.4 (6 scan-in endpoints) | | 0 after the second session (1,443 left by the first) | | | [eco-clock](2026-12-25-eco-clock.rst) |
| 2026-12-25 | e03be8f (c12: second ECO round by hand on c11's eco.odb, then final by hand) | metal ECO and final, flow extraction | -15.2 (13 endpoints) | -0.12 | -10.5 (5 endpoints) | | 0 in one session | | | [eco-clock](2026-12-25-eco-clock.rst) |
| 2026-12-25 | 1edba44 (c11) | sign-off (signoff command with --record and make signoff-own side by side): FAIL (clocks only on a stale pending row; every clock item passes), open slack and electrical | -28.7 at SS (31 endpoints); TT +162.0, FF +244.4 | -0.35 | +14.1 / +5.2 / -7.4 at SS / TT / FF | | 0 (routing group) | | 15,333.6 | [eco-clock](2026-12-25-eco-clock.rst) |
| 2026-12-25 | 30e4f9e (c13: third ECO round by hand on c12's eco.odb) | metal ECO, flow extraction | -15.2 (7 endpoints) | -0.05 | +5.2 (none below zero) | | 0 in one session | | | [eco-clock](2026-12-25-eco-clock.rst) |
| 2026-12-26 | 3556b78 (run 11, the repaired RTL of 906c11f) | synthesis | | | | | | 81,425 | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 3556b78 (run 11) | placement | -1.6 | -0.002 | +6.2 | | | 96,686 with taps | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 3556b78 (run 11) | clock tree | +5.4 | 0 | -22.3 (before the global-route stage's hold repair) | | | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 3556b78 (run 11) | global route with repair, global-route parasitics | +27.1 | 0 | +0.4 after 18,269 delay cells and 6 hold buffers | 0 (15 extra iterations) | | 120,349 | 43,265 with macros | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 3556b78 (run 11) | detailed route | -99.9 (flow extraction before the ECO) | -2.28 | -3.8 (4 endpoints) | | 0 (1,243,998 um, 3,231 s, 12 threads) | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 3556b78 (run 11) | ECO round 1 (metal ECO, rip-up session), flow extraction; round 2 stopped | -82.4 (36 endpoints) | -0.64 | +5.5 (none below zero) | | 0 after the rip-up session (583 left by the first) | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | ebbbfd7 (run 11's routed database) | ECO round 1 again, swaps in passes on the extracted wires (metal ECO, rip-up session), flow extraction | -5.7 (4 endpoints) | -0.013 | +5.3 (none below zero) | | 0 after the rip-up session (1,365 left by the first) | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | ebbbfd7 (run 11) | ECO round 2, flow extraction | -23.0 (4 endpoints) | -0.051 | +5.3 (none below zero) | | 0 | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | ebbbfd7 (run 11) | final and sign-off (`SIGNOFF OPEN`: slack, electrical; own clock-report and bus-plan fail) | -23.0 (sign-off, SS) | -0.051 | +4.8 (sign-off, FF) | | 0 (routing group) | 120,392 | 15,576 | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 24e1b7a, on run 11's eco.odb (trial x3) | third ECO round by hand, flow extraction, no sign-off run | +25.5 | 0 | +5.2 (none below zero) | | 0 | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 24e1b7a (run 12, on run 11's routed database) | ECO round 1 with the split by groups of loads (metal ECO, rip-up session), flow extraction | -7.7 (4 endpoints) | -0.016 | +5.1 (none below zero) | | 0 after the rip-up session (1,375 left by the first) | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 24e1b7a (run 12) | ECO round 2, flow extraction | +9.2 | 0 | +5.1 (none below zero) | | 0 | | | [repairs](2026-12-26-repairs.rst) |
| 2026-12-26 | 24e1b7a (run 12) | final and sign-off (first run `SIGNOFF FAIL` on the two pending rows that had no miss left; again with them removed: `SIGNOFF PASS`; own clock-report and bus-plan fail) | +9.2 (sign-off, SS) | 0 | +5.1 (sign-off, FF) | | 0 (routing group) | 120,405 | 15,578 | [repairs](2026-12-26-repairs.rst) |
| 2026-12-27 | 71e5339 (run 13, run 12's build with the bus stage) | bus stage: write-data step and bus nets routed again on M2 to M6 global routes, flow extraction | -69.6 (21 endpoints, 81 slew pins at SS) | -0.507 | +3.8 | 103 on the bus nets' own global route (kept wires not seen) | 0 after 7 passes | | | [bus-stage](2026-12-27-bus-stage.rst) |
| 2026-12-27 | 71e5339 (run 13) | bus stage's ECO round (rip-up session), flow extraction | +3.8 (1 slew pin 1.2 ps over at SS) | 0 | +5.0 | | 0 after the rip-up session (272 left by the first) | | | [bus-stage](2026-12-27-bus-stage.rst) |
| 2026-12-27 | 4a7596a (run 13) | final and sign-off (electrical fails on 1 slew pin; own bus-plan: 0 write-data nets over 15 um, 65/34/137/2 nets on M7) | +3.8 (flow, SS) | 0 | +5.0 (flow, FF) | | 0 | 120,455 | | [bus-stage](2026-12-27-bus-stage.rst) |
