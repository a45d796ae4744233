Clock tree on the closed placement
==================================

The placed database of commit 4dbabe3 was taken through ``flow/cts.tcl`` with 8 threads. Three trees
were built by the tree builder from the clock ports, with RVT buffers (root ``BUFx24``, tree
``BUFx4`` to ``BUFx12``), clock wires estimated on M5, and leaf clusters of up to 24 sinks within
40 um.

Macro clock pins
----------------

The 24 macro clock pins were taken off ``clk_core`` before the tree was built, so that the builder
balanced only registers. The first attempt joined each pin to the nearest leaf net afterwards. The
quadrants contain no registers, so the nearest leaf buffer stood up to 115 um from a macro, and the
macros were clocked late:

.. code-block:: text

   network latency data_array.hold[0].set_q[2]_reg/CLK   225.09 (min, SS)
   network latency data_array.part[1].way[2].sram.macro/clk   815.95 (max, SS)
   clkbuf_leaf_178_clk_core_regs/Y (BUFx8)  fanout 27, slew 510 ps at the macro pin

A buffer of its own beside the nearest leaf buffer, and then halfway to the pin, still left the
macros 50 to 150 ps late. The stage now replaces the tree's last two levels for the macros: a group
buffer (``BUFx16f``) for each macro group (one data-array part, the four tag macros, each line-buffer
bank, the payload macro) is driven from the nearest net that feeds the next-to-last level, and a
``BUFx8`` beside each macro drives its clock pin.

.. list-table:: Clock arrival at SS, placement parasitics, before timing repair (ps)
   :header-rows: 1

   * - Attempt
     - Registers (min, median, max)
     - Macros (min, max)
   * - Nearest leaf net
     - 465, 521, 575
     - 549, 816
   * - Own buffer at the nearest leaf
     - 465, 520, 617
     - 570, 676
   * - Group and macro buffers (kept)
     - 465, 522, 605
     - 505, 572

Port references after the tree
------------------------------

The first full run of the stage reported -297 ps of hold at the link inputs and -187 ps of setup at
``lnk_tx_data``. The port constraints keep each clock's ``at_mean_arrival`` reference in a global
array, and the stage reads the constraints a second time in the same session after the tree, so the
ideal-clock references of the first reading stayed in force. The stage now clears the array first.

.. list-table:: After the tree and repair, placement parasitics
   :header-rows: 1

   * - Figure
     - Stale port references
     - References cleared (kept)
   * - Worst setup slack at SS, all groups
     - -187.0 ps (``lnk_tx_data[253]``)
     - -335.0 ps (reset to ``lnk_rx_ready``)
   * - Worst setup slack at SS, ``clk_core``
     - (not read)
     - -38.8 ps (``pending_table.entry_state``)
   * - Worst hold slack at FF
     - -296.5 ps (``link_rx.rx_hdr``)
     - -88.1 ps (scan-in pins)
   * - Hold buffers inserted
     - 16,251
     - 13,735
   * - Design area
     - (not read)
     - 40,673 um2, 54%
   * - Stage time
     - (not read)
     - 701 s

What is still open
------------------

* The -335 ps path runs from ``rst_core_n`` through the reset gate of the handshake outputs. The
  reset's ``set_max_delay`` of one period covers every path from the port, and OpenSTA counts the
  input's reference latency on it but no latency at the output, so the through-path to the outputs
  is held to 661 ps from the clock edge plus the full insertion delay. Narrowing the bound to the
  register endpoints was tried and undone, because ``signoff run --early`` then failed ``constrained``
  (``port_hold: 3 ports are timed against a clock for setup, with hold cut``). The bound on every path
  stays, and the miss is open.
* Hold at FF misses by up to 88 ps on about 10,700 scan-in pins after 13,735 hold buffers, and a hold
  repair at global route ran 40 minutes without converging before it was stopped. The chains were
  stitched by location before the tree, so neighbours in a chain can sit on branches that differ by
  up to 140 ps. Restitching the chains by clock arrival after the tree, or a hold repair limited to
  the scan-in pins with delay cells, is the next step. The global-route stage now only routes and
  reports, and timing repair moves to the ECO stage on the routed database.
* The ``clk_core`` setup miss of -38.8 ps is on the paths from ``model_port.head_item`` to
  ``pending_table.entry_state`` that were the worst placed paths.

Global route
------------

The clock-tree database was routed globally on M2 to M7 (clock on M4 to M7) with a layer adjustment of
0.25 in 906 s. There is no overflow on any layer, and the wires total 1,205,214 um.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1209578        329574           27.25%             0 /  0 /  0
   M3             1610959        466526           28.96%             0 /  0 /  0
   M4             1244108        302226           24.29%             0 /  0 /  0
   M5             1485180        258410           17.40%             0 /  0 /  0
   M6             1343722        347721           25.88%             0 /  0 /  0
   M7             1364391         67517            4.95%             0 /  0 /  0
   Total          8257938       1771974           21.46%             0 /  0 /  0
   worst setup slack at ss (ps)  -317.6
   worst hold slack at ff (ps)   -134.2
   setup TNS at ss (ps)          -17471.5
   hold TNS at ff (ps)           -81142.2

Detailed routing of this database was started with 12 threads at the end of this run. Setup and hold
are not met, so it serves to learn the routability and the DRC count of the layout, and its timing
repair is the ECO stage's work. The router converged to 2 violations and held there through its last
iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37824.  (initial routing)
   [INFO DRT-0199]   Number of violations = 6217.
   [INFO DRT-0199]   Number of violations = 4629.
   [INFO DRT-0199]   Number of violations = 2.      (iterations 30 to 64)
   [INFO DRT-0267] cpu time = 05:59:03, elapsed time = 00:44:57, memory = 15314.86 (MB), peak = 18617.56 (MB)
   [INFO DRT-0180] Post processing.

Post-processing ended about 50 minutes after the last iteration. The antenna check then found no
violation, and the stage stopped at the fill, so no routed database was saved:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [ERROR DPL-0050] No fillers found for LVTN.

The rows take the implant of the cells beside them, and the filler list held only RVT fillers. The
stage now lists the fillers of all three threshold voltages, and saves the routed wires before fill.
The two remaining violations are metal spacing between the reset pins on the south edge and the
keep-out obstruction beside them:

.. code-block:: text

   violation type: Metal Spacing  net:rst_core_n  (131.8830, 0.7040) - (131.9510, 0.7360) on Layer M6
   violation type: Metal Spacing  net:rst_cfg_n   (181.9510, 0.0480) - (182.0050, 0.0720) on Layer M4

Both pins are placed in the clock corridors at the edge of the keep-out halo. The floorplan must keep
them at least one track away from the halo.
