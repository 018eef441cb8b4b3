Specification
=============

bergamot-tdc reads 32 LVDS discriminator outputs on an LFE5U-85F-8BG554 and
times both edges of every pulse with a carry-chain delay line. Raw edges wait
in per-channel latency buffers until the experiment's trigger arrives up to
6 us later. The hits inside the trigger's window are then calibrated with
the channel's own code-density table, corrected for amplitude walk, built
into an event with a CRC, buffered in a 32 MB SDRAM ring and sent to the DAQ
as UDP over gigabit Ethernet, which also carries register access.

The words, layouts and algorithms seen at the ports are fixed in
doc/interface.rst, the link packets and their rules in doc/link_protocol.rst,
the register addresses in doc/registers.rst, and the budgets of the
external interfaces in doc/timing_budgets.rst. This document explains how
the units do it and derives the sizes and margins. The fine-time method,
code-density calibration and pulse-width walk correction follow Korkan,
"Novel Time-of-Flight (TOF) Measurement, Calibration, and Error Correction
Methods for TOF Based LiDARs", Boğaziçi University, 2025, sections 2.1.1,
2.1.2 and 4. We call it the reference below.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Operation
   * - Input and delay line
     - 32
     - tdc
     - LVDS buffer, OR with the channel's pulser gate, 192 CCU2C in one carry
       run, one sum output sampled per CCU2C, second flop rank
   * - Encoder
     - 32
     - tdc
     - bubble filter, marks grouped in sixteens, up to one new rising and
       one new falling code per sample, old-edge rule and period samples
   * - Edge pairing
     - 32
     - tdc
     - pairs edges into raw hits, writes injection, overflow and period
       markers, holds one sample's words in its bundle register
   * - Latency buffer
     - 32
     - tdc write, evt read
     - 512 x 36 EBR with its output register, dual-clock FIFO with Gray
       pointers and (36,29) SECDED
   * - Trigger input and FIFO
     - 1
     - tdc write, evt read
     - two-flop sampling, 4-cycle merge, stamp ``{epoch, C}``, 128-entry
       dual-clock FIFO in two EBR with SECDED
   * - Trigger matcher
     - 32
     - evt
     - copies the hits of each widened window with the active bank bit and
       flags the window
   * - Lookup and walk correction
     - 8
     - evt
     - one pipeline for four channels, each with its own table EBR: table
       lookup, period scale, walk quadratic, exact window cut
   * - Output buffer
     - 8
     - evt
     - one 512 x 72 EBR pair for the finished words of four channels, 128
       words a channel, each with the low 8 bits of its trigger number,
       (72,64) SECDED, read by one reader for all groups
   * - Code-density engine
     - 4
     - evt
     - histograms accepted pulser edges of one channel at a time, builds the
       shadow table, runs period bursts on all 8 channels
   * - Event builder
     - 1
     - evt
     - takes the current channel's words from the output reader, header,
       status and hit words in channel order, trailer with CRC-32
   * - SDRAM controller
     - 1
     - evt
     - 16-bit SDR at 90 MHz, CAS latency 3, 32 MB ring
   * - Readout
     - 1
     - evt, tx, rx
     - packet table, replay and probe timer, RGMII MAC, ARP
   * - Register bus
     - 1
     - reg
     - sessions and sequence numbers, transfers into every domain, MDIO
   * - Voted control
     - 1
     - all
     - triplicated state, clock supervisor, reset control, table scrubber

Input and delay line
~~~~~~~~~~~~~~~~~~~~

Each hit pair enters through an LVDS input buffer with on-chip 100 ohm
termination. The buffer output is ORed with the channel's pulser gate and
drives the first CCU2C of a 192-CCU2C carry run. One sum output of each CCU2C
is registered in its own slice by the tdc clock, and the second flop of the
slice is the metastability rank. The sampled vector is described under Delay
line and sample vector in doc/interface.rst.

A location script places each line from the Trellis tile grid. Carry runs
east along one row with no break in the logic columns. The sixteen lines of
a side sit in the rows beside their own input pairs and span the same
columns, so every line on a side sees the same tdc clock taps. Rows 83, 86
and 89 on both sides stay free for the three channels of the later release.

Encoder and pairing
~~~~~~~~~~~~~~~~~~~

The encoder follows doc/interface.rst exactly (majority filter, marks in
twelve groups of 16, old when ``c >= p + 96``). Its latency is three tdc
cycles. The first stage reduces each group to its flag and offsets, the
second searches each half of six groups for its first and last marked
group, and the third joins the halves and applies the old-edge rule with
one 9-bit subtraction per polarity. The search is split over two cycles
because the twelve-group search did not fit one tdc cycle on the full chip.
A polarity is either new or old in one sample, so its code register holds
the code of a new edge or the period of an old one. The last stage also
registers whether the rising code's group lies above the falling code's,
which is the time order of two new edges in one sample.
The first encoder took the lowest mark of each polarity with two full
priority encoders over 191 marks. The one-channel prototype
(runs/encoder_prototype.md) put it at 1,011 LUT4 and the whole channel at
1,857 LUT positions, which is 59,400 for 32 channels and does not fit the
device beside the rest of the design. The grouped form reduces each group to
a flag and the OR of its offsets and gives the same codes whenever no group
holds two marks. The marks feed the group stage without a register, because
a rank of 191 flops a channel took more flop sites than the OR trees need
time. Synthesized alone the encoder takes 504 LUT4, 10 CCU2C and 121 flops
(``synth_ecp5 -nowidelut`` on ``rtl/front/tdc_encoder.sv``, then ``stat``,
not placed), of which the marks and the group stage are 318 LUT4 and 60
flops. The pairing unit turns the encoder outputs into raw words and markers. It writes
a period marker only for an old edge that lies inside an injection span
(doc/injection.rst), because physics edges are bunch-locked and would give
the same biased period sample every time. Without that rule the markers of
physics edges would add 0.74 words per hit at the slow-hot corner (37% of
edges seen twice, two edges a hit). At the burst limit the 779 cycles that a
hit must be kept would then take 452 of the 512 words and leave 0.9 us for
a matcher backlog instead of 6.3 us.

The pairing keeps only the open hit in flops (``open``, its age and its
leading code) and gives its words in the cycle of the encoder outputs, so a
sample's bundle reaches the bundle register five tdc edges after the edge
that sampled it: two line ranks, three encoder stages. The words of one
sample form a bundle (doc/injection.rst gives their order).
The channel keeps one bundle register in front of the latency buffer and no
queue. The register takes a new bundle when it is empty or gives its last
word in that cycle, and it gives one word a cycle while the buffer has room.
The words of a lost bundle are added to the lost count one cycle later, so
that the adder is not on the path from the pairing through the take
decision. The overflow slot is due while the count or the words still to be
added are non-zero, and a bundle taken in that cycle copies their sum.
A bundle that finds the register busy is lost whole and counted, and the
overflow marker is written in the first sample that finds the register
free, ahead of that sample's words or alone (doc/injection.rst). While the
latency buffer's write side is in reset the channel takes no bundle and
drops the words in its bundle and output registers, so no word from before
a reset is written after it with a stale sample index. The channel
registers the buffer's reset flag before it uses it, because the flag comes
from the EBR column. It sees the reset one cycle late at both ends, which
is safe because the buffer refuses words itself from the first cycle of
its reset until one cycle after the release. The dropped words
are not counted one by one. They set the lost count to its saturated value
(1023), and the overflow marker comes in the first sample after the
release. An earlier version kept four
bundles in 16 distributed RAMs a channel. They were the one RAM without
SECDED, and a (72,64) code on them would have cost about 272 LUT positions
a channel, more than the queue itself.

Without the queue a bundle is lost only when the one before it still has
words to give, so it needs two or more words and a bundle of its own in the
next sample. Outside an injection span a sample holds at most one word when
pulses keep the 25 ns resolution, because trailing edges then lie at least
18.8 ns apart (Pulse model) and a hit is written in the sample of its
trailing edge. Inside a span the pulser's pulse gives one hit word, and the
sample that sees its edges again gives period markers. A pulse split across
two samples gives its hit and its rising period marker in the same sample.
A bundle behind such a two-word bundle holds words only if a physics hit
ends in the next sample, and every such sample lies inside the span
(samples ``k_t + 5`` to ``k_t + 9``). Its
loss is counted, and the overflow marker flags the same windows that the
injection span already flags. The acceptance rule of doc/injection.rst
rejects such an injection in any case, because the physics hit also has its
leading sample in the span. A full latency buffer loses words as before.

Latency buffer and matcher
~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency buffer is a dual-clock FIFO in one 512 x 36 EBR per channel.
The write side never stops. When the buffer is full the bundle register
stops giving words, and the bundles behind it are lost and counted as
above. The write side's ready output is a flop, because the channel's take
and lost-count logic behind it sits at the line, far from the EBR column.
In the whole design at 1fe2c33 the combinational full flag on that path
held clk_tdc to 109.9 to 114.7 MHz (runs/fifth_pnr.md). The flop is set
from the pointers of the cycle before, so it must fall while one entry is
still free: with ``u`` words held in cycle ``t - 1``, ready in cycle ``t``
requires ``u <= 510``, at most one word is written in each of the two
cycles, and the buffer holds at most 512. The free pointer seen by the
write side lags the read side, which only makes the buffer look fuller. The
write side compares the synchronized free pointer in Gray code with its own
Gray pointer and with the Gray code of the next write address, because two
pointers 512 apart differ in their two top Gray bits alone. The free
pointer thus needs no conversion to binary in tdc and no register to keep
that conversion off the path into the ready flop. An assertion in
``rtl/evt/latency_buffer.sv`` and a check against the read side's own free
pointer in ``tb/evt/latency_buffer_tb.sv`` fail on any write into a full
buffer. The read side advances its free pointer whenever the matcher asks.
The matcher frees only words below ``old_end``, which it has read, so the
free pointer never reaches the write pointer, and a second assertion checks
this in place of a compare in the logic. A read goes through the EBR's own
output register, whose clock-to-out is 0.70 ns against 4.25 ns without it
(speed 8, Trellis timing database, cell ``DP16KD``), so the whole SECDED
decoder fits in the next cycle and a read still takes three cycles. This
saves the 50 flops a channel that held the word and its partial syndromes
behind the EBR.

The matcher takes the window and the retire flag of the current trigger
from its group instead of registers of its own. At a release the
dispatcher registers the window start ``ws``, the first sample of the
widened window and the sample just past its end, and each group of four
channels loads them in the next cycle together with W and the retire flag.
The dispatcher's values therefore cross the chip in a cycle of their own,
and a matcher compares its words only with registers of its own group.
The group keeps three copies and votes them where they are read, because
one upset in a single copy would change four channels' windows for a whole
trigger.

.. list-table:: Window of the current trigger, three copies in each group
   :header-rows: 1

   * - Field
     - Bits
     - Read by
   * - W
     - 9
     - lookup, when it takes a window entry
   * - ``ws``
     - 11
     - matchers, distance ``d`` of a copied hit and the aging test of the
       flag scan
   * - ``ws - E_early``
     - 11
     - matchers, window start test
   * - ``ws + W + E_late``
     - 11
     - matchers, window end, scan stop and injection span tests
   * - retire flag
     - 1
     - matchers

That is 129 flops a group, against 69 for W, E_early and W + E_late when
the window start came from a single register in the dispatcher. The
dispatcher starts every matcher on the same trigger and releases the next
one only when all are ready, so these values stay fixed while any matcher
works on the trigger. A register write therefore takes effect from the
next trigger. The lookup takes W when it takes a window entry and keeps it
with the channel's other window constants, because the last hits of a
trigger can still be in the lookup when the next trigger is released. The
hits of a window pass the matcher's one entry register after the window
entry, so that entry is always taken before the next release.

Each group also registers the evt reset for its four matchers, the horizon,
and the AND of its matchers' ready flags. The dispatcher registers the evt
reset once more for itself, so the dispatcher and the matchers leave reset
in the same cycle, one cycle after the unit reset, and they take the unit
reset through nine flops in all. At the assertion the lookups and the
latency buffers' read sides enter reset a cycle before the matchers. They
refuse entries and reads from their first reset cycle (``entry_ready``
falls with ``rst_n``, and the matcher stops reading on the buffer's reset
flag), so an entry offered in that cycle is dropped with the rest of the
matcher's state. After the release a matcher offers nothing until its own
reset has ended, and the dispatcher neither pops nor releases a trigger
until then. The horizon copy lags the dispatcher's by a cycle. That is
safe, because every value of the horizon lies at or below the window start
of each trigger still to come, so the value of the cycle before does too. A
release reaches the group ready flags three cycles late (match registers,
group copies, the matchers' ready flops), so the dispatcher releases no
trigger in the three cycles after one.

The matcher of a channel takes triggers in order from a broadcast of the
trigger FIFO, once the write side has passed ``ws + W + E_late + 16``
cycles. It issues one buffer read per evt cycle, and each word comes back
three cycles later. Its ready flag is a flop, because the ready flags of
all channels are combined across the chip. The matcher decodes each word
and makes its window tests when the word comes back from the buffer, and
registers the verdicts with the word, so its decisions on the word in hand
start from flops. The tests take the word's sample minus ``ws``, minus the
widened window's first sample and minus the sample past its end, each in 11
bits. The distance past the end is exact only for a word at or above
``ws``, which is enough, because a word below ``ws`` is below the window
end and the scan stop anyway. The entry register to the lookup takes every
returned word, with ``d`` in place of its sample, whenever it will be empty
in the next cycle. A hit that passes its tests is then already in the
register and goes out when its valid flag is set, so ``d`` needs no
register of its own and the word's low 18 bits no second copy. Between
triggers it ages the words, oldest first, against the horizon, which is the
oldest window start that a later trigger can have. A word more than 15
cycles below the horizon (25 for an injection marker) goes to the
calibration stream if it is a marker or lies in an injection span, and is
then freed. For a trigger the matcher scans from the oldest word that has
not aged up to the first word with ``d >= W + E_late + 8`` and collects the
overflow and injection flags. It then reads again from the first scanned
word that did not age and copies every hit with ``-E_early <= d < W +
E_late``, so the status entry goes ahead of the hits. The scan counts the
hits it finds, up to seven, and the copy pass ends at the last of them
instead of reading on to the stop word. With seven or more it ends at the
stop word as the scan did. Reads that are in flight behind the stop word, or behind a word that has to wait for a busy
lookup or calibration port, are dropped and issued again. A window that
overlaps an overflow or an injection span is flagged for the channel, and
the copied hit carries the channel's active bank bit as it was when the
matcher started the trigger.

The window entry costs the group's lookup nine port cycles, in which it
takes no other entry, and about half of all channel windows hold no hit at
4 MHz. The matcher therefore sends it only for a trigger that needs the
channel's constants: at the first hit that the scan finds, or when the
scan ends with a flag and no hit. A channel with neither gives its end
entry alone. A window entry is always followed by a hit or status entry,
so the lookup takes it before the matcher is ready and reads W of the right
trigger. That holds at a reset of the buffer's tdc side too, because a copy
pass that the reset cuts still sends the channel's overflow status entry,
after the hits that have already gone out, unless its status entry went
out before them.

Every distance is taken in 11 bits, so a word must never lie 1024 cycles or
more from the reference it is judged against. New words stay within reach of
the horizon because the dispatcher never lets the horizon fall more than the
896-cycle reach behind the tdc time. A trigger further behind is retired and
needs no words. Old words stay within reach because the matcher also ages
while a trigger waits for the lookup, and gives way to an aging round after
every 32 words of a flag scan and after every fourth copied hit. The oldest
word is thus judged again within about 60 evt cycles however long a trigger
takes, and the words that the copy pass has still to read are kept until it
has read them. Raising L moves the horizon back, but the words that were
already freed are gone, so the first windows after an increase of L can miss
hits.

At 300,000 triggers/s a trigger comes every 300 evt cycles on average, and
in that time a channel with 4 MHz of hits writes about 13 words, which take
13 read cycles to age. The flag scan of a default window reads the words
from 15 cycles before it to 8 cycles past it, one or two words at 4 MHz, and
the copy pass reads the window words again. Each pass takes about six
cycles to start, two to change over and four of read latency. The matcher
testbench (``make -f tb/evt/matcher.mk run``, seeds 1 to 3, 1,000 triggers
in each phase) measures the following in its rated phase, and the same bench
was run on the matcher of commit 447a44e for comparison.

.. list-table:: Matcher time per trigger at 4 MHz and 300 kHz, default window
   :header-rows: 1

   * - Matcher
     - Busy per trigger, mean (most)
     - Without lookup waits, mean (most)
     - Aged words per evt cycle
   * - commit 447a44e, five cycles per word, live words read twice
     - 41 (159) cycles
     - 34 (106) cycles
     - 0.20
   * - one read per cycle, aging in the background
     - 22 (99) cycles
     - 16 (64) cycles
     - 0.99
   * - the same with the end entry owed
     - 20 (107) cycles
     - 15 (68) cycles
     - 0.99
   * - window entry on demand, copy pass ending at its last hit
     - 20 (104) cycles
     - 16 (68) cycles
     - 0.99

The aging rates are the free rates of ``make -C tb/evt model``. The unit
bench stands in for the lookup with holds drawn at random, not with the
work of three other channels, so the last row shows no gain there. The
gain is in the shared lookup, where a window entry that no hit needs no
longer holds up the other three channels (Trigger bursts). A matcher
is ready for the next trigger as soon as its last hit is in its entry
register, because the end entry is owed and goes out when the register is
free, always ahead of the next window entry. The lookup writes the finished
words into the group's output buffer, which keeps 128 words a channel, so a
matcher waits for the builder only when its channel has 127 words waiting
there. Trigger bursts below gives the resulting delays.

Synthesized alone (``synth_ecp5 -nowidelut``), the matcher takes 243 LUT4,
34 CCU2C and 171 flops. The window entry on demand and the hit count of
the copy pass cost it 29 LUT4 and three flops (214, 34 and 168 on
dca1905), and the channel back end of ``make -C tb/evt synth`` grows from
390 to 412 LUT4 and from 298 to 301 flops. Out of context that back end
reaches 147.7 and 152.2 MHz on evt (seeds 1 and 2, 139.1 and 144.5 on
dca1905), and no matcher path is its worst any more. Of eight back ends one
seed in four ends in the matcher's read enable, with the same logic depth
as before (runs/rate_late_trigger.md). The matcher took 222, 34 and 179 before its
entry register followed the returned words, and 207, 39 and 170 at
4e8a720. The registered
verdicts cost nine flops and about five LUT positions, after the read
address took the same base multiplexer as the pointer update (14 LUT4
less). We weighed the other places where the matcher could shrink. The two
read passes stay, because a channel's status word goes ahead of its hits
(doc/interface.rst) and the matcher has no room to hold a window's hits
while it scans. The aging rounds during a trigger cost 15 LUT4 and 3 flops
and keep the oldest word within the 11-bit reach, and the injection span
test 11 LUT4, 6 CCU2C and 12 flops. Testing the buffer for full by
comparing the pointers takes as many LUT positions as the subtraction it
replaces. A matcher shared by the four channels of a group would need about
4 x 20 = 80 busy cycles a trigger on average and up to 4 x 107, against the
71 that a trigger may normally take (Trigger bursts), unless it served the
channels cycle by cycle with their state in distributed RAM, which we have
not tried.

The calibration register could follow the returned words as the entry
register does, which saves the matcher's own copy of the word (29 flops a
channel) once the calibration streams are connected. A word could then age
only while that register is empty, because the word in hand would exist in
no other place, so every forwarded word would cost the word behind it a
restart of the reads. While the streams end unconnected in
``bergamot_top``, synthesis removes the copy, the span test and the
calibration flag, and that rule would keep the flag and the span test. We
leave it for the design with the engines connected.

Lookup and walk correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

Four channels share one lookup (``shared_lookup``), because a lookup of its
own would sit idle most of the time. At 300,000 triggers/s the evt clock
gives 300 cycles per trigger, and a channel needs 12 of them for its window
constants and 13 for each of its roughly 0.6 copied hits (4 MHz over the
19-cycle widened default window). Each channel keeps its own 1024 x 18
table EBR, and the group shares one sequencer, one SECDED decoder, three
MULT18X18D blocks and the adders of the hit pipeline. The ports and rules
are given under Shared lookup in doc/interface.rst.

When the matcher starts a window, the lookup reads the nine constant words
of the channel (A, B and Cq from bank 0, then the calibrated flag and both
halves of ``S`` from the window's bank) into the channel's row of small LUT
RAMs, one row a channel, so every hit of one trigger sees one set of
constants, even when the host rewrites them in the middle of the window.
The asynchronous read of such a RAM, addressed with the channel of the stage
that uses the constant, does the channel select that flops would need a
four-way multiplexer for. A, B, Cq, ``S``, the window's W and the parked
codes of a hit take 26 TRELLIS_DPR16X4 a group. The window's bank, the
calibrated flag and the constant error flag stay in flops, because they are
read for two channels in one cycle.

A hit then runs through a twelve-stage pipeline. It reads its leading entry
on stage 0 and its trailing entry on stage 1, forms the two ``E * S``
products on stages 3 and 4, the ToT on stages 4 to 6, ``tot * tot`` and
``B * tot`` on stages 7 and 8 with ``Cq * (tot^2 >> 10)`` on stage 8, and
takes the walk terms off the time on stages 5, 9 and 10. Each multiplier
and the decoder are used on at most two neighbouring stages, and no pipeline
register holds a value for more than two cycles, so hits two cycles apart
never meet, and a new hit can start every second cycle. Every adder serves
one stage. An adder shared by two stages needs a select on both operands,
which costs more LUTs than a second carry chain. The ToT is formed in 16
bits, because before the clamp it lies between -8189 and 14333 u. A hit
without a trailing edge enters the walk with tot 0 and without A, so it
keeps its leading time (DR31).

Each EBR output is registered on its own, because the EBR clock-to-out
alone is half the cycle. An EBR that is not read in a cycle clears its
output latch through the DP16KD's synchronous reset, so in the next cycle
the OR of the four registered words is the word that was read. Its syndrome
is formed, the word corrected and written into its destination in that same
cycle, with one decoder for the group, and a read still takes two cycles.
The four registers are not merged into one behind the OR, because the nets
that then joined all four EBRs held two of them on one site and the static
placer did not finish (runs/lookup_rework.md).

The entry grant is chosen without decoding a channel number. The channels
that leave in a cycle (a hit on stage 11, a marker written on stage
0, a window's last constant) come from one-hot registers set a cycle
earlier, and the round robin picks the lowest set bit at or above its start,
or else the lowest one. Status and end markers read nothing and give their words from stage
0, a cycle later if a hit writes its own word in that cycle.

Only one entry of a channel is inside at a time, so its words leave in the
order its matcher sent them. A finished word is written into the channel's
segment of the group's output buffer in the cycle it is finished, and a
channel whose segment holds 127 words sends no new entry. A channel
therefore gets a hit through every 13 cycles, as with a lookup of its own,
and a slow builder on one channel never stops the other three. The
group is shared in two places. The nine window reads of the channels go
through the one decoder one after another, 36 cycles when all four windows
start together, and the last channel's constants then arrive up to 27 cycles
later than with a lookup of its own. A table access waits while the lookup
reads, and no entry starts while an access waits, so an access ends within
12 cycles of its request.

As an example, take a burst at the 25 ns limit on all four channels of a
group, so each widened window holds 6 hits. The group then needs 36 read
cycles for the windows and 48 for the hits, 84 of the 300, while each
channel is busy for 12 + 6 x 13 = 90 cycles plus its wait for the windows
ahead of it.

The group's scrubber uses the same EBR port. A slot falls due every 16
cycles, for channels 0 to 3 in turn, and its word is read in a cycle that
no lookup read, no table access and no new entry claims, so the scrubber
never delays a hit. The shared decoder checks the word two cycles later,
a corrected or uncorrectable word pulses ``single_error`` or
``double_error`` as a lookup read does, and a corrected word is written
back with new check bits ahead of any waiting access. From the read until
the write-back the table port of that channel waits, so that a register
write to the same word lands after the scrub. A slot that found no free
cycle stays owed. Once two are owed, and while a write-back waits, no new
entry is taken, as for a waiting access, so the scrubber falls behind by
at most one slot. In the burst example above the port is busy in 84 of
300 cycles, and while all four channels are in flight the port is free in
5 of every 13 cycles, so the scrub reads fit between the hits. A table
access of the scrubbed channel waits up to 3 cycles more, which stays
within the 12 cycles above, but one that meets a write-back waits until
the write-back has gone, up to 15 cycles by our count (not measured). The
scrubber skips the bank that an engine is building, through two flags a
channel (``building`` and ``building_bank`` in ``shared_lookup``). The top
level sets them when the engine reports a built histogram of the channel,
with the shadow bank that the engine chose, and clears them at the
channel's swap.

The evt reset reaches the lookup through one flop of its own. The pipeline,
the sequencer and the read stages follow that local reset one cycle later,
so the reset net of the evt domain ends at a few loads in each group instead
of at the enables of the window constants. ``rst_n`` itself still gates
``entry_ready`` and clears the table port's request flags and the pulse
outputs, so no entry or access is taken while it is low and nothing is
written after the first cycle of the reset. In the first cycle after the
release the local reset still holds, so an entry offered then is taken a
cycle later, and a table request is kept and served once the local reset
ends.

Code-density engine
~~~~~~~~~~~~~~~~~~~

Each engine serves 8 channels (engine ``e`` serves channels ``8e`` to
``8e + 7``). It gates the pulser into one channel at a time, reads the
injection markers and pulser hits that the matcher passes to it, applies the
acceptance rule of doc/injection.rst and counts the codes of accepted edges
in its 512 rows of the engines' RAM (192 leading and 192 trailing counters
of 21 bits). First and second sightings are both counted, so the histogram
reaches code 191. When the table is complete and passes the flatness check,
the engine writes the cumulative bin-centre times into the shadow bank and
requests the swap. Between histogram pulses it runs the period bursts
described under Period scale.

The engines (``density_engine`` with ENGINES = 4) share one sequencer that
handles one word at a time. Everything an engine keeps per channel lives in
the free rows of its histogram, next to the counters, with the same (36,29)
SECDED code: the pending injection, its first hit, the period
markers of its span, both running widths, both period blocks and sums, and
``P_cal`` of both banks. The counters use codes 1 to 191 of each polarity,
the counts of accepted and of split injections sit at code 0, and the 16
words of channel ``c`` sit at rows ``{i[3], 2'b11, c, i[2:0]}`` for word
``i``, so an engine needs no other RAM. Word 14 keeps the sums word of the
moment the histogram completed, from which the flatness walk takes the tap
counts and the build takes ``P_cal``. The four engines' 2048 rows share
four EBRs in the 2048 x 9 mode, each EBR holding nine bits of every row, so
a read needs no multiplexer behind the EBRs. A word costs a few tens of
cycles, up to about 150 when it completes a histogram, and the four
engines see about 20,000 words a second, so the sequencer idles nearly
always. A word that completes a period block ends with the scale writes of
its channel (two 30-cycle divisions and four table writes, under 200
cycles). The flatness and phase checks, the table build and the histogram
clear run as single steps between words, one step after each word when
words keep coming. A calibration stream therefore waits under 350 cycles
(3.9 us at 90 MHz), and 1024 cycles (11.4 us) while the RAM is initialized
after a reset, both inside the 17 us of the matcher's 11-bit reach, for
which its aging must not stall. The ports, the order of the table writes
and the moment at which an injection is judged are given under
Code-density engine ports in doc/interface.rst. The resource figures are
in ``runs/calib_resources.md``.

In ``bergamot_top`` one ``density_engine`` with ENGINES = 4 takes the 32
calibration streams of ``backend_array`` and gates the one ``pulser``,
whose line ``8e + i`` drives ``pulse`` and ``inject_toggle`` of channel
``8e + i``. The engine shares each channel's table port with the register
port. Whichever asks first holds the port until its ``table_done``, and
the register port goes first when both ask in one cycle, so a host access
waits for at most one engine write and the reverse. A swap crosses into
reg through a ``cdc_transaction`` and sets the channel's bit of the
ACTIVE_BANK master there, as a host write would. The bank configuration
crossing then carries it back to evt, and the matcher takes the new bank
with the next trigger that it starts, so every hit of a window keeps the
bank of its window. The engine's RAM counters, its
verdict and table counts and a calibrated flag a channel are read in
EVT_STATUS (doc/registers.rst).

Event builder, SDRAM and readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group of four channels has an output buffer, one 512 x 72 EBR pair
with 128 words for each channel. A word is the 54 bits of the lookup's
result, its 2-bit kind and the low 8 bits of its trigger number (the tag),
with the 8 check bits of the (72,64) code. The buffer keeps a write and a
read pointer of 8 bits for each channel. One reader serves all eight
buffers and hands the builder the words of one channel at a time, in the
builder's order, so the builder keeps no holding register of its own.

The reader issues one read a cycle. A read waits a cycle in the reader's
request register, then passes the EBR, its output register, the group
multiplexer and the decoder, and its word reaches the builder five cycles
after the issue, so up to five reads are in flight. The request register
drives the enables and the address of all eight buffers, because they sit
across the chip and the issue decision comes from the builder's ready. The
reader guesses whether each word it issues is its channel's end mark, and
issues the next channel's first word right behind a guessed end mark. A
word is guessed to be an end mark when it is the last one written to its
segment, or whenever a released trigger waits for the builder, because the
segments may then hold the next event's words behind the end marks. The
stored kind is checked against the guess at the EBR output register, three
cycles after the issue, and a wrong guess drops the two younger reads and
costs three read slots. The decoded kind is checked again at the end of the
pipeline, which catches a kind bit that the decoder corrected. A flush at
the end of the pipeline drops every younger read, the one in the request
register included. A read pointer moves only when the builder takes or the
reader skips the word, so a dropped read is simply issued again. The
advance is registered in the reader before it goes to the buffers, so a
pointer moves one cycle after its word leaves the pipeline, and a fresh
start on that channel waits for it.

As an example, take an event of 13 hits over 32 channels with its words in
place. Every guess is right, and the fill side takes the 32 end marks and
13 hits in 45 cycles plus the five-cycle latency at the start. When the
next event's words already sit behind the end marks, each of the 13 hits
is guessed wrong and costs three cycles more. The unit testbench measured
means of 48 cycles (worst 51) and 85 to 86 cycles (worst 89) for the two
cases, against 84 with the holding registers of the earlier design
(``make -f tb/evt/output_buffer.mk``, four seeds at 32 channels, tree of
e868414 with the registered read request and advance, 20 events each).
Before the read request and the advance were registered the figures were
47 to 49 and 73 to 75 cycles. An event of end marks only takes a mean of 33
to 34 cycles (worst 37).

The tag of a word is counted from the triggers released to the matchers.
Each buffer counts for each channel the released triggers whose end mark is
not yet written. A channel writes the words of the oldest of them, and a
matcher can take the next trigger while its last end mark still waits for
the lookup and another is owed, so the count goes up to three. The reader
counts the triggers that the builder takes, which gives the event that the
builder fills, and compares the tag of every word with it. Both trigger
counts and the open counts are kept in three copies and voted.

* A word whose tag is behind the event belongs to an event that is already
  closed. It is skipped, its read pointer moves on, and it is counted.
* A word whose tag is ahead means that the channel's words for this event
  are gone. The reader closes the channel with an end mark that carries the
  error flag and leaves the word for its own event.
* A word with an uncorrectable error is handed over as read with its error
  flag, because its tag cannot be trusted.

For example, a double error that turns a hit of event 40 into an end mark
closes the channel in event 40 with the error flag, so the builder inverts
bit 0 of the event's CRC. The rest of the channel's words of event 40 are
then skipped when the builder fills event 41, which is complete. An upset
that moves a read pointer back makes the reader skip the old words again,
and one that moves it into the next event's words closes the channel early
with the error flag. An upset that moves a pointer forward within one
event's words drops those words without a flag, which the tag cannot show.
A single error is corrected and counted, and a skipped word and a flagged
end mark count with the uncorrectable errors of the output buffers.

The builder collects each event in a local 512 x 72 buffer with (72,64)
SECDED, writes the header once the word count is known, and then copies the
event into the ring through the SDRAM controller. It drains the channels in
order and asks the reader for one channel at a time. When the ring lacks
room for a whole event it drops the event and counts it. An event becomes
visible to the readout only after the SDRAM has taken its last word. The
readout reads the ring from the send offset into data packets, keeps the
packet table and runs the retransmission timer, all as described in
doc/link_protocol.rst. Register requests from the receive side go to the
register bus in the reg domain, and replies return to the transmit side
through their own FIFO.

The unit reset of the evt domain reached every flop of the builder and the
lookups and was among the worst paths. Each output buffer, the reader, the
builder and the error counters now register the reset once and reset from
that copy, which starts low after configuration. These flops are kept in
synthesis, because identical flops would otherwise be merged into one whose
net crosses the chip to every group. Within these units the unit reset
drives only them. The buffers' room flags and the builder's trigger and
channel requests are gated with the local copy alone and are low while it
is low. The units on
the other side of these ports (the lookups, the dispatcher and the reader)
also take the unit reset through exactly one flop, so both sides of every
port enter reset in the same cycle and leave it together, one cycle after
the unit reset ends. A transfer in the first cycle of the unit reset is
taken by logic that still runs and is cleared with it a cycle later, so no
port accepts a transfer while the logic behind it is in reset. The reset
stays out of the buffers' RAM enables, since a word written while the
pointers are held is never read.

The reader's per-channel error flags come from the builder's ready in the
same cycle, so they are registered next to the counters before the adder
trees. A counter therefore moves three cycles after the word is taken.

Delay line and fine time
------------------------

Tap delay and coverage
~~~~~~~~~~~~~~~~~~~~~~

The speed-8 figures of the Trellis timing database
(``ECP5/timing/speed_8/cells.json``, cell ``SCCU2C``) are:

.. list-table::
   :header-rows: 1

   * - Path
     - Fast
     - Typical
     - Slow
   * - FCI to FCO
     - 50 ps
     - 53 ps
     - 56 ps
   * - FCI to F0
     - 179 ps
     - 253 ps
     - 328 ps
   * - FCI to F1
     - 257 ps
     - 303 ps
     - 349 ps

Sampling both sum outputs fails at the fast corner. F1 of CCU2C ``j`` comes
257 ps after its carry input, while F0 of CCU2C ``j + 1`` comes 50 + 179 =
229 ps after the same input, so the two taps cross and every other bin is
empty. We sample one sum output per CCU2C, and a tap is then one FCI to FCO
step.

The database does not name a temperature. We take its three figures at the
reference temperature of the model and add 0.4% per degree (the reference,
section 2.1.2) over a band of 15 degrees either side, which gives the two
outer rows below. The period is T = 1/120 MHz = 8.333 ns.

.. list-table:: Line of 192 taps
   :header-rows: 1

   * - Condition
     - Tap
     - Taps per period N
     - Line length
     - Periods on the line
     - Edges seen twice
   * - fast, 15 degrees cold
     - 47.0 ps
     - 177.3
     - 9.02 ns
     - 1.08
     - 8%
   * - fast
     - 50 ps
     - 166.7
     - 9.60 ns
     - 1.15
     - 15%
   * - typical
     - 53 ps
     - 157.2
     - 10.18 ns
     - 1.22
     - 22%
   * - slow
     - 56 ps
     - 148.8
     - 10.75 ns
     - 1.29
     - 29%
   * - slow, 15 degrees hot
     - 59.4 ps
     - 140.4
     - 11.40 ns
     - 1.37
     - 37%

Every condition covers a full period with at least 14 taps to spare
(192 - 177.3 = 14.7), and the line stays under two periods, so an edge is
seen at most twice. The share seen twice is ``(192 - N) / N``. The code has 8
bits, and codes 192 to 255 encode the markers.

Bubble window
~~~~~~~~~~~~~

Tap ``i`` holds the input at ``t - e_i`` with ``e_i = D_i - skew_i``. A bubble
appears where ``e`` is not increasing, that is where the sampling-clock skew
between two taps exceeds their delay difference. A 3-input majority removes
every bubble of one tap, which covers every case in which only neighbours can
swap order. That needs ``skew_(i+2) - skew_i < D_(i+2) - D_i`` for all ``i``.
The model (``model/src/taps.cpp``) draws each carry step with a spread of 8%
(sigma, clipped at three sigma) and a 3 ps shorter step inside a tile, so
the shortest step at the fast-cold condition is
(50 x 0.97 - 3) x 0.76 x 0.94 = 32.5 ps and two steps are at least 65 ps.
Its sampling skew is a smooth part across the 48 columns (15 ps slope and
10 ps bow, under 1 ps between neighbouring taps) plus 2.5 ps per flop,
clipped at 7.5 ps, so two taps differ by at most about 16 ps. The model
therefore never swaps even neighbours, the majority only has to clean up
metastable bits, and no wider window is needed. The routed design must keep
the skew between any two taps two apart below 65 ps, and the line report
checks that.

Old edges
~~~~~~~~~

An edge first seen at code ``p`` is seen one sample later at ``p + N`` if
that is still on the line, and it must not be reported twice. A genuinely new
edge that follows a same-polarity edge by ``delta`` lies at
``c = p + N - delta / tap``. With the rule of doc/interface.rst (old when
``c >= p + 96``) the two cases are separated as long as

* ``N >= 96``, which holds for any tap below T / 96 = 86.8 ps, against
  59.4 ps at worst, and
* ``N - delta / tap < 96``, which holds for ``delta > T - 96 x tap``, that is
  ``delta > 3.82 ns`` at the fast-cold 47 ps tap.

The pulse model below gives at least 18.1 ns between edges of one polarity
at the specified 25 ns pulse spacing. That is also longer than the longest
line (11.4 ns at slow-hot), so a sample never holds two edges of one
polarity, and taking the lowest code of each polarity loses nothing.

The earlier rule, "old when the previous sample reported a new edge of the
same polarity", drops real hits. Take a 2.5 ns pulse followed 25 ns later by
the largest pulse, with leading edges at 0.1 ns and 15.1 ns and samples at
8.333, 16.667 and 25 ns. With 53 ps taps:

.. list-table::
   :header-rows: 1

   * - Sample
     - Rising codes on the line
     - Earlier rule
     - Code-difference rule
   * - 8.333 ns
     - 155 (edge at 0.1 ns)
     - new
     - new, p = 155
   * - 16.667 ns
     - 29 (edge at 15.1 ns). The edge at 0.1 ns is 16.6 ns old and off the
       line.
     - old, hit lost
     - 29 < 155 + 96, new, p = 29
   * - 25 ns
     - 186 (edge at 15.1 ns)
     - new, hit doubled
     - 186 >= 29 + 96, old, period sample 157

At slow-hot the codes are 138, 26 and 166 (period sample 140), and at
fast-cold 175 and 33, with the second sighting beyond code 191. The
code-difference rule keeps the hit in every case. The 2.5 ns pulse is
shorter than the model's smallest (5.1 ns), and with the model's pulses the
leading edges are even further apart.

Tables beyond one period
~~~~~~~~~~~~~~~~~~~~~~~~

When the line cools after a table was built, N grows and new edges reach
codes that were above N at calibration. The engine therefore counts first
and second sightings in one histogram. Each accepted edge contributes a first
sighting at an age uniform over [0, T) and, when the code stays on the line,
a second sighting at an age uniform over [T, 2T), so the cumulative count
times T / M gives the bin edges over the whole line up to code 191. The
entries are in u = T / 2048 and have 12 bits, so they reach 4095 u, just under
two periods, against 1.37 periods for code 191 at slow-hot. Codes above the
calibration period thus keep a calibrated time after cooling.

Pulse model
-----------

The model (``model/include/bergamot/pulse.h``) shapes each discriminator
input as the reference's Gaussian (section 4),
``V(t) = A exp(-t^2 / 2 sigma^2)``, sums overlapping pulses and adds a
comparator delay that falls with overdrive.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - FWHM
     - 10 ns, so sigma = 10 / 2.355 = 4.247 ns
   * - Threshold
     - 0.5 V
   * - Amplitude
     - 0.6 V to 5 V, ratio r = 10 to the threshold
   * - ToT
     - ``2 sigma sqrt(2 ln(A / 0.5))``, 5.13 ns to 18.23 ns
   * - Comparator delay
     - ``2.5 ns + 0.5 ns / (1 + (A - 0.5 V) / 0.2 V)``, 2.83 ns at the
       smallest and 2.52 ns at the largest amplitude, same on both edges

Two equal pulses 25 ns apart stay separated when their sum at the midpoint is
below the threshold, ``2A exp(-12.5^2 / 2 sigma^2) < V``. With
``ToT_max = 2 sigma sqrt(2 ln r)`` that becomes
``ToT_max < 25 sqrt(ln r / ln 2r)`` ns. For r = 10 the limit is
25 x sqrt(2.303 / 2.996) = 21.9 ns, and the model's ToT_max of 18.2 ns leaves
3.7 ns (17%). Put another way, the midpoint sum of the two largest pulses is
10 V x exp(-4.33) = 0.13 V, a quarter of the threshold, and the output stays
low for 25 - 18.2 = 6.8 ns, less than a period, which exercises the
encoder's two-transition case.

Same-polarity spacing at 25 ns is smallest for a small pulse followed by a
large one. The leading edges lie at -2.57 + 2.83 and 25 - 9.11 + 2.52 ns,
18.1 ns apart. The trailing edges of a large pulse followed by a small one
are 18.8 ns apart.

The leading crossing alone is exactly ``-ToT / 2`` (reference, section 4),
which a linear walk term would fit. The comparator delay bends it. The
model check ``walk_residual`` (doc/model_tests.rst, run with
``make -f tests/model/tests.mk model-tests``) fits the quadratic over 24
amplitudes from 0.6 to 5 V and gets A = 1005, B = -36963 and Cq = 30559 in
the format of doc/interface.rst, that is b = -0.564 and c = 0.00175 per ns.
The worst mean error at any amplitude is 0.088 bin, against 1.178 bin for
the best fit with c = 0. The walk spans -6.59 ns (largest) to +0.27 ns
(smallest) around the pulse peak. We read the requirement of two bins on the
walk-corrected leading time as a limit on the mean at each model amplitude,
because the per-hit spread includes the quantization of both edges.

Calibration
-----------

Pulser and acceptance
~~~~~~~~~~~~~~~~~~~~~

The pulser is clocked by the transmit PLL's pulser output at 125 MHz, whose
phase the pulser steps continuously through the PLL's dynamic phase port
(one 250 ps step every 1024 pulser cycles), so its edges are uncorrelated
with the 120 MHz sampling clock. A pulse is one
high phase of that clock, 4 ns (about 75 taps). Pulses are fired at
pseudo-random intervals with a mean rate of 1 kHz per engine. The interval
is PULSER_INTERVAL: BASE pulser cycles plus RANDOM bits of the LFSR, 92,232
plus up to 65,535 cycles at reset. A changed setting restarts the interval
in progress with BASE cycles, so a shorter one takes effect at once. In the
last 9 cycles of an interval, which hold the toggle and its pulse, the
change waits for the next reload instead. BASE
is at least 1024 cycles (8.2 us), because at 1.8 us a pulse the engines'
shared sequencer falls behind and the latency buffers lose words
(``top_pulser_traffic``, doc/testbench.rst). A shorter interval is for
simulation and for building a table quickly. The acceptance rule is in
doc/injection.rst. An injection is lost when a physics hit has its
leading sample in the nine-sample injection span, so the accepted share at a
physics rate R is about ``exp(-R x 9T)``, which is exp(-0.3) = 74% at 4 MHz.
The model check ``calibrated_inl`` measures the same 74% (doc/model_tests.rst),
and the figures below use it.

The pulser (``pulser``) runs one schedule for all four engines. Every
engine's LFSR starts from 0xACE1 and steps at the same reloads, so one LFSR
and one interval counter give each engine its own sequence, and the engines
differ only in the channel they gate. A pulse leaves a rising-edge flop and
is cut by a falling-edge flop, ``pulse = rise & !fall``. Each flop changes
on its own clock edge, so the AND never sees two inputs move at once and
cannot glitch, and no clock net is routed into a LUT. The high time is half
a pulser period plus the difference of the two flops' clock-to-out and
routing, which is the same for every pulse of a channel, and the running
widths absorb it. The engine learns of a burst from ``burst_active``, which
the pulser raises ``2^15`` pulser cycles (262 us) before the first burst
pulse and lowers as long after the last, longer than any marker's way
through the latency buffer and the matcher.

Table statistics and times
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Pulses per table M
     - fixed, 2^18
     - 262,144
   * - INL from statistics, mid-line
     - ``0.5 N / sqrt(M)`` for N = 140, 157, 177
     - 0.14, 0.15, 0.17 bin
   * - Histogram pulses per engine
     - 1000/s less 0.8% for bursts
     - 992/s
   * - Table pair time
     - 262,144 / (992 x 0.74)
     - 357 s
   * - Sweep of 8 channels
     - 8 x 357 s
     - 48 min
   * - Pulses per engine, bursts included
     - 992/s + 8 x 256 / 8.59 s
     - 1,230/s
   * - Flagged events
     - 4 x 1,230/s x (9 + 19 - 1) cycles x 8.33 ns
     - 1.1 in 10^3

A burst sends 256 pulses to each of the engine's eight channels in turn,
every 2^30 pulser cycles (8.59 s), and takes 67 ms of the histogram's pulser
time. A window of W + E_early + E_late = 19 cycles is flagged when it
overlaps a span of 9 cycles, which gives the 27 cycles in the last row.

Temperature moves the carry delay by up to 0.4% per degree, 0.63 bin per
degree at N = 157, which no 48-minute sweep can follow. The period scale
below covers it between rebuilds.

Period scale
~~~~~~~~~~~~

The lookup multiplies every table entry by ``S = P_cal / P_now`` (Q1.15, 0x8000
for 1.0), where P is the channel's mean period sample in taps. Every 15
degrees of drift moves S by 6%, well inside its range of 0 to 2, and the
Q1.15 step costs at most 4096 x 2^-15 = 0.125 u at code 191. Each bank has
its own S in codes 199 and 200 of the channel's table RAM, which the engine
rewrites after every period block and the lookup reads with the window's
other constants.

Only pulser edges give unbiased period samples, and the histogram run feeds
one channel of eight. Every engine therefore sends a burst of 256 pulses to
each of its eight channels in turn every 8.59 s (doc/injection.rst). The
engine sums 64 rising and 64 falling second sightings into one block each,
and ``P_now`` comes from the latest completed blocks. ``P_cal`` is the same
figure when the channel's table was built.

A period sample is the integer number of taps crossed in one period, so a
single sample is off by at most half a tap in standard deviation, and the
128 samples of a block pair give 0.5 / sqrt(128) = 0.044 tap. The other term
is the age of the block. A burst gives ``256 x 0.74 x (192 - N) / N`` second
sightings per polarity, so a block of 64 takes one or more bursts.

.. list-table:: Period error at the end of a period
   :header-rows: 1

   * - N
     - Sightings per burst and polarity
     - Bursts per block
     - Age, ``N x 0.4%/degree x 1 degree/min x bursts x 8.59 s``
     - Total with 0.044 tap
   * - 140
     - 70
     - 1
     - 0.08 tap
     - 0.12 tap
   * - 157
     - 42
     - 2
     - 0.18 tap
     - 0.22 tap
   * - 177
     - 16
     - 4
     - 0.41 tap
     - 0.45 tap

The slew of 1 degree a minute at the die is an assumed figure for a board in
a tunnel. The error falls to zero at code 0, so at the fast-cold corner it
adds up to 0.45 bin near the end of the line to the table's own INL (0.20
bin at the fast corner in ``calibrated_inl``). That is inside the one-bin
limit, but with less margin than at the other corners. The model check
``temperature_ramp`` measures 0.845 bin at worst with the period scale over a
ramp of the typical line from 25 to 40 to 10 degrees.

Matching and buffering
----------------------

Window widening
~~~~~~~~~~~~~~~

A hit is copied on its raw leading sample index ``k`` and kept on its
corrected time. With the fine time ``f`` and walk ``w`` in cycles,
``d = k - ws = t_rel + f + w``. For a hit inside the exact window
(``0 <= t_rel < W``):

* ``f`` lies in [0, 2), because table entries reach two periods.
* ``w`` lies in [-6.59, +0.27] ns from the pulse model plus a channel
  offset spread that we take as 4 ns either way, which is an assumed figure
  for the detector cabling. That is [-1.27, +0.51] cycles.

So ``d`` lies in [-1.27, W + 2.51), and as an integer in [-1, W + 2]. The
window needs ``E_early >= 1`` and ``E_late >= 3``. In general a hit is
copied whenever ``w > -(E_early + 1)`` and ``f + w <= E_late`` cycles. The
defaults of 3 and 4 therefore cover channel offsets from -26.7 ns
(-4 cycles + 6.59 ns) to +16.4 ns (2 cycles - 0.27 ns).

Latency-buffer depth
~~~~~~~~~~~~~~~~~~~~

A hit must stay until every window that can reach it has been matched. A
trigger arriving now reaches back to ``L + E_early`` cycles, and the trigger
path (two flops, stamp, FIFO and Gray pointer) adds about 8 cycles, which
makes 768 + 3 + 8 = 779 cycles at the largest L. At the 25 ns burst limit
(one hit every 3 cycles) that is 260 words, and at 4 MHz on average it is 27
words. The 512 words leave 252 words, 6.3 us at the burst limit, for a
matcher that is behind on earlier triggers. Injection and period markers add
about 1 word per ms, overflow markers only after a loss.

Trigger FIFO depth
~~~~~~~~~~~~~~~~~~

A trigger waits in the FIFO until its window has been written, which takes
``W + E_late + 16 - L`` cycles when that is positive, and while the builder
is busy with earlier events. The trigger input is specified at least 25 ns
high and 25 ns low, so triggers come at most every 50 ns. The worst legal
setting (L = 0, W = 511) holds a trigger for 531 cycles, 4.4 us, in which 89
triggers can arrive. The FIFO has 128 entries. Each is the 32-bit stamp,
the 8-bit epoch and the number of triggers lost ahead of it (12 bits), 52
bits with 7 SECDED bits, so the FIFO takes two EBR. At the defaults a
trigger waits only for the triggers ahead of it (Trigger bursts below), and
a burst of 74 triggers at the minimum spacing fills it. No burst limit is
specified, so a full FIFO is part of normal operation.

A trigger that finds the FIFO full is counted in TDC_STATUS[1]
(doc/registers.rst) and added to the sampler's count of lost triggers. The
next record takes up to 4,095 of them, and the rest wait for the records
after it. A run of 4,095 losses needs the FIFO full for 205 us of triggers
at the minimum spacing, and only a longer run puts the numbers after it
behind the triggers. The dispatcher counts each lost trigger as an issued event, and
the builder gives each one a trigger number and reports it in the dropped
field of a header (doc/interface.rst, Event format), so the trigger numbers
stay in step with the triggers. The sampler's count saturates at 65,535.
It is cleared while the FIFO is in reset, because those losses belong to
the stream that an evt reset ends. Losses beyond the saturation stay owed
in reg and are retired at the next settlement (Triggers at a clock loss).

The write side compares against the read pointer registered after
its Gray conversion, so the FIFO looks full for one tdc cycle longer than it
is. The FIFO reads its EBR through the EBR's own output register, as the
latency buffer does, so the whole decoder has the next cycle to itself and
a word still reaches the output register two cycles after it is fetched.
Without the output register the EBR's 4.26 ns clock-to-out and the
syndrome were the worst evt path of eight back ends out of context.

Trigger bursts
~~~~~~~~~~~~~~

The matchers must start a trigger before its window start lies 896 tdc
cycles behind the tdc time. The dispatcher sees that time through the Gray
crossing, up to five tdc cycles late, and the matchers start a released
trigger four evt cycles after the release, 10 to 12 tdc cycles after the
time that the release saw (11 at most in the rate bench below). The
dispatcher therefore makes every reach test against 884 cycles
(``REACH_CYCLES`` less ``START_CYCLES``, 896 - 12). At the default L = 600
a trigger may wait at most 284 tdc cycles (2.37 us, 213 evt cycles) for the
ones ahead of it, and at L = 768 only 116, or about 81 evt cycles after the
trigger path. The dispatcher hands a trigger to every matcher at once and
only when all of them are ready, so each trigger waits for the slowest
channel of the trigger before. Triggers arrive at random, and at 300 kHz
three more triggers follow one within 2.37 us about one time in 28, so a
trigger must normally take well under 71 evt cycles.

Each channel therefore keeps its finished words in its segment of the
output buffer, 128 words, and the matcher no longer waits for the builder.
In the first design a channel's only place for a finished word was the
lookup's result register, and the matcher could not close a trigger until
the builder had taken all but its last word. Every further word of a
channel then cost the builder 13 to 15 cycles when it reached that channel,
and the next trigger waited for it. A second design kept up to four words
a channel in flops (the entry register, the lookup's result register, a
slot in the channel back end and the builder's holding register), which
removed the late triggers at 300 kHz but cost 171 flops a channel. The figures below come from ``make -C tb/evt rate``
(``tb/evt/rate_runs.sh``), which runs the system testbench with pulser
injections, 4 MHz of hits a channel and the default window (L from
``RATE_OFFSET``, 600 unless set), 40 runs of
400 us at 300 kHz (seeds 101 to 140) and 10 runs of 200 us at 600 kHz
(seeds 201 to 210). The delay is how far the window start lay behind the
synchronized tdc time at the release. The matchers start the trigger 10 or
11 cycles further behind in this bench, so the dispatcher retires a
trigger at 884 or more.

.. list-table:: Triggers retired for lying beyond the reach
   :header-rows: 1

   * - Design
     - Triggers at 300 kHz
     - Retired late
     - Largest delay
     - Builder busy per event
     - At 600 kHz, retired late
   * - commit 8d73b8d, one result register a channel
     - 4,722
     - 583
     - 1,250 cycles
     - 177 cycles
     - 421 of 1,128
   * - slot, holding registers, owed end entry
     - 4,722
     - 0
     - 828 cycles
     - 107 cycles
     - 2 of 1,128
   * - commit 4e8a720, output buffers, release waits for the builder
     - 4,722
     - 4
     - 918 cycles
     - 136 cycles
     - 35 of 1,128
   * - trigger queue of four records
     - 4,722
     - 0
     - 829 cycles
     - 136 cycles
     - 4 of 1,128
   * - commit dca1905, the same bench schedule as below
     - 4,674
     - 1
     - 892 cycles
     - 120 cycles
     - 7 of 1,134
   * - window entry on demand, copy pass ending at its last hit
     - 4,674
     - 0
     - 799 cycles
     - 113 cycles
     - 1 of 1,134

The rows of 4e8a720 and of the trigger queue were run on the tree of
4e8a720, the second with the trigger queue, the group copies and the
registered matcher verdicts in place (runs/matcher_rework.md). The bench's
trigger schedule changed after them, so the last two rows, from ``make -C
tb/evt rate`` on dca1905 and on 4884795, compare with each other only
(runs/rate_late_trigger.md). On dca1905 the late trigger ended four
triggers in 1.6 us, each of which waited 41 to 80 evt cycles for the
slowest matcher of the one before, and that matcher spent most of its time
with an entry that the lookup had not taken. Much of the builder's busy
time is its wait for the first words after a trigger that finds it idle,
which holds up no later trigger. With the queue one of the 4,722 triggers
at 300 kHz came within 100 cycles of the limit. At L = 768 the same bench
(``RATE_OFFSET=768``) retired 42 of 4,701 triggers late at 300 kHz with
the queue and 145 on 4e8a720, and with the present schedule 97 of 4,656 on
dca1905 and 42 of 4,656 with the window entry on demand. The largest L
therefore does not yet keep every trigger within the reach (DR51, DR98).
There a trigger has about 81 evt cycles, and the slowest matcher of a busy
trigger before it takes 50 to 100.

Trigger queue
~~~~~~~~~~~~~

The dispatcher releases a trigger to the matchers without waiting for the
event builder. The record of each released trigger (stamp, epoch, two flags
and the count of triggers lost ahead of it, 54 bits) waits in a queue of
four records in the dispatch, and the builder takes the records in order
through its trigger port, as it took the one output register before. A
trigger is released only while the queue has room, so the matchers run at
most four triggers ahead of the builder. The output buffers hold 128 words a channel, and an average event
leaves about two words in a channel (13 hits over 32 channels and the end
word), so the queue, not the buffers, sets how far the matchers run ahead.

We sized the queue from the builder's time per event ``S`` and the wait
``R`` that a trigger may spend behind the ones ahead of it, 222 evt cycles
at L = 600 (we leave out the matchers' own time). With a queue of ``Q`` records, trigger ``k`` is released once
the builder has taken trigger ``k - Q``, that is once it has filled
trigger ``k - Q - 1``. If the builder has been busy since trigger ``k - m``
arrived, that is ``(m - Q) S`` cycles after that arrival, so trigger ``k``
is late when the ``m`` gaps before it add up to less than
``(m - Q) S - R``. Triggers arrive at random, 300 evt cycles apart on
average at 300 kHz, so ``m`` gaps add up to less than ``x`` with the
probability that a Poisson count of mean ``x / 300`` reaches ``m``. The sum
over ``m`` bounds the share of late triggers. ``S`` lies between the fill
time of 84 cycles for 13 hits (DR50), which is what the builder needs when
the words are waiting, and the 107 cycles that the builder was busy per
event in the DR38 runs.

.. list-table:: Bound on late triggers at 300 kHz, L = 600
   :header-rows: 1

   * - Records
     - Share, S = 84
     - Share, S = 107
     - Of the bench's 4,722 triggers, S = 107
   * - 1 (the output register before)
     - 2.9e-4
     - 4.1e-3
     - 19
   * - 2
     - 3.3e-5
     - 6.8e-4
     - 3.2
   * - 3
     - 3.8e-6
     - 1.1e-4
     - 0.5
   * - 4
     - 4.3e-7
     - 1.9e-5
     - 0.09

The bench retired 4 triggers late with one record. Four records are the
fewest for which even the longer builder time leaves well under one late
trigger in the bench, and they cost 200 flops, where the output register
took 44. At 600 kHz the builder is busy 56 to 71% of the time and
the bound stays at 2e-3 to 0.1 with four records, so twice the rate
remains a measured figure and not a target. Eight records gave 1 late
trigger of 1,128 at 600 kHz against 4 with four, and the same figures at
300 kHz (``make -C tb/evt rate`` with ``QUEUE_DEPTH`` set to 8).

Event storage and readout
-------------------------

SDRAM bandwidth
~~~~~~~~~~~~~~~

The SDRAM is a 256 Mbit, 16-bit SDR part (4 banks, 8192 rows, 512 columns)
at 90 MHz, 180 MB/s peak. The ring maps its word address as column in bits
8:0, bank in 10:9 and row in 23:11, so each stream changes row every 1 KB.
The controller (``rtl/event/sdram_controller.sv``) keeps one row open at a
time and runs the part with burst length 1 and a column command every cycle,
so a 64-bit word is four WRITE or READ commands. When both streams wait,
writes and reads alternate in runs of at most 64 words. A refresh is due
every 660 cycles (7.33 us) and is taken at the next word boundary, which
keeps every interval below the 7.8125 us of 8192 refreshes in 64 ms. The
assumed data-sheet figures are those of a -7 grade part: tRCD = tRP = 15 ns
(2 cycles), tRFC = 66 ns (6 cycles) and tWR = 2 cycles.

A run of 64 words moves 512 bytes in 256 column cycles plus about 8 cycles
to change row and direction, and refresh takes 8 of every 660 cycles, so a
saturated controller moves about 512 / 264 x 90 MHz x 0.99 = 173 MB/s. The
simulation of builder, ring, controller and SDRAM model measured the
following (``make -C tb/event bandwidth rate``, runs/event_ooc.md).

.. list-table::
   :header-rows: 1

   * - Run
     - Writes
     - Reads
     - Sum
     - Events dropped
   * - reads unlimited
     - 36.0 MB/s
     - 133.7 MB/s
     - 169.7 MB/s
     - 0
   * - reads limited to 76 MB/s
     - 36.0 MB/s
     - 76.0 MB/s
     - 112.0 MB/s
     - 0

The specified load of 112 MB/s therefore stays under the 126 MB/s that the
requirements give as usable, and the controller has 169.7 MB/s for this mix.
In-band SECDED would add 8 check bits per 64 data bits to both streams,
112 x 72 / 64 = 126 MB/s, which leaves no margin against the requirements'
figure. The ring therefore relies on the event CRC.

SDRAM timing
~~~~~~~~~~~~

The SDRAM clock is the evt clock forwarded inverted through an ODDRX1F, so
the part samples commands half a cycle after they leave their flops. Reads
use CAS latency 3, and the data is captured on the evt clock itself, four
cycles after the READ leaves the command register. That needs no second PLL
output and no crossing. With the assumed board delays of the unit
testbench (4 ns from the evt clock to the SDRAM pins, 1.5 ns back to the
capture flop) the capture edge has 5.8 ns of setup and 2.9 ns of hold. The
arithmetic, and the range of board delays that it allows, are in
doc/timing_budgets.rst.

Ethernet
~~~~~~~~

The network block (``rtl/net/net_top.sv``) takes its rules from
doc/link_protocol.rst. Stream offsets, epoch, token and destination are kept
by one controller in the evt domain, and the packet table is a 64-word
block RAM with SECDED. The sender forms packets of up to 182 words,
flushes a partial packet after 20 us, paces reads with a rate limiter set to
76 MB/s and runs one retransmission timer of 2 ms. TXC comes from the 90
degree copy of the tx clock by default, and the receive side expects the
PHY to delay RXC (doc/timing_budgets.rst).

A full data packet carries 1456 bytes of events behind the 16-byte packet
header. On the wire it adds IPv4 and UDP (28 bytes), the Ethernet header and
FCS (18) and preamble and gap (20), 1538 bytes in all, so events move at
1456 / 1538 = 94.7% of 125 MB/s, 118.3 MB/s at most. At the readout limit of
76 MB/s the transmitter is busy 64% of the time. Every data packet is
acknowledged, which at 76 MB/s is 52,200 acknowledgements a second of 84
bytes on the wire (minimum frame, preamble and gap), 4.4 MB/s or 3.5% of the
receive direction. Register replies, probes and ARP are negligible. The
64-entry packet table keeps the link busy at 76 MB/s for acknowledgement
round trips up to 1.2 ms (doc/link_protocol.rst).

DAQ pause
~~~~~~~~~

Events arrive at 36 MB/s, so a 0.5 s pause fills 18 MB of the 33.5 MB
(2^25 bytes) ring, and the ring is full after 0.93 s. After the pause the
ring drains at 76 - 36 = 40 MB/s, in 0.45 s.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - PLL settings
     - Phase detector
   * - tdc 120 MHz
     - tdc PLL from the machine clock on W2/W3
     - VCO 600 MHz, CLKOP / 5, feedback CLKOP / 3
     - 40 MHz
   * - bunch 40 MHz
     - tdc PLL, CLKOS / 15
     - both edges placed a quarter tdc cycle (2.08 ns) from the tdc edges
     -
   * - evt 90 MHz
     - system PLL from the 25 MHz oscillator on A2
     - VCO 450 MHz, CLKOP / 5
     - 25 MHz
   * - reg 50 MHz
     - system PLL, CLKOS
     - VCO / 9, feedback from this output / 2
     -
   * - tx 125 MHz
     - transmit PLL from the oscillator
     - VCO 500 MHz, CLKOP / 4, feedback / 5
     - 25 MHz
   * - tx90 125 MHz
     - transmit PLL, CLKOS2
     - VCO / 4, one VCO cycle (2 ns) after tx, for TXC when the PHY adds no
       delay
     -
   * - pulser 125 MHz
     - transmit PLL, CLKOS
     - VCO / 4, phase stepped through the dynamic phase port
     -
   * - rx 125 MHz
     - PHY RXC on A12 (PCLKT0_0)
     -
     -
   * - machine 40 MHz
     - LVDS input on W2/W3
     -
     -
   * - oscillator 25 MHz
     - single-ended input on A2
     -
     -

Every phase detector runs at or above 10 MHz, which we take as the data
sheet's minimum (assumed). The raw machine clock also clocks a
divide-by-four flop, a 10 MHz square wave with an edge every 50 ns, and the
reg domain counts its edges.
The bunch clock is sampled by the tdc clock at the release of the tdc reset
to load the coarse count's phase, so both of its edges must stay clear of
the tdc edges. The reference is high for 1.5 tdc cycles, so a shift of half a
cycle would put its falling edge on a tdc edge. We shift it by a quarter
cycle instead (CPHASE 3, FPHASE 2 on the 600 MHz VCO, 2.08 ns), which leaves
2.08 ns between either edge and every tdc edge (tb/top/clocks_tb.sv checks
this margin).

Clock crossings
~~~~~~~~~~~~~~~

Every crossing is listed below. A crossing path is bounded by the routed
delay from its launching flop to the first synchronizer flop or to the
capturing register. For Gray pointers and handshake data the bound is the
smaller of the two periods, so at most one pointer bit is in flight and data
settles before its request is seen. For single-bit synchronizers the bound is
the destination period, which keeps the latency known. The crossing script
reads the routed delays and fails on any path over its bound or missing.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Synchronizer
     - Bound
   * - tdc
     - evt
     - raw words, 32 latency buffers
     - EBR dual-clock FIFO, Gray pointers, two flops
     - 8.3 ns
   * - tdc
     - evt
     - trigger stamps
     - EBR dual-clock FIFO, Gray pointers, two flops
     - 8.3 ns
   * - reg
     - tdc, evt, tx, rx
     - configuration, three transfers per working copy
     - request toggle, two flops, held data
     - 8.3, 11.1, 8.0, 8.0 ns
   * - reg
     - any
     - register transfers (read, write, counters)
     - request and acknowledge toggles, two flops each way, held data
     - smaller period
   * - evt
     - reg
     - table swaps into their masters, events issued
       (Gray count) with the dispatcher's idle and armed flags
     - request toggle, Gray count, two flops
     - 11.1 ns
   * - evt
     - tx
     - packet bytes
     - distributed-RAM FIFO, Gray pointers, two flops
     - 8.0 ns
   * - rx
     - evt
     - acknowledgements and resync requests
     - distributed-RAM FIFO, Gray pointers, two flops
     - 8.0 ns
   * - rx
     - reg
     - register and session requests
     - distributed-RAM FIFO, Gray pointers, two flops
     - 8.0 ns
   * - reg
     - tx
     - register and session replies
     - distributed-RAM FIFO, Gray pointers, two flops
     - 8.0 ns
   * - rx
     - tx
     - ARP requests to answer
     - request toggle, two flops, held data
     - 8.0 ns
   * - evt
     - pulser
     - gate mask and fire request
     - request toggle, two flops, held mask
     - 8.0 ns
   * - pulser
     - evt
     - burst flags
     - two flops
     - 11.1 ns
   * - reg
     - pulser
     - CALIBRATION.PULSER, PULSER_PHASE, static
     - two flops
     - 8.0 ns
   * - pulser
     - tdc
     - injection toggle
     - two flops, toggle receiver
     - 8.3 ns
   * - pulser
     - tdc
     - pulse into tap 0 of each line
     - none, the line samples it as it samples a hit
     - none, asynchronous by design
   * - pulser
     - transmit PLL
     - phase steps
     - PLL dynamic phase port, PHASESTEP held for five pulser cycles
     - 8.0 ns
   * - machine clock
     - reg
     - divide-by-four square wave
     - two flops, toggle receiver
     - 20 ns
   * - PLLs
     - reg
     - lock
     - two flops
     - 20 ns
   * - trigger pad
     - tdc, reg
     - trigger
     - two flops in each
     - none, asynchronous input
   * - hit pads
     - tdc
     - delay line
     - sampling flop and second rank
     - none, asynchronous by design

Resets
------

Every domain has its own reset with asynchronous assertion and synchronous
release through three flops (``rtl/common/reset_sync.sv``). The sources are
the end of configuration (all domains), the PLL locks (tdc, evt, reg, tx),
the clock supervisor (tdc), loss of RXC (rx) and the domain reset register
(each domain alone, SOFT_RESET in doc/registers.rst). The pulser clock
carries a sixth, small domain with its own reset.

A crossing is reset as a unit. A reset on either side is passed to the other
side through a reset synchronizer, both pointers are cleared while both sides
are held, and both sides refuse transfers until both have left reset. A
toggle receiver loads its previous-value flop from its synchronizer output
during reset, so the first compare after the release sees no change. No port
accepts a transfer while the logic behind it is in reset, and its peer counts
what it could not deliver where the protocol says so.

The configuration crossings from reg are reset as a unit in the same way,
but the working copies at their far end, the valid flags and the units that
wait for them take only the reset of the domain that uses them. A reg reset
therefore clears the transfers and holding registers, and once it ends the
source sends every entry again, which loads the values that the copies
already hold. The working tag is cleared with the holding registers, so the
first transfer after the release is fresh. The evt side of the table port
keeps its request until ``table_done`` through a reg reset. The crossing that
carries the engines' bank swaps into the ACTIVE_BANK master is reset with evt
alone, and the pulser's interval crossing with the pulser domain alone,
because the state at both ends of each is kept through a reg reset.

A few registers, called the retained state, are cleared only by the end of
configuration: the configuration master, the table selection master, the
trigger count and the clock epoch in reg, and the stream epoch with its token
and destination in evt (doc/link_protocol.rst). A domain reset therefore
never changes the configuration.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What is lost
     - What the rest of the design sees
     - After release
   * - tdc
     - lines, encoders, pairing, coarse count, trigger stamping, write sides
       of the latency buffers and trigger FIFO
     - the matchers retire pending triggers as flagged events, reg keeps
       counting triggers
     - working copies reload, the clock epoch increments, the coarse count
       restarts on the bunch phase, windows starting before the new epoch
       are flagged
   * - evt
     - matchers, lookups, engines, builder, SDRAM contents and offsets,
       histograms in progress
     - the stream restarts as described in doc/link_protocol.rst, tdc
       buffers are emptied with their crossings
     - SDRAM is initialized again (about 200 us, assumed), working copies and
       the table selection reload from reg, tables in EBR are kept, trigger
       numbers restart at 0 and reg writes off the triggers counted until
       the release (Triggers at a clock loss)
   * - reg
     - register bus with SCRATCH and TABLE_DATA, session, transfers in flight
     - the register port drops and counts requests for 100 ms, the other domains keep
       running on their working copies, an MDIO frame in progress finishes
     - a session-open is needed before any request, the working copies are
       sent again with the values they already hold
   * - tx
     - transmitter, packet FIFO read side, reply FIFO read side
     - frames in progress are cut, the readout's timer replays from A
     - ARP and data continue, a lost reply is recovered by the host's retry
   * - rx
     - receiver, request and acknowledgement FIFO write sides
     - frames arriving in reset are dropped
     - lost acknowledgements are replaced by later ones, a lost request is
       retried by the host
   * - pulser
     - pulse generator, gate request in flight
     - no pulse and no injection toggle, the engine abandons the pending
       injection and counts it
     - pulses resume at the next gate request

Clock loss and recovery
~~~~~~~~~~~~~~~~~~~~~~~

The machine clock divided by four is a 10 MHz square wave, and the
supervisor counts its edges in windows of 256 reg cycles (5.12 us), 102.4
edges at 40 MHz. A window with fewer than 64 edges flags the loss
(CLOCK_THRESHOLDS in doc/registers.rst), so detection takes at most two
windows (10.2 us). The supervisor then holds the tdc domain in reset. The
PLL is not reset. When a window counts 96 edges or more and the tdc PLL
reports lock, the supervisor waits CLOCK_SETTLE (5000 reg cycles, 100 us),
reloads the tdc working copies and releases the tdc reset at the next point
at which every trigger counted during the hold has been retired (Triggers at
a clock loss). It waits for such a point at most 4096 reg cycles (81.9 us)
past the settle time. An unlock of the tdc PLL counts only when the
synchronized lock is low in two reg cycles running.

.. list-table:: Recovery after the clock returns
   :header-rows: 1

   * - Step
     - Time
   * - Detection of the return, up to two windows
     - 10.2 us
   * - PLL lock, data-sheet maximum (assumed)
     - 15 ms
   * - Settle time
     - 100 us
   * - Settlement of the hold's triggers, at most
     - 81.9 us
   * - Configuration reload and release
     - below 2 us
   * - Total
     - 15.2 ms

The assumed lock time alone is fifteen times the 1 ms budget. The image
releases the tdc domain as soon as lock is reported and the settle time has
passed, so the 1 ms requirement is met whenever the PLL relocks within 0.80
ms, but it cannot be shown against the assumed maximum. It is a known issue.
The settlement normally takes no time of its own, because the triggers of
the hold are settled while the settle time runs. It adds to the recovery
when triggers come late in the hold or when a burst is still being retired.
In ``top_clock_loss`` (``make -C tb/top top-cases``, CLOCK_SETTLE cut to 250
cycles) a burst of 87 triggers at the start of the hold is retired at one
event every 0.42 us, and the release waits 17 us for the last of them and
for the 16 triggers counted since. RECOVERY_TIME reads 22.2 us there, 5.2 us
before the wait was added.

The image times its own recovery in RECOVERY_TIME (doc/registers.rst).
CYCLES counts reg cycles from the end of the window that sees the clock
back, where CLOCK_LOST clears, to the first cycle in which the tdc hold is
released and the tdc working copy is valid again (STATUS.CONFIG_VALID bit 0,
seen through its synchronizer). That is when the trigger sampler and the
channels leave reset, to within a few tdc cycles. The clock came back at
most two windows (512 reg cycles, 10.24 us) before the count starts, so the
time from its return to timestamping is below CYCLES times 20 ns plus
10.24 us. RUNNING is set while a recovery is timed, and CYCLES keeps the
previous result until the new one is complete. The start after power-up is
timed in the same way, because CLOCK_LOST is set from reset, and both
fields are kept across a reg reset. With the PLL already locked and the
default settle time of 5,000 cycles, ``make -C tb/top registers_tb`` reads
5,010 cycles (100.2 us).

Triggers at a clock loss
~~~~~~~~~~~~~~~~~~~~~~~~

Triggers queued in the trigger FIFO vanish with its crossing reset, and a
trigger can arrive between the loss and its detection or while the tdc
domain is held. The reg domain therefore counts every trigger edge at all
times, through its own two-flop synchronizer (TRIGGER_COUNT). The
dispatcher counts every record that the builder takes and every trigger
lost ahead of it, and passes this count of issued events to reg in Gray
code. The count moves by at most one an evt cycle, because a larger step
would change two Gray bits at once and reg could read a value that was
never issued. The events of a record are counted one a cycle from a
backlog, and the dispatcher is idle only when the backlog is empty. The
count is 16 bits and wraps, and reg adds each step modulo 2^16. Because
the input is at least 25 ns high and 25 ns low, reg sees every edge that
the tdc sampler sees. Reg keeps the difference as owed triggers and settles it with retired
events (``rtl/top/trigger_settle.sv``). A quiet point is 16 reg cycles with
no trigger edge, no request in flight and the dispatcher idle (FIFO empty,
nothing held, queue empty, nothing owed).

* While the tdc reset is requested, after a loss or through SOFT_RESET,
  every quiet point asks the dispatcher for the owed triggers as retired
  events, so triggers counted during the loss are settled as they come.
* The supervisor ends a clock-loss hold only at a quiet point at which
  nothing is owed, so every trigger counted during the hold has been issued
  before the tdc reset is released. A tdc reset through SOFT_RESET likewise
  stays asserted after the host clears the bit until such a point, for at
  most 4095 reg cycles.
* After a tdc or evt reset request ends, the first quiet point at which the
  dispatcher has valid tdc time again, so the trigger sampler is armed,
  settles the triggers that fell between the release and the arming.
* While the evt reset is requested, reg writes off every trigger counted so
  far, because the stream restarts with trigger number 0, and the triggers
  of the evt reset belong to no event. An issued count that runs ahead of
  the trigger count is taken as a new base in the same way.

The dispatcher puts each retired event into its hold ahead of the FIFO and
releases it to the matchers like a trigger beyond the reach, so every
channel writes an end mark and the output reader's release and taken counts
move together. A retired event has header flag 59 set, no hits, a zero stamp
and the clock epoch that reg held when it asked. That is the epoch before
the loss for triggers counted during it, and the new epoch for triggers
settled after the release. The dispatcher answers a request once the
builder has taken every record of it, and reg looks again only after
another quiet point, when the issued count includes them. No trigger is
therefore asked for twice, and the event count follows the experiment's
trigger count across any loss. SETTLED_TRIGGERS counts the retired events
that reg has asked for.

The retired events of a loss follow the events of the triggers that were
released before it, in trigger order and with the epoch of the hold, and
come before the event of any trigger stamped after the release. For
example, a trigger counted five reg cycles before the settle time ends
finds no quiet point before the earliest release, so the release waits for
the next one, after its retired event (``tb/top/registers_tb.sv``). A
retired event for a trigger between the release and the arming (about 0.2
us) comes after the events of triggers stamped before the first quiet point
after the arming, so its place in the stream can differ from the trigger
order, though the count does not. The same holds for the triggers still
owed when the 4096-cycle limit ends a clock-loss hold, or the 4095-cycle
limit a soft tdc reset.

A trigger that meets the FIFO in reset is left to reg. One that finds it
full is carried with a later record and issued as a dropped event, so reg
owes nothing for it. A full FIFO can occur at the specified trigger rates
(Trigger FIFO depth).

Protection
----------

.. list-table:: Protected state, bits per copy (estimates), three copies each
   :header-rows: 1

   * - State
     - Domain
     - Bits
   * - Configuration master (MATCH_*, CLOCK_*, PULSER_PHASE, MAC, IP,
       PHY_CONTROL)
     - reg
     - 163
   * - Configuration working copies
     - evt 28, tx 80, rx 80
     - 188
   * - Table selection (ACTIVE_BANK), master and working copy
     - reg, evt
     - 64
   * - Swap requests
     - evt
     - 16
   * - Run and trigger control: run state, trigger enable, trigger count,
       events issued, clock epoch (reg and tdc), trigger number
     - reg, tdc, evt
     - 108
   * - Clock supervision: state, window and edge counters, settle counter,
       loss count, epoch
     - reg
     - 63
   * - SDRAM offsets W, S, H, A, L and the refresh counter
     - evt
     - 170
   * - Stream epoch, token and destination
     - evt
     - 136
   * - Register session and next sequence number
     - reg
     - 48
   * - Total
     -
     - 956, 2868 flops

Synthesis keeps every copy as its own flop, ``scripts/check_protection.py``
finds three flops for every bit of the registers listed in
``flow/protected.txt`` (``make protection``), and after placement it checks
that the three copies of each bit lie at least two tiles apart
(``make protection-placed``). doc/protection.rst lists the registers, the
state that is still a single copy and the results. Each copy loads the
value computed from the vote of all three every cycle, and the vote is what
the logic reads.
The window settings are registered again from the voted evt working copy
in the trigger dispatch, in three voted copies that reload every cycle, and
each group of four channels keeps three voted copies of the window of the
trigger it is matching, held from one release to the next. An upset in one
of these copies is outvoted, so no net carries a single copy of a window
across the device.
The bit counts follow the fields of doc/registers.rst and are updated with
it. The period scales are not in this table. They are words of the channels'
table RAMs (doc/interface.rst), which carry SECDED and are walked by the
scrubber like every other table word, because the requirements list them
under neither configuration nor table selection.

Configuration updates
~~~~~~~~~~~~~~~~~~~~~

Each working copy is fed through its own crossing from the master. Voting
every cycle would erase an update, because the three transfers land in
different cycles and the two copies still holding the old value outvote the
first new one. Each transfer therefore lands in its own holding register
(the crossing's request register) with an update tag, one bit that the
source flips for every update and keeps in three voted copies. A holding
register is fresh while its tag differs from the working tag. The three
working copies load together, and take the new tag, when two fresh holding
registers hold the same word or when all three are fresh, and they load
the bitwise majority of the three. The third transfer arrives later with the
tag the working copies already have and changes nothing.

Two fresh registers that disagree must wait for the third. The third may
still hold the previous word, so a vote over one new word, one upset new word
and the old word mixes the two in every bit where the upset word and the old
word agree. This mixed word was loaded and kept until the next refresh
before the rule was added (``tb/top/registers_tb.sv``, upset with the third
transfer late). A single upset in a holding register, a tag or a working
copy is outvoted, and the working copies vote every cycle between
updates.

The comparison of three holding words of up to 82 bits is too deep to sit in
front of the working copies' enables at 125 MHz, so the decision to load is
registered. In the cycle of the comparison, each working copy gets its own
decision flop and its own register of the voted holding word, and it loads
from these in the next cycle. No new decision is taken while one is pending,
so an update loads once and ``update`` pulses once, in the cycle after the
working copies change. An upset in one decision or word register reaches one
working copy only, and the vote of the next cycle repairs it. The word is
registered with the decision and not voted again at the load, because a
holding register can be upset between the two. For example, with an update
from 700 to 650 whose third transfer is late, an upset of offset bit 1 in the
first holding register one cycle after the decision would make the vote at
the load 648 (``tb/top/registers_tb.sv`` checks this case). Loading each
working copy from its own holding word instead is not enough either: the
copy whose transfer is late keeps the old word, and with the upset word in
another copy the three working copies would differ and vote a mixed word.

The link takes its MAC and IPv4 addresses from the tx and rx working copies,
so they cross once, in three copies. Each side of the link is held in reset
after a reset of its own domain until its working copy is valid again, so no
frame is checked or built with the reset values. A reg reset reloads the
copies without stopping the link.

Memories and events
~~~~~~~~~~~~~~~~~~~

Every EBR and distributed-RAM word carries the extended Hamming code of
doc/interface.rst. Single errors are corrected on read and counted, double
errors are flagged and counted. The latency buffers, the table RAMs and the
output buffers each have one pair of 16-bit counters for all channels
(EVT_STATUS[10] to [12], doc/registers.rst), fed by the sum of the errors
that the channels' decoders see in a cycle, and every channel keeps one
flag for a single and one for a double error seen in any of its RAMs. A
lookup decodes one channel's word a cycle and the reader one word, so the
table counters add one flag for each lookup group and the output counters
take the reader's flags for the word, which saves the adder trees over 32
channels. Simulation asserts both rules. The
earlier design kept a pair of counters for each RAM of each channel, 64
flops a channel, and showed only bit 0 of each. The scrubber of each lookup group walks
the table EBRs through the port that the lookup reads and the table port
use (Lookup and walk correction), holds the table port of the channel for
its whole read-modify-write and skips a shadow bank that its engine is
writing. It starts one read-modify-write per table every 64 evt cycles, so
a pass over a table's 1024 words takes 65,536 cycles, or 0.73 ms. A double
error stays in place and is counted again on every pass. The
event CRC covers everything from the builder to the DAQ, including SDRAM and
the MAC buffers, so an upset there is flagged and never silent.

Registers
---------

The addresses and fields are in doc/registers.rst, and the rules of access
in doc/interface.rst. Every register sits in the reg domain. Configuration
registers are master copies whose working copies live in the domains that
use them, and status windows read counters that stay in their own domain.

.. list-table::
   :header-rows: 1

   * - Registers
     - Working copy or source
     - Reset value
   * - MATCH_OFFSET, MATCH_WIDTH, MATCH_WIDEN
     - evt
     - L = 600, W = 12, E_early = 3, E_late = 4
   * - ACTIVE_BANK_LOW, ACTIVE_BANK_HIGH
     - evt, written back by the engines at each swap
     - bank 0
   * - CLOCK_THRESHOLDS, CLOCK_SETTLE
     - reg (supervisor)
     - lost below 64, back at 96 edges, 5000 cycles
   * - PULSER_PHASE
     - pulser (phase stepping)
     - a step every 1024 pulser cycles, enabled
   * - CALIBRATION
     - evt (M), pulser (on or off)
     - m = 18, pulser on
   * - MAC_HIGH, MAC_LOW, IP_ADDRESS
     - tx, rx
     - 02:00:00:00:00:10, 192.168.100.10
   * - PHY_CONTROL, MDIO_COMMAND
     - reg (MDIO master, PHY reset pin)
     - PHY released
   * - SOFT_RESET
     - reg (reset control)
     - all released
   * - TABLE_SELECT, TABLE_DATA, TABLE_COMMAND
     - evt table RAM, port B
     - zero
   * - EVT_STATUS, TDC_STATUS, TX_STATUS, RX_STATUS
     - their own domain
     - zero after the domain's reset
   * - CLOCK_STATUS, LOST_TRIGGERS, REFUSED
     - reg
     - zero after configuration

Configuration registers are retained state, so a reg reset leaves them and
their working copies alone. M and the pulser's on/off bit have a register
(CALIBRATION). The pulser rate, the burst length and interval and the
readout settings (rate limit 76 MB/s, flush time 20 us, timer 2 ms) are
fixed parameters in this version and have no registers yet.

Register sessions follow doc/link_protocol.rst. A session-open request is
accepted in any state, carries a host-chosen session identifier, sets the
next sequence number and clears the cached reply, and later requests carry
the identifier. A restarted host, or a board whose reg domain was reset, is
therefore never locked out by a stale sequence number.

Pins and banks
--------------

The pin list is generated by ``scripts/pin_plan.py`` into
``constraints/pins.lpf`` and checked there against the Trellis I/O database
(``LFE5U-85F/iodb.json``, package CABGA554, 259 user pins). The table below
must agree with that file.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used of available
   * - 7
     - left
     - 2.5 V
     - hit channels 0 to 7
     - 16 of 32
   * - 6
     - left
     - 2.5 V
     - hit channels 8 to 15, machine clock
     - 18 of 48
   * - 2
     - right
     - 2.5 V
     - hit channels 16 to 23
     - 16 of 32
   * - 3
     - right
     - 2.5 V
     - hit channels 24 to 31, trigger
     - 18 of 48
   * - 1
     - top
     - 3.3 V
     - SDRAM
     - 39 of 40
   * - 0
     - top
     - 2.5 V
     - RGMII, MDC, MDIO, PHY reset, oscillator
     - 16 of 32
   * - 4, 8
     - bottom
     -
     - configuration, unused
     - 0 of 27

Every LVDS input is on the A pin of a pair (B is the complement) except the
machine clock, which uses the C/D pair that feeds the LLC PLL directly. The
LVDS inputs use IO_TYPE=LVDS with DIFFRESISTOR=100.

.. list-table:: Differential inputs, IO_TYPE=LVDS
   :header-rows: 1

   * - Port
     - P
     - N
     - Bank
     - Port
     - P
     - N
     - Bank
   * - hit 0
     - C2
     - C1
     - 7
     - hit 16
     - C25
     - C26
     - 2
   * - hit 1
     - D4
     - D3
     - 7
     - hit 17
     - D23
     - D24
     - 2
   * - hit 2
     - D2
     - E1
     - 7
     - hit 18
     - D25
     - E26
     - 2
   * - hit 3
     - F2
     - F1
     - 7
     - hit 19
     - F25
     - F26
     - 2
   * - hit 4
     - F5
     - F4
     - 7
     - hit 20
     - F22
     - F23
     - 2
   * - hit 5
     - J6
     - K6
     - 7
     - hit 21
     - J21
     - K21
     - 2
   * - hit 6
     - K5
     - J4
     - 7
     - hit 22
     - K22
     - J23
     - 2
   * - hit 7
     - K4
     - L4
     - 7
     - hit 23
     - K23
     - L23
     - 2
   * - hit 8
     - H3
     - J3
     - 6
     - hit 24
     - H24
     - J24
     - 3
   * - hit 9
     - K2
     - J1
     - 6
     - hit 25
     - K25
     - J26
     - 3
   * - hit 10
     - L2
     - M1
     - 6
     - hit 26
     - L25
     - M26
     - 3
   * - hit 11
     - N1
     - N2
     - 6
     - hit 27
     - N26
     - N25
     - 3
   * - hit 12
     - P4
     - P5
     - 6
     - hit 28
     - P23
     - P22
     - 3
   * - hit 13
     - R4
     - T5
     - 6
     - hit 29
     - R23
     - T22
     - 3
   * - hit 14
     - V4
     - U5
     - 6
     - hit 30
     - V23
     - U22
     - 3
   * - hit 15
     - W4
     - V6
     - 6
     - hit 31
     - W23
     - V21
     - 3
   * - machine clock
     - W2
     - W3
     - 6
     - trigger
     - V24
     - W26
     - 3

.. list-table:: SDRAM, bank 1, IO_TYPE=LVCMOS33, fast slew, 8 mA
   :header-rows: 1

   * - Signal
     - Pins, bit 0 first
   * - ``sdram_dq[15:0]``
     - E13 E14 D13 D14 C13 C14 B13 B14 A14 A15 D16 E16 B16 C16 A16 A17
   * - ``sdram_dqm[1:0]``
     - B17 C17
   * - ``sdram_a[12:0]``
     - D17 E17 C18 D18 E19 D19 C19 B19 A18 A19 A21 A22 B21
   * - ``sdram_ba[1:0]``
     - C21 D21
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - E21, C22, D22, A23
   * - ``sdram_cke``, ``sdram_clk``
     - B23, A24

.. list-table:: Ethernet PHY and oscillator, bank 0, IO_TYPE=LVCMOS25
   :header-rows: 1

   * - Signal
     - Pins, bit 0 first
     - Note
   * - ``oscillator``
     - A2
     - ULC_GPLL1T_IN, 25 MHz
   * - ``rgmii_rxc``
     - A12
     - PCLKT0_0
   * - ``rgmii_rx_ctl``
     - E11
     -
   * - ``rgmii_rxd[3:0]``
     - D11 C11 B11 A10
     -
   * - ``rgmii_txc``, ``rgmii_tx_ctl``
     - E8, D8
     - fast slew, 8 mA
   * - ``rgmii_txd[3:0]``
     - D9 C9 E10 D10
     - fast slew, 8 mA
   * - ``phy_mdc``, ``phy_mdio``, ``phy_reset_n``
     - B8, C8, A8
     - MDIO with pull-up

The three channels of the later release go on rows 83, 86 and 89, which are
free on both sides.

Resources
---------

The estimates below were made before any unit was built. The measured
column gives LUT positions as nextpnr counts them (two per CCU2C, six per
distributed-RAM cell) in the flattened whole-design netlist of 2e9a7c7
(``make synth``), before packing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate, LUT
     - Measured, LUT positions
     - Flops
     - EBR
     - MULT18
   * - Front end (line, encoder, pairing, queue), 32 channels
     - 29,200
     - 37,662 (1,177 a channel, 384 of it the line)
     - 21,792
     - 0
     - 0
   * - Channel back end (latency buffer, matcher, lookup, walk), 32
       channels
     - 17,000
     - 23,161 (15,498 buffers and matchers, 7,663 lookups)
     - 21,275
     - 64
     - 24
   * - Code-density engines, 4
     - 3,000
     - not built
     -
     -
     -
   * - Trigger FIFO and dispatch, event builder, ring pointers, SDRAM
       controller
     - 4,000
     - 4,331
     - 4,121
     - 4
     - 0
   * - MAC, UDP, readout, register engine
     - 4,500
     - 5,815
     - 4,609
     - 6
     - 0
   * - Configuration, resets, clocks, coarse count (scrubber and
       supervisors not built)
     - 7,000
     - 2,132
     - 3,587
     - 0
     - 0
   * - Total
     - 64,700
     - 73,253 logic cells after packing (87.6%)
     - 55,422 (66.3%)
     - 74 of 208
     - 24 of 156

The device has 83,640 LUTs. The requirements estimate about 53,000 (52,800
in their table), and that stays the target. The first estimate of 64,700
already exceeded it by 22% because of the 384 LUT positions of each 192-tap
line, the second transition in each encoder and the SECDED coders on every
RAM port. The design as built packs into 87.6% of the logic cells, 38% over
the target, and places and routes (runs/fourth_pnr.md), but the pulser, the
code-density engines and the scrubber still have to fit in what is left.
Placement depends on the flops as much as on the logic cells: a tile's eight
flops share one clock and one LSR net, and at 60,944 flops (72.9%) the
legaliser did not finish. The carry chains are mapped by flow/carry_map.v,
which saves the feed-in and feed-out cells that nextpnr adds to chains with
tied or unused ends (2,231 logic cells in all, runs/fourth_pnr.md). The
front end and the back end are multiplied by 32, so each LUT saved per
channel counts 32 times. We use fewer EBRs than the requirements estimate
because one EBR holds both tables of a channel and a raw hit fits 29 bits.

Budget
~~~~~~

The whole design has to hold the units still to be built and leave room to
close timing, so we budget each part in logic cells and flops after packing
as nextpnr reports them. The front end and the back end are multiplied by
32, so their budgets are the ones that decide. ``make budget``
(scripts/unit_split.py) charges every cell of the whole-design netlist to
its part by hierarchy, shares the group units out over their channels and
takes the whole design from the packed netlist.

.. list-table::
   :header-rows: 1

   * - Part
     - Logic cells
     - Flops
     - 2e9a7c7 netlist
     - f77e21d netlist
     - engines connected (runs/calib_top.md)
   * - Front end of one channel, line included
     - 1,000
     - 650
     - 1,177, 681
     - 1,114, 652
     - 1,121, 661
   * - Back end of one channel, with its share of lookup and walk correction
     - 450
     - 350
     - 724, 665
     - 708, 459
     - 758, 529
   * - Pulser and four code-density engines
     - 3,000
     -
     - not built
     - 3,722 alone, not connected
     - 3,479, 1,202
   * - Voted control, supervisors, scrubber
     - 4,500
     -
     - 2,132 (no scrubber or supervisors)
     - 3,348 (no scrubber or supervisors)
     - 3,465 (no scrubber or supervisors)
   * - Trigger input and FIFO, dispatch, event builder, SDRAM controller
     - 4,000
     -
     - 4,331
     - 5,227
     - 5,428
   * - MAC, UDP readout, register engine
     - 5,000
     -
     - 5,815
     - 5,967
     - 5,967
   * - Whole design, 32 channels
     - 63,000 (75%)
     - 47,000 (56%)
     - 73,253, 55,422
     - 74,065, 48,323 (78,217 cells with the unbuilt parts' budgets)
     - 79,709, 52,177 (80,744 cells with the supervisors' budget)
   * - Projection for 35 channels
     - 67,500
     - 50,000
     -
     - about 80,000 (DR68)
     -

The trigger input, dispatch, builder and SDRAM part also holds the output
reader, the error counters and the groups' window copies, which sit in
``backend`` itself. On the netlist of 1abae9e it is 5,141 logic cells and
4,021 flops, against 5,553 and 4,266 at 6ca4359, and its split by block is
in runs/trigger_resources.md (``scripts/unit_split.py --detail``). Its
budget is not met.

The line alone takes 384 cells and 384 flops of the front end's budget. The
marks and the group stage of the encoder take another 318 cells and 60
flops, and we found no way to shrink them without changing the encoding of
doc/interface.rst, which the model shares (without the kept mark nets the
encoder grows by about 110 LUT4). That leaves 298 cells and 206
flops for the two-stage search, the old-edge rule, pairing, markers and
the bundle register. A front end placed alone (runs/front_rework.md) has
648 flops, inside the budget, after the pairing's output register and the
channel's copies of the encoder outputs were removed, the code and period
registers of each polarity were merged and the join of the two half
searches moved into the old-edge stage. It still has 1,130 logic cells
against 1,000, so the rest takes about 430 cells: about 210 for the
search, the join and the old-edge rule, and about 220 for the pairing,
the markers, the lost count and the bundle register with its output word.
The cell budget of the front end is not met.

The pulser and the four engines take 3,355 cells in ``make budget`` on
dd61212 and 3,174 after packing when each is synthesized alone, so their
budget is not met either (runs/calib_resources.md). The select of the 32
calibration streams alone takes 519 cells, because each channel's matcher
offers its own 29-bit word. ``make budget`` charges a cell by the name of
the net it drives, and these names move cells between parts from one
synthesis to the next, by 278 cells for the pulser and engines between
506b6d7 and dd61212 (DR93).

In the back end the SECDED coders of the latency buffer took about 200
cells a channel, of which the split decoder behind an EBR without its
output register was a third, and the words between the lookup and the
builder took 171 flops a channel in registers. The changes of this
version, with their expected savings per channel, are:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Flops
   * - Bundle register in place of the 4-bundle queue
     - -110
     - -7
   * - Latency buffer read through the EBR output register, one decoder
     - -35
     - -50
   * - Output buffers in place of the result registers and slots, with
       their (63,56) encoder and decoder
     - +50
     - -98
   * - One counter pair per kind of RAM in place of 16-bit counters a channel
     - -45
     - -62
   * - Matcher takes the trigger's settings from three voted group copies,
       lookup keeps W per window
     - -5
     - -18

That brings the front end to about 1,070 cells and 674 flops and the back
end to about 690 cells and 437 flops, both still above their budgets, and
the whole design to about 68,000 cells and 48,000 flops before the units
still to be built. The matcher (about 300 cells and 170 flops a channel)
and the SECDED coders are the next candidates.

One reader and decoder now serve all output buffers, and the builder keeps
no holding registers, because it drains one channel at a time. The words
widen to (72,64) with an 8-bit tag, which still fits the two EBR of a
group. Synthesized alone (``synth_ecp5 -nowidelut``, not placed), the
builder at 32 channels went from 2,473 LUT4, 103 CCU2C and 2,606 flops to
1,138 LUT4, 103 CCU2C and 751 flops, a group's buffer from 330 LUT4, 62
CCU2C and 138 flops to 200 LUT4, 68 CCU2C and 101 flops, and the reader
takes 1,403 LUT4, 33 CCU2C and 261 flops for 32 channels. Together that is
about 30 LUT4 and 59 flops a channel less, with 2.5 CCU2C more. The back
end alone at 8 channels (``tb/evt/ooc_channel.sh`` with ``ooc_backend``)
grows from 6,511 LUT4, 894 CCU2C and 5,745 flops to 6,774 LUT4, 922 CCU2C
and 5,860 flops, because the reader's fixed part moved into it while the
holding registers it replaces sat in the builder. The run record is
runs/output_reader_ooc.md.

The channel's own part then lost state that it kept twice. The matcher's
entry register follows the returned words, so ``d`` needs no register and
the word's low 18 bits no second copy. The latency buffer's write side
compares Gray pointers, so the binary copy of the free pointer in tdc goes,
and the read side drops the compare that repeated the matcher's guard on
the free pointer. The figures below come from ``make synth`` with
``scripts/unit_split.py`` and from the back end at 8 channels out of
context (``tb/evt/ooc_channel.sh`` with ``ooc_backend``, seed 1), on the
tree of e868414 and on the same tree with these changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - e868414
     - With the changes
   * - Back end per channel, 32 channels, logic cells and flops
     - 14,635, 8,175
     - 14,155, 7,247
   * - Back end of one channel with its share
     - 728, 474
     - 700, 445
   * - Front end, 32 channels
     - 35,684, 20,872
     - 35,779, 20,552
   * - Whole design before packing
     - 73,458, 48,799
     - 73,193, 47,551
   * - Whole design packed (``make budget``)
     - 74,659, 48,799
     - 74,394, 47,551
   * - Back end at 8 channels, LUT4, CCU2C, flops and logic cells
     - 6,280, 889, 5,816, 9,008
     - 6,165, 889, 5,648, 8,893

The split charges a cell to the hierarchy of the net that it drives, so
cells move between parts from one synthesis to the next. The buffer's 320
flops of the binary free pointer had been charged to the front end, whose
take logic they fed through the ready flop. The flops are a firm saving of
39 a channel, 29 in the matcher and 10 in the buffer. Out of context the
calibration streams are ports, so the matcher keeps its copy of the word
for them and saves only the 11 flops of ``d``. The logic cells are not a
firm saving, because the whole design lost 265 of them while the
per-channel part lost 480, and out of context the saving is 14 cells a
channel. The back end of one channel stays well above its budget of 450
cells and 350 flops. Out of context at 8 channels the evt clock reaches
116.7 and 111.2 MHz on seeds 1 and 2 against 115.3 and 116.7 MHz before,
and the worst path of all four runs goes from a lookup into its group's
output-buffer EBR. The channel back end alone reaches 139.1 and 144.5 MHz
against 141.9 and 155.8 MHz, with its worst path from the matcher's state
into the EBR's read port. The tdc side of the 8 channels reaches 183.2 and
189.4 MHz against 222.6 and 220.5 MHz, because the path into the ready flop
now runs through the Gray code of the next write address (5.5 ns against
4.5 ns). That is still above the 160 MHz aim.

The network came inside its budget at b15b7e2, with 4,915 cells and 4,638
flops against 5,978 and 4,936 at dca1905, and takes 4,833 cells at
f3d25d2. Its packet table and reply FIFO moved from distributed RAM into
block RAM, which costs three more EBR, the register engine shares one
SECDED decoder between the request FIFO and its reply buffer, and the
readout offsets keep only the bits that their bounds allow
(runs/net_resources.md).

The design uses 3 of 4 PLLs and 9 of 16 primary clocks (tdc, bunch, evt,
reg, tx, tx90, pulser, rx and the machine clock that drives the
divide-by-four flop).

.. list-table:: Unit timing, out of context, seed 1 or the default seed
   :header-rows: 1

   * - Unit
     - Clock
     - Aim
     - Fmax
     - Source
   * - Front-end channel, line placed
     - tdc 120 MHz
     - 160 MHz
     - 177.2 MHz
     - runs/front_rework.md
   * - Channel back end
     - evt 90 MHz
     - 120 MHz
     - 111.7 MHz, aim missed, clock met
     - runs/evt_channel_ooc.md
   * - Event builder, 32 channels
     - evt 90 MHz
     - 120 MHz
     - 127.1 MHz
     - runs/event_ooc.md
   * - Ring pointers, three copies
     - evt 90 MHz
     - 120 MHz
     - 124.3 MHz
     - runs/event_ooc.md
   * - Network (``net_top``), copies kept
     - rx 125 MHz
     - 166 MHz
     - 189.4 MHz
     - runs/net_resources.md
   * - Network (``net_top``), copies kept
     - tx 125 MHz
     - 166 MHz
     - 182.1 MHz
     - runs/net_resources.md
   * - Network (``net_top``), copies kept
     - reg 50 MHz
     - 66.7 MHz
     - 82.1 MHz
     - runs/net_resources.md
   * - Network (``net_top``), copies kept
     - evt 90 MHz
     - 120 MHz
     - 128.2 MHz
     - runs/net_resources.md

The readout sender first missed the evt clock on the asynchronous read of
the packet table (runs/net_ooc.md). The table is now read through
registers with its index a cycle ahead, and the whole network meets every
aim on four seeds.

The next version of the channel logic (typed latency-buffer rows, one
matcher for four channels and codes on the lookup's field RAMs) is
specified in doc/channel_rework.rst. Its estimates come to about 81,400
logic cells and 46,300 flops at 32 channels and 88,900 cells and 49,970
flops at 35, so it brings the flops inside the bar but leaves the cells
above it.
