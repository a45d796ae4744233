Metal ECO with incremental routing on run 5's routed database
=============================================================

The metal mode of ``flow/eco.tcl`` was run again on 2026-12-24 on a hard link of run 5's ``route.odb``,
with the stage's own command (``openroad -no_init -no_splash -exit flow/eco.tcl``), ``eco_mode metal``
and 4 threads for the timer and the router set in a trial override. It makes the threshold-voltage
swaps of the committed ``vt`` mode first, then starts an incremental global route, buffers the nets over
the slew limit, puts delay cells in front of the pins below the hold margin, legalizes only the new cells
and ends the incremental global route. Every net that keeps its wires also keeps the guides of the route
stage, and the stage stops if a routable net has no guides. The detailed router then routes the nets
without wires, and any net of its remaining violations is routed once more. The branch is
``eco-metal2``; ``eco_mode vt`` stays the default.

Both sessions ran ``FLOW_BUILD=build/flow openroad -no_init -no_splash -exit flow/eco.tcl`` with the
override in ``FLOW_OVERRIDES``. The first ran this commit's script before the resume from an unclean
route and the rip-up round were added, and the second (``ECO_RESUME=unclean``, ``eco_ripup_rounds`` = 0
in the override) ran this commit's script. The guide check was run as committed on ``eco_repaired.odb``
in a scratch session: it passed, and it stopped on ``net10100`` once that net's guides were removed.

The repair is the one of the earlier trial: 8 SLVT driver swaps for slew and 25 for setup, 2 slew
buffers and 256 delay cells (``HB1xp67``), 15.22 um2 net, 196 changed nets and 258 new ones. Of these
454 nets, the incremental global route routed 428 again and left 26 on their old guides, since their
pins stayed on the same grid cells. It removed the wires of all 196 changed nets itself.

.. list-table:: Timing and slew, flow extraction before and after, estimates in between
   :header-rows: 1

   * - Figure
     - Before
     - After the threshold-voltage steps
     - After the repair, before routing
     - After routing
   * - Setup at SS (ps)
     - -92.6 (63 endpoints, TNS -930.6)
     - -64.4 (4, TNS -224.4)
     - -64.4 (4, TNS -224.4)
     - -68.7 (19, TNS -335.5)
   * - Hold at FF (ps)
     - -6.0 (60, TNS -110.8)
     - -6.0 (60)
     - +4.5 (0)
     - -0.5 (2, TNS -0.8)
   * - Setup at FF, hold at SS (ps)
     - +217.4, +15.3
     - +221.3, +15.3
     - +276.1, +15.8
     - +205.9, +15.7
   * - Slew misses at SS / FF
     - 60 / 71
     - 5 / 2
     - 0 / 0
     - 30 / 30 (worst 83.7 / 95.5 ps over)

The figures come from ``eco_timing.rpt`` of the second session below. Capacitance was within its limits
at every state.

Detailed routing
----------------

The first session ran the whole stage (15:39 to 17:30 UTC). Its first route stopped at 90% of the first
pass on a pin without access point (DRT-1231 on ``link_tx.slot[0].line1_q[250]_reg/D``, the pin of the
earlier trial), so the stage removed the wires of that pin's net and routed again. The check ahead of
the route had found no cell pin without a preferred access point, so it does not foresee this error.

The second route stalled, although every net had guides:

.. list-table:: Router violations per pass
   :header-rows: 1

   * - Route
     - Passes 0 to 6
     - Passes 7 to 64
     - Time
   * - First session, second attempt
     - 2,393, 1,183, 1,162, 1,058, 1,057, 1,057, 1,057
     - 1,057 each, under a second each
     - 43.2 min for passes 0 to 4
   * - Second session, after the rip-up of 501 nets
     - 3,468, 259, 174, 14, 1, 1, 0
     - not needed
     - 46.3 min

So the kept nets' missing guides were not what held the earlier trial at 1,425 violations. The router
leaves every net with wires alone in its first three passes, and once a pass gained almost nothing (1,058
to 1,057 in pass 4) it did no more routing in the 60 passes left. All 1,057 violations touched a changed net: 483 shorts to a kept
net, 341 end-of-line keep-outs and the rest metal, cut and end-of-line spacing, 30 of them to the VDD or
VSS rails. They gathered on the high-fanout nets that were routed again in full because one load got a
delay cell (``net13370`` alone had 97).

The second session (``ECO_RESUME=unclean``, 17:31 to 18:38 UTC) opened the unclean database with its
access points, removed the wires of the 501 signal nets named in the 1,057 violations, on both sides of
each, and of the DRT-1231 pin's net, and routed. The route was clean after pass 6. Fill, the placement
and supply checks and the routed-net check passed, and ``eco.odb`` was saved.

.. list-table:: Time and peak memory of each step (4 threads)
   :header-rows: 1

   * - Step
     - Time (min)
     - Peak memory of the session (GB)
   * - Extraction and timing before
     - 8.0
     - 3.7
   * - Threshold-voltage swaps
     - 3.3
     - 4.1
   * - Incremental global route start, slew buffers, delay cells
     - 0.5
     - 4.8
   * - Incremental global route end
     - 0.7
     - 5.1
   * - Pin access
     - 28.9
     - 6.5
   * - Detailed route, first session (DRT-1231 attempt and the stalled route)
     - 65.6
     - 22.6
   * - Detailed route, second session
     - 48.0
     - 18.6
   * - Fill and checks
     - 7.5
     - 18.6
   * - Extraction and timing after
     - 7.8
     - 19.3

The first session took 1 h 51 min and the second 1 h 6 min. The first session's router rose to 22.6 GB
because the two corners' parasitics stay loaded beside it; the second session reads none before routing.
The committed stage does both routes in one session (``eco_ripup_rounds`` = 1), but that path has not run
end to end. From the figures above it would take about 2 h 50 min on 4 threads.

Open points
-----------

- All 30 / 30 slew misses after routing are loads of ``net10100`` (44 pins, driver ``place10100``,
  ``BUFx10_ASAP7_75t_L``), whose driver and wires the ECO did not change (read from ``route.odb`` and
  ``eco.odb``). One of its loads (``_134981_``, OA21x2) was swapped from RVT to SLVT, and the timer
  then read the whole net from placement estimates, so neither the swap step nor the slew buffers took
  it up. The slew figures in the table's two middle columns are therefore optimistic for such nets.
- Setup at SS reads 4.3 ps worse than the estimate before routing, with 19 endpoints below zero.
- Two hold endpoints at FF stay below zero, by 0.5 ps at most.
- The final stage, the views and sign-off have not run on this ``eco.odb``.
