Balancing clk_core on the global routes
=======================================

The tree stage balances ``clk_core`` on placement parasitics, and on run 5's database the register
branch ``clk_core_regs`` came out up to 47 ps later on the extracted wires than there (see the record of
the routed clock). The global routes already show most of that difference, so the global-route stage
now times the tree on its own routes and balances it again before any repair. The step is in
``flow/clock_balance.tcl`` and runs in ``flow/global_route.tcl`` (``GRT_PART=repair``) right after the
first global route. Its settings are the ``clock_route_*`` entries of ``flow/settings/route.tcl``.

Every figure here comes from run 5's ``cts.odb`` (commit 1a3ee5c, built on 2026-12-24), routed globally
with the flow's own layer settings. Clock figures are at SS, TT or FF with propagated clocks and without
the OCV derates, as the clock report times them, on ``estimate_parasitics -global_routing``. The trials and the corner read-outs ran from a scratch folder outside the repository with 4
threads, the stage run with 3.

How the step works
------------------

The step first swaps every LVT and SLVT cell on the three clock nets for its RVT twin, because clock
cells must be RVT. On run 5's tree that is the SLVT ``BUFx12f`` that the tree stage's ``repair_clock_nets``
put on each clock pin's wire (fixed in the tree stage since), and 134 dummy loads on the three clocks that the tree
builder takes from any flavor. This alone made every ``clk_core`` sink about 21 ps later.

Each round then walks the tree from the port down and keeps every register and macro clock pin inside
the window from 495 to 530 ps (``clock_route_latest`` and ``clock_route_window``):

* a padding buffer of the tree stage (``clkpad_*``) or a delay buffer of the tree builder
  (``delaybuf_*``) above a subtree whose latest sink is after 530 ps is taken out, when the subtree's
  earliest sink is still at or after 495 ps without it;
* a subtree that lies wholly before 495 ps gets ``BUFx4f`` padding at its top (28 ps each at SS), as long
  as its latest sink stays at or before 530 ps.

Each decision counts what was taken out or added above it in the same round. The round then legalizes,
routes the changed nets again incrementally and estimates the parasitics again. The flow's constraints
and derates are read back at the end, so that the repairs that follow see the usual timing.

Removing padding was chosen over the other candidates because every late sink had three to seven padding
or delay buffers on its path (run 5's tree carries 1,042 of them), so the late subtrees can be pulled in
without touching the tree's structure or adding cells. The step sits in the global-route stage rather than
at the end of the tree stage because the stage routes globally anyway, and a route in the tree stage would
cost another 9 to 11 minutes and be thrown away. The setup and hold repairs of the stage then work on the
balanced tree and on the same parasitics.

Results
-------

.. list-table:: ``clk_core`` on the global routes, registers and the 24 macro clock pins together (ps)
   :header-rows: 1

   * - Database
     - SS earliest to latest
     - SS skew
     - TT skew, latest
     - FF earliest to latest
     - FF skew
   * - Run 5 ``grt.odb`` (stage output of run 5)
     - 517.6 to 589.2
     - 71.6
     -
     - 290.9 to 344.1
     - 53.1
   * - Run 5 ``cts.odb`` routed, before the step
     - 514.6 to 585.1
     - 70.6
     - 64.3, 435.6
     - 288.7 to 348.0
     - 59.3
   * - same, clock cells swapped to RVT
     - 536.1 to 606.1
     - 70.1
     -
     -
     -
   * - after the step (trial 2)
     - 498.3 to 542.5
     - 44.2
     - 43.4, 401.8
     - 277.5 to 320.1
     - 42.7

The registers alone give the same figures at every corner, since the macro pins (506.5 to 529.6 ps at SS
after the step) lie inside the registers' range. The step took out 337 buffers (335 padding buffers and
two delay buffers) over three rounds and added none. The tree went from 1,042 to 707 ``BUFx4f``.

Setup and hold on the same database, with the flow's constraints and derates, before and after the step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack at SS
     - -139.3 ps
     - -114.1 ps
   * - Setup TNS at SS
     - -21,160.9 ps
     - -19,571.5 ps
   * - Setup endpoints below zero
     - 641
     - 725
   * - Worst hold slack at FF
     - -39.2 ps
     - -37.6 ps
   * - Hold TNS at FF
     - -10,957.8 ps
     - -6,887.3 ps
   * - Hold endpoints below zero
     - 1,097
     - 782

The stage itself (``GRT_PART=repair`` then ``GRT_PART=hold``, 3 threads, 2026-12-24) balanced the tree
from 70.1 to 43.3 ps of skew at SS, 496.5 to 539.8 ps, in three rounds (117, 130 and 12 buffers removed)
and 399 s. Its repairs then took the rest of the 4,412 s of the repair session, and the hold session
997 s. Its report on the global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 ``grt_timing.rpt``
     - This stage
   * - Worst setup slack at SS
     - +15.6 ps
     - +7.6 ps
   * - Setup TNS at SS
     - 0.0 ps
     - 0.0 ps
   * - Worst hold slack at FF
     - -0.7 ps
     - 0.0 ps
   * - Hold TNS at FF
     - -1.0 ps
     - 0.0 ps

The first stage run stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics
state``, because the estimator keeps a list of nets changed outside the resizer that only a placement
estimate clears. The step now estimates on placement once before the global routes again. The run above
had that fix. Before a padding round the step also estimates on placement, a path that no run reached,
since no round added padding.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome at SS
   * - 1
     - first version
     - counted the tree builder's dummy loads (buffers without an output) as sinks at 360 ps, and read
       the arrivals once before the parasitics were estimated again after the RVT swap, so that the
       first round decided on arrivals 40 ps too early; 168 ps of skew after three rounds
   * - 2
     - dummy loads skipped, parasitics estimated after the swap (committed)
     - 70.1 to 53.9, 44.4 and 44.2 ps over three rounds, latest sink 542.5 ps; the third round removed 24
       buffers without moving the latest sink
   * - 3
     - trial 2, and upsizing by one step (``BUFx4f`` to ``BUFx24``) of any buffer above a late subtree
       that could not lose a buffer, counted at 8 ps
     - 99.1 ps after the first round and 84.0 ps after five; hold TNS -14,507.5 ps. Left out.
   * - 4
     - trial 3 with only padding buffers upsized
     - 89.2 ps after the first round, stopped. Left out.

The residual skew sits in leaf groups of the west register branch (``clkbuf_4_2_0_clk_core_regs`` and
the leaves below ``clkbuf_3_1_0``) whose padding buffers take 36 to 46 ps, so that removing one moves
the group below the window.

What was not run
----------------

* The clock figures of the stage's own ``grt.odb`` (after its repairs and the second global route) were
  not read at SS, TT or FF. The SS figures above are the step's own report in the stage, and the TT and
  FF figures are from trial 2's database.
* No database of this step was routed in detail or extracted, so the clock report itself (SS, TT and FF
  on the final extraction) was not run. The extracted wires added a further 8.5 ps of skew to run 5's
  global-route figure.
* Non-default rules of double spacing on the trunk nets and moving trunk buffers were not tried.
* Run 6's tree, which has an RVT repeater on the clock pin's wire and fewer padding buffers, was not
  balanced with this step.

Commands
--------

The stage ran on a copy of run 5's ``cts.odb`` in its own build folder, as ``flow/flow.mk`` runs it::

    FLOW_BUILD=<folder> GRT_PART=repair openroad -no_init -no_splash -exit flow/global_route.tcl
    FLOW_BUILD=<folder> GRT_PART=hold openroad -no_init -no_splash -exit flow/global_route.tcl
