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
