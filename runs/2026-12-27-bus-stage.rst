Bus stage: run 13
=================

Run 12's final database missed the bus plan by more than the figures listed before the RTL repairs:
7 write-data macro-pin nets over 15 um (1 listed), and 179, 118, 160 and 11 link receive, link transmit,
emulator input and emulator output nets on M7 (173, 129, 104 and 6 listed). The run record of the
repairs gave two causes. The write-data step ran only at the start of the global-route stage, so the
cells that later steps put on those nets stayed where they were placed. The routers also take one layer
range for every signal net. This record covers the mend, a bus stage after the ECO (commit 71e5339 and
later, ``flow/bus.tcl``), and run 13, which is run 12's build with that stage added.

The write-data nets
-------------------

On run 12's ECO result (``build/flow/eco.odb``), 21 write-data pins had a driver more than the step's
12 um reach away (``flow/write_data.tcl``'s own measure, pin to driver centre). Every one of them was a
``BUFx2`` hold buffer (``hold21623`` to ``hold23328``) on a line-buffer ``wd_in`` pin. These buffers come
from the general hold repair (``repair_timing -hold``) at the end of the global-route stage, after the
write-data step of that stage. Six of the 21 were over 15 um on this measure (up to 18.1 um), and the
bus plan check, which measures between pin shapes, counts 7.

Run 13
------

Run 13 starts from run 12's build. The digests of every stage up to the ECO match the checkout
(``sha256sum -c build/flow/<stage>.inputs``), so ``make final`` ran only the new bus stage and the
final stage. It used 8 threads, and 12 for detailed routing.

First attempts, each stopped on its first failure and mended in the committed script:

- Legalizing every cell after the write-data step moved 539 cells (548.9 um in all, up to 3.7 um).
  The stage now holds every existing cell in place (FIRM) while it legalizes the new buffers. Nothing
  else moved, and the new buffers moved up to 11.3 um.
- A global route of the 510 nets with the default 50 extra passes took 17 minutes and stopped with one
  overflow on M6 (GRT-0116). This global route sees the blockages but none of the kept wires, so its
  overflow tells little. The stage now takes 10 passes and goes on with any overflow left (103 after
  10 passes).

The bus stage (``make final`` at commit 71e5339, from 01:27 UTC on
2026-12-27):

- Write-data step: 21 buffers added (``BUFx4f``), 2,675 drivers already within reach, 0 cells moved.
- Bus nets with a wire off their plan's layers, taken off and routed again: link receive 179, link
  transmit 118, emulator input 160, emulator output 11, line read and line write 0. In all, 489 nets
  were routed again (the 468 bus nets and the 21 nets whose write-data pin moved to a new buffer), plus
  21 new nets. No guide of them lies above M6.
- Detailed routing (the ECO's routing session, 20.8 min after 6.6 min of pin access): violations per
  pass 8,079, 599, 301, 47, 13, 13, 0. The rip-up session had nothing to do.
- Timing on the extracted wires (``build/flow/bus/bus_routed_timing.rpt``): setup at SS -69.6 ps (TNS
  -0.507 ns, 21 endpoints), hold at FF +3.8 ps, 81 slew pins over the limit at SS (up to 324.7 ps
  over) and 11 at FF. The worst pins are the D pins of ``model_port.part[0]`` and ``part[2].part_q``
  (644.7 ps of slew at ``part_q[9]``) and the logic before them, on the emulator input bus, and the
  worst setup endpoints are those registers and ``link_tx.lnk_tx_data[114]`` and ``[48]``.
- The bus plan check on this result (``make bus-plan`` on a copy of its final database): 0 write-data
  nets over 15 um, the same 5 nets over 100 um, and 65, 34, 124 and 2 link receive, link transmit,
  emulator input and emulator output nets still on M7. The global routes of these nets stop at M6, but
  the detailed router took M7 where M3 and M5 were full. The worst stage slack of link receive fell
  from +22.1 to 0.0 ps.

The detailed router takes one top layer for all nets that it routes, the top of the block's layer range.
A routing session with the signal and clock ranges both cut to M6 (an override file for the stage's
routing sessions) stopped at once, in the reading of the design: ``[ERROR DRT-0415] Net clk_cfg already
has routes``. The kept nets with wires on M7 (the clock nets and the line buses) cannot be read under a
top layer of M6. That attempt was dropped, and the stage routes with the flow's layer range, so the
detailed router may still use M7 for a net whose global route stops at M6.

One metal ECO round follows in the stage's folder (``ECO_INPUT=bus_routed``, the ECO's settings), to
repair the slew and setup that the lower layers cost.

The stage's ECO round (``bus_eco``, 4,437 s, and ``bus_eco_ripup``, 2,260 s; 22.3 GB peak):

- Threshold-voltage swap passes, read on the extracted wires: -28.9, -13.2, +3.5 and +3.5 ps (108 swaps,
  91 of them RVT to SLVT; 20 drivers swapped to SLVT for slew). The slew pins at SS fell from 81 to 42.
- 24 buffers for the nets over a limit, 5 delay cells, 29 cells added and 1 moved; 35 nets routed again
  and 29 new nets. No clock net changed.
- The first routing attempt stopped on one pin without an access point (DRT-1231); the second attempt,
  with that pin's net routed again, stalled at 272 violations from its 6th pass to its 64th. The rip-up session
  routed the 180 nets named in them again: 3,447, 302, 197, 6, 2, 1, 1, 10, 0.
- Flow extraction after the round (``build/flow/bus/eco_timing.rpt``): setup at SS +3.8 ps, at FF
  +174.2 ps; hold at SS +23.3 ps, at FF +5.0 ps; 1 slew pin over the limit at SS
  (``model_port.part[2].part_q[107]_reg/D``, 321.2 ps against 320 ps, read again on the final database's
  SPEF), none at FF, no capacitance pin.

Final stage (``make final``, done at 04:15 UTC): 120,455 cells, SLVT 1.2%, LVT 7.4%
(``make check-floorplan-final``).

Bus plan on run 13's final database (``make bus-plan`` within ``make signoff-own``, extracted wires):

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 335 in place     | 0.1 ps            | M1-M6 FAIL     | 66.4/100 um          | FAIL
   link_tx     | 311 in place     | 376.6 ps          | M1-M6 FAIL     | 91.1/100 um          | FAIL
   line_read   | 256 in place     | 27.9 ps           | M1-M7          | 103.9/100 um FAIL    | FAIL
   line_write  | 256 in place     | 143.8 ps          | M1-M7          | 107.6/100 um FAIL    | FAIL
   emu_in      | 1032 in place    | 200.1 ps          | M1-M6 FAIL     | 91.0/100 um          | FAIL
   emu_out     | 1160 in place    | 140.0 ps          | M1-M6 FAIL     | 88.1/100 um          | FAIL
   BUS PLAN FAIL

Against the figures listed before the RTL repairs (issue 30): 0 write-data macro-pin nets over 15 um
(limit 1); 65, 34, 137 and 2 link receive, link transmit, emulator input and emulator output nets on M7
(limits 173, 129, 104 and 6), so emulator input is still 33 nets over; the same 5 nets over 100 um;
and the worst stage slack of link receive is +0.1 ps, against the +22.1 ps of run 12 that it had to
keep. The ECO round routed some of the emulator-input nets that it changed on M7 again: 124 before the
round, 137 after.

Other own checks (``make signoff-own``, 04:15 to 04:40 UTC): scan-shift, xcheck and
check-floorplan-final pass. The clock report fails as on run 12 (clk_core register skew 81.8 / 62.3 /
54.4 ps at SS / TT / FF against 55.6 ps, 57.9 ps at FF with the macros, insertion 545.8 to 627.6 ps at
SS against 555.5 ps); both figures are within the 109.1 ps and 655.5 ps listed before the repairs.

Sign-off of run 13 (``signoff run signoff/ruteng_ra.toml --out build/signoff/r13 --record -j 10``,
signoff 1.6d, from 04:15 UTC on commit 4a7596a): the electrical group fails on that pin, ``slew/func/SS``
and ``slew/shift/SS``: 1 pin over, ``model_port.part[2].part_q[107]_reg/D`` at 0.3212 ns against 0.32 ns.
The slack group passes (42 of 42), as do lock, size, design, structure, bench, coverage, equiv,
placement, mutants, gatesim, rtl, grid, lvs, drc, power, crossings, parasitics and corners.
Exceptions, clocks, constrained, sdc, ir, macros, routing and goals pass too, and the run ends (06:21
UTC, 7,600 s): ``SIGNOFF FAIL ruteng_ra (not signed off): 27 passed; failed: electrical; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. Its figures: setup slack 3.1 ps, hold
slack 4.3 ps, power 113.66 mW, 1,248,970 um of wire, 15,584 um2 of cells. The ``--record`` run rewrote
``runs/signoff.csv`` with these figures; that change is not committed, because run 12 stays the design's
layout and the file holds its figures.

During this run, from 05:34 to 05:35 UTC, run 12's final files were copied into ``build/flow`` and run
13's copied back. The run's own copies of the netlist, parasitics and layout in ``build/signoff/r13``
date from 04:15 to 04:19 UTC; whether a group read a file of ``build/flow`` in that minute was not
checked.

Outcome. Run 13 meets three of the figures that issue 30 sets (write-data nets, link receive, link
transmit and emulator output on M7, the 5 nets over 100 um) but misses two (137 emulator-input nets on
M7 against 104, link receive stage slack +0.1 ps against +22.1 ps), and it loses the sign-off pass of
run 12 on one slew pin. The final stage therefore reads the ECO's result again (``flow/flow.mk``), run
12 stays the design's layout, and ``make bus`` runs the stage on its own. What the next attempt needs:

- A slew margin in the bus stage's ECO round, or a threshold-voltage swap of the driver of
  ``part_q[107]``, for the one pin that the round left 1.2 ps over once routed.
- The emulator-input nets that the ECO round changes are routed on M2 to M7 again; 13 of them went back
  to M7. The round's global route would have to stop at M6 for the bus nets, which the routers cannot
  do per net.
- The long emulator-input nets to ``model_port.part_q`` are what M7 carried: taken off it they need
  repeaters, or ``model_port.part_q`` nearer the emulator bridge.
