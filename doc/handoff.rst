Hand-off views
==============

Ruteng-RA goes to chip integration as one hard block. Its views are the GDS, the routed netlist with
its scan chains, the extracted parasitics, the constraints, a LEF abstract that carries the pin plan
of :doc:`floorplan` (section Pins), and a Liberty timing model at each of the three corners SS, TT and
FF. All of them are generated, so none is kept in the repository.

Building the views
------------------

Run ``make views``. It first brings ``build/flow/final.gds`` up to date, which runs every flow stage
whose inputs changed, and then writes the views into ``build/views/``. On the routed database the
views themselves take about five minutes. The target runs ``flow/views.tcl`` in five OpenROAD
sessions, one for the LEF, one for each corner's Liberty and one that reads the views back. Their logs
are in ``build/views/work/``. ``build/views/views.txt`` lists each view with its size, its source and
its SHA-256 sum, and gives the arcs that the read-back measured.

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
   * - ``ruteng_ra.sdc``
     - Functional constraints as the final stage read them, with propagated clocks, port budgets,
       drivers and loads (``write_sdc``)
     -

To build the views of another database, set the variables below on the command line. Each one
defaults to the flow's own output.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Variable
     - Meaning
     - Default
   * - ``VIEWS_ODB``
     - Database
     - ``build/flow/final.odb``
   * - ``VIEWS_GDS``, ``VIEWS_NETLIST``
     - Layout and netlist to copy
     - ``final.gds``, ``final.v``
   * - ``VIEWS_SDC``
     - Constraints written by ``write_sdc``
     - ``build/flow/final.sdc``
   * - ``VIEWS_SPEF``
     - Parasitics, with ``%`` in place of the corner
     - ``build/flow/final_%.spef``
   * - ``VIEWS_OUT``
     - Output folder
     - ``build/views``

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

The constraints are ``final.sdc`` without its ``set_driving_cell`` lines, because
``write_timing_model`` counts the clock port's driving cell into every arc. On the routed database at
SS the driver added 59 ps to the clock-to-output of ``lnk_tx_valid`` and to the insertion delay of
``clk_core``, and 35 ps to the hold of ``lnk_rx_valid``. The copy handed over as ``ruteng_ra.sdc``
keeps the drivers.

A model contains:

- setup and hold constraints of each input against the clock of its registers
- clock-to-output delay of each registered output, as a table over the output load
- combinational arcs from each domain's reset to the handshake outputs that it gates
- the minimum and maximum insertion delay of each clock (``min_clock_tree_path`` and
  ``max_clock_tree_path``)
- input capacitances, and output capacitances that include the block's own wire on that net

The read-back session loads the abstract and the three models as corners of one analysis, places the
block alone with a 4 fF load on its outputs, and reports the arcs below. It stops if the FF view is
not faster than the SS view on any clock-to-output or setup arc.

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

These figures come from the final database of the release run of 2026-12-23 (commit 5257c88, record
``runs/2026-12-23-release.rst``), with the flow's extraction and propagated clocks, and took 6 minutes
on 2 threads beside the sign-off run. They rest on typical-only SRAM models and are estimates. A
negative setup means that the input may arrive after the clock edge at the port, because the clock
reaches the capturing registers later than the port. ``build/views/views.txt`` gives those of the
database that you built from.

Known limits
------------

- The models describe the functional mode only. ``scan_en`` and ``test_mode`` are held at 0, so they
  have no arcs, and scan shift has no timing view.
- The arcs carry no on-chip variation derate and no clock uncertainty, because ``write_timing_model``
  sets both aside. At the chip level you must derate the block's arcs yourself. The 10% derate that the
  constraints put on the typical-only SRAM macros is lost as well.
- Every view times the SRAM macros with the kit's typical models, which exist at one corner only.
  Arcs through a macro are therefore estimates at SS and FF.
- A clock-to-output arc holds the latest arrival at its corner, never the earliest. A hold check at the
  chip level from a block output is optimistic by the spread between the two, so time those paths flat
  when the hold margin is small.
- Setup and hold constraints are single values, taken at an ideal input transition.
- The resets have a setup arc from their one-period ``set_max_delay``, and no hold, recovery or
  removal arc.
- The flow extracts no TT parasitics, so the TT view uses ``final_ss.spef``. The kit has one set of
  extraction rules, so the SS and FF parasitics are the same.
- The outline in the abstract is a rectangle, because the kit's technology LEF defines no OVERLAP
  layer. The chip's placer therefore sees the PLL overlap the block, and that overlap must be allowed
  when the PLL is placed.
- The clock pins are marked as clocks in the Liberty files but as signals in the abstract.
