Release run of 2026-12-23
=========================

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 5257c88, beside the locked limits, with
an empty build folder, started at 07:13 UTC. Every stage was rebuilt from synthesis to the GDS, and
``signoff run signoff/ruteng_ra.toml --record`` and the own checks followed. The clone's
``runs/signoff.csv`` is committed as the run wrote it.

Commit 5257c88 holds the frozen RTL and outline, the synthesis that maps register arrays one word per
element, the port and scan-enable buffers, the clock balancing pass, the final stage that writes the
database before extraction, and 7 cut rows in each M5 to M8 stack. It does not hold the reset bound
of commit b1de20b or the ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 273
     - 81,416 cells
   * - floorplan, pdn
     - 33, 217
     - core 311.742 x 240.030 um, 51.97% utilization
   * - global_place, place
     - 1,372, 429
     - setup +4.3 ps at SS, hold +5.2 ps at FF; 31 SLVT cells of 94,172 instances
   * - cts
     - 3,231
     - reset to outputs -381.1 ps, clk_core -43.6 ps, hold -32.3 ps after 11,873 hold buffers
   * - grt
     - 752
     - 0 overflow, 21.21% of tracks, 1,197,434 um; clk_core -94.4 ps, hold -42.5 ps
   * - route
     - 3,565
     - 49 passes on 12 threads, peak 18.8 GB, 1,018,457 um, 1 violation
   * - final, gds
     - 309, 34
     - flow extraction: clk_core -142.8 ps, hold -49.8 ps

The tree stage took 54 minutes against 21 in the run before, mostly in repair_timing on the
reset-to-output paths, which started the repair at -551 ps and which no repair can mend. The router's
one violation is an M6 spacing of net ``_007110_`` to the keep-out's obstruction at (131.883, 16.384)
um:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:_007110_
     bbox = (131.8830, 16.3840) - (131.9510, 16.4160) on Layer M6

Sign-off
--------

The run took 6,364 s and ended ``SIGNOFF FAIL ruteng_ra (not signed off): 20 passed; failed: rtl, ir,
drc, lvs; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
faults, record``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, structure, design, bench, coverage, equiv, placement, mutants, crossings, gatesim,
       grid, parasitics, corners, power, exceptions, constrained, sdc, macros, goals
     - PASS
   * - rtl, lvs, drc
     - FAIL only on ``pending/*``: each check passed, and the pending row written for the run before
       was left with nothing under it. rtl proves every register (40 of 48,558 compare points by
       20,000 random cycles), lvs finds every shape of the database in the GDS, and the deck passes
       on 160 of 800 windows, with 69,374 markers in 16 rules that stock blocks also break not judged.
       The rows have been removed since.
   * - ir
     - FAIL: 3.01% on VDD (21.1 mV) and 3.33% on VSS (23.3 mV) against 3%, at
       ``pending_table.payload.macro``. The run before read 2.23% and 2.39% with 20 cut rows in each
       M5 to M8 stack, and this one has 7.
   * - routing
     - OPEN: the router's one M6 spacing marker
   * - slack
     - OPEN, 32 of 42 items
   * - clocks
     - OPEN, 20 of 22 items: clock-pin slew 127.8 ps at TT against 60 ps at 48 ``data_array.hold[0]``
       registers. Port-register skew passes.
   * - electrical
     - OPEN, 7 of 13 items: 195 pins over the 0.32 ns slew limit at SS (worst 0.468 ns), 115 at TT,
       150 at FF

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
     - -0.395
     - -0.187
     - -0.071
     - -0.042
     - -0.048
     - -0.050
   * - shift
     - +5.166
     - +5.375
     - +5.491
     - -0.042
     - -0.048
     - -0.050

The functional setup misses at every corner are the reset bound to ``lnk_tx_valid`` (4 endpoints),
which commit b1de20b corrects. The worst ``clk_core`` path is -142.8 ps at SS, from
``link_rx.lookup_select[7]`` to ``line_buffer.bank[1]`` ``wd_in[156]`` (1,093 endpoints). Every hold
miss is on a scan-in pin, worst ``model_port.row[39].item_q[43]`` to ``link_tx.lnk_tx_data[242]``.

The bench on the routed netlist passes 22 of 22 runs. Its ``FIGURE`` lines give a dataless snoop
response in at most 6 cycles (bound 6), a first data beat in 6 (bound 7), and 2.00 cycles a line on
receive and transmit (bound 2.0). Power on the workload run at TT is 113.7 mW. The recorded figures
are in ``runs/signoff.csv``: setup slack -0.395 ns, hold slack -0.050 ns, cell area 13,198.1 um2,
wire length 1,018,460 um, 66,562 timed endpoints.

Own checks
----------

``make signoff-own`` ran the five own checks after the command: 3 passed and 2 failed, so ``make
signoff`` ended with exit status 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan-shift
     - PASS, a pattern flushed through all 8 chains of the final netlist
   * - xcheck
     - PASS, no control output unknown after reset
   * - check-floorplan-final
     - PASS: 52.0% at the floorplan, 54.1% of the core in cells and macros, SLVT 0.2% of 95,489 cells,
       no cell in the keep-out, supplies on M1, M2, M5, M8 and M9 only, 14,880 scan flip-flops in 8
       chains of one clock each
   * - clock-report
     - FAIL: clk_core skew 83.2 ps at SS, 56.2 ps at TT, 64.1 ps at FF against 55.6 ps, insertion at
       SS 523.0 to 606.2 ps against 555.5 ps. clk_emu (18.4 ps at FF) and clk_cfg (14.5 ps) pass.
   * - bus-plan
     - FAIL: the stations are not placed in their regions (for example 258 of 335 link-receive stations
       out of region, -51.6 ps stage slack)

ECO stage
---------

The ECO stage (``flow/eco.tcl``, ``eco.mk``) was tried beside this run on the routed database of
2026-12-22, with 4 threads and the reset bound of commit b1de20b. Its repair, on extracted wires with
estimates for the changed nets, took setup at SS from -212.1 to -27.1 ps (5 endpoints) and hold at FF
from -130.8 to +6.3 ps, with 5,560 delay cells, 970 hold buffers and 465.4 um2 net. Its incremental
detailed route needs about 18 GB at any thread count, and both attempts were stopped in the first pass
so that the release run kept its memory. The ECO is therefore not in the flow, and its routed result
is unchecked.

Hand-off views
--------------

``make views`` on this run's final database took 6 minutes on 2 threads, and the read-back passed. The
arcs are in the hand-off guide.
