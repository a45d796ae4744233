RTL repairs after the freeze, and runs 11 and 12
================================================

Six faults were found in the RTL under input that the interface allows, and two more in the review of
their repairs. Each fault has a bench section that failed on the RTL before its repair and passes
after. All the repairs were made together, and the block is laid out again from synthesis in run 11
(commit 3556b78, whose RTL is that of commit 906c11f), with the flow and limits of run 10 and the ECO's
setup repair margin raised to 25 ps.

Faults and their tests
----------------------

Each failing line below is the bench's first error on the RTL of commit 10099a6 (``make bench``, or the
section alone with ``build/bench/obj/ruteng_ra_tb +test=NAME +period_ns=1.111``).

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Fault and cause
     - Run, section
     - Failing line before the repair
   * - Model queue overrun: a delivery was counted both as queued and as a pending read for one edge,
       and the 7-bit free count wrapped from -1 to 127
     - ``notices``, ``queue near full``
     - ``60 snoops taken with the model queue full, at most 40 have an item`` (core cycle 8794)
   * - ``rst_core_n`` cut ``MData`` on ``emu_out``: the core flush cleared the emulator side's
       output word and read pointer mid-message
     - ``reset_core``, ``cut MData``
     - ``MData word 1 has last 1 ...: the message is not whole`` (1295); alone, ``emu_out_valid fell
       before its word was taken`` (492)
   * - ``rst_core_n`` cut ``MWrite`` on ``emu_in``: the rest of the message was decoded as requests
     - ``reset_core``, ``cut MWrite``
     - ``request opcode 1 for line 0x2ad, which only the data words of an MWrite cut by a core reset
       name`` (720)
   * - Requests taken during the sweep were answered after ``MResetAll``
     - ``reset_core``, ``sweep request``
     - ``MAck with tag 0x22, for which the model has no request outstanding`` (974), in 12 of 13 trials
   * - The operation in flight at ``rst_emu_n`` answered the restarted model
     - ``reset_emu``, ``answers and reset``
     - ``MAck with tag 0x14, for which the model has no request outstanding`` (4369), in 10 of 57
       resets
   * - A request never left under a snoop every two cycles: no four-edge window was ever clear
     - ``starvation``
     - ``request for line 0x35a not sent 112 cycles after its MRead was taken, bound 47`` (823)
   * - A two-beat malformed message counted two protocol errors: the first beat of class 0 and 3
       messages and of malformed snoops was counted too
     - ``config``, ``two-beat errors``
     - ``register 0x009 reads 0x00000002, expected 0x00000001`` (4939)
   * - Review finding D6: a notice word held at ``emu_out`` across a core flush was given after
       ``stop_req`` had fallen
     - ``reset_core``, ``notice over reset`` and ``reset-all over reset``
     - ``notice opcode 3 (line 0x2400) sent while stop_ack is low (stop_req 0)``; the ``late ack``
       section, written after the repair, fails on a scratch copy in which ``stop_req`` does not wait
       for ``stop_ack`` to fall
   * - Review finding D7: the request claim held ``lnk_rx_ready`` low during a transmit stall
     - ``starvation``, ``request in stall``
     - on a scratch copy of the RTL without the withdrawal: ``lnk_rx_ready low at 191 edges of the
       transmit stall while a beat waited on lnk_tx_ready``; the section was written after the repair

The bench's emulator model cleared its word count on ``rst_core_n``, which a real model never sees,
so the cut messages went unnoticed. It now frames by word count and ``last`` alone, drops its
outstanding requests when it takes ``MResetAll``, and fails an ``MData`` whose address is not its
request's line.

Repairs
-------

- Model queue: the queued and reserved items are summed in eight bits, a delivery enters the sum when
  its row is written, and three registered flags (one, two, three items free) make the grants.
  ``MParity`` and ``MResetAll`` wait for three free items. ``make -C formal queue-space`` proves the sum
  never exceeds 64 (SymbiYosys, k-induction, about 3 s); it failed on the old 7-bit difference. The
  path from ``snoop_reserved`` to ``staged_a_item``, among the worst setup paths of run 10, no longer
  exists (yosys logic depth: 21 levels before).
- Emulator port: the core side publishes only whole messages, the emulator side finishes a message it
  has begun before it accepts a core flush, holds ``emu_in_ready`` low from the reset until the model
  takes ``MResetAll``, discards the rest of a cut request, and keeps ``stop_req`` high while a notice
  word waits at ``emu_out``. Two two-flop synchronizers and one Gray pointer were added, matched by the
  existing crossing constraints.
- ``rst_emu_n``: the operation in flight finishes but queues no answer, and a read it allocates is
  orphaned.
- Request claim: a request that has held a REQ credit for 16 cycles holds ``lnk_rx_ready`` low until it
  is armed, withdrawn while a response waits for an RSP credit or a beat waits on ``lnk_tx_ready``.
  Bound: 34 cycles; the ``starvation`` run measures 24.
- Receive: a protocol error is counted once, on the last beat.

The review of these changes (doc/design_review.rst, D1 to D7) worked cases through the changed
specification and found D6 and D7, both mended before run 11.

Checks on the repaired RTL
--------------------------

``signoff run signoff/ruteng_ra.toml --only lock,design,bench,mutants,coverage -j 4`` on commit 3556b78:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        17 of 17 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 250 s
   figures: ... bench_snoop_dataless_cycles=6 bench_snoop_data_cycles=6 bench_cycles=7005 bench_request_wait_cycles=24

Mutants 28 of 30 (the two survivors of earlier runs, in code the repairs did not touch) and 20 of 20 in
control logic; lines 96.6%, branches 94.4%. The draw holds no mutant in the request claim, ``op_void``
or the free-space flags, so those are checked by the runs alone. ``make xcheck`` passes.
``make bench`` takes about 3 s for its 12 runs (1.9 s for 11 before). The same groups on commit 306f0f6,
with the D6 and D7 sections, pass with the same figures (mutants 264 s).

Not run on the repaired RTL yet: gate-level simulation, crossings and every layout check, which need
run 11's final database; the Murphi pipeline model does not model the request claim (see the model
checking document).

Run 11
------

Synthesis (182 s): 81,425 cells (81,416 for run 10's RTL), 14,918 flip-flops (14,886), 93 clock gates.
Floorplan utilization 51.99% in the frozen outline. A first start at commit f67422a (81,789 cells,
52.04%) was stopped at global placement when the review's findings changed the RTL.

Placement (275 s): setup at SS -1.6 ps (TNS -0.002 ns), hold at FF +6.2 ps, 96,686 instances with
taps, SLVT 0.0%. The same flow on run 10's RTL (a trial at commit e95f762, stopped at global routing)
read -1.4 ps and +5.1 ps there. Clock tree (1,476 s): setup +5.4 ps, hold at FF -22.3 ps before the
global-route stage's hold repair (the trial: -2.2 and -26.4 ps).

Logic groups on the synthesized netlist and the placed database (``signoff run ... --only
size,structure,crossings,gatesim -D stage=place``): size, structure and gatesim (24 of 24 runs on both
netlists) pass. Crossings failed on seven crossings of the repaired bridge that had no entry (the
publish pointer, the flush acceptance, the ``MResetAll`` owed flag and the request hold) and on two
entries that no longer matched; with the entries of commit 4fba330 it passes 12 of 12.

Global route (repair part 6,124 s, hold part 1,305 s, 8 threads): 0 overflow after 15 extra iterations
(1,406,899 um on the first routes), with repeaters at most 90 um apart (commit 35a2da0's setting, in a
full run for the first time). The setup repair started from -195.0 ps (line-buffer ``wd_in[136]``,
3,046 endpoints) and ended at -13.9 ps before the delay cells; 18,269 delay cells went in ahead of
13,137 pins below the hold margin. On the second routes: setup at SS +27.1 ps (clk_core +30.2 ps, a
pending-table opcode register), hold at FF +0.4 ps after 6 hold buffers, 120,349 cells, 43,265 um2
(58%). The balancing on the second routes took the clk_core register arrivals from 529.7-700.9 ps
(171.3 ps) to 531.1-612.4 ps (81.3 ps) in three rounds. Run 10 read +27.9 ps and +0.2 ps at the same
point (trial h10).

Detailed routing started at 08:13 UTC.

Detailed route (3,231 s, 12 threads, 20.4 GB peak): 0 violations after the optimization iterations,
1,243,998 um of wire, 1,385,421 vias. Run 10 took 7,100 s for 1,232,272 um.

The ECO stage started at 09:08 UTC. On the extracted wires of the routed database it read, before any
repair, setup at SS -99.9 ps at 125 endpoints (TNS -2.28 ns), setup at FF +203.1 ps, hold at SS -4.0 ps
and at FF -3.8 ps (two scan-in pins among four endpoints), and 231 pins over the slew limit at SS (133
at FF). Run 10 read -66.1 ps and -7.3 ps at the same point.

ECO round 1 (``make eco``: 2,019 s, then 1,499 s for the rip-up session): 120 threshold-voltage swaps,
delay cells ahead of 25 pins below the hold margin, no clock repair (no clock pin over 60 ps at TT, the
862 port registers within 21.3 ps of their mean). The repair read setup at SS +25.2 ps, but once the
changed nets were routed (583 router violations left by the first session, 0 after the rip-up of 285
nets) the flow's extraction read:

.. code-block:: text

   after      setup  ss          -82.4       -642.6         0          0.0        36       -642.6
   after      setup  ff          203.1          0.0         0          0.0         0          0.0
   after      hold   ss           24.0          0.0         0          0.0         0          0.0
   after      hold   ff            5.5          0.0         0          0.0         0          0.0

and 21 pins over the slew limit at SS. The second round (``ECO_INPUT=eco_round1``) started at 10:03 UTC
and was stopped with the session.

Diagnosis of the lost 107 ps (session of 2026-12-26, 10:29 UTC). The setup repair by threshold-voltage
swaps (OpenROAD's ``repair_timing -sequence vt_swap``) runs on a database whose routes the ECO hides from
it, and then estimates every net of a swapped cell from placement, although a swap keeps every wire. The
estimate of a long routed net is far below its extraction: the worst path before the ECO has a 93 ps
wire from ``place13284`` to ``_089409_/A2`` with a 280 ps slew at the pin. Reading the extracted wires
again right after the swaps on round 1's input gave -82.4 ps, the figure that the routed result read, so
the loss came from the estimate, not from the routing. Commit ebbbfd7 swaps in passes (at most four),
each ending on the extracted wires again, and reads the slew swaps and the hold check after them on the
extracted wires too; the sizing and buffering repair that follows then starts from the extracted figure.
``make eco`` ran again from ``route.odb`` with it (started 10:45 UTC).

ECO round 1 with ebbbfd7 (3,256 s, then 2,413 s for the rip-up session; 32.0 GB peak in the first
session's detailed route). The swap passes read, at SS:

.. code-block:: text

   swap pass 1: cells changed, worst setup at ss estimated, extracted (ps) 120, 25.2, -82.4
   swap pass 2: cells changed, worst setup at ss estimated, extracted (ps) 107, 25.1, -68.2
   swap pass 3: cells changed, worst setup at ss estimated, extracted (ps) 38, 25.0, -46.9
   swap pass 4: cells changed, worst setup at ss estimated, extracted (ps) 15, 25.0, -25.4

37 drivers went to SLVT for slew (-9.4 ps at SS on the extracted wires after them), 317 swaps in all
(102 LVT and 215 RVT to SLVT), none undone for hold. The sizing and buffering repair, 17 slew buffers and
25 delay cells followed (42 cells added, 2 resized, 48 nets routed again). The first routing session
left 1,365 violations; the rip-up session routed the nets of 688 of them again and ended with 0. On the
flow's extraction of the result:

.. code-block:: text

   after      setup  ss           -5.7        -13.4         0          0.0         4        -13.4
   after      setup  ff          227.5          0.0         0          0.0         0          0.0
   after      hold   ss           23.1          0.0         0          0.0         0          0.0
   after      hold   ff            5.3          0.0         0          0.0         0          0.0

and 12 pins over the slew limit at SS (at most 7.4 ps over), 17 at FF (13.9 ps). No clock repair was
needed (no clock pin over 60 ps at TT, the 862 port registers within 21.3 ps of their mean). Round 2
started at 12:21 UTC.

ECO round 2 (3,613 s, 33.6 GB peak; the rip-up session had nothing to do). The swap passes read -4.9,
-2.9, -1.2 and +14.3 ps at SS on the extracted wires (19 swaps), and the setup repair found nothing more.
The slew repair put one buffer, ``eco_slew56251``, at the centre of 17 far loads of ``net16539``: the net
of the BUFx10 ``place16539`` in the model port's queue-head decode, which drives 101 loads within about
20 um. The first routing session ended with 0 violations. On the flow's extraction of the result:

.. code-block:: text

   after      setup  ss          -23.0        -50.9         0          0.0         4        -50.9
   after      setup  ff          227.5          0.0         0          0.0         0          0.0
   after      hold   ss           23.0          0.0         0          0.0         0          0.0
   after      hold   ff            5.3          0.0         0          0.0         0          0.0

and 52 pins over the slew limit at SS (74.4 ps over at most), 54 at FF. The router routed ``net16539``
again, since its pins changed, and its wire to the new buffer read 124 ps with a 378 ps slew at the
buffer's input: the worst path (``model_port.queue_head[1]`` to ``model_port.head_item[13]``) runs
through it, and every slew pin is one of its loads. The buffer helped the 17 loads it took and slowed
every other load of the net; the round's estimate of the changed net did not show that.

Final stage (commit ebbbfd7, 7 min with the GDS): setup at SS -23.0 ps, hold at FF +5.3 ps; 120,392 cells;
picture ``doc/images/final.png``.

Sign-off of run 11
------------------

``signoff run signoff/ruteng_ra.toml --out build/signoff/ruteng_ra --record -j 8`` on the build of commit
ebbbfd7 (13:27 to 15:06 UTC, signoff 1.6d), with ``make signoff-own`` beside it:

.. code-block:: text

   SIGNOFF OPEN ruteng_ra (not signed off): 26 passed; open: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

- slack, 41 of 42 items: setup at SS in the functional mode -23.0 ps at 4 of 32,854 endpoints (TNS
  -0.051 ns; ``model_port.head_item[13]``, ``[12]``, ``[23]`` and ``link_tx.lnk_tx_data[42]``). Setup at
  TT +135.5 ps and FF +179.6 ps; hold at SS +23.3, TT +14.8 and FF +4.8 ps, in both modes; shift setup
  met (+5.6 ns).
- electrical, 7 of 13 items: 52 pins over the 0.32 ns slew limit at SS, 51 at TT, 54 at FF, in both modes
  (worst ``_127043_/A``, 0.394 ns at SS), all loads of ``net16539``; no capacitance miss.
- clocks, 22 of 22: clk_core port-register skew 31.1 / 25.9 / 23.6 ps at SS / TT / FF (0 of 861 over
  55.6 ps), clock-pin slew at TT 57.6 ps (0 of 14,918 over 60 ps).
- ir: VDD 1.99% (14.0 mV), VSS 1.81% (12.7 mV), at the pending-table macro. power: 113.62 mW on the
  workload at TT. routing: 0 opens, shorts or rule violations, 1,243,508 um. drc: passes on 160 of the
  die's 800 windows. lvs, gatesim (24 of 24; snoop 6 and 6 cycles, line rates 2.00), equiv, crossings
  (12 of 12), mutants (28 of 30, 20 of 20), coverage (lines 96.6%, branches 94.4%) pass.

Own checks (``make signoff-own``): scan-shift, xcheck and check-floorplan-final pass (SLVT 1.1% of
120,392 cells, LVT 7.4%; cell utilization 57.3%); clock-report fails (clk_core register skew 81.1 /
62.1 / 54.4 ps at SS / TT / FF, 57.9 ps with the macros at FF, insertion 545.4 to 626.6 ps at SS); bus-plan
fails (every station in its region, every stage slack positive, the worst +21.7 ps on link receive; 5
nets over 100 um, up to 107.6 um, 7 write-data macro-pin nets over 15 um, and 179, 117, 159 and 11
link-receive, link-transmit, emulator-input and emulator-output nets on M7). Each miss stands in
``signoff/pending``.

What the next run needs. All of the setup and slew misses sit on one net: ``net16539``, 101 loads on one
BUFx10, which neither Liberty nor the SDC limits (the sign-off notes that nothing limits fanout). Two
fixes follow from the path, neither run yet: a fanout limit in the placement-stage repair, so that no
such net reaches routing; and, in the ECO, a slew repair that splits a net's loads into groups each with
a buffer near the group, rather than one buffer at the centre of the loads over the limit. Round 1 alone
had read -5.7 ps at 4 endpoints and 12 slew pins.

Trial x3 of the second fix (session of 2026-12-26, after the sign-off run): a third ECO round by hand on
run 11's ``eco.odb`` (``ECO_INPUT`` a link to it, build folder of its own) with the ECO of commit
24e1b7a, which splits a net over a limit with more than 32 loads into groups of at most 24 loads
by their wider spread, each behind a buffer at its centre. The swap passes read -23.0 to +1.8, +9.6,
+11.3 and +14.0 ps at SS on the extracted wires (25 swaps); ``net16539`` went to 5 buffers; 3 nets were
routed again, with 0 violations after the first session (33.4 GB peak). On the flow's extraction:

.. code-block:: text

   after      setup  ss           25.5          0.0         0          0.0         0          0.0
   after      setup  ff          227.5          0.0         0          0.0         0          0.0
   after      hold   ss           23.0          0.0         0          0.0         0          0.0
   after      hold   ff            5.2          0.0         0          0.0         0          0.0

and no pin over the slew or capacitance limit at SS or FF. This is a hand round with no final stage and
no sign-off run; the flow's two rounds from ``route.odb`` with this ECO have not run.
Run 12
------

Run 12 keeps run 11's layout up to detailed routing (``route.odb`` of commit 3556b78) and runs the
ECO and final stages again with the ECO of commit 24e1b7a, which splits a net over a limit with more
than 32 loads into groups of at most 24 loads, each behind its own buffer. Only the ECO's inputs
changed, so ``make final`` reran both ECO rounds from ``route.odb`` (started 17:00 UTC, 8 threads).

ECO round 1 (3,729 s, then 2,158 s for the rip-up session; 31.8 GB peak in detailed route). The swap
passes read the same as in run 11 (-82.4, -68.2, -46.9 and -25.4 ps at SS on the extracted wires; 317
swaps). The slew repair put 28 buffers on 17 nets over a limit and split 4 of them by groups of loads.
The first routing session left 1,375 violations, and the rip-up session routed the nets of 692 of them
again and ended with 0. On the flow's extraction:

.. code-block:: text

   worst setup slack at ss (ps)  -7.7
   worst hold slack at ff (ps)   5.1
   setup TNS at ss (ps)          -16.3

and 34 pins over the slew limit at SS (at most 21.7 ps over), 17 at FF.

ECO round 2 (4,334 s, 32.9 GB peak; the rip-up session had nothing to do). The swap passes read -7.3,
-4.5, -2.5 and +12.1 ps at SS on the extracted wires (23 swaps, one more driver to SLVT for slew). The
slew repair split the one net over a limit into groups (3 buffers), 3 nets were routed again, and the
first routing session ended with 0 violations. On the flow's extraction:

.. code-block:: text

   state      corner  slew pins     over by (ps)   cap pins     over by (fF)
   after      ss              0              0.0          0              0.0
   after      ff              0              0.0          0              0.0

   worst setup slack at ss (ps)  9.2
   worst hold slack at ff (ps)   5.1

No clock repair was needed in either round (no clock pin over 60 ps at TT, the 862 port registers within
21.2 ps of their mean). Final stage (7 min with the GDS, done 19:58 UTC): setup at SS +9.2 ps, hold at
FF +5.1 ps, 120,405 cells. Its drawing in ``doc/images/final.png`` is the same file as run 11's, since the
picture is too coarse to show the ECO's cells.

Sign-off of run 12
------------------

``signoff run signoff/ruteng_ra.toml --out build/signoff/ruteng_ra --record -j 8`` on the build of commit
24e1b7a (19:58 to 21:47 UTC, signoff 1.6d), with ``make signoff-own`` beside it, read:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3118 s
           fail pending/*: nothing fails under the pending row ruteng_ra:electrical: remove the row
   FAIL  slack        42 of 43 items passed, 3124 s
           fail pending/*: nothing fails under the pending row ruteng_ra:slack: remove the row
   SIGNOFF FAIL ruteng_ra (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every timing and electrical item passed; each group failed only because its pending row had no miss
left under it. Commit 0e40b6a removed both rows, and the whole run was made again on the same build
(``--out build/signoff/r12b``, 21:11 to 22:56 UTC, started while the first run was in its clock and
routing groups), and ``--record`` wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3009 s
   PASS  slack        42 of 42 items passed, 3013 s
   SIGNOFF PASS ruteng_ra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (both runs wrote the same figures, apart from a simulation time):

- slack: setup at SS +9.2 ps (``link_tx.slot_head[0]`` to ``link_tx.lnk_tx_data[42]``), at TT +135.1 ps
  and at FF +179.6 ps (both on the reset bound to ``lnk_tx_valid``); hold at SS, TT and FF +23.2, +15.7
  and +5.1 ps in both modes; shift setup +5.6 ns.
- electrical: 0 pins over the slew or capacitance limit at SS, TT and FF in both modes; worst slew
  ``place14832/A`` 0.319 ns at SS against 0.32 ns, worst load 19.2 fF against 23.0 fF.
- clocks: clk_core port-register skew 30.3 / 25.2 / 22.9 ps at SS / TT / FF (0 of 861 over 55.6 ps),
  clock-pin slew at TT 57.5 ps (0 of 14,918 over 60 ps).
- ir: VDD 1.99% (14.0 mV), VSS 1.81% (12.7 mV), at the pending-table macro. power: 113.62 mW on the
  workload at TT. routing: 0 opens, shorts or rule violations, 1,243,701 um. drc: passes on 160 of the
  die's 800 windows. lvs, gatesim (24 of 24; snoop 6 and 6 cycles, line rates 2.00), equiv, crossings
  (12 of 12), mutants (28 of 30, 20 of 20), coverage (lines 96.6%, branches 94.4%) pass.

Own checks (``make signoff-own``): scan-shift, xcheck and check-floorplan-final pass (SLVT 1.1% of
120,405 cells, LVT 7.4%; cell utilization 57.3%). clock-report fails:

.. code-block:: text

   FAIL  clk_core ss: register skew 81.2 ps, skew with macros 81.2 ps, insertion delay 626.6 ps
   FAIL  clk_core tt: register skew 61.7 ps, skew with macros 65.6 ps
   FAIL  clk_core ff: skew with macros 57.5 ps (skew 54.0 ps, 57.5 ps with 24 macro pins)

bus-plan fails:

.. code-block:: text

   bus         | stations         | worst stage slack | layers         | spacing              | result
   link_rx     | 335 in place     | 22.1 ps           | M1-M6 FAIL     | 66.4/100 um          | FAIL
   link_tx     | 311 in place     | 381.9 ps          | M1-M6 FAIL     | 91.1/100 um          | FAIL
   line_read   | 256 in place     | 29.2 ps           | M1-M7          | 103.9/100 um FAIL    | FAIL
   line_write  | 256 in place     | 146.9 ps          | M1-M7          | 107.6/100 um FAIL    | FAIL
   emu_in      | 1032 in place    | 251.1 ps          | M1-M6 FAIL     | 91.0/100 um          | FAIL
   emu_out     | 1160 in place    | 140.0 ps          | M1-M6 FAIL     | 88.1/100 um          | FAIL

with 7 write-data macro-pin nets over 15 um and 179, 118, 160 and 11 nets of link receive, link
transmit, emulator input and emulator output on M7. Both stand in ``signoff/pending``.

What the next layout needs. The two own checks that still fail were studied on run 11's final database
without a flow run, by recomputing the clock arrivals from ``final.def`` and ``final_ss.spef`` with the
kit's delay tables (the recomputation finds the clock report's two end sinks and reads the skew 4 to 6
ps low). Its findings, none of them tried in a run yet:

- Balancing, not detailed routing, leaves the skew at 81 ps in run 11: the balancing on the second global
  routes ended at 531.1 to 612.4 ps, and detailed routing moved both ends by about +14 ps. A padding or
  delay buffer comes out only while the earliest sink below it stays in the window, and the late subtrees
  are wider than the 35 ps window, so nothing above the latest sinks can come out. One register
  (``config.parity_event_q_reg``) hangs directly on a net among leaf buffers, where padding cannot reach
  it. A replay of the balancing with the rule turned to the latest sink gives about 37 ps.
- The insertion budget cannot be met by balancing this tree: with every padding and delay buffer removed
  the latest register still reads about 600 ps. The top of the tree costs 132 to 136 ps before the first
  branch (the trunk routes 176 um over a 102 um half perimeter and arrives with 88 to 101 ps of slew, and
  the register root is a BUFx24 that drives one BUFx24), and coupling is 56% of the clock wire
  capacitance. A spacing rule on the non-leaf clock nets, the removal of the single-load root buffer and
  a split of the six non-leaf clock nets that span over 120 um are the candidates.
- Every bus net over 100 um is driven by a repeater of the long-wire repair on the first global routes,
  moved out of a macro into a pin channel by legalization (up to 18.3 um on top of the 90 um setting).
  The 7 write-data nets over 15 um are driven by hold buffers of the clock-tree stage that moved after
  the write-data step ran. A second long-wire repair and write-data step after the last legalization of
  the global-route stage would cover both.
- The router has one layer range for every signal net, so the bus nets take M7 wherever M3 and M5 are
  full; a layer adjustment on M7 over the west and east pin columns needs a global-route trial for
  overflow first.
