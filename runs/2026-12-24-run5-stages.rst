Main's global-route to final stages on run 5's tree database
=============================================================

Run 5's clock-tree database (``cts.odb`` of commit daa1aca, no station fences) was given to the stages of
commit 1069478 from global route on, so that the clock balancing on the global routes, the write-data
drivers beside the macro pins and the ECO's slew step could be judged on a routed database before a full
run carries them. The stage commands of ``flow/flow.mk`` were run one after the other in a clone
(``/work/ra_r5b``) with hard links of run 5's databases, from 17:49 UTC on 2026-12-24, at the committed
thread counts (8, router 12). This is a stage trial, not a rebuild from a clean checkout.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - write-data drivers
     - 733 single-load buffers moved beside their pins and 15 buffers added; 1,948 drivers were already
       within 12 um
   * - clock balancing (``clk_core`` at SS, global-route parasitics, no derates)
     - three rounds, 267 padding buffers removed and 1 added; registers 552.8 to 621.0 ps (skew 68.2 ps)
       before, 495.4 to 541.9 ps (skew 46.5 ps) after; 558 s
   * - ``repair_design``
     - 2,283 buffers in 1,966 nets, 18 cells resized
   * - ``repair_timing -setup``
     - 888 cells resized, 93 buffers; worst setup at the 30 ps margin (29.97 ps)
   * - delay cells
     - 17,687 HB cells (1,109.0 um2) at 13,328 pins, 13,090 of them scan inputs; 3,313 pins got their
       cells ahead of the endpoint
   * - stage end (``grt_timing.rpt``, global-route parasitics)
     - setup -56.9 ps at SS (TNS -282.7 ps, line-buffer and data-array ``wd_in``), hold +3.0 ps at FF,
       0 overflow; 4,711 s and 1,539 s for the two parts; 42,561 um2 (57%)

Run 5's own global-route stage ended at +15.6 ps setup and -0.7 ps hold. The tree is now within the
55.6 ps skew budget on the global routes and 13.6 ps under the 555.5 ps insertion budget.

The setup misses are new and sit on write-data pins. On placement estimates the worst of them,
line-buffer bank 0 ``wd_in[76]`` from ``link_rx.lookup_select[16]``, still meets (+45.9 ps), but its last
logic cell (an AOI21x1) now drives 15.8 fF with a 252.7 ps slew into the buffer that the write-data step
moved beside the pin. Moving a single-load buffer therefore leaves a weak gate on the long wire, and the
global-route parasitics make that worse. A write-data step that adds a buffer at the pin and keeps the
old one where it was, or a resize of the new driver of the long wire, is the next thing to try.

Detailed route and ECO
----------------------

Detailed routing took 5,235 s at 12 threads and ended with 0 violations (40,630, 7,361, 6,065 after its
first three passes, as in run 5). The ECO stage (``eco_mode vt``, 1,280 s) read on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the setup swaps
     - After the ECO
   * - Setup at SS (ps)
     - -175.3 (91 endpoints, TNS -1,921.7)
     - -114.6 (4, TNS -443.1)
     - -117.7 (43, TNS -758.7)
   * - Hold at FF (ps)
     - -5.2 (14, TNS -30.8)
     - -5.2
     - -5.2
   * - Setup at FF, hold at SS (ps)
     - +216.1, +31.7
     - +236.8, +31.7
     - +233.9, +31.7

It made 56 threshold-voltage swaps and 8 SLVT driver swaps for slew. The worst setup figures of this
table are the reset bound to the outputs (``lnk_tx_valid``, ``lnk_rx_credit``, ``lnk_rx_ready``, -117.7 ps
after the ECO), which the flow reads tighter than sign-off does (run 5: -68.8 ps in the flow, met in its
sign-off slack group). In ``clk_core`` the final stage reads -24.2 ps at SS, all on write-data pins
(data-array part 1 way 0 ``wd_in[23]``, line-buffer bank 0 ``wd_in[69]`` to ``wd_in[90]``), against run
5's -15.0 ps in sign-off on other endpoints. The write-data step as committed therefore costs setup on
the pins it serves, and it must change before the next full run (see above). Hold at FF now misses at 14
endpoints by up to 5.2 ps, on link-receive header registers (``link_rx.rx_hdr[12]`` D), against run 5's 60
data-array write-data pins at -6.0 ps.

Clock report
------------

``make clock-report`` on this trial's ``final.odb`` (flow extraction, 2026-12-24):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` skew (ps)
     - ``clk_core`` insertion (ps)
     - Run 5
   * - SS
     - 61.0 (FAIL against 55.6)
     - 493.1 to 554.2 (budget 555.5)
     - 80.1, up to 599.2
   * - TT
     - 54.9
     - 355.4 to 410.3
     - 67.1
   * - FF
     - 54.4
     - 274.8 to 329.3
     - 59.3

``clk_emu`` and ``clk_cfg`` pass at every corner. The balancing on the global routes took 19.1 ps of skew
and 45.0 ps of insertion off run 5's routed tree at SS; the routed wires still add 14.5 ps of skew over
the 46.5 ps read on the global routes. The latest sink is ``link_tx.slot[5].line0_q[26]``, the earliest
``model_port.row[21].item_q[27]``.
