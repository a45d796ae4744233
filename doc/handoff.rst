Hand-off views
==============

Ruteng-RA goes to chip integration as one hard block. Its views are the GDS, the routed netlist with
its scan chains, the extracted parasitics, the constraints of the ``func`` and ``shift`` modes, a LEF
abstract that carries the pin plan of :doc:`floorplan` (section Pins), and a Liberty timing model at
each of the three corners SS, TT and FF. All of them are generated, so none is kept in the
repository. How the chip uses them is in :doc:`integration`.

Building the views
------------------

Run ``make views``. It first brings ``build/flow/final.gds`` up to date, which runs every flow stage
whose inputs changed, and then writes the views into ``build/views/``. The target runs
``flow/views.tcl`` in thirteen OpenROAD sessions: one for each mode's constraints, one for the LEF,
one for each corner's Liberty, one for each corner that reads the abstract and that corner's timing
view back, and one for each mode and each of SS and FF that reads the netlist and parasitics back. The
sessions of one kind run at the same time, each with ``VIEWS_THREADS`` threads. Their logs are in ``build/views/work/``.
``build/views/views.txt`` lists each view with its size, its source and its SHA-256 sum, and gives
what the read-back measured. ``make test-views`` then shows the read-back failing on damaged copies
(see Reading the views back).

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - File
     - Contents
     - Corner
   * - ``ruteng_ra.gds``
     - Layout, a copy of the flow's ``final.gds``
     -
   * - ``ruteng_ra.v``
     - Routed, scan-inserted netlist, a copy of ``final.v``
     -
   * - ``ruteng_ra.lef``
     - Abstract with the pins and the obstructions
     -
   * - ``ruteng_ra_ss.lib``
     - Timing model
     - SS, 0.63 V, 100 C
   * - ``ruteng_ra_tt.lib``
     - Timing model
     - TT, 0.70 V, 25 C
   * - ``ruteng_ra_ff.lib``
     - Timing model
     - FF, 0.77 V, 0 C
   * - ``ruteng_ra_ss.spef``, ``ruteng_ra_ff.spef``
     - Extracted parasitics, copies of ``final_ss.spef`` and ``final_ff.spef``
     - SS, FF
   * - ``ruteng_ra_func.sdc``, ``ruteng_ra_shift.sdc``
     - Constraints of each mode with propagated clocks, port budgets, drivers and loads
     -

To build the views of another database, set the variables below on the command line. Each one
defaults to the flow's own output.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Variable
     - Meaning
     - Default
   * - ``VIEWS_FLOW``
     - Folder of the flow's outputs
     - ``build/flow``
   * - ``VIEWS_ODB``
     - Database
     - ``$(VIEWS_FLOW)/final.odb``
   * - ``VIEWS_GDS``, ``VIEWS_NETLIST``
     - Layout and netlist to copy
     - ``final.gds``, ``final.v``
   * - ``VIEWS_SPEF``
     - Parasitics, with ``%`` in place of the corner
     - ``$(VIEWS_FLOW)/final_%.spef``
   * - ``VIEWS_OUT``
     - Output folder
     - ``build/views``
   * - ``VIEWS_THREADS``
     - Threads of each session
     - 4

Constraints
-----------

Each mode's SDC is written by ``write_sdc`` after the committed ``constraints/func.sdc`` or
``constraints/shift.sdc`` has been read on the final database, with the tree marked as built and the SS
parasitics loaded. The port budgets then count from the mean clock arrival of the routed tree, and
the reset bound to the outputs takes the routed arrival as sign-off does. The written file names no
Liberty library, so it reads at every corner, and it holds every budget as a number with its reference
pin, so it needs none of the scripts that the committed constraints source. It keeps the drivers,
loads, derates, case analysis and every exception of the committed constraints.

LEF abstract
------------

``write_abstract_lef -bloat_occupied_layers`` covers every layer that the block uses with one
obstruction over the whole outline, so the chip reaches the signal pins from the block's edges and
routes nothing across it. The signal pins are on M4 and M6 at the west and east edges and on M5 and
M7 at the north and south edges. The VDD and VSS pins are the M9 straps. The script then opens the
PLL keep-out at the centre of the south edge on M1 to M7, where the block has its own routing
obstructions down to the die edge. M8 and M9 stay covered there, because the block's straps cross the
keep-out. The abstract has one pin for each terminal of the block, and the script stops if the counts
differ.

Timing models
-------------

Each Liberty file is written by ``write_timing_model`` in an OpenROAD session that has loaded only
that corner's standard-cell libraries (RVT, LVT and SLVT) with the kit's SRAM models, the database, and
that corner's parasitics. With two corners loaded in one session, the tool gives every view the slow
corner's clock-to-output, so that the fast view hides hold misses at the chip level. On the placed
database such a session gave 306 ps from ``clk_core`` to ``lnk_tx_valid`` at FF, against 168 ps from a
session of its own. The session stops if a net with loads has no parasitics.

The constraints are the written ``func`` SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` counts the clock port's driving cell into every arc. On the routed database of
the release run at SS the driver added 59 ps to the clock-to-output of ``lnk_tx_valid`` and to the
insertion delay of ``clk_core``, and 35 ps to the hold of ``lnk_rx_valid``. The handed-over SDC keeps
the drivers.

A model contains:

- setup and hold constraints of each input against the clock of its registers
- clock-to-output delay of each registered output, as a table over the output load
- combinational arcs from each domain's reset to the handshake outputs that it gates
- the minimum and maximum insertion delay of each clock (``min_clock_tree_path`` and
  ``max_clock_tree_path``)
- input capacitances, and output capacitances that include the block's own wire on that net

After writing the model, the same session times the block itself as the model counts it: the
derates and uncertainties are set aside, and every port delay is set to 0 against the port's clock.
For each input it takes the worst setup and hold margin over the registers of its own clock, for
each output the latest arrival from a register or macro of its own clock, and for each clock the
earliest and latest arrival at the clock pins of its registers and macros, as the model counts them
(the clock gates' own clock pins, up to 257 ps earlier on ``clk_core``, are not among them). These figures
go to ``work/own_CORNER.txt``. The session reads the parasitics again before it does so, because
``write_timing_model`` times the block without the output loads and the nets that it reduces then
keep that load: on a placed database ``cfg_ack`` came out 27 ps early without the second read. The
three resets are passed over, because their model arcs come from their ``set_max_delay`` bound and not
from a register check.

Reading the views back
----------------------

Each view is read back by the tool that uses it at the chip level.

- The abstract is read into an empty OpenROAD database. Every signal pin must stand on its planned
  edge (``lnk_*`` west, ``emu_*`` east, ``cfg_*``, ``stop_*``, ``scan_*`` and ``test_mode`` north,
  clocks and resets south) on one of that edge's two layers, with no pin on the south edge under the
  keep-out and its halo. VDD and VSS must be on M9 alone. Each of M1 to M7 must be open over the
  keep-out and its halo, and no more than 0.5 um beyond it, and M8 and M9 must cover it.
- Each Liberty file is read alone, in a session of its own, and the block is instantiated alone with
  every port brought out and 4 fF on each output. With all three loaded as corners of one analysis,
  ``report_clock_latency -scenes`` gave every corner the clock tree paths of the first file read. ``report_dcalc`` reads every setup, hold
  and clock-to-output arc that the block's own timing has, and ``report_clock_latency
  -include_internal_latency`` reads each clock's insertion. Each figure must equal the block's own at
  that corner within 2 ps or 1%, whichever is larger. The tolerance allows for the clock-to-output
  tables, which the model evaluates at the chip's load and not at the block's own net, so they can
  differ by the delay of the port buffer's own wire.
- The netlist is linked against the kit's libraries of one corner, SS or FF, in a session of its own
  for each corner and mode, that corner's SPEF is read onto it, and the mode's SDC is read.
  ``check_setup`` must be clean, and the worst slack is reported with the constraints' derates. With
  SS and FF loaded as corners of one session, as the script did up to run 5's final views, the slack
  differed from sign-off's by up to 98 ps (see Results). In the ``shift`` mode the unconstrained endpoints
  are counted and not held against the views: with ``scan_en`` at 1, OpenSTA passes no clock edge
  through a clock gate, so the registers behind the gates and the chain inputs that they drive stay
  untimed in this session, while sign-off times them.

The session stops and names each fault that it finds. ``make test-views`` copies the abstract, the
Liberty files and the block's own figures, checks that the read-back passes on the plain copy, and
then damages one copy for each case below. It passes only if the read-back fails on every damaged
copy with that copy's fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Damage
   * - ``setup_moved``
     - The setup of ``lnk_rx_valid`` at SS moved 20 ps later
   * - ``insertion_short``
     - 30 ps taken off the latest insertion of ``clk_core`` at FF
   * - ``pin_layer``
     - ``lnk_rx_valid`` put on M5 at the west edge
   * - ``keepout_covered``
     - An M5 obstruction over the whole outline
   * - ``supply_layer``
     - The VDD pins moved from M9 to M8

Results
-------

The views of run 5 of 2026-12-24 were written from its final database (commit daa1aca with the ECO
script of commit 9a77f4d, record ``runs/2026-12-24-run5.rst``), which is not signed off. The flow's
final files were copied into a build folder of their own, so that make ran no flow stage, and the
commands were:

.. code-block:: sh

   make views VIEWS_FLOW=COPY_FOLDER VIEWS_THREADS=1
   make test-views VIEWS_THREADS=1

``make views`` wrote every view and read it back in 19 to 25 minutes. The abstract has 1,023 pins for
the block's 1,023 terminals, on the planned edges and layers, with M1 to M7 open over the keep-out.
The Liberty figures agree with the block's own timing within 0.81 ps at SS, TT and FF (1,489 figures
at each corner, against a tolerance of 2 ps or 1%). The netlist links with its SPEF and the
constraints of both modes clean, and reads the slack below.

.. list-table:: Netlist read-back of run 5's final views, worst slack in ps
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Sign-off on the same database
   * - ``func`` SS
     - -15.0
     - +19.3
     - -15 and +19
   * - ``func`` FF
     - +216.1
     - -5.8
     - +210 and -6
   * - ``shift`` SS
     - +5,657.1
     - +19.3
     - +5,655 and +19
   * - ``shift`` FF
     - +5,890.3
     - +5.6
     - +5,774 and -6

The ``shift`` read-back leaves 12,152 endpoints behind the open clock gates untimed, which is why its
FF figures are better than sign-off's. The slack is reported and not judged, since the database misses
setup at SS and hold at FF.

The first ``make views`` on this database (commit 1ac8ee5) read the netlist with SS and FF loaded as
corners of one session, and gave +83.3 ps setup and -45.8 ps hold at SS and +337.6 ps and -38.7 ps at
FF in ``func``. A session with SS alone read -15.0 ps and +19.3 ps, as sign-off does, so the read-back
now loads one corner a session (commit 27ff01d), and the figures above come from a second ``make
views`` with that change. The abstract, the Liberty files and the SDC files of the two runs are
the same byte for byte.

``make test-views`` passed the plain copy at every corner and caught each damaged view with its own
fault, in 2.4 to 3 minutes (the last run with commit f57796e, which passes ``VIEWS_THREADS`` to its
sessions):

.. list-table:: ``make test-views`` on run 5's final views
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Result
   * - ``setup_moved``
     - caught: 1 of 1,489 figures at SS beyond the tolerance (``lnk_rx_valid`` setup 21.475 ps against
       16.919 ps)
   * - ``insertion_short``
     - caught: 1 of 1,489 figures at FF beyond the tolerance (``clk_core`` latest insertion 310.070 ps
       against 340.070 ps)
   * - ``pin_layer``
     - caught: pin ``lnk_rx_valid`` on M5 at the west edge
   * - ``keepout_covered``
     - caught: M5 covers the keep-out
   * - ``supply_layer``
     - caught: supply pin VDD on M8, not M9 alone

Note that ``setup_moved`` moves the first value of the rising setup table, 1.47 ps, by 20 ps, while
the read-back compares the worse of rise and fall. The damage therefore showed as 4.6 ps, and a
change to the better transition that stays below the worse one by more than the tolerance would not
be caught.

Before that, the scripts were tried on the
clock-tree database of run 5 (commit daa1aca) with parasitics estimated from placement, written into a
folder of its own, which is no hand-off:

.. code-block:: sh

   make views VIEWS_FLOW=CTS_FOLDER VIEWS_OUT=OUT VIEWS_THREADS=4
   make test-views VIEWS_OUT=OUT

``make views`` took 7.5 minutes. The read-back compared 1,489 figures at each corner (498 setup, 498
hold, 487 clock-to-output and 6 insertion figures), and the largest difference from the block's own
timing was 0.73 ps at SS, 0.72 ps at TT and 0.74 ps at FF. ``make test-views`` passed the plain copy
and caught each of the five damaged views with its own fault. The ``shift`` read-back of the netlist
counted 12,152 endpoints that OpenSTA leaves untimed behind the open clock gates.

The views of the release run of 2026-12-23 (commit 5257c88, record ``runs/2026-12-23-release.rst``),
written before the read-back compared every figure, gave these arcs from the flow's extraction:

.. list-table:: Arcs of the read-back, in ps
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``clk_core`` to ``lnk_tx_valid``
     - 821.8
     - 614.6
     - 493.9
   * - ``clk_emu`` to ``emu_out_valid``
     - 522.8
     - 357.6
     - 265.1
   * - ``clk_cfg`` to ``cfg_ack``
     - 500.7
     - 364.3
     - 282.5
   * - Setup of ``lnk_rx_valid`` to ``clk_core``
     - 58.5
     - -17.5
     - -2.0
   * - Setup of ``emu_in_valid`` to ``clk_emu``
     - 598.1
     - 405.1
     - 321.0
   * - Setup of ``cfg_req`` to ``clk_cfg``
     - 220.9
     - 139.4
     - 100.4
   * - Hold of ``lnk_rx_valid`` to ``clk_core``
     - 367.6
     - 285.4
     - 237.0

A negative setup means that the input may arrive after the clock edge at the port, because the clock
reaches the capturing registers later than the port.

Estimates
---------

The kit's SRAM models exist at the typical corner only, and every corner's session reads them, so any
figure whose path passes through a macro is an estimate at SS and FF. Each Liberty session lists the
ports whose paths start or end at a macro. On run 5's tree database it found none: the link, emulator
and configuration ports start and end at flip-flops, so their setup, hold and clock-to-output arcs do
not rest on the SRAM models. The insertion delay of ``clk_core`` counts the macros' clock pins, whose
input capacitance comes from the typical view, and to that extent it is an estimate. The SRAM models
have no internal clock tree path. The constraints put a 10% derate on the macros for the missing
corners, and the models lose it with every other derate.

Known limits
------------

- The models describe the functional mode only. ``scan_en`` and ``test_mode`` are held at 0, so they
  have no arcs, and scan shift has no timing model. The ``shift`` SDC and the netlist serve for it.
- The arcs carry no on-chip variation derate and no clock uncertainty, because ``write_timing_model``
  sets both aside. At the chip level you must derate the block's arcs yourself.
- A clock-to-output arc holds the latest arrival at its corner, never the earliest. A hold check at the
  chip level from a block output is optimistic by the spread between the two, so time those paths flat
  when the hold margin is small.
- Setup and hold constraints are single values, taken at an ideal input transition.
- The resets have a setup arc from their one-period ``set_max_delay``, and no hold, recovery or
  removal arc.
- The read-back compares each port against its own clock only. Arcs to another clock, which come from
  ports that the constraints bound as crossings, are written but not compared.
- The flow extracts no TT parasitics, so the TT view uses ``final_ss.spef``. The kit has one set of
  extraction rules, so the SS and FF parasitics are the same.
- The outline in the abstract is a rectangle, because the kit's technology LEF defines no OVERLAP
  layer. The chip's placer therefore sees the PLL overlap the block, and that overlap must be allowed
  when the PLL is placed.
- The clock pins are marked as clocks in the Liberty files but as signals in the abstract.
