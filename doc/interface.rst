Ruteng-RA interface
===================

Ruteng-RA has four functional ports and a test port. The link port carries CCIX messages to and from
the transaction-layer controller on ``clk_core``. The emulator port carries the model's requests and
the engine's responses and notices on ``clk_emu``, and the stop handshake pauses the model while a
state change is delivered. The configuration port reads and writes the register file on ``clk_cfg``.
Every signal named here is sampled on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Main clock, 900 MHz (1.111 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``clk_emu``
     - in
     - 1
     -
     - Emulator clock, 250 MHz
   * - ``rst_emu_n``
     - in
     - 1
     - async
     - Emulator-side reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - Control clock, 100 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Configuration reset, active low
   * - ``lnk_rx_valid``
     - in
     - 1
     - core
     - Receive beat present
   * - ``lnk_rx_ready``
     - out
     - 1
     - core
     - Engine takes the beat at this edge
   * - ``lnk_rx_class``
     - in
     - 2
     - core
     - Message class of the beat
   * - ``lnk_rx_hdr``
     - in
     - 64
     - core
     - Message header, the same on every beat of a message
   * - ``lnk_rx_data``
     - in
     - 256
     - core
     - Line data beat
   * - ``lnk_rx_last``
     - in
     - 1
     - core
     - Final beat of the message
   * - ``lnk_rx_credit``
     - out
     - 3
     - core
     - One-cycle pulse per returned receive credit, bit = class
   * - ``lnk_tx_valid``
     - out
     - 1
     - core
     - Transmit beat present
   * - ``lnk_tx_ready``
     - in
     - 1
     - core
     - Controller takes the beat at this edge
   * - ``lnk_tx_class``, ``lnk_tx_hdr``, ``lnk_tx_data``, ``lnk_tx_last``
     - out
     - 2, 64, 256, 1
     - core
     - As for receive
   * - ``lnk_tx_credit``
     - in
     - 3
     - core
     - One-cycle pulse per transmit credit granted, bit = class
   * - ``emu_in_valid``, ``emu_in_ready``
     - in, out
     - 1, 1
     - emu
     - Model request word handshake
   * - ``emu_in_data``, ``emu_in_last``
     - in
     - 128, 1
     - emu
     - Request word and final-word flag
   * - ``emu_out_valid``, ``emu_out_ready``
     - out, in
     - 1, 1
     - emu
     - Response and notice word handshake
   * - ``emu_out_data``, ``emu_out_last``
     - out
     - 128, 1
     - emu
     - Response word and final-word flag
   * - ``stop_req``
     - out
     - 1
     - emu
     - Engine asks the model to stop
   * - ``stop_ack``
     - in
     - 1
     - emu
     - Model has stopped
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - Access request, held until the acknowledge
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 10, 32
     - cfg
     - Write flag, word address and write data, stable while ``cfg_req`` is high
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - One-cycle pulse that ends the access
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - Read data, valid while ``cfg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - tester
     - Scan shift enable, reset-synchronizer bypass; both 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - tester
     - Scan chain 0 on ``clk_cfg``, 1 to 6 on ``clk_core``, 7 on ``clk_emu``

A valid/ready port transfers a beat at every rising edge where both are high. The sender must hold a
beat stable until it is taken. Every handshake output (``lnk_rx_ready``, ``lnk_rx_credit``,
``lnk_tx_valid``, ``emu_in_ready``, ``emu_out_valid``, ``stop_req``, ``cfg_ack``) is forced low at the
instant its domain's reset asserts and stays low until the logic behind the port has left reset. No
port ever takes or gives a transfer while the logic behind it is in reset. The logic behind ``emu_in``
and ``emu_out`` is the emulator side of the bridge, which ``rst_core_n`` does not reset. After a core
reset it finishes the engine message it had begun and keeps ``emu_in_ready`` low until the model has
taken ``MResetAll`` (see Core reset below).

Link messages
-------------

A message is one beat or two. Every message that carries a line has two beats: beat 0 holds bytes 0 to
31 of the line and beat 1 bytes 32 to 63. ``lnk_*_last`` is high on the final beat. The data bus of a
dataless message is don't-care. ``lnk_rx_valid`` may fall between the beats of one message. No other
message may come between them.

.. list-table:: Message header
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - Operation, by class
   * - 9:4
     - ``txn``
     - Transaction identifier. For engine requests and their completions it is the pending-table entry.
       For snoops it is the home agent's identifier, which the snoop response returns unchanged.
   * - 47:10
     - ``address``
     - Line address, host address bits 43:6
   * - 50:48
     - ``state``
     - Granted state (``CompData``), state before eviction (``CopyBack``) or state after the snoop
       (snoop responses)
   * - 51
     - ``error``
     - Set in a snoop response when a tag parity error was found in the snooped set
   * - 63:52
     - reserved
     - Sent as 0, ignored on receive

.. list-table:: Line states
   :header-rows: 1
   :widths: 15 10 75

   * - State
     - Code
     - Meaning
   * - I
     - 0
     - Invalid
   * - UC
     - 1
     - Unique clean, the model may write
   * - UD
     - 2
     - Unique dirty, the model may write, the engine owes the data to memory
   * - SC
     - 3
     - Shared clean
   * - SD
     - 4
     - Shared dirty, the engine owes the data to memory

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 12 10 18 8 52

   * - Class
     - Opcode
     - Name
     - Beats
     - Direction and use
   * - REQ (0)
     - 1
     - ``ReadShared``
     - 1
     - Engine to home, read a line for the model in SC or UC
   * - REQ (0)
     - 2
     - ``ReadUnique``
     - 1
     - Engine to home, read a line in UC
   * - REQ (0)
     - 3
     - ``CopyBack``
     - 2
     - Engine to home, write back a dirty line (state UD or SD)
   * - REQ (0)
     - 4
     - ``Evict``
     - 1
     - Engine to home, a clean line has been dropped
   * - SNP (1)
     - 1
     - ``SnpShared``
     - 1
     - Home to engine, keep at most a shared copy
   * - SNP (1)
     - 2
     - ``SnpUnique``
     - 1
     - Home to engine, invalidate the line
   * - RSP (2)
     - 1
     - ``CompData``
     - 2
     - Home to engine, read data with the granted state (UC or SC)
   * - RSP (2)
     - 2
     - ``Comp``
     - 1
     - Home to engine, ``CopyBack`` or ``Evict`` is complete
   * - RSP (2)
     - 3
     - ``Retry``
     - 1
     - Home to engine, the request ``txn`` is refused and must be sent again after a grant
   * - RSP (2)
     - 4
     - ``CreditGrant``
     - 1
     - Home to engine, permission to send one refused request again (``txn`` is ignored)
   * - RSP (2)
     - 8
     - ``SnpResp``
     - 1
     - Engine to home, snoop answered without data
   * - RSP (2)
     - 9
     - ``SnpRespData``
     - 2
     - Engine to home, snoop answered with the line

A received message with class 3, an opcode that its class does not list, a ``CompData`` with a state
other than UC or SC, a ``CompData``, ``Comp`` or ``Retry`` whose ``txn`` names no entry waiting for it,
or a received ``SnpResp`` or ``SnpRespData`` is dropped and counted in ``PROTOCOL_ERRORS``.

Credits
-------

Each class has its own credits, counted in messages. A pulse on bit c of ``lnk_rx_credit`` gives the
controller one receive credit of class c, and the controller must hold a credit before it sends a
message of that class. In the same way a pulse on bit c of ``lnk_tx_credit`` gives the engine one
transmit credit, and the engine sends a message of class c only while it holds one. The controller
grants at most 255 transmit credits of a class that the engine has not used.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Receive class
     - Credits
     - Returned
   * - REQ
     - 0
     - Never. The engine receives no requests, and a REQ message is a protocol error.
   * - SNP
     - 6
     - When the snoop's response has left ``lnk_tx`` and the model queue can take one more notice
   * - RSP
     - 8
     - The credit pulse is high at the third rising edge after the edge that took the message's last beat

After a core reset the engine holds no transmit credits and the controller holds none of the engine's
receive credits. The engine returns its receive credits only when the directory sweep has ended, and
``lnk_rx_ready`` rises with them, unless a model operation claims those cycles. ``rst_core_n`` must also
reset the controller's message port and credit counts, and the controller must grant its transmit
credits only after the engine's first receive credit pulse, so that no grant is lost while the engine is
in reset. The engine accepts at most one snoop every two cycles: ``lnk_rx_ready`` is low in the cycle
after a snoop is taken. It is also low for a few cycles when a host request has waited 16 cycles for a
transmit edge, so that the request leaves within the bound of the specification (Snoop intake and
transmit reservation). This hold is released while a beat at ``lnk_tx`` waits on ``lnk_tx_ready``, so a
message offered under a receive credit is never held off by a transmit stall.

Snoops
------

A snoop is answered from the directory state of its line and from the pending table. The engine sends
no completion acknowledge, so the controller must never deliver a snoop ahead of a ``CompData`` for the
same line that the home sent before it. The link keeps order within a class, and the beats of one
message are consecutive. The response
leaves within the latency bounds of the specification whenever transmit credits and
``lnk_tx_ready`` are present.

.. list-table:: Snoop outcome by state
   :header-rows: 1
   :widths: 10 30 30 30

   * - State
     - ``SnpShared``
     - ``SnpUnique``
     - Notice to the model
   * - I
     - ``SnpResp`` I
     - ``SnpResp`` I
     - none
   * - UC
     - ``SnpResp`` SC, becomes SC
     - ``SnpResp`` I, becomes I
     - new state
   * - UD
     - ``SnpRespData`` SD, becomes SD
     - ``SnpRespData`` I, becomes I
     - new state
   * - SC
     - ``SnpResp`` SC
     - ``SnpResp`` I, becomes I
     - ``SnpUnique`` only
   * - SD
     - ``SnpRespData`` SD
     - ``SnpRespData`` I, becomes I
     - ``SnpUnique`` only

A snoop that finds its line in the pending table is answered as follows.

- A read whose fill has not arrived: ``SnpResp`` I. Such a snoop was sent before the home granted the
  read, and the fill that follows is installed in the state it grants.
- A read whose fill is being installed: the install is in the tag write queue, so the snoop sees the
  granted state and is answered from it as in the table.
- A ``CopyBack``: ``SnpRespData`` I with the line, from the data array if its beats are not yet in the
  line buffer and from the line buffer otherwise. A ``CopyBack`` that has not been sent (its first beat
  not yet loaded for ``lnk_tx``), or that was refused, is sent as an ``Evict`` instead. One already sent is completed as usual, and the home must
  complete a ``CopyBack`` from an agent it no longer records as a holder with ``Comp`` and discard its
  data. A ``CopyBack`` refused just after a snoop to its line was answered is sent again as
  ``CopyBack`` or as ``Evict``. Either is correct.
- An ``Evict``: ``SnpResp`` I.

A tag parity error in the snooped set does not delay the response. The way with the error is treated
as invalid, the response is computed from the other ways with ``error`` set, the way is written
invalid, and the error is counted and reported to the model by an ``MParity`` notice.

Refusal and replay
------------------

A ``Retry`` refuses the request named by ``txn``. The entry waits, and it is sent again when a
``CreditGrant`` is given to it. Each grant goes to the oldest refused entry, so refused requests are
sent again in the order of their refusal, one per grant. A grant that arrives while no entry is
refused is kept in a counter and used by the next refusal, which is then sent again at once. A
replayed ``CopyBack`` takes its data from the line buffer.

Emulator messages
-----------------

A model message is one header word, followed by four data words for ``MWrite`` and ``MData``. The data
words are the line's parts 0 to 3 (bytes 0 to 15 first). ``last`` is high on the final word.

.. list-table:: Emulator header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - Operation
   * - 11:4
     - ``tag``
     - Model tag, returned unchanged in ``MData`` and ``MAck``
   * - 14:12
     - ``state``
     - State granted (``MData``) or new state (``MNotice``)
   * - 17:16
     - ``status``
     - ``MAck`` status: 0 done, 1 refused for lack of permission
   * - 55:18
     - ``address``
     - Line address, host address bits 43:6; in ``MParity`` bits 25:18 give the set and 27:26 the way.
       In ``MData`` and ``MAck``, the line of the request.
   * - 127:56
     - reserved
     - Sent as 0, ignored on receive

.. list-table:: Model requests (``emu_in``)
   :header-rows: 1
   :widths: 10 15 10 65

   * - Opcode
     - Name
     - Words
     - Outcome
   * - 1
     - ``MRead``
     - 1
     - ``MData`` with the line and its state. A miss sends ``ReadShared``.
   * - 2
     - ``MReadUnique``
     - 1
     - ``MData`` in UC or UD. A miss sends ``ReadUnique``. A line held in SC or SD gets ``MAck``
       refused, and the model must evict it first.
   * - 3
     - ``MWrite``
     - 5
     - The line is written and becomes UD, then ``MAck`` done. A line not held in UC or UD gets
       ``MAck`` refused and is not written.
   * - 4
     - ``MEvict``
     - 1
     - The line is dropped (``CopyBack`` if dirty, ``Evict`` if clean, nothing if not held), then
       ``MAck`` done. No ``MNotice`` is sent.

.. list-table:: Engine messages (``emu_out``)
   :header-rows: 1
   :widths: 10 15 10 65

   * - Opcode
     - Name
     - Words
     - Meaning
   * - 1
     - ``MData``
     - 5
     - Line data for ``MRead`` or ``MReadUnique``
   * - 2
     - ``MAck``
     - 1
     - Completion of ``MWrite``, ``MEvict`` or a refused request
   * - 3
     - ``MNotice``
     - 1
     - The line's state has changed to ``state`` (SC, SD or I). Sent only while the model is stopped.
   * - 4
     - ``MResetAll``
     - 1
     - The engine was reset. Every line of the model is gone, and so is every request whose first word
       was taken before the model takes this word. Sent only while the model is stopped.
   * - 5
     - ``MParity``
     - 1
     - A tag parity error invalidated the named set and way. The model must drop every line it holds
       in that set. Sent only while the model is stopped.

Model requests are handled one at a time in the order they arrive. A request to a line that has an
entry in the pending table waits until that entry completes. Responses leave in the order the engine
produces them, so a model with several requests outstanding must match them by tag. Every message to
the model leaves in the order of the event that caused it, so ``MData`` for a line always precedes a
later ``MNotice`` for the same line.

A miss that needs a way of a full set evicts a victim first. The victim is the first invalid way, or
else the next way in round-robin order that has no fill pending. The round-robin pointer is shared by
all sets, starts at way 0 after a core reset, and moves to the way after each valid way that is evicted
for a miss. A free way's choice and ``MEvict`` leave it. The model receives ``MNotice`` I for the
victim.

Core reset
~~~~~~~~~~

The model cannot see ``rst_core_n``. It learns of a core reset from ``MResetAll``, which the engine
sends after its directory sweep, and the framing of both directions survives the reset.

- Every engine message is whole. A message that the model has begun to take is finished after the
  reset, each word held until it is taken, and the next message is ``MResetAll``. Messages not yet
  begun are dropped.
- ``emu_in_ready`` falls when the emulator side notices the reset, two or three ``clk_emu`` cycles
  after ``rst_core_n`` asserts, and stays low until the edge after the model takes ``MResetAll``, so
  no request word is taken in between. Words taken in the cycles before it falls are lost.
- If the reset cut a request message, the model finishes it once ``emu_in_ready`` is high again and
  the engine discards its remaining words.
- A request whose first word was taken before the model took ``MResetAll`` is dropped. It may have
  been answered before ``MResetAll``, and it is never answered after it. Every request whose first
  word is taken after ``MResetAll`` is carried out, so the model may reuse every tag at once.

The power-on reset is a core reset, so the model's first request is taken after the first
``MResetAll``. While ``emu_in_ready`` is low the model must go on taking words at ``emu_out`` and answer
the stop handshake.

After ``rst_emu_n`` the restarted model receives nothing that answers a request taken before the
reset. An ``MResetAll`` still owed from an earlier core reset is sent to the restarted model once its
side has left reset, and the restarted model's requests are held until it has taken that word, as
after a core reset.

Stop handshake
--------------

``stop_req`` and ``stop_ack`` form a four-phase handshake. The engine raises ``stop_req`` when a
notice (``MNotice``, ``MResetAll`` or ``MParity``) reaches the head of the model queue, which can be
while earlier ``MData`` or ``MAck`` words are still being sent. The model raises ``stop_ack`` once it
has stopped. The model must take words on ``emu_out`` while a request of its own waits on ``emu_in``,
as well as while it is stopped. The
engine sends notices only while ``stop_req`` and ``stop_ack`` are both high. When the next message is
no longer a notice, the stop phase closes: no further notice is sent in it, and ``stop_req`` falls once
every notice word of the phase has been taken at ``emu_out``. The model then lowers ``stop_ack`` and
resumes, and ``stop_req`` rises again only after ``stop_ack`` has fallen. A core reset ends an open
stop phase once any notice word already offered at ``emu_out`` has been taken, and at once if there is
none, even before ``stop_ack`` has risen. ``MData`` and ``MAck`` are sent whether or not the model is stopped.

Configuration port
------------------

An access starts when ``cfg_req`` rises and ends with a one-cycle ``cfg_ack``, after about ten
``clk_cfg`` cycles. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must be stable from the rise of
``cfg_req`` to ``cfg_ack``, and ``cfg_req`` must be low for at least one cycle between accesses. Read
data is valid while ``cfg_ack`` is high. Addresses are word addresses.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 22 8 15 45

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``IDENTITY``
     - RO
     - 0x5241_0001
     - Block identity and revision
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - Bit 0 enables the tag parity check. Other bits read 0.
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - Bit 0 directory sweep done, bits 13:8 pending entries in use, bit 16 emulator side in reset
   * - 0x003
     - ``PARITY_ERRORS``
     - RO, W clears
     - 0
     - Tag parity errors found
   * - 0x004
     - ``PARITY_SET``
     - RO
     - 0
     - Bits 7:0 set and bits 9:8 way of the last parity error
   * - 0x005
     - ``SNOOPS``
     - RO, W clears
     - 0
     - ``SnpShared`` and ``SnpUnique`` taken
   * - 0x006
     - ``REFUSALS``
     - RO, W clears
     - 0
     - ``Retry`` responses that refused an entry in Sent
   * - 0x007
     - ``NOTICES_DROPPED``
     - RO, W clears
     - 0
     - Notices dropped because the emulator side was in reset or the model queue was full
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x009
     - ``PROTOCOL_ERRORS``
     - RO, W clears
     - 0
     - Link messages dropped as protocol errors

Counters saturate at 0xFFFF_FFFF. Other addresses read 0, and writes to them are ignored. A write to
a read-only register other than a counter is ignored.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Snoop and model lookup in the same cycle
     - The snoop takes the directory slot; the model lookup waits.
   * - Snoop to a line whose state change (snoop, install or model write) is still in flight
     - The snoop sees the newer state through the write-queue bypass.
   * - Model lookup to a set with a state change in flight
     - The model lookup is replayed after the change is written.
   * - Model write and snoop to one line
     - Ordered by their directory lookups. A write looked up first is seen by the snoop; a snoop looked
       up first makes the write fail with ``MAck`` refused if it removed write permission.
   * - Snoop to a pending read, fill, ``CopyBack`` or ``Evict``
     - As in Snoops above.
   * - Two model requests to one line
     - In order of arrival. The second waits for the first's pending entry.
   * - Fill, victim and snoop accesses to one line-buffer bank in one cycle
     - Snoop reads first, then writes; a write that loses waits in the bank's holding register, which
       reads of its slot see.
   * - ``CreditGrant`` before its ``Retry``
     - The grant is kept and used by the next refusal.
   * - Several refused requests
     - Sent again in order of refusal, one per grant.
   * - Notices and data for one line
     - In the order of their events.
   * - Configuration access and core traffic
     - Free: a register read returns the value at some cycle during the access.
