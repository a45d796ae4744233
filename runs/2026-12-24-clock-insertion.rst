Insertion delay of the clk_core tree
====================================

Run 4's clock report on the final database read 72.0 ps of ``clk_core`` skew at SS and 60.9 ps at TT
against the specification's 55.6 ps, and an insertion delay of up to 589.3 ps at SS against 555.5 ps.
This record takes run 5's placement (commit 1a3ee5c, built from synthesis on 2026-12-24) through the
clock-tree stage again with a changed top of the tree and a changed balancing pass. Every trial ran
``FLOW_BUILD=<trial folder> openroad -no_init -no_splash -exit flow/cts.tcl`` with 4 threads on a copy of
run 5's ``place.odb``. Clock figures are from ``scripts/clock_report.tcl`` (SS, TT and FF, placement
parasitics, clock wires as M5, no derate) and the stage decomposition from the same timing set-up at SS.

Where the delay goes
--------------------

The stage run on its own up to the saved tree (``CTS_TREE_ONLY``) rebuilt run 5's tree exactly (the same
``cts_skew_before_repair.rpt``). Its latest sink before timing repair, at SS:

.. list-table:: Latest sink of run 5's tree before repair, ``link_tx.slot[3].line0_q[23]_reg`` (598.8 ps)
   :header-rows: 1

   * - Stage
     - Delay (ps)
   * - clock pin to the root buffer's input (150 um driven by the port's ``BUFx4``)
     - 96.9
   * - root ``clkbuf_0_clk_core`` (``BUFx24``, slow input slew)
     - 88.4
   * - gate-tree level and two delay buffers of the tree builder
     - 44.3, 36.3, 39.8
   * - gate-tree leaf and clock gate
     - 41.5, 38.4
   * - gated branch, two levels
     - 46.6, 46.2
   * - three padding buffers of the balancing pass
     - 32.3, 23.0, 22.3
   * - leaf buffer to the register
     - 42.3

Three things set the insertion delay:

* The clock pin stands at the foot of the 5 um corridor west of the PLL keep-out, and the two roots
  (gated and register tree) stand about 145 um away at the centre. The port's weak driver took 97 ps to
  the first buffer, and the root then took 88 ps because of the slow slew it received.
* Before balancing, the latest sink was at 565.4 ps, behind four delay buffers (163 ps) that the tree
  builder sized from its estimate before legalization. Without them the latest would still have been the
  ``data_array.hold[1]`` branch at 562.4 ps, so removing them was not pursued.
* The balancing pass padded every branch to the latest sink in each round. A padding buffer took 22 to
  53 ps at SS against the assumed 23 ps, and counts were rounded up from 0.8 of a step, so each round
  overshot and the next round padded everything to the new latest: 593.6, 598.9, 606.1, 613.8 and
  621.1 ps over five rounds (with the 5% late derate, as the flow times), 1,042 padding buffers.

Timing repair later put ``BUFx12f_ASAP7_75t_SL`` (``wire18134``) on the pin's wire at 75.6 um up the
corridor (``repair_clock_nets``, long wire over 151 um), which took about 44 ps off every sink, so that
run 5's tree database ends at 555.2 ps. That buffer is SLVT, although clock buffers must be RVT, and
the same repair puts SLVT buffers on the pin wires of ``clk_emu`` and ``clk_cfg``.

Fix
---

The stage now drives each port's loads through repeaters (``trunk_buffer``, RVT) spaced equally and at
most 80 um apart along the corridor and then across. For ``clk_core`` that is one ``BUFx12f`` at 72.4 um
up the corridor, so the repair no longer finds a long clock wire there. The balancing pass keeps the
first round's latest sink as its target, pads to the nearest whole step of 26 ps (about one padding buffer's
delay with the derate), and leaves overshooting sinks alone.

The repeater was chosen on run 5's tree before balancing (SS, latest sink):

.. list-table::
   :header-rows: 1

   * - Top of the tree
     - Latest sink (ps)
   * - pin wire alone
     - 565.4
   * - ``BUFx24`` at the pin
     - 545.6
   * - ``BUFx24`` at 50, 75 or 100 um up the corridor
     - 540.5, 540.6, 542.5
   * - ``BUFx16f`` at 50 or 75 um
     - 536.1, 535.0
   * - ``BUFx12f`` at 75 um (kept)
     - 533.5

A smaller input at about half the distance works best, because the port's ``BUFx4`` drives both the wire
and that input.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - 1
     - ``BUFx24`` at the pin and at 72 um, fixed balancing target, upsizing of the buffers on the latest
       path without new parasitics
     - latest sink before balancing 572.6 ps (derated, run 5: 593.6), 585.0 ps after; 3,787 hold
       buffers. The upsizing gains (to 542.3 ps) vanished once the parasitics were estimated again. The
       script file was edited while the session was still reading it, and the stage stopped at its
       final report, so no database was saved.
   * - 2
     - trial 1 with more upsizing attempts
     - stopped once its upsizing pass had ended at the same eight cells as in trial 1
   * - 3
     - one ``BUFx12f`` at 72.4 um, fixed target, upsizing with the parasitics estimated after each cell
     - latest sink before balancing 560.2 ps (derated), 572.3 ps after four rounds, 380 padding buffers.
       The upsizing pass kept no cell and is left out of the committed script, which otherwise is trial
       3's (a negative padding count is now also clamped to zero, which trial 3 never reached).

Results
-------

.. list-table:: Tree stage, run 5 against trial 3, same placement
   :header-rows: 1

   * - Figure
     - Run 5 (``cts.odb``, 1a3ee5c, 8 threads)
     - Trial 3 (``cts.odb``, branch ``clock``, 4 threads)
   * - ``clk_core`` insertion at SS, min to max
     - 513.7 to 555.2 ps
     - 518.7 to 545.7 ps
   * - ``clk_core`` skew at SS / TT / FF
     - 41.5 / 33.7 / 29.9 ps
     - 27.0 / 24.9 / 26.3 ps
   * - ``clk_core`` insertion at TT / FF, max
     - 405.2 / 319.6 ps
     - 397.3 / 313.2 ps
   * - ``clk_core`` clock buffers, padding buffers
     - 2,211, 1,042
     - 1,549, 380
   * - Worst setup slack at SS, setup TNS
     - -2.0 ps, -3.8 ps
     - +2.1 ps, 0.0 ps
   * - Worst hold slack at FF, hold TNS
     - -25.7 ps, -5,635.8 ps
     - -17.3 ps, -2,815.7 ps
   * - Hold buffers
     - 5,166
     - 3,727
   * - Design area with macros
     - 40,941 um2
     - 40,808 um2
   * - Stage time
     - 2,896 s
     - 3,427 s

``clk_emu`` and ``clk_cfg`` read the same in both (19.5 and 35.6 ps of skew at SS).

What was not run
----------------

* No trial was routed or extracted, so there are no routed or extracted figures for this tree. Run 5's
  tree database passes the clock report on placement parasitics (555.2 and 41.5 ps at SS), while run 4
  failed it on the final extraction (589.3 and 72.0 ps), so the estimates here do not show whether the
  routed tree meets 555.5 and 55.6 ps. The committed script was not run as committed: it differs from
  trial 3 by the upsizing pass that changed nothing and by the clamp.
* The repeaters are built for ``clk_core`` only. ``clk_emu`` and ``clk_cfg`` still get SLVT buffers from
  ``repair_clock_nets`` on their pin wires.
* The 5% derate, the builder's delay buffers and the ``data_array.hold`` branches, whose registers span
  the whole core height and set the latest sink, were not changed.
