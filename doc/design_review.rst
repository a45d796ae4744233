Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported each fault with its failing case. A second set of cases,
found by reading the plan and the requirements without running anything, was taken through the
specification afterwards. Each finding below has its fix and the test or run that covers it. A cover
marked *planned* names a deliverable that does not exist yet. Every bench run named here passes on the
RTL.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - A model store looks up a line at E2 while a ``SnpUnique`` to the same line, taken one cycle
       earlier, has not yet written I. The store sees UD, writes the data copy after the snoop has read
       it, and is lost. In the other order the snoop overwrites the new dirty state.
     - Lookups compare against the write queue and every older operation of the same set between E1
       and E3. A model lookup that matches is replayed, a snoop takes the forwarded state.
     - Pipeline model; bench run ``store_race`` (offsets 0 to 4)
   * - R2
     - critical
     - A state-changing snoop writes its tag in the lookup slot of the snoop taken two cycles later.
       That snoop slips a cycle, waits behind a copyback beat, and answers in 7 cycles (8 with data).
     - Lookups win every slot. Tag writes wait in a two-entry queue with same-set bypass, and
       ``lnk_rx_ready`` is low while the queue is full.
     - Pipeline model; bench run ``snoop_burst`` (state-changing snoops two cycles apart)
   * - R3
     - critical
     - Snoops with data taken at edges 0, 1 and 2 need six transmit beats, so the third answers in 8
       cycles. A dataless snoop among them collides with a data beat under any arbiter.
     - At most one snoop every two cycles. Each accepted snoop owns its response edges, and a request
       starts only on edges no accepted snoop can need.
     - Pipeline model; bench run ``snoop_burst`` (back-to-back offers, mixed, requests waiting)
   * - R4
     - serious
     - A single-port line-buffer bank needs four accesses per line in two cycles when a miss has a dirty
       victim, so the line rate halves.
     - Fills go straight into the reserved way and into the buffer in passing. Snoop data goes straight
       to the transmitter. The buffer is read for delivery to the model, replays and copybacks only.
     - Bench run ``workload`` (``rx_cycles_per_line`` and ``tx_cycles_per_line``)
   * - R5
     - serious
     - Fills with data snoops need three or four directory slots every two cycles against two.
     - The slot budget is stated per flow, and the two bursts are measured apart.
     - Specification, Resources per line; bench run ``workload``
   * - R6
     - serious
     - ``rst_emu_n`` alone resets the emulator-in FIFO writer while the core reader keeps its pointer,
       so ten stale words are read as requests. ``rst_core_n`` alone leaves ``emu_in_ready`` high.
     - Each reset also resets both halves of every crossing it touches, synchronized into the other
       domain.
     - Bench runs ``reset_core``, ``reset_emu`` and ``reset_cfg``
   * - R7
     - serious
     - With synchronous resets, ``emu_in_ready`` is still 1 at the first edge after ``rst_emu_n``
       falls, so the emulator counts a word as taken that the FIFO drops. The link and configuration
       outputs behave alike.
     - Every handshake output is gated by its domain's asynchronously asserted reset.
     - Bench port assertions in every run
   * - R8
     - medium
     - Two facing pairs of data macros with 12 um pin channels need 90.88 um of the quadrant's 91 um,
       leaving no room for halos or the clock corridor.
     - Pin channels of 11 um, quadrants at x 29 to 118 and 178 to 267, and a 5 um clock corridor with
       an M5 strap.
     - Floorplan check script

Lesser points
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case
     - Rule
     - Covered by
   * - Receive credits returned before the 256-set sweep ends make the first snoop wait about 250
       cycles.
     - Credits and ``lnk_rx_ready`` are held until the sweep ends.
     - Bench run ``reset_core``
   * - A tag parity error on a snoop needs a response inside the bound.
     - The faulty way counts as invalid, the response carries ``error``, and the way is repaired.
     - Tag parity run (``make parity``), which corrupts stored tag words
   * - A snoop to a line whose fill is buffered but not installed must still match.
     - The install is in the write queue, which every lookup bypasses.
     - Pipeline model; bench run ``snoop_races``
   * - A credit grant that arrives before its refusal must be kept.
     - A grant counter keeps it for the next refusal.
     - Protocol model; bench run ``refusal``
   * - With ``stop_ack`` held back by an emulator reset, the notice queue must stay bounded.
     - Notices are dropped and counted while the emulator side is in reset.
     - Bench run ``reset_emu``
   * - An ICG whose test enable is held at 1 passes no edge in OpenSTA, so the flow leaves its
       registers untimed.
     - The flow times with ``scan_en`` free; the sign-off modes hold it by case analysis.
     - Sign-off timing
   * - The centre channel at the PLL gap carries about 1,640 tracks on M4 and M6.
     - The bus plan gives the count.
     - Bus plan (*planned*)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 32 28

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - C1
     - Invalidating all 1,024 lines at one snoop every two cycles makes notices faster than the
       emulator port can carry them, and nothing holds snoops back.
     - Every SNP credit reserves a model-queue item, and a credit returns only when an item can be
       reserved. Fills keep flowing.
     - Protocol model; bench run ``notices``
   * - C2
     - An emulator reset alone leaves an old model read alive, and its fill is delivered to the
       restarted model under the same tag.
     - Entries with an outstanding model request are orphaned, and a partly received message is
       dropped.
     - Bench run ``reset_emu`` (tag 5 case)
   * - C3
     - With the transmitter stalled, a second snoop's beat 0 overwrites the first snoop's beat 1 in
       the station, losing the only dirty copy.
     - A response buffer with one line slot per SNP credit. The credit returns only when the response
       has left.
     - Pipeline model; bench run ``credits``
   * - C4
     - A fill and a copyback write one line-buffer bank in the same cycle.
     - Per-bank priority and a one-beat holding register per bank, visible to reads.
     - Pipeline model; bench run ``snoop_races``
   * - C5
     - A core reset alone loses the engine's transmit credits, and the engine can never answer a
       snoop.
     - The controller is reset with the core and grants transmit credits only after the engine's
       first receive credit.
     - Bench run ``reset_core``
   * - C6
     - A fill overwrites a dirty victim whose copyback has not been read.
     - The read is sent only after both victim beats are in the line buffer.
     - Protocol model; bench run ``snoop_races``

Later findings
--------------

These were found while the RTL was brought up, and changed the plan, so they had the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - critical
     - Every data macro serves all 256 sets. A snoop that hits with data in way w of set B reads at E3
       and E4, while a ``CompData`` beat for set A, reserved in way w and taken two cycles after the
       snoop, writes the same macro in the same cycle. The snoop returns the fill's data.
     - A one-beat holding register per half of the data array. The snoop's read wins and the fill beat
       is written in the next cycle, which is always free because snoops are two cycles apart.
     - Bench run ``snoop_races`` (fill beats at both offsets after a data snoop to the same way)
   * - L2
     - serious
     - A victim read for ``MEvict`` meets a fill beat of another set in the same way, so the copyback
       takes the fill's data.
     - Every model lookup holds ``lnk_rx_ready`` low at edges L, L+1 and L+2.
     - Bench run ``snoop_races`` (fills and victims, copyback unsent)
   * - L3
     - serious
     - Notice words still in the emulator-out FIFO leave after ``stop_req`` has fallen.
     - A stop phase closes when the next message is no longer a notice, and ``stop_req`` stays high
       until every notice word of the phase has been taken.
     - Bench port assertion in every run

Reset, model-queue and request-claim changes
--------------------------------------------

After the RTL freeze, faults found in the RTL changed the emulator port across resets, the model-queue
count, the receive rules and the request claim. These changes had the same review, by working cases
through the changed specification. D1 to D5 are the faults that changed the plan, and D6 and D7 were
found in the review and mended.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - With 40 entries, 40 reads are filled while the model takes no word and withholds ``stop_ack``,
       and then 60 ``SnpShared`` reach UC lines. In the cycle after a delivery is pushed it counts both
       as queued and as a pending read, so the 7-bit free count wraps to 127 and all 60 snoops are
       taken (100 items for 64). Notices then arrive out of order, twice, and ahead of their line's
       ``MData``.
     - Queued and reserved items are summed in eight bits, a delivery enters the sum when its row is
       written, and grants use three registered free flags. ``MParity`` and ``MResetAll`` wait for
       three free items.
     - Bench run ``notices`` (``queue near full``); the model queue reservation proof
   * - D2
     - serious
     - ``rst_core_n`` after the model has taken one to four words of an ``MData`` ends the message
       early, and ``MResetAll`` arrives as its next word with ``last`` set. The rest of an ``MWrite``
       cut by the reset is decoded as requests, so a data word that reads as ``MRead`` sends
       ``ReadShared``.
     - The core side publishes only whole messages. The emulator side finishes a message it has
       begun before it accepts the flush, and discards the rest of a cut request message.
     - Bench run ``reset_core`` (``cut MData``, ``cut MWrite``)
   * - D3
     - serious
     - An ``MRead`` sent 45 cycles into the sweep after ``rst_core_n`` is carried out, and its
       ``MData`` follows ``MResetAll``. A model that reuses the tag takes it as the answer to a new
       request.
     - From the time the emulator side notices the reset until the model takes ``MResetAll``, no
       request word is taken, and ``MResetAll`` is queued only once the core sees that hold.
     - Bench run ``reset_core`` (``sweep request``)
   * - D4
     - serious
     - ``MEvict`` with tag 20 is taken 2.7 ns before ``rst_emu_n``, and its ``MAck`` reaches the
       restarted model, because the operation in flight ignores the reset and a read it allocates is
       not orphaned.
     - The operation in flight finishes, but it queues no ``MData`` or ``MAck``, and a read that it
       allocates is orphaned.
     - Bench run ``reset_emu`` (``answers and reset``)
   * - D5
     - serious
     - With ``SnpShared`` to lines not held every two cycles, no four-edge window is ever free, and a
       model miss sends no ``ReadShared`` in 20,000 cycles.
     - A request that has held a REQ credit for 16 cycles holds ``lnk_rx_ready`` low until it is
       armed, and its first beat is taken within 34 cycles.
     - Bench run ``starvation``
   * - D6
     - serious
     - During a stop phase the model holds ``emu_out_ready`` low with ``MNotice`` in the output
       register, and ``rst_core_n`` asserts. ``stop_req`` falls and the model resumes. The word stays
       offered, and the model later takes it with ``stop_req`` and ``stop_ack`` both low. An
       ``MResetAll`` held across a second core reset is taken the same way.
     - Keep ``stop_req`` high through the flush while the output register holds a notice word, and
       accept the flush once that word is taken. A notice word loads only while ``stop_req`` and
       ``stop_ack`` are both high.
     - Bench run ``reset_core`` (``notice over reset``, ``reset-all over reset``, ``late ack``)
   * - D7
     - minor
     - A request claims the receive side while a response waits for ``lnk_tx_ready``. A controller
       that holds ``lnk_tx_ready`` low until it has delivered a ``CompData`` then waits for ever,
       because ``lnk_rx_ready`` stays low until the response leaves.
     - Withdraw the claim at the edge after any cycle in which the transmit output register holds a
       beat that ``lnk_tx_ready`` did not take, so a transmit stall never holds off the receive side.
     - Bench run ``starvation`` (``request in stall``: the receive side stays free during a 200-cycle
       transmit stall). A controller whose ``lnk_tx_ready`` waits on the receive side is not modelled.
