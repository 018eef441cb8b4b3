Channel-logic rework
====================

The next version of the channel logic writes each sample's words into the
latency buffer as one typed row, without the bundle register, and serves
four channels with one matcher whose state lives in a context RAM. The
matcher forms the 29-bit raw words when it reads a row, and its 13-bit
sample indices give a trigger about 2,400 evt cycles to wait at L = 768,
against 90 today. The lookup takes its entries from the group's matcher,
reads its EBRs through their own output registers and protects every field
of its distributed RAMs with its own code.

The RTL, the model and the testbenches follow doc/specification.rst and
doc/interface.rst until this version is built. This document gives what
changes against them, why, and the figures that the new testbenches must
check. Its resource figures are estimates, and its rates are derived, not
measured. DR80 to DR89 of doc/design_review.rst are the faults found in an
earlier draft, each fixed here.

Front end and rows
------------------

The pairing gives its words in the cycle of the encoder outputs, five tdc
edges after the edge that sampled them (two line ranks, three encoder
stages), as today. The bundle register and its one-word-a-cycle output go.
The channel writes each sample's bundle into its latency buffer as one row
of up to two words in the next cycle, or it loses the bundle whole. A row
holds the 13-bit sample and, for each word, a type of 3 bits and the 20
bits of pairing and marker fields that the word is made of. The row
register between the pairing and the buffer (59 bits and a write flag)
loads in every cycle, because the buffer's write port sits in the EBR
column, far from the line, and the row's check bits are formed behind it,
next to the EBR.

A sample's bundle is written when the buffer's ready flop is set and the
bundle, with the overflow marker if one is owed, holds at most two words.
Otherwise every word of the sample is lost and added to the lost count, and
the overflow marker goes ahead of the next sample that is written, or alone
in the next sample that has no words of its own. The model's reference
writer applies this rule with the RTL's ready flag, as it applies the
bundle rule today. The words of a lost bundle are added to the count one
cycle later, which keeps the adder off the path from the pairing into the
row register, and a row taken in that cycle copies the sum into its marker.
While the buffer's write side is in reset the row register writes nothing
and the count is set to 1023, so the overflow marker comes with the first
sample after the release. The channel registers the buffer's reset flag
before it uses it, as today.

Outside an injection span a sample holds at most one word while pulses keep
the 25 ns resolution (Pulse model in doc/specification.rst), so an owed
marker and that word fit one row, and no physics word outside a span is
lost while the buffer is ready. Inside a span the pulser's own edges give at
most two words in a sample: its hit alone, both period markers of its second
sighting, or, for a pulse split across two samples, its hit with its rising
period marker. A third word needs a physics edge in the span or an owed
marker. The loss is counted, and the overflow marker that it produces makes
the engine refuse that injection and flags the same windows that the span
already flags. The bundle register lost the bundle behind a bundle of two
or more words, and the row loses a bundle of three or more, so both lose
words only inside a span. The bundle-register rule and its example under
Words in the latency buffer in doc/injection.rst give way to this rule, and
the overflow marker aged 13 to 15 of Model and engine there then follows a
lost bundle instead of a loss in the bundle register.

Row format
~~~~~~~~~~

A row is 72 bits, ``{ecc[7:0], data[63:0]}`` under the (72,64) code of
Memories below.

.. list-table:: Row data
   :header-rows: 1

   * - Bits
     - Content
   * - 12:0
     - ``k``, the 13-bit sample in which the row is written
   * - 15:13
     - type of the first word
   * - 35:16
     - payload of the first word
   * - 38:36
     - type of the second word, 7 when there is none
   * - 58:39
     - payload of the second word, zero when there is none
   * - 63:59
     - zero

.. list-table:: Word types and the raw word formed from them
   :header-rows: 1

   * - Type
     - Payload, bits 19:0
     - Sample of the word
     - Raw word bits 17:0
   * - 0, overflow marker
     - lost count in 9:0
     - ``k``
     - ``{0xF1, lost}``
   * - 1, first hit
     - ``{no_trail, back[2:0], lead_code, fall_code}``
     - ``k - back``
     - ``{lead_code, no_trail ? 0xFF : fall_code, back[2] ? 3 : back[1:0]}``
   * - 2, second hit
     - ``{rise_code, fall_code}`` in 15:0
     - ``k``
     - ``{rise_code, fall_code, 2'b00}``
   * - 3, rising period marker
     - period in 7:0
     - ``k``
     - ``{0xF2, period, 2'b00}``
   * - 4, falling period marker
     - period in 7:0
     - ``k``
     - ``{0xF2, period, 2'b10}``
   * - 5, unpaired edge marker
     - falling code in 7:0
     - ``k``
     - ``{0xF3, fall_code, 2'b00}``
   * - 6, injection marker
     - injection payload in 9:0
     - ``k - 4``
     - ``{0xF0, payload}``

``back`` is ``k - lead_k`` of the first hit (Edge pairing in
doc/interface.rst), 1 to 4, and 4 only for a timeout. Payload bits that the
raw word does not use are written as the pairing gives them and never read.
The words of a sample are the bundle of doc/injection.rst in its order, the
overflow marker first when one is owed, and the first of them goes in the
first half. The sample of a word is formed in 13 bits. The raw word is
``{sample[10:0], bits 17:0}`` and is no longer stored anywhere, so the line
"A raw word is 29 bits, written to the latency buffer with 7 SECDED bits"
of doc/interface.rst becomes "A raw word is 29 bits. The matcher forms it
from a latency-buffer row."

Two raw words in the row would put two word selects over seven kinds of
word, and the sample subtractions of the first hit and the injection
marker, into every channel. Synthesized alone (``synth_ecp5 -nowidelut`` on
the channel's logic between the encoder and the buffer, with the two rows
as sketches that are not kept in the repository), today's bundle register
part takes 164 LUT4, 17 CCU2C and 143 flops, a raw-word row 246 LUT4, 22
CCU2C and 108 flops, and the typed row 183 LUT4, 11 CCU2C and 104 flops.
The typed row costs 7 logic cells a channel more than today and saves 39
flops, where raw words would cost 92 cells more. Forming the raw words once
in the group takes 85 LUT4, 13 CCU2C and 32 flops for four channels.

Latency buffer
--------------

The buffer of a channel is a dual-clock FIFO of 512 rows in two 512 x 36
EBR side by side, read through their output registers. One row is written a
tdc cycle at most, so at the 25 ns burst limit, with one word a sample, it
holds 512 words, as the single-EBR buffer does today. The write side never
stops, and its ready output stays a flop, because the row register behind
it sits at the line.

The ready flop is set from the pointers of the cycle before, and a row is
written one cycle after its decision, so three rows can be on their way
that the write pointer does not yet count. The row decided in cycle ``t``
is in the row register during ``t + 1`` and in the EBR at the end of
``t + 1``. The ready flag of ``t`` is formed at the end of ``t - 1`` from the
write pointer, which then counts the rows decided up to ``t - 3``, so rows
decided in ``t - 2``, ``t - 1`` and ``t`` are missing from it. The write side
therefore adds the row register's write flag to its pointer, which counts
the row of ``t - 2``, and sets ready in ``t`` only when

``wp + write_flag - fp <= 510``

in cycle ``t - 1``, with ``fp`` its view of the free pointer. The two rows
decided in ``t - 1`` and ``t`` then bring the buffer to at most 512 rows.
Near full, with 510 rows counted and no row freed, a marker alone, then a
split pulser pulse and then its falling period marker in three cycles in a
row show the margin, and the rule lets the first two in and refuses the
third.

The test is a magnitude compare, so a buffer that is ever fuller than 510
rows stops taking rows. The Gray compare of today's buffer tests only for
exactly 511 or 512 held words, and a buffer that reached 513 would take
rows again and overwrite unread ones. The synchronized Gray free pointer is
converted to binary and registered in tdc, which delays the write side's
view of frees by a cycle. That only makes the buffer look fuller and needs
no margin. The read side advances its free pointer whenever the matcher
asks, as today. The assertion in the buffer and the check against the read
side's own free pointer in its testbench stay, and the testbench gains the
lower bound of Verification below.

Group matcher
-------------

Four channels share one matcher (``matcher_group``). It serves them cycle
by cycle in a fixed order, so channel ``c`` of the group owns every evt
cycle ``t`` with ``t mod 4 = c``, its slot, and issues one row read in each
of its slots. The slot counter is kept in three copies, each loaded every
cycle with the vote of the three plus one, and the read address of the
context RAM and the write address two cycles later both come from the voted
value. A single upset of one copy is outvoted within the cycle. We do not
carry the channel number down the pipeline in its own flops, because such a
pair of flops would again choose a write address alone.

A read passes the EBR, its output register and the group's decoder in three
cycles, so its row is back before the channel's next slot, and a channel
never has more than one read in flight. The matcher takes the triggers in
order from the dispatcher's broadcast, once the write side has passed
``ws + W + E_late + 16`` cycles. Nothing is read ahead, dropped or issued
again behind a stop, which the single-channel matcher needed to keep its
pipeline full. A row that the channel cannot take in this slot (a busy
lookup, a busy calibration port, the second word of a two-word row) is
read again in its next slot.

Context word
~~~~~~~~~~~~

Everything that a matcher keeps per channel lives in one 72-bit word of the
group's context RAM, 18 TRELLIS_DPR16X4 with one row a channel, which uses
4 of their 16 rows. The asynchronous read addressed with the slot's channel
does the channel select, and a word is read and written once a slot.

.. list-table:: Context word of a channel, 64 data bits and 8 check bits
   :header-rows: 1

   * - Field
     - Bits
   * - state (idle, start, scan, status, copy, close) and read mode (none,
       age, scan, copy)
     - 3 + 2
   * - read in flight, trigger pending, window bank, window entry owed,
       end entry owed, aging round owed, copy held
     - 7
   * - hits copied since the last aging round
     - 2
   * - ``old_end``, ``pointer`` and ``keep``, each a row with its wrap bit
       and the half of the row
     - 3 x 11
   * - overflow and injection flags, at head, previous word below the end,
       copy pass due
     - 5
   * - latest injection among the aged words, valid flag and low 11 bits
     - 12

The free pointer is not in the word. Its Gray code is the crossing's source
and must come from flops, and its binary copy sits beside it in flops as
well, because a context field would cost more in coder logic than the ten
flops. The group reads the channel's free pointer, its synchronized write
pointer and its buffer reset flag through four-way multiplexers in the
slot.

.. list-table:: Pipeline of channel c, cycles from the start of its slot
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - context word read and corrected by the group's (72,64) decoder,
       registered (context register A). Window tests on the raw word
       registered in cycle 3 of the previous slot, registered as verdicts
       together with the word to offer (``d[10:0]`` or ``sample[10:0]``
       with bits 17:0), the row's two error flags and the second-word flag
   * - 1
     - decision on the registered verdicts, next context registered
       (context register B), row read issued, free pointer advanced, entry
       or calibration word offered from the register of cycle 0
   * - 2
     - check bits of the next context formed, context word written
   * - 3
     - the row read of cycle 1 leaves the EBR output registers, and the
       group ORs the four channels' rows (a DP16KD that was not read clears
       its output latch through its synchronous reset, so its output
       register holds zero), decodes the row, forms the raw word of the
       selected half with its 13-bit sample and registers it with the
       second half's type

The raw-word register of cycle 3 loads the next channel's row at the end of
cycle 0, so everything that cycle 1 uses is registered in cycle 0 beside
the verdicts (32 flops a group). The context of channel ``c`` is written at
the end of cycle 2 and read again in cycle 0 of its next slot, and no other
channel writes its row in between, so the RAM needs no bypass, and the
channels of the group never meet in a stage. The row decoder corrects
only the sample, the selected half and the second type, 39 of the 64 bits,
because the matcher judges one word a slot.

The code of the context RAM covers a word only while it is in the RAM, two
of its four cycles. In context registers A and B (128 flops a group) and in
the verdict and offer registers the word is unprotected pipeline state, as
the state flops of the single-channel matcher are today, and an upset there
can move a channel's pointers or windows without a flag. This state is not
in the protected list of Protection in doc/specification.rst. Keeping the
context in flops instead would save 64 logic cells a channel and cost 48
flops a channel, 1,536 at 32 channels, which is more than the 745 flops that
the estimate under Resources leaves below the bar, so the RAM stays.

Passes and windows
~~~~~~~~~~~~~~~~~~

The passes over the buffer are those of the single-channel matcher, one
word a slot. Between triggers, and while a trigger waits for the lookup,
the matcher ages the words from ``old_end`` on against the horizon. A word
more than 15 cycles below the horizon (25 for an injection marker) goes to
the calibration stream if it is a marker or lies in an injection span, and
is then freed with its row once both words of the row have aged. For a
trigger the matcher scans from the oldest word that has not aged up to the
first word with ``d >= W + E_late + 8`` and collects the overflow and
injection flags. It then reads again from the first scanned word that did
not age and offers every hit with ``-E_early <= d < W + E_late`` to the
lookup, so the status entry goes ahead of the hits. The copy pass gives way
to an aging round after every fourth copied hit and the flag scan after
every 32 words, so the oldest live word is judged again within about 240
evt cycles however long a trigger takes.

Every distance is taken in 13 bits. For a word with 13-bit sample ``k``
(Row format) the matcher forms

``d = (k - ws) mod 2^13``, read as a signed 13-bit number,

and the window, scan stop, overflow span and injection span tests all use
it. The interface rule of doc/interface.rst, ``d = (k - ws) mod 2^11`` on the
raw word's 11-bit sample, changes to this one, and the model's matcher
takes ``sample[12:0]`` from the row. In 11 bits a word 2,048 cycles or more
past ``ws`` aliases into the window. For example, at L = 600 the 13th
trigger of a burst at the 50 ns minimum spacing waits about 2,035 tdc
cycles behind the four-record queue, its ``ws`` lies 2,643 cycles behind the
tdc time and inside the reach, and a quiet channel whose only word is a hit
at ``ws + 2,050`` gives ``d = 2,050`` in 13 bits, past the scan stop, but
``d = 2`` in 11 bits, inside the window. A hit entry still carries
``d[10:0]``, which is exact, because a copied hit has ``-E_early <= d <
W + E_late`` and ``W + E_late`` fits its 10 bits. The calibration stream keeps
the 11-bit sample of the raw word, because the engine compares its markers
only with each other within a few hundred cycles.

Sample indices in the buffer have 13 bits, so a word must never lie 4,096
cycles or more from the reference it is judged against. The dispatcher
retires a trigger whose window start lies 3,968 cycles or more behind the
tdc time, in place of 896, and never lets the horizon fall further behind
than that. At L = 768 a trigger may then wait 3,968 - 768 - 8 = 3,192 tdc
cycles (2,394 evt cycles) for the triggers ahead of it, and at L = 600
3,368 (2,520 evt cycles), against 128 and 296 tdc cycles today. At 4 MHz
the 512 rows last 128 us, so a trigger that has waited up to the reach
(3,968 cycles, about 133 rows) still finds its words. Raising L moves the
horizon back, but the words that were already freed are gone, so the first
windows after an increase of L can miss hits, as today.

The window of the current trigger comes from the group in three copies
that load in the cycle after a release and are voted where they are read.
The matcher forms ``d`` once and compares it with the other fields, so the
group holds E_early and ``W + E_late`` instead of the first and last sample
of the widened window.

.. list-table:: Window of the current trigger, three copies in each group
   :header-rows: 1

   * - Field
     - Bits
     - Read by
   * - W
     - 9
     - lookup, when it takes a window entry
   * - ``ws``
     - 13
     - matcher, distance ``d`` and the aging test of the flag scan
   * - E_early
     - 4
     - matcher, window start test
   * - ``W + E_late``
     - 10
     - matcher, window end, scan stop and injection span tests
   * - retire flag
     - 1
     - matcher

That is 111 flops a group, against 129 for today's 11-bit copies. The group
also registers the 13-bit horizon, the evt reset and the AND of its
channels' ready flags, 127 flops in all. A release reaches the group ready
flags three cycles late, so the dispatcher releases no trigger in the
three cycles after one, as today.

Entries and calibration words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup takes the group's entries through one port, one a cycle in the
slot of their channel. A window or end entry that is owed goes out in a
slot without a hit. A hit that the lookup refuses, because its channel
still has an entry inside, its segment of the output buffer has no room or
a hit was taken in the cycle before, is read again in the next slot. The
calibration stream of the group has one register (the word, its channel
and a valid flag, 32 flops), which keeps the engine's port, where valid is
held until ready. A marker or span word of another channel waits in its own
slots while the register is full, and its aging waits with it. The engines
take about 20,000 words a second from all channels, and a word waits a few
microseconds at most, against the 34 us of the 13-bit reach.

Resets and errors
~~~~~~~~~~~~~~~~~

The group registers the evt reset once for its matcher and stretches its
copy with a 3-bit counter, so that the copy stays low for at least 8
cycles even when the synchronized reset is low for only 3. While the copy
is low the pipeline writes the all-zero context, whose check bits are zero,
into the row of every channel in its slot. Every row then holds the idle
context at least twice over before the copy rises, and the matcher offers
nothing to the lookup, the calibration port or the dispatcher until then.
The dispatcher releases nothing while a group's ready flag is low, so the
stretch only delays the first release. The EBRs and the context RAM start
at zero after configuration, which is the same idle context.

A reset of a buffer's tdc side is seen through that channel's reset flag
in its slot and treated as today. The row in flight is dropped, the
pointers return to zero, and the window is flagged as overflowed and
closed without further hits. A window already copying keeps the hits sent
so far, and its status entry follows them unless one went out before them.

A context word with an uncorrectable error tells nothing about its own
state, so the recovery is decided from state outside it. The channel lowers
its ready flag, takes its pointers from its free pointer, which is in
flops, and waits for one slot, so that no release is still on its way,
and until the lookup holds no entry of the channel. It then reads the
voted open count of its segment in the output buffer, the released triggers
whose end mark is not yet written, and sends one flagged end entry for each
of them, 0 to 3, before it goes idle and takes the next trigger released
after that. Every released trigger thus gets exactly one end mark from the
channel. The end entry carries bit 0 of its word as the flag, the lookup
writes it into bit 53 of the end word, and the output reader hands that end
mark over with its error flag, so the builder inverts bit 0 of the event's
CRC as for an uncorrectable word (Output buffer in doc/interface.rst). The
words from the free pointer on are aged again, so a word can reach the
calibration stream twice and the engine can judge an injection twice. We
accept that for an event that needs two upsets in one word within two
cycles or a multi-bit upset. The error is counted with the latency
buffers' (Memories below).

Rates and service times
-----------------------

A channel gets 90 MHz / 4 = 22.5 million slots a second. At 4 MHz of hits
and 300,000 triggers/s with the default window it needs about 6.3 million.

.. list-table:: Slots of one channel at 4 MHz and 300 kHz, default window
   :header-rows: 1

   * - Work
     - Arithmetic
     - Slots per second
   * - Aging, one slot a word
     - 4 MHz of words
     - 4.0 M
   * - Flag scan
     - words in the 15 + 19 + 8 = 42 samples around the window, 1.4 at
       4 MHz, and the stop word, 2.4 slots a trigger
     - 0.72 M
   * - Copy pass
     - at most the same words again
     - 0.72 M
   * - Start, status and close
     - 3 slots a trigger
     - 0.9 M
   * - Total
     - 28% of 22.5 M
     - 6.3 M

The passes of one channel run one after another. The scan reads ``n + 1``
rows (the ``n`` words of the 42 samples and the stop word), the status entry
follows, and the copy pass reads the ``p`` words ahead of the widened
window before it offers the first hit. Each hit then holds the pass for 16
cycles, the 13 cycles of a hit in the lookup rounded up to the next slot,
and the end entry follows the last hit by one hit time. The first hit can
also not be taken before the channel's window constants are in, 12 cycles
after its window entry and up to 27 more when all four channels of the
group start together (Lookup and walk correction in
doc/specification.rst), and we charge that wait to every trigger. With 3
cycles from the release to the group copies and one slot for the close and
the ready flag, a channel with ``n`` words, ``p`` of them ahead of the
window, and ``h`` hits is busy for

``3 + 4 + max(4 (2 + n + 1 + p), 39) + 16 h``

cycles, one slot more when ``h = 0``. A trigger is finished when the
slowest of the 32 channels is.

.. list-table:: Time from the release of a trigger to the last ready flag
   :header-rows: 1

   * - Slowest channel
     - Before the first hit
     - Hits and end entry
     - Time per trigger
   * - 5 words, 1 ahead, 3 hits (the median trigger)
     - max(4 x 9, 39) = 39 cycles
     - 3 x 16 = 48 cycles
     - 94 cycles
   * - 7 words, 2 ahead, 4 hits (1 trigger in 9.4 has 4 hits)
     - 4 x 12 = 48 cycles
     - 4 x 16 = 64 cycles
     - 119 cycles
   * - 8 words, 2 ahead, 5 hits (1 in 70 has 5 hits)
     - 4 x 13 = 52 cycles
     - 5 x 16 = 80 cycles
     - 139 cycles
   * - burst at the 25 ns limit on all four channels, 14 words, 4 ahead,
       6 hits
     - 4 x 21 = 84 cycles
     - 6 x 16 = 96 cycles
     - 187 cycles

Each time is the sum of the two columns and the 7 cycles of release and
close. With Poisson hits the ``p`` words ahead of the window (12 samples), the
``h`` hits of the widened window (19 samples) and the words past it (8
samples) are independent Poisson counts of means 0.4, 0.63 and 0.27 at
4 MHz. The service time of a trigger is the largest of 32 independent
channel times, and its distribution, computed exactly from these counts,
has a mean of 90 cycles, and 3.1% of triggers take more than 110. A
trigger is late when the triggers ahead of it hold it back for longer than
``R``, the evt cycles it may wait. With Poisson triggers the wait exceeds
``R`` with probability at most ``exp(-theta R)`` (Kingman's exponential
bound), where ``theta`` solves ``E[exp(theta S)] = 1 + G theta`` for the
service time ``S`` and the mean gap ``G`` between triggers.

.. list-table:: Kingman's bound on late triggers with the 13-bit reach
   :header-rows: 1

   * - Trigger rate
     - theta
     - L = 600, R = 2,520
     - L = 768, R = 2,394
   * - 300 kHz, G = 300 cycles
     - 0.0223 per cycle
     - 4e-25
     - 6e-24
   * - 600 kHz, G = 150 cycles
     - 0.0104 per cycle
     - 4e-12
     - 2e-11

With today's 11-bit reach (R = 90 at L = 768) the same service times would
give 0.13. As a cross-check, the table below gives the bound of Trigger
queue in doc/specification.rst with the same ``S`` for every trigger and no
queue.

.. list-table:: Bound on late triggers at 300 kHz, L = 768, constant S
   :header-rows: 1

   * - S
     - 11-bit reach, R = 90
     - 13-bit reach, R = 2,394
   * - 60 cycles
     - 1.1e-2
     - 5e-47
   * - 84 cycles
     - 6.8e-2
     - 1.1e-27
   * - 110 cycles
     - 0.27
     - 2.7e-17
   * - 150 cycles
     - above 0.5
     - 3.6e-9
   * - 187 cycles, every trigger a burst
     - above 0.5
     - 4.3e-5

The builder's queue of four records gives 3e-22 at L = 600 and 3e-21 at
L = 768 with the builder's 107 cycles an event and the same ``R``, and 3e-7
at 600 kHz and L = 768 (the sum of Trigger queue), so the queue stays at
four records. The figures of this section come from
``python3 scripts/service_bound.py``. They are derived, not measured, and
the matcher testbench and ``make -C tb/evt rate`` at ``RATE_OFFSET=768``
must show no retired trigger in their rated phases before the change is
taken.

The slots also set the highest sustained rate. At 16 MHz of hits, four
times the rated rate, aging takes 16 M slots a second, the scan and copy
passes 2 x 6.6 x 0.3 M = 3.96 M and the start, status and close 0.9 M, so
20.9 M of the 22.5 M are used and 7% stay free. At the 25 ns limit rows
arrive at up to 40 million a second. A trigger then takes 33 slots (3 for
start, status and close and 15 for each pass), 9.9 M slots a second at
300 kHz, so aging gets 12.6 M rows a second and the buffer fills at a net
27.4 M rows a second. It holds 260 rows of the last 779 cycles (6.5 us)
when the burst starts to outrun the matcher, and the 252 free rows last
another 9.2 us, so a burst at the limit longer than about 15.7 us loses
words, counted and flagged. The single-channel matcher read one word a
cycle and aged up to 0.99 words a cycle, so it keeps up with such a burst
however long it lasts.

Lookup
------

Each EBR output of the lookup is read through the EBR's own output register
(``REGMODE_A`` ``OUTREG``) in place of the 72 fabric flops a group that
hold the four copies today, and a read still takes two cycles. An EBR that
is not read in a cycle clears its output latch through the DP16KD's
synchronous reset, so the OR of the four output registers is the word that
was read. The four registers stay apart behind the OR, for the placement
reason given under Lookup and walk correction in doc/specification.rst.

The constants of a hit wait in fabric registers next to the pipeline
(``hit_a``, ``hit_b``, ``hit_c`` and ``hit_scale``, 70 flops a group). B,
Cq and ``S`` are read from their LUT RAMs in the cycle before their product
and held in the MULT18X18D input registers instead, which removes about 52
of these flops. A stays in fabric flops, because it is added and not
multiplied.

Entries come from the group's matcher, one a cycle in the slot of their
channel, so the lookup no longer chooses between channels and keeps no
round robin. It refuses every entry in the cycle after a hit, because a new
hit can start only every second cycle. A channel gets a hit through every
16 cycles, the 13 cycles of a hit rounded up to its next slot, and in the
burst example of doc/specification.rst each channel is busy for 12 + 6 x 16
= 108 cycles plus its wait for the windows ahead of it.

Table accesses
~~~~~~~~~~~~~~

Lookup reads go ahead of a table access, and no entry is taken while an
access waits. That does not stop the reads of entries already taken. When
all four channels take window entries in four cycles, 36 reads queue, and
an access requested in the next cycle would end 35 to 38 cycles after its
request. The shared lookup built today queues its window reads in the same
way (DR84). A waiting
access therefore takes the decoder at the next boundary between two
windows' reads, and the windows still queued behind it start a read cycle
later. The access then waits for the rest of one window (at most 9 reads)
and the two reads of one hit, and ``table_done`` comes 4 to 15 cycles
after the request, up to 3 cycles later while the scrubber holds the
channel and one cycle later for every access of a lower channel that waits
with it. An access that meets the scrubber's write-back of a corrected word
waits until it is written, as today. The bound replaces the 4 to 12 cycles
of Shared lookup in doc/interface.rst. A window of a later channel gets its
constants a few cycles later when an access cuts in. We leave that out of
the service times, because accesses (engine scale writes and host
accesses) are rare.

Codes on the field RAMs
~~~~~~~~~~~~~~~~~~~~~~~

A, B, Cq, ``S``, the window's W and the parked codes of a hit take 26
TRELLIS_DPR16X4 a group today without a check code (DR65). Each field is
read at its own stage for the channel of that stage, so one code over the
row cannot be checked, and each field gets its own extended Hamming code
with a decoder where it is read.

.. list-table:: Field RAMs of a lookup group
   :header-rows: 1

   * - Field
     - Data bits
     - Check bits
     - RAMs today
     - RAMs with the code
   * - A, B, Cq
     - 18 each
     - 6 each
     - 5 each
     - 6 each
   * - ``S``
     - 16
     - 6
     - 4
     - 6
   * - W
     - 9
     - 5
     - 3
     - 4
   * - parked codes
     - 16
     - 6
     - 4
     - 6
   * - Total
     -
     -
     - 26
     - 34

A, B, Cq and ``S`` are written one after another from the corrected window
reads, so one 18-bit encoder serves them, and W and the parked codes have
encoders of their own. Scaled from the (36,29) coders synthesized alone (83
LUT4 for the decoder, 32 for the encoder), the six decoders take about 274
LUT4 and the three encoders about 48, and the 8 more RAMs 48 logic cells,
about 370 cells a group in all. A corrected field pulses ``single_error``,
and an uncorrectable one pulses ``double_error`` and sets the hit's
uncalibrated bit, or for W cuts nothing and sets uncalibrated on every hit
of the window. Parity in the spare bits (A, B and Cq use 18 of 20 bits, W 9
of 12, and ``S`` and the parked codes one more RAM each) would cost about
10 cells a channel instead of 93, but it detects without correcting, which
the requirements do not allow for a RAM. The decoders sit
between the asynchronous reads and the MULT18X18D input registers, so that
path must be confirmed in the out-of-context run.

Interface changes
-----------------

These rules of doc/interface.rst change with this version. The sections
named are those of doc/interface.rst.

.. list-table::
   :header-rows: 1

   * - Section
     - Today
     - With the rework
   * - Raw word
     - written to the latency buffer with (36,29) SECDED
     - formed by the matcher from a row (Row format)
   * - Latency-buffer word
     - ``{ecc[6:0], raw[28:0]}``
     - the 72-bit row, with every RAM word under the extended Hamming
       construction of its own length
   * - Trigger matching
     - distances ``d = (k - ws) mod 2^11``, retired at 896 cycles behind
     - ``d = (k - ws) mod 2^13`` on the row's sample, retired at 3,968.
       A window is also flagged as overflowed for an uncorrectable context
       word
   * - Shared lookup, entry kinds
     - hit word ``{d[10:0], ...}`` with ``d = (k - ws) mod 2^11``
     - ``d[10:0]`` of the 13-bit ``d``, the same value for every copied
       hit
   * - Shared lookup, ports
     - ``entry_valid``, ``entry_kind``, ``entry_bank``, ``entry_word`` per
       channel, ``entry_ready`` per channel
     - one ``entry_valid``, ``entry_channel`` (2), ``entry_kind``,
       ``entry_bank``, ``entry_word`` for the unit. ``entry_ready[c]`` comes
       from flops and does not depend on the entry of the same cycle
   * - Shared lookup, rules
     - a refused entry is held until taken, round robin between channels
     - a refused entry is dropped at the port and offered again in a later
       slot of its channel. No entry is taken in the cycle after a hit. The
       next entry of a channel comes in its slot at T + 16 after a hit and
       T + 12 after a window. ``table_done`` comes 4 to 15 cycles after the
       request (Table accesses)
   * - Shared lookup, end word
     - zero
     - bit 53 set for an end entry whose word has bit 0 set, which the
       output reader hands over with its error flag
   * - Output buffer
     - open counts voted inside the buffer
     - the voted open count of each channel is also an output to the
       group's matcher (2 bits a channel)
   * - Code-density engine ports, ``calibration_valid``
     - one stream a channel
     - one calibration register a group, so at most one channel of a group
       is valid at a time, its word on all four elements, valid held until
       taken
   * - Where requests meet
     - shared lookup takes one entry a cycle by round robin, latency buffer
       loses words
     - the group's matcher offers one entry a cycle in the slot of its
       channel. A row into a full buffer is lost whole. The context RAM is
       read for one channel and written for another in the same cycle,
       both take place, and no read meets a write of the same word

Memories
--------

The code is bought once for as many bits as a port reads together, and its
decoder is shared wherever the reads already are. A latency-buffer row
carries one (72,64) code over its sample and both typed words, and the
group's matcher decodes the rows of its four channels with one decoder
that corrects the sample and the selected word only. The context RAM
carries a (72,64) code over each channel's word, with one encoder and one
decoder for the group. Its errors and those of the rows are counted with
the latency buffers' in EVT_STATUS[10] and [11] and set the channel's
flags, so the register map does not change. The table RAMs and the output
buffers keep their codes and their one decoder a group, and the field RAMs
get the codes above.

Synthesized alone (``synth_ecp5 -nowidelut``), a (36,29) encoder takes 32
LUT4 and its decoder 83, a (72,64) encoder 78, a decoder that corrects 39 of
the 64 bits 150 and one that corrects all 64 bits 165. A channel pays 78 +
150 / 4 = 116 LUT4 for its rows against 115 for today's single words, and
the context RAM adds (78 + 165) / 4 = 61 for a code that covers half the
life of a context word.

The rows of the latency buffers are read at least once before they are
freed, and the context words are rewritten every slot, so the scrubber
walks neither.

Resources
---------

The measured column below comes from ``make synth`` on the tree of 27e1d3c,
split by the hierarchy in each cell's name as ``make budget`` does, one
level deeper. A TRELLIS_DPR16X4 counts as 6 logic cells, because nextpnr
packs it into four LUT positions for the RAM and the two of the slice that
holds its write port (a 16 x 8 distributed RAM, which Yosys maps to two of
them, gave 12 TRELLIS_COMB and 2 TRELLIS_RAMW with ``nextpnr-ecp5
--pack-only``), as ``scripts/unit_split.py`` counts it. ``make budget`` then
reports 777 cells and 520 flops for the back end, where the same netlist
gives 780 and 552 below, because the script charges the groups' window
copies (72 cells and 1,032 flops) to the trigger path. Rows are summed
before rounding. Every figure in the estimate column is an estimate, and
its source is given in the last column.

.. list-table:: One channel, logic cells and flops
   :header-rows: 1

   * - Unit
     - Measured at 27e1d3c
     - Estimate after the rework
     - Source of the estimate
   * - Line
     - 385, 385
     - 385, 385
     - unchanged
   * - Encoder
     - 552, 121
     - 552, 121
     - unchanged
   * - Pairing, markers, lost count, injection toggle, bundle or row
       register
     - 187, 146
     - 194, 107
     - this part synthesized alone with the typed row in place of the
       bundle register, 7 cells more and 39 flops fewer (Row format)
   * - Front end
     - 1,125, 652
     - 1,132, 613
     - bar 1,000, 650
   * - Latency buffer
     - 200, 122
     - 128, 97
     - (72,64) encoder 78 LUT4 synthesized alone, write-side pointers and
       ready about 50 with the magnitude test. Flops: pointers 20, ready 1,
       two synchronizers 40, free pointer 20, its registered binary view
       in tdc 10, reset synchronizers 6
   * - Matcher, a quarter of the group
     - 276, 175
     - 258, 66
     - group: matcher logic about 280 (the single matcher's 276 less its
       entry and read-ahead logic, with 13-bit compares), row OR 72, row
       decoder 150, raw-word forming 111, context encoder 78 and decoder
       165, context RAM 108, channel multiplexers and free-pointer step
       about 55, voted slot counter 4, recovery from the open count 8.
       Flops: two context registers 128, raw word and second type 36,
       verdicts 10, offer word, error and second-word flags 32, error flags
       2, read request 12, voted slot counter 6, ready flags 4,
       calibration register 32
   * - Lookup, a quarter of the group
     - 200, 198
     - 287, 167
     - less the round robin and entry multiplexers (about 30 cells a
       group), the read copies (72 flops a group) and about 52 operand
       flops a group, plus the field codes (about 370 cells a group) and
       the access cut-in (about 6 cells and 1 flop a group)
   * - Output buffer, a quarter of the group
     - 99, 24
     - 99, 24
     - unchanged
   * - Window copies, horizon and group reset, a quarter
     - 2, 32
     - 3, 33
     - 111 flops of window copies, 13 of horizon, 3 more, and the reset
       stretch of 3 flops and about 4 cells, 130 flops a group
   * - Channel glue
     - 2, 0
     - 2, 0
     -
   * - Back end with its share
     - 780, 552
     - 777, 387
     - bar 450, 350

The estimates add the figures of the units they replace, less what goes
and plus what comes, so they carry the error of the split itself, which
charges a cell to the hierarchy of the net that it drives. They have to be
confirmed by ``make synth`` on the built change. The lookup and the matcher
are the least certain, because the lookup's flop savings depend on how
synthesis maps the operands into the MULT18X18D registers, its field
decoders are scaled and not synthesized, and the matcher's logic has not
been written.

.. list-table:: Whole design against the bar, logic cells and flops
   :header-rows: 1

   * - Part
     - 32 channels, 27e1d3c
     - 32 channels, estimate
     - 35 channels, estimate
   * - Front ends
     - 35,985, 20,856
     - 36,209, 19,608
     - 39,604, 21,446
   * - Back ends, groups included
     - 24,947, 17,669
     - 24,860, 12,374
     - 27,838, 13,824
   * - Engines and pulser
     - 4,297, 1,708
     - 4,297, 1,708
     - 5,371, 2,135
   * - Trigger path, dispatch, builder, SDRAM
     - 5,458, 3,192
     - 5,458, 3,192
     - 5,458, 3,192
   * - Network
     - 5,973, 4,918
     - 5,973, 4,918
     - 5,973, 4,918
   * - Control, registers, supervisors, with the 376 cells kept aside
     - 4,500, 4,396
     - 4,500, 4,396
     - 4,500, 4,396
   * - Top level
     - 142, 59
     - 142, 59
     - 142, 59
   * - Whole design
     - 81,302, 52,798 (packed: 81,069 and 52,798, with the aside 81,445)
     - 81,439, 46,255
     - 88,885, 49,970
   * - Bar
     - 63,000, 47,000
     - 63,000, 47,000
     - 67,500, 50,000

The back-end figures at 35 channels take nine groups (the ninth with three
channels, taken as a full group) and 35 latency buffers. The engines at 35
channels add a fifth engine, taken as a quarter of the four engines'
figures, and the other parts are taken as at 32 channels. The trigger path
at 27e1d3c is shown without the window copies, which are counted with the
back end, and the network with its 60 distributed RAMs at 6 cells each.

With these estimates the rework brings the flops inside the bar, with 745
to spare at 32 channels and 30 at 35, but not the logic cells. The field
codes cost about 2,960 cells at 32 channels, and the design built today
would need the same codes, which would take it to about 84,260 cells, more
than the device's 83,640. Against that the rework saves about 2,800 cells,
and it leaves the design at 32 channels 18,400 above 63,000 and at 97% of
the device. At 35 channels it does not fit. The back end stays 327 cells
and 37 flops above its 450 and 350, and the front end 132 cells above its
1,000. Two further steps, which this version does not specify, would take
the back end most of the way:

* A lookup and output buffer for eight channels, fed by two matcher groups.
  The lookup's port is busy in 82 of the 300 cycles of a trigger at 4 MHz
  (eight windows of 9 reads and 0.63 hits of 2 reads), and 168 in the burst
  example, and the last channel's constants come 72 cycles after a common
  start instead of 36. Each channel keeps 64 words of the output buffer,
  against the two words of an average event and the four events that the
  trigger queue lets the matchers run ahead. A 16-row field RAM holds eight
  channels, so the field codes are shared by eight. We estimate 165 cells
  and 75 flops less a channel, 46 cells of them from the field codes.
* The context word in flops instead of the context RAM. It saves the RAM,
  its encoder and decoder and one context register, 64 cells a channel with
  a four-way multiplexer of 24, costs 48 flops a channel and removes the
  recovery from an uncorrectable context word. It needs flop room that the
  first step gives.

Together they would bring the back end to about 548 cells and 360 flops,
and the whole design at 32 channels to about 74,100 cells. The rest of the
gap lies outside the back end. The front end is about 132 cells a channel
over its 1,000, which is 4,200 at 32 channels, and the engines, the trigger
path and the network are together 3,700 cells over their budgets.

Verification
------------

The testbenches of the rework add the checks below to those of
doc/testbench.rst. Each is written with the RTL and must fail once on the
fault named with it.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Fault it must catch
   * - ready lower bound, ``latency_buffer`` bench
     - ready is set in tdc cycle ``t`` whenever ``wp + write_flag`` of
       ``t - 1`` less the read side's own free pointer of four tdc cycles
       earlier is 505 rows or fewer
     - the ready compare falling at 256 rows, which the model's writer
       follows and the hit records alone cannot show (DR86)
   * - no loss while ready is owed, system bench
     - no physics word outside an injection span is lost while the lower
       bound above requires ready
     - the same, seen at the hit records
   * - three rows in flight, ``latency_buffer`` bench
     - at 510 rows with no free, a marker alone, a split pulser pulse and
       its falling period marker in three cycles in a row, the third
       refused and no write into a full buffer
     - the row register's flag left out of the count (DR82)
   * - 13-bit distances, system bench and model
     - the 13th trigger of a burst at 50 ns spacing with L = 600 and a quiet
       channel whose only hit lies at ``ws + 2,050``, no hit copied
     - an 11-bit distance in the RTL or the model (DR80)
   * - offer register, ``matcher_group`` bench
     - hits and calibration words in consecutive slots of all four
       channels, every offered word and error flag equal to its row's
     - the offer taken from the raw-word register (DR81)
   * - table access under windows, ``shared_lookup`` bench
     - four window entries in four cycles, then an access, ``table_done``
       within 15 cycles, 18 with the scrubber
     - an access that waits behind all queued window reads (DR84)
   * - context recovery, ``matcher_group`` bench
     - a planted double error in an idle channel's word and in a copying
       one, exactly one end mark per released trigger, flagged when the
       recovery sent it
     - a recovery decided from the corrupt word (DR88)
   * - short reset, ``matcher_group`` bench
     - an evt reset source pulse of one cycle, every context row idle
       afterwards
     - a group reset copy without the stretch (DR89)
   * - burst survival, ``make -C tb/evt rate``
     - a 20 us burst at the 25 ns limit on one group, first loss at
       15.7 us within 1 us, every loss counted and flagged
     - the serial service time left out of the figures (DR87)
