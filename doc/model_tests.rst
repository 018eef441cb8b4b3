Model tests
===========

The model tests judge the C++ reference model against the specification,
doc/interface.rst and doc/injection.rst. They drive the model through its
public headers and compare what comes out with rules written out again in
``tests/model/spec.cpp`` (encoder, pairing, true bin centres, lookup, walk
arithmetic, CRC-32 and the SECDED code), so a test never trusts the model's
own view of a result. The INL is computed as in Korkan, "Novel Time-of-Flight
(TOF) Measurement, Calibration, and Error Correction Methods for TOF Based
LiDARs", Boğaziçi University, 2025, section 2.1.2. For each code we take the
time that the table gives it and subtract the true mean time of the edges
that the line reports with that code, in bins of one mean tap.

Running them
------------

.. code-block:: text

   make -f tests/model/tests.mk model-tests          # every check, about 2 min on one core
   make -f tests/model/tests.mk model-tests-full     # the same with every band point, outside CI
   make -f tests/model/tests.mk model-tests-planted  # every check on its planted input, about 2 min
   build/model_tests/model_tests --only NAME         # one check
   build/model_tests/model_tests --m 14              # smaller tables, for a quick look only

The make fragment builds both model libraries into ``build/model_tests/``
through the models' own make fragments and then the runner. Every check runs
in its own process with its own time limit. A crash, a time-out, an exception
or a missing back end is reported as ``FAIL NAME: could not run`` and counts
as failed. The runner ends with ``N passed, M failed`` and exits with 0 when
every check passed, 1 when a check failed on its figures and 2 when a check
could not run. ``model-tests-planted`` runs each check with ``--planted NAME``
and fails unless every run exits with 1, so a planted input that crashes
does not count as caught.

Every check uses the specification's defaults: M = 2^18, the pulser at
1 kHz, physics at 4 MHz per channel, seed 1, channel 0. Each table takes about
8 s, and ``inl_temperature_band`` builds one per corner and temperature. The
default run builds its tables at the two edges of the band (10 and 40 C), six
in all, because ``calibrated_inl`` already builds the same three tables at
25 C. ``model-tests-full`` passes ``--full`` to the runner, which adds the
middle of the band to ``inl_temperature_band`` and makes it nine tables. The
other checks are the same in both runs.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Check
     - What it does
     - Limit
     - Planted input
   * - ``calibrated_inl``
     - Builds a table at the fast, typical and slow corners with the model's
       engine from pulser hits that passed the acceptance rule, then measures
       the INL of both polarities against the true tap delays.
     - table built, abs(INL) at most 1 bin at every corner
     - table shifted by one code
   * - ``inl_temperature_band``
     - Builds a table in the same way at each corner and at a steady 10 and
       40 C, the edges of the operating band (25 C as well with ``--full``),
       and measures it against the true tap delays at the temperature where
       it was built.
     - every table built, abs(INL) at most 1 bin at every point
     - each table applied to the line at the next temperature of the run,
       with S held at 0x8000
   * - ``temperature_ramp``
     - Builds the typical table at 25 C, then ramps 25 to 40 to 10 C at
       1 C a minute with one 256-injection burst every 8.59 s, and measures
       the INL after every burst with the engine's period scale.
     - at most 1 bin with S at every burst, above 1 bin somewhere with S
       held at 0x8000
     - S held at 0x8000
   * - ``walk_residual``
     - Runs 200 isolated pulses at random phases for each of 24 amplitudes
       from 0.6 to 5 V through the line and the calibrated typical table,
       fits A, B and Cq by least squares and applies them in the interface's
       integer arithmetic. It also refits with c = 0 and checks that the
       model's lookup and walk terms equal the interface's. Beside the mean
       error at each amplitude it reports the worst single hit and the RMS
       error over all hits.
     - mean error at every amplitude and the error of every single hit at
       most 2 bins, Cq not zero, the c = 0 fit worse by at least 5 standard
       errors
     - the c = 0 fit used as the walk
   * - ``commensurate_refused``
     - Runs the engine at each corner with the pulser on the tdc reference.
     - histogram refused, active bank uncalibrated, every corner
     - histogram taken without a flatness check
   * - ``edges_once``
     - Sweeps isolated pulses of the smallest and largest ToT over one period
       in 5 ps steps at five conditions (fast 15 C cold, fast, typical, slow,
       slow 15 C hot), plus the specification's 2.5 ns pulse followed 15 ns
       later by the largest one, and the smallest model pulse followed 25 ns
       later by the largest. The model's hit words must also equal those of
       the interface's encoder and pairing.
     - one hit per isolated pulse, two per pair, no difference
     - encoder with the rule "old when the previous sample reported a new
       edge"
   * - ``double_pulse``
     - Two largest pulses 25 ns apart at 128 phases per corner, and the
       specification's ToT and dip arithmetic from the model's pulse shape.
     - two hits with trailing edges, ToT_max below
       25 sqrt(ln r / ln 2r) ns, midpoint sum below threshold
     - FWHM that gives ToT_max = 25 ns at r = 10
   * - ``pulser_collisions``
     - Places a physics pulse of 0.6, 1, 2 and 5 V at every 100 ps offset
       from ToT + 20 ns before to 16 ns after the pulser's leading edge, and
       pulses of 1 to 3 ns hidden inside the 4 ns pulser, against one
       injection judged by a settled engine.
     - no physics hit lost or changed outside the injection span, an
       accepted injection gives exactly the pulser's own words
     - acceptance on one hit in the span alone
   * - ``backend_known_answers``
     - CRC-32 of "123456789", every single and double error of 64 words of
       the (36,29) and (18,12) codes, codewords against the interface's
       construction, and one event built from hand-made raw hits against
       hand-computed words.
     - CRC 0xCBF43926, every single error corrected, every double error
       detected, event equal word for word
     - one input byte of the CRC, the overall check bit and one CRC bit of
       the event flipped
   * - ``backend_uniform_table``
     - The back end's uniform table against doc/injection.rst for N = 157.
     - every entry equal
     - expected table shifted by one code
   * - ``no_trail_window``
     - Builds one event for each hit without a trailing edge from two
       cycles before the default window to the end of its widening, at
       every odd leading code of a uniform table, with the walk of
       ``walk_residual`` (A 1005, B -36963, Cq 30559, which give -6327 u at
       tot 16383).
     - every hit word equal to the interface's (``t_rel = t_lead - ws``,
       no-trailing-edge flag, tot 16383), kept exactly when inside the
       window, and at least one hit kept in the window's last cycle
     - the hit expected with the walk taken at tot 16383
   * - ``late_pulse``
     - The discriminator at 100 s of simulated time against 1 s. An earlier
       model version never returned beyond about 70 s.
     - ToT equal within 0.05 ps
     - 4.9 V compared with 5 V

The hand-made event has the trigger at stamp 1000 with the default window
(start at sample 400). Channel 3 holds a hit at sample 300, which lies outside
the widened window, a hit at 405 with codes 100 and 50, which gives t_lead
828140 u, tot 2698 u, walk -427 u and t_rel 9367 u with A = 200, B = -16384
and Cq = 28500, and a hit at 410 without a trailing edge, which keeps its
t_lead of 839420 u (t_rel 20220 u, tot field 16383 u, no walk term). Channel
7 has an injection marker at 402, so its status word comes after the hits of
channel 3.

Results
-------

The figures below are from ``make -f tests/model/tests.mk model-tests`` on
the model sources of 4e8a720 with the lookup change of DR31 and the walk
figures per hit (12 passed, 0 failed). The run took 1 min 29 s on one core
with the model libraries already built, of which ``inl_temperature_band``
took 40 s. An earlier run from a clean build folder took 2 min 29 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``calibrated_inl``
     - pass
     - worst abs(INL) 0.198 fast, 0.326 typical, 0.401 slow (bin), against a
       statistical 0.15 to 0.16 bin, 74% of injections accepted
   * - ``inl_temperature_band``
     - pass
     - six tables built, worst abs(INL) 0.435 bin (fast, 10 C)
   * - ``temperature_ramp``
     - pass
     - worst 0.845 bin with S over 316 bursts, 11.24 bin at 10 C without S
   * - ``walk_residual``
     - pass
     - worst mean 0.088 bin, worst single hit 0.773 bin (at 1.14 V), RMS
       0.240 bin over 4,800 hits, against 2 bins. A 1005, B -36963, Cq 30559
       (c = 0.00175 per ns, b = -0.564), the c = 0 fit 1.178 bin, standard
       error 0.018 bin
   * - ``commensurate_refused``
     - pass
     - refused at every corner, fast and typical as ``lattice``, slow as
       ``empty_bin``, active bank left uncalibrated
   * - ``edges_once``
     - pass
     - 33,320 inputs, no wrong count, no difference from the interface,
       edges seen twice 7.3, 14.2, 21.1, 27.9 and 35.7%
   * - ``double_pulse``
     - pass
     - 384 phases resolved, ToT_max 18.23 ns against 21.92 ns, dip 0.131 V
   * - ``pulser_collisions``
     - pass
     - 2,138 cases, 417 physics hits lost inside the span, none outside it,
       60 accepted injections all clean
   * - ``backend_known_answers``
     - pass
     - CRC 0xCBF43926, no SECDED fault, event equal
   * - ``backend_uniform_table``
     - pass
     - all 191 entries equal to the specification
   * - ``no_trail_window``
     - pass
     - 1,728 hits, 1,152 kept, 96 of them in the window's last cycle, none
       differing. Before the change the same check failed with 1,447 of
       1,728 hits differing, the hits two cycles early pulled into the
       window and those of its last cycle cut.
   * - ``late_pulse``
     - pass
     - ToT 18226.153 and 18226.156 ps

``make -f tests/model/tests.mk model-tests-full`` also passes all twelve
checks on the same sources, in 2 min 13 s. Its ``inl_temperature_band``
builds nine tables in 69 s (74 s in an earlier run), and its 25 C tables
give the same INL as those of ``calibrated_inl``. Every table was
built, with 73.6 to 74.0% of the injections accepted.

.. list-table:: Calibrated INL over the band, leading and trailing (bin, seed 1, channel 0)
   :header-rows: 1

   * - Corner
     - 10 C
     - 25 C
     - 40 C
   * - fast
     - -0.18 to +0.32, -0.13 to +0.44
     - -0.17 to +0.09, -0.08 to +0.20
     - -0.11 to +0.32, -0.09 to +0.12
   * - typical
     - -0.14 to +0.42, -0.16 to +0.40
     - -0.12 to +0.33, -0.13 to +0.13
     - -0.10 to +0.35, -0.10 to +0.11
   * - slow
     - -0.10 to +0.34, -0.10 to +0.12
     - -0.10 to +0.10, -0.08 to +0.40
     - -0.10 to +0.35, -0.05 to +0.43

``make -f tests/model/tests.mk model-tests-planted`` caught all twelve
planted inputs. The planted ``inl_temperature_band`` reaches 23.0 bin at
the fast corner, where the 40 C table meets the 10 C line, and at least
15.4 bin at every other point of the default run.

Open items
----------

The acceptance share at 4 MHz is 74%, below the 86% that the specification's
table and sweep times use, because the guard is the nine-sample injection
span.
