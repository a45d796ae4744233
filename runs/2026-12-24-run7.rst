Run 7: station fences along the region edges
=============================================

Run 6 failed global route because its station fences packed every station next to its pins, so the
routes out of each fence crossed a short inner side (record run6). Run 7 keeps the fences and the density
inside them (0.60 of the scan flip-flops' area) but makes each fence shallow, so that it runs along its
region's edge for two to three times the length.

Fence shapes
------------

Two shapes were placed on run 6's power-grid database (commit 1ac8ee5 with only
``flow/settings/global_place.tcl`` changed, ``make place``, 8 threads each, side by side on 2026-12-24).
Each placed database then got a short global route with the stage's layer settings (``global_route
-congestion_iterations 5 -allow_congestion``, 3 or 4 threads), and so did run 6's own placed database.

.. list-table::
   :header-rows: 1

   * - Placement
     - Fence depth, west / line read / east (um)
     - Density in the fences
     - East fence length, north / south (um)
     - Overflow after 5 iterations
     - Wire length (um)
   * - run 6
     - 8 / 4 / 18
     - 0.60
     - 34.8 / 39.2
     - 354
     - 1,333,310
   * - shape A
     - 3 / 2 / 7
     - 0.60
     - 89.6 / 100.7
     - 25
     - 1,293,107
   * - shape B
     - 4 / 3 / 9
     - 0.45
     - 92.9 / 104.4
     - 94
     - 1,305,194

Shape A's remaining overflow is scattered over the core (x 58 to 140 um), none at a fence. Global
placement does not legalize, so some stations end just outside their fence, still inside the plan region:
in A 309 of 335 link-receive, 225 of 311 link-transmit and every line-read and emulator station lay inside
its fence, in B 335, 254 and 1,007 of 1,160 emulator-output stations. Shape A is committed
(c049116) and its placed database is run 7's. After placement it read setup -1.0 ps at SS
(``data_array.part[3].way[2]`` ``addr_in[4]``; run 6: -16.9 ps) and hold +5.2 ps at FF, in 1,639 s of
global placement and 424 s of placement.

Run
---

``make signoff SIGNOFF_JOBS=10`` in the trial's clone (``/work/ra_fA``), brought to commit c049116, whose
input digests matched the placed trial's, so the flow went on from the clock tree at 16:11 UTC. The clone
was then brought to 1069478 (write-data drivers beside the macro pins) before the global-route stage began.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock tree
     - 2,614
     - setup -4.1 ps at SS, hold -27.0 ps at FF (TNS -5.08 ns), flow report on placement parasitics
   * - global route
     - stopped after about 1,800
     - 866 write-data buffers moved and 56 added beside their pins (1,774 already within 12 um); the
       router was still removing overflow at extra iteration 24 of 50 when the run was stopped

The run was stopped because a short global route of its tree database (5 extra iterations, 3 threads, the
stage's layer settings) read 804 overflow, against 22 for run 5's tree database with the same command and
602 for run 6's, which failed after 50 iterations. The shape A trial's 25 overflow had been read on the
placed database, before the tree and its hold buffers.

Where the overflow sits
-----------------------

247 of the congested cells of that short route lie at the west edge, x 0 to 8 um and y 125 to 150 um,
where the 328 link-receive pins stand within 27 um of the edge (y 120.1 to 146.8 um) and the 335
link-receive stations start. In the box x 0 to 10 um, y 120 to 150 um, run 7's tree database holds 677
hold buffers, 265 flip-flops, 278 AND3 and 202 AO21 cells, against 201, 171, 86 and 112 in run 5's. Traced
to their loads, the hold buffers of the west pin band (y 90 to 150 um) end at the input buffers of the
link ports (201), at the input logic behind them (AND3 and AO21 inputs, 362), at station D pins (105) and at
scan inputs (62).
The fence now holds the stations at their pins, so the wire that gave those paths their hold delay in run 5
is gone, and the band of pins, stations and hold buffers is more than the routing over it can take.

The pin plan gives the link receive bus the north half of the west edge and the transmit bus the south
half, but the pin placer packed each bus against the middle of the edge (transmit y 94.7 to 120.0 um,
emulator input y 120.1 to 132.6 um, emulator output y 102.3 to 120.0 um). The next trial spreads the pins
along their halves with a least distance of 0.3 um between pins, which on the floorplan puts the receive
pins over y 120.3 to 197.2 um, transmit 35.7 to 119.9 um, emulator input 120.2 to 161.8 um and emulator
output 66.8 to 119.9 um, and the fences, centred on their pins, along the same spans.

Pins spread along their halves
------------------------------

Commit ba4ca07 gives ``place_pins`` a least distance of 0.3 um between pins. A clone of it
(``/work/ra_f8``) reused run 6's synthesis and rebuilt the floorplan, power grid, global placement (1,667 s),
placement (503 s; setup -1.4 ps at SS, hold +5.1 ps at FF) and clock tree (3,126 s; setup -2.2 ps at SS,
hold -26.4 ps at FF, TNS -3.55 ns) with 8 threads on 2026-12-24. The fences followed the pins: link receive
y 124.8 to 192.7 um, link transmit y 46.4 to 109.3 um.

The same short global route of its tree database read 465 overflow (M2 71, M3 22, M4 139, M5 20, M6 198,
M7 15), against 804 for run 7's. The west pin band no longer shows. The congestion now sits at x 60 to 80
um, y 140 to 160 um (1,500 cells, most of them unnamed logic, beside data-array part 0 way 1), at x 120 to
140 um, y 140 to 180 um around line-buffer bank 1 (3,483 cells: 721 hold buffers, 393 model-port
registers, 173 line-buffer cells) and along x 55 to 70 um, y 80 to 160 um just east of the link regions
(4,017 cells: 437 link-transmit, 406 hold buffers, 271 snoop responder). Run 5's tree database read 22 with
the same command. The global-route stage of this clone (``make grt``, 8 threads, with the write-data
drivers of 1069478) ran from 19:40 to 22:20 UTC and stopped with ``GRT-0116`` after its 50 extra
iterations at 31 overflow (M2 1, M4 13, M5 2, M6 15), wire length 1,512,920 um. Run 6 ended the same
way at 480, so the pin spread brings the fenced design close to a clean global route, but not to it.

Fences away from the edges
--------------------------

A further clone of ba4ca07 (``/work/ra_f9``, not committed) moved the link fences to x 21 to 24 um, just
west of the tag column, and the emulator fences 20 um in from the east edge (x 282.7 to 289.7 um), with the
placement and tree stages rebuilt at 8 threads: placement setup +0.3 ps at SS and hold +5.2 ps at FF, tree
(4,055 s) setup +5.2 ps and hold -19.3 ps. The short global route of its tree database read 624 overflow
(wire length 1,358,233 um), against 465 with the fences at the edges (1,369,431 um) and 22 for run 5
(1,208,747 um). Its congestion sits at the west entrance of the centre channel (x 60 um, y 100 to 160 um)
and around line-buffer bank 0 (x 120 to 140 um, y 80 to 100 um), not at the fences. Every fenced run
carries about 150,000 um more wire than run 5, so the next attempt should look at what the fenced
stations pull through the centre channel's entrance rather than at the fences' own edges.
