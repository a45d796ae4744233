Repair on the global routes, run 3 and run 4
============================================

Run 3 built commit c1e2357 in a fresh clone with an empty build folder (``make signoff
SIGNOFF_JOBS=12``) and took the later commits of the global-route stage (c1df199, ac7a606, 317bc27)
without rebuilding the earlier stages, whose inputs those commits do not change. The machine was
replaced during its fourth global-route attempt, which ended the run. Run 4 built commit 317bc27 the
same way from synthesis, since the build folder was lost with the machine.

Why the global-route stage repairs
----------------------------------

In the release run of 2026-12-23 (commit 5257c88) the global-route stage only routed. From the tree
to the extracted wires the worst ``clk_core`` setup path lost 99 ps (-43.6 to -142.8 ps at SS) and the
worst hold 17 ps (-32.3 to -49.8 ps at FF), and 195 pins came out over the slew limit at SS, against 17
that the global-route estimates found on the same database. Commit c1df199 therefore makes the stage
repair, in this order, on the global-route parasitics:

- ``repair_design`` with 25% slew and capacitance margin, then the changed nets routed again;
- ``repair_timing -setup`` with 30 ps of margin (release run: 48 ps lost from the global routes to
  the extracted wires on the worst ``clk_core`` path);
- delay cells (HB1 to HB4, freed in this stage only) in front of each endpoint pin below 10 ps of hold
  slack, chosen so that their SS delay fits the pin's setup slack, in up to 3 rounds
  (``flow/hold.tcl``);
- ``repair_timing -hold`` for the rest, with 50 ps of setup margin;
- the changed nets routed again, legalization, and the supply checks.

Run 3: stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth, floorplan, pdn
     - 216, 27, 167
     - as in the release run (same inputs but the M8 strap pitch)
   * - global_place, place
     - 1,160, 326
     - setup +4.3 ps at SS, hold +5.2 ps at FF, 39,563 um2 with macros (same as the release run)
   * - cts
     - 3,623
     - setup -2.4 ps at SS (``line_buffer.bank[1]`` ``wd_in[216]``), hold -25.7 ps at FF (TNS -5.64 ns)
       after 5,155 hold buffers (11,873 in the release run), 40,939 um2, 55% of the core

The reset bound of commit b1de20b took the reset-to-output paths off the top of the tree stage's
report: its worst setup path is now a ``clk_core`` path, and the stage took about the same time.

Run 3: global-route attempts
----------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Script
     - Outcome
   * - 1
     - c1df199 as first written
     - stopped by hand: repair on constraints read before the global routes
   * - 2
     - c1df199
     - stopped by hand: the reset bound to the outputs read -159.5 ps (``lnk_tx_valid``), because the
       constraints were read before the wires and the bound takes the mean clock arrival at read time
   * - 3
     - ac7a606 (constraints read again on the global-route parasitics)
     - global route 1,207,971 um with no overflow; ``repair_design`` found 154 slew misses and added
       294 buffers; setup repair from -82.7 to +30.0 ps at SS (no violating endpoint); delay cells in
       3 rounds at 3,584, 567 and 187 pins; then the legalization inside ``global_route
       -start_incremental`` stopped with SIGSEGV in ``grt::GlobalRouter::addDirtyNet``
   * - 4
     - 317bc27 (global-route parasitics kept while the delay cells go in)
     - ended when the machine was replaced, with no result

In attempt 3 the delay cells went in on placement estimates, which had been chosen because the first
round of 9,576 pins at 20 ps of margin had run over 20 minutes on global-route parasitics. The global
router did not know the new nets, and the legalization that follows crashed on the first of them.
Commit 317bc27 keeps the global-route parasitics throughout, as the stock flow does for its own repair.

Run 4
-----

Started at 17:59 UTC 2026-12-23 from a fresh clone of commit 317bc27 with an empty build folder, on a
faster machine than run 3's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth, floorplan, pdn
     - 131, 19, 110
     - core 311.742 x 240.030 um, 51.97% utilization
   * - global_place, place
     - 595, 190
     - setup +4.3 ps at SS, hold +5.2 ps at FF (as run 3)
   * - cts
     - 1,577
     - setup -2.4 ps at SS, hold -25.7 ps at FF, hold TNS -5.64 ns (as run 3); leaf nets split in
       rounds of 53, 6, 5 and 3 on ``clk_core``

Its first global-route attempt (commit 317bc27) routed 1,207,971 um with no overflow, added 294
buffers for 154 slew misses, and repaired setup at 1,161 endpoints. The first delay round (3,584 pins)
had not ended after 25 minutes and was stopped. Stacks of the process showed every ``insert_buffer``
inside ``est::IncrementalParasiticsGuard``, which calls ``grt::GlobalRouter::updateDirtyRoutes`` and
runs FastRoute with its whole-grid overflow checks (``FastRouteCore::getOverflow2D``,
``check2DEdgesUsage``) once per inserted cell.

Commit ea36a5b splits the stage in two sessions. The first routes, repairs slew and setup on the
global routes, then puts the delay cells in on placement estimates and saves ``grt_delay`` without
legalizing. The second legalizes them, routes again from scratch, repairs the remaining hold misses on
the global routes and saves ``grt``. The global router then never meets a net that it did not create,
which is what crashed in run 3. Run 4 went on from its tree database with this stage at 19:40 UTC.

The first session of commit ea36a5b took 1,615 s: setup repaired from -82.7 to +30.0 ps at SS on the
global routes (1,161 endpoints), and 3,269 delay cells (2,958 HB1, 232 HB2, 70 HB3, 9 HB4; 196.5 um2)
at 2,913 pins in the first round, 372 in the second and 8 in the third, all on placement estimates,
leaving 8 pins whose setup slack had no room. The second session legalized them and routed again
(1,224,455 um, 5 min 42 s), and then found 1,668 endpoints below the 10 ps hold margin on the global
routes, worst -25.0 ps at ``line_buffer.bank[1]`` ``wd_in[100]`` (TNS -1.11 ns). A trial of the
second session on the tree database (no delay cells, 3,453 endpoints, worst -38.7 ps) showed that
``repair_timing -hold`` reroutes the dirty nets after every buffer
(``rsz::RepairHold::makeHoldDelay`` -> ``updateDirtyRoutes``): it finished no pass in 30 minutes.
Both were stopped at 20:15 UTC.

Commit 3035485 reads the first delay round's slacks on the global routes and only then switches to
placement estimates for the insertions and the two later rounds. Run 4 went on with it at 20:15 UTC.

Third attempt (commits 3035485 and 01de838)
-------------------------------------------

The first session (1,615 s, commit 3035485) read 3,584 pins below the 10 ps margin on the global routes
in its first delay round, then 759 and 8 on placement estimates, and put in 4,172 delay cells (3,651
HB1, 219 HB2, 175 HB3, 127 HB4; 257.2 um2), leaving 8 pins without setup room. The second session found
608 endpoints below 10 ps on the global routes (worst -18.9 ps, TNS -0.17 ns) and was stopped, since
the hold repair reroutes after every buffer. Commit 01de838 lets that repair take only the endpoints
below zero. Its inputs to the first session are the same as 3035485's, so the second session was run
by hand in run 4 on that first session's ``grt_delay`` database, the stage digest taken from commit
01de838, and ``make signoff`` went on from there.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - second session
     - 769 s; 38 endpoints below zero, 51 hold buffers; 1,224,455 um routed before the repair
   * - setup at SS, global routes
     - -76.6 ps (TNS -2.99 ns), all on SRAM ``wd_in`` pins: ``line_buffer.bank[0]`` ``wd_in[208]``,
       ``line_buffer.bank[1]`` ``wd_in[155]`` (-75.7), ``data_array.part[0].way[1]`` ``wd_in[32]``
       (-54.3)
   * - hold at FF, global routes
     - -0.1 ps
   * - area
     - 41,255 um2 with macros, 55% of the core

Setup at SS was +30.0 ps on the global routes before the delay cells. On ``line_buffer.bank[0]``
``wd_in[208]`` (placement estimates, ideal clocks, to read the cells) the path ends in a delay cell
that legalization moved out of the macro's halo:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time   Description
        1  0.9    9.6   27.9  861.8 v place9536/Y (BUFx6f_ASAP7_75t_L)
        1  5.2   98.5  120.7  982.5 v hold_delay34036/Y (HB3xp67_ASAP7_75t_R)
                 73.9    0.4  982.9 v line_buffer.bank[0].sram.macro/wd_in[208] (fakeram7_64x256)

The HB3 cell takes 120.7 ps at SS driving the 5.2 fF wire to the pin, against the 76 ps of the delay
table, which assumes one more delay cell as its load. The second and third rounds also read setup
room on placement estimates, which are kinder than the global routes. Commit 52d4d0e puts a BUFx4f
after the chain at every macro pin, inserted last so that it drives the pin, and takes its 30 ps off
the setup room; it is in no full run yet.

Run 4: detailed route and final stage
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - route
     - 2,370
     - 12 threads, 1,144,034 vias, 1 violation: M6 spacing of net ``net13247`` to the keep-out's
       obstruction at (131.883, 12.672) um, 68 nm left of the obstruction's west edge (131.951 um), as
       in the release run (net ``_007110_`` at y 16.384 um)
   * - final (commit 01de838)
     - 203
     - flow extraction: setup -136.3 ps at SS (TNS -10.81 ns), all of the worst on SRAM ``wd_in``
       pins (``line_buffer.bank[1]`` ``wd_in[155]``); hold -11.7 ps at FF (TNS -0.25 ns) on scan-in
       pins (``link_rx.rx_data[84]`` SI)

Against the release run (flow extraction, commit 5257c88), the worst hold at FF went from -49.8 to
-11.7 ps and the setup TNS at SS from -53.9 to -10.8 ns; the worst setup stayed about the same
(-142.8 to -136.3 ps) but moved to the SRAM write-data pins that the delay cells drive (see above).

The first sign-off on this database (21:47 to 22:15 UTC) stopped rtl, structure, crossings, equiv,
gatesim (final netlist), power and ir with an error: sign-off's netlist reader failed on
``hold_delay33731``, a name that the final netlist gives both a wire and an instance. ``insert_buffer``
numbered the delay cells and their nets from one prefix, and 4,163 names fell together. Before it was
stopped it passed lock, size, design, bench, coverage, mutants, lvs, drc (160 of 800 windows), grid and
placement. Commit a6d44fd renames each such net in the final stage, and commit 2cb0487 names the delay
cells' nets apart for the next runs.

When run 4 pulled a6d44fd it also took commit 52d4d0e (the buffer at macro pins), which changes the
global-route stage's inputs, and the stage began again; it was stopped within four minutes, the two
files of 52d4d0e were checked out at commit 01de838 in run 4's clone, the stage digest was taken again
from them and the global-route database's date renewed, so that the route was kept. Sign-off then ran
again from the final stage at 22:54 UTC: run 4's final database and sign-off are therefore commit
a6d44fd without 52d4d0e, on the global-route database of 3035485 and 01de838.

The final stage of a6d44fd renamed 4,163 nets and read setup -141.1 ps at SS (TNS -12.08 ns) and hold
-11.7 ps at FF (TNS -0.23 ns) on the same routed database, against -136.3 ps and -10.81 ns from the
final stage of 01de838. Only net names differ between the two; the cause of the 4.8 ps was not
looked into.

Run 4: sign-off
---------------

``make signoff SIGNOFF_JOBS=12`` from the final stage, 22:54 to 00:32 UTC (sign-off itself about 93
minutes). It ended ``SIGNOFF FAIL ruteng_ra (not signed off): 23 passed; failed: ir, clocks; open:
routing, slack, electrical``. ir and clocks failed only on their pending rows, whose checks passed,
and the rows have been removed since. The clone's ``runs/signoff.csv`` is committed as the run wrote it.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, structure, design, bench, coverage, equiv, mutants, gatesim (22 of 22), placement,
       crossings, lvs, rtl, drc (160 of 800 windows), grid, parasitics, corners, exceptions,
       constrained, sdc, power, macros, goals
     - PASS
   * - ir
     - drop 1.99% on VDD (13.9 mV) and 1.81% on VSS (12.7 mV) against 3%, at
       ``pending_table.payload.macro`` (release run: 3.01% and 3.33%); FAIL on the pending row only
   * - clocks
     - clock-pin slew 55.9 ps at TT against 60 ps (release run: 127.8 ps); FAIL on the pending row only
   * - slack
     - OPEN, 39 of 42 items
   * - electrical
     - OPEN, 7 of 13 items: 67 pins over the slew limit at SS (worst 0.443 ns), 47 at TT and FF
   * - routing
     - OPEN: the router's one M6 spacing marker

Worst slack per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -0.141
     - +0.136
     - +0.259
     - +0.015
     - +0.005
     - -0.012
   * - shift
     - +6.417
     - +6.833
     - +7.065
     - +0.015
     - +0.005
     - -0.012

Setup at SS misses at 309 of 32,790 endpoints, worst ``link_rx.lookup_select[5]`` to
``line_buffer.bank[1]`` ``wd_in[155]``; the reset bound to the outputs passes (+35.6 ps at SS). Hold
at FF misses at 75 endpoints, worst ``line_buffer.bank[0].held_data[52]`` to ``link_rx.rx_data[84]``
SI. Power on the workload run at TT is 113.9 mW; the bench's figures are 6 and 6 cycles and 2.00 cycles
a line.

Own checks after the command: scan-shift, xcheck and check-floorplan-final pass (8 chains, 52.0% at the
floorplan, 54.6% of the core in cells and macros, SLVT 0.6% of 100,520 cells). clock-report fails on
clk_core: skew 72.0 ps at SS and 60.9 ps at TT against 55.6 ps (53.8 ps at FF), insertion up to 589.3
ps at SS against 555.5 ps. Its output labels every clk_core line "ff" whatever the corner of its
section; the figures differ by section, and the labelling was not corrected. bus-plan fails: no bus
station stands in its region (for example 258 of 335 link-receive stations out, repeaters up to 151.4
um apart against 100 um). ``make signoff`` ended with exit status 2 (command 1, own checks 2).
