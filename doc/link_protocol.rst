Link protocol
=============

The board sends its event stream to the DAQ as UDP over gigabit Ethernet and
takes register requests over the same link. The event stream is a byte
stream. Every event word is 8 bytes, most significant byte first, as in
doc/interface.rst, and the event builder appends events to a 32 MB ring in
SDRAM. Data packets carry consecutive pieces of that stream, each labelled
with its stream offset, so the DAQ can put them in order, see what is missing
and acknowledge what it holds. The acknowledgement frees ring space, and the
credit that comes with it limits how far ahead of the DAQ the board may send.
Register requests are numbered, so a lost, repeated or delayed request is
never executed twice.

Both halves of the protocol are checked in the Murphi model
``formal/link.m`` (see Model check below). The rules in this document are
the ones that the model checks.

Addresses and ports
-------------------

The board answers ARP requests for its own IPv4 address and never sends an
ARP request itself. It sends every frame to the MAC and IPv4 addresses that
it learned from the request being answered (register traffic) or from the
resync request that opened the current stream epoch (stream traffic). Frames
to other addresses, other IP protocols and other UDP ports are dropped. The
board never fragments and drops fragmented datagrams. The UDP checksum is
sent as zero and is not checked on receive, because the Ethernet FCS already
covers the frame and the event CRC covers the payload.

.. list-table::
   :header-rows: 1

   * - Item
     - Default
     - Note
   * - board MAC address
     - 02:00:00:00:00:10
     - register, locally administered
   * - board IPv4 address
     - 192.168.100.10
     - register
   * - board stream port
     - 50000
     - data, probes and resync answers leave from it, acknowledgements and
       resync requests arrive at it
   * - board register port
     - 50001
     - register and session-open requests arrive at it, replies leave from it
   * - DAQ stream port
     - source port of the resync request
     - latched per epoch
   * - maximum UDP payload
     - 1472 bytes
     - 1500-byte MTU less IPv4 and UDP headers

The destination of the stream (MAC, IPv4 address, UDP port) is latched from
the resync request that starts an epoch and, like the epoch, survives a
readout reset. Until the first resync request after configuration the board
sends no stream traffic. A restarted DAQ process must use the same address
and port as the one before it. A delayed request of the old process can
still start an epoch (see Findings and decisions), and the board's probes of
that epoch must reach the new process. The model has one DAQ endpoint and
does not check a DAQ that moves.

Stream offsets and the ring
---------------------------

The stream offset is a 32-bit byte count from the start of the stream, which
is the end of the last readout (evt) reset. It is always a multiple of 8.
Byte ``x`` of the stream is held at ring address ``x mod 2^25``. Offsets wrap
at 2^32 (about 119 s at 36 MB/s), and every comparison between two offsets is
made on their 32-bit difference read as a signed number, which is valid
because no two live offsets are more than 2^25 apart.

The board keeps five offsets, all in the evt domain and triplicated.

.. list-table::
   :header-rows: 1

   * - Name
     - Meaning
   * - W (write)
     - end of the last complete event written to the ring
   * - S (send)
     - next byte to put into a data packet
   * - H (high)
     - end of the data sent at least once, which is the end of the last
       packet in the packet table
   * - A (acknowledged)
     - everything below A has been received by the DAQ
   * - L (limit)
     - the DAQ accepts data below L (credit)

They always satisfy ``A <= S <= H <= W`` and ``W - A <= 2^25``. The event
builder writes an event of n words only when ``W + 8n - A <= 2^25``.
Otherwise it drops the event and counts it, as doc/interface.rst describes.
Advancing A is what frees ring space.

Packet formats
--------------

Every field is big-endian. Reserved bits are sent as zero and ignored on
receive. A packet whose type is unknown, whose length disagrees with its
type, or whose UDP length is shorter than its fields is dropped and counted
in the link error counter.
A register request with n outside 1 to 16 is dropped and counted in the
link error counter.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Direction
     - Port
   * - 0x01
     - data
     - board to DAQ
     - stream
   * - 0x02
     - probe
     - board to DAQ
     - stream
   * - 0x03
     - resync answer
     - board to DAQ
     - stream
   * - 0x04
     - resync request
     - DAQ to board
     - stream
   * - 0x05
     - acknowledgement
     - DAQ to board
     - stream
   * - 0x10
     - register request
     - host to board
     - register
   * - 0x11
     - register reply
     - board to host
     - register
   * - 0x12
     - session-open request
     - host to board
     - register
   * - 0x13
     - session-open reply
     - board to host
     - register

.. list-table:: Data packet (0x01) and probe (0x02)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type
   * - 1
     - stream epoch
   * - 2-3
     - payload length in bytes, a multiple of 8 from 8 to 1456 (0 in a probe)
   * - 4-7
     - stream offset of the first payload byte (S in a probe)
   * - 8-9
     - first-header offset: bytes from the first payload byte to the first
       event header word that starts in this packet, 0xFFFF when none does
       (always 0xFFFF in a probe)
   * - 10-11
     - reserved
   * - 12-15
     - W when the packet was formed, for the DAQ's backlog display only
   * - 16 on
     - payload, the stream bytes from the stream offset on

A payload of 1456 bytes is 182 event words, and the whole UDP payload is
then 1472 bytes.

.. list-table:: Resync answer (0x03)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type
   * - 1
     - new stream epoch
   * - 2-3
     - flags: bit 0 stream restarted (offsets began again at 0 after a
       readout reset), bit 1 unsolicited (sent by the board without a
       request), others reserved
   * - 4-7
     - start offset of the epoch, which is A when the epoch began
   * - 8-11
     - token of the request being answered, 0 when unsolicited
   * - 12-15
     - W when the answer was formed

.. list-table:: Resync request (0x04)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type
   * - 1-3
     - reserved
   * - 4-7
     - token, non-zero, chosen by the DAQ and fixed for the life of the DAQ
       process

.. list-table:: Acknowledgement (0x05)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type
   * - 1
     - stream epoch
   * - 2-3
     - reserved
   * - 4-7
     - acknowledged offset: the DAQ holds every stream byte below it
   * - 8-11
     - credit limit: the board may send stream bytes below it

.. list-table:: Register request (0x10) and reply (0x11)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type
   * - 1
     - number of operations n, 1 to 16
   * - 2-3
     - sequence number
   * - 4-7
     - session identifier
   * - 8i+8
     - operation i: command (0x01 read, 0x02 write) in a request, the same
       command in a reply
   * - 8i+9
     - zero in a request, status in a reply (0 done, 1 no such register,
       2 register is read-only, 3 the register's clock domain is in reset)
   * - 8i+10 to 8i+11
     - register address
   * - 8i+12 to 8i+15
     - data to write, or zero for a read; in a reply the data read, or the
       data written

The operations of one request are executed in order, and the reply has the
same number of operations. A request of n operations is ``8 + 8n`` bytes.

.. list-table:: Session-open request (0x12) and reply (0x13)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type
   * - 1
     - reserved
   * - 2-3
     - first sequence number of the session
   * - 4-7
     - session identifier, non-zero

The reply echoes the request.

Stream transfer
---------------

In normal operation the board sends data packets from S onwards while
``S < W`` and ``S < L``. A new packet takes as many whole words as are
available, up to 182 words and up to L. The board does not wait to fill a
packet beyond a flush time of 20 us. Each packet sent for the first time is
entered in the packet table (below) with its length and first-header offset,
and H moves to its end.

The DAQ keeps the epoch it is in and its expected offset X. It accepts a
data packet only when the epoch matches and the stream offset equals X. It
then moves X to the end of the packet and answers with an acknowledgement
``(epoch, X, credit limit)``. A data packet of the current epoch at any other
offset is not accepted, and the DAQ answers it with the same acknowledgement
of X. That answer is what recovers from a lost acknowledgement. A probe of
the current epoch is answered in the same way. The DAQ may also send an
acknowledgement on its own at any time, for example to grant credit after a
pause.

The credit limit never moves back within an epoch. The DAQ stops the board by
no longer advancing it (a pause), and when it grants credit again it grants at
least 1456 bytes beyond X, so that the next packet from the table always
fits.

On an acknowledgement ``(e, a, l)`` the board does the following.

* If e is not the current epoch, the acknowledgement is dropped.
* If ``a < A``, it is stale and dropped.
* If ``A <= a <= H`` and a is the start of a packet in the table or equals
  H, then A becomes a, the packets below a leave the table, S becomes
  ``max(S, a)`` and L becomes ``max(L, l)``.
* Anything else (a beyond H, or not on a packet boundary) is a protocol
  error. It is dropped and counted in the stream errors (LINK_STATUS[7]),
  and cannot happen with a correct DAQ.

Note that an acknowledgement may legitimately lie beyond S. After a replay
moves S back, acknowledgements for the packets sent before the replay are
still on their way, so the check is against H and not against S.

Timeouts
~~~~~~~~

The board runs one retransmission timer of 2 ms. It restarts whenever A
advances or a packet is sent, and on expiry the board acts as follows.

* Replay. If ``A < S``, S is set back to A, and the packets from A onwards
  are sent again from the packet table, with the same lengths and
  first-header offsets as before.
* Probe. Otherwise, if there is a packet to send (``S < H`` or ``S < W``) but
  it does not fit below L, a probe is sent. Its answer carries the current
  credit, so a lost credit grant cannot stall the link.
* Announce. While the board waits for the first acknowledgement of an epoch
  that it started itself, it sends the resync answer again.

The probe condition covers the replayed packets too. After a resync L equals
A while the table may still hold packets, and the first of them does not fit
until the DAQ grants credit.

The timer is the only source of retransmission on the board. The DAQ
retransmits only its resync request, every 10 ms while it waits for an
answer.

Packet table
~~~~~~~~~~~~

The board keeps, for each packet between A and H, its length in words and
its first-header offset in words, in a queue of 64 entries. The start of the
oldest entry is A, and every later start is the previous start plus the
previous length. A replay reads the queue from its head, so it restarts on a
packet boundary and sends the same first-header offsets as the first time.
An acknowledgement is checked against the same starts. When the queue is
full the board sends no new packet until an acknowledgement frees an entry.

The queue bounds the data in flight to 64 packets. With full packets that is
93,184 bytes, which keeps the link busy at the 76 MB/s readout rate for
acknowledgement round trips up to 1.2 ms. At low event rates packets are
short, but then the table is not what limits the rate. An entry is 8 bits of
length (1 to 182) and 8 bits of first-header offset (0 to 181, 0xFF for
none), 16 bits with 6 SECDED bits, in one block RAM.

Stream epochs and resync
------------------------

The stream epoch names one continuous agreement between the board and one
DAQ process about offsets. The board owns the epoch. It is 8 bits, voted,
and has no reset, so it keeps counting across a readout reset and starts at 0
only after configuration. Epochs are compared by their 8-bit difference read
as a signed number, so "newer" is valid while fewer than 128 epochs begin
within the lifetime of a packet on the network.

A DAQ process picks a non-zero token when it starts and keeps it. To start
receiving it sends resync requests carrying the token until an answer with
the same token arrives. On a resync request with token t the board does the
following.

* If the current epoch was started by token t, the board sends the resync
  answer again with A as the start offset, and changes nothing else.
* Otherwise it starts a new epoch: the epoch increments, its token becomes
  t, S becomes A, L becomes A (no credit), the destination is latched from
  the request, and the answer ``(epoch, A, t)`` is sent. The packet table is
  kept, so the first replay in the new epoch resends the same packets.

A readout (evt) reset empties the ring and sets W, S, H, A and L to 0. When
it ends, the epoch increments, the token is cleared and the board sends an
unsolicited answer (epoch, 0, token 0, stream restarted) on every timer
expiry until an acknowledgement of the new epoch arrives. Data is sent in the
new epoch only after that acknowledgement.

The DAQ treats resync answers as follows.

* While waiting with token t, it adopts only an answer that carries t, and
  drops data packets and probes.
* While running in epoch e, it adopts an answer of a newer epoch whatever its
  token, and answers a repeated answer of epoch e with an acknowledgement of
  X. An answer of an older epoch is dropped.
* Adopting an answer sets the epoch and X to the answer's fields and sends an
  acknowledgement with credit.

A data packet or probe of a newer epoch than the DAQ's own means that the
board moved on without the DAQ hearing it. The DAQ then sends a resync
request with its token, and the board answers it (again, or with a new
epoch). Packets of older epochs are dropped.

Register access
---------------

The host first opens a session with a session-open request. The session
identifier must compare newer than every identifier the host used before,
also across a restart of the host, so the host derives it from a clock that
does not run backwards (for example seconds since 1970 in 32 bits). Session
identifiers are compared by their 32-bit difference read as signed.

The board keeps the current session (none after a reg reset), the next
sequence number and one cached reply.

* Session-open with a newer session, or while the board has none: the session
  is taken, the next sequence number is set from the request, the cached
  reply is cleared, and the open is answered.
* Session-open with the current session: answered again, nothing changes.
* Session-open with an older session: dropped.
* Register request of another session: dropped.
* Register request with the next sequence number: executed, the reply is
  cached and sent, and the next sequence number increments (mod 2^16).
* Register request with the previous sequence number: the cached reply is
  sent again, if there is one.
* Any other sequence number: dropped.

The host keeps one request outstanding. It retransmits after 10 ms, and
after three retransmissions without a reply it opens a new session and gives
up the outstanding request, reporting its outcome as unknown. It never sends
that request again, because the board may have executed it.

After a reg reset the register port drops every request for a quiet time of
100 ms before it accepts a session-open, and counts each one in the dropped
requests of LINK_STATUS. The quiet time must exceed the
packet lifetime on the DAQ network, so no request sent before the reset can
reach the board after it.

Controller and pipeline
-----------------------

A, S, H, L, the packet table with its head, send and tail indices, the
position of the next event header, the epoch, the token and the announce flag
are owned by one controller in the evt domain (``readout_sender``). The
offsets, epoch and token sit in ``readout_pointers`` and the entries in
``readout_table``. Apart from the readout reset they change only through four
commands, each issued in one cycle and applied at the end of the next.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Issued
     - Writes
   * - resync
     - in IDLE, for a resync request with a new token
     - S and the send index back to A and the head, L to A, the token, and
       the epoch steps
   * - replay
     - in IDLE, on a timer expiry with ``A != S``
     - S and the send index back to A and the head
   * - acknowledge
     - at the end of the table walk, for an accepted acknowledgement
     - A and the head, S and the send index when the acknowledgement lies
       beyond S, L when it grows
   * - sent
     - when a data packet has been committed to the packet FIFO
     - S and the send index, and for a new packet also H, the tail, the next
       header and the table entry at the tail

The controller decides from registered copies of the state, in three stages.
The first holds the differences of the offsets and the flags taken from them
(words available below W, credit words below L, distance to the next header,
``S != H``, ``S != W``, table full, ``A != S``). The second holds the
candidate new packet (its length, whether it is ready, whether any credit is
open), and the third its first-header offset, whether the next replayed
packet fits below L, and the room in the packet FIFO. A new packet is taken
from the third stage only, where its length and first-header offset come from
the same candidate. The table is block RAM read through its own two
registers and a third behind the SECDED decoder, and it gets each index one
cycle ahead: the send index that the pointers load in the cycle, the head in
ACK_CHECK and the next walk index in WALK. So an entry appears two cycles
after the index that the controller sees, which is the send index in IDLE and
the walk index during an acknowledgement.

The stalls are these, and there is no bypass around them.

* After every command, and after every cycle outside IDLE, IDLE waits three
  settle cycles. The offsets change at the end of the command's cycle, and
  the third stage and the table entry show the new values exactly three
  cycles later, which is when IDLE may act again. The cycle after ACK_CHECK
  and after a walk step counts as a command, because the table was read
  ahead for a walk that may not come.
* Acknowledgements and resync requests wait in the one-slot crossing from rx
  until IDLE has settled. They come before answers, probes, timer actions and
  packets.
* An acknowledgement is latched in IDLE and checked one cycle later against
  the differences to A and H (ACK_WAIT). The walk over the table from the
  head then waits two cycles for each entry.
* Packets wait for room in the packet FIFO and for the rate budget.

Some signals are read directly: the epoch for the epoch check of an
acknowledgement, the token for a resync request, the announce flag, the
pending answer, probe and timer flags, the head and tail in the walk, and
A, S and the token in the header of a packet being formed. Once IDLE has
settled they equal the current state. W, the FIFO space and the rate budget
move without a command, so the decisions may lag them. W reaches the
pending flag one cycle late and the length of a new packet three cycles late.
W only grows between readout resets, so a late W gives a shorter packet and
never one beyond W.

So whenever IDLE takes the next event, every decision in front of it is the
one that the current state gives, and every event is handled as the rules
above state, one at a time. The pipeline model below checks this claim cycle
by cycle. Two readers outside the controller see its state late, and both
are safe for that reason alone.

* The event builder reads A for its room check. A only grows between readout
  resets, so a late A understates the room.
* The transmit side reads only packets that the controller has committed to
  the packet FIFO. A replay writes new packets and never changes one in
  flight.

Model check
-----------

``formal/link.m`` models the board's stream and register sides, one DAQ, one
register host and four channels, one per direction and port. A channel holds
up to two messages and loses, reorders and (once per run) duplicates them,
and a message sent into a full channel is lost. Timers may expire at any
time, which also covers a timer that expires while the answer is on its way.
The stream is three words long, a packet holds at most two, the table has two
entries, the ring holds two words and every credit grant is two words.
Offsets in the model count words, where the RTL counts bytes. The two readout
instances write different event layouts, so data that survives a readout
reset shows up at the DAQ.

Every receiver handles each message kind in each state explicitly, either by
acting on it, by dropping it where this document says so, or by an
``error`` statement. These errors are checked along with the properties
below.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Form
   * - stream delivered in order and exactly once within an epoch, from the
       readout instance of that epoch, with correct first-header offsets
     - assertions where the DAQ accepts a packet
   * - an acknowledgement never frees data that the DAQ of that epoch has not
       received, nor data that was never sent
     - invariant
   * - no register request is executed twice
     - assertion where the board executes a request
   * - no stall: with both stream channels empty, some rule of the protocol
       can still fire unless the stream is complete
     - invariant, plus Rumur's check for states with no enabled rule
   * - progress: from every reachable state the whole stream can still be
       delivered and acknowledged, and every register request completed
     - Rumur ``liveness``

The two halves share no state, and checking them together multiplies the
states without adding behaviour. A run of the whole model with both a DAQ
restart and a readout reset did not finish in ten minutes (57 million states),
so ``make -C formal model`` runs three configurations of the same file.

.. list-table:: Results of ``make -C formal model`` (two threads)
   :header-rows: 1

   * - Configuration
     - Faults allowed
     - States
     - Time
   * - stream_restart
     - one DAQ restart, DAQ pauses
     - 2,442,737
     - 64 s
   * - stream_reset
     - one readout reset, DAQ pauses
     - 3,817,082
     - 99 s
   * - registers
     - one host restart, one reg reset, one spare session-open
     - 391,978
     - 6 s

All three report no error. The target fails if Rumur or the C compiler is
missing, if a configuration does not apply to the source, if a verifier
reports an error or runs past 300 s.

What the model leaves out:

* a DAQ restart and a readout reset in the same run,
* more than two messages per channel, more than one duplicate per channel,
  and stream data beyond three words,
* epoch, sequence and session wrap-around (the model's counters do not wrap
  and the run fails if one exceeds its bound),
* the dropping of events when the ring is full (the model's builder waits,
  and the stream seen by the link is contiguous either way),
* timing, so the quiet time after a reg reset is represented by emptying the
  channel into the register port at the reset.

Sender pipeline
~~~~~~~~~~~~~~~

``formal/sender_pipeline.m`` models ``readout_sender`` cycle by cycle: the
controller states, the settle counter, the three decision stages, the three
read registers of the packet table with its index a cycle ahead, the
registers of the acknowledgement
check and walk, and the commands, applied by the pointers one cycle after
they are issued. In any cycle an acknowledgement or resync request may arrive
in the crossing slot, the timer may expire, the event builder may finish an
event, the packet FIFO or the rate budget may hold a packet back, and a packet
may be lost in the FIFO when it is finished. Acknowledgements carry the
current epoch or the one before, any offset, and any limit not below their
offset. The stream is three words long in two events, a packet holds at most
two words and the table has two entries. The run starts right after a
readout reset of an open stream, with the announcement pending.

In every cycle in which IDLE may act, the model works out what the
single-event controller does in the current state, following the rules of
this document with W as the stages see it, and requires IDLE to do exactly
that. It also checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - Checked
   * - an applied acknowledgement is of the current epoch, lies between A and
       H on a packet boundary, and moves S and L as the rules state
     - when the pointers apply it
   * - an acknowledgement is dropped only where the rules drop it
     - where the walk or the check drops it
   * - a packet never extends beyond L or W
     - when IDLE starts it
   * - a replayed packet starts at S with the length and first-header offset
       of the table entry there, and a new packet has the first-header offset
       of the event layout
     - when IDLE starts it
   * - the table is never written at an entry that is still between the head
       and the tail
     - when a new packet is decided and when the entry is written
   * - the table is never read at the entry that is written in the same
       cycle, which the block RAM leaves undefined
     - when the entry is written
   * - the offsets agree with the packets committed so far, and the table
       holds exactly those between the head and the tail
     - invariants
   * - the controller settles: outside a settled IDLE a bound on the cycles
       to the next settled IDLE falls in every cycle
     - assertion, plus Rumur's check for states with no enabled rule

With the last property and the check of every settled IDLE cycle, an event
that is waiting is always taken, so the pipeline cannot deadlock where the
single-event controller would not. Whether the protocol then makes progress
is the question that ``link.m`` answers. Rumur's own liveness check was tried
first and took more than three of the five minutes on its own, so the bound
takes its place.

.. list-table:: Result of ``make -C formal model`` for the pipeline (two threads)
   :header-rows: 1

   * - Model
     - States
     - Time
   * - sender_pipeline
     - 2,958,352
     - 54 s

It reports no error, and every ``cover`` in the model is reached, among them
a replayed packet after the first, a probe for a replayed packet that does
not fit, an acknowledgement beyond S, an acknowledgement of the epoch before,
a resync with packets in the table and a new packet held by a full table.
The RTL therefore holds to the single-event rules in this model.

What the pipeline model leaves out:

* a table of 64 entries and the wrap of its indices (two entries, indices
  that do not wrap), and offsets beyond three words,
* more than one resync that starts an epoch, and the readout reset itself
  (the run starts after one),
* the flush time, which is taken as expired, so a packet is formed as soon as
  a word is available,
* the latency of the ring, which delivers one word a cycle,
* SECDED errors in the table, the register side and the packet formats.

Planted faults
~~~~~~~~~~~~~~

``make -C formal model-bugs`` applies each ``formal/faults/*.sed`` to a copy
of the configuration named in it and requires the verifier to stop on the
property named in it. A time-out or a stop on anything else fails the target.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``epoch_kept_at_reset``: the readout reset keeps the epoch
     - delivery (data from another readout instance)
   * - ``ack_epoch_unchecked``: acknowledgements of any epoch are taken
     - acknowledgement invariant
   * - ``open_resets_session``: a repeated session-open restarts the sequence
     - register request executed twice
   * - ``no_probe``: no probe on a credit stall
     - stall invariant
   * - ``probe_only_when_idle``: probe only when ``A = H``
     - stall invariant
   * - ``answer_not_repeated``: a repeated resync request is not answered
     - stream liveness
   * - ``open_not_repeated``: a repeated session-open is not answered
     - register liveness
   * - ``ack_checked_against_send``: acknowledgements checked against S
     - error rule, acknowledgement beyond the data sent
   * - ``replay_repacketized``: replayed packets formed afresh
     - error rule, acknowledgement beyond the data sent
   * - ``settle_two_cycles``: IDLE waits two settle cycles
     - decision differs from the current state
   * - ``length_from_stage_two``: a new packet's length from stage 2
     - wrong first-header offset
   * - ``ack_without_stall``: IDLE takes an acknowledgement before it has
       settled
     - acknowledgement of another epoch applied
   * - ``walk_wait_one``: the walk waits one cycle per entry
     - acknowledgement dropped wrongly
   * - ``table_full_late``: the table counts as full only beyond its depth
     - table entry overwritten while live
   * - ``table_ahead_ignored``: the cycle after a walk that read the table
       ahead does not count as a command
     - packet sent beyond the credit limit

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The model settled the following points. Each counterexample is kept as a
case in ``tests/cases/link/``.

* An acknowledgement can lie beyond S after a replay, so it is checked
  against H (``ack_beyond_send_after_replay``).
* A replay must resend the table's packets unchanged. Packets formed afresh
  end on other boundaries, and the DAQ's acknowledgements then land off or
  beyond the board's packets (``replay_keeps_boundaries``).
* A probe that only fires when A equals H misses the stall after a resync,
  where L is reset to A but the table still holds packets, so the probe
  condition is "the next packet does not fit" (``probe_after_resync``,
  ``lost_credit_grant``).
* The epoch must move on at a readout reset. Otherwise a delayed
  acknowledgement or data packet of the old stream is taken as part of the
  new one (``readout_reset``), which is why the epoch register has no reset.
* A repeated resync request with the same token gets the answer again rather
  than a new epoch, and a repeated session-open with the current session gets
  the reply again without touching the sequence number
  (``lost_resync_answer``, ``lost_open_reply``, ``repeated_session_open``).
* A delayed resync request from a DAQ process that has since restarted opens
  an epoch that the current DAQ never hears of. We accept this, because the
  board's next probe or data packet of that epoch makes the DAQ ask again
  (``stale_resync_request``, ``stale_ack_after_daq_restart``). The first run
  of the model stopped here, with the stream fully delivered and the two
  sides in different epochs. The stall invariant now counts a fully
  acknowledged stream as finished whatever the epochs.
* A session-open of an older session is dropped, so a delayed open from a
  host that has since restarted cannot take the session back. This is why
  session identifiers must increase across host restarts. A host that opens
  a new session gives up its outstanding request instead of resending it.
* After a reg reset the board has no memory of the session. Without the
  quiet time a delayed session-open and request of the old session would be
  executed again.

The pipeline model found one fault in the RTL, in the first read-ahead of
the table (the last point below). Its planted faults show why each stall is
there.

* Three settle cycles are exactly enough. With two, IDLE acts while the third
  stage still holds the candidate formed before the last command. The first
  stop is a packet one word shorter than a credit grant allows. With that
  check turned off, the model goes on to a two-word packet at 2, sent right
  after a two-word packet at 0 while L and W are at three words
  (``settle_two_cycles``).
* IDLE compares the epoch of an acknowledgement directly, and a resync steps
  the epoch two cycles after IDLE takes it. Without the stall on the crossing
  slot, an acknowledgement of the old epoch right behind a resync request
  frees data in the new epoch (``ack_without_stall``, case
  ``ack_behind_resync``).
* The walk must wait for both read registers of the table. With one cycle it
  compares the acknowledgement with an entry read for another index, and an
  acknowledgement that frees the first packet in the table is dropped
  (``walk_wait_one``, case ``ack_frees_first_packet``).
* A new packet must take its length and first-header offset from the same
  stage (``length_from_stage_two``), as ``replay_keeps_boundaries`` showed in
  the RTL.
* When the table moved to block RAM and was read a cycle ahead, the first
  version let IDLE act three cycles after a walk that refused an
  acknowledgement. The walk had read the entry past its last step, and the
  fit of that entry reached the third stage one cycle after IDLE settled, so
  a replayed packet went out beyond L. The cycle after ACK_CHECK and after a
  walk step now restarts the settle cycles (``table_ahead_ignored``, case
  ``ack_inside_packet_after_resync``).

Test cases
----------

Each file in ``tests/cases/link/`` is one message sequence for the top-level
testbench, which plays the DAQ, the register host and the network against
the board. A case starts from configuration, so the first epoch is 1 and
stream offsets start at 0. Lines starting with ``#`` are comments, and every
other line is one step, taken in order.

.. list-table::
   :header-rows: 1

   * - Step
     - Meaning
   * - ``event bytes=n``
     - the board writes one event of n bytes (16 is a header and a trailer)
   * - ``daq send <packet> <fields>``, ``host send <packet> <fields>``
     - the testbench sends the packet to the board
   * - ``board sends <packet> <fields>``
     - the next packet from the board must be this one, with these fields
   * - ``board none <packet>``
     - no packet of this kind leaves the board before the next step
   * - ``board timer``
     - the testbench waits for the board's retransmission timer
   * - ``board executed count=n``
     - the register bus saw n transactions since the case began
   * - ``reset readout``
     - the evt domain is reset alone
   * - ``deliver <name>``
     - a packet marked ``held=<name>`` earlier is delivered now
   * - ``board counts <counter>=n``
     - LINK_STATUS[2] (``ignored``), [3] (``errors``) or [4] (``overflows``)
       moved by n since the case began

A ``lost`` field means that the packet is checked but not delivered (from
the board) or not sent (from the testbench). On a sent packet ``port=n``
replaces the board's stream or register port, and ``operations=n`` gives a
register request n operations. ``held=<name>`` delays a
packet until its ``deliver`` step. Packet names are ``data``, ``probe``,
``resync_answer``, ``resync_request``, ``ack``, ``register_request``,
``register_reply``, ``session_open`` and ``session_reply``, and field names
follow the packet formats above (``first`` is the first-header offset and
``limit`` the credit limit, in bytes). The register used by the register cases
is any read-write register with no side effect, named ``scratch`` here.

Changes
-------

The first issue of this document probed only when ``A = H`` and replayed
when ``A < H``. The model shows the stall after a resync that this misses
(fault ``probe_only_when_idle``), so the timer now replays when ``A < S`` and
probes whenever the next packet does not fit.

The first issue also described a controller that reads the state in one
cycle and writes it in the next. The timing work on the sender turned its
decisions into three registered stages with settle cycles, so the section on
the controller now describes that pipeline, and ``formal/sender_pipeline.m``
checks it.
