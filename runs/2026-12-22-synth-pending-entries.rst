First synthesis and the pending-table size
==========================================

The whole RTL was synthesized with ``flow/synth.tcl`` (Yosys 0.69, RVT cells, SS libraries, ABC at
1,111 ps) at the planned ``PENDING_ENTRIES`` of 32, and again at 24, the smallest setting the
specification accepts, to see how far the setting moves the cell count toward the planned 50,000.

.. list-table::
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - Cells
     - Logic cells (no buffers)
     - Buffers
     - Flip-flops
     - Clock gates
     - Area with macros (um2)
   * - 32
     - 82,487
     - 73,434
     - 9,051
     - 14,292
     - 90
     - 37,213
   * - 24
     - 80,091
     - 71,616
     - 8,473
     - 13,811
     - 90
     - 36,821

Eight entries cost about 2,400 cells, so the setting moves the count by 3% and cannot bring it near
50,000. Most of the flip-flops sit in structures whose size the specification fixes independently of
the table: the 64-item model queue and the model port's line register (4,417 flip-flops), the six-slot
snoop response buffer and transmit registers (3,779), and the two emulator FIFOs (2,275). The count is
therefore about 1.6 times the plan at either setting, and no logic was added or removed to move it.
The limits' ceiling of 100,000 cells holds.

The count after placement is in the placement record.
