Sign-off of run 10, and the clock repair of the ECO stage
=========================================================

Work of 2026-12-25 from 14:28 UTC, on a machine with 15 cores and 47 GB. Every stage kept the flow's
pinned thread counts (8 for the stages, 12 for detailed routing). Up to three runs shared the machine
(load 13 to 15), so the times below are longer than on a quiet machine.

Sign-off of run 10
------------------

Run 10 (clone ``/work/ra_r10`` at commit 93a35f8, build ``/var/cache/ruteng_ra/r10_build``, record
run10) had reached its final database at 13:16 UTC. ``signoff run signoff/ruteng_ra.toml --out
build/signoff/ruteng_ra --record -j 8`` ran on it from 14:29 to 16:53 UTC (2 h 24 min), and ``make
signoff-own`` beside it. ``runs/signoff.csv`` is the file that this run wrote.

Verdict: ``SIGNOFF FAIL ruteng_ra (not signed off): 25 passed; failed: clocks; open: slack,
electrical``.

.. list-table:: Sign-off groups on run 10 that did not pass, with e10's figures (record run10)
   :header-rows: 1

   * - Group
     - Run 10
     - e10
   * - slack (41 of 42 items)
     - setup at SS -21.9 ps, 26 of 32,790 endpoints, 0.20 ns in all
       (``link_rx.lookup_select[3]_reg`` to ``data_array.part[3].way[3]`` ``addr_in[4]``); setup at TT
       +158.2 ps and FF +240.6 ps; hold +41.7 / +17.1 / +2.7 ps at SS / TT / FF in both modes
     - -93.6 ps at 157 endpoints; hold at FF +2.8 ps
   * - electrical (11 of 13)
     - one slew pin at SS in both modes: ``eco_slew56294/A``, 0.351 ns against 0.32 ns; no capacitance
       pin
     - 30 slew pins at SS (0.358 ns), one capacitance pin
   * - clocks (17 of 22)
     - clk_core port-register skew 75.7 / 80.2 / 78.1 ps at SS / TT / FF against 55.55 ps (4 of 860,
       ``link_rx.snoop_owed[3]_reg/CLK`` at 662.4 ps against a mean of 586.7 ps at SS); 38 of 14,886
       clock pins over 60 ps at TT (worst ``link_tx.slot[0].line0_q[2]_reg/CLK``, 87.1 ps)
     - 77.2 / 81.7 / 79.8 ps; 37 pins, 87.0 ps

Every other group passed, among them routing (0 opens, shorts and rule violations), drc (160 of 800
windows), lvs, IR drop (VDD 1.99%, VSS 1.81% at the pending-table macro) and power (113.5 mW at TT on the
workload run).

Own checks (``make signoff-own``): scan-shift, xcheck and check-floorplan-final pass (SLVT 0.9% of 119,981
cells, LVT 7.6%); clock-report fails (clk_core 125.5 / 116.8 / 107.5 ps at SS / TT / FF, insertion 546.5
to 672.0 ps at SS); bus-plan fails:

.. list-table:: ``make bus-plan`` on run 10's final database
   :header-rows: 1

   * - Bus
     - Stations
     - Worst stage slack at SS
     - Layers
     - Longest stage
   * - link receive
     - 335 in region
     - -2.4 ps
     - 173 nets on M7
     - 42.2 um
   * - link transmit
     - 311 in region
     - +384.0 ps
     - 129 nets on M7
     - 105.3 um (2 nets over 100 um)
   * - line read
     - 256 in region
     - +11.6 ps
     - plan's layers
     - 105.3 um (the same 2 nets)
   * - line write
     - 256 in region
     - +147.5 ps
     - plan's layers
     - 110.7 um (12 nets over 100 um; one write-data net over 15 um)
   * - emulator input
     - 1,032 in region
     - +177.1 ps
     - 104 nets on M7
     - 99.7 um
   * - emulator output
     - 1,160 in region
     - +175.9 ps
     - 6 nets on M7
     - 99.4 um

Where the clock misses come from
--------------------------------

A session at TT alone on run 10's final database and ``final.spef`` (the kit has one set of extraction
rules) found the same 38 register clock pins over 60 ps as sign-off, and 85 clock-buffer inputs over it.
The routed clock nets are long: of 1,642 clock nets in ``final.def``, 48 are over 100 um of wire and 10
over 150 um. The longest, ``clknet_4_12__leaf_clk_core_regs`` (280 um, mostly M5, driven by a
``BUFx24``), reaches two leaf buffers 100 um west of its driver with 259 ps of slew. At 19 ohm and
0.17 fF a micron, such a wire has about 5 kohm and 50 fF, so the wire and not the driver sets the slew.

The four late port registers sit behind one of those leaf buffers. Their clock path at SS (flow
extraction):

.. list-table:: Clock of ``link_rx.snoop_owed[3]_reg`` on run 10 at SS
   :header-rows: 1

   * - Driver
     - Output arrival (ps)
     - Net
   * - ``clkbuf_trunk_0_clk_core`` (``BUFx12f``)
     - 85.4
     - the pin's trunk
   * - ``clkpad_clk_core21870``, ``clkbuf_regs_0``, ``clkbuf_0`` to ``clkbuf_3_6_0`` of the register tree
     - 164.1 to 437.4
     - 
   * - ``clkbuf_4_12__f_clk_core_regs`` (``BUFx24``)
     - 506.1
     - 280 um, 7 loads
   * - ``clkbuf_leaf_68_clk_core_regs`` (``BUFx8``, 259 ps of slew at its input)
     - 702.3
     - leaf, 24 registers

The leaf buffer's input slew costs it about 100 ps more than its delay with a sharp edge.

Clock repair in the ECO stage (commit 1edba44)
----------------------------------------------

The ECO stage now times the clock network at TT in a session of its own (``flow/eco_clock.tcl``), since
the ECO session loads SS and FF only, and repairs the clock loads over their targets before the data
repairs, which then see the new clock arrivals:

* a register's or clock gate's clock pin over 55 ps (the 60 ps limit with room for the new routes) on a
  buffer's net goes, with its near neighbours (groups of at most 40 um half perimeter), to a copy of that
  buffer placed among them and fed from the buffer's own input, so that it keeps about the arrival it
  had;
* a buffer's input over 100 ps, and a sink on a clock gate's net, gets a ``BUFx12f`` repeater halfway
  from the driver, which halves the wire in front of it. Below 100 ps a repeater would add more delay
  than the sharper edge saves. Macro clock pins are left to the buffer beside each of them (52.6 ps at
  worst).

The new nets are clock nets, which the data repairs keep; the nets that lost loads or feed a copy are
routed again with the changed data nets. The TT session runs once more on the ECO's result.

Tried first on run 10's final database at TT, with placement estimates for the changed nets and no
legalization: 95 loads over their targets on 16 nets, 15 repeaters and 9 copies; then no register clock
pin over 60 ps (worst 54.5 ps) and clk_core's port registers within 27.3 ps of their mean.

Stage run c11: the ECO with the clock repair on run 10's routed database
-------------------------------------------------------------------------

Clone ``/work/ra_c11`` at commit 1edba44, with run 10's build folder up to ``route.odb`` (the same stage
digests), ran ``make eco`` from 15:09 UTC (3,053 s, then the second session 2,699 s) and ``make final``
(610 s, then the GDS in 42 s).

.. list-table:: ``eco_timing.rpt`` of c11 (flow extraction before and after; the middle rows estimate the
   changed nets from placement)
   :header-rows: 1

   * - State
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew pins at SS / FF
   * - before (run 10's ``route.odb``)
     - -66.1 (173 endpoints)
     - -7.3 (17 endpoints)
     - 205 / 105
   * - after the threshold-voltage swaps
     - +5.3
     - -7.3
     - 86 / 92
   * - after the clock repair
     - +1.8
     - -15.7 (100 endpoints)
     - 
   * - repaired (estimate)
     - +5.6
     - +5.0
     - 0 / 0
   * - after routing
     - -28.7 (31 endpoints, TNS -0.35 ns)
     - -7.4 (6 scan-in endpoints, TNS -0.013 ns)
     - 20 / 0 (worst 31.6 ps over)

The repair: 103 threshold-voltage swaps (48 of them drivers of slew pins), 15 clock repeaters and 8 copies
of clock buffers on 23 clock nets, 2 resizes by the setup repair, 20 slew buffers and 275 delay cells
(16.05 um2), 318 cells in all (+24.6 um2). The first route stalled at 1,443 violations from its fifth
pass to its 64th; the second session routed the 834 nets named in them again: 9,988, 841, 505, 25, 6,
5, 5, 0.

.. list-table:: Clock network at TT (``eco_clock_before.log``, ``eco_clock_after.log``)
   :header-rows: 1

   * - Figure
     - before (run 10's ``route.odb``)
     - after the ECO
   * - register and clock-gate pins over 60 ps
     - 38 (worst 87.3 ps)
     - 0 (worst 56.9 ps)
   * - clock-buffer inputs over 60 ps
     - 85 (worst 257.9 ps)
     - 64 (worst 121.0 ps)
   * - clk_core port registers, worst distance from their mean
     - 76.2 ps (``link_rx.snoop_owed[3]_reg``, 4 over 55.55 ps)
     - 27.5 ps (none over)

``make signoff-own`` on c11's final database: scan-shift, xcheck and check-floorplan-final pass (SLVT 0.9%
of 120,231 cells); clock-report fails with clk_core 109.1 / 84.4 / 69.9 ps at SS / TT / FF and insertion
546.4 to 655.5 ps at SS (run 10: 125.5 / 116.8 / 107.5 ps, 672.0 ps); bus-plan fails as on run 10 (every
station in region; spacing to 110.7 um; M7 on 175, 132, 105 and 6 nets; worst stage slack -2.8 ps on
link receive, +23.9 ps on line read). The latest sink at SS, ``model_port.op_tag[1]_reg``, now stands
behind a new repeater (``eco_clock56300``, 61 ps) and a padding buffer of the balancing
(``clkpad_clk_core22187``, 50 ps) that the branch no longer needs: the repair does not take padding out
again.

The clock figures are what the repair aimed at. Setup and hold came out worse than run 10's own ECO
(-21.9 and +2.7 ps): as before, the repairs estimate the nets they change from placement (setup +5.6 ps,
hold +5.0 ps) and routing takes 30 ps and 12 ps of that back. The worst setup endpoints are
``model_port.staged_a_item[27]`` (-28.7 ps), ``data_array.part[3].way[3]`` ``addr_in[4]`` (-21.1 ps)
and ``link_tx.lnk_tx_data[113]`` (-19.3 ps); the hold misses are five scan-in pins of
``line_buffer.bank[1].held_data`` and ``model_port`` registers (-7.4 to -0.5 ps).

Trial c12: a second ECO round on c11's result
----------------------------------------------

Build ``/var/cache/ruteng_ra/c12_build`` (c11's folder up to ``eco.odb``, that database copied to
``eco_round1.odb``), clone ``/work/ra_c12`` at commit e03be8f (1edba44 with unique names for the copies,
since the first attempt on 1edba44 stopped when ``eco_clock_copy_0`` existed already), run by hand with
``ECO_INPUT=eco_round1 openroad ... flow/eco.tcl`` (4,391 s, one session: its route was clean).

.. list-table:: ``eco_timing.rpt`` of c12 (flow extraction before and after)
   :header-rows: 1

   * - State
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew pins at SS / FF
   * - before (c11's ``eco.odb``)
     - -28.7 (31 endpoints)
     - -7.4 (6 endpoints)
     - 20 / 0
   * - repaired (estimate)
     - +5.1
     - +5.3
     - 0 / 0
   * - after routing
     - -15.2 (13 endpoints, TNS -0.12 ns)
     - -10.5 (5 endpoints, 4 of them scan-in pins, TNS -0.036 ns)
     - 0 / 0

The round changed 36 cells: 26 threshold-voltage swaps, 4 clock repeaters and 2 copies on 6 clock nets
(for sinks of 55 to 57 ps and buffer inputs over 100 ps, all under sign-off's limits), one slew buffer and
29 delay cells. Detailed routing went 386, 18, 28, 2, 1, 1, 0 on 70 nets without wires. The clock at TT
stays within the limits (worst sink 54.6 ps, port registers within 27.3 ps). The final stage by hand on
the result read the same setup and hold, and ``scripts/clock_report.tcl`` on it gives clk_core 109.1 /
87.2 / 73.4 ps at SS / TT / FF, insertion 546.4 to 655.5 ps at SS. Commit 30e4f9e puts a second
round into ``make eco`` and lets a round repair the clock only where it misses a limit, since the clock
changes of this round are the likely cause of the worse hold.

Sign-off of c11
---------------

``signoff run signoff/ruteng_ra.toml --out build/signoff/ruteng_ra --record -j 8`` in ``/work/ra_c11``
(commit 1edba44) on c11's final database, 17:01 to 19:30 UTC, with ``make signoff-own`` beside it.
``runs/signoff.csv`` is the file that this run wrote.

Verdict: ``SIGNOFF FAIL ruteng_ra (not signed off): 25 passed; failed: clocks; open: slack, electrical``.

* clocks (22 of 23 items): every port-skew and slew item passes: clk_core port registers within 38.2 /
  28.8 / 26.7 ps of their mean at SS / TT / FF (0 of 860 over 55.55 ps), clock-pin slew at TT 56.9 ps
  (0 of 14,886 over 60 ps, worst ``model_port.row[26].item_q[15]_reg/CLK``). The one failing item is
  ``pending/*``: the clone's ``signoff/pending`` still held the ``ruteng_ra:clocks`` row, under which
  nothing failed. The row is removed on main.
* slack (39 of 42): setup at SS -28.7 ps at 31 of 32,790 endpoints (0.35 ns in all,
  ``model_port.snoop_reserved[1]_reg`` to ``model_port.staged_a_item[27]_reg/D``); hold at FF -7.4 ps
  at 6 of 32,754 endpoints in both modes (``model_port.row[63].item_q[17]_reg`` to
  ``line_buffer.bank[1].held_data[156]_reg/SI``); setup at TT +162.0 ps and FF +244.4 ps, hold at SS
  +14.1 ps and TT +5.2 ps.
* electrical (11 of 13): 20 slew pins at SS in both modes (worst ``eco_slew56309/A``, 0.352 ns); no
  capacitance pin (worst 21.07 fF against 23.04 fF).
* Every other group passed: routing (0 opens, shorts, rule violations on 123,140 nets), drc (160 of 800
  windows), lvs, IR drop VDD 1.99% and VSS 1.81%, power 113.5 mW at TT.

The sign-off figures equal the flow's own extraction on this database (setup -28.7 ps, hold -7.4 ps, 20
slew pins at SS), as they did on run 10.

Trial c13: a third ECO round, with the clock repair only where a limit is missed
---------------------------------------------------------------------------------

Build ``/var/cache/ruteng_ra/c13_build`` (c12's folder, its ``eco.odb`` copied to ``eco_round2.odb``),
clone ``/work/ra_c13`` at commit 30e4f9e, ``ECO_INPUT=eco_round2 openroad ... flow/eco.tcl`` by hand
(3,384 s, one session), then ``flow/final.tcl`` by hand. The TT session found no sink over the slew limit
and no port register over its spread, so the round left the clock alone ("clock repair, before: none
needed"). It made 12 threshold-voltage swaps and 17 delay cells, and routed 69, 8, 2, 0.

.. list-table:: ``eco_timing.rpt`` of c13 (flow extraction)
   :header-rows: 1

   * - State
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew pins at SS / FF
   * - before (c12's ``eco.odb``)
     - -15.2 (13 endpoints, TNS -0.12 ns)
     - -10.5 (5 endpoints)
     - 0 / 0
   * - repaired (estimate)
     - +5.8
     - +5.2
     - 0 / 0
   * - after routing
     - -15.2 (7 endpoints, TNS -0.054 ns)
     - +5.2 (none below zero)
     - 0 / 0

The final stage by hand on the result read the same (setup -15.2 ps, TNS -0.054 ns; hold +5.2 ps). The
clock at TT stayed as c12 left it (no sink over 60 ps, port registers within 27.3 ps). The three
rounds of c11, c12 and c13 together are what ``make eco`` of commit 30e4f9e does in its two rounds plus
one more; no sign-off group has run on c12 or c13. The worst setup endpoint (-15.2 ps) did not move in
the third round: the swaps found no faster cell on it, and the setup repair's sizing reads it as met on
the placement estimates.
