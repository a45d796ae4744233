Floorplan, pins and power grid
==============================

Ruteng-RA is one flat rectangle, 1.3 times as wide as it is tall, with its long side from west to east.
The sixteen data macros stand in four quadrants, one for each 128-bit part of a line, around a centre
channel that carries the line buses from east to west. The link enters on the west edge, the emulator
on the east edge, and the clocks on the south edge beside the PLL keep-out. The scripts
``flow/floorplan.tcl`` and ``flow/pdn.tcl`` build all of it from the settings in ``flow/settings/``,
and find every macro and port by query.

Outline
-------

The core is sized so that standard cells and macros fill 52% of it. The cell area is measured on the
synthesized netlist, with every flip-flop outside the reset synchronizers counted at the area of its
scan twin, because the flow swaps them after global placement. With the core height :math:`H` and width
:math:`W = 1.3\,H`,

.. math::

   H = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.52 \times 1.3}}

and both sides are rounded up to the site grid (0.054 um across, 0.27 um rows). The zones need a core
at least :math:`2\,(29 + 88.88) + 60 = 295.76` um wide, so a smaller netlist keeps that width and falls
below 52%. The core margin is 1.08 um on every side. At RTL freeze, ``core_size`` in
``flow/settings/floorplan.tcl`` takes the two numbers, and the outline no longer follows the netlist.

.. list-table:: Outline as measured on the synthesized netlist
   :header-rows: 1

   * - Quantity
     - Value
   * - Macro area (23 macros)
     - 27,318 um²
   * - Cell area, flip-flops at scan area
     - 11,551 um²
   * - Core
     - 311.742 x 240.030 um
   * - Utilization at the floorplan
     - 51.9%

Zones
-----

A quadrant holds two facing pairs of 256x128 macros with an 11 um pin channel inside each pair, so it
is :math:`4 \times 16.72 + 2 \times 11 = 88.88` um wide and exactly one macro (84 um) tall. The PLL gap
between the west and east quadrants is the keep-out (40 um), its halo on both sides (2 x 5 um) and a
5 um clock corridor on each side, 60 um in all. The quadrants hang from the gap, so extra width goes to
the west and east zones, and extra height goes to the centre channel.

.. list-table:: Zones in core coordinates (um) for the outline above
   :header-rows: 1

   * - Zone
     - x
     - y
     - Contents
   * - West zone
     - 0 to 36.99
     - 0 to 240.03
     - link registers, directory pipeline; tag column against the quadrants
   * - Quadrants NW and SW
     - 36.99 to 125.87
     - 156.03 to 240.03, 0 to 84
     - parts 0 and 1, ways 0 to 3 from west to east
   * - PLL gap
     - 125.87 to 185.87
     - 0 to 240.03
     - keep-out 135.87 to 175.87 by 0 to 30, halo 5 um; line-buffer banks
   * - Quadrants NE and SE
     - 185.87 to 274.75
     - 156.03 to 240.03, 0 to 84
     - parts 2 and 3
   * - East zone
     - 274.75 to 311.74
     - 0 to 240.03
     - emulator bridge and model port
   * - Centre channel
     - 0 to 311.74
     - 84 to 156.03
     - pending table and payload macro at the west end, line buses

Macros
------

Every macro of the kit has its pins on the west edge of its LEF outline, on M4, with the read data
(``rd_out`` or ``rdata_out``) at the south end. The floorplan script reads this from the LEF and picks
the orientation that puts the pins and the read pins on the wanted sides, so the rule below holds even
for another macro of the same family.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Pins face
     - Read pins face
     - Orientation
   * - 256x128, north quadrants
     - against the north edge
     - the pin channel of their pair
     - the centre channel (south)
     - MY, R0, MY, R0 from west to east
   * - 256x128, south quadrants
     - against the south edge
     - the pin channel of their pair
     - the centre channel (north)
     - R180, MX, R180, MX
   * - 256x34 tags, ways 0 and 1
     - west of quadrant NW, way 0 on top
     - west
     - south
     - R0
   * - 256x34 tags, ways 2 and 3
     - west of quadrant SW, way 3 at the bottom
     - west
     - north
     - MX
   * - 64x256 line buffer, bank 0
     - PLL gap, 2 um above the keep-out halo
     - west
     - north
     - MX
   * - 64x256 line buffer, bank 1
     - PLL gap, against quadrant NW's lower edge
     - west
     - south
     - R0
   * - 64x64 payload
     - centre channel, 20 um east of the west zone, centred in height
     - west
     - south
     - R0

Positions are snapped to the site grid across and to the row grid in height, and ``place_macro`` then
moves each macro by less than one M4 pitch (0.048 um) so that its pins sit on the M4 tracks. The script
stops if a macro lies outside the core, off the manufacturing grid, on another macro or in the keep-out.
Rows are cut 1 um around every macro.

Keep-out
--------

The PLL keep-out and its halo form one box, 50 um wide, from the die edge to 35 um above the core's
lower edge. It carries a placement blockage, routing blockages on M1 to M7, and no rows. Only the M8
and M9 straps cross it. Each layer's routing blockage is widened to that layer's track grid, so it is
up to 35 nm wider and 32 nm taller than the box (on M6, 131.916 to 181.980 um by 0 to 36.112 um). Its
edge would otherwise fall between two M6 tracks, and the router left one spacing marker beside it in
both full runs of 2026-12-23.

Pins
----

Every port is assigned to an edge region, and buses keep their bit order in groups of at most 128
pins. Pins on the west and east edges use M4 and M6, those on the north and south edges M5 and M7.
No pin stands on the south edge under the keep-out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Region
   * - ``lnk_rx_*``
     - west
     - north half
   * - ``lnk_tx_*``
     - west
     - south half
   * - ``emu_in_*``
     - east
     - north half
   * - ``emu_out_*``
     - east
     - south half
   * - ``scan_*``, ``test_mode``
     - north
     - west half of the PLL gap
   * - ``cfg_*``
     - north
     - east half of the PLL gap
   * - ``stop_*``
     - north
     - above the east zone
   * - ``clk_core``, ``rst_core_n``
     - south
     - clock corridor west of the keep-out
   * - ``clk_cfg``, ``rst_cfg_n``
     - south
     - clock corridor east of the keep-out
   * - ``clk_emu``, ``rst_emu_n``
     - south
     - under the east zone

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
     - Joined to
   * - M1, M2
     - VDD and VSS rails along the rows
     - 0.018
     - 0.54
     - each other
   * - M5
     - vertical pairs over cells and macros
     - 0.12, 0.072 apart
     - 5.4
     - M2 rails, the macros' M4 supply pins
   * - M8
     - horizontal pairs
     - 1.6, 2.0 apart
     - 10
     - M5 by via stacks
   * - M9
     - vertical pairs, the block's VDD and VSS pins
     - 1.6, 2.0 apart
     - 20
     - M8

The M5 offset puts one VDD and VSS pair in the middle of the clock corridor west of the keep-out, so
that the rows there reach the grid. The east corridor starts 55 um further east, which is 1 um past a
whole number of pitches, so a pair falls inside it too. The M5 straps stop at the keep-out's routing
blockage. The via stacks from M5 to M8 use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um to
keep the cuts as far apart as the via spacing rules need. Each M5 to M8 stack has at most 7 cut rows,
because a taller M6 landing pad breaks the M6 width rule. The M8 straps run at half the M9 pitch to
make up for the shorter stacks with twice as many of them. After ``pdngen``, the flow stops if a supply
pin is on no net or a supply net is not in one piece (``check_supplies``).

Checking the floorplan
----------------------

``scripts/check_floorplan.py`` reads the placed database, the floorplan database and the settings, and
holds the design to the plan: outline ratio and utilization at the floorplan (within 1.5 points of
52%), keep-out and halo free of cells, rows and wires below M8 with the blockages in place, rows and an
M5 pair in each clock corridor, every port on its edge and at most on M7, every macro in its zone with
its orientation and facing pins, signal wires at most on M7, and full scan (no plain flip-flop outside
the reset synchronizers, SE on ``scan_en``, every scan flip-flop in one chain of one clock that ends at
a ``scan_out`` port and not on a synchronizer's first stage). It prints one line per check and exits
with 1 if any fails or if it cannot run.

.. code-block:: sh

   make place check-floorplan
   make test-check-floorplan    # the check against damaged copies and a wrong setting
