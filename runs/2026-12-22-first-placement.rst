First placement of the full design
==================================

The RTL of commit 351220f (``PENDING_ENTRIES`` 32) was taken through synthesis, floorplan, power grid,
global placement with timing, scan flop swap, detailed placement and repair at SS and FF. The flow
stages ran with 8 threads.

.. code-block:: text

   cell_area_um2 11723.3
   macro_area_um2 27318.2
   core_um 312.444 240.570
   utilization_pct 51.94
   instances           99519
   taps                12873
   SLVT share           3.0%
   worst setup slack at ss (ps)  -362.9
   worst hold slack at ff (ps)   5.0

Global placement took about 20 minutes of the run. The flow's own report gives -363 ps. Timing the
saved database again with placement parasitics (``estimate_parasitics -placement``) gave -186 ps for
``clk_core`` and -51 ps on the ``rst_core_n`` bound, which is the figure this record uses.

Cause
-----

Grouping the 3,068 failing endpoints by start and end register shows that the misses are RTL
structure, not placement:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - From
     - To
     - Cause
   * - -186
     - ``lnk_rx_hdr`` (450 ps budget)
     - ``link_rx.rx_entry_*``
     - Pending-entry lookup by ``txn`` in front of the receive register
   * - -134
     - ``lnk_tx_ready`` (450 ps budget)
     - ``link_tx.lnk_tx_data``
     - Ready passes through the beat selection before the output register
   * - -128
     - ``directory.stage1_address``
     - ``directory.result_state``
     - Write-queue bypass compares after the tag compare
   * - -106
     - ``model_port.op_state``
     - ``config`` counters
     - Event pulses straight into 32-bit counters
   * - -102
     - ``link_rx.rx_hdr``
     - ``model_port.row``
     - Model-queue push decoded and fanned out to 64 rows in one cycle
   * - -100
     - tag macro ``rd_out``
     - ``directory.result_victim_tag``
     - Victim choice after the macro read in E2
   * - -88
     - ``model_port.queue_head``
     - line buffer, pending table, ``model_out_data``
     - 64:1 head read feeding several consumers
   * - -51
     - ``rst_core_n``
     - ``pending_table.entry_state``
     - Raw reset ANDed into the synchronous reset tree

Fix
---

The raw reset now gates only the seven handshake outputs, and the synchronous reset tree starts at the
synchronizer's flip-flop (commit b965699). The other clusters are being moved into pipeline registers
and precomputed compares in the RTL, each without changing a cycle count at the ports. The next
placement record gives the figures after that change.

Not checked in this run: clock tree, routing, hold after the tree, and the shift mode.
