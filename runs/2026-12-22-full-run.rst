Full run with the frozen outline
================================

``make signoff`` was started at 22:03 UTC on commit ce9210e with an empty build folder, so every stage
ran from synthesis. The floorplan used the frozen outline (core 311.742 x 240.030 um). Times are wall
clock on this machine, which ran synthesis 1.7 times slower than the machine of the earlier runs.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth
     - 190 s
     - 81,254 cells, 14,891 flip-flops, 93 clock gates
   * - floorplan, pdn
     - 31 s, 213 s
     - core 311.742 x 240.030 um, 51.94% utilization
   * - global_place, place
     - 1,235 s, 289 s
     - setup +19.5 ps at SS, hold +5.1 ps at FF (placement parasitics)
   * - cts
     - 1,281 s
     - clk_core setup -65.4 ps, reset-to-output bound -342.5 ps, hold -91.6 ps after 13,179 hold buffers
   * - grt
     - 1,608 s
     - 0 overflow, 21.54% of tracks, 1,212,054 um; clk_core -182.3 ps, hold -121.2 ps
   * - route
     - 1 h 25 min of detailed routing on 12 threads, then 1 h 30 min of check_antennas
     - 0 violations after 64 iterations, 1,031,820 um, peak 18.7 GB; 0 antenna violations

The detailed route converged to 0 violations by iteration 14, so the reset pins placed a micron from
the keep-out removed the two spacing violations of the earlier route. ``check_antennas`` ran on one
thread for about 90 minutes after the last iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:23:28, elapsed time = 01:24:58, memory = 16545.33 (MB), peak = 18711.07 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Sign-off groups on the routed database
--------------------------------------

While the antenna check ran, the groups that need no GDS were run on the routed database before fill,
which has the same netlist and wires as the final one:
``signoff run signoff/ruteng_ra.toml --only gatesim,size,equiv,rtl,structure,crossings,timing,power,ir
-D stage=route_unfilled -j 8`` (31 minutes).

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - size, structure, crossings (11/11), equiv, parasitics, corners, sdc, constrained, exceptions
     - PASS
   * - gatesim
     - PASS, 22 of 22, synthesized and routed netlists
   * - power
     - PASS, 112.5 mW on the workload run at TT (macros 100.6 mW)
   * - ir
     - PASS, VDD 2.23% (15.6 mV), VSS 2.39% (16.7 mV) against 3%, worst at the payload macro
   * - rtl
     - open, 3,504 of 14,902 registers differ (synthesis names wide memory words)
   * - slack
     - FAIL, see below
   * - clocks
     - FAIL, port-register skew 110.7 ps at SS against 55.6 ps, clock slew 164.5 ps at TT against 60 ps
   * - electrical
     - FAIL, SE pins at 642.9 ns of slew, 168 ports without a buffer

.. list-table:: Worst slack per mode and corner (ns), routed database, no ECO
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -0.321
     - -0.127
     - -0.021
     - -0.149
     - -0.139
     - -0.131
   * - shift
     - +5.240
     - +5.434
     - +5.540
     - -0.149
     - -0.139
     - -0.131

The functional setup figures are the reset-to-output bound at every corner. The worst clk_core path at
SS is -212.1 ps from ``pending_table.match_valid`` to ``line_buffer.bank[0]`` ``wd_in`` (1,419
endpoints). Every hold miss is on scan-in pins, worst ``model_port.row[53].item_q[38]`` to
``link_tx.lnk_tx_data[237]`` SI.

The bench's figures on the routed netlist, from the ``FIGURE`` lines of the gatesim runs:

.. code-block:: text

   FIGURE snoop_dataless_cycles 6     (bound 6)
   FIGURE snoop_data_cycles 6         (bound 7)
   FIGURE rx_cycles_per_line 2.00     (bound 2.0)
   FIGURE tx_cycles_per_line 2.00     (bound 2.0)

Causes and fixes
----------------

* The missing port buffers and the unbuffered scan enable are fixed at placement (commit a924e23,
  record port-buffers).
* The clk_core skew, which also causes the scan-in hold misses, is reduced by the balancing pass of
  commit 123dac6 (record clock-balance), at the cost of insertion delay.
* The rtl group's unpaired registers come from synthesis merging array writes into wide memory words.
  Mapping the arrays before ``synth`` brought the placed netlist to 1 differing register in a separate
  build. That change is not committed yet, because it also changes one crossing name in the sign-off
  configuration.
* The reset-to-output bound needs a constraint change, and the remaining setup and hold misses need
  the ECO stage, which is not in the flow yet.

None of these fixes is in this run.

The recorded sign-off run
-------------------------

The final stage first stopped on ``write_spef -corner`` (STA-0562, commit 3a9cf45 fixed it). The run was
then continued with ``make signoff SIGNOFF_JOBS=10`` in a separate worktree of commit 3a9cf45, with the
four placement and tree files of commit ce9210e checked out. Every stage up to the route therefore kept
its content hash and was not rerun, and only the final stage, the GDS and the sign-off ran. The final
stage took 315 s (setup -300.5 ps at SS and hold -130.8 ps at FF on the flow's own extraction), and the
GDS took 32 s.

.. list-table:: Groups of the recorded run that the earlier run did not cover
   :header-rows: 1

   * - Group
     - Result
   * - design, bench, coverage, mutants, placement
     - PASS. Mutants 2 of 2 items, with survivors 10 (``directory`` queue bypass, bit 40 of
       ``queue_entry[1]``) and 20 (``line_buffer.bank[1].held_valid`` stuck at 0).
   * - lock
     - N/A, because the worktree had no locked copy beside it. It passes in CI.
   * - antenna
     - N/A, because the kit has no antenna rules
   * - lvs
     - FAIL, 16 M2 wires, vias or pins of the database are missing from the GDS
   * - drc
     - FAIL on 160 of 800 windows: V1.M2.EN.2 (40,130), M3.S.6 (4,159), M2.S.6 (754), M6.W.2 (307),
       V7.M7.EN.1 (49), V1.S.3 (44), M4.S.2 (4), M2.S.2 (3)

The final stage wrote its database and DEF after extraction, which drops the router's patches. The
missing M2 shapes, and probably the V1 enclosure and corner-spacing markers, follow from that, so the
final stage now writes them first. The M6 width and V7 enclosure markers lie on the power grid's
straps and vias. Neither cause has been confirmed by a rerun.

Verdict of the recorded run
---------------------------

The run ended after the session of 2026-12-22 had stopped; its log and its figures were read on
2026-12-23. The figures are in ``runs/signoff.csv`` as the run wrote them with ``--record``. Verdict:
``SIGNOFF FAIL ruteng_ra (not signed off): 20 passed; failed: routing, drc, lvs; open: rtl, slack,
clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.

.. list-table:: Groups that had not ended when the run was first read
   :header-rows: 1

   * - Group
     - Result
   * - ir
     - PASS, 2 of 2 items, static with ideal supplies over the 16 M9 pin shapes of each rail (7,994 s)
   * - macros, goals
     - PASS (19 of 19 items; 4 of 4)
   * - routing
     - FAIL, 5 of 22 items. Corner spacing 1,222 on M2, 7,897 on M3, 2,649 on M4, 329 on M5, 8 on M6,
       2 on M7, and end-of-line and spacing markers on M3 and M4 (8,820 s). signoff notes that no
       wire has a patch, which is the extraction of the final stage named above.
   * - levels, faults, record
     - N/A (no hardened block; no fault listed; figures written, not compared)
   * - own checks
     - scan-shift, xcheck and check-floorplan-final PASS; clock-report FAIL (clk_core skew 135.5 ps
       at SS against 55.6 ps, insertion 578.5 ps against 555.5 ps); bus-plan FAIL (stations not in
       their planned regions)

Figures of the run: setup slack -0.321 ns, hold slack -0.149 ns, power 112.5 mW, cell area
12,950.5 um2, wire length 1,031,820 um, 66,581 timed endpoints. This run is not from a clean
checkout, since it reused the stages of commit ce9210e, so it does not close the milestone.
