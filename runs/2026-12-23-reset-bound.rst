Reset bound through the handshake gates
=======================================

Commit b1de20b. Trial on the final database of the recorded run of 2026-12-22 (commit ce9210e's flow
with the final stage of commit 3a9cf45), with only ``constraints/ports.tcl`` changed:
``signoff run signoff/ruteng_ra.toml --only timing -j 4``.

Cause
-----

Each reset input has ``set_max_delay`` of one period with ``-ignore_clock_latency``. Its input delay
counts from a reference pin at the mean clock arrival, and that latency stays in the arrival time, while
the output delay of the handshake outputs counts from the bare clock edge. The path from ``rst_core_n``
through the output gates was therefore charged 0.52 ns of clock latency at SS:

.. code-block:: text

   0.5216 ^ model_port.part[0].part_q[70]_reg/CLK (SDFHx1_ASAP7_75t_R)
   0.7438 ^ input external delay
   0.9822 ^ lnk_rx_ready (out)
   1.1110   max_delay
   0.6610   output external delay
  -0.3212   slack (VIOLATED)

A plain ``set_max_delay`` from the reset to the outputs, without ``-ignore_clock_latency``, was tried
first. It keeps the input's reference latency and still counts no latency on the output side, and
it adds the setup uncertainty, so the slack fell to -356.2 ps.

Fix
---

The bound from each reset to the output ports is one period plus the mean clock arrival of its clock
(``mean_clock_arrival``), with ``-ignore_clock_latency``. The gates then get the period less the two
port budgets, both counted from the mean arrival.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - rst_core_n to lnk_rx_ready, func SS
     - -321.2 ps
     - +163.0 ps
   * - setup/func/SS (worst)
     - -321.2 ps (reset bound)
     - -212.1 ps (clk_core, pending_table.match_valid to line_buffer.bank[0] wd_in)
   * - setup/func/TT, setup/func/FF
     - -127 ps, -21 ps (same wires before fill, full-run record)
     - pass
   * - slack items passed
     - 32 of 42
     - 35 of 42

The same run passes exceptions (3 of 3), constrained (19 of 19) and sdc (22 of 22) with the new
bound, and took 6,022 s on 4 jobs beside the release run.

The flow reads the SDC before its parasitics, so there the mean arrival is the one without wires and
the bound is tighter: on the tree database of that run the same path read -103.9 ps at SS in the flow,
against -342.5 ps before. The change is not yet in a full run. The release run of 2026-12-23 was
started on commit 5257c88, before it.
