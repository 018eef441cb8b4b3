Pulser injection and calibration
================================

Each code-density engine builds the tables of its eight channels from pulser
edges. It gates 4 ns pulses into one channel at a time through the OR at the
line entry, reads that channel's raw words as the matcher passes them on,
keeps the injections that no physics pulse came near, and counts their codes.
After M accepted injections the histogram becomes a table in the shadow bank.
Between tables it sends short bursts into all of its channels so that every
channel's period in taps stays fresh for the period scale ``S``. This document
fixes what the RTL and the model must agree on. Words and tables are those of
doc/interface.rst.

Pulser
------

The pulser clock is the 125 MHz output of the second local PLL, whose phase
is stepped continuously through the PLL's dynamic phase port (one step of
250 ps, VCO/8, every 1024 pulser cycles). The stepping and the independent
oscillator keep pulser edges uncorrelated with the tdc clock. A pulse is one
high phase of the pulser clock, 4 ns.

Each engine follows a 16-bit Galois LFSR (polynomial
x^16 + x^14 + x^13 + x^11 + 1, shifted right, feedback mask 0xB400), which
starts from 0xACE1 after reset. The LFSR steps once per pulse, and the next
pulse follows ``base + (lfsr & mask)`` pulser cycles later. All four engines
start from the same seed and step together, so the pulser keeps one LFSR
for all of them.

.. list-table:: Pulser settings
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - m
     - 18
     - M = 2^m accepted injections per table, 12 to 20
   * - base, mask
     - 92,232, 0xFFFF
     - histogram injections, mean 125,000 cycles (1.000 kHz)
   * - burst base, mask
     - 2,048, 0x0FFF
     - burst injections, mean 4,096 cycles (32.8 us)
   * - burst length
     - 256
     - injections per channel in one burst
   * - burst interval
     - 2^30 cycles
     - 8.59 s between bursts
   * - nominal period
     - 157 taps
     - period before the first period block, and of the uniform table
   * - nominal width
     - 75 taps
     - start of the running widths
   * - width tolerance
     - 12 bins
     - acceptance window around a running width

A burst pauses the histogram channel and sends 256 injections to each of the
engine's eight channels in turn, 8.4 ms a channel and 67 ms a burst. The
histogram loses 0.8% of its pulser time to bursts.

The engine keeps burst injections out of the histogram with the pulser's
``burst_active`` flag. The pulser raises it, waits ``2^15`` pulser cycles
(262 us), sends the burst, waits ``2^15`` cycles again and lowers it. An
injection counts only when the flag is low as its marker reaches the engine,
and no marker takes that long through the latency buffer and the matcher.
A histogram injection fired just before the flag rises is therefore lost to
the histogram, which costs nothing but a few pulses. The LFSR steps at every
reload of the interval counter, which is once a pulse and once at each of the
four changes of schedule in a burst.

Toggle and injection sample
---------------------------

Every channel has its own injection toggle. The pulser domain flips the toggle
of the gated channel at pulser cycle ``n - 8`` and fires the pulse at cycle
``n``, so the toggle leads the pulse by 64 ns. The toggle crosses into the tdc
domain through two flops. The toggle sample ``k_t`` is the sample at whose
edge the second flop takes the new value.

The model assumes 1.0 ns of routing from the pulser flops to the first
synchronizer flop and 1.5 ns to the line entry, so the pulse reaches the line
64.5 ns after the toggle reaches the synchronizer, plus up to one 250 ps phase
step. The toggle arrives between ``t(k_t - 2)`` and ``t(k_t - 1)``, or one
cycle earlier when the first flop goes metastable and resolves late. The
pulse therefore enters the line between ``t(k_t) + 4.74 T`` and
``t(k_t) + 6.77 T``. The line origin (the travel time at which tap 0 first
sees an edge) is 0.09 T to 0.14 T across the corners, so the leading edge is
first seen in sample ``k_t + 5``, ``k_t + 6`` or ``k_t + 7``, the trailing
edge one sample later at most, and a second sighting no later than
``k_t + 9``.

Words in the latency buffer
---------------------------

.. list-table:: Markers of the injection
   :header-rows: 1

   * - Type
     - Written at
     - Sample index
     - Payload
   * - 0xF0 injection
     - ``k_t + 4``
     - ``k_t``
     - bit 9 line low, bits 8:0 injection count modulo 512
   * - 0xF2 period
     - the sample of the old edge
     - the sample of the old edge
     - as doc/interface.rst
   * - 0xF3 unpaired edge
     - the sample of the edge
     - the sample of the edge
     - bits 9:2 falling code, bits 1:0 zero

The injection marker is written four samples after the toggle, in the last
sample before the earliest possible injection, and its line-low bit is taken
there. The bit is set when every bit of the bubble-filtered vector of that
sample is zero and no hit is open after the sample's pairing. The count starts
at 0 after a tdc reset and counts this channel's markers.

Period markers and unpaired-edge markers are written only for samples inside
the injection span of the channel's latest toggle. Physics edges are
bunch-locked, so their period samples would all fall on the same few codes,
and leaving them out keeps the buffer traffic low.

An unpaired-edge marker is written when a new falling edge finds no open hit.
Within one sample the encoder reports only the lowest code of each polarity,
so a short physics pulse that falls in the same sample as the pulser's
leading edge can vanish without a hit word. Its falling edge is then reported
alone. Without this marker the engine would accept such an injection, and
because only late pulser phases leave room for the hidden pulse, the
acceptance would depend on the pulser's phase. The 0xF3 type extends the
marker list of doc/interface.rst.

When several words fall due in one sample they are written in this order:
the timeout hit, the hits in time order, the period markers (rising before
falling), the unpaired-edge marker and the injection marker. The words of one
sample form a bundle and are kept or lost together. The channel's bundle
register takes a sample's bundle when it is empty or gives its last word in
that cycle, and gives one word a cycle while the latency buffer has room. A
bundle that finds the register busy is lost and its words are counted. The
overflow marker is then written with the first bundle that the register
takes, whether or not that sample has words of its own, ahead of every other
word. Its payload is the number of words lost, saturating at 1023.

With the buffer ready, a bundle is therefore lost only behind a bundle of two
or more words, and while pulses keep the 25 ns resolution only inside an
injection span. For example, a physics hit that ends in sample ``k_t + 4``
shares that sample with the injection marker. If its trailing edge is seen
again in ``k_t + 5``, the period marker of that sample is lost, and the
overflow marker (payload 1) is written with sample ``k_t + 6``. The engine refuses such an injection in any case, because the
trailing edge is still in the line at ``k_t + 4`` and clears the marker's
line-low bit.

Injection span
--------------

The injection span of a toggle at ``k_t`` is samples ``k_t + 2`` to
``k_t + 10``. It starts more than ToT_max (18.2 ns, 2.19 T) before the
earliest pulse, so a physics pulse first seen at ``k_t + 1`` or earlier has
ended 1.6 T before the pulser can start. It ends after the latest trailing edge plus 8 ns, which
is first seen by ``k_t + 9``. The matcher flags a channel in every window that
overlaps the span of one of its injection markers, whether or not an edge was
seen there.

Acceptance
----------

The engine judges an injection once the write side has passed ``k_t + 10``.
The engine sees only the calibration stream, so it takes the first word of
the channel whose sample lies 16 to 1023 samples after ``k_t``, or the
channel's next injection marker, as the sign that the write side has passed.
Every word of the span comes before such a word in buffer order. The exact
rule is given under Code-density engine ports in doc/interface.rst. The
injection is accepted when all of these hold:

* the line-low bit of the injection marker is set,
* exactly one hit read after the marker has its leading sample in the span,
* that hit has a trailing code,
* no unpaired-edge marker was read after the marker with a sample in the
  span, and no overflow marker was read between the marker and the
  judgement, whatever its sample,
* the hit's ToT coarse is 0 or 1, and its raw width is within 12 bins of the
  running width of that ToT coarse.

An overflow marker spoils the injection whatever its sample, because it is
written with the first bundle after the loss, so its sample lies after the
lost words and says nothing about whether they were in the span.

The span is a whole number of cycles fixed against the toggle, and physics
pulses are independent of the pulser, so the chance that a physics pulse
spoils an injection does not depend on the pulser's phase. A physics pulse
that merges with the pulser fails the width test. A physics pulse hidden
inside the pulser leaves the pulser's edges intact.

The raw width in bins is ``lead_code - trail_code``. A 4 ns pulse is shorter
than a period, so its edges are first seen either in one sample (ToT coarse
0, raw width about W, the pulse in taps) or in two neighbouring samples (ToT
coarse 1, raw width about W - N). We call the second kind split. The engine
keeps one running width for each kind, in 1/16 bin. They start at the
nominal width and at the nominal width less the nominal period (75 and -82
taps), and each moves by 1/16 bin towards the raw width of every injection
of its kind that passes the other four tests, so a rare merged pulse cannot
drag it away. A hit with ToT coarse 2 or 3 is wider than the pulser can be
and fails the test.

The leading and trailing codes come from differently sized taps (falling
edges run 2.5% slower in the model), which moves the raw width of a clean
pulse by up to 4 bins across the period, plus up to 1 bin of raw INL. The
narrowest merge is the smallest physics ToT less the pulse, 5.13 - 4.03 =
1.10 ns, 18.5 bins at the slow corner 15 degrees hot. A merge that stays of
one kind, or turns an unsplit pulse into a split one, is that much wider than
the running width it is compared with, and a wider merge has ToT coarse 2 or
more. A tolerance of 12 bins therefore passes every clean pulse and rejects
every merge.

The test needs no period. An earlier form compared ``tot * N + lead_code -
trail_code`` with one running width, where ``N`` was the rising period
estimate. Until the first rising period block ``N`` is the nominal 157 taps,
while the fast corner 15 degrees cold has 178 taps a period, so every split
pulse missed the running width by about 20 bins and failed. Rising second
sightings come only from split pulses, because an edge is seen twice only
when it is first seen within ``192 - N`` taps of the line start, which is
well inside the pulse. The period estimate therefore never left 157 at 10
and 12 C, about 43% of injections failed the width test and the histogram
was refused as ``empty_bin``. At 15 C a block completed late, and the
histogram held about 10% too few leading codes below the pulse width. Its
table had 11.4 bins of INL and passed every per-code test
(``bergamot_model calibrate --corner fast --temperature 15 --histogram``
with the earlier form).

Histograms
----------

The engine keeps 192 leading and 192 trailing counters of 21 bits for the
channel it is calibrating. Each accepted injection adds one to the leading
counter of its leading code and one to the trailing counter of its trailing
code (the first sightings). If a period marker of the same polarity sits one
sample after the first sighting, it adds one more at code ``c + period`` (the
second sighting). Both sightings are counted, so the histogram covers the
line up to code 191, and an edge is never counted twice as two first
sightings. Counters saturate. Injections of a burst are not counted.

The histogram starts once the channel has completed a rising and a falling
period block since reset (Period and period scale). Until then, accepted
injections only feed the period blocks and the running widths, 180 to 1,580
of them in the runs of doc/model.rst. This keeps the nominal period out of
the flatness range and out of ``P_cal``. A further counter holds the number
of split injections in the histogram.

The histogram is complete after M accepted injections, that is M leading and
M trailing first sightings.

Flatness check
--------------

For each polarity, let ``n`` be its period estimate rounded to whole taps.
The engine reads codes 1 to ``n - 2`` once, and the histogram passes when

* every code holds at least one count,
* no code holds more than M/32 (about five times the mean),
* at most 8 codes are low, that is below M/512 (about a third of the mean).

The top two codes of the period are left out because they straddle the end of
the first sightings. Both bounds are shifts of M, so the pass needs only
comparators and a counter of low codes.

A histogram that passes both polarities must also pass the phase check
below. A histogram that fails is discarded and counted, and the old table
stays. The engine then goes on to its next channel as after a table, so a
channel that keeps failing does not hold up the other seven. The engine reports the polarity, the number of low codes and the
reason with its code. The reason is ``empty_bin`` or ``full_bin`` at the
first code that is empty or too full, ``lattice`` at the first low code, and
otherwise ``phase_bias``. The rising polarity is judged first.

The low-code limit catches a pulser that shares its reference with the tdc
clock. The 8 ns pulser period, the 250 ps phase step and the 8.333 ns tdc
period then share a lattice of 83.3 ps, so the pulser reaches only 100 phases
and each phase carries M/100, about 1.6 times the mean of a 53 ps code. Clock
jitter (7 ps rms in the model) spreads every phase a little into its
neighbours. An empty code is therefore a matter of chance, and no code comes
near M/32, but a code with no phase within about a jitter sigma of its edges
stays below M/512. A table built from such a histogram steps every 83.3 ps,
which is up to half a step (0.8 bin) of INL on top of the statistical error.

A genuine code is low only when it is narrower than T/512 (16.3 ps). In the
model that happens where two tap positions nearly cross. Over seeds 1 to 64,
channels 0 to 31, the three corners and 15, 25 and 45 C, the smallest DNL is
-0.996, and 7.0% of the 36,864 polarities have a code narrower than T/512
(12.3% at the slow corner and 15 C). Taken as Poisson with a mean of 0.13 per
polarity, more than 8 such codes has a chance below 10^-13. The counting noise
is small beside this, since a 20 ps code holds 630 counts with a sigma of 25
at M = 2^18. We ran ``bergamot_model calibrate --max-injections 1`` for each
line and compared its smallest DNL with ``n/512 - 1``.

.. list-table:: Low codes per polarity (``bergamot_model calibrate --histogram``, M = 2^18, 4 MHz of physics unless stated)
   :header-rows: 1

   * - Pulser and conditions
     - Runs
     - Low codes
     - Status
   * - fast, typical and slow, seeds 1 to 3, channels 0, 5 and 17
     - 27
     - 0 to 1
     - built
   * - each corner at 15 C and 45 C
     - 6
     - 0
     - built
   * - each corner at 10, 15, 25, 35 and 40 C, seed 1 channel 0 and seed 2 channel 5
     - 30
     - 0 to 1
     - built
   * - each corner without physics (``--rate 0``)
     - 3
     - 0
     - built
   * - commensurate, fast, seeds 1 to 3, channels 0 and 5
     - 6
     - 32 to 45
     - ``lattice`` or ``empty_bin``
   * - commensurate, typical, the same
     - 6
     - 22 to 42
     - ``lattice`` or ``empty_bin``
   * - commensurate, slow, the same
     - 6
     - 21 to 32
     - ``lattice`` or ``empty_bin``

The low codes were counted from the printed histograms over codes 1 to
``n - 2`` of each polarity. The model checks ``calibrated_inl`` and
``temperature_ramp`` build their tables through the same check, and
``commensurate_refused`` sees the commensurate pulser refused at every corner
(doc/model_tests.rst).

In the product the pulser runs from the local oscillator, which is free
against the machine clock, so its phases never fall on a lattice. The phase
stepping cannot break the lattice of a shared reference, because every step
is a fixed fraction of the VCO period and so of the reference. The low-code
limit is therefore a guard. It keeps a bench setup, or an oscillator locked to
the machine clock by mistake, from installing a lattice table, and its status
tells the operator why the channel stays uncalibrated.

Phase check
-----------

The per-code bounds cannot see a histogram whose pulser phases were accepted
unevenly, because a smooth shortfall over many codes keeps every code near
the mean. The acceptance gives a second view of the pulser width that
catches this. With evenly spread phases, the share of split injections is
the pulse width over the period, so the histogram places the pulser width at
``A1 * n / M`` bins, where ``A1`` is the split count and ``n`` the rising
period estimate rounded to whole taps. The running width of unsplit pulses
measures the same width directly. The histogram is refused as
``phase_bias`` when

.. code-block:: text

   | ((A1 * n * 16 + 2^(m-1)) >> m) - R0 |  >  64 + (6144 >> floor(m / 2))

with ``R0`` the unsplit running width in 1/16 bin. The limit is 4 bins plus
four sigmas of the split count, whose sigma is at most 192 / (2 sqrt(M))
bins. That gives 4.75 bins at m = 18 and 10 bins at m = 12. A phase bias
moves the table by about the same number of bins as it moves this
difference, so a table that is off by more than about 5 bins cannot pass.

The two views differ a little even with even phases. Falling taps are
longer, which puts ``R0`` about ``0.025 (N - W) / 2`` bins, roughly one bin,
above the histogram's figure, and the raw INL of the codes involved adds its
own part. Over seeds 1 to 4, channels 0, 5, 17 and 31, the three corners and
10 and 40 C, at m = 16, the difference ranges from -2.31 to +0.50 bin with
a mean of -1.04 (``bergamot_model calibrate --m 16`` prints both widths).

Table build
-----------

The table entry of code ``c`` is the bin-centre cumulative sum, normalized by
the number of first sightings:

.. code-block:: text

   E(c) = ((2 * sum(h[1 .. c-1]) + h[c]) * 1024 + 2^(m-1)) >> m,  saturating at 4095

for codes 1 to 191 of both polarities (code 0 is written as 0). One period of
first sightings sums to M, which gives 2048 u, and the second sightings carry
the sum on past the period. For example, with m = 8 and two counts in each of
codes 1 to 128, ``E(1) = 8``, ``E(64) = 1016`` and ``E(128) = 2040``.

The engine writes both polarities into the shadow bank, sets its calibrated
bit and requests the swap.

Before the first table, a bank holds the uniform table

.. code-block:: text

   E(c) = ((2c - 1) * 1024 + floor(N_nom / 2)) / N_nom

with ``N_nom`` the nominal period, and its hits are flagged uncalibrated.

Period and period scale
-----------------------

Every second sighting of an accepted injection, from a histogram or a burst,
is a period sample ``c - p``. The engine sums 64 rising samples into one
block and 64 falling samples into another, and the latest completed blocks
give ``P = P_rise + P_fall``, the channel's period in taps times 128. Before
the first block, each block reads ``64 * N_nom``, and no histogram is
counted.

When a table is built, the current ``P`` becomes that bank's ``P_cal``. The
uniform table has ``P_cal = 128 * N_nom``. The engine keeps ``P_cal`` for both
banks of each of its channels, recomputes both scales whenever a block
completes and writes each into codes 199 and 200 of its bank in the
channel's table RAM (doc/interface.rst):

.. code-block:: text

   S = min(0xFFFF, (P_cal * 2^15 + floor(P / 2)) / P)     integer division

The lookup reads the ``S`` of the window's bank when the window starts, so a
hit still queued when the bank swaps is scaled for its own table. ``S`` is
0x8000 when the table is built, and the uniform table follows the measured
period too.

A burst of 256 injections gives each channel about 256 x 0.74 x f second
sightings per polarity, where f is the share of edges seen twice (15%, 22%
and 29% at the fast, typical and slow corners in ``front-selftest``). A block of 64 therefore
completes every one to three bursts, that is every 9 to 26 s.

Rates and times
---------------

At 4 MHz of physics the model accepts 74% of injections (doc/model.rst).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Histogram injections
     - 1000/s less 0.8% for bursts
     - 992/s
   * - Table pair
     - 262,144 / (992 x 0.74)
     - 357 s
   * - Sweep of eight channels
     - 8 x 357 s
     - 48 min
   * - Injections per engine
     - 992/s + 8 x 256 / 8.59 s
     - 1,230/s
   * - Flagged events
     - 4 x 1,230/s x (9 + 19 - 1) cycles x 8.33 ns
     - 1.1 in 10^3

The flag rate counts every window of 19 widened cycles that overlaps a span
of 9 cycles.

Model and engine
----------------

Where a test compares the engine with the model (``tb/calib``), the model
follows the engine word for word. The model's own calibration runs
(``bergamot_model calibrate`` and the model checks) differ from the product
in two places, which we keep as they are. The overflow rule and the phase
steps (one of 250 ps every 1024 pulser cycles) are the same in both.

.. list-table::
   :header-rows: 1

   * - Point
     - Product
     - Model's calibration runs
     - Why the difference does not matter
   * - Moment of judgement
     - the first word aged 16 to 1023, or the next injection marker
       (doc/interface.rst)
     - the end of the simulated window, sample ``k_t + 12``
     - the two differ only for an overflow marker aged 13 to 15, which the
       engine counts and the model's window never sees. Such a marker
       follows a loss in the bundle register, which the span makes rare,
       and the engine's choice only refuses more
   * - LFSR seed
     - 0xACE1 for every engine, one shared sequence
     - ``0xACE1 ^ (channel x 0x9E37)``, one sequence a channel
     - the seed sets only the intervals between pulses. The phase of a
       pulse against the tdc clock comes from the free-running oscillator
       and the phase steps, so a table's statistics do not depend on it.
       The system testbench drives ``inject_toggle`` from the model with
       the model's seeds, and ``tb/calib`` feeds the engine the model's
       words, so no test compares pulse times of the RTL pulser with the
       model
