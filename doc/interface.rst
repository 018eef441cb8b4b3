Interface
=========

This document fixes what is seen at the ports, in the data words and at the
registers of bergamot-tdc. The RTL and the C++ reference model both follow it
bit for bit, and the testbench compares against it. Derivations of the
numbers used here are in the specification.

Time base
---------

The tdc clock runs at 120 MHz, three times the 40 MHz machine clock, so one
tdc cycle is T = 25/3 ns. The coarse count C is a 32-bit counter in the tdc
domain that advances once per cycle. Sample k is the line state captured at
the rising tdc edge at which C = k, and every raw word carries the low 11 bits
of the sample index at which its edge was first seen.

Fine and corrected times use the unit u = T/2048 (about 4.07 ps). A time in
u is written as a 22-bit modular value ``(coarse << 11) - fine``, so coarse
and fine arithmetic wrap together every 2^11 cycles (17.07 us).

Delay line and sample vector
----------------------------

Each line has 192 taps, one CCU2C per tap, and tap ``i`` is the sum output
sampled for that CCU2C. Tap 0 is nearest the input. In sample k, bit ``i``
holds the input level at the time ``t_k + skew_i - D_i``, where ``D_i`` is
the delay from the line input to tap ``i`` for the edge direction in question
and ``skew_i`` is the sampling-clock arrival offset of that tap. A low tap
index therefore holds a more recent input level.

Encoder
-------

The encoder takes the 192-bit vector ``s`` after the second flop rank and
produces at most one new rising and one new falling edge per sample.

1. Bubble filter. ``f[i] = MAJ(s[i-1], s[i], s[i+1])`` for i = 0 to 191, with
   ``s[-1] = s[0]`` and ``s[192] = s[191]``.
2. Marks. For c = 1 to 191, a transition lies at c when ``f[c-1] != f[c]``.
   A rising transition is one whose newer level ``f[c-1]`` is high.
3. Codes. The marks are taken in 12 groups of 16 (group g holds c = 16g to
   16g + 15). Each group with a mark gives the code ``16g + (OR of the
   offsets c - 16g of its marks)``, which is the position of its mark when it
   holds one. The first code comes from the lowest marked group, the last
   code from the highest. The first transition is rising when ``f[0] = 1``.
   When the lowest and highest marked groups differ and ``f[0] = f[191]``,
   the last transition is reported too, with the other polarity. The code is
   the number of taps the edge has travelled, so a larger code is an earlier
   edge.

   For a sample with at most one mark per group and at most one transition
   of each polarity, this gives exactly the lowest rising and lowest falling
   transition. Two transitions closer than 16 taps (about 0.85 ns) can share
   a group, and then the OR of their offsets is reported as one edge. A
   pulse or gap that short is below the model's smallest ToT, so it never
   occurs in normal operation, and the rule is fixed here so the RTL and the
   model still agree on it. The grouped form costs about half the LUTs of a
   full priority encoder over 191 marks, which the one-channel prototype
   showed the device cannot afford for 32 channels.
4. Old-edge rule. Let ``p`` be the code of the new rising edge reported for
   the previous sample, if there was one. A rising transition at code c is old
   when ``c >= p + 96``. An old edge is not reported as new, and instead gives
   a period sample ``c - p`` for that polarity. The falling side is treated in
   the same way. The threshold of 96 taps lies between the largest distance by
   which a genuinely new edge can exceed the previous one (negative, because
   same-polarity edges are at least 13 ns apart and the line is shorter) and
   the smallest period in taps (about 140).

The encoder output per sample is ``{rise_new, rise_code, fall_new,
fall_code, rise_period_valid, fall_period_valid, rise_period, fall_period}``
with 8-bit codes. Its latency is fixed and equal in the RTL and the model's
cycle-level view. A polarity is never new and old in one sample, so the RTL
gives its code and its period in one 8-bit field (``rise_code`` holds
``rise_period`` when ``rise_period_valid`` is set).

Edge pairing
------------

Each channel keeps ``open``, ``lead_k`` (sample index) and ``lead_code``.
When one sample reports a new rising and a new falling edge, they are taken
in time order: the edge with the larger code first.

* Rising edge. If a hit is open, it is emitted first with trailing code 0xFF
  and ToT coarse ``min(k - lead_k, 3)``. Then ``open = 1``, ``lead_k = k``,
  ``lead_code = code``.
* Falling edge. If a hit is open, the raw hit
  ``{lead_k[10:0], lead_code, code, k - lead_k}`` is emitted and ``open = 0``.
  A falling edge with no open hit is ignored.
* Timeout. If a hit is still open at sample ``lead_k + 4``, it is emitted
  with trailing code 0xFF and ToT coarse 3, and ``open = 0``.

Within one sample, a timeout is emitted before the edges of that sample.

Raw word
--------

A raw word is 29 bits, written to the latency buffer with 7 SECDED bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Hit
     - Marker
   * - 28:18
     - leading sample index, low 11 bits
     - sample index, low 11 bits
   * - 17:10
     - leading code, 1 to 191
     - marker type, 0xC0 to 0xFF
   * - 9:2
     - trailing code, 1 to 191, or 0xFF for no trailing edge
     - payload 9:2
   * - 1:0
     - ToT coarse, trailing sample minus leading sample
     - payload 1:0

.. list-table:: Markers
   :header-rows: 1

   * - Type
     - Name
     - Sample index
     - Payload
   * - 0xF0
     - injection
     - sample at which the pulser toggle is seen
     - defined in doc/injection.rst
   * - 0xF1
     - overflow
     - sample at which the marker is written
     - words lost since the last written word, saturating at 1023
   * - 0xF2
     - period
     - sample of the old edge
     - 9:2 period sample ``c - p``, 1 polarity (1 = falling), 0 zero
   * - 0xF3
     - unpaired edge
     - sample of the edge
     - 9:2 falling code, 1:0 zero

Which samples give period and unpaired-edge markers, when the injection
marker is written and the order of words due in one sample are fixed in
doc/injection.rst.

The latency-buffer word is ``{ecc[6:0], raw[28:0]}``. The code is an extended
Hamming (36,29) code: check bits ``ecc[5:0]`` sit at the power-of-two
positions of a Hamming code over the 29 data bits in ascending order, and
``ecc[6]`` is the parity of all 35 other bits. The same construction, with
its own length, is used for every RAM, so one generator serves the RTL and
the model.

Trigger
-------

The trigger input is sampled in the tdc domain through two flops, and its
rising edge gives the trigger stamp ``{epoch[7:0], C[31:0]}`` of the sample in
which it is first seen high. Triggers closer than 4 cycles to the previous one
are merged into it. Triggers are numbered from 0 after the evt reset in the
order they reach the event builder. A trigger lost because the trigger FIFO
was full takes the number after the trigger before it and has no event.

Trigger matching
----------------

The window of a trigger with stamp ``C_t`` starts at ``ws = C_t - L`` cycles
and is ``W`` cycles long. A raw hit with leading sample index ``k`` is copied
for the trigger when ``d = (k - ws) mod 2^11``, read as a signed 11-bit
number, satisfies ``-E_early <= d < W + E_late``. Copied hits keep buffer
order and carry the channel's active table bank at the moment the matcher
starts on the trigger. A channel is flagged in a window when an overflow
marker reports lost words whose span overlaps the widened window, or when an
injection span overlaps it (spans as defined in doc/injection.rst). A
trigger is matched only after the write side of every latency buffer has
passed ``ws + W + E_late + 16`` cycles.

The words lost before an overflow marker are taken to have leading samples
from 4 cycles before the sample of the last word written ahead of them (a
hit is written at most 4 cycles after its leading sample) up to the marker's
own sample. When the matcher holds no earlier word of the channel, the span
starts 255 cycles before the marker. The channel is also flagged as
overflowed in a window when the matcher reads a word with an uncorrectable
SECDED error, when the buffer is full at the end of the window's scan, and
when the tdc side of the buffer is reset while the window is being scanned
or its hits copied. In the last case the window gets no further hits from
that channel. Hits that had already gone to the lookup stay in the event,
and the status word then follows them, which is the only case in which a
status word comes after hits of its channel. A status word that had gone
out before the reset is kept as it was and none is added, so such a
channel may be flagged for an injection alone.

A trigger is retired instead of matched when the tdc domain is in reset
while it waits, or when its window start would lie 896 cycles or more
behind the tdc time when its matchers start it (the reach of the 11-bit
sample index less a margin). The dispatcher judges this from the tdc time
as the evt domain sees it at the release, which lies 10 to 12 cycles
before the start, so it retires every trigger that it finds 884 cycles or
more behind. A trigger that would start between 894 and 896 cycles behind
may therefore be retired or matched, and one 896 or more behind is always
retired. A retired trigger still produces an event, with flag 59, a zero
stamp and no hit or status words.

.. list-table:: Matching registers
   :header-rows: 1

   * - Name
     - Width
     - Default
     - Meaning
   * - L
     - 11
     - 600
     - window offset before the trigger, cycles (at most 768)
   * - W
     - 9
     - 12
     - window width, cycles
   * - E_early
     - 4
     - 3
     - widening before the window, cycles
   * - E_late
     - 4
     - 4
     - widening after the window, cycles

Lookup and walk correction
--------------------------

Each channel has a table RAM of 1024 x 18 bits, each word 12 data bits and 6
SECDED bits. The word at address ``{bank, polarity, code}`` (1 + 1 + 8 bits,
polarity 0 for leading) holds ``E(code)``, the time in u from the edge to
the sample, for codes 1 to 191. Codes 192 to 197 of bank 0 hold the walk
coefficients, and codes 198 to 200 of each bank hold that bank's calibrated
flag and period scale. The entries cover up to two periods, which keeps the
codes beyond the period valid after the line speeds up.

For a copied hit with bank ``b``:

.. code-block:: text

   fine_lead  = (E(b, 0, lead_code)  * S[b]) >> 15       S[b]: period scale of bank b, Q1.15, codes 199 and 200
   fine_trail = (E(b, 1, trail_code) * S[b]) >> 15
   t_lead  = ((k << 11) - fine_lead) mod 2^22
   t_trail = (((k + tot_coarse) << 11) - fine_trail) mod 2^22
   tot     = t_trail - t_lead, as signed 22-bit, then clamped to [0, 16383]
             (16383 when the trailing code is 0xFF)
   walk    = A + ((B * tot) >>> 16) + ((Cq * ((tot * tot) >> 10)) >>> 22)
             (0 when the trailing code is 0xFF)
   t_corr  = (t_lead - walk) mod 2^22
   t_rel   = (t_corr - (ws << 11)) mod 2^22, as signed 22-bit

The hit is kept when ``0 <= t_rel < W << 11``. ``S[b]`` is the ratio of the
period in taps at the calibration of bank b to the period now.

A hit without a trailing edge has no ToT to correct with, so no walk term is
taken off and ``t_corr = t_lead``. Its word carries the no-trailing-edge
flag and tot 16383, and it is kept exactly when its leading time lies in the
window. The walk quadratic is fitted over ToT of about 5 to 18 ns and would
give about -26 ns at 16383 u with the model's coefficients, enough to move a
hit three cycles and out of its window. For example, with ``ws`` = 100 and W =
12, a hit at ``k`` = 112 with ``fine_lead`` = 251 gives ``t_rel`` = 24325 and
is kept in the window's last cycle.

A, B and Cq are signed 18-bit numbers, held in bank 0, polarity 0 of the
table RAM, low 12 bits first.

.. list-table:: Channel constants in the table RAM
   :header-rows: 1

   * - Address (bank, polarity, code)
     - Data bits 11:0
   * - 0, 0, 192
     - A[11:0]
   * - 0, 0, 193
     - A[17:12] in bits 5:0
   * - 0, 0, 194
     - B[11:0]
   * - 0, 0, 195
     - B[17:12] in bits 5:0
   * - 0, 0, 196
     - Cq[11:0]
   * - 0, 0, 197
     - Cq[17:12] in bits 5:0
   * - b, 0, 198
     - bit 0 set when bank b holds a calibrated table
   * - b, 0, 199
     - S[b][11:0]
   * - b, 0, 200
     - S[b][15:12] in bits 3:0, bits 11:4 ignored

The table word is ``{ecc[5:0], data[11:0]}`` with the same extended Hamming
construction as the raw word. Bits that a constant ignores are stored as
written and read back unchanged.

The table RAMs power up from their initial values with S = 0x8000 in both
banks, that is data 0x008 at (b, 0, 200), and with data 0 in every other word.
Each word carries its check bits, which are 0 for data 0. A reset never
rewrites a table, so the scales and every other entry keep their values
through the reset of any domain.

Shared lookup
-------------

The lookups of four channels form one unit, ``shared_lookup``, with one
table RAM per channel as laid out above. Its parameter CHANNELS is 4, and
``backend_array`` builds one unit for every four channels (and a smaller
one for a remainder), each with its own output buffer (Output buffer
below). Channel c of the unit uses element c of every port vector below.

.. list-table:: Ports of shared_lookup, per channel where the width is per channel
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - evt clock, synchronous reset (low)
   * - ``window_width``
     - 9
     - in
     - W, used for the window cut when a hit finishes, from the group copy
       that loads at each trigger release
   * - ``entry_valid``, ``entry_kind``, ``entry_bank``, ``entry_word``
     - 1, 2, 1, 29
     - in
     - entry from the channel's matcher, kinds below
   * - ``entry_ready``
     - 1
     - out
     - the entry is taken in a cycle with ``entry_valid`` and ``entry_ready``
   * - ``room``
     - 1
     - in
     - the channel's segment of the output buffer can take another word
   * - ``write_valid``, ``write_channel``, ``write_kind``, ``write_word``
     - 1, 2, 2, 54
     - out
     - one finished word a cycle for the whole unit: its channel, the kind
       of its entry and bits 53:0 of the event word
   * - ``table_request``, ``table_write``, ``table_address``,
       ``table_write_data``
     - 1, 1, 10, 12
     - in
     - one access to the channel's table RAM
   * - ``table_read_data``, ``table_error``, ``table_done``
     - 12, 2, 1
     - out
     - result of the access, ``table_error`` is {uncorrectable, corrected}
   * - ``building``, ``building_bank``
     - 1, 1
     - in
     - the code-density engine is writing bank ``building_bank`` of the
       channel, which the scrubber skips while ``building`` is high
   * - ``single_error``, ``double_error``
     - 1, 1
     - out
     - one-cycle pulse for a corrected or an uncorrectable word among the
       lookup's reads

.. list-table:: Entry kinds
   :header-rows: 1

   * - Kind
     - Entry
     - Result
   * - 0, window
     - starts a window in bank ``entry_bank``, word ignored
     - none
   * - 1, hit
     - word ``{d[10:0], lead_code, trail_code, tot_coarse}`` with
       ``d = (k - ws) mod 2^11``
     - hit word when the hit is kept
   * - 2, status
     - word bits 1:0 are {overflow, injection}
     - status word
   * - 3, end
     - last entry of the channel for the trigger
     - end word

A window entry reads the channel's nine constant words (codes 192 to 197 of
bank 0, codes 198 to 200 of the window's bank), and every following hit and
status entry of the channel uses them until the next window. A matcher sends
a window entry only for a window with a hit in its widened span or a flag,
so a channel whose windows stay empty reads no constants, and an upset there
is met only by the scrubber. The words are:

* hit: ``{uncalibrated, no_trail, t_rel[19:0], 2'b00, tot[13:0], lead_code,
  trail_code}``, from the formulas above.
* status: ``{overflow, injection, uncalibrated}`` in bits 53:51 and zero
  below.
* end: zero.

In status and end words bits 15:0 repeat bits 17:2 of the entry word, which
the matcher sends as zero.

Uncalibrated is set when the window's calibrated flag is 0 or any of its
nine reads found an uncorrectable word, and for a hit also when its leading
entry, or its trailing entry unless the trailing code is 0xFF, was
uncorrectable. Corrected words are used as corrected.

The rules at the ports are:

* An entry of a channel is taken only while its ``room`` is high and no
  earlier entry of the channel is still inside, so a channel whose words
  wait for the builder never holds up another. ``entry_ready`` of a channel
  does not depend on its own ``entry_valid`` of the same cycle, but it can
  stay low while other channels are served. A requester therefore holds
  ``entry_valid`` and the entry until they are taken. At most one entry is
  taken per cycle.
* A hit taken in cycle T is written with ``write_valid`` in cycle T + 12
  when it is kept, so its word is in the output buffer from T + 13. A
  status or end entry is written in cycle T + 1 or T + 2. A cut hit writes
  nothing. The channel can hand over its next entry from T + 13
  after a hit and from T + 12 after a window.
* The words of each channel are written in the order of its entries, and
  the order between channels is free.
* A table access is held, with its other inputs, until ``table_done``, a
  one-cycle pulse that comes with ``table_read_data`` and ``table_error``.
  Those keep their values until the channel's next access. A request that
  drops after one cycle is also served once, as long as the other inputs
  stay. A write stores the data with new check bits and returns the data
  and error flags of the word it replaced.
* Lookup reads go first, and no entry is taken while an access waits. An
  access therefore ends with ``table_done`` 4 to 12 cycles after its
  request, one cycle later for every access of a lower channel that waits
  with it, and up to 3 cycles later while the scrubber holds the channel.
  An access that meets the scrubber's write-back of a corrected word waits
  until it is written.
* ``single_error`` and ``double_error`` pulse for the lookup's reads,
  nine for each window entry and two for each hit (the leading and the trailing
  entry, also for trailing code 0xFF), three cycles after the read, and for
  every scrub read that finds a corrected or an uncorrectable word. Table
  accesses give no pulse, and their errors are in ``table_error``.
* While ``rst_n`` is low no entry and no access is taken, and no word is
  written after the first cycle of the reset. An access in progress when
  the reset starts gets no ``table_done`` and may or may not have been
  written. The table contents are kept.

Output buffer
-------------

Each lookup unit writes its finished words into one ``output_buffer``, a
512 x 72 block RAM read through the EBR's output register. Channel c of the
group owns the 128 words at addresses ``{c, pointer[6:0]}``, and the buffer
keeps an 8-bit write and read pointer for each channel. A stored word is
``{ecc[7:0], tag[7:0], kind[1:0], word[53:0]}``, with the extended Hamming
construction of the raw word over the 64 bits of ``{tag, kind, word}``. The
tag is the low 8 bits of the number of the word's trigger, counted from 1
after an evt reset in the order of release to the matchers. One
``output_reader`` reads every buffer of ``backend_array`` and hands the
words to the event builder. Both modules are in rtl/evt/output_buffer.sv.

.. list-table:: Ports of output_buffer, per channel where the width is per channel
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1
     - in
     - evt clock, synchronous unit reset (low), registered once inside
   * - ``release_valid``, ``release_tag``
     - 1, 8
     - in
     - a trigger released to the matchers, and the reader's count of them
   * - ``write_valid``, ``write_channel``, ``write_kind``, ``write_word``
     - 1, 2, 2, 54
     - in
     - word from the lookup, stored at the end of the cycle
   * - ``room``
     - 1
     - out
     - the segment holds 126 words or fewer
   * - ``waiting``, ``single_word``, ``write_pointer``, ``read_pointer``
     - 1, 1, 8, 8
     - out
     - to the reader: the segment holds words, holds exactly one, and its
       pointers
   * - ``read_enable``, ``read_address``, ``read_data``
     - 1, 9, 72
     - in, in, out
     - RAM read, data two cycles later
   * - ``read_advance``
     - 1
     - in
     - the word at the read pointer was taken or skipped in the cycle
       before

.. list-table:: Ports of output_reader towards the builder, per channel where the width is per channel
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``trigger_take``, ``trigger_pending``
     - 1, 1
     - in
     - the builder takes a trigger, and a released trigger waits for it
   * - ``hit_ready``
     - 1
     - in
     - the builder asks for this channel and takes a beat in this cycle if
       one is offered. At most one channel asks at a time. It comes from the
       builder's flops through one gate.
   * - ``hit_valid``
     - 1
     - out
     - a beat of this channel is offered in this cycle, whether or not
       ``hit_ready`` is high; it is taken in a cycle with both. It comes from
       the reader's flops and does not look at ``hit_ready``.
   * - ``hit_word``, ``hit_end``, ``hit_error``
     - 64, 1, 1
     - out
     - the beat: tag 0x5 for a status word and 0x1 otherwise, channel c,
       bits 53:0 as stored, end mark, error flag. Every element carries the
       same beat apart from the channel field.
   * - ``single_error``, ``double_error``, ``tag_error``
     - 1, 1, 1
     - out
     - a word taken or skipped was corrected or uncorrectable, or its tag
       was not the event's
   * - ``any_single_error``, ``any_double_error``
     - 1, 1 (one for all channels)
     - out
     - the OR over the channels of ``single_error`` and of ``double_error``
       with ``tag_error``, for the error counters. A word has one channel,
       so at most one channel flags in a cycle.

The rules are:

* ``room`` is low in exactly the cycles in which the segment holds 127
  words, and while the buffer is in reset, which is from the second cycle of
  the unit reset to the first cycle after it. A word counts as gone in the
  cycle after ``read_advance``, which itself follows the take or skip by a
  cycle. With the lookup's entry rule a segment never holds more than 127
  words, so a word is never written over one that has not been read.
* The builder takes triggers in release order and asks for channels 0 to
  N-1 in turn for each. The reader follows that order. A word written in
  cycle t can be read from t + 1 and reaches the builder five cycles after
  the reader issues its read at the earliest.
* The event being filled is the number of triggers taken. A word whose tag
  is behind it is skipped and counted with ``tag_error``. A word whose tag
  is ahead of it is left in place, and the channel is closed with an end
  mark carrying ``hit_error``, also counted with ``tag_error``. Tags are
  compared as 8-bit differences, so a word up to 127 events behind or ahead
  is told apart.
* A single error is corrected. A word with an uncorrectable error is handed
  over as stored, tag unchecked, with ``hit_error``, and the builder
  inverts bit 0 of its event's CRC (Event format below). The errors of all
  output buffers, and the words out of step, are counted in EVT_STATUS[12]
  as uncorrectable and in the channel's flags in EVT_STATUS[16 + n]
  (doc/registers.rst).
* At most three triggers of a channel may be released with their end marks
  unwritten. The simulation asserts this.
* While the unit reset or a buffer's registered copy of it is low, nothing
  is written, ``room`` is low and no beat is handed over. The reset empties
  every segment, so the words waiting there are lost, and the ports open
  one cycle after the unit reset ends.

Event format
------------

An event is a stream of 64-bit words, most significant byte first on the
wire and in SDRAM.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 0xA
   * - 59:56
     - flags: 59 window before the clock epoch or trigger retired at a clock
       loss, 58 some channel flagged, 57 word count truncated, 56 zero
   * - 55:48
     - number of hit and status words
   * - 47:40
     - events dropped and triggers lost, up to 255
   * - 39:32
     - clock epoch of the trigger
   * - 31:0
     - trigger stamp ``C_t``

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 0x1
   * - 59:54
     - channel
   * - 53
     - table not calibrated
   * - 52
     - no trailing edge, ``t_rel`` then without walk correction
   * - 51:32
     - ``t_rel``, the corrected leading time from the window start, in u
   * - 31:16
     - ``tot`` in u, 16383 without a trailing edge
   * - 15:8
     - leading code
   * - 7:0
     - trailing code

.. list-table:: Status word, one per flagged channel, ahead of its hits
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 0x5
   * - 59:54
     - channel
   * - 53
     - latency-buffer overflow in the window
   * - 52
     - injection span overlaps the window
   * - 51
     - table not calibrated
   * - 50:0
     - zero

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 0xE
   * - 59:44
     - trigger number, low 16 bits
   * - 43:32
     - zero
   * - 31:0
     - CRC-32

The flags of the header are set as follows.

* Bit 59 is set when the trigger was retired, and when the window starts
  before the start of the trigger's clock epoch, that is when
  ``C_t < L + E_early``.
* Bit 58 is set when the event holds at least one status word.
* Bit 57 is set when hit or status words beyond the 255th were dropped.
* Bits 47:40 count the events dropped because the ring had no room and the
  triggers lost because the trigger FIFO was full, that no earlier header
  has reported, the losses just ahead of its own trigger included. A header
  reports at most 255 and leaves the rest to the next headers. For example,
  when 300 triggers are lost ahead of trigger 1000, the header of event
  1000 reports 255 and that of event 1001 reports 45. The count waiting for
  a header saturates at 65,535.
  An event built before the SDRAM has been initialized is dropped and
  counted in the same way.

Channels appear in ascending order. The CRC is the Ethernet CRC-32
(polynomial 0x04C11DB7, reflected, initial value and final XOR 0xFFFFFFFF)
over the bytes of the header, hit and status words and bits 63:32 of the
trailer, in wire order. At most 255 hit and status words are sent. Words
beyond that are dropped and the truncation flag is set.

The builder holds each event in a local buffer with (72,64) SECDED before it
copies it to the ring. A single error there is corrected and counted. When a
word of the event has an uncorrectable error, the event is still written,
with the word as read, and bit 0 of the CRC field is inverted, so the event
fails its CRC at the DAQ instead of passing as good. Both counts are in
EVT_STATUS[4] (doc/registers.rst). A word or end mark that a back end
hands over with ``hit_error`` inverts bit 0 of the CRC of its event in the
same way, also when the word itself is beyond the 255th and dropped.

Event ring
----------

The ring keeps its own write offset W (the end of the last event that the
SDRAM has taken completely) and acknowledged offset A, in bytes, as in
doc/link_protocol.rst. An event becomes readable only when W moves past it.
The readout's acknowledgement is applied to the ring only when
``A <= a <= W``, compared as 32-bit differences from A. Any other value is
refused, leaves A unchanged and is counted in EVT_STATUS[5] bits 15:0. A
read that reaches outside [A, W] is served but counted in EVT_STATUS[5] bits
31:16. Neither count can move with a correct readout.

Code-density engine ports
-------------------------

The pulser (``pulser``) serves all four engines. Each code-density engine
(``density_engine``) serves eight channels and sees them as channels 0 to 7,
so element ``i`` of its vectors belongs to channel ``8e + i`` of engine
``e``. The engine keeps its per-channel state and its histogram in 512 rows
of 36 bits with SECDED, so it handles one word at a time and tells the
rest of the design what it decided through the pulses below.

``density_engine`` has a parameter ENGINES, 1 by default, and the table
below gives its ports for one engine. With ENGINES = 4 one instance serves
all four engines on one sequencer, which takes a quarter of the logic. Its
per-channel vectors then cover 32 channels (channel ``8e + i`` on element
``8e + i``), ``burst_active``, ``gate_channel`` and ``gate_enable`` have one
element per engine, and ``table_channel``, ``swap_channel``,
``judged_channel`` and ``finished_channel`` have 5 bits, ``{e, i}``. Each
engine keeps its own 512 rows, histogram, channel sweep and m, and every rule
below holds for each engine on its own. Only the flatness walk, the build
and the clear of complete histograms run for one engine at a time. When one
ends, the lowest engine whose histogram is complete goes next, and an
engine waits with its histogram frozen until then.

.. list-table:: Ports of pulser
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock domain
     - Meaning
   * - ``clk_pulser``, ``pulser_rst_n``
     - in
     - 1, 1
     - pulser
     - pulser clock, reset (low, asserted asynchronously)
   * - ``clk_evt``, ``evt_rst_n``
     - in
     - 1, 1
     - evt
     - evt clock and reset of the gate crossing and the burst synchronizer
   * - ``gate_channel``
     - in
     - 4 x 3
     - evt
     - channel of engine ``e`` that takes the histogram injections
   * - ``gate_enable``
     - in
     - 4
     - evt
     - engine ``e`` wants histogram injections
   * - ``burst_active``
     - out
     - 4
     - evt
     - engine ``e``'s burst is in progress, through two evt flops
   * - ``enable``
     - in
     - 1
     - reg, static
     - CALIBRATION.PULSER, taken through two pulser flops. While it is low
       the schedule runs on, but no toggle flips and no pulse is fired
   * - ``phase_enable``, ``phase_direction``
     - in
     - 1, 1
     - reg, static
     - PULSER_PHASE.ENABLE and DIRECTION, taken through two pulser flops
   * - ``pulse``
     - out
     - 32
     - pulser, asynchronous to tdc
     - to ``tdc_channel.pulse`` of each channel, one high phase of the
       pulser clock per injection
   * - ``inject_toggle``
     - out
     - 32
     - pulser
     - to ``tdc_channel.inject_toggle``, flipped 8 pulser cycles before
       the channel's pulse
   * - ``phase_select``
     - out
     - 2
     - pulser
     - PHASESEL1:0 of the transmit PLL, always 00 (CLKOS)
   * - ``phase_step_direction``, ``phase_step``, ``phase_load``
     - out
     - 1, 1, 1
     - pulser
     - PHASEDIR, PHASESTEP and PHASELOADREG of the transmit PLL

The pulser fires histogram injections of engine ``e`` into its
``gate_channel`` while ``gate_enable`` is high, and the channel is taken
when the toggle flips, so a toggle and its pulse always go to the same
channel. Every ``2^30`` pulser cycles each engine raises ``burst_active``,
waits ``2^15`` pulser cycles, sends 256 injections to each of its channels
0 to 7 in turn, waits ``2^15`` cycles again and lowers ``burst_active``.
No histogram injection is fired during that time. The wait is longer than
any delay of an injection marker through the latency buffer and the
matcher, so every marker of a burst injection reaches the engine while the
engine sees ``burst_active`` high. Every 1024 pulser cycles, while
``phase_enable`` is high, ``phase_step`` is high for 5 pulser cycles (40 ns)
with ``phase_step_direction`` held from before the step to after it.

.. list-table:: Ports of density_engine
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock domain
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - evt
     - evt clock, synchronous reset (low)
   * - ``m_log2``
     - in
     - 5
     - evt
     - m of M = 2^m, 12 to 20, taken when a histogram starts
   * - ``calibration_valid``, ``calibration_word``
     - in
     - 8, 8 x 29
     - evt
     - raw words from ``backend_array``'s calibration streams, in buffer order
   * - ``calibration_ready``
     - out
     - 8
     - evt
     - a word is taken in a cycle with valid and ready, at most one a cycle
   * - ``active_bank``
     - in
     - 8
     - evt
     - working bank bits of the eight channels
   * - ``burst_active``
     - in
     - 1
     - evt
     - ``pulser.burst_active`` of this engine
   * - ``gate_channel``, ``gate_enable``
     - out
     - 3, 1
     - evt
     - channel being calibrated, and high while its histogram collects
       (``gate_enable`` is also the status ``collecting``)
   * - ``table_request``, ``table_channel``, ``table_address``,
       ``table_write_data``
     - out
     - 1, 3, 10, 12
     - evt
     - one write to a channel's table RAM, held until ``table_done``
   * - ``table_done``
     - in
     - 1
     - evt
     - ``table_done`` of the addressed channel's table port
   * - ``swap_valid``, ``swap_channel``, ``swap_bank``
     - out
     - 1, 3, 1
     - evt
     - request to make ``swap_bank`` the channel's active bank, held until
       ``swap_ready``
   * - ``swap_ready``
     - in
     - 1
     - evt
     - the swap request is taken in a cycle with valid and ready
   * - ``judged``, ``judged_channel``, ``judged_verdict``
     - out
     - 1, 3, 3
     - evt
     - one-cycle pulse for each injection judged, with its verdict
   * - ``finished``, ``finished_channel``, ``finished_status``,
       ``finished_falling``, ``finished_code``, ``finished_low_codes``
     - out
     - 1, 3, 3, 1, 8, 8
     - evt
     - one-cycle pulse for each complete histogram, with its result
   * - ``single_error``, ``double_error``
     - out
     - 1, 1
     - evt
     - one-cycle pulse for a corrected or an uncorrectable word of the
       engine's RAM

Verdicts and statuses use the numbering of the model.

.. list-table::
   :header-rows: 1

   * - Value
     - ``judged_verdict``
     - ``finished_status``
   * - 0
     - accepted
     - (not used)
   * - 1
     - line_high
     - built
   * - 2
     - no_hit
     - empty_bin
   * - 3
     - extra_hits
     - full_bin
   * - 4
     - no_trail
     - lattice
   * - 5
     - width
     - phase_bias
   * - 6
     - overflow
     - (not used)

``finished_falling``, ``finished_code`` and ``finished_low_codes`` give the
flatness result of the rising polarity when that polarity failed, and of the
falling polarity otherwise, so they describe the falling polarity for
``built`` and ``phase_bias``.

The engine takes words as follows, which fixes when it judges. The age of a
word is its sample index minus the toggle sample of the channel's pending
injection, modulo 2048.

* An injection marker judges the channel's pending injection, if any, and
  then becomes the pending injection.
* Any other word of a channel with a pending injection whose age is 16 to
  1023 first judges the pending injection and is then dropped.
* A pending injection is otherwise judged by nothing, so the last injection
  into a channel waits for that channel's next word.
* Between its marker and its judgement, an injection is spoiled by every
  overflow marker, whatever its age, and takes hits, period markers and
  unpaired-edge markers with ages 2 to 10, as ``ChannelEngine::consume``.
* An injection counts into the histogram when, at the cycle its marker is
  taken, its channel is ``gate_channel``, ``gate_enable`` is high and
  ``burst_active`` is low, and, at its judgement, both period blocks of the
  channel have completed since reset and the histogram still collects. A
  model that follows the engine calls ``set_histogram_enabled`` with the
  first part before each judgement, and ``clear_histograms`` for a channel
  when ``gate_enable`` rises with that ``gate_channel``.

When the histogram holds M accepted injections the engine raises
``finished`` and, for ``built``, writes the table into the shadow bank ``b``,
which is the complement of ``active_bank`` of the channel at that time. The
writes are all ``table_write`` accesses, in this order:

#. ``{b, 0, c}`` with ``E(c)`` of the rising histogram for codes 0 to 191
   (0 for code 0),
#. ``{b, 1, c}`` with ``E(c)`` of the falling histogram for codes 0 to 191,
#. ``{b, 0, 198}`` with 1, ``{b, 0, 199}`` with ``S[11:0]`` and
   ``{b, 0, 200}`` with ``S[15:12]`` in bits 3:0 and zero above.

It then raises ``swap_valid`` with the channel and ``b``. Whether built or
refused, the engine clears the histogram and starts the next channel
(``gate_channel + 1`` modulo 8). Whenever a rising or a falling period
block of a channel completes, the engine writes ``{0, 0, 199}``, ``{0, 0, 200}``, ``{1, 0, 199}`` and ``{1, 0, 200}``
with both banks' ``S``. ``S`` is computed from the ``P_cal`` of the bank and
the current ``P``, as in ``period_scale``. Words of the streams keep being
taken while the table is written, and scale writes may fall between the
table writes.

After ``rst_n`` the engine first initializes its RAM (512 cycles, 1024 with
ENGINES = 4), with ``calibration_ready`` low, and then starts channel 0. The
running widths, period blocks and histogram start again as after power-up,
but each bank's ``P_cal`` is kept through an evt reset, as the tables are.
A ``P_cal`` that was never written reads as ``128 x 157``.

Registers
---------

The register map is in doc/registers.rst, and requests reach it through the
register port of doc/link_protocol.rst. The following rules hold for every
register.

* Registers are 32 bits wide. Bits not listed read as zero, and writes to
  them are ignored.
* The operations of one request execute in order, and each ends, including
  its crossing into another domain, before the next begins.
* A write to a read-only register ends with status 2 and changes nothing. An
  unused address ends with status 1 and reads as zero.
* An access to a register whose domain is in reset ends at once with status
  3, reads as zero, changes nothing and is counted in REFUSED.
* A write to a configuration register changes the master copy when it is
  replied to. The working copies in the using domain hold the new value
  within 10 us of the reply. A trigger that the matcher starts after that
  uses the new value, and a trigger already started keeps the old one. In
  evt the window settings are registered once more beside each group of four
  channels and in the trigger dispatch, which adds two evt cycles.
* A read of a status window returns the value held in the owning domain at
  one cycle between the request and the reply. Counters saturate unless
  doc/registers.rst says otherwise.
* A write to a command register (TABLE_COMMAND, MDIO_COMMAND) while its BUSY
  bit is set is ignored, so the host polls BUSY before it writes.

Resets
------

A domain counts as in reset from the assertion of its reset until its
working configuration is loaded again (STATUS.CONFIG_VALID). While it is in
reset, no port or crossing into it accepts a transfer. The table gives what
is seen outside the board.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - Seen at the ports and in the data
   * - tdc
     - Hits and triggers are not timed. Triggers are still counted, and the
       events that their windows would have built are sent as retired
       events (header flag 59, no hit words, stamp 0). Every trigger pending
       at the assertion is retired in the same way. A clock-loss hold ends
       once every trigger counted during it has been retired, or at the
       latest 4096 reg cycles after the settle time, so these events come in
       trigger order with the epoch of the hold unless the limit is reached.
       A tdc reset through SOFT_RESET ends in the same way once the host
       clears the bit, at the latest 4095 reg cycles later.
       After the release the clock epoch has advanced by one, every count
       with ``C mod 3 = 0`` again falls on a rising edge of the 40 MHz
       machine clock, and a window that starts before the release is flagged
       (flag 59).
   * - evt
     - No event is built and the ring is emptied. The readout follows the
       readout-reset rules of doc/link_protocol.rst (new epoch, stream
       offsets from 0, unsolicited resync answers). Trigger numbers restart
       at 0. Tables and walk coefficients are kept.
   * - reg
     - Register requests are refused as described in doc/link_protocol.rst
       (no session, 100 ms quiet time). Configuration, tables, triggers and
       the event stream are not disturbed.
   * - tx
     - No frame is sent, and a frame in progress is cut short (the DAQ sees
       an FCS error). Lost data packets are replayed by the retransmission
       timer, and lost replies are recovered by the host's retry.
   * - rx
     - Received frames are dropped without a count. Lost acknowledgements
       and requests are recovered by the protocol.
   * - pulser
     - No pulser pulse reaches a line. Histograms pause, and no injection
       marker or flag is produced for the time in reset.

A reset of one domain never changes the configuration registers or the
table selection. Only a tdc reset advances the clock epoch, and only an evt
reset the stream epoch. The first access after a
reset ends is served normally once STATUS.CONFIG_VALID shows the domain's
copy, and is refused with status 3 before that.

Where requests meet
-------------------

Wherever two requests can meet on one address or resource, the outcome is
fixed below, or the order is stated to be free.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Table RAM port of a channel
     - engine writing the shadow bank, scrubber read-modify-write, register
       table access
     - One at a time. The register port and the engine each hold their
       access until its ``table_done``, and whichever asks first keeps the
       port of every channel until then. When both ask in the same evt
       cycle the register access goes first. Two writes to one address
       therefore land in the order they were served, and the later wins.
       A read-modify-write is never split. Every table
       access of the channel waits from the scrubber's read until the word
       has been checked and, if it was corrected, written back. A register
       write to the word being scrubbed is therefore applied after the
       scrub and wins, and it returns the corrected word with
       ``table_error`` 00. The scrubber skips the bank that the engine is
       building, from the engine's ``finished`` of a built table until the
       channel's swap.
   * - Shadow bank being built
     - engine write, register write to an entry of codes 1 to 191 or 198 to 200
     - Order free. The engine rewrites every entry before the swap, so a
       register write there can be lost. Walk coefficients (codes 192 to
       197 of bank 0) are never written by the engine.
   * - Active bank entry
     - register write, lookup read
     - Order free per hit. A hit reads the old or the new entry.
   * - Walk coefficients
     - register write, lookup
     - Every hit of one trigger and channel uses one set of A, B and Cq. A
       write takes effect from a trigger that the matcher starts after the
       write's reply.
   * - Bank selection of a channel
     - engine swap, write to ACTIVE_BANK
     - The later in the reg domain's order wins, and a swap that arrives in
       the cycle of a host write is applied after it. Either takes effect at
       the next trigger that the matcher starts, and every hit carries its
       bank.
   * - Period scale of a bank
     - engine update after a burst, register write to code 199 or 200
     - The later at the table RAM wins, and the engine's next update
       replaces a host value. A window takes S with its other constants
       when it starts, so a window that starts between the writes of the
       two halves uses one half new and the other old.
   * - Shared lookup of four channels
     - entries of several channels in one cycle
     - One is taken a cycle, by round robin from the channel after the last
       one taken. Each channel's words keep its entry order, and the order
       between channels is free.
   * - Table RAM of a channel in a shared lookup
     - table access, lookup read
     - The lookup read goes first and the access waits (Shared lookup
       above). A read never meets a write in the same cycle, so a hit reads
       the old or the new entry.
   * - Table accesses of a shared lookup
     - requests of several channels in one cycle
     - One is served a cycle, the lowest channel first.
   * - Output buffers
     - words of several channels waiting
     - The reader serves the channel that the builder asks for, in channel
       order for each trigger. The order between channels is fixed.
   * - Segment of a channel in an output buffer
     - lookup write, read of the same channel in one cycle
     - Both take place. The read takes an older word, because a word can be
       read only from the cycle after its write.
   * - Configuration register
     - register write, periodic refresh of the working copies
     - The working copies end with the master's last value.
   * - One register address
     - read after write in one request or in consecutive requests
     - The read returns the written value (for configuration registers,
       the master copy).
   * - Latency buffer
     - write into a full buffer, read freeing a word in the same cycle
     - The write is lost and counted. Loss is decided on the write side's
       view of the read pointer.
   * - Trigger input
     - two rising edges less than 4 tdc cycles apart
     - One trigger, one event.
   * - Trigger input
     - edge near the release of the tdc reset
     - The trigger is stamped or retired, never both and never neither.
   * - SDRAM ring
     - builder writes, readout reads
     - They never meet. Reads stay below W and writes above A, with
       ``W - A <= 2^25``.
   * - Readout offsets
     - acknowledgement that advances A, timer expiry in the same cycle
     - The acknowledgement is applied first and restarts the timer, so the
       timer does not fire.
   * - Register session
     - session-open, request of the previous session
     - Once the open is taken, requests of the previous session are
       dropped. An operation already executing completes, and its reply is
       sent.
   * - MAC_HIGH, MAC_LOW, IP_ADDRESS
     - host write, undo of an unconfirmed address write in the same cycle
     - The undo is applied first and the host write wins. The write starts
       a new wait for its confirming request.
   * - PHY reset pulse
     - write of PHY_CONTROL.RESET, undo of an unconfirmed write frame
     - Either starts the pulse again from the beginning. The host write
       ends the wait for the write frames before it, so no undo follows it.
   * - Wait for a confirming request
     - link write, request taken for execution
     - They never meet in one cycle, because a request is taken before its
       operations run. A link write in a request is never confirmed by its
       own request.
   * - Wait for a confirming request
     - end of the write frame or arrival of the new addresses, request
       taken for execution in the same cycle
     - The request counts as taken after the effect, and BUSY reads clear
       in it. It is the first of the two that confirm.
   * - Domain reset
     - write to SOFT_RESET, transfer in flight to that domain
     - The transfer is refused with status 3 if it has not reached the
       domain when the reset asserts. Otherwise it completes.
   * - Pulser
     - gate requests from two engines
     - Order free. One pulse may reach a gated channel of each engine.
