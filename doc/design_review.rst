Design review
=============

This table keeps every fault found in the plan, each with the case that
shows it, the fix now in the design and the test or run that covers it.
DR1 to DR23 come from the review of the first architecture, DR24 to DR29
from a second reading of the revised plan, and DR30 and DR31 from writing
the specification. Rows are never removed. A test marked planned is not
written yet, and the last column is filled in as the tests land. Test files
under tests/model/ belong to the C++ model, cases under tests/cases/ and
tb/top/ to the top-level testbench, and formal/link.m is the Murphi model of
the link protocol.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - With 298 taps a period, an edge at tap 29 is still the only rising
       transition at tap 326 one sample later and is reported twice (15 to
       29% of edges).
     - serious
     - 192 taps and the old-edge rule of doc/interface.rst. The earlier form
       of the rule is replaced under DR25.
     - tests/model/encoder_test.cpp, every fine phase at each corner
       (planned)
   * - DR2
     - At the fast corner F1 of one CCU2C (257 ps) comes after F0 of the next
       (229 ps), so taps cross, half the codes never occur and every
       histogram fails the flatness check.
     - serious
     - One sum output per CCU2C, taps of 50 to 56 ps (specification, Tap
       delay and coverage).
     - tests/model/taps_test.cpp, complete histograms at fast, typical and
       slow (planned)
   * - DR3
     - A 6 ns physics pulse 1 ns into an 8 ns pulser pulse disappears without
       a flag, and a merged pulse passes acceptance and shifts the table by
       2 to 5 bins.
     - serious
     - Injection markers, 4 ns pulser pulse, acceptance only with the input
       low before the injection and a matching raw width, flag on every
       window overlapping the injection span.
     - tests/model/injection_test.cpp, collisions at every offset and INL
       with physics at 4 MHz (planned), tests/cases/top_pulser_collision
       (planned)
   * - DR4
     - Two largest pulses 25 ns apart (r = 10, ToT 25 ns) sum to twice the
       threshold at the midpoint and merge.
     - serious
     - FWHM 10 ns, ToT_max 18.2 ns against the 21.9 ns limit, pulses summed
       in the model (specification, Pulse model).
     - tests/model/pulse_test.cpp (planned), tests/cases/top_double_pulse
       (planned)
   * - DR5
     - A 384-bit two-transition encoder costs 1,000 to 1,600 LUTs a channel
       against 450, and (72,64) SECDED adds 300 more, past 80% of the device.
     - serious
     - 192 taps, 29-bit raw word with (36,29) SECDED, encoder sized from a
       one-channel prototype, the conflict with the 53,000-LUT estimate
       recorded (specification, Resources).
     - runs/encoder_prototype.md (pending), full-design utilization run
       (planned)
   * - DR6
     - A PLL reset with a millisecond lock time and a 1 ms minimum reset
       pulse each use the whole 1 ms recovery budget.
     - serious
     - The PLL is never reset, the tdc domain is released on lock plus the
       settle time. The assumed 15 ms lock time still exceeds the budget,
       which stays a known issue.
     - tests/cases/top_clock_loss, recovery time measured (planned)
   * - DR7
     - A trigger pending at a dump waits for a coarse count that restarted
       at zero and blocks all later triggers, and a window reaching into the
       dead time is built without hits or flag.
     - serious
     - Pending triggers retired as flagged events, stamps carry the clock
       epoch, windows before the new epoch flagged.
     - tests/cases/top_clock_loss, triggers pending and windows straddling
       the loss (planned)
   * - DR8
     - An empty latency buffer with both pointers at 300 sees its write
       pointer reset and reads 724 stale words with valid SECDED, and a
       toggle receiver reset to 0 against a toggle at 1 sees a phantom
       injection.
     - serious
     - Crossings reset as a unit, toggle receivers load their previous flop
       from the synchronizer, no port accepts a transfer in reset.
     - tests/cases/top_reset_tdc, _evt, _reg, _tx, _rx, _pulser, each alone
       in mid-traffic with an access in the first cycle after release
       (planned)
   * - DR9
     - A DAQ silent for 1 s fills the ring in 0.89 s, stopped matchers let
       each latency buffer fill in 120 us, and later windows lose hits
       silently.
     - serious
     - Matchers never stop, the builder drops whole events and counts them,
       windows overlapping an overflow are flagged.
     - tests/cases/top_ring_full (planned)
   * - DR10
     - A lost credit grant after a pause leaves both sides waiting, and a
       restart of either end leaves the offsets disagreeing for good.
     - serious
     - Zero-credit probe, stream epoch, resync request, first-header offset
       in every packet (doc/link_protocol.rst).
     - formal/link.m (written), tests/cases/top_lost_grant, top_daq_restart,
       top_reset_evt (planned)
   * - DR11
     - An upset in the single hold register of a refresh loads a wrong window
       width into all three evt copies, and the vote agrees with itself.
     - serious
     - Each working copy is refreshed through its own crossing.
     - fault-injection campaign on the transfer registers (planned)
   * - DR12
     - A large pulse crossing 4.5 ns before the window start is dropped while
       a small pulse from the same instant is kept.
     - moderate
     - Match on the window widened by E_early and E_late, then cut exactly on
       the corrected time (specification, Window widening).
     - tests/model/window_test.cpp, amplitudes at both window edges
       (planned)
   * - DR13
     - Hits of trigger k still waiting for lookup when the bank flips for
       k + 1 are corrected with the new table.
     - moderate
     - Every copied hit carries its bank bit.
     - tests/model/bank_swap_test.cpp (planned), tests/cases/top_bank_swap
       (planned)
   * - DR14
     - A delayed copy of request 41 arriving after request 42 is executed
       again.
     - moderate
     - Only the next sequence number executes, the previous one gets the
       cached reply, others are dropped, and the number is triplicated.
     - formal/link.m (written), tests/cases/top_register_replay (planned)
   * - DR15
     - The scrubber reads a shadow word, the engine writes it, and the
       scrubber writes back the corrected old value.
     - moderate
     - The scrubber holds port B for its whole read-modify-write and skips a
       shadow bank under construction.
     - tb/evt/scrubber_tb (planned)
   * - DR16
     - A pulser on the same reference as the TDC clock reaches about 100
       phases and most bins stay empty.
     - moderate
     - The flatness check refuses the table, the uniform table is used with
       the uncalibrated flag, and the status says so.
     - tests/model/engine_test.cpp, commensurate pulser (planned)
   * - DR17
     - At 0.4% per degree, 160 bins move 0.6 bin per degree, faster than a
       41-minute sweep can follow.
     - moderate
     - Every table is scaled by the period measured from edges seen twice.
     - tests/model/temperature_test.cpp, ramp with INL within one bin
       (planned)
   * - DR18
     - In the Gaussian model the leading crossing is exactly -ToT/2, so
       c = 0 and a broken square term passes.
     - moderate
     - Comparator delay falling with overdrive, tests with non-zero c.
     - tests/model/walk_test.cpp (planned)
   * - DR19
     - The tdc reset is released from the local clock, so after a recovery
       the bunch falls on coarse count 0, 1 or 2 mod 3.
     - moderate
     - The coarse count's phase is loaded from the PLL's 40 MHz output at
       the release.
     - tests/cases/top_clock_loss, bunch phase after recovery (planned)
   * - DR20
     - VCO 450 MHz with feedback from 90 MHz runs the phase detector at
       5 MHz, below the 10 MHz minimum.
     - moderate
     - Feedback from the 50 MHz output, 25 MHz at the phase detector.
     - tb/top/clocks_tb.sv (written)
   * - DR21
     - Clock out, 5.4 ns access and input setup leave 0.2 ns at 90 MHz and
       CAS latency 2, and a 6 ns part fails.
     - moderate
     - CAS latency 3 and an inverted forwarded SDRAM clock, 0.97 ns worst
       slack (specification, SDRAM timing).
     - routed timing report of the SDRAM pins (planned)
   * - DR22
     - 768 counters of 36 bits with SECDED do not fit two EBRs.
     - moderate
     - 384 counters of 21 bits with 6 SECDED bits in one 512 x 36 EBR per
       engine.
     - synthesis utilization (planned)
   * - DR23
     - SDRAM holds up to 18 MB during a pause without SECDED.
     - noted
     - None. In-band SECDED would need 126 of the 164 MB/s usable, so the
       event CRC covers SDRAM and an upset is flagged, never silent.
     - tests/cases/top_sdram_flip (planned)
   * - DR24
     - Voting every cycle erases a configuration update whose three
       transfers land in different cycles.
     - serious
     - Holding register per transfer with an update tag, all copies load
       together once two transfers carry the new tag (specification,
       Configuration updates).
     - tb/common/cdc_config_tb (planned), fault-injection campaign on the
       holding registers (planned)
   * - DR25
     - A 2.5 ns pulse followed 25 ns later by the largest one (leading edges
       at 0.1 and 15.1 ns) loses the second hit under the rule "old when the
       previous sample reported a new edge".
     - serious
     - Old only when ``c >= p + 96`` (specification, Old edges).
     - tests/model/encoder_test.cpp with this case (planned)
   * - DR26
     - A restarted host, or a board after a reg reset, is locked out by the
       sequence numbers.
     - serious
     - Session-open accepted in any state with a host-chosen identifier,
       setting the next number and clearing the cached reply.
     - formal/link.m, host restart and reg reset rules (written),
       tests/cases/top_reset_reg (planned)
   * - DR27
     - Triggers queued in the trigger FIFO at a clock loss vanish with the
       crossing reset, as does one that arrives before detection.
     - serious
     - Every trigger counted in reg, and the difference to the events issued
       sent as retired events with flag 59 (specification, Triggers at a
       clock loss).
     - tests/cases/top_clock_loss, event count against trigger count
       (planned)
   * - DR28
     - After cooling, codes beyond the calibration period have no
       calibrated time.
     - moderate
     - Tables to code 191 from first and second sightings, 12-bit entries
       reaching two periods.
     - tests/model/temperature_test.cpp, cooling after calibration (planned)
   * - DR29
     - The period used for the scale is stale for seven of the eight
       channels of an engine.
     - moderate
     - Bursts of 128 pulses into each channel in turn, every channel
       refreshed every 7 s, about 0.2 bin at a slew of 1 degree a minute.
     - tests/model/period_test.cpp (planned)
   * - DR30
     - Period markers of physics edges (0.74 words a hit at slow-hot)
       take 452 of the 512 latency-buffer words at the burst limit and leave
       0.9 us of matcher backlog instead of 6.3 us.
     - moderate
     - Period markers only for old edges inside an injection span.
     - tests/model/pairing_test.cpp (planned)
   * - DR31
     - A hit with no trailing edge is corrected at tot = 16383 u, where the
       walk quadratic of the model's pulses gives about -27 ns against at
       most -6.6 ns for a real pulse, so the hit lands 2.5 cycles late and
       can fall out of its window.
     - moderate
     - Open. Proposed: evaluate the walk at a clamped ToT (register, default
       ToT_max of the fit) whenever the trailing code is 0xFF.
     - tests/model/walk_test.cpp, hit without trailing edge (planned)
