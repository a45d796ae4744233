Clock skew added by routing
===========================

Run 5's ``clk_core`` tree read 41.5 ps of register skew and 555.2 ps of insertion delay at SS on
placement parasitics, and 80.1 ps and 599.2 ps on the extracted wires of its final database. This
record finds where the 38.6 ps come from. It ran OpenSTA in OpenROAD on run 5's ``final.odb`` (commit
daa1aca, ECO of 9a77f4d) at SS with the functional constraints and no derate, once with
``final_ss.spef`` and once with ``estimate_parasitics -placement`` and clock wires as M5, the set-up of
``scripts/clock_report.tcl``. The scripts were run from a scratch folder outside the repository.

Where the difference sits
-------------------------

Over the 13,607 ``clk_core`` register clock pins, the arrival at the leaf buffer's output grew by 16.8 ps
on average (-7.5 to +48.0 ps), while the leaf nets themselves added 1.3 ps on average (at most 11.8 ps).
The skew therefore comes from the upper tree and not from the leaf nets.

The earliest sinks (``model_port.row[9]``, 519.1 ps) hang on the gated branch of the tree, which is
built of ``BUFx24`` cells with short wires, and moved by 2.6 ps. The latest sinks (``link_rx`` and
``pending_table`` registers at the west edge, x about 1 um, 599.2 ps) hang on the register branch
``clk_core_regs``, which crosses the block with ``BUFx12`` cells and ``BUFx4f`` padding buffers, and moved
by 47.1 ps. Four stages of that path carry 43 ps of it:

.. list-table:: Latest sink ``link_rx.lookup_select[13]_reg``, stage delays at SS (wire into the stage and cell)
   :header-rows: 1

   * - Stage
     - Load on the driving net, extracted / estimated (fF)
     - Extracted (ps)
     - Estimated (ps)
   * - ``clkpad_clk_core17093`` after the 98 um pin wire
     - 27.9 / 23.9
     - 70.2
     - 62.0
   * - ``clkbuf_1_0_0_clk_core_regs`` after ``clknet_0_clk_core_regs``
     - 21.5 / 14.5
     - 53.5
     - 41.8
   * - ``clkpad_clk_core17168`` after ``clkbuf_3_0_0_clk_core_regs``
     - 14.8 / 10.4
     - 46.5
     - 34.5
   * - ``clkpad_clk_core18027`` after ``clkbuf_4_1_0_clk_core_regs`` (19 loads)
     - 42.5 / 40.8
     - 73.7
     - 62.6

Over all clock nets the extracted wire capacitance is 9% above the estimate on leaf nets and 12% above on
the other nets, and the pin-to-pin wire delay 17% above on nets between 10 and 50 um. The net
``clknet_0_clk_core_regs`` stands out: 9.7 ps of wire delay against 3.8 ps estimated over 36 um, with 48%
more load, so its route is longer than the estimate's tree. The register branch loses more than the gated
branch because its stages drive long wires with smaller cells, whose delay grows with both the load and
the slower input slew.

What the global routes show
---------------------------

The same timing on run 5's ``grt.odb`` with ``estimate_parasitics -global_routing`` (clock wires as M5,
4 threads) reads 71.6 ps of register skew, from 517.6 to 589.2 ps, and 588.5 ps at the latest sink
above. The global routes therefore show 30.1 of the 38.6 ps that routing adds, where the placement
estimate, on which the tree stage balances, shows none of it.

What follows for the tree
-------------------------

Balancing on placement parasitics cannot see this: the branches match on the estimate and part apart on
the extracted wires. The architecture keeps clock buffers RVT, so a threshold-voltage ECO on the late
branch is not open. Ways to weigh for the next tree, none of them tried here:

* drive the long register-branch wires with cells as strong as the gated branch's, so that cell delay and
  not wire delay sets each stage;
* route the clock nets with a non-default rule of double spacing, which takes the coupling out of the
  extracted load;
* measure the skew again on the global routes and balance the tree there, where most of the
  difference already shows;
* balance to a clock-wire resistance and capacitance taken from this extraction (about 1.1 to 1.5 times
  the M5 figures on the trunk nets) rather than M5's.

Run 6 (started 2026-12-24 from commit 1ac8ee5) carries the repeater and fixed-target balancing of the
clock-insertion record and none of the above.
