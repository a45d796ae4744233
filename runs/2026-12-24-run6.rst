Run 6: full rebuild with the station fences, stopped at global route
=====================================================================

``make signoff SIGNOFF_JOBS=10`` in a fresh clone of commit 1ac8ee5 (``/work/ra_run6``), with an empty
build folder, started at 08:28 UTC on 2026-12-24. The commit holds every fix of milestone 3 that was
committed after run 5: the station fences before global placement, the 100 um repeater repair at placement
and global route, the RVT repeater up the clock corridor with fixed-target balancing, the RVT clock-net
repair, the hold delay cells on the short path's own branch with 20 ps more margin on scan-in pins, and the
ECO's slew step. The run stopped in the global-route stage with ``GRT-0116`` (congestion), so no database
was routed and no sign-off group ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 273
     - 81,416 cells (8,310 buffers)
   * - floorplan, power grid
     - 33, 256
     - core 311.742 x 240.030 um, utilization 51.97%
   * - global placement
     - 1,646
     - six station fences (link west north and south, station north and south, emulator east north and
       south), removed after placement
   * - placement
     - 406
     - setup -16.9 ps at SS (line-buffer bank 0 ``wd_in``; run 5: +4.3), hold +5.2 ps at FF
   * - clock tree
     - 2,795
     - setup +3.8 ps at SS (run 5: -2.0), hold -29.5 ps at FF (run 5: -25.7)
   * - global route
     - about 15,900, failed
     - 480 overflow after 50 extra iterations (M2 100, M3 61, M4 142, M5 53, M6 99, M7 25); wire length
       1,550,289 um (run 5: 1,222,613 um, 0 overflow after 15 extra iterations)

Timing figures are from each stage's report (``place_timing.rpt``, ``cts_timing.rpt``), on placement
parasitics.

Where the overflow sits
-----------------------

A separate global route of run 6's ``cts.odb`` with 5 extra iterations (``global_route
-congestion_iterations 5 -allow_congestion``, 3 threads, the stage's layer settings) ended with 602
overflow and wrote its congestion report. Of its 347 congested cells, 155 lie at the east edge (x 290 to
300 um, y 70 to 160 um) and 76 at the west edge (x 0 to 10 um, y 130 to 150 um). These are the fences of
the emulator east stations and of the link west north stations, where every station register and its port
buffers were packed next to the pins. The rest lie around the line-read stations above the keep-out
(x 120 to 140 um, y 140 to 160 um) and at x 50 to 60 um. The fences therefore put the stations in their
regions (the aim of issue 11 item 6), but at a density that the routes out of the regions cannot take.

What follows
------------

The regions must be larger, or their cells spread to a density the routes can serve (for example a
lower target density inside each fence, or fences sized from the station count and the pin count of the
bus), before a full run can pass global route with the fences. The figures of run 5 (no fences, 0
overflow) stand as the best routed result. Run 6 took 6 h 2 min up to the failure; with the global
router's 50 extra iterations taking 2 h 50 min of it, a congestion check on the placement (a short
global route as above) is the way to judge the fences before the next full run.
