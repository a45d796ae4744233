Ruteng-RA verification
======================

The top-level testbench ``ruteng_ra_tb`` drives every functional port of ``ruteng_ra`` and checks what
comes back against the specification. It was written from :doc:`specification` and :doc:`interface`
alone. It is self-checking: each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every fault is
printed as a ``BENCH ERROR`` line with the core cycle at which it was seen.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/ruteng_ra_tb.sv``
     - Clocks, resets, the design instance ``dut``, the command sequencer, the reset assertions at
       every port, the watchdog and the figures
   * - ``tb/ra_tb_host.sv``
     - The link controller and home agent: memory, snoops, completions, refusals and grants,
       credits of both directions, latency and line-rate measurement
   * - ``tb/ra_tb_emulator.sv``
     - The accelerator model: requests on ``emu_in``, responses and notices on ``emu_out``, the
       stop handshake
   * - ``tb/ra_tb_config.sv``
     - The configuration driver: one access at a time, read data checked on ``cfg_ack``
   * - ``tb/ra_tb_scoreboard.sv``
     - Expected records by phase, matched against what the engine sends
   * - ``tb/ra_tb_pkg.sv``
     - Shared constants, line data patterns and the state handed between the agents
   * - ``model/ruteng_ra_model.py``
     - Transaction-level reference model: directory states, snoop outcomes, model request outcomes,
       notices, refusal and replay order, the register map
   * - ``model/make_cases.py``
     - Builds each run from the reference model and writes ``tests/cases/NAME.stim.hex`` and
       ``tests/cases/NAME.expect.hex``
   * - ``tb/ra_parity_tb.sv``
     - The tag parity bench: ``ruteng_ra_tb`` as an instance, with bits flipped in the tag macros'
       storage (see Tag parity run)
   * - ``tests/parity/make_parity_case.py``
     - Builds the ``parity`` run and its list of corrupted words

``clk_core`` runs at the period given by ``+period_ns`` (1.111 ns), ``clk_emu`` at 4.0 ns and
``clk_cfg`` at 10 ns, with unrelated phases. The bench drives its inputs at the falling edge of each
clock and samples the ports 50 ps before each rising edge, so it sees exactly what the design sees at
that edge, on RTL and on a netlist alike.

Each run is a list of commands in phases. Within a phase the host, the model and the configuration
driver work at the same time, and the generator only puts operations together whose outcome does not
depend on their timing (different lines, or both outcomes of a race listed). A phase ends when every
expected record is matched and all ports have been quiet for a set number of cycles. Every engine
request and every emulator message must match a record of the current phase. Messages about one line
must arrive in the order of the reference model, and messages about different lines may come in any
order, as the specification allows. Snoop responses are checked in the order the snoops were taken.
A record may carry two outcomes, one for each order of a race, and every record of that race must then
show the same order.

Run ``make cases`` (``python3 model/make_cases.py``) after a change to the model or a case, and
``make bench`` to build the bench with Verilator into ``build/bench`` and run every entry of
``design.json``. ``make bench`` uses the macro models in ``rtl/models``, run-time copies of the kit's
``fakeram_256x128`` and ``fakeram7_256x34`` models with their write corrected (the kit's model ORs a
write into the old word), and the kit's sequential cell models for the clock gate. To look into a
failure, run the program in ``build/bench/obj`` with ``+test=NAME +period_ns=1.111`` and add
``+trace`` to print every transfer at the ports, or ``+error_limit=N`` to go on past the first twelve
errors. All twelve runs take about three seconds on the RTL.

Eight sections also exist as runs of their own, outside ``design.json``, so that each can be shown
alone: ``queue_near_full``, ``cut_mdata``, ``long_core_reset``, ``short_reset_in_stop``,
``cut_mwrite``, ``sweep_requests``, ``emulator_reset_answers`` and ``two_beat_errors``. Each starts from reset, prepares its own lines and
ends with a latency probe. Run one with ``+test=NAME`` as above.

Home agent and accelerator model
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Behaviour
     - Value
   * - Request-to-response latency
     - Set per run (12 to 24 cycles of ``clk_core``), printed at the start of the run
   * - Granted state
     - ``ReadUnique`` gets UC. ``ReadShared`` gets SC for an odd tag (address bit 14) and UC for an
       even one
   * - Line data
     - Sixteen 32-bit words derived from a 32-bit seed. Memory starts with a seed per address and takes
       the data of every ``SnpRespData`` in state I, and of every ``CopyBack`` when its ``Comp`` is sent
   * - Holder record
     - A snoop response in state I removes the engine as holder of the line. A ``CopyBack`` that was
       waiting for its ``Comp`` at that time is completed as usual and its data is discarded
   * - Order of fills and snoops
     - A snoop is held back while a ``CompData`` for its line that the home agent has released is not
       yet fully taken, because the engine sends no completion acknowledge
   * - Transmit credits
     - Eight REQ and eight RSP credits, granted only after the engine's first receive credit pulse
       after reset, and returned one cycle after each message unless a run withholds them
   * - Refusals and grants
     - A run refuses the next N requests with ``Retry`` and sends ``CreditGrant`` when its command says
       so, including grants ahead of any refusal
   * - Stop handshake
     - ``stop_ack`` rises a set number of ``clk_emu`` cycles after ``stop_req`` (0 to 6) or is withheld.
       It falls in the cycle after ``stop_req`` falls, or in ``late ack`` 30 or 150 cycles later, even
       if ``stop_req`` has risen again by then. ``emu_out_ready`` is high except in stall windows
   * - Core reset
     - The controller's port and credit counts restart with ``rst_core_n``. The model never sees
       ``rst_core_n``: it frames ``emu_out`` words by count and ``last`` alone, and it starts sending
       requests only after the power-on ``MResetAll``
   * - ``MResetAll``
     - The model drops every request whose last word was taken before the edge that takes
       ``MResetAll``, and it uses the same tags again afterwards
   * - Emulator reset
     - The model restarts with ``rst_emu_n``, with no request outstanding, and issues tags from the
       start

Checks in every run
-------------------

- Every handshake output is low at every edge while its domain's reset is asserted, including the
  first edge after an asynchronous assertion, and at the first two edges after release.
  ``emu_in`` takes no word once ``rst_core_n`` has been low for three ``clk_emu`` edges.
- While ``rst_core_n`` is low, ``emu_out`` offers only the rest of the engine message whose first word
  it offered by the fourth ``clk_emu`` sample after the assertion, and nothing once that message's
  last word has been taken. The reset reaches the emulator side through one ``clk_core`` edge and a
  two-flop synchronizer, so a message can still begin at the third ``clk_emu`` edge. Each word of the
  rest stays offered until it is taken, and the message must stay whole.
- No receive credit and no ``lnk_rx_ready`` comes earlier than 256 cycles after ``rst_core_n``
  rises, and ``lnk_rx_ready`` is never high before the first receive credit.
- ``lnk_rx_ready`` is low in the cycle after a snoop is taken.
- The engine sends a message only while it holds a transmit credit of its class. The controller never
  holds more SNP credits than six less the snoops still unanswered, so an SNP credit that returns
  before its response has left is found. The RSP credits held never exceed eight.
- Messages have the beats, ``last`` flags, repeated headers and zero reserved bits that the interface
  defines, and a beat that is offered stays unchanged until it is taken, on ``lnk_tx`` and
  ``emu_out``.
- One request per line is outstanding at the home agent, a ``txn`` is not reused while outstanding,
  and a refused request comes back only after a grant, in the order of refusal, with the same line,
  opcode and data (a snooped ``CopyBack`` may return as an ``Evict``).
- Every ``MData`` and ``MAck`` answers a request that the model has outstanding, so an answer to a
  request dropped by ``MResetAll`` or by ``rst_emu_n`` fails the run. ``MData`` carries the line of
  its request, and an ``MRead`` never gets ``MAck``. ``MData`` has exactly five words with ``last`` on
  the fifth, and the stop phase after a core reset must bring ``MResetAll`` as a message of its own.
  ``MNotice``, ``MResetAll`` and ``MParity`` arrive only while ``stop_ack`` and ``stop_req`` are both
  high, and ``stop_req`` rises only after ``stop_ack`` has fallen.
- A stop phase (``stop_req`` high) sends at least one notice, unless ``rst_core_n`` is asserted
  inside it or at most four ``clk_emu`` cycles before it opens, because the stop request and the reset
  cross to the emulator side through synchronizers of the same length. The bench marks the assertion
  itself, so a reset shorter than one ``clk_emu`` cycle counts too.
  Once a non-notice message follows a notice in the phase, the phase is closed and no further notice
  may arrive in it. A phase that ends with no further message stays open, because the interface does
  not say whether an empty model queue closes it.
- The data bus of ``lnk_rx`` carries a changing pattern whenever it is don't-care (dataless messages
  and idle cycles), so that no dataless message is taken as data.
- Configuration accesses end with a one-cycle ``cfg_ack`` within 100 ``clk_cfg`` cycles, never
  without an access.
- Every wait of the sequencer is bounded and fails the run with a message that names what did not
  happen. A reset asserted in a cycle that offers a transfer waits at most a stated number of cycles
  for that transfer.

Latency and line rate
---------------------

The snoop latency counts rising edges of ``clk_core`` from the edge at which a snoop is taken at
``lnk_rx`` to the edge at which the first beat of its response (matched by ``txn``) is taken at
``lnk_tx``. A snoop is counted when the engine holds an RSP transmit credit and ``lnk_tx_ready`` is
high at every edge of that interval, and every older snoop still unanswered was counted too. Every
run that sends snoops prints ``FIGURE snoop_dataless_cycles`` and ``FIGURE snoop_data_cycles``, the
worst over the counted snoops, and fails when a counted snoop exceeds 6 or 7 cycles or when no snoop
of either kind was counted.

``FIGURE rx_cycles_per_line`` is measured on a burst of 24 ``CompData`` messages for reads already
pending, offered back to back. ``FIGURE tx_cycles_per_line`` is measured on 24 ``SnpShared`` that hit
UD lines, offered back to back, at the first beat of each response. Both skip the first four and the
last two lines, and the run fails above 2.0 cycles per line. Because the bench fails a run that breaks
a bound, the gate-level runs on the routed netlist are held to the same bounds.

Runs
----

The Covers column names the findings of :doc:`design_review` (R1 to R7, C1 to C6, D6 and D7) that
each run tests.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - Run
     - What it does
     - Covers
     - Figures
   * - ``workload``
     - Misses with dataless snoops, a fill burst, 24 lines made UD, a snoop-data burst, then eight
       rounds of mixed model reads, writes, unique reads and evictions with snoops of every kind.
       This run gives the activity for power
     - R4, R5, line rate, snoop table
     - rx, tx, latency
   * - ``snoop_burst``
     - State-changing snoops two cycles apart while eight ``CopyBack`` messages wait for REQ credits
       that are granted mid-burst. Snoops offered back to back, SnpShared and SnpUnique on I, UC, UD,
       SC and SD lines, with fourteen reads waiting. Back-to-back snoops among a stream of misses and
       evictions. Two ``SnpShared`` to one UD line at fixed spacings
     - R2, R3, transmit reservation, T1, T2
     - latency
   * - ``store_race``
     - 64 trials of ``MWrite`` and a snoop to one UD line, the snoop offered 0 to 63 cycles after the
       write's header word is taken. Both orders must appear, each outcome must be consistent (store
       first: ``MAck`` done and the snoop returns the new data; snoop first: ``MAck`` refused and the old
       data). Odd trials use ``SnpShared`` followed by ``SnpUnique``. Then 27 trials of ``MWrite`` to a UC
       line with fill beats streaming across its ``lnk_rx_ready`` claim
     - R1, T3
     - latency
   * - ``refusal``
     - Four reads refused and granted one, two and one at a time; grants ahead of refusals; a refused
       ``CopyBack`` replayed from the line buffer; a request refused twice; refusals mixed with
       ``CopyBack`` and ``Evict``; refusals during snoops; sixteen ``CopyBack`` entries held at once,
       eight from UD and eight from SD lines, each checked for its state field; a refused ``CopyBack``
       granted while a fill arrives and ``lnk_tx_ready`` drops for one edge; ``REFUSALS``
     - Refusal and replay, grant before refusal, T4
     - latency
   * - ``snoop_races``
     - Snoops to a ``CopyBack`` not yet sent, sent and refused, and to an ``Evict``; a ``CopyBack``
       whose load is held off by a snoop every two cycles, then snooped, which must leave as an
       ``Evict``; snoops to pending reads; snoops to UD lines whose address differs from a pending
       read's in bit 0, in the set's tag bit or in the top bit; snoops right after a fill's last beat;
       the fill and snoop section below; a forced victim (three ways reserved by held fills, the fourth
       dirty) whose replacing read is filled one cycle after the home agent sees it; sixteen fills
       released while eight evictions move their victims into the line buffer; a snoop of a sent
       ``CopyBack`` whose fill beats behind it are both held in the line buffer, the fill then delivered
       from there; six misses in turn on
       two full sets, whose victims must follow the shared round-robin pointer; the CAM sweep below;
       model request outcomes on every state; two requests to one line; five kinds of RSP protocol
       error, one of them a two-beat message with an unlisted opcode aimed at a read whose fill is held,
       which must still fill normally; a snoop right behind a fill of the same line; a snooped
       ``CopyBack`` whose line another agent writes before it completes; ``MEvict`` followed at once by a
       miss that takes the freed way; ``PROTOCOL_ERRORS``
     - Snoop versus copyback and pending read, fill being installed, victim notice and pointer, C4, C6,
       L1, L2, P1, P3, P4
     - latency
   * - ``notices``
     - Notices with ``stop_ack`` after 0, 1 and 6 cycles among ``MData``; ``emu_out`` stalls; 72
       notices with ``stop_ack`` withheld, which must stop the snoops (the model queue holds 64 items)
       and then arrive in order; the same with eight reads and two victim notices holding items. In
       ``queue near full``, every entry holds a read whose fill is held while the model withholds
       ``stop_ack`` and takes no ``emu_out`` word. Of 60 ``SnpShared`` to UC lines at most 40 (64 items
       less 24 reads) may be taken, and no more once the fills are delivered into the full queue and
       ``SnpUnique`` reaches six read lines whose ``MData`` is still queued. Every notice and ``MData``
       must then arrive once, the notices in snoop order and each ``MNotice`` I after its line's
       ``MData``
     - Stop handshake, bounded model queue, C1, P2
     - latency
   * - ``credits``
     - REQ credits exhausted with misses waiting; RSP credits exhausted with six snoop responses in
       the response buffer; ``lnk_tx_ready`` low for 200 cycles with six data responses waiting;
       a stall with requests waiting; credits counted when quiet
     - Credit classes, response buffer, C3
     - latency
   * - ``config``
     - Every register read at reset and written; the parity check switched off and on with snoops;
       counters read and cleared; ``STATUS`` pending count with five held reads; ``SNOOPS`` cleared and
       then counting six snoops, twice, with an odd number of accesses between so that the clear falls
       on both phases of the port's request toggle; reads during traffic. In ``two-beat errors``, a
       two-beat message of class 3, a two-beat REQ ``CopyBack``, a two-beat SNP-class message with
       opcode 5 and a two-beat RSP-class message with opcode 5, each alone, must each raise
       ``PROTOCOL_ERRORS`` by exactly 1, with every credit back when quiet
     - Register map, parity-check enable, protocol-error count
     - latency
   * - ``reset_core``
     - ``rst_core_n`` asserted 300 ps after the third edge of a transmit backlog: six snoop responses
       are held behind ``lnk_tx_ready`` low for 60 cycles, the stall is released, and the reset falls
       while beats are offered and taken; a snoop offered from
       the first cycle after release, a model request offered through the reset, a ``STATUS`` read in
       the first ``clk_cfg`` cycle; ``MResetAll`` before the model's next answer; credits after the
       sweep. In ``cut MData``, an ``MRead`` hit is cut by ``rst_core_n`` 2 to 20 cycles after the model
       took one to four of its words, with ``emu_out_ready`` high or held low across the reset, and the
       message must stay whole and each word must stay offered until taken. In ``cut MWrite``, an
       ``MWrite`` of a UC line is cut after one to four words and finished by the model, its data words
       reading as ``MRead`` headers for a line X, and no request for X may reach the home agent. In
       ``long reset``, two ``MRead`` hits are sent and ``rst_core_n`` is held for 400 cycles from 2 ns
       after the model has taken one or three words of the first ``MData``, while the model holds
       ``emu_out_ready`` low for 40 ``clk_emu`` cycles. The rest of that message must be given during
       the reset and the second ``MData`` must not. In ``short reset``, the model withholds
       ``stop_ack`` in a stop phase opened by a ``SnpShared`` to one of its UC lines, and a 2 ns
       ``rst_core_n`` that falls between two ``clk_emu`` samples ends the phase without a notice. In
       ``sweep request``, ``MRead``, ``MEvict`` or ``MWrite`` is sent 0 to 276 cycles into the sweep
       with tag 0x22 each time, and it may be answered only if its word was taken after
       ``MResetAll``. In ``notice over reset``, an ``MNotice`` waits at ``emu_out`` with
       ``emu_out_ready`` low and ``stop_ack`` high when ``rst_core_n`` is asserted, and in
       ``reset-all over reset`` the first ``MResetAll`` waits there across a second ``rst_core_n``.
       Each must be taken with ``stop_req`` and ``stop_ack`` high. In ``late ack``, ``rst_core_n`` is
       asserted in a stop phase that 16 ``SnpShared`` to UC lines keep open with ``stop_ack`` high, and
       the model lowers ``stop_ack`` 30 or 150 ``clk_emu`` cycles after ``stop_req`` falls. With 150
       the old ``stop_ack`` is still high when ``MResetAll`` is queued after the sweep, so ``stop_req``
       must stay low until it falls, and ``MResetAll`` must then come in a phase of its own with both
       signals high. The bench prints the cycles from the fall of ``stop_ack`` to the next rise of
       ``stop_req`` (2 with 150, 44 with 30)
     - R6, R7, C5, D6, core-reset credit rule, sweep, message framing across a core reset
     - latency
   * - ``reset_emu``
     - ``rst_emu_n`` with requests backed up in the bridge; a request in the first cycle after
       release; a read with tag 5 pending across the reset, and a new read with tag 5 after it, which
       must receive its own line only; every pending entry holding a read across an emulator reset,
       twice, with ``ReadShared`` in the even entries and then in the odd ones, after which no
       ``MData`` may arrive for any of them; deliveries dropped by an emulator reset, then the same lines
       read again; ten state changes while the emulator side is held in reset, counted in
       ``NOTICES_DROPPED``; ``STATUS`` bit 16. In ``answers and reset``, ``MEvict`` of a UC line with
       tag 19 and 4 ns later with tag 20, then ``rst_emu_n`` for 12 ns from 2.7 ns after the second word
       is taken. Then ``MRead``, ``MReadUnique``, ``MWrite`` and ``MEvict``, each behind an ``MEvict``
       of its line, with the reset 0 to 33 ``clk_emu`` cycles after the request. Nothing may answer a
       request taken before the reset
     - R6, R7, C2, P5, orphaned entries, dropped notices, answers across the reset
     - latency
   * - ``reset_cfg``
     - ``rst_cfg_n`` asserted just after ``cfg_ack`` rises, with model traffic running; registers at
       their reset values in the first access after release; core traffic unaffected
     - R7, configuration reset
     - latency
   * - ``starvation``
     - An ``MRead`` miss alone gives the path from its word to ``ReadShared`` with no snoop in the
       way. Then ``SnpShared`` to lines not held every two cycles, and a second ``MRead`` miss 80 cycles
       into the stream. Its ``ReadShared`` must leave within that path plus 34 cycles, the wait that
       :doc:`specification` allows a request in the transmitter's header register, while every snoop
       keeps its latency bound. The run gives up 64 cycles past the bound. In ``request in stall``,
       six reads have their fills held, and another ``MRead`` miss is sent 40 cycles into a new snoop
       stream. 20 cycles after its word is taken, ``lnk_tx_ready`` is held low for 200 cycles, and the
       held fills are released 60 cycles into the stall. From the second edge after a beat starts to
       wait at ``lnk_tx``, ``lnk_rx_ready`` must be high at every edge of the stall except the one after
       a snoop is taken, and all six fills must be taken before the stall ends. The request must not
       leave before the stall, and its ``ReadShared`` must be taken within 34 cycles of the edge at
       which ``lnk_tx_ready`` rises again, while the snoop stream goes on
     - Request progress among snoops, D7
     - latency, request wait

Model-checking cases
--------------------

Every counterexample of :doc:`model_checking` is a directed section of a run. The section name is the
label that the run prints. P1 and P4 are rules for the home agent, so the bench's home agent obeys
them (see Home agent and accelerator model) and the section checks the engine's outcome under that
order. The ``copyback sent`` section of ``snoop_races`` already had the P4 stimulus, but no other agent
wrote the line, so a late ``CopyBack`` could not be told from a discarded one.

.. list-table::
   :header-rows: 1
   :widths: 7 24 69

   * - Case
     - Run and section
     - What is checked
   * - P1
     - ``snoop_races``, ``P1 fill snoop``
     - ``MReadUnique`` misses and its fill is held. The fill is released and ``SnpUnique`` (then, on a
       second line, ``SnpShared``) is queued at the same edge. The run fails unless the snoop was due
       while the ``CompData`` waited and is taken after its last beat. The response must be ``SnpResp`` I
       (SC for ``SnpShared``) computed from UC, and ``MData`` UC must come before ``MNotice`` I (SC).
   * - P2
     - ``notices``, ``P2 reads in queue``
     - ``stop_ack`` is withheld while eight reads wait for held fills, two of them misses on full sets
       whose victims queue ``MNotice`` I. Of 60 ``SnpUnique`` to UC lines at most 54 (64 items less 8
       deliveries and 2 notices) may be taken before the snoops stop for 300 cycles. The controller may
       never hold more SNP credits than six less the unanswered snoops. After ``stop_ack`` every notice
       and ``MData`` must arrive, and ``NOTICES_DROPPED`` must read 0.
   * - P3
     - ``snoop_races``, ``P3 evict and miss``
     - A UC line B in way 0 of an empty set, and then in way 3 of a full set: ``MWrite`` B, ``MEvict``
       B and ``MRead`` A to the same set are sent back to back, and the home agent answers after one
       cycle. In the reference model A takes B's way. The ``CopyBack`` of B must carry the written data. An ``MRead`` of A
       (a hit, read from the data array) and of B (a miss, filled from memory) must return their lines.
   * - P4
     - ``snoop_races``, ``P4 stale copyback``
     - ``MEvict`` of a UD line, ``Comp`` held, ``SnpUnique`` answered ``SnpRespData`` I with the line.
       Another agent then writes the line, and the ``CopyBack`` is completed and discarded. A later
       ``MRead`` must miss and return the other agent's data.
   * - P5
     - ``reset_emu``, ``P5 drop delivery``
     - Three ``MRead`` misses are filled while ``emu_out_ready`` is low, so at least one delivery waits in
       the model queue (``STATUS`` pending count at least 1). ``rst_emu_n`` is pulsed. Afterwards no
       old ``MData`` may arrive, the pending count must read 0, and an ``MRead`` of each line must hit and
       return it.
   * - T1
     - ``snoop_burst``, ``T1 T2 same line``
     - UD line, ``SnpShared`` and a second ``SnpShared`` offered and taken exactly 2, 3 and 4 edges
       later. Both must answer ``SnpRespData`` SD with the line, within the latency bounds, and only one
       ``MNotice`` SD may arrive, which is the port's view of a single state write.
   * - T2
     - ``snoop_burst``, ``T1 T2 same line``
     - The second ``SnpShared`` is offered at edge 1 and must be taken at edge 2, so ``lnk_rx_ready`` is
       low at edge 1. Both responses are ``SnpRespData`` SD within 7 cycles, measured with credits and
       ready present.
   * - T3
     - ``store_race``, ``T3 claim and fill``
     - See below.
   * - T4
     - ``refusal``, ``T4 grant and fill``
     - A refused ``CopyBack`` and a read with its fill held. The ``CreditGrant`` is taken at edge 0,
       fill beat 0 is taken at edge d and ``lnk_tx_ready`` is low at one edge r. The first trial is
       the model's d = 1, r = 2. The engine loads the replay's first beat about seven edges after the
       grant, so the other 17 trials sweep d from 1 to 9 and r = d+1 or d+2. These put the stall
       between the two ``CopyBack`` beats while the fill's beats are written. Both beats must be
       consecutive, with the refused data, and the fill's line must reach the model.

The write-queue and claim rules of T3 are seen at ``lnk_rx`` only through ``lnk_rx_ready``. Each
trial prepares a UC line X and six reads whose fills are held. The trial then sends ``MWrite`` X and
offers ``SnpUnique`` or ``SnpShared`` X at a fixed offset from the write's header word. The held
fills are released either 14 cycles after the header, so that their beats stream across the claim,
or one cycle after the snoop. The bench takes the claim as the first run of at least three low
``lnk_rx_ready`` edges after the header. Because the claim ends at L+2, L is its last edge less two.
The run fails if no such run is found, or if a snoop is taken at L-2 or L-1. It also fails unless
the trials together have offered the snoop at L-3, at L to L+4 and once at L-5 or earlier, and a
fill beat at every edge from L-2 to L+3. A snoop offered at L-2 or L-1 is taken there and so moves
the issue. A state-changing snoop taken at L-4 queues its tag write at L-1, which takes slot L ahead
of the model operation. For a snoop to X these three offsets therefore cannot occur. Both orders of
the race must appear and agree as in the R1 trials. The filled lines are read back from the data
array at the end.

Fill beats against snoop reads
------------------------------

Every data macro serves all 256 sets, so a fill beat for set A can be due in the same cycle as a
snoop's read of the same way in set B. The ``snoop_races`` run makes this happen on purpose. Each trial
puts a UD line in way w of set B and holds the fill of a read whose miss reserved way w of set A (the
first invalid way, after w valid lines). The home agent takes the snoop at edge t and releases the held
fill so that its beat 0 is taken at t+2 and beat 1 at t+3, which puts the beat-0 write on the snoop's
west read (E3) and the beat-1 write on its east read (E4). The bench fails the run if beat 0 is not
taken at the planned edge, so the collision cannot be lost silently.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Way
     - Snoop
     - Fill beat 0 taken at
     - Purpose
   * - 0
     - ``SnpShared`` (UD to SD)
     - t+2
     - Both beats on the snoop's reads
   * - 1
     - ``SnpUnique`` (UD to I)
     - t+2
     - Same, with the line invalidated
   * - 2
     - ``SnpShared``
     - t+3
     - Beat 0 written while only the east half is read
   * - 3
     - ``SnpShared``
     - t+2, and a second fill to way 3 at t+4
     - A held beat followed at once by the next fill's beats

The snoop response must carry set B's line, every filled line is read back afterwards by the model
(``MRead`` hits, served from the data array), the snooped lines still held are read by the model and
then snooped with ``SnpUnique`` for their data.

Pending-table CAM sweep
-----------------------

The snoop responder acts on a CAM match only when the matched entry is a ``CopyBack``, so the sweep in
``snoop_races`` fills every one of the 24 entries with a sent ``CopyBack`` whose ``Comp`` the home agent
holds back. Entry e holds the e-th ``CopyBack``, because all entries are free before the sweep and the
lowest free one is taken. Each line is then snooped and must return ``SnpRespData`` I with its data.
After the completions the same lines are snooped again and must return ``SnpResp`` I, so a freed
entry never matches. The sweep runs twice, the second time on the bitwise complements of the first
24 addresses, so every address bit of every entry is compared both as 0 and as 1. The addresses come
from a fixed pseudo-random draw, each in a set with a free way.

The phases of a reset in mid-traffic are checked loosely: every message must still be well formed,
answer an outstanding request, and carry the line as memory holds it (only clean lines are used
there). The lines touched are then invalidated by ``SnpUnique`` before exact checking resumes.

Tag parity run
--------------

Only the engine writes the tag words, so no stimulus at the ports can make a parity error. The bench
``ra_parity_tb`` therefore holds ``ruteng_ra_tb`` as its instance ``bench`` and flips one bit of a
stored tag word in the storage array of the ``fakeram7_256x34`` model, through a hierarchical
reference into ``bench.dut``. The sign-off bench may not reach inside the design, so this bench stays
out of ``design.json`` and is built under its own top. Its run, ``test=parity``, comes from
``tests/parity/make_parity_case.py``. The script uses the reference model and the case writer of
``model/make_cases.py``, adds the parity outcomes that the reference model leaves out, and writes
``tests/cases/parity.stim.hex``, ``parity.expect.hex`` and ``parity.plusargs``. The plusargs name each
corrupted word (``+corruptN=PHASE,LINE,BIT,REPAIRED``): the bit is flipped at the start of that phase
in the way that holds the line, and with REPAIRED set the way must hold state I with even parity when
the next phase starts.

The expected outcome is the one that :doc:`interface` states. The way with the error counts as
invalid, the snoop response is computed from the other ways with ``error`` (header bit 51) set, and
the way is written invalid. The error is counted in ``PARITY_ERRORS``, recorded in ``PARITY_SET``
(bits 7:0 set, bits 9:8 way) and reported by ``MParity``, whose address field gives the set in bits
25:18 and the way in bits 27:26. A model lookup that finds an error is repaired in the same way and
replayed. Every check of the other runs applies too, so each response must be exact and within the
latency bounds, and ``MParity`` must arrive inside a stop phase.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Section
     - Word corrupted
     - Checked
   * - ``parity snoop miss``
     - Bit 33 (parity) of way 2, the only way that holds a UC line
     - ``SnpShared`` to the line answered ``SnpResp`` I with ``error`` set, no ``MNotice``, and
       ``MParity`` for the set and way 2
   * - ``parity repaired``
     -
     - Way 2 holds state I with even parity. ``PARITY_ERRORS`` reads 1 and ``PARITY_SET`` the set and
       way 2. A second ``SnpShared`` to the line gets ``SnpResp`` I without ``error``, and the UC line
       in way 1 of the set answers SC as usual
   * - ``parity other way``
     - Bit 29 (tag) of way 3, while ``SnpShared`` hits a UD line in way 1 of the same set
     - ``SnpRespData`` SD with the line's data and ``error`` set, ``MNotice`` SD, and ``MParity`` for
       way 3
   * - ``parity way gone``
     -
     - Way 3 holds state I with even parity. ``PARITY_ERRORS`` reads 2 and ``PARITY_SET`` way 3.
       ``SnpUnique`` to the lost line gets ``SnpResp`` I without ``error``
   * - ``parity model read``
     - Bit 31 (state, UC read as SC) of way 1, then ``MRead`` of the line
     - ``MParity`` for way 1, then ``ReadShared`` for the line and ``MData`` with the filled line,
       because the lookup is replayed as a miss
   * - ``parity read back``
     -
     - ``PARITY_ERRORS`` reads 3 and ``PARITY_SET`` way 1. ``MRead`` of the line hits.
       ``CONTROL`` is written 0
   * - ``parity check off``
     - Bit 33 of way 0, a UC line, with the check off
     - ``SnpShared`` answered ``SnpResp`` SC without ``error``, ``MNotice`` SC, and no ``MParity``
   * - ``parity counters``
     -
     - ``PARITY_ERRORS`` still reads 3 and ``PARITY_SET`` is unchanged. ``CONTROL`` is set to 1 again,
       and a write to ``PARITY_ERRORS`` clears it while ``PARITY_SET`` keeps its value

Run ``make parity`` to build the bench with Verilator into ``build/parity`` (``PARITY_DIR`` moves it)
and run it. The bench prints each word before and after its bit is flipped, each snoop response with
its ``error`` bit and latency, each ``MParity`` and each access to ``CONTROL``, ``PARITY_ERRORS`` and
``PARITY_SET``. ``make ci`` includes this run. ``make parity-case`` rewrites the three case files.
``make test-parity`` runs the same case with ``+parity_skip``, which leaves every word intact. It passes
only when the run ends in ``BENCH FAIL`` with the first snoop answered ``SnpResp`` SC without ``error``
and ``MParity`` missing, so the run is seen to fail when no error is injected.

On 2026-12-24, with the RTL of commit 0a43c5a and the bench of commit 15e0e33 (both unchanged at
1a3ee5c), ``make parity PARITY_DIR=/var/cache/ruteng_ra/parity`` built in 30 s on four threads and passed
in 1,973 core cycles. The engine behaved as specified in all eight sections. The snoops that met a
parity error were answered after 5 cycles (dataless) and 6 cycles (with data), against bounds of 6
and 7. ``make test-parity`` passed, with its run failing on four errors as intended.

The run is made on the RTL only, because the hierarchical path names the model's array in the RTL
hierarchy. It is not among the sign-off runs, so the coverage and mutant figures below leave it out.

Mutants and coverage
--------------------

``signoff run signoff/ruteng_ra.toml --only bench,mutants`` draws 30 mutants over all modules and 20 in
control logic. On the present RTL and bench it catches 28 of 30 (the bar is 26) and all 20 in control
logic (``signoff run ... --only design,bench,mutants,coverage -j 4`` at commit 1c23f09, 247 s for the
mutants). One mutant of the first draw, bit 5 of the model port's ``free_snapshot`` stuck at 0, was
proved equivalent and replaced. The draw reaches the reset and framing logic of ``ra_emu_bridge``, the
orphan flag of ``ra_pending_table``, the op-state machine and queue rows of ``ra_model_port`` and the
request path of ``ra_link_tx``. It draws nothing from the request claim, the model port's void flag or
its free-space flags, so those are checked by the runs alone.

Five survivors of an earlier bench are caught by sections added for them: the orphan flag of one entry that misses ``ReadShared`` (the orphaned reads
of ``reset_emu``), the configuration handshake's perform enable inverted, which repeats the last access
in every idle cycle (the ``SNOOPS`` clear of ``config``), the ``CompData`` opcode test of the receive path
stuck at true (the two-beat malformed message of ``snoop_races``), and a stored and a looked-up address
bit of one CAM entry (the CAM sweep).

Two mutants survive, and no stimulus that the interface allows shows them at the ports. The sign-off
proof gives up on both within its time limit, so they stay counted as survivors.

- Bit 2 of the state forwarded from the second entry of the tag write queue (bit 40 of
  ``queue_entry[1]``). The queue never holds two writes. A snoop's write enters at its E3 and an
  install at the edge after the fill's last beat, and a write drains in any cycle without a snoop
  lookup. Because snoops are at least two edges apart, the beats of a fill are consecutive and no beat
  is taken at the edge after a snoop, no two writes enter at one edge, and a write held for one cycle
  by a snoop lookup drains before the next write can enter. Model operations are issued only while
  the queue is empty. A host that sends a snoop between the two beats of a fill, which the interface
  forbids, fills both entries and shows this mutant (a ``SnpResp`` of state I where SC is due). The
  bench does not send that stimulus, because the specification gives no expected result for it.
- A victim write granted on bank 1 of the line buffer in the cycle that writes a held beat
  (``line_buffer.bank[1].held_valid`` stuck at 0). A held beat exists only for a snoop of a buffered
  ``CopyBack``, and a victim's write request starts at L+5 for a model lookup at L, while no snoop is
  taken from L-2 to L+2. The victim write is therefore granted before any held beat is written.

A randomised stress of 1,240 trials near both conditions over 9 seeds, run outside the bench with
counters on the queue and on bank 1, never saw two queued writes, and saw 194 held beats on bank 1
with no victim write request in the same cycle (the closest was 2 cycles apart). The stress and the
counters are not part of the project, because the bench may not look inside the design.

``signoff run signoff/ruteng_ra.toml --only coverage`` on the present bench and RTL reaches 96.6% of
lines (1,328 of 1,375) and 94.4% of branches (621 of 658). The lines not reached are the tag parity
path in the directory, the snoop responder, the model port and the register file, ``MParity`` waiting
for three free items, a model operation waiting for a free item or for its decision, malformed model
requests (an unknown opcode or a wrong word count), the write queue with both entries full and its
bypass from the second entry, the ``test_mode`` bypass of the reset synchronizers, and the conversion
to ``Evict`` of a ``CopyBack`` already taken into the transmitter's header register. The ``CopyBack``
held off by the snoop stream in ``snoop_races`` is converted while it is still in the send queue.

Not covered
-----------

- The write queue never holds two writes under the interface's rules (see Mutants and coverage), so
  the bypass from its second entry and the ``lnk_rx_ready`` drop for a full queue are not reached.
- A snoop to a ``CopyBack`` that waits in the transmitter's header register is not reached, because
  the bench cannot see when the request leaves the send queue.
- Malformed model requests are not sent, because the interface does not say how the engine treats
  them.

- The tag parity error path is tested by the separate parity run only (see Tag parity run). It does
  not make a second error while an ``MParity`` waits in its holding register, which must be dropped and
  counted in ``NOTICES_DROPPED``, errors in two ways of one set at once, or state codes 6 and 7 stored
  with even parity, which need more than one flipped bit.
- A fill for an orphaned entry is installed as granted, but the bench only checks that its data never
  reaches the restarted model, and invalidates these lines with ``SnpUnique`` under loose checking.
- The counter values across a core reset are left open, so the bench clears them after one. The
  power-on reset is treated as a core reset, so every run expects ``MResetAll`` first.
- Received messages of class 3 and of class REQ, and malformed snoops, are sent only in the
  ``two-beat errors`` section of ``config``, one at a time on a quiet link.
- RSP receive credits are never exhausted, because the engine's credit pulse is high at the third rising
  edge after the message's last beat and the controller cannot outrun that.
- Counter saturation at 0xFFFF_FFFF, scan shift and ``test_mode``, and ``PENDING_ENTRIES`` other than
  24 are not run. The model queue near full is therefore run with 24 held reads only. The case of 40
  held reads and 60 snoops to UC lines needs a build with 40 entries, and the sign-off bench may not
  override the design's parameters.
- No run sends a model request while the model queue has no free item, so an operation never waits
  for its reservation.
- No run makes ``MParity`` wait for three free items. The parity run makes its errors with the model
  queue nearly empty, so the hold of ``MParity`` and ``MResetAll`` near a full queue is shown only by
  the reservation proof of :doc:`model_checking`.
- A two-beat SNP-class message with a valid snoop opcode is not sent. The engine takes it as a snoop
  on each beat, and the specification does not say how such a message is to be treated.
- The order of messages about different lines within a phase and the state field of requests other
  than ``CopyBack`` are not checked, because the interface does not fix them. The address field of
  ``MAck`` is not checked.
- Configuration accesses while the core is in reset are not made.
- The data words of an ``MData`` cut by a core reset are not compared with the line, because the
  interface does not say what the rest of such a message carries. Only its framing is checked.
- ``long reset`` cuts an ``MData`` after one or three words, with one stall of 40 ``clk_emu`` cycles.
  The ports do not show whether the second ``MData`` has reached the emulator FIFO when the reset
  falls, so the rule that nothing else is offered during the reset is tested only as far as that
  message is there. ``short reset`` places its 2 ns reset at two points of the ``clk_emu`` cycle.
- The core-reset checks of ``emu_out`` and of the stop phase allow four ``clk_emu`` samples for the
  reset to reach the emulator side, a figure derived from the synchronizer depth. No run places the
  assertion so that a message or a stop phase begins at the last edge of that window.
- In ``sweep request`` only the request offered at once after the release is taken before
  ``MResetAll`` and must go unanswered. The other twelve wait while ``emu_in_ready`` is held low, are
  taken after ``MResetAll`` and are carried out, and their answers are checked loosely.
- The ports do not show when a request enters the transmitter's header register, so the
  ``starvation`` run counts from the ``MRead`` word and subtracts the path of a miss on a quiet link.
  The extra cycles that a model lookup needs to claim its slot among snoops fall inside the bound of
  34, which makes the check looser than the specified bound by that amount. The run measures a wait of
  24 cycles.
- The specification states the request bound only while ``lnk_tx_ready`` is high, so
  ``request in stall`` counts the 34 cycles from the edge at which ``lnk_tx_ready`` rises after the
  stall. The run measures 7 cycles.
- ``request in stall`` holds ``lnk_tx_ready`` low for a fixed time. No run has a controller whose
  ``lnk_tx_ready`` waits on a receive transfer, as in review finding D7, so the run shows that the
  receive side is free during the stall but not the hang that a held claim would cause.
- The bridge has three guards against a notice word given outside an acknowledged stop phase (D6), and
  ``late ack`` depends on one of them, that ``stop_req`` rises only once ``stop_ack`` has fallen. A
  notice word loads only while ``stop_req`` and ``stop_ack`` are both high, which covers a one-cycle
  skew at a core reset between the stop request and the core flush. In the RTL both cross to the
  emulator side through synchronizers of the same length from the same ``clk_core`` edge, so no run
  opens that skew, and ``reset_core`` passes with this guard removed. The ``stop_ack`` returned to the
  core is gated by ``stop_req``. Without that gate the old ``stop_ack`` of ``late ack`` only delays
  the core's stop request until it falls, so the run passes then too.
