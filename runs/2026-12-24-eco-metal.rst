ECO with new cells on run 5's routed database
=============================================

A trial of an ECO mode that adds cells after detailed routing, run on a hard link of run 5's
``route.odb`` with the stage's own command (``flow/eco.tcl``, 4 threads, 6 router threads) on
2026-12-24. The mode first makes the threshold-voltage swaps of the committed ``vt`` mode, then buffers
the nets still over the slew limit at SS or FF, puts delay cells at the pins below the hold margin,
legalizes only the new cells and routes the touched and new nets again. Its script is kept on the branch
``eco-metal`` and is not in the flow, because its route did not come out clean.

.. list-table:: Flow extraction before, estimates after the repair
   :header-rows: 1

   * - Figure
     - Before
     - After the threshold-voltage steps
     - After the repair, before routing
   * - Setup at SS (ps)
     - -92.6 (63 endpoints)
     - -64.4 (4)
     - -64.4 (4)
   * - Hold at FF (ps)
     - -6.0 (60)
     - -6.0 (60)
     - +4.5 (0)
   * - Slew misses at SS / FF
     - 60 / 71
     - 5 / 2
     - 0 / 0

The threshold-voltage steps alone took the slew misses from 60 and 71 to 5 and 2 with 8 SLVT driver
swaps. This is the committed ``vt`` mode's slew step, which read no miss in run 5 because of the report
capture fixed in 77a6a81, so the next full run gets this gain without routing.

The repair added 2 slew buffers and 256 delay cells (15.2 um2 net) and changed 196 nets and 258 new ones.
Pin access took 22.6 minutes on 6 threads, and three detailed-route attempts took 98.5 minutes at up to
20.9 GB. The first two stopped on pins without an access point (DRT-1231), and the third stayed at 1,425
violations from its fifth pass to its 64th: 780 shorts, 332 end-of-line spacing, 136 cut spacing and 91
metal spacing, between rerouted nets and kept nets or the VDD rails. The kept wires have no guides, so the
router never rips them up and cannot clear these conflicts. The next attempt should keep every net's guides
and use ``global_route -start_incremental`` and ``-end_incremental``, as an incremental ECO normally does.
The hold misses at FF therefore still need a fix before detailed routing.
