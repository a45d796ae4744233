Ruteng-RA specification
=======================

Ruteng-RA is the CCIX request agent of the emulator host-interface chip. It holds up to 1,024 lines of
host memory for an accelerator model that runs in a hardware emulator, answers the home agent's snoops
from its own directory and data copy, and tells the model about every state change while the model is
stopped. It is one flat ASAP7 block with 23 SRAM macros, and its main clock runs at 900 MHz
(1.111 ns) at the SS corner (0.63 V, 100 C). The ports, message formats and registers are in
:doc:`interface`. This document gives the structure, the pipeline, the budgets and the rules that the
RTL, the reference model and the testbench share.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 56

   * - Unit
     - Instance
     - Clock
     - Contents
   * - ``ra_link_rx``
     - ``link_rx``
     - core
     - Receive register at the west edge, class and opcode decode, receive credits, ready control
   * - ``ra_link_tx``
     - ``link_tx``
     - core
     - Transmit credits, snoop response buffer, transmit reservation, arbiter, output register
   * - ``ra_directory``
     - ``directory``
     - core
     - Four tag macros, slot arbiter, tag compare with parity, write queue and bypass, victim choice,
       reset sweep
   * - ``ra_pending_table``
     - ``pending_table``
     - core
     - ``PENDING_ENTRIES`` entries: address CAM and control state in flip-flops, payload macro,
       send queue, refusal queue and grant counter
   * - ``ra_snoop``
     - ``snoop``
     - core
     - Snoop decision from directory state and CAM match, response header, notice
   * - ``ra_data_array``
     - ``data_array``
     - core
     - Sixteen data macros, way-selected reads and writes, local way mux, read-bus station
   * - ``ra_line_buffer``
     - ``line_buffer``
     - core
     - Two 64x256 macros (bank 0 beat 0, bank 1 beat 1), one row per pending entry, bank arbiter and
       holding registers
   * - ``ra_model_port``
     - ``model_port``
     - core
     - Model request decode, one model operation at a time, model queue, notice and stop control
   * - ``ra_emu_bridge``
     - ``emu_bridge``
     - emu, core
     - Two asynchronous FIFOs of eight 129-bit words, message framing across a core reset, request
       hold until ``MResetAll``, stop handshake synchronizers
   * - ``ra_config``
     - ``config``
     - cfg, core
     - Request-and-acknowledge crossing, register file

Every macro, clock gate and synchronizer is used through a wrapper: ``ra_sram_256x128``,
``ra_sram_256x34``, ``ra_sram_64x256``, ``ra_regfile_64x64``, ``ra_clock_gate`` (the kit's ICG cell
with its test enable on ``scan_en``), ``ra_sync`` (two flip-flops) and ``ra_reset_sync``.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Parameter
     - Value
     - Reason
   * - ``PENDING_ENTRIES``
     - 24
     - The plan's 32 covers a 64-cycle round trip at one line every two cycles. The first synthesis
       gave 82,487 cells at 32 and 80,091 at 24, both far above the planned 50,000, so the smallest
       accepted setting was chosen. It covers a 48-cycle round trip at the line rate, and the model's
       own miss rate needs far less. The number of outstanding host requests equals it.
   * - SNP receive credits
     - 6
     - A credit returns about ten cycles after its snoop is taken, so six keep one snoop every two
       cycles going. The response buffer has one line slot per credit.
   * - RSP receive credits
     - 8
     - Every response is taken at line rate, so the count only covers the controller's pipeline.
   * - Model queue
     - 64
     - One item reserved for each SNP credit, pending read and the model operation. At 24 entries the
       rest holds the notices of a 32-snoop burst.
   * - Tag write queue
     - 2
     - As planned

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Macro
     - Count
     - Word
   * - ``fakeram7_256x34``
     - 4
     - One per way, addressed by set (host address bits 13:6). Bits 29:0 tag (address bits 43:14),
       bits 32:30 state, bit 33 even parity over bits 32:0.
   * - ``fakeram_256x128``
     - 16
     - Part p of the line in way w, addressed by set. Beat 0 is parts 0 and 1, beat 1 is parts 2 and 3.
   * - ``fakeregfile_64x64``
     - 1
     - Pending-table payload, row = entry: opcode, model tag, way, granted state and flags
   * - ``fakeram7_64x256``
     - 2
     - Line buffer, row = pending entry, bank 0 holds beat 0 and bank 1 beat 1

A tag state code of 5 marks a way that is reserved for a fill in flight (the tag is already the new
line's). It counts as a miss for every lookup and cannot be chosen as a victim. Codes 6 and 7 never
occur and are treated as a parity error. Every macro has a registered read, so data is available in
the cycle after the edge that latches the address. The fakeram views have typical timing only, so
their paths carry a 10% derate and every figure that rests on them is an estimate.

Directory pipeline
------------------

The directory performs one operation per core cycle: a lookup of one set in all four ways, or a write
of one way. The slot goes, in this order, to the reset sweep, to a snoop lookup, to the oldest entry of
the tag write queue, and to a model operation. Tag writes come from snoops that change state, from
fill installs, from model writes and evictions, and from parity repair. They wait in the two-entry
write queue and drain in cycles that carry no snoop lookup.

Every lookup compares against the two queued writes and takes the newest state. Snoop lookups are two
cycles apart and a model operation starts only when no snoop was taken at the two edges before, so
every older state change has entered the write queue by the time a lookup compares at E2, and the
queue bypass alone gives the forwarding from older operations. The set and tag matches against the
queue are registered a cycle early, so only the macro compare and the final select follow the read. A snoop that matches takes the forwarded state.
A model lookup that matches a set with a state change in flight is replayed from its start. The CAM
match of all pending entries, including an entry allocated in the same cycle, is made at E2 together
with the tag compare.

The cycle numbers count rising edges of ``clk_core`` from the edge at which the snoop is taken at
``lnk_rx`` (E0) to the edge at which its first response beat is taken at ``lnk_tx``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Dataless snoop
     - Snoop with data
   * - E0
     - Taken into the receive register
     - Same
   * - E1
     - Decoded, set latched by the four tag macros, address in the stage-1 register
   * - E2
     - Tag compare with bypass, parity check and CAM match, registered together
     - Same
   * - E3
     - Response and new state registered, tag write queued
     - Also the hit way's beat-0 macros (or the line-buffer bank 0) latch the read
   * - E4
     - Response in the transmit output register
     - Beat 0 in the read-bus station at the west end of the centre channel, beat-1 macros latch
   * - E5
     - Taken at ``lnk_tx`` (bound 6)
     - Header and beat 0 in the transmit output register, beat 1 in the station
   * - E6
     -
     - Taken at ``lnk_tx`` (bound 7), beat 1 in the transmit output register

Snoop intake and transmit reservation
-------------------------------------

``lnk_rx_ready`` is registered. It is low in the cycle after a snoop is taken, while the tag write
queue is full, during the reset sweep, in the cycles that a model operation claims (see Model
operations), and while a waiting request claims the receive side (see below). Because at most one snoop
is taken every two cycles, the read bus carries at most one snoop line every two cycles and no two
snoops compete for an E3 slot.

A snoop taken at edge t owns transmit load edges from t+4. Snoop responses load the output register
in the order the snoops were taken, each at its earliest free edge: t+4 for a dataless response, t+5
and t+6 for a response with data. A request message loads the output register only at an edge that no
accepted snoop can still need. The transmitter therefore arms a request at edge a only if no snoop was
taken at edges a-5 to a-2 and, in the cycle before a, the response buffer is empty and no response
arrives. The request's first beat loads at a+1, and a ``CopyBack``'s second beat at a+2.

The bound follows from the two-cycle intake. The only conflict is a dataless response behind a data
response taken two cycles earlier: the data response loads t+5 and t+6, and the dataless snoop taken at
t+2 would load t+6, so it loads t+7 and is taken at t+8, six cycles after its arrival. A data response
never waits, because the earliest edges it needs (t+5 and t+6 for a snoop at t) are after every edge of
a snoop taken at t-2. Each path therefore keeps at most one spare cycle, as planned.

When ``lnk_tx_ready`` is low or no RSP transmit credit is held, responses wait in the response buffer,
which has one line slot per SNP credit and is bypassed when empty. An SNP credit returns only when its
snoop's response has left, so a stalled transmitter never loses a response and snoops stop when all
six credits are in use.

Request claim
~~~~~~~~~~~~~

A snoop every two cycles never leaves four edges free, so a waiting request claims the receive side.
When a request in the transmitter's header register has held a REQ transmit credit for 16 cycles
without being armed, the transmitter registers a claim. ``lnk_rx_ready`` is low from the next edge and
rises two edges after the request is armed. The snoops in flight then answer within their bounds, the
window clears, and the request is armed. The claim is withdrawn while the oldest buffered response waits
for an RSP transmit credit, and in the cycle after any cycle in which the output register holds a beat
that ``lnk_tx_ready`` does not take. In both cases the request cannot be armed until the transmitter
moves, and holding the receive side would only stop fills. The claim therefore never makes
``lnk_rx_ready`` wait on ``lnk_tx_ready``.

A request that enters the header register holding a REQ transmit credit has its first beat taken at
``lnk_tx`` within 34 core cycles, while ``lnk_tx_ready`` is high and the RSP transmit credits do not run
out. The cycles are counted from the edge at which it enters the header register, or from the edge at
which a REQ credit arrives if it enters without one.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Waiting with a credit, up to the claim at edge c
     - 16
   * - The last beat is taken at c+1. At most six snoops are owed a response (one per SNP credit), at
       most 12 beats, which load one per edge, so the response buffer is empty by c+13. The snoop
       window alone would allow arming from c+7.
     - 13
   * - Arming at c+14, the first beat's load and its take
     - 3
   * - A ``CopyBack``'s bank-0 read, made at the arming edge, loses to the model port's line-buffer
       accesses for at most two cycles. Its beat-1 read is made before it and is done by c+10.
     - 2
   * - Bound
     - 34

The claim only removes snoops, and the request still loads only at edges that no accepted snoop needs,
so both snoop latency bounds stand. Without a waiting request the intake is unchanged, so the line rate
of a snoop burst is unchanged. On a snoop every two cycles a claim stops the intake for eight edges
(from c+2 to c+9), which costs four snoops for each request that waits. A claim lasts longer only while
``lnk_tx_ready`` is low, because the responses ahead of the request cannot leave.

Model operations
----------------

The model port takes one request at a time from the emulator-in FIFO and turns it into one
directory operation, or two for a miss that needs a victim. A model operation issued at E1 = L claims
the cycles around it so that it never meets a snoop or a fill on a shared bus.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Operation
     - Uses
     - Claims
   * - Lookup for ``MRead`` or ``MReadUnique``
     - Read bus at L+3 and L+4 on a hit
     - No snoop taken at L-2 or L-1; ``lnk_rx_ready`` low at edges L, L+1 and L+2
   * - Lookup for ``MWrite``
     - Write bus at L+2 and L+3 on a hit
     - No snoop taken at L-2 or L-1; ``lnk_rx_ready`` low at edges L, L+1 and L+2
   * - Eviction of a victim or for ``MEvict``
     - Read bus at L+3 and L+4, line-buffer writes after
     - As for a read lookup

A model operation is issued at the first cycle in which no snoop was taken at the two edges before
and the tag write queue is empty. A lookup that matches a queued write is replayed at once. A lookup
whose line has an entry in the pending table waits until some entry is freed and is then replayed. A
parity error on a model lookup invalidates the faulty ways, queues ``MParity`` and replays the lookup.

A read hit's line is captured from the read-bus station into the model port's line register, and its
delivery enters the model queue. The model port takes its next request once that line has been sent.
An ``MWrite`` is collected into the same register before its lookup. A write hit writes
the array at fixed edges, so a snoop to the same line either sees the new data (its lookup is later)
or makes the write fail (its lookup is earlier and the model lookup is replayed and then refused).

A miss first needs a free way. If every way is valid, an eviction is made first: the victim's data
(when dirty) is read into the line-buffer row of a new ``CopyBack`` entry, an ``Evict`` entry is made
for a clean victim, the way is written invalid and the model gets ``MNotice`` I. A miss on a full set goes ahead only when two entries are free. The
victim's beats pass from the read-bus station through the model port's line register into the line
buffer as low-priority writes. The miss lookup is then made again, once both beats are in the buffer,
reserves the way (state code 5 with the new tag), and allocates a read entry. ``MEvict`` uses the same
eviction without a notice, and its ``MAck`` is queued when the victim's beats are in the buffer. An
``MWrite`` to a line already in UD writes the data and needs no tag write. A read is
sent only after every ``CopyBack`` taken from its way, for this miss or by an earlier ``MEvict``, has
both beats in the line buffer, so a fill can never overwrite the only copy of a dirty line. If every way
of the set has a fill pending, the miss waits.

Receive rules
~~~~~~~~~~~~~

A fill is taken beat by beat. Its first beat needs the named entry in Sent, and its last beat completes
the fill. A protocol error is counted once, on the last beat of the offending message, and a
REQ-class or class-3 message returns no credit. An RSP credit pulse is high at the third rising edge
after the edge that took the message's last beat. ``lnk_rx_ready`` falls after every SNP-class beat,
malformed or not.

Fill path and line rate
-----------------------

Each ``CompData`` beat is written from the receive register straight into the reserved way of the data
array (beat 0 in the west quadrants, beat 1 in the east), and into its line-buffer row in passing. In
the cycle after the last beat the install (tag and granted state) enters the tag write queue, and a delivery of the line
to the model enters the model queue. The model port then reads the line from the line buffer at the
model's pace, and the entry is freed when the model has the line.

Each data macro serves all 256 sets, so a fill beat can meet a read of the same way in another set.
Model operations keep fills away by their ready claim. A snoop cannot, because holding
``lnk_rx_ready`` low for it would halve the snoop intake, so the snoop's read wins and the fill beat
waits one cycle in the holding register of its half of the array (west for beat 0, east for beat 1).
A snoop reads the west half at E3 and the east half at E4, and snoops are at least two cycles apart,
and the beats of one message are never interleaved with another, so the held beat always finds its
half free in the next cycle. A reserved way is never a hit, so no read ever needs a held beat. The
install is queued at the edge after the last beat, and a held beat is written by the edge after that.
A model lookup that sees the install is replayed, and a snoop that sees it is taken at that edge or
later, so its reads come three and four edges after it, when the held beat is already in the macro.

The line rate is one line every two cycles in each direction (28.8 GB/s at 900 MHz).

.. list-table:: Resources per line
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flow
     - Directory slots
     - Data array
     - Line buffer
   * - Fill for a pending read
     - 1 install write
     - 2 beat writes
     - 2 writes, 2 reads later
   * - Snoop hit with data
     - 1 lookup, 1 write
     - 2 beat reads
     - none
   * - Dataless snoop
     - 1 lookup, 1 write if the state changes
     - none
     - none
   * - Model read hit
     - 1 lookup
     - 2 beat reads
     - none
   * - Model write hit
     - 1 lookup, 1 write
     - 2 beat writes
     - none
   * - Miss with dirty victim
     - 3 lookups or writes, 1 install write
     - 2 reads, 2 writes
     - 4 writes, 4 reads

The receive side reaches the rate on a burst of fills for reads already pending: two beats every two
cycles, one install write per line. The transmit side reaches it on a burst of snoops that hit with data,
one every two cycles, which costs two directory slots per line. Fills and snoops share the receive beats,
so the two bursts are measured apart. The model sends at most one request per emulator cycle (3.6 core
cycles), so a miss stream from the model stays well below the line rate.

Line buffer
-----------

Each bank is a single-port macro. The accesses of one bank are served in this order: a snoop read of a
buffered ``CopyBack`` (at E3 for bank 0, E4 for bank 1), a held write, a fill write, a victim write, a
delivery read to the model, and a read for sending a ``CopyBack``. Each bank has a one-beat holding
register. A fill write that loses its cycle waits there and is written in the bank's next cycle
without a snoop read. Reads other than the snoop's are granted only while nothing is held, so no read
ever needs the held beat. Fills never write one bank in two consecutive cycles, so the holding register
is always free again before the next fill beat.

A ``CopyBack`` is sent from the line buffer. The request is taken from the send queue into the
transmitter's header register, and bank 0 is read at the edge at which the request is armed, so that
the beat is ready for the load at the next edge. The load is made only when no snoop was taken three to
six edges earlier and the response buffer is empty (see Snoop intake and transmit reservation). A
request sent from the line buffer has both beats read into the transmit side, in cycles when their
banks are free, before its first beat loads the output register, so a stall between its beats never
moves a read onto a fill's write.

Pending table
-------------

An entry holds one host request.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - Free
     - Unused
   * - Buffering
     - ``CopyBack`` whose victim beats are not both in the line buffer yet
   * - Ready
     - In the send queue or the transmitter's header register, waiting for a REQ transmit credit and a
       free transmit edge
   * - Sent
     - First beat loaded into the transmit output register, waiting for ``CompData``, ``Comp`` or
       ``Retry``
   * - Refused
     - In the refusal queue, waiting for a ``CreditGrant``
   * - Filling
     - ``CompData`` beats arriving
   * - Delivering
     - Line installed, waiting in the model queue
   * - Orphaned
     - Flag: the emulator side was reset, so the entry completes its host transaction and sends nothing
       to the model

A read entry goes Ready, Sent, Filling, Delivering and Free. ``CopyBack`` goes Buffering, Ready,
Sent and Free on ``Comp``; ``Evict`` goes Ready, Sent and Free. A ``Retry`` moves a Sent entry to
Refused at the tail of the refusal queue, and each ``CreditGrant`` moves the head back to Ready. A
grant counter keeps grants that arrive while the refusal queue is empty. The send queue is in order of
arrival in Ready. A read and the eviction that makes room for it are allocated together, and the model
port waits while fewer entries are free than it needs.

Model queue
-----------

Everything the engine sends to the model goes through one in-order queue of 64 items: deliveries
(entry number), acknowledges (tag and status), notices (address and new state), ``MResetAll`` and
``MParity``. A push is registered before its row is written and the head item is held in a register,
so an item reaches the emulator FIFO two core cycles after its event. Items are queued when their event happens, so the order to the model follows the order
of events. The engine raises ``stop_req`` when a notice reaches the head of the model queue, which
can be while earlier ``MData`` or ``MAck`` words are still being sent, and sends the notice once
``stop_ack`` is high.

The queue never overflows, because every item is reserved before the event that makes it: each SNP
credit given to the controller, each pending read and each model operation reserves one item. The
queued and reserved items are summed in eight bits, which hold the largest value of every term, so the
sum never wraps. A pending read stays in the count of reads until the edge after its delivery is
queued, so the delivery enters the sum at that edge, when its row is written. No item is counted twice,
and the sum never exceeds 64.

Three registered flags tell whether at least one, two or three items are free. They are computed from
the sum and the grants of the cycle before, so no grant waits on the adder, and a released item is seen
free one cycle later. An SNP credit is returned only while one item is free. A model operation
reserves its item only while two are free if a credit is reserved in the same cycle, and one otherwise.
A snoop that needs no notice releases its item. ``MParity`` and ``MResetAll`` have no reservation, and
each is queued only while three items are free, so it never takes an item granted in the same cycle. A
parity notice waits in a one-entry holding register until then, and a second parity error found while
one is held is dropped and counted in ``NOTICES_DROPPED``. A delivery item carries the line address
and granted state, so the payload macro holds only the model tag. A snoop whose message is malformed
returns its credit at the third rising edge after its last beat, as an RSP message does, and keeps its
item.

Resets
------

Each domain's reset is asserted asynchronously and released through a two-stage synchronizer in its
own domain. Every other flip-flop has a synchronous reset or none: control registers are reset, and
wide data registers that are written before they are read are not. In ``test_mode`` the synchronizers
are bypassed so that the tester controls the resets. Every handshake output is gated by its domain's
asynchronously asserted reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Every core unit restarts. The directory sweeps its 256 sets to invalid (256 cycles), then the
       receive credits are returned and ``lnk_rx_ready`` rises. The pending table and the model queue
       are emptied, and every transaction with the host is lost, so the controller must be reset with
       the core. Both halves of both emulator FIFOs and of the configuration handshake restart empty,
       once the emulator side has finished the engine message it had begun. After the sweep the engine
       sends ``MResetAll``, because the model's lines and requests are gone. The emulator side takes no
       request word from the time it notices the reset until the model has taken ``MResetAll``. The
       registers return to their reset values, counters included. An open stop phase ends once the
       model has taken any notice word already held at ``emu_out``, and until then ``stop_req`` stays
       high and the flush waits. With no notice word held, ``stop_req`` falls even before ``stop_ack``
       has risen.
   * - ``rst_emu_n``
     - Both halves of both emulator FIFOs and the stop handshake restart. The model port drops any
       partly received message and every queued item, counting dropped notices. The model operation
       in progress still finishes, so its directory and pending-table effects stand, but it queues no
       ``MData`` or ``MAck`` and a read it allocates is orphaned. Entries waiting to deliver are freed,
       and reads still outstanding with the host are marked orphaned. An orphaned entry releases its
       model-queue item at the reset, and an orphaned read installs its fill as granted and sends
       nothing to the model. An ``MResetAll`` still owed from a core reset waits until the emulator side
       has restarted. The directory and data copy stay, so the restarted model finds the engine's
       lines as hits.
   * - ``rst_cfg_n``
     - Both halves of the configuration handshake restart, and the registers return to their reset
       values. Core traffic goes on.

The model cannot see ``rst_core_n``, so the bridge keeps the message framing of both directions across
a core reset, and ``MResetAll`` divides the model's requests into those that are dropped and those that
are carried out.

- The core side publishes the words of an engine message to the emulator side only once the message's
  last word is in the FIFO. Its publish pointer is a Gray count that steps once a cycle, has no reset,
  and keeps stepping while the core is in reset. The emulator side therefore always holds every word
  of a message it has begun. When it notices a core reset it keeps giving that message's words at
  ``emu_out``, each held until it is taken, and accepts the flush only after the last word has been
  taken. It begins no other message during the flush.
- The model port keeps a flag that ``MResetAll`` is owed, from the reset until the item is queued.
  The emulator side reads it through a two-flop synchronizer. Once it sees the flag outside its own
  flush, it holds ``emu_in_ready`` low until the model takes the ``MResetAll`` word at ``emu_out``.
  The hold is returned to the core through a two-flop synchronizer, and ``MResetAll`` is queued only
  while the core sees it. An ``MResetAll`` that was queued and then lost to a
  ``rst_emu_n`` is therefore never sent, and one that was not yet queued is sent to the restarted
  model with its requests held in the same way.
- The emulator side tracks the request message in progress. If a core flush cuts one, the rest of it
  is taken after ``MResetAll`` and discarded, so it is never decoded as a request.

A request whose first word was taken before the model took ``MResetAll`` gets no ``MData`` or ``MAck``
after it, and every request whose first word is taken after it is carried out. Because the power-on
reset is a core reset, the model's first request is taken after the first ``MResetAll``.

Clocks and scan
---------------

The three clocks are asynchronous to each other. Every crossing is a two-flop synchronizer, a
Gray-coded FIFO pointer, or data held by a synchronized handshake, and each has a ``set_max_delay`` of
one period of the faster clock. Each reset input has a ``set_max_delay`` of one period of its own
clock. Through the gates of the handshake outputs, where it reaches an output port, the bound is one
period plus the mean clock arrival at the registers, because the reset's input budget and the output's
budget both count from that arrival. Wide register banks have ICG clock gates. Scan is full: every
flip-flop outside the reset synchronizers is in a chain, each chain stays in one clock domain (chain 0
on ``clk_cfg``, 1 to 6 on ``clk_core`` and 7 on ``clk_emu``), and no chain ends on a synchronizer's
first stage. In the ``shift`` mode every clock runs at 100 MHz, ``scan_en`` is 1 and every clock gate is
open.

Timing budget
-------------

At 1.111 ns with 35 ps of setup uncertainty, 1,076 ps are left for a register-to-register path at SS.
A macro read costs 218 ps from clock to data (240 ps with the 10% derate) and 50 ps of setup, so the
longest macro path, beat 1 from the north-east pin channel to the west station (about 263 um), has
about 590 ps of wire and repeaters against 786 ps left. Link inputs arrive 450 ps after the clock, which
leaves about 590 ps to the receive register, so the receive and transmit registers sit at the west edge.

The clock trees are held to a skew of at most 5% of their period over the registers and macro clock
pins (55.6 ps for ``clk_core``), the share that the port registers are allowed at sign-off, and to an
insertion delay of at most half the period (555.5 ps for ``clk_core``). With 5% early and late derates,
the unshared part of a tree of that depth costs up to another 5% of the period.

Outline and RTL freeze
----------------------

The RTL was frozen at commit 0a43c5a. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, given in its commit message and its run record. The RTL changed after the
freeze for the failing tests of the ``notices``, ``config``, ``reset_core``, ``reset_emu`` and
``starvation`` runs, and the last change to ``rtl/`` is commit 906c11f.

The outline was derived from the frozen RTL and is fixed in the floorplan settings. It was kept for the
later RTL. The core holds the
cells as synthesized and scan-swapped plus the macros at 52% utilization, with a 1.3:1 aspect ratio and
the long side west to east, rounded up to whole rows and sites.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, synthesized and scan-swapped
     - 11,550.7 um2
   * - Macros (23)
     - 27,318.2 um2
   * - Core area at 52%
     - 74,747.9 um2, so 311.72 x 239.79 um at 1.3:1
   * - Core, on the grid (5,773 sites of 0.054 um, 889 rows of 0.270 um)
     - 311.742 x 240.030 um, 74,827.4 um2, 51.94% utilization
   * - Core margin on every side
     - 1.08 um
   * - Die
     - 313.902 x 242.190 um, 76,023.9 um2 (``die_area_um2`` at sign-off)
