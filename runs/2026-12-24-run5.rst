Run 5: hold delay on the short branch, keep-out on the grid, threshold-voltage ECO
==================================================================================

Run 5 rebuilt the block from an empty build folder on 2026-12-24 in a fresh clone of commit daa1aca,
with ``make cts`` and then ``make final``. ``flow/eco.tcl`` of commit 9a77f4d (threshold-voltage swaps
only, clock nets left alone) was taken into the clone before the ECO stage began; every other stage ran
on daa1aca's files. Later commits (the fences, the 100 um repeater repair, the clock-tree repeater and
the RVT clock-net repair) change earlier stages and are in no full run yet. This machine ran about twice as slowly as the one of run 4 (placement 381 s against 190 s,
the tree stage 2,896 s against 1,577 s), and helper trials ran beside it on 4 threads each.

Cause of the setup misses at the SRAM write-data pins
-----------------------------------------------------

Run 4 missed setup at SS by 141.1 ps on the line-buffer macros' ``wd_in`` pins. The shortest path
into such a pin starts at a model-port register beside the macro, the longest at the receive
register ``link_rx.lookup_select`` at the west edge, and both end in the same write-data selection.
On run 5's tree database (placement parasitics, ``scripts/macro_pin_paths.tcl``) the two paths into
``line_buffer.bank[1]`` ``wd_in[91]`` read:

.. list-table:: Into ``line_buffer.bank[1]`` ``wd_in[91]``, tree database, placement parasitics
   :header-rows: 1

   * -
     - Longest path, SS
     - Shortest path, FF
   * - Start point
     - ``link_rx.lookup_select[7]`` (receive register, west edge), clock at 579.8 ps
     - ``model_port.part[2].part_q[91]`` (beside the macro), clock at 270.0 ps
   * - Cells
     - 14: the lookup decode (OA22, AND5, AND4, AND3, OA211), six repair buffers fanning the select
       out, then the selection ``_087749_`` (OAI22) and ``_087751_`` (AO21), hold buffer, buffer,
       hold buffer
     - 6: a hold buffer, the selection ``_087749_`` and ``_087751_``, hold buffer, buffer, hold buffer
   * - Wire at the pin
     - 7.3 fF, 46.8 ps slew
     - 7.3 fF, 26.7 ps slew
   * - Arrival at the pin
     - 1,555.1 ps
     - 394.6 ps
   * - Macro clock pin
     - 510.1 ps (70 ps before the start point's)
     - 329.4 ps (59 ps after the start point's)
   * - Slack
     - +5.3 ps setup
     - +9.3 ps hold (50 ps macro hold)

Both paths share the selection (``_087749_``, ``_087751_``) and two hold buffers that the tree stage's
general hold repair put right in front of the pin. On the tree database 167 macro input pins stand
below the 10 ps hold margin (160 ``wd_in`` pins of the line-buffer macros, 7 of the data macros); on
the global-route database after every delay cell, 590 stand below 10 ps at some corner, all but 13 of
them write-data pins. The macro's clock arrives 70 ps before the receive
register's at SS and 59 ps after the model-port register's at FF, and the macro view asks 50 ps of
hold at every corner (typical only, so derated by 10%). Any delay put on the shared branch is paid
twice by the long path, once for each buffer and once more for the slower corner.

Commit 410400d puts the global-route stage's delay cells on the input of the hold path that has the
most setup slack. On a write-data pin that is the selection's input from the short path's register,
which the long path never passes. Of the 18,245 pins delayed in the three rounds, 3,983 got their
cells ahead of the endpoint.

Scan-in pins take 20 ps more hold margin than other pins in the delay step (run 4 lost up to 12 ps
there from the global routes to the extraction). That found 13,409 scan-in pins against about 3,000 in
run 4, and the delay cells grew from 4,172 cells (257 um2) to 19,113 (1,200 um2). Hold at FF on the
extracted wires no longer misses on any scan-in pin, but the price in area is high, and a smaller
extra margin or a fix in the scan stitching is the better next step.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth, floorplan, pdn
     - about 130, 30, 192
     - 51.97% at the floorplan; keep-out obstruction on M6 131.916 to 181.980 um by 0 to 36.112 um
   * - global_place, place
     - 1,354, 381
     - +4.3 ps setup at SS, +5.2 ps hold at FF (as in run 4)
   * - cts
     - 2,896
     - -2.0 ps setup at SS, -25.7 ps hold at FF after the tree's hold repair; 40,941 um2 with macros
   * - grt (first session)
     - 2,649
     - 187 slew misses repaired with 362 buffers; setup +30.3 ps at SS after repair (402 threshold-voltage
       swaps); delay cells at 18,245 pins in three rounds, 3,983 of them ahead of the endpoint
   * - grt (second session)
     - 1,229
     - 52 hold buffers; setup +15.6 ps at SS, hold -0.7 ps at FF, no overflow, 42,210 um2 (56%)
   * - route
     - 5,158
     - 12 threads, 0 violations after 8 passes (40,469 in the first)
   * - eco
     - 1,197
     - 25 threshold-voltage swaps; extracted wires: setup at SS -92.6 ps before, -68.8 ps after
       (TNS -930.6 to -386.2 ps, 63 to 33 endpoints); hold at FF -6.0 ps on 60 endpoints, none a
       scan-in pin
   * - final, gds
     - 493, 40
     - flow extraction as after the ECO

Against run 4 (flow extraction), setup at SS went from -136.3 to -68.8 ps and hold at FF from -11.7
to -6.0 ps. The worst setup endpoints are no longer SRAM write-data pins: the reset bound to the
outputs leads (``lnk_tx_valid``, -68.8 ps in the flow's reading), then ``clk_core`` at -15.0 ps
(``pending_table.entry_address[7]`` and SRAM address and write-data pins of the data array).

The ECO's slew step read no slew miss. ``with_output_to_variable`` evaluates its body in its own
scope, which has no ``corner``, and catches the error, so the step swapped nothing and said nothing.
Commit 77a6a81 reads the report in the procedure's own scope and stops when it fails; it is not in run
5. The repair itself stopped after 25 swaps with 4 endpoints left (RSZ-0062), because the remaining
paths have no cell whose faster flavour helps enough.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan-final``
     - PASS: 52.0% at the floorplan, 55.9% of the core in cells and macros, SLVT 0.6% of 115,537
       cells (LVT 5.7%), 14,880 scan flip-flops, keep-out, pins, macros and layers as planned
   * - ``make scan-shift``
     - PASS: every chain flushed (281 s)
   * - ``make clock-report`` (script of a743264)
     - FAIL: ``clk_core`` skew 80.1, 67.1 and 59.3 ps at SS, TT and FF against 55.6 ps, insertion up
       to 599.2 ps at SS against 555.5 ps; ``clk_emu`` and ``clk_cfg`` pass. The same tree read 41.5 ps
       and 555.2 ps on placement parasitics.
   * - ``make bus-plan``
     - FAIL: stations out of region (run 5 predates the fences), repeaters up to 151.4 um; worst stage
       slack at SS 13.5 (link receive), 127.2, 67.4, 274.4, 270.9 and 181.4 ps

Sign-off groups
---------------

``signoff run signoff/ruteng_ra.toml --only slack,clocks,electrical,routing,placement,goals -j 10``
ran in the clone on the final database. Being partial, the run is no sign-off and has no row in
``runs/signoff.csv``; drc, lvs, antenna, power, ir, gatesim, equivalence and the other groups were
not run on run 5.

Worst slack per corner in the functional mode (ns), from the run's timing tables
(``timing/func/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -0.015 (29 endpoints; ``pending_table.entry_address[7]`` from ``entry_state[22]``, data-array
       ``addr_in`` from ``link_rx.lookup_select``, ``wd_in`` from ``model_port.op_opcode``)
     - +0.019
   * - TT
     - +0.143
     - +0.011
   * - FF
     - +0.210
     - -0.006 (26 endpoints; data-array ``wd_in`` from ``data_array.hold[1].data_q``)

The reset bound to the outputs, which the flow read at -68.8 ps, passes in sign-off. No scan-in pin
misses hold at any corner. Slew is over the 0.32 ns limit at 60 pins at SS (worst ``_087731_/A2``,
0.491 ns), 32 at TT and 71 at FF; capacitance and fanout have no violation.

The slack group ended OPEN with 39 of 42 items passed (3,395 s): setup func SS, hold func FF and hold
shift FF (the same 26 data-array endpoints). Shift mode: setup +5.655, +5.732 and +5.774 ns at SS, TT
and FF; hold +0.019, +0.011 and -0.006 ns. The electrical group ended OPEN with 7 of 13 items passed,
the placement group PASS. The routing, clocks and goals groups had not reported when this record was
written.
