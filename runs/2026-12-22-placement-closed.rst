Placement closed at 1.111 ns
============================

The RTL of commit 4dbabe3 (``PENDING_ENTRIES`` 24) was taken from synthesis to detailed placement with
8 threads. It differs from the first placement by the reset change of b965699 and the pipelining of
4dbabe3, which moved every cluster of the first placement record into registers.

.. code-block:: text

   == synth done in 114 s
   cells                           81254
   logic cells (no buffers)        72886
   flip-flops and latches          14891
   clock gates                        93
   == floorplan done in 16 s
   core_um 311.742 240.030
   utilization_pct 51.94
   == pdn done in 101 s
   == global_place done in 672 s
   == place done in 203 s
   worst setup slack at ss (ps)  9.0
   worst hold slack at ff (ps)   5.0
   setup TNS at ss (ps)          0.0
   instances           92509
   taps                12857
   LVT                  6173
   SLVT                    0

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First placement (351220f)
     - This run (4dbabe3)
   * - Worst setup slack at SS, ``clk_core``
     - -186 ps
     - +9.0 ps
   * - Setup TNS
     - -226 ns
     - 0
   * - Worst hold slack at FF
     - +5.0 ps
     - +5.0 ps
   * - Cells, taps aside
     - 86,646
     - 79,629
   * - SLVT share
     - 3.0%
     - 0%
   * - Global placement time
     - about 20 min
     - 11.2 min

The ten worst setup paths now run from ``model_port.head_item`` to ``pending_table.entry_state`` at
+9 to +18 ps through 22 logic levels, so the next RTL change near the model queue head should take
care of them. Among the bounded paths the worst is ``rst_core_n`` to the gated ``lnk_*`` handshake
outputs at +85 ps, and the crossings keep over 300 ps. Routability-driven placement was turned off,
because it took global placement to 21 minutes and still missed its congestion target. The floorplan
check passed all 17 checks, and ``signoff run --early`` on the placed database passed lock, placement,
sdc, constrained and exceptions.

Not checked in this run: clock tree (all figures use ideal clocks), routing and congestion, the shift
mode (OpenSTA leaves flip-flops behind a clock gate whose test enable is held at 1 untimed), IR drop,
and a scan shift simulation of the stitched chains.
