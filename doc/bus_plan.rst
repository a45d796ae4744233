Bus plan
========

Ruteng-RA moves 256-bit line beats between the link port on the west edge, the sixteen data macros
and the line buffer, and 128-bit words between the emulator port on the east edge and the model port.
Each of these buses has registers (stations) whose cycle is fixed by the pipeline in
:doc:`specification`, so their places, their layers and the distance between their repeaters are
planned together. The numbers below are kept once, in ``flow/settings/bus_plan.tcl``, and
``scripts/check_bus_plan.tcl`` holds a database to them. Coordinates are in um from the south-west
corner of the core (311.742 x 240.030 um, see :doc:`floorplan`).

Buses and stations
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Bus
     - Path
     - Stations
     - Region (x, y)
   * - Link receive
     - ``lnk_rx_valid``, ``class``, ``hdr``, ``data``, ``last`` from the west edge (north half)
     - Receive register: ``link_rx.rx_*``, ``link_rx.lookup_select``
     - 0 to 56.97, 120 to 240.03
   * - Link transmit
     - Transmit output register to ``lnk_tx_*`` on the west edge (south half)
     - ``link_tx.lnk_tx_*``, ``link_tx.out_valid``
     - 0 to 56.97, 0 to 120
   * - Line read
     - Data macros, local way mux in the pin channels, read-bus station, then the transmit output
       register, the response buffer and the model port's line register
     - Read-bus station ``data_array.station_data``: bits 127:0, bits 255:128
     - 0 to 56.97, 120 to 156.03; 0 to 56.97, 84 to 120
   * - Line write
     - Receive register to the write-data drivers in the pin channels, the fill holding registers and
       the line-buffer banks
     - ``link_rx.rx_data``
     - as link receive
   * - Emulator in
     - ``emu_in_data``, ``emu_in_last`` from the east edge (north half) into the bridge FIFO, then
       across to the model port
     - FIFO words ``emu_bridge.in_word_q``
     - 274.75 to 311.742, 120 to 240.03
   * - Emulator out
     - Model port output register into the bridge FIFO, output register, ``emu_out_*`` on the east
       edge (south half)
     - ``emu_bridge.out_word_q``, ``emu_bridge.out_data_q``
     - 274.75 to 311.742, 0 to 120

The positions follow the data flow. A link input arrives 450 ps after the clock, so the receive register
stands at the west edge beside its pins, and the transmit output register beside its own pins for the
same reason. Every snoop response with data passes the read-bus station at E4 and loads the transmit
output register at E5, so the station stands at the west end of the centre channel and the long wire is
spent in the stage before it, which carries beat 1 from the north-east pin channel to the station (about
263 um). Bits 127:0 come from the north quadrants and bits 255:128 from the south quadrants, so each
half of the station takes the side of the channel that its data arrives on. The emulator FIFOs stand in
the east zone beside their pins. Each west region reaches east to the payload macro (x 56.97) so that it
takes in the west end of the centre channel as well as the west zone. The tag column and the west
quadrants inside the rectangles hold no cells.

The response buffer (``link_tx.slot``), the fill holding registers and the model port's line register
are loaded from the stations but have no region of their own. Their paths count in the stage slack
below.

Station placement
-----------------

The flow places every station inside its region with a fence during global placement
(``flow/global_place.tcl``). It finds the stations with the plan's own instance patterns and bit
ranges, the same ones that the check reads, and puts the stations of each region into one fence. A
fence keeps every other cell out, and the plan's regions overlap (the read-bus station's regions lie
inside the link regions), so a fence covers only what its stations need. It is a rectangle against one
edge of its region, with the depth given in ``station_fence_shapes`` (``flow/settings/global_place.tcl``)
and the length that holds the stations at a density of 0.6. The area is counted for the scan
flip-flops that replace the stations in the next stage. A link or emulator fence is centred on the
middle of its bus's ports, and the two halves of the read-bus station stand on either side of y 120
at the west end of the centre channel. Every fence stays 2 um inside its region.

.. list-table:: Fences on the frozen outline (core coordinates in um)
   :header-rows: 1

   * - Region
     - Stations
     - Edge
     - x
     - y
   * - ``link_west_north``
     - 335 (``link_rx.rx_*``, ``link_rx.lookup_select``)
     - west
     - 2.00 to 10.00
     - 122.00 to 147.44
   * - ``link_west_south``
     - 311 (``link_tx.lnk_tx_*``, ``link_tx.out_valid``)
     - west
     - 2.00 to 10.00
     - 94.38 to 118.00
   * - ``station_north``
     - 128 (``data_array.station_data``, bits 127:0)
     - south
     - 35.28 to 54.72
     - 122.00 to 126.00
   * - ``station_south``
     - 128 (``data_array.station_data``, bits 255:128)
     - north
     - 35.28 to 54.72
     - 114.00 to 118.00
   * - ``emulator_east_north``
     - 1,032 (``emu_bridge.in_word_q``)
     - east
     - 291.74 to 309.74
     - 122.00 to 156.83
   * - ``emulator_east_south``
     - 1,160 (``emu_bridge.out_word_q``, ``emu_bridge.out_data_q``)
     - east
     - 291.74 to 309.74
     - 78.85 to 118.00

The fences stand only during global placement, which prints each fence and, afterwards, how many of
its stations lie inside it. The scan swap at the start of detailed placement replaces every flip-flop
by a new instance outside any group, and a fence left in the database would then keep its own stations
out, so the global placement stage removes the fences before it saves the database. Legalization then
moves each station only locally, and the 2 um margin keeps it inside its region. The script stops if a
fence meets a macro, its halo, a hard blockage or another fence, or if a station pattern matches
nothing.

Note that the placer counts every hard blockage of the die against the free area of each fence, which
leaves the small fences overfull and stops the placer (GPL-0305). The script therefore lifts the
density limit of the PLL keep-out's placement blockage while the fences stand, and restores it after
placement. The keep-out has no rows, so no cell enters it meanwhile. Set ``station_fences`` to 0 to
place the stations freely.

With the fences, on the power-grid database of run 5 of 2026-12-24 (commit 0140f17 with this
placement code, ``make global_place place`` at 4 threads), the check holds every station in its region
after detailed placement (``make bus-plan BUS_STAGE=placed``, ideal clocks, placement parasitics):

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 335 in place     | 95.5 ps           | M1-M6 skipped  | 78.0/100 um          | PASS
   link_tx     | 311 in place     | 373.8 ps          | M1-M6 skipped  | 115.4/100 um FAIL    | FAIL
   line_read   | 256 in place     | 21.4 ps           | M1-M7 skipped  | 131.6/100 um FAIL    | FAIL
   line_write  | 256 in place     | 380.4 ps          | M1-M7 skipped  | 192.1/100 um FAIL    | FAIL
   emu_in      | 1032 in place    | 261.8 ps          | M1-M6 skipped  | 201.4/100 um FAIL    | FAIL
   emu_out     | 1160 in place    | 191.9 ps          | M1-M6 skipped  | 140.9/100 um FAIL    | FAIL

The spacing fails there because that placement stage predates the repair to the 100 um spacing
(commit d4b03b2).

Layers
------

Signals route on M1 to M7. The macros block M1 to M4, so over a macro only M6 runs west to east and
M5 and M7 run north to south, and the PLL keep-out carries nothing below M8 (the floorplan check holds
the keep-out).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Bus
     - Layers
     - Use
   * - Link receive, link transmit
     - M1 to M6
     - Pins on M4 and M6, west-east runs to the registers on M2, M4 and M6, spread north and south in
       the west zone on M3 and M5. M7 stays free for the line buses and the clock.
   * - Line read, line write
     - M1 to M7
     - Macro pins on M4, way mux and write-data drivers in the pin channels on M1 to M4, north-south out
       of the pin channels on M5 and M7, west-east in the centre channel on M4 and M6
   * - Emulator in, emulator out
     - M1 to M6
     - As the link buses, on the east edge

The check takes the layers of every bus net from its detailed wires, or from its global-route guides
on a database that has only those.

The global and detailed routers take one layer range for all signal nets (M2 to M7). The bus stage
(``make bus``, ``flow/bus.tcl``) acts on the ECO's result: it traces each bus's nets as the check does
(``flow/bus_nets.tcl``, which both read), removes the wires of every bus net with a wire on a layer that
its plan leaves out, routes those nets globally on M2 to the top layer of the plan (M6) while every other
net keeps its wires and guides, and hands them to the ECO's routing sessions; one metal ECO round then
repairs what the lower layers cost. The detailed router takes one top layer for every net it routes, and
it cannot read the kept M7 wires under a top layer of M6 (DRT-0415), so it may still put a net on M7
where M3 and M5 are full. The final stage does not read the bus stage's result: on run 13 (record
bus-stage) it left one slew pin 1.2 ps over the limit, which the sign-off's electrical group fails, and
65, 34, 137 and 2 link receive, link transmit, emulator input and emulator output nets on M7.

Centre channel at the PLL gap
-----------------------------

Every line bus that crosses the die passes the PLL gap in the centre channel, north of the keep-out.
At the gap's west edge (x 125.87) the channel is 72.03 um high, which gives 1,500 tracks on M4 and
1,125 on M6. The bits that cross there, with the stations where the plan puts them:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Signals
     - Bits
   * - Beat 1 read data (parts 2 and 3 after the way mux) to the station
     - 256
   * - Fill data from the receive register to the east write-data drivers and the line buffer
     - 256
   * - Model write data for parts 0 and 1, from the model port to the west write-data drivers
     - 256
   * - Line-buffer read data of both banks to the station and the transmit side
     - 512
   * - Station to the model port's line register
     - 256
   * - Addresses, way selects and enables (estimate)
     - about 100
   * - Total
     - about 1,640

Global routing holds 25% of each layer back, so M4 and M6 offer about 1,970 tracks, and the buses
take about 83% of them. M2 (2,000 tracks) carries the short local hops. The check prints the number
of nets that cross this line on each west-east layer of a routed database.

Repeater spacing
----------------

The spacing is the longest distance from a driver to the next load on any bus net, measured from pin
to pin as a Manhattan distance, so it is a lower bound of the routed length. It is derived for a
``BUFx4_ASAP7_75t_R`` at SS (the port driver of the constraints) on each layer of the kit's wire RC
table, which the kit gives for all corners alike. A stage of length :math:`L` costs

.. math::

   d(L) = t_\mathrm{buf}\left(s_\mathrm{in},\ C_\mathrm{in} + cL\right) + rL\left(\frac{cL}{2} + C_\mathrm{in}\right)

where :math:`t_\mathrm{buf}` is the SS table delay, :math:`C_\mathrm{in}` = 0.511 fF, and the input
slew :math:`s_\mathrm{in}` is the far-end slew of the stage before, taken as the root sum of squares of
the table transition and 2.2 times the wire's Elmore delay. The best spacing minimizes
:math:`d(L)/L`.

.. list-table:: BUFx4 stages at SS
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Best spacing (um)
     - ps/um at best
     - ps/um at 100 um
     - Far-end slew at 100 um (ps)
   * - M2
     - 46.2
     - 0.185
     - 85
     - 1.47
     - 1.48
     - 126
   * - M3
     - 36.3
     - 0.154
     - 105
     - 1.20
     - 1.20
     - 94
   * - M4
     - 20.3
     - 0.189
     - 135
     - 1.11
     - 1.15
     - 91
   * - M5
     - 19.3
     - 0.172
     - 145
     - 1.03
     - 1.07
     - 82
   * - M6
     - 11.9
     - 0.176
     - 175
     - 0.90
     - 1.00
     - 78
   * - M7
     - 12.5
     - 0.147
     - 195
     - 0.80
     - 0.91
     - 68

Every bus is planned at a repeater every 100 um at most. That is within 5% of the best delay per um on
M2 to M5, where a bus may run for part of its length, costs 0.1 ps/um on M6 and M7, and keeps the
far-end slew below 130 ps on every layer. The longest stage, 263 um of beat 1, then costs about 300 ps
of wire and repeaters on M4, against the 786 ps that the macro read leaves. Nets on a macro pin have a
tighter limit, which holds the local logic in the pin channels:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Nets
     - Limit (um)
     - Reason
   * - Read pins of the data macros
     - 50
     - The way mux joins four ways whose pins face two pin channels 44.7 um apart, so a read pin may
       reach across to the other channel of its quadrant, and no further.
   * - Write-data pins of the data macros and the line buffer
     - 15
     - Each macro's write data comes from a driver in its own pin channel (11 um) beside the pin.

The flow puts a buffer beside every write-data pin whose driver stands more than 12 um away
(``flow/write_data.tcl``) at the start of the global-route stage. The hold repair at the end of that
stage and the ECO put buffers on these nets too, so the bus stage runs the step again on the ECO's
result, with every other cell held in place while the new buffers are legalized; on run 13 that left no
write-data net over 15 um.

Stage slack
-----------

A bus's worst stage slack is the worst setup slack at SS of the paths that end at its stations or
start from them, with ``constraints/func.sdc``. For the link receive bus that is the port stage into
the receive register, for the line read bus the stage from the macros and the stage to the transmit
output register, and so on. Paths that leave through a scan input or a scan output port are passed
over. The clocks are propagated when the database has a clock tree (``clock_tree_built`` is set to 1).
Parasitics come from the SPEF given in ``BUS_SPEF``, else from an extraction of the detailed wires with
the kit's rules, else from the global routes, else from the placement. A bus with a negative stage
slack fails.

Checking a database
-------------------

.. code-block:: sh

   make bus-plan                                  # build/flow/final.odb, routed
   make bus-plan BUS_ODB=build/flow/grt.odb       # layers from the global-route guides
   make bus-plan BUS_ODB=build/flow/place.odb BUS_STAGE=placed
   make bus-plan BUS_SPEF=build/flow/final_ss.spef
   make test-bus-plan                             # the check against damaged inputs

The check finds the stations by instance name and traces each bus's nets from its input ports and
source pins through logic to the first register D pin, macro pin or bus output port. It prints one
block per bus, then a table (bus, stations, worst stage slack, layers, spacing, result) and
``BUS PLAN PASS`` or ``BUS PLAN FAIL``, and exits with 1 on a failure. A bus fails on a station outside
its region, a net longer than its spacing, a wire on another layer, a negative stage slack, or a check
that cannot run: no port, station or net found, no timed path, or a database without routing. A
placed database has no routing, so the layer check fails there unless you give ``BUS_STAGE=placed``,
which skips only that column and says so. The outline must be the one that the regions are drawn for.
The report goes to ``build/busplan/<database>.rpt``.

``make test-bus-plan`` runs the check on the placed database against a plan fitted to it (whole-core
regions, the link receive stations west of the centre line, 200 um spacing), which passes, and then on
five damaged inputs, each of which must fail for its own reason: a copy of the database with
``link_rx.rx_data[0]_reg`` moved to x 250 um, the plan with the line write spacing cut to 100 um, the
placed database checked as routed, a station pattern that matches nothing, and a bus whose sources
match no pin.

Results
-------

The figures below were taken on 2026-12-22 (commit ea1821e), before the flow fenced the stations.
Placement was then free for every station, and it drew the 256-bit registers toward the PLL gap, where
their loads meet:

.. list-table:: Stations on ``build/flow/place.odb`` (cell centres)
   :header-rows: 1

   * - Registers
     - x (median, range)
     - y (range)
   * - ``link_rx.rx_data``
     - 130.0 (105.7 to 141.2)
     - 81.1 to 170.8
   * - ``link_rx.rx_hdr``
     - 2.5 (0.8 to 44.9)
     - 130.3 to 145.9
   * - ``link_tx.lnk_tx_data``
     - 153.8 (121.4 to 182.6)
     - 94.4 to 148.4
   * - ``link_tx.lnk_tx_hdr``
     - 2.7 (0.8 to 46.9)
     - 89.5 to 100.6
   * - ``data_array.station_data``
     - 156.1 (130.5 to 182.9)
     - 73.3 to 153.8
   * - ``emu_bridge.in_word_q``
     - 231.1 (198.4 to 271.5)
     - 112.5 to 135.1
   * - ``emu_bridge.out_word_q``
     - 273.9 (215.8 to 305.6)
     - 102.2 to 126.5
   * - ``emu_bridge.out_data_q``
     - 307.1 (247.7 to 311.0)
     - 103.3 to 120.6

The flow also inserts repeaters only for slew and capacitance, so bus nets of up to 160 um have
none. The tables below are the check's own output.

On ``build/flow/place.odb`` with ``BUS_STAGE=placed`` (ideal clocks, placement parasitics):

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 256 of 335 out   | 98.1 ps           | M1-M6 skipped  | 160.6/100 um FAIL    | FAIL
   link_tx     | 256 of 311 out   | 270.7 ps          | M1-M6 skipped  | 152.7/100 um FAIL    | FAIL
   line_read   | 256 of 256 out   | 78.1 ps           | M1-M7 skipped  | 112.5/100 um FAIL    | FAIL
   line_write  | 256 of 256 out   | 470.1 ps          | M1-M7 skipped  | 158.0/100 um FAIL    | FAIL
   emu_in      | 1032 of 1032 out | 324.3 ps          | M1-M6 skipped  | 127.1/100 um FAIL    | FAIL
   emu_out     | 718 of 1160 out  | 128.8 ps          | M1-M6 skipped  | 72.1/100 um          | FAIL
   Layer column skipped: BUS_STAGE=placed
   BUS PLAN FAIL

On ``build/flow/cts.odb`` with ``BUS_STAGE=placed`` (propagated clocks, placement parasitics):

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 256 of 335 out   | 75.3 ps           | M1-M6 skipped  | 160.6/100 um FAIL    | FAIL
   link_tx     | 256 of 311 out   | 112.5 ps          | M1-M6 skipped  | 152.6/100 um FAIL    | FAIL
   line_read   | 256 of 256 out   | -12.9 ps          | M1-M7 skipped  | 112.5/100 um FAIL    | FAIL
   line_write  | 256 of 256 out   | 351.5 ps          | M1-M7 skipped  | 158.0/100 um FAIL    | FAIL
   emu_in      | 1032 of 1032 out | 321.3 ps          | M1-M6 skipped  | 127.1/100 um FAIL    | FAIL
   emu_out     | 718 of 1160 out  | 106.6 ps          | M1-M6 skipped  | 72.1/100 um          | FAIL
   Layer column skipped: BUS_STAGE=placed
   BUS PLAN FAIL

On ``build/flow/grt.odb`` (propagated clocks, global-route parasitics, layers from the guides):

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 256 of 335 out   | 94.5 ps           | M1-M6 FAIL     | 160.6/100 um FAIL    | FAIL
   link_tx     | 256 of 311 out   | 146.5 ps          | M1-M6 FAIL     | 152.6/100 um FAIL    | FAIL
   line_read   | 256 of 256 out   | -44.1 ps          | M1-M7          | 112.5/100 um FAIL    | FAIL
   line_write  | 256 of 256 out   | 325.9 ps          | M1-M7          | 158.0/100 um FAIL    | FAIL
   emu_in      | 1032 of 1032 out | 299.6 ps          | M1-M6 FAIL     | 127.1/100 um FAIL    | FAIL
   emu_out     | 718 of 1160 out  | 78.9 ps           | M1-M6          | 72.1/100 um          | FAIL
   BUS PLAN FAIL

The link and emulator buses take M7 on 38, 48 and 5 nets, because their registers stand far from
their pins. On the global routes the line read stage fails on the way select
(``data_array.first_way``, 103 loads behind one buffer), which is launched 166 ps later than the station
captures. At the PLL gap the global routes cross the centre channel as follows, with the stations
where the placement put them:

.. code-block:: text

   Centre channel at x 125.87 um, y 84.00 to 156.03 um: 1675 nets cross on the west-east layers (global-route guides)
      M2   572 nets,  2000 tracks
      M4   668 nets,  1500 tracks
      M6   525 nets,  1125 tracks

On the final database of run 5 of 2026-12-24 (commit daa1aca, before the fences and the 100 um
repeater repair; extracted wires, ``make bus-plan``), the worst stage slack of every bus is positive
and the stations and repeater spacing still miss the plan:

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 258 of 335 out   | 13.5 ps           | M1-M6 FAIL     | 145.9/100 um FAIL    | FAIL
   link_tx     | 256 of 311 out   | 127.2 ps          | M1-M6 FAIL     | 148.7/100 um FAIL    | FAIL
   line_read   | 256 of 256 out   | 67.4 ps           | M1-M7          | 109.7/100 um FAIL    | FAIL
   line_write  | 256 of 256 out   | 274.4 ps          | M1-M7          | 151.4/100 um FAIL    | FAIL
   emu_in      | 1018 of 1032 out | 270.9 ps          | M1-M6 FAIL     | 142.5/100 um FAIL    | FAIL
   emu_out     | 822 of 1160 out  | 181.4 ps          | M1-M6 FAIL     | 142.5/100 um FAIL    | FAIL
   BUS PLAN FAIL

On the final database of run 10 of 2026-12-25 (commit 93a35f8, with the station fences and the 100 um
repeater repair on the global routes; extracted wires, ``make bus-plan``, record eco-clock), every
station of the six buses stands in its region. The spacing misses on 14 nets that the repair left at
100 um or less on the global routes and that came out 100.5 to 110.7 um once routed (two nets belong to
both link transmit and line read), one write-data net is over its 15 um, and the link and emulator buses
still take M7 (173, 129, 104 and 6 nets):

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 335 in place     | -2.4 ps           | M1-M6 FAIL     | 42.2/100 um          | FAIL
   link_tx     | 311 in place     | 384.0 ps          | M1-M6 FAIL     | 105.3/100 um FAIL    | FAIL
   line_read   | 256 in place     | 11.6 ps           | M1-M7          | 105.3/100 um FAIL    | FAIL
   line_write  | 256 in place     | 147.5 ps          | M1-M7          | 110.7/100 um FAIL    | FAIL
   emu_in      | 1032 in place    | 177.1 ps          | M1-M6 FAIL     | 99.7/100 um          | FAIL
   emu_out     | 1160 in place    | 175.9 ps          | M1-M6 FAIL     | 99.4/100 um          | FAIL
   BUS PLAN FAIL

On the final database of run 12 of 2026-12-26 (the repaired RTL, with the ECO of commit 24e1b7a;
extracted wires, ``make bus-plan``, record repairs), the repeater repair on the global routes leaves at
most 90 um between cells, and every station stands in its region with a positive stage slack:

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 335 in place     | 22.1 ps           | M1-M6 FAIL     | 66.4/100 um          | FAIL
   link_tx     | 311 in place     | 381.9 ps          | M1-M6 FAIL     | 91.1/100 um          | FAIL
   line_read   | 256 in place     | 29.2 ps           | M1-M7          | 103.9/100 um FAIL    | FAIL
   line_write  | 256 in place     | 146.9 ps          | M1-M7          | 107.6/100 um FAIL    | FAIL
   emu_in      | 1032 in place    | 251.1 ps          | M1-M6 FAIL     | 91.0/100 um          | FAIL
   emu_out     | 1160 in place    | 140.0 ps          | M1-M6 FAIL     | 88.1/100 um          | FAIL
   BUS PLAN FAIL

Five nets still measure over 100 um (one line-read net, four line-write nets). Each is driven by a
repeater of the repair that legalization moved out of a macro into a pin channel, up to 18.3 um beyond
the 90 um setting. Seven write-data nets measure over 15 um, because hold buffers of the clock-tree stage
that drive them moved after the write-data step. The link and emulator buses still take M7 (179, 118,
160 and 11 nets), because the router has one layer range for every signal net and uses M7 wherever M3
and M5 are full. The plan is therefore not met, and the miss stands in the project's open items.
