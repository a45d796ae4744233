Model checking
==============

The message protocol and the directory pipeline of Ruteng-RA each have a small Murphi model in
``formal/``. Both are checked with Rumur (the Debian ``rumur`` package), whose generated C is compiled
with ``cc -O2 -mcx16`` and run with four threads. Idle fields are undefined so that states that differ
only in unused registers are stored once. ``make model`` runs both models, and ``make model-broken``
runs the broken variants kept in ``tests/cases/`` and fails unless each of them is caught.

Running the models
------------------

``make -C formal model`` generates, compiles and runs each model into ``build/model/``. The run prints
its progress every ten seconds and ends with one PASS or FAIL line per model. A model fails on any
assertion, invariant or liveness violation, on a state without an enabled rule, on a Rumur or compiler
error, and on reaching the time limit of 300 s (``MODEL_TIME_LIMIT``). ``make -C formal model-broken``
applies each ``tests/cases/*.sed`` patch to its model, runs the result and fails unless the run stops
with the expected message.

.. list-table:: Results of the committed models
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``ra_protocol``
     - 2,078,602
     - 10,390,688
     - 51 s
     - No error, liveness holds
   * - ``ra_pipeline``
     - 763,675
     - 2,446,543
     - 11 s
     - No error

Protocol model
--------------

``formal/ra_protocol.m`` holds the engine, the model on the emulator side and the home agent with the
other agents of the system folded into it. Two lines map to one set of one way, so every miss on one
line must evict the other. The pending table has two entries, the controller holds one SNP credit, the
model has one request outstanding and the emulator side can be reset once. The model queue holds
four items, which is one per SNP credit, one per pending entry and one for the model operation, as the
specification sizes it. Only line 0 is snooped, because the races are per line and line 1 is there to
collide with it in the set.

Each link class is an in-order channel, and the classes are independent of each other, so a snoop can
pass a ``CompData`` and a ``CreditGrant`` can pass its ``Retry`` when the home sends it first. The home
serializes each line: it refuses any request with ``Retry`` and one ``CreditGrant`` (in either order),
grants reads in UC or SC, and lets another agent read or write a line after snooping the engine with
``SnpShared`` or ``SnpUnique``. The stop handshake has all four phases, and notices leave only while
``stop_ack`` is high. Data is tracked by a flag that marks the newest copy of a line, which every write
by another agent or by the model clears everywhere else.

A message that the receiving state does not expect stops the run: a ``CompData``, ``Comp`` or
``Retry`` for an entry that does not wait for it, a read from an engine that the home records as a
holder, a snoop response that the home did not ask for, an ``MData`` or ``MAck`` for a request the
model does not have, and a notice to a running model.

.. list-table:: Protocol checks
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Ownership
     - The engine holds UC or UD only when the home granted it and no other agent holds the line, holds
       SC or SD only when the home knows, and another agent holds a line unique only when the engine
       holds nothing of it and no ``CompData`` for it is on the link. The model's permission is never
       above the engine's unless a notice for the line is queued.
   * - Data
     - Every valid engine line holds the newest data. An ``MData`` carries the newest data unless an
       invalidating notice follows it or the model is evicting the line. A stale copy at the model
       always has an ``MNotice`` I queued. The home's memory is newest whenever nobody owns the line,
       and the newest copy of every line exists somewhere (a dirty line is never lost).
   * - Order
     - Refused requests are sent again in the order of their refusal. Notices and data for one line
       reach the model in the order of their events (checked through the permission and data rules
       above at each ``MData``).
   * - Deadlock
     - No state lacks an enabled rule, and from every reachable state a state is reachable in which
       every channel, entry, queue and handshake is idle (a Rumur ``liveness`` property). The model
       queue never overflows and its reservations always cover its items.

Pipeline model
--------------

``formal/ra_pipeline.m`` models the directory pipeline edge by edge. One rule is one rising edge of
``clk_core``, with the environment choosing what the receive port offers (nothing, a snoop or a fill
beat), whether the model port starts an ``MWrite`` and whether ``lnk_tx_ready`` is high. Three lines
share the set: X is held in way 0 (UD, UC or SC at the start), Y has a pending read with way 1
reserved and a fill of two beats still to come, and W is a refused ``CopyBack`` whose beats are in the
line buffer and which the engine sends again. The run has at most three snoops, one model write, one
fill and one cycle with ``lnk_tx_ready`` low.

The model contains the registered ``lnk_rx_ready`` (low after a snoop, while the tag write queue is
full and during the model write's claim), stages E0 to E6, the tag write queue of two entries with its
drain in cycles without a snoop lookup, the bypass from the queue and from an older operation at E3,
the CAM match at E2, the replay of a model lookup that meets a state change in flight, the slot order
(snoop lookup, queue drain, model operation), the model write's beat writes at L+2 and L+3, fill beats
written to the data array and to the line buffer in the cycle after they are taken, the line-buffer
bank order with its holding registers, and the transmit output register with in-order snoop responses
and a request that starts only on edges no accepted snoop can need.

.. list-table:: Pipeline checks
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Latency
     - Every snoop taken and answered without a ``lnk_tx_ready`` low cycle is taken at ``lnk_tx`` within
       6 cycles (dataless) or 7 cycles (first data beat).
   * - Shared resources
     - The read bus, the write bus, each data macro and each line-buffer bank carry at most one access
       per cycle, and no holding register is overwritten. Each write of the tag write queue fits.
   * - Directory order
     - Lookups are ordered at E2. Every snoop and model lookup must see the state left by every lookup
       ordered before it, and the directory holds that state once the queue has drained.
   * - Data
     - A snoop's data beats carry the version of the line at its order point, and a held line's data
       array matches its ordered version. A model write and a snoop to X therefore cannot both succeed
       in the wrong order (the R1 case) at any offset that the environment can choose.
   * - Fill and CAM
     - A snoop to Y before its fill is answered I, and a snoop taken after the last fill beat sees the
       granted state through the bypass.

Decisions
---------

The specification was silent or open on the points below. Each model takes the choice given here.

- The link keeps order within one class and none between classes.
- Beats of one message are consecutive on ``lnk_rx`` and on ``lnk_tx``. Gaps from a low ready are
  allowed, other messages in between are not.
- ``MEvict`` sends no ``MNotice``, only its ``MAck``. A miss with a victim sends ``MNotice`` I for the
  victim. With this choice the model operation's item covers the notice and the read's item covers the
  delivery, so the queue size of the specification holds.
- The model treats a line as not held from the moment it issues ``MEvict`` for it.
- When every way of the set is reserved for a fill, a miss waits in the model port.
- A read orphaned by an emulator reset installs its fill in the directory and sends nothing. Its queue
  item is released at the reset, and an orphaned entry in Delivering is freed at once (see case P5).
- A snoop to a ``CopyBack`` whose victim beats are not yet buffered takes the data from the data array
  and turns the entry into an ``Evict``.
- A snoop to a read whose first fill beat has arrived but not its last is answered I. Under rule P1
  below such a snoop was sent before the ``CompData``.
- A fill beat taken at edge f is written at f+1, and the install enters the tag write queue with the
  write of beat 1.
- A model operation issues only when the tag write queue is empty, as the slot order gives the queue
  priority, and a model lookup that finds a change in flight at E2 starts again with its claim.
- "No accepted snoop can need the edge" is taken as: no snoop whose response has not fully loaded is
  older than E2.

Counterexamples
---------------

Each case is kept as a ``tests/cases/`` patch that ``make model-broken`` runs. Cases P1, P3, P4, P5 and
T4 need new text in the specification. The others confirm rules that it already states.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Case
     - Patch
     - Sequence and failure
   * - P1
     - ``ra_protocol_snoop_passes_fill``
     - ``MReadUnique`` to A misses and ``ReadUnique`` is sent. The home grants UC and sends
       ``CompData``, then another agent asks for A and the home sends ``SnpUnique`` A. The snoop
       arrives first, finds the read without its fill and is answered ``SnpResp`` I, so the home gives
       A to the other agent while the engine installs UC. Two unique copies exist.
   * - P2
     - ``ra_protocol_no_queue_reservation``
     - The model reads A and then misses on B, whose read and victim notice hold queue items. An SNP
       credit returned without an item lets a snoop's notice take an item that is already reserved, so
       the queue would overflow.
   * - P3
     - ``ra_protocol_read_passes_copyback``
     - The model writes B (UD) and evicts it with ``MEvict``, so a ``CopyBack`` is in Buffering. A miss
       on A takes the freed way with no victim of its own, so its read is sent at once, and the fill
       writes the way before the victim beats reach the line buffer. B's dirty data is lost.
   * - P4
     - ``ra_protocol_home_takes_stale_copyback``
     - The model evicts A (UD) and the ``CopyBack`` is sent. ``SnpUnique`` A meets the sent
       ``CopyBack`` and is answered ``SnpRespData`` I, another agent writes A and writes it back, and
       then the late ``CopyBack`` writes the old data into memory.
   * - P5
     - ``ra_protocol_orphan_kept``
     - A fill is installed and its delivery is queued. The emulator side is reset, which drops the
       delivery, and the entry stays in Delivering for ever, so every later request to its line waits
       (liveness fails).
   * - T1
     - ``ra_pipeline_no_bypass``
     - X in UD. ``SnpShared`` X at edge 0 and again at edge 2. The second lookup at E1 = 3 reads UD
       from the macro while SD is still in the write queue.
   * - T2
     - ``ra_pipeline_no_intake_gap``
     - X in UD. ``SnpShared`` X at edges 0 and 1. At edge 5 beat 1 of the first and beat 0 of the
       second response are both on the read bus.
   * - T3
     - ``ra_pipeline_no_model_claims``
     - ``SnpShared`` Y at edge 0, ``MWrite`` X started at edge 1, fill beat 0 of Y at edge 2. The
       fill beat and the model write's beat meet on the write bus.
   * - T4
     - ``ra_pipeline_request_unstaged``
     - W is ready to be sent again from the line buffer. Its beat 0 loads the output register at edge 1
       while fill beat 0 of Y is taken, ``lnk_tx_ready`` is low at edge 2 while fill beat 1 is taken,
       and at edge 3 the read of W's beat 1 and the write of Y's beat 1 meet in line-buffer bank 1.

The committed pipeline model carries the rule that removes T4: a request sent from the line buffer
reads both beats into the transmit side in cycles when the banks are free, before its first beat
loads the output register.

Testbench cases
---------------

Each case above becomes a bench stimulus. Edges count from the first message of the case.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Stimulus and expected outcome
   * - P1
     - ``MReadUnique`` A (miss). Host: ``CompData`` UC for it, then ``SnpUnique`` A. The bench host
       must hold the snoop until the ``CompData`` has been taken. Expect ``SnpRespData`` or ``SnpResp``
       I computed from UC, and ``MData`` UC followed by ``MNotice`` I.
   * - P2
     - One SNP credit's worth of ``SnpUnique`` to held lines while the model never raises
       ``stop_ack``, with model reads in flight. Expect the credit to stay with the engine until a queue
       item is free, and no dropped notice.
   * - P3
     - ``MWrite`` B (held UC), ``MEvict`` B, then at once ``MRead`` A to the same set with the host
       answering the read within one cycle. Expect the ``CopyBack`` of B to carry the written data.
   * - P4
     - ``MEvict`` of a UD line, host holds the ``CopyBack``, sends ``SnpUnique`` (engine answers
       ``SnpRespData`` I), then completes the ``CopyBack``. The host model must discard its data.
   * - P5
     - ``MRead`` miss, ``CompData``, then ``rst_emu_n`` before ``emu_out`` takes the ``MData``. After
       the reset, ``MRead`` of the same line must hit and be answered.
   * - T1
     - X in UD. ``SnpShared`` X at edge 0 and at edge 2. Expect ``SnpRespData`` SD for both, and at
       most one state write.
   * - T2
     - X in UD. Offer ``SnpShared`` X at edges 0 and 1. Expect ``lnk_rx_ready`` low at edge 1 and both
       responses within 7 cycles.
   * - T3
     - ``MWrite`` X (UC) issued at E1 = L with a ``CompData`` beat offered at every edge from L-2 to
       L+3 and a snoop offered at every edge from L-4 to L+4 (the R1 case). Expect ``lnk_rx_ready`` low
       at L, L+1 and L+2, the write either seen by the snoop or refused, and no lost data.
   * - T4
     - A refused ``CopyBack`` granted again while a fill arrives: ``CreditGrant`` at edge 0, fill beats
       at edges 1 and 2, ``lnk_tx_ready`` low at edge 2. Expect both ``CopyBack`` beats consecutive and
       correct.

Issue cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Result
   * - Notices faster than delivery during a long invalidation burst
     - Modelled at one SNP credit and a queue of four. With the reservation per SNP credit the queue
       never overflows and every state drains. Without it the queue overflows (P2). The 1,024-line
       burst itself is not modelled.
   * - Emulator reset with old model requests alive
     - Modelled. No old ``MData`` or ``MAck`` reaches the restarted model. The specification as
       written leaves an entry in Delivering whose delivery the reset dropped, which hangs (P5).
   * - Snoop data overwritten while the transmit side stalls
     - Not shown. The pipeline model keeps each response's beats with its snoop, which stands for a
       response buffer with a slot per snoop, so it cannot show the failure without the buffer. Stalled
       responses do keep their order and data.
   * - Fill and copyback writes in one line-buffer bank
     - Partly modelled. Fill writes, snoop reads of a buffered ``CopyBack`` and the reads of a replayed
       ``CopyBack`` never meet, and no holding register is overwritten. The victim writes into the
       line buffer are not in the pipeline model. T4 was found here.
   * - Core reset losing link transmit credits
     - Outside both models. Neither the core reset nor the transmit credit counts are modelled.
   * - Fill overwriting a dirty victim before its copyback was read
     - Modelled. The rule as written holds for the victim evicted for the read itself, and fails for a
       ``CopyBack`` made by ``MEvict`` on the way that the read then takes (P3).

Left out
--------

The models leave out the tag parity check and ``MParity``, the core reset with its sweep and
``MResetAll``, the configuration port, the clock-domain crossings and the emulator FIFOs, the REQ and
RSP transmit credit counts, and every size above the ones given (one set, two pending entries, one
SNP credit, one outstanding model request). The protocol model makes each engine step atomic, so it
says nothing about timing. The pipeline model has one model operation type (``MWrite`` to a held
line), no miss path and no eviction, one fill, one buffered ``CopyBack``, three snoops and one stalled
transmit cycle, and it does not count per offset which write-to-snoop offsets it reached. An earlier
protocol configuration with two outstanding model requests and unordered channels did not finish
within the limit (over 34 million states at 280 s) and was cut to the size above.

The pipeline model also leaves out the request claim on ``lnk_rx_ready`` (see the specification,
Snoop intake and transmit reservation). The claim only takes snoops away, and the environment can
already offer nothing at any edge, so the checks above cover it. The request bound is checked by the
bench alone, because with three snoops and a ``CopyBack`` that is ready from the first edge no request
can starve. A variant with the SNP credits recycled, the ``CopyBack`` granted at an edge of the
environment's choice and the wait counted did not finish within the limit (14 million states at
289 s, with 1.6 million still queued).

Model queue reservation proof
-----------------------------

``formal/ra_queue_space.sv`` binds a checker into the model port, and ``make -C formal queue-space``
proves with SymbiYosys (yices, k-induction of depth 4, about 3 s) that the queued and reserved items of
the model queue never exceed 64, and that each free-space flag is set only while that many items are
free. The model port is checked alone, and its neighbours enter as assumptions:

- A pending read is counted from the edge after its allocation until the edge after the one that
  queues its delivery. At most 40 reads are counted.
- A receive credit is asked for only while fewer than six items are reserved for snoops, and every
  notice or snoop release uses a reserved item.

The head item register is left free, so the queue rows and the message words drop out of the proof, and
the clock gates pass the clock. Two cover statements show that every grant and push can happen in one
cycle.
