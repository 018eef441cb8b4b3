Reference model, front end and calibration
==========================================

The C++ model in ``model/`` is the reference that the RTL front end and every
statistical check are measured against. It draws each line's tap delays from
a seed, shapes detector pulses, samples the 192-tap line at the tdc clock,
encodes and pairs the edges into raw words exactly as doc/interface.rst, and
runs the code-density calibration of doc/injection.rst on them. The RTL
testbench uses its line sampler in place of the carry chain through DPI.

Every random figure is a pure function of (seed, stream, index), drawn from
a splitmix64 hash, so a sample, bunch or pulser cycle can be drawn in any
order and a run repeats bit for bit. There is no other source of randomness.
The back end of the model (SECDED, matching, lookup, walk, events, CRC) lives
in ``model/backend*`` and is not described here.

Building and running
--------------------

.. code-block:: sh

   make -f model/front.mk                  # build/model/libbergamot_front.a, bergamot_model
   make -f model/front.mk front-selftest   # sanity checks, about 5 s
   make -f model/front.mk front-planted    # each planted fault must fail the self-test
   build/model/bergamot_model taps
   build/model/bergamot_model calibrate --corner fast
   build/model/bergamot_model ramp --corner typical --end 45
   build/model/bergamot_model walk --corner slow
   build/model/bergamot_model collisions

The fragment builds with ``g++ -std=c++17 -O2`` and needs only the standard
library. ``FRONT_BUILD`` moves the build folder. Options of the tool are
``--corner``, ``--seed``, ``--channel``, ``--m`` (log2 of M), ``--rate``
(physics rate per channel in Hz, default 4 MHz), ``--temperature``, ``--end``
and ``--steps`` (ramp), ``--commensurate``, ``--width-tolerance`` and
``--histogram`` (prints histograms, tables and per-code INL). ``calibrate``
prints the measured rising and falling periods next to the true ones, the low
codes of each polarity, both running widths and the two figures of the phase
check of doc/injection.rst. It exits with 1 when the table is refused,
``collisions`` when a physics hit is lost outside the span.

Tap delays
----------

A tap is one CCU2C, and we sample its F1 sum output. ``D_i`` runs from the
line input to F1 of CCU2C ``i`` and ``skew_i`` is the clock arrival at the
flop of tap ``i``, so bit ``i`` of a sample taken at ``t`` holds the input
level at ``t + skew_i - D_i``. The effective position of a tap is
``P_i = D_i - skew_i``.

The delays come from the SCCU2C cell of the Trellis speed-8 database, typed
into ``model/src/taps.cpp``. We take its min, typ and max as the fast,
typical and slow corners.

.. list-table:: Database figures (ps)
   :header-rows: 1

   * - Path
     - Fast
     - Typical
     - Slow
   * - FCI to FCO
     - 50
     - 53
     - 56
   * - FCI to F1
     - 257
     - 303
     - 349
   * - A0 to FCO (tap 0 takes the input through its LUT)
     - 144
     - 249
     - 355

The database has no figures for the rest, so these are model assumptions.

.. list-table:: Model assumptions
   :header-rows: 1

   * - Item
     - Value
   * - Entry routing, input buffer to A0 of tap 0
     - 450 ps at typical, scaled with the carry
   * - Tile hop
     - 9 ps at typical added to every fourth carry (into the next tile) and
       3 ps taken from the other three, so the mean stays at the database
       figure
   * - Carry spread per CCU2C
     - 8% sigma, clipped at 3 sigma
   * - F1 spread per CCU2C
     - 2% sigma
   * - Falling input edges
     - carry 2.5% and F1 2% slower, plus 1% sigma per tap
   * - Line-to-line spread of the mean delay
     - 1% sigma
   * - Clock skew across the 48 columns
     - 15 ps linear plus a 10 ps bow, each varied by 30% sigma per line,
       plus 2.5 ps sigma per flop
   * - Temperature
     - every delay and skew scales by 1 + 0.004 (T - 25 C), the largest
       slope quoted in the reference (section 2.1.2)

The tap statistics of one line follow (run ``bergamot_model taps``, seed 1,
channel 0, 25 C). The tile step is the mean step at a tile boundary less the
mean step inside a tile.

.. list-table:: Taps of seed 1, channel 0
   :header-rows: 1

   * - Corner
     - Edge
     - Mean tap (ps)
     - Smallest, largest (ps)
     - Tile step (ps)
     - Line span (ps)
     - Period (taps)
   * - fast
     - rising
     - 49.8
     - 24.3, 78.9
     - 11.5
     - 9517
     - 167.2
   * - fast
     - falling
     - 51.1
     - 21.0, 79.2
     - 11.1
     - 9755
     - 163.2
   * - typical
     - rising
     - 52.8
     - 24.8, 84.3
     - 12.2
     - 10088
     - 157.8
   * - typical
     - falling
     - 54.1
     - 20.1, 86.1
     - 11.7
     - 10340
     - 153.9
   * - slow
     - rising
     - 55.8
     - 24.1, 89.6
     - 12.9
     - 10659
     - 149.3
   * - slow
     - falling
     - 57.2
     - 19.2, 93.0
     - 12.3
     - 10925
     - 145.7

The rising periods match the architecture's 149 to 167 taps. Falling edges
and the 1% line-to-line spread widen the range (145.7 taps for falling edges
at the slow corner here, 170.9 for seed 2, channel 5 at the fast corner), and
at 45 C the slow corner reaches 138 taps. All of these stay above the
old-edge threshold of 96 and below the 192 taps of the line. The skew spans
-12.3 to +19.4 ps, and no two taps of this line cross in position, so a
single edge never leaves a bubble.

Pulses and clocks
-----------------

Pulses follow the reference's Gaussian model (section 4) at a fixed 0.5 V
threshold, with FWHM 10 ns, amplitudes 0.6 to 5 V and a comparator delay of
``2.5 ns + 0.5 ns / (1 + (A - 0.5 V) / 0.2 V)`` on both edges. Overlapping
pulses are summed, edges are found by bisection to 0.01 ps and the overdrive
is the peak of the summed pulse. ToT runs from 5.13 to 18.23 ns, below the
limit of 25 sqrt(ln 10 / ln 20) = 21.9 ns, and two 5 V pulses 25 ns apart
dip to 0.13 V and leave a 6.7 ns gap (run ``bergamot_model pulse``).

.. list-table:: Clocks and sources
   :header-rows: 1

   * - Source
     - Model
   * - tdc clock
     - sample k at ``k T`` plus a slow drift of 150 ps amplitude and 7 s
       period plus 4 ps rms jitter
   * - Pulser clock
     - 8 ns from the oscillator at +23 ppm, a 400 ps, 13 s drift, 6 ps rms
       jitter and one 250 ps phase step every 1024 cycles
   * - Commensurate pulser
     - the same, but at 0 ppm and with the tdc clock's drift, as with one
       reference for both
   * - Pulser pulse
     - 4.03 ns at the line entry, 1.5 ns after its pulser edge
   * - Physics
     - bunch b on tdc sample 3b, hit with probability rate x 25 ns, at a
       channel offset of 1.3 ns (0.4 ns sigma between channels) and 150 ps
       rms spread, amplitude log-uniform. A hit less than 25 ns after a hit
       of the bunch before is dropped.

Line sampler and DPI
--------------------

The line keeps each channel's input as a sorted set of disjoint high
intervals. Pulses added in any order are merged, so the gated pulser and the
physics pulses form their OR. Tap ``i`` at time ``t`` is high when some
interval ``[s, e)`` has ``s <= t - Pr_i`` and ``e > t - Pf_i``, with ``Pr``
and ``Pf`` the rising and falling positions. This uses the delay of the edge
that last reached the tap, and a pulse whose falling edge overtakes its
rising edge is swallowed as in the carry chain. A sample with no edge in
flight is filled at once.

.. list-table:: C entry points (``model/include/bergamot/line.h``)
   :header-rows: 1

   * - Function
     - Use
   * - ``bergamot_line_setup(seed, corner, channels)``
     - draws the lines, corner 0 fast, 1 typical, 2 slow
   * - ``bergamot_line_set_temperature(celsius)``
     - all channels
   * - ``bergamot_line_add_pulse(channel, rise_ps, fall_ps)``
     - input high over [rise, fall)
   * - ``bergamot_line_discard_before(channel, t_ps)``
     - drops older input
   * - ``bergamot_line_sample(channel, t_ps, words[6])``
     - bit i in ``words[i / 32]`` bit ``i % 32``, as Verilator passes an
       ``output bit [191:0]``

Input that ended more than 1 us before a sample is dropped, so sample times
of a channel may go back by at most 1 us.

Front end
---------

The encoder and pairing follow doc/interface.rst. Encoder outputs that are not
valid (a code without its new flag, a period without its valid flag) are
zero. The model labels every word with the sample index at which it is
written and leaves pipeline latency to the RTL. Markers, the order of words
within a sample and the injection marker four samples after the toggle are
defined in doc/injection.rst.

``BundleRegister`` decides which words reach the latency buffer, cycle for
cycle as the RTL's bundle register does (doc/injection.rst). It is stepped
once a tdc cycle with the bundle of one sample, possibly empty, and with the
buffer's ready flag, and it returns the word written at that edge. A bundle
that finds the register busy is lost whole, and the overflow marker that
counts its words leads the next bundle taken. The model does not know the
buffer's occupancy, so the caller supplies the ready flag. The testbench
takes it from the RTL at every edge and hands the register each sample's
bundle six cycles after the sample, the RTL's latency from the line to the
register. ``run_samples`` and ``simulate_channel`` keep the buffer ready and
step the register until it is empty after the last sample.

Calibration run
---------------

A calibration run gives one channel its own line, clocks, physics source,
pulser and engine state, and simulates only samples ``k_t - 8`` to
``k_t + 12`` around each injection, with the physics pulses of that stretch
and 40 ns before it. The encoder and pairing forget everything within five
samples (a hit times out after four), so from ``k_t`` on the words equal those
of a continuous run. A table at M = 2^18 covers about 354 s of pulser time
and takes 5 to 8 s to build on one core of this machine, depending on its
load.

Linearity
---------

DNL and INL follow the reference (section 2.1.2), with one bin taken as the
line's mean tap step at the current temperature. We find the true bins from
the tap positions. For every interval between two sorted positions we build
the vector of an isolated edge, run the encoder on it and note the code, so
bubbles and the majority filter are included. An edge is first reported when
it has travelled between the origin (the first position that gives a code)
and the origin plus T, and code ``c`` covers part of that range.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - DNL(c)
     - true width of bin c over one bin, minus 1
   * - raw INL(c)
     - true centre of bin c from the origin, in bins, minus (c - 0.5)
   * - calibrated INL(c)
     - ``(E(c) * S >> 15)`` u minus the true centre of bin c from the origin,
       in bins

Calibrated INL is taken over the codes that first sightings reach, with the
table and ``S`` that the lookup would use. The top code of the period is cut
by the period end and left out of the DNL range.

Walk fit
--------

The walk fit sends 200 isolated pulses at random phases for each of 40
amplitudes, log-spaced from 0.6 to 5 V, through the line, encoder, pairing and
the lookup arithmetic of doc/interface.rst with a calibrated table. It fits
``t_lead - t_true = a + b tot + c tot^2`` by least squares, where ``t_true``
is the peak time in u of the tdc clock, and rounds to the fixed point of
doc/interface.rst (``B = round(b 2^16)``, ``Cq = round(c 2^32)``). ``A``
then takes the mean residual of the integer terms. The error of a hit is
``t_corr - t_true`` in bins. The model check ``walk_residual`` holds both the
mean error at each amplitude and every single hit to the requirement's two
bins, although a single hit also carries the quantization of both edges.
A hit without a trailing edge is left out of the fit and takes no walk term
(doc/interface.rst), because its ToT is unknown.

Results
-------

All runs use seed 1, channel 0, 25 C, 4 MHz of physics and the defaults of
doc/injection.rst (M = 2^18), unless the row says otherwise. The statistical
INL near mid-line is 0.5 N / sqrt(M) = 0.15 bin at N = 157.

.. list-table:: Calibration (``bergamot_model calibrate --corner C``)
   :header-rows: 1

   * - Corner
     - Accepted
     - Raw INL (bins)
     - Calibrated INL, leading
     - Calibrated INL, trailing
     - Run time
   * - fast
     - 73.9%
     - -0.82 to +0.78
     - -0.17 to +0.09
     - -0.08 to +0.20
     - 8.1 s
   * - typical
     - 74.0%
     - -0.86 to +0.60
     - -0.12 to +0.33
     - -0.13 to +0.13
     - 7.8 s
   * - slow
     - 74.0%
     - -0.90 to +0.60
     - -0.10 to +0.10
     - -0.07 to +0.40
     - 8.1 s
   * - fast, seed 2, channel 5
     - 74.0%
     - -0.95 to +0.81
     - -0.13 to +0.19
     - -0.15 to +0.18
     - 7.6 s
   * - typical, seed 2, channel 5
     - 74.1%
     - -0.96 to +0.81
     - -0.20 to +0.37
     - -0.17 to +0.26
     - 7.0 s
   * - slow, seed 2, channel 5
     - 74.1%
     - -0.99 to +0.81
     - -0.17 to +0.20
     - -0.17 to +0.37
     - 7.6 s
   * - fast, width tolerance 6
     - 73.9%
     - -0.82 to +0.78
     - -0.17 to +0.09
     - -0.08 to +0.20
     - 8.4 s

Of the injections at 4 MHz, 8.8% find the line high at ``k_t + 4``, 10.4%
have another hit or an unpaired edge in the span and 6.9% fail the width
test (fast corner). A width tolerance of 6 bins refuses only 23 more
injections and leaves the INL unchanged, because each running width sees
only the spread of its own kind of pulse.

The band of the specification is 15 degrees either side of the reference.
Every corner builds its table within it, and the phase check passes with the
histogram's pulser width 0.25 to 2.06 bins below the running width.

.. list-table:: Largest calibrated INL in bins, seed 1 channel 0 and seed 2 channel 5 (``bergamot_model calibrate --corner C --temperature T``)
   :header-rows: 1

   * - Corner
     - 10 C
     - 15 C
     - 25 C
     - 35 C
     - 40 C
   * - fast
     - 0.44, 0.28
     - 0.18, 0.21
     - 0.20, 0.19
     - 0.50, 0.19
     - 0.32, 0.29
   * - typical
     - 0.42, 0.30
     - 0.17, 0.35
     - 0.33, 0.37
     - 0.28, 0.40
     - 0.35, 0.41
   * - slow
     - 0.34, 0.22
     - 0.52, 0.51
     - 0.40, 0.37
     - 0.53, 0.65
     - 0.43, 0.20

The histogram starts after the first rising and falling period blocks, which
takes 180 to 1,580 accepted injections, the most at the fast corner and 10 C
where only 6% of edges are seen twice.

The commensurate pulser (``calibrate --commensurate --corner C``) is refused
at every corner. The fast and typical corners fail on the low-code
limit of doc/injection.rst (status ``lattice``, 41 and 23 low leading codes
against a limit of 8), and the slow corner on an empty leading code 5.

.. list-table:: Temperature ramp, 25 to 45 C in 2 C steps (``bergamot_model ramp --corner C --end 45``)
   :header-rows: 1

   * - Corner
     - Period at 25 C, 45 C (taps)
     - Largest INL with S
     - Largest INL with S held at 0x8000
   * - fast
     - 167.2, 154.9
     - 0.67
     - 11.5
   * - typical
     - 157.8, 146.1
     - 0.55
     - 10.8
   * - slow
     - 149.3, 138.3
     - 0.67
     - 10.1

At each step the ramp sends 1024 injections (four bursts) before it reads
``S``. The INL with ``S`` varies from step to step because each step's ``S``
comes from the latest period blocks, which carry their own noise.

.. list-table:: Walk (``bergamot_model walk --corner C``)
   :header-rows: 1

   * - Corner
     - A, B, Cq
     - Walk before correction (bins)
     - Worst mean error (bins)
     - Worst single hit (bins)
   * - fast
     - 962, -36989, 30861
     - 137.7
     - 0.12
     - 0.88
   * - typical
     - 1005, -36951, 30483
     - 130.0
     - 0.13
     - 0.80
   * - slow
     - 1048, -36942, 30343
     - 123.0
     - 0.09
     - 0.75

``bergamot_model collisions`` places a 2 V physics pulse from 60 ns before to
40 ns after the pulser edge in 250 ps steps. Every physics hit either comes
out unchanged or has its leading sample in the injection span, and no
accepted injection takes a physics code. The self-test repeats the sweep at
0.62 V and 5 V.

Entry points for tests
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Entry point
   * - INL within one bin per corner
     - ``run_calibration`` (``run.h``), ``CalibrationResult::max_abs_inl``
   * - INL held through a ramp
     - ``run_temperature_ramp`` (``run.h``), ``RampResult::worst_inl``
   * - walk-corrected leading time
     - ``run_calibration``, then ``fit_walk`` (``walk.h``),
       ``WalkResult::worst_mean_error_bins`` and ``coefficients.cq``
   * - commensurate pulser refused
     - ``CalibrationConfig::clocks.commensurate``, ``CalibrationResult::status``
   * - edges seen twice counted once
     - ``simulate_channel`` (``run.h``) on any pulse train
   * - largest pulses 25 ns apart
     - ``discriminate`` (``pulse.h``), then ``simulate_channel``
   * - pulser collisions flagged
     - ``probe_collision`` (``run.h``)
   * - RTL line model
     - ``line.h``

Times are in ps, positions in ps, codes and periods in taps, table entries
and lookup times in u = T / 2048, INL and walk errors in bins.

Self-test and planted faults
----------------------------

``front-selftest`` checks the encoder and pairing rules against hand-made
vectors, the DPI sampler against the tap positions, one hit per pulse at
3000 phases per corner, the double-pulse case, the table, flatness, phase
check, scale and lookup arithmetic, determinism from the seed, the
commensurate refusal and a collision sweep. It also feeds the engine split
and unsplit pulses of a 178-tap line before any period sample, which must all
pass the width test, and builds a table at the fast corner and 10 C (M =
2^16), whose rising period must come within one tap of the truth and whose
INL must stay within one bin. ``front-planted`` copies the sources, plants one
fault each (an old-edge threshold 100 taps too high, the rising and falling
order swapped within a sample, bin edges instead of bin centres in the table,
an injection span three samples short), builds and expects the self-test to
fail. All four are caught.

Limits of the model
-------------------

The line flops have no metastability, so bubbles come only from tap and skew
order. The input buffer adds no jitter. Pulser and physics pulses reach the
line at model routing delays that place and route will replace. Pulses more
than 12 sigma apart are not summed. A hit is dropped after a hit of the bunch
before only when that earlier hit itself was drawn, not when it was kept.
The acceptance of 74% at 4 MHz is below the architecture's 86%, which
assumed a shorter guard than the nine-sample span.
