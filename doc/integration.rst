Integration notes
=================

Ruteng-RA is one hard block of 313.902 x 242.190 um (the core of 311.742 x 240.030 um with 1.08 um
on every side) with its long side from west to east. The link to the CCIX transaction-layer
controller enters on the west edge, the emulator interface on the east edge, and the configuration
port, the stop handshake and the test pins on the north edge. The three clocks and their resets enter
on the south edge, beside a keep-out at the centre of that edge that is reserved for the chip's PLL.
Signals use M1 to M7 inside the block, and M8 and M9 carry its power grid. The views that you get
and how they were made are described in :doc:`handoff`. The ports and their protocols are specified
in :doc:`interface`, and this document gives what the chip must provide around them.

Figures that depend on a routed database, such as insertion delays and the static drop, stand in
the table at the end of this document, each with the run that measured it.

Pins
----

Every port has its own pin on the block's edge. Pins on the west and east edges are on M4 and M6, and
pins on the north and south edges on M5 and M7. Buses keep their bit order, in groups of at most 128
pins. ``make views`` counts the pins of the abstract by edge and layer, and stops if a pin is on
another edge or layer than planned here.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 12 14

   * - Edge
     - Ports
     - Place on the edge
     - Layers
     - Pins
   * - West
     - ``lnk_rx_*``, then ``lnk_tx_*``
     - receive in the north half, transmit in the south half
     - M4, M6
     - 656
   * - East
     - ``emu_in_*``, then ``emu_out_*``
     - requests in the north half, responses in the south half
     - M4, M6
     - 262
   * - North
     - ``scan_*``, ``test_mode``
     - west half of the PLL gap (about x 155 to 157 um)
     - M5, M7
     - 18
   * - North
     - ``cfg_*``
     - east half of the PLL gap
     - M5, M7
     - 77
   * - North
     - ``stop_req``, ``stop_ack``
     - above the east zone (x 276 um)
     - M7
     - 2
   * - South
     - ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``, ``clk_emu``, ``rst_emu_n``
     - see Clocks
     - M5, M7
     - 6

From commit ba4ca07 on, the pins stand at least 0.3 um apart, so that each bus spreads along its half
of the edge. On that floorplan the receive pins span y 121.3 to 198.3 um and the transmit pins y 36.8 to
121.0 um; the views of run 5 still have the receive pins within y 121.2 to 147.8 um.

Coordinates in this document are in um from the lower left corner of the block's outline. Each input
is driven at sign-off by a ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF, so the chip must keep its
drivers at least that strong and its loads at most that large, or time the ports again with its own.

Clocks
------

The three clocks are asynchronous to each other, and each has its own reset. ``clk_emu`` and ``clk_cfg``
may run at any frequency up to their rated one, and ``clk_cfg`` may stop between accesses. They enter
from the south so that ``clk_core`` reaches the root of its tree in the PLL gap without crossing the
macro field.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 28 12 24

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Pin on the south edge
     - Reset
     - Reset pin
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - x 129.0 um on M5, in the corridor west of the keep-out
     - ``rst_core_n``
     - x 130.9 um on M5
   * - ``clk_cfg``
     - 10 ns
     - 10 ns
     - x 183.9 um on M7, in the corridor east of the keep-out
     - ``rst_cfg_n``
     - x 183.0 um on M5
   * - ``clk_emu``
     - 4.0 ns
     - 10 ns
     - x 285.8 um on M7, under the east zone
     - ``rst_emu_n``
     - x 275.9 um on M5

Each clock reaches the block's registers and macros one insertion delay after its pin. The Liberty
models carry the earliest and latest insertion of each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``), and the table at the end gives them per corner. Balance the chip's tree so
that the registers that talk to a port see the block's clock about one insertion delay after the clock
pin, as the block's own registers do. Every port budget below counts from the mean arrival at the
block's registers, so a chip tree that arrives early or late at its own port registers takes the
difference out of the budget.

PLL keep-out
------------

The keep-out is 40 x 30 um at the centre of the south edge (x 136.95 to 176.95 um, y 1.08 to 31.08 um),
with a halo of 5 um on its three inner sides. The block has no cell in it and no wire on M1 to M7 from
the south edge up to y 36.08 um, between x 131.95 and 181.95 um. Only the block's own M8 and M9 power
straps cross it. The abstract therefore leaves M1 to M7 open over that area, each layer's opening
rounded outward to its track grid, and keeps M8 and M9 obstructed there.

You can place the PLL in the keep-out and reach it on M1 to M7 from the south, through the opening.
No chip wire may cross the block's outline elsewhere, and no chip wire may use M8 or M9 over the
keep-out. The abstract's outline is a rectangle, because the kit's technology LEF has no overlap
layer, so your placer sees the PLL overlap the block and that overlap must be allowed. No signal pin
of the block stands on the south edge within 1 um of the keep-out and its halo.

Supply
------

The block's supply pins are its M9 straps: vertical pairs of VDD and VSS, each strap 1.6 um wide,
2.0 um apart within a pair, at a pitch of 20 um, sixteen straps a rail across the block. Connect every
strap to the chip's grid from above. The block's own static drop is measured from these straps, with
each strap held at the supply along its whole length. The specification allows 3% of the supply on
each rail in all, so the chip's grid and package must stay within the rest, measured at the straps.
The table at the end gives the block's share.

Resets
------

Each reset is active low, asserted asynchronously, and released through a two-stage synchronizer in
its own domain. Every handshake output (``lnk_rx_ready``, ``lnk_rx_credit``, ``lnk_tx_valid``,
``emu_in_ready``, ``emu_out_valid``, ``stop_req``, ``cfg_ack``) falls at the instant its reset asserts,
and stays low until the logic behind it has left reset. A reset may assert at any time. Its release is
timed to the block's registers with a bound of one period of its clock from the pin, and it may reach
the pin up to a fifth of that period after the clock. What each reset alone does is specified in
:doc:`specification` (section Resets). The chip must keep these rules:

- ``rst_core_n`` must also reset the controller's message port and its credit counts, because every
  transaction with the host is lost with the core's state.
- The controller must grant transmit credits (``lnk_tx_credit``) only after the engine's first receive
  credit pulse on ``lnk_rx_credit``, so that no grant is lost while the engine is in reset.
- After ``rst_core_n`` the engine sweeps its 256 directory sets before it returns any receive credit
  and raises ``lnk_rx_ready``, so the first snoop can be taken about 260 core cycles after the release.
- ``rst_emu_n`` and ``rst_cfg_n`` may be applied alone. Core traffic goes on through either.

Credits and stop handshake
--------------------------

Credits are counted in messages and returned by one-cycle pulses, one bit per class. The engine
returns 6 SNP and 8 RSP receive credits after a core reset, and never returns a REQ credit. It sends a
REQ or RSP message only while it holds a transmit credit of that class, and it reads no SNP transmit
credit (``lnk_tx_credit[1]``), because it sends no snoops. ``lnk_rx_ready`` is low in the cycle after
each snoop that the engine takes, so the controller sees at most one snoop taken every two cycles.

The stop handshake is four-phase on ``clk_emu``. The engine raises ``stop_req`` when its next message
to the model is a notice, and the model answers with ``stop_ack`` once it has stopped. The model must
go on taking words on ``emu_out`` while it is stopped, because the notices arrive there. The engine
lowers ``stop_req`` after the last notice word of the phase has been taken, and raises it again only
after ``stop_ack`` has fallen.

Port budgets
------------

A budget is the part of the period that the outside of the block may take, counted from the mean
clock arrival at the block's registers: the latest input arrival for an input, and the outside's need
before the capturing edge for an output. The block is timed for sign-off with every budget below, a 5% on-chip
derate, 35 ps of setup and 10 ps of hold uncertainty, in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 18 18

   * - Ports
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
     - Minimum (hold)
   * - ``lnk_rx_*``, ``lnk_tx_*``
     - ``clk_core``
     - 450 ps
     - 2.0 ns
     - 0
   * - ``emu_in_*``, ``emu_out_*``
     - ``clk_emu``
     - 2.0 ns
     - 2.0 ns
     - 0
   * - ``stop_req``, ``stop_ack``
     - ``clk_emu``
     - 2.0 ns
     - 2.0 ns
     - 0
   * - ``cfg_*``
     - ``clk_cfg``
     - 5.0 ns
     - 2.0 ns
     - 0
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - a fifth of its period
     - 2.0 ns
     - 0
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 222 ps (held at 0)
     - 2.0 ns (held at 1)
     - 0
   * - ``rst_core_n``, ``rst_emu_n``, ``rst_cfg_n``
     - own clock
     - a fifth of its period
     - 2.0 ns
     - no hold check

The Liberty models give the block's own share as built. Their setup and hold values and their
clock-to-output delays count from the clock edge at the block's clock pin, so they include the
insertion delay, and they carry no derate and no uncertainty. Use them as follows:

- Load the model of one corner per session, SS for setup and every corner for hold, because a session
  with several corners gives the block's arcs the slow corner's values.
- Clock the block's clock pins from the chip's tree with propagated clocks. The model's clock tree
  paths then place the block's registers one insertion delay after its pins.
- Put the chip's own derates and uncertainty on the block's arcs as on every other cell.

An input then meets the model's setup when it reaches the pin no later than the period, less the
model's setup and the uncertainty, after the edge at the block's clock pin. Because the block closes
its own paths with the budget assumed, that limit is about the budget plus the block's mean insertion
delay. A chip that keeps every budget therefore meets the model's checks at every port whose paths
pass the block's sign-off. Where the model leaves more than
the budget, the rest is margin that the block has not signed off against. Use it only after you have
timed the chip flat with the block's netlist, its SPEF and the chip's clock tree. The comparison of the
models with the block's own timing is described in :doc:`handoff`.

Scan and test mode
------------------

Scan is full: every flip-flop outside the reset synchronizers is in one of eight chains, and each
chain stays in one clock domain, so no lockup latch is needed between chains. ``scan_en`` shifts every
chain and opens every clock gate. ``test_mode`` bypasses the three reset synchronizers, so that the
tester drives the resets straight from their pins. Both must be held at 0 in operation, and the
``func`` constraints assume so.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 20 20

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk_cfg``
     - see Figures
   * - 1 to 6
     - ``scan_in[1]`` to ``scan_in[6]``
     - ``scan_out[1]`` to ``scan_out[6]``
     - ``clk_core``
     - see Figures
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_emu``
     - see Figures

In the ``shift`` mode every clock runs at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and the scan
ports have 2.0 ns of the period on each side. Each chain is shifted by its own clock, and the chains
take the three clocks from their pins, so the tester must drive all three. The kit's scan flip-flop
has only an inverted output, so a chain inverts its data at each flip-flop. ``make scan-shift``
flushes a pattern through every chain of the final netlist and reports each chain's length and
polarity.

Figures
-------

These figures need a routed database. Each names the run that measured it, and a later run replaces
them in this table. Run 5 is the flow run of 2026-12-24 at commit daa1aca with the ECO script of
commit 9a77f4d, recorded in ``runs/2026-12-24-run5.rst``. Its final database is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk_core`` insertion, earliest (ps)
     - 461.0
     - 342.3
     - 270.2
     - run 5, views
   * - ``clk_core`` insertion, latest (ps)
     - 565.0
     - 424.6
     - 340.1
     - run 5, views
   * - ``clk_emu`` insertion, earliest (ps)
     - 167.5
     - 124.3
     - 99.1
     - run 5, views
   * - ``clk_emu`` insertion, latest (ps)
     - 200.1
     - 151.3
     - 123.5
     - run 5, views
   * - ``clk_cfg`` insertion, earliest (ps)
     - 164.1
     - 130.5
     - 109.9
     - run 5, views
   * - ``clk_cfg`` insertion, latest (ps)
     - 206.7
     - 164.2
     - 138.1
     - run 5, views
   * - Static drop on VDD, of 0.70 V
     -
     - 1.99% (13.9 mV)
     -
     - run 5, ir
   * - Static drop on VSS
     -
     - 1.81% (12.7 mV)
     -
     - run 5, ir
   * - Left for the chip within 3%, VDD and VSS
     -
     - 1.01%, 1.19%
     -
     - run 5, ir
   * - Chain 0 (``clk_cfg``), flip-flops
     - 87
     - 87
     - 87
     - run 5, placement
   * - Chains 1 to 5 (``clk_core``), flip-flops each
     - 2,264
     - 2,264
     - 2,264
     - run 5, placement
   * - Chain 6 (``clk_core``), flip-flops
     - 2,262
     - 2,262
     - 2,262
     - run 5, placement
   * - Chain 7 (``clk_emu``), flip-flops
     - 1,211
     - 1,211
     - 1,211
     - run 5, placement

The insertion figures are the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the Liberty
models that ``make views`` wrote from run 5's final database on 2026-12-24 (scripts of commit
1ac8ee5), and the read-back found every port figure within 0.81 ps of the block's own timing. They
count from the clock pin with no input driver, because the models are written without one. Run 5's
``make clock-report``, which reads the constraints with their ``BUFx4_ASAP7_75t_R`` drivers and counts
the clock gates too, gave up to 599.2 ps for ``clk_core`` at SS. The TT figures use the SS
parasitics, because the flow extracts no TT corner.

The static drop was measured by ``signoff run signoff/ruteng_ra.toml --only ir -j 2`` on run 5's final
database on 2026-12-24, at the typical corner and the sustained workload's power, with each rail fed
over its sixteen M9 straps. The worst point of both rails is at the macro ``pending_table.payload.macro``
(x 62.23 um, y 121.15 um). The run judged no other check, so it is no sign-off. Run 4 (commit a6d44fd,
2026-12-23) had read the same 1.99% and 1.81% at the same macro.

The chain lengths come from run 5's placement stage, which stitched the chains
(``build/flow/scan_chains.rpt``). No later stage changes them, so they hold at every corner.
