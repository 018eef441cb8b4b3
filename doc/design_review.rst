Design review
=============

This table keeps every fault found in the plan, each with the case that
shows it, the fix now in the design and the test or run that covers it.
DR1 to DR23 come from the review of the first architecture, DR24 to DR29
from a second reading of the revised plan, DR30 and DR31 from writing the
specification, DR32 to DR39 from building the units, DR40 to DR44 from
the review of the shared lookup and of the period scales' move into the
table RAMs, DR45 to DR54 from the review of the reworked channel logic
(bundle register, output buffers, shared trigger settings, shared error
counters), DR60 to DR62 from the front-end rework, DR63 to DR69 from
the review of the trigger queue, the output reader with its tags, the
lookup's distributed RAMs and the triplicated crossings, DR70 to DR75
from the settlement of triggers at a clock loss, the triplicated clock
supervisor and the soft tdc reset, DR80 to DR89 from the review of the
channel-logic rework (doc/channel_rework.rst), DR90 and DR91 from moving
the network's RAMs into block RAM, DR92 to DR95 from the engines' shared
RAM, the pulser's shorter schedule and their resource count, DR96 to DR101
from the work on the rated trigger rate, DR102 from the table-port rule,
DR103 from joining the clock-loss settlement with the window entry on
demand, DR104 and DR105 from copies of the loss cases at twice the
rated trigger rate, DR106 to DR115 from runs of the whole design against
its reset, trigger-accounting, register and power-up rules, and DR116 to
DR119 from register writes that could take the link away. Rows
are never removed. A cover marked planned is not written yet. Model checks
are those of ``make -f tests/model/tests.mk model-tests`` (tests/model/,
results in doc/model_tests.rst), and formal/link.m is the Murphi model of the link
protocol, run by ``make -C formal model``. Unit testbenches are named by
file and, where the make target runs several, by test. A cover that is
named without a remark passed when it was last run.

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
     - model check ``edges_once``, isolated pulses over one period in 5 ps
       steps at five conditions
   * - DR2
     - At the fast corner F1 of one CCU2C (257 ps) comes after F0 of the next
       (229 ps), so taps cross, half the codes never occur and every
       histogram fails the flatness check.
     - serious
     - One sum output per CCU2C, taps of 50 to 56 ps (specification, Tap
       delay and coverage).
     - model check ``calibrated_inl``, a table built and accepted at the
       fast, typical and slow corners
   * - DR3
     - A 6 ns physics pulse 1 ns into an 8 ns pulser pulse disappears without
       a flag, and a merged pulse passes acceptance and shifts the table by
       2 to 5 bins.
     - serious
     - Injection markers, 4 ns pulser pulse, acceptance only with the input
       low before the injection and a matching raw width, flag on every
       window overlapping the injection span.
     - model check ``pulser_collisions``, physics pulses at every 100 ps
       offset and pulses hidden in the pulser, top-level collision case
       (planned)
   * - DR4
     - Two largest pulses 25 ns apart (r = 10, ToT 25 ns) sum to twice the
       threshold at the midpoint and merge.
     - serious
     - FWHM 10 ns, ToT_max 18.2 ns against the 21.9 ns limit, pulses summed
       in the model (specification, Pulse model).
     - model check ``double_pulse``, two largest pulses at 128 phases per
       corner, top-level double-pulse case (planned)
   * - DR5
     - A 384-bit two-transition encoder costs 1,000 to 1,600 LUTs a channel
       against 450, and (72,64) SECDED adds 300 more, past 80% of the device.
     - serious
     - 192 taps, 29-bit raw word with (36,29) SECDED, encoder sized from a
       one-channel prototype, the conflict with the 53,000-LUT estimate
       recorded (specification, Resources).
     - runs/encoder_prototype.md, one-channel prototype, then DR32 and DR33,
       full-design utilization (planned)
   * - DR6
     - A PLL reset with a millisecond lock time and a 1 ms minimum reset
       pulse each use the whole 1 ms recovery budget.
     - serious
     - The PLL is never reset, the tdc domain is released on lock plus the
       settle time. The assumed 15 ms lock time still exceeds the budget,
       which stays a known issue.
     - tb/top/registers_tb.sv, machine clock lost and back with the
       behavioral PLL, which shows the sequence but not the data-sheet lock
       time. Known issue stays.
   * - DR7
     - A trigger pending at a dump waits for a coarse count that restarted
       at zero and blocks all later triggers, and a window reaching into the
       dead time is built without hits or flag.
     - serious
     - Pending triggers retired as flagged events, stamps carry the clock
       epoch, windows before the new epoch flagged.
     - tb/evt/backend_tb.sv, triggers retired during a tdc reset close
       every channel without hits (planned to pass, see DR13), windows
       straddling a loss in the top-level testbench (planned). The flag
       itself is wrong, see DR36.
   * - DR8
     - An empty latency buffer with both pointers at 300 sees its write
       pointer reset and reads 724 stale words with valid SECDED, and a
       toggle receiver reset to 0 against a toggle at 1 sees a phantom
       injection.
     - serious
     - Crossings reset as a unit, toggle receivers load their previous flop
       from the synchronizer, no port accepts a transfer in reset.
     - tb/evt/latency_buffer_tb.sv, each side reset alone in mid-traffic
       with a transfer in the first cycle after release. tb/top/registers_tb.sv,
       each domain reset alone with register accesses during and after it.
       tb/net/tb_net_top.cpp, evt, rx, tx and reg resets alone in
       mid-traffic. tb/event/tb_event_system.sv, test reset. Toggle receivers
       (planned).
   * - DR9
     - A DAQ silent for 1 s fills the ring in 0.89 s, stopped matchers let
       each latency buffer fill in 120 us, and later windows lose hits
       silently.
     - serious
     - Matchers never stop, the builder drops whole events and counts them,
       windows overlapping an overflow are flagged.
     - tb/event/tb_event_system.sv, test full, the ring fills, whole events
       are dropped and the drops reported in later headers.
       tb/evt/backend_tb.sv, windows over overflow markers flagged (planned
       to pass, see DR13)
   * - DR10
     - A lost credit grant after a pause leaves both sides waiting, and a
       restart of either end leaves the offsets disagreeing for good.
     - serious
     - Zero-credit probe, stream epoch, resync request, first-header offset
       in every packet (doc/link_protocol.rst).
     - formal/link.m, configurations stream_restart and stream_reset.
       tb/net/tb_net_top.cpp, lost credit grant, DAQ restart and evt reset.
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
     - model check of both window edges over the amplitudes (planned)
   * - DR13
     - Hits of trigger k still waiting for lookup when the bank flips for
       k + 1 are corrected with the new table.
     - moderate
     - Every copied hit carries its bank bit.
     - tb/evt/backend_tb.sv, random bank swaps with every hit checked
       against the bank at the start of its trigger. It does not pass yet:
       it missed two hits in one window, and it does not build against the
       matcher now being rewritten.
   * - DR14
     - A delayed copy of request 41 arriving after request 42 is executed
       again.
     - moderate
     - Only the next sequence number executes, the previous one gets the
       cached reply, others are dropped, and the number is triplicated.
     - formal/link.m, configuration registers. tb/net/tb_net_top.cpp, a
       repeated number gets the cached reply and runs nothing, older numbers
       and other sessions are dropped.
   * - DR15
     - The scrubber reads a shadow word, the engine writes it, and the
       scrubber writes back the corrected old value.
     - moderate
     - The scrubber holds port B for its whole read-modify-write and skips a
       shadow bank under construction.
     - ``make -f tb/evt/scrub.mk``, a register write meeting the scrub of
       its word, and a bank flagged as being built for one scrub period
   * - DR16
     - A pulser on the same reference as the TDC clock reaches about 100
       phases and most bins stay empty.
     - moderate
     - The flatness check refuses the table, the uniform table is used with
       the uncalibrated flag, and the status says so.
     - model check ``commensurate_refused``, which FAILS at the fast
       corner, see DR35
   * - DR17
     - At 0.4% per degree, 160 bins move 0.6 bin per degree, faster than a
       41-minute sweep can follow.
     - moderate
     - Every table is scaled by the period measured from edges seen twice.
     - model check ``temperature_ramp``, 25 to 40 to 10 degrees at 1
       degree a minute, worst 0.845 bin with the period scale
   * - DR18
     - In the Gaussian model the leading crossing is exactly -ToT/2, so
       c = 0 and a broken square term passes.
     - moderate
     - Comparator delay falling with overdrive, tests with non-zero c.
     - model check ``walk_residual``, Cq = 30559 and a c = 0 fit worse by
       more than 5 standard errors
   * - DR19
     - The tdc reset is released from the local clock, so after a recovery
       the bunch falls on coarse count 0, 1 or 2 mod 3.
     - moderate
     - The coarse count's phase is loaded from the PLL's 40 MHz output at
       the release.
     - bunch phase after recovery in the top-level testbench (planned)
   * - DR20
     - VCO 450 MHz with feedback from 90 MHz runs the phase detector at
       5 MHz, below the 10 MHz minimum.
     - moderate
     - Feedback from the 50 MHz output, 25 MHz at the phase detector.
     - tb/top/clocks_tb.sv
   * - DR21
     - Clock out, 5.4 ns access and input setup leave 0.2 ns at 90 MHz and
       CAS latency 2, and a 6 ns part fails.
     - moderate
     - CAS latency 3, an inverted forwarded SDRAM clock and capture on the
       evt clock four cycles after the READ, 5.4 ns setup and 2.7 ns hold at
       the assumed board delays.
     - doc/timing_budgets.rst, SDRAM. tb/event/tb_event_system.sv with the
       assumed board delays, and its planted fault fault_capture (capture one
       cycle off) is caught. Routed timing report of the SDRAM pins
       (planned).
   * - DR22
     - 768 counters of 36 bits with SECDED do not fit two EBRs.
     - moderate
     - 384 counters of 21 bits with 6 SECDED bits in one 512 x 36 EBR per
       engine.
     - ``make pack`` with the engines connected, 94 EBR against 90 without
       them (runs/calib_top.md)
   * - DR23
     - SDRAM holds up to 18 MB during a pause without SECDED.
     - noted
     - None. In-band SECDED would need 126 of the 164 MB/s usable, so the
       event CRC covers SDRAM and an upset is flagged, never silent.
     - tb/event/tb_event_system.sv, test upsets, a double upset in the
       builder's buffer fails the CRC. An upset in SDRAM (planned).
   * - DR24
     - Voting every cycle erases a configuration update whose three
       transfers land in different cycles.
     - serious
     - Holding register per transfer with an update tag, all copies load
       together once two transfers carry the new tag (specification,
       Configuration updates).
     - configuration crossing testbench and fault injection on the holding
       registers (planned)
   * - DR25
     - A 2.5 ns pulse followed 25 ns later by the largest one (leading edges
       at 0.1 and 15.1 ns) loses the second hit under the rule "old when the
       previous sample reported a new edge".
     - serious
     - Old only when ``c >= p + 96`` (specification, Old edges).
     - model check ``edges_once``, with this case
   * - DR26
     - A restarted host, or a board after a reg reset, is locked out by the
       sequence numbers.
     - serious
     - Session-open accepted in any state with a host-chosen identifier,
       setting the next number and clearing the cached reply.
     - formal/link.m, configuration registers (host restart, reg reset).
       tb/net/tb_net_top.cpp, reg reset, then an older session-open dropped
       and a newer one taken.
   * - DR27
     - Triggers queued in the trigger FIFO at a clock loss vanish with the
       crossing reset, as does one that arrives before detection.
     - serious
     - Every trigger counted in reg, and the difference to the events issued
       sent as retired events with flag 59 (specification, Triggers at a
       clock loss).
     - tb/top/registers_tb.sv, a trigger during the loss is counted in
       LOST_TRIGGERS. Retired events against the trigger count (planned).
   * - DR28
     - After cooling, codes beyond the calibration period have no
       calibrated time.
     - moderate
     - Tables to code 191 from first and second sightings, 12-bit entries
       reaching two periods.
     - model check ``temperature_ramp``, the ramp to 10 degrees uses codes
       beyond the calibration period
   * - DR29
     - The period used for the scale is stale for seven of the eight
       channels of an engine.
     - moderate
     - Bursts of 128 pulses into each channel in turn, every channel
       refreshed every 7 s, about 0.2 bin at a slew of 1 degree a minute.
     - model check ``temperature_ramp``, with the period scale from bursts
       of 256 every 8.59 s
   * - DR30
     - Period markers of physics edges (0.74 words a hit at slow-hot)
       take 452 of the 512 latency-buffer words at the burst limit and leave
       0.9 us of matcher backlog instead of 6.3 us.
     - moderate
     - Period markers only for old edges inside an injection span.
     - model check of period markers from physics edges (planned)
   * - DR31
     - A hit with no trailing edge is corrected at tot = 16383 u, where the
       walk quadratic of the model's pulses gives about -27 ns against at
       most -6.6 ns for a real pulse, so the hit lands 2.5 cycles late and
       can fall out of its window.
     - moderate
     - A hit with trailing code 0xFF takes no walk term (``t_corr =
       t_lead``) and keeps its flag and tot 16383, in the model and in
       ``shared_lookup`` alike (doc/interface.rst, Lookup and walk
       correction).
     - model check ``no_trail_window``, no-trailing-edge cases of
       ``lookup_tb`` and of ``shared_lookup_tb`` (window edges), every
       event word in ``make -C tb/evt model`` and the ``tb/top`` system
       cases
   * - DR32
     - The one-channel prototype put the first encoder at 1,011 LUT4 and the
       whole channel at 1,857 LUT positions, 59,400 for 32 channels against
       29,200 budgeted for the front end.
     - serious
     - Marks grouped in sixteens as in doc/interface.rst, 442 LUT4 in
       synthesis. The channel is still above its budget.
     - runs/encoder_prototype.md, a placed channel with the grouped encoder
       (planned)
   * - DR33
     - One channel back end takes 2,260 LUT positions against about 530, so
       32 channels need 72,300, and the units as built need about 136,400 of
       the 83,640 LUTs.
     - serious
     - Being reduced (output queue and its SECDED coder, matcher compares,
       lookup pipeline). Known issue until the design fits.
     - runs/evt_channel_ooc.md
   * - DR34
     - The readout sender reaches 71.1 MHz alone, below the 90 MHz evt clock.
     - serious
     - Planned: read the packet-table entry one cycle ahead into a register
       and register the space check for replayed packets.
     - runs/net_ooc.md
   * - DR35
     - Clock jitter smears the 83.3 ps lattice of a commensurate pulser, so
       at the fast corner no bin stays empty and a table is built (INL 0.69
       bin).
     - moderate
     - A histogram with more than 8 codes below M/512 in one polarity is
       refused as a lattice (doc/injection.rst, Flatness check).
     - model check ``commensurate_refused``, passes at all three corners
   * - DR36
     - The trigger dispatcher passes its flags as {0, lost, retired, before
       epoch} while the builder reads them in header order, so a retired
       trigger sets flag 57, a trigger lost at the FIFO sets flag 58 and a
       window before the epoch sets nothing.
     - serious
     - The builder maps before-epoch and retired onto header bit 59, and a
       lost trigger counts as a dropped event and advances the trigger
       number.
     - tb/event ``events`` checks bit 59 from random flags, and
       ``system_trigger_burst`` loses triggers at a full FIFO (DR108).
   * - DR37
     - At the fast corner below about 15 C the pulser width test compared
       split pulses against the nominal 157-tap period, rejected nearly all
       of them, the rising period was never measured, and a table built at
       15 C passed the flatness check with 11.4 bins of INL.
     - serious
     - Separate running widths for split and unsplit pulses, the histogram
       waits for both period blocks, and a phase check refuses a histogram
       whose split share disagrees with the running width
       (doc/injection.rst).
     - model check ``inl_temperature_band`` (10 and 40 C at every corner,
       25 C as well under ``model-tests-full``), and the model self-test at
       the fast corner and 10 C
   * - DR38
     - At 300,000 triggers/s with injections the matchers start some
       triggers up to 310 cycles after the stamp, so with L = 600 the window
       lies beyond the 896-cycle reach and the trigger is retired without
       hits. After trigger bursts the matchers also fall more than 1,024
       cycles behind and the 11-bit distance wraps.
     - serious
     - Fixed. The matcher reads one word a cycle, ages words against the
       horizon in the background however long a trigger takes, and reads
       only the window again, so its own time falls from 34 to 16 cycles a
       trigger. The dispatcher keeps the horizon within the reach. The
       lookup's result register was the only place for a finished word, so a
       busy channel held its matcher until the builder reached it. Each
       channel back end now has a slot behind that register, the builder a
       holding register per channel that it drains at a word a cycle, and
       the matcher owes its end entry instead of waiting to send it. At
       300 kHz 583 of 4,722 triggers were retired late before and none after
       (doc/specification.rst, Trigger bursts).
     - ``make -C tb/evt rate`` (40 runs at 300 kHz, 10 at 600 kHz), tb/evt
       ``matcher_tb``, ``backend`` and ``model``, tb/event ``events``.
       System cases ``system_physics``, ``link_lost_grant``,
       ``link_lost_packets``, ``system_bank_swap_inflight`` and
       ``system_ring_full``
   * - DR39
     - Hits that wait in the front-end queues while the evt side of the
       latency buffers is in reset are written after the release, and a window
       across the reset is built without them and without a flag.
     - serious
     - Open. Words held across a crossing reset must be dropped and counted so
       the overflow marker flags the window.
     - none now: ``system_reset_evt``, which showed it, passes since the
       dispatch stopped holding the horizon for triggers beyond the reach,
       so its failure may have had that cause instead
   * - DR40
     - A lookup shared by four channels with one result register would hold
       a finished word of channel 1 while the builder, which drains the
       channels in order, waits for channel 0, whose entries sit behind it.
       The event never closes.
     - serious
     - Each channel keeps its own result register, and the shared lookup
       takes an entry of a channel only while that channel's register is
       free (doc/interface.rst, Shared lookup).
     - tb/evt ``shared_lookup_tb`` (one channel never drained while the
       other three run), tb/evt ``model`` over four channels
   * - DR41
     - Four windows' constants go through the one decoder in turn, 36
       cycles after each trigger, so in bursts an entry waits up to 46
       cycles against 21 with a lookup per channel, and the tb/evt model
       comparison retires 44 of 12,000 triggers late at the rated load
       against 22 before.
     - moderate
     - Three adders let a new hit start every second cycle. The remaining
       wait adds to the matcher latency of DR38 and is fixed with it.
     - tb/evt ``model`` (``--rated``), system cases of DR38
   * - DR42
     - With S read from the table, a double error in word 199 or 200 would
       scale every hit of the window wrongly and without a flag.
     - serious
     - Both scale words are among the nine counted window reads, and an
       uncorrectable one sets the uncalibrated flag of every hit and status
       word of the window, as for the walk coefficients.
     - tb/evt ``shared_lookup_tb`` (double errors planted in table words)
   * - DR43
     - After configuration the table RAMs hold zero, and S = 0 would give
       every hit a fine time of zero until the host writes the scales.
     - moderate
     - The EBR initial values give S = 0x8000 in both banks, the former
       register default. A reset never rewrites a table.
     - tb/evt ``shared_lookup_tb`` (power-up read of both banks), tb/evt
       ``model`` (every power-up word compared), the system cases that
       leave bank 1 of every fourth channel unwritten
   * - DR44
     - The EVT_STATUS error flags are now set from bit 0 of each error
       counter. A counter that could skip from zero to an even value, or be
       cleared by anything but the evt unit reset, would leave its flag
       wrong.
     - minor
     - Every counter behind a flag steps by one from zero, saturates and is
       cleared only by the evt unit reset, which also clears the flags
       (comment at the flags in rtl/top/bergamot_top.sv).
     - tb/top ``top_bench`` (flags clear after reset and traffic, one
       single and one double upset in table words, the single one met twice)
   * - DR45
     - With the group copies of W loaded at a trigger release, the last hits
       of trigger n are cut in the lookup with trigger n+1's W. A write of W
       from 12 to 6 between the two triggers drops a hit at t_rel = 9 cycles
       from event n without a flag.
     - serious
     - The lookup takes W from the group copy when it takes the window
       entry and keeps it with the channel's other window constants. A
       window's hits follow its entry through the matcher's one entry
       register, so the entry is taken before the next release, and every
       hit of a window is cut with the W that its matcher used.
     - tb/evt ``settings`` (W written while a trigger is matched, failed
       before the fix)
   * - DR46
     - The group copies of E_early and W + E_late hold from one release to
       the next, so an upset in one changes the windows of four channels
       for a whole trigger, where the per-cycle copies before exposed one
       cycle in about 300.
     - serious
     - Three copies of each group's trigger window (W, ``ws``,
       ``ws - E_early``, ``ws + W + E_late`` and the retire flag, 129 flops
       a group), loaded in the cycle after a release and voted where they
       are read. The dispatcher's window settings are three copies too,
       reloaded every cycle. Keep attributes and flow/synth.ys keep the
       copies apart.
     - planned: fault-injection campaign on the protected register list
   * - DR47
     - A word held in the bundle register through an evt reset is written
       after the release with a stale sample index. It then lies about 611
       cycles above the horizon, is not aged for about 626 cycles, and every
       trigger in that time finds its scan stopped there and gets neither
       hits nor a flag for the channel.
     - serious
     - While the latency buffer's write side is in reset, the channel takes
       no bundle and drops the words held in its bundle and output
       registers. Dropped words set the lost count to its saturated value,
       so the overflow marker follows the release.
     - tb/front ``buffer reset`` (directed, fails with the drop removed);
       a system case with an evt reset in mid-traffic is planned
   * - DR48
     - After an evt reset, a trigger whose widened window starts before the
       crossing's release (for example C_t = R + 100 at L = 600) finds no
       word of the channel from before R. The overflow span reaches back
       only 255 cycles from the first marker, so the window is empty and
       not flagged.
     - serious
     - Not fixed yet. Every trigger whose widened window starts before the
       release of the latency buffers' crossing is to be flagged with bit
       59, as a window before the clock epoch is.
     - open, listed in the README
   * - DR49
     - The specification said that the overflow marker leads the next
       bundle taken, while doc/injection.rst writes it in the first sample
       that finds room, even without words. Waiting for the next word would
       stretch the lost span to that word (k_t + 49 in the worked case) and
       let the engine accept an injection whose span lost a word.
     - moderate
     - The specification now states the rule of doc/injection.rst: the
       marker is written in the first sample that finds the register free,
       alone if that sample has no words.
     - tb/front directed loss case, model and RTL compared word for word
   * - DR50
     - The fill side was quoted at 32 + 3 x 13 = 71 evt cycles for 13 hits,
       but a holding register that is refilled only once empty gives a word
       every four cycles, so the figure is 32 + 4 x 13 = 84.
     - moderate
     - One reader for all output buffers reads the builder's channel ahead
       through the EBR output register and the decoder and guesses each
       channel's end mark, so the fill side takes a word or end mark a
       cycle while the guesses hold: 47 to 49 cycles for 13 hits with the
       words in place, 73 to 75 with the next event's words behind them.
       With the read request registered for the 90 MHz clock a wrong guess
       costs three slots, and the second figure is 85 to 86 (worst 89). A
       per-segment hint from the write side brought it to 51 to 54 for
       about 349 LUT4 and 201 flops, but left the rate bench unchanged, so
       it is not in the design.
     - ``make -f tb/evt/output_buffer.mk`` (fill times printed); tb/evt
       ``rate`` gives the same retired triggers with and without the hint
   * - DR51
     - The reach budget mixed clocks: 296 cycles at L = 600 are tdc cycles,
       2.47 us or 222 evt cycles, not 3.3 us. At L = 768 the 128 tdc cycles
       leave about 90 evt cycles, less than the matcher's worst 107, and
       three more triggers within 2.47 us come one time in 25, not twelve.
     - moderate
     - The text gives the budget in both clocks. At L = 768 the rate bench
       (``RATE_OFFSET=768``) retired 145 of 4,701 triggers late at 300 kHz
       on 4e8a720 and 42 with the trigger queue, so the reach is not met
       at the largest L.
     - tb/evt ``rate`` with ``RATE_OFFSET=768``, fails; open, README known
       issues
   * - DR52
     - The budget rows did not add up (724 less 125 is 599, not 640) and
       left out the (63,56) coders of the output buffers, about 50 cells a
       channel, so the back end comes to about 650 cells and the design
       stays well above 63,000 cells once the engines are built.
     - moderate
     - The budget section now counts the coders and gives the measured
       figures of the synthesized netlist.
     - ``make synth`` figures in the budget section
   * - DR53
     - Output-buffer words carry no event number. A double error that turns
       a hit into an end word, or an upset in one of a channel's pointer
       flops, shifts that channel's words into the wrong events from then
       on, with good CRCs. The valid flags of the earlier result registers
       had the same exposure.
     - serious
     - Each word carries the low 8 bits of its trigger number under a
       (72,64) code. The reader checks them against the event that the
       builder fills, skips a word of an earlier event and closes the
       channel with the error flag when the next word belongs to a later
       one. Both are counted as uncorrectable output-buffer errors. An
       upset that moves a pointer forward within one event still loses
       those words without a flag.
     - ``make -f tb/evt/output_buffer.mk``: a double error that turns a hit
       into an end mark and read-pointer upsets in both directions, with
       the flagged channel shown
   * - DR54
     - With deep output buffers the matchers could run ahead of the builder,
       but the dispatcher still releases a trigger only once the builder
       has taken the one before, so the buffers do not let the matchers run
       ahead and the slower fill side adds to the trigger delay.
     - moderate
     - Fixed. Released triggers wait for the builder in a queue of four
       records in the dispatch (doc/specification.rst, Trigger queue), and
       the dispatcher releases the next trigger while the queue has room.
       At 300 kHz 4 of 4,722 triggers were retired late before and none
       after.
     - tb/evt ``rate``, ``settings`` (three triggers released while the
       builder holds the first, fails on 4e8a720)
   * - DR60
     - In the routed whole design at 1fe2c33 the latency buffer's full flag
       and write-side reset reach the front end's take decision, bundle
       register and lost count without a flop, from the EBR column to the
       line. clk_tdc reaches 109.9 to 114.7 MHz against 120
       (``write_binary`` to ``front.lost``, 9.10 ns on seed 1).
     - serious
     - ``raw_ready`` is a flop set from the pointers of the cycle before and
       falls while one entry is still free, so the word that the stale
       ready lets through takes that entry. The channel registers the
       write-side reset before it uses it.
     - tb/evt ``latency_buffer`` (no write into a full buffer, checked
       against the read side's free pointer, and an assertion in the RTL;
       both fail with the free entry removed). Whole-design place and route
       (planned)
   * - DR61
     - The front end with the two-stage search kept has 1,128 logic cells
       and 730 flops placed alone, against 1,000 and 650.
     - serious
     - The pairing gives its words in the cycle of the encoder outputs, the
       channel's copies of the encoder outputs are gone, each polarity's
       code and period share one register, the halves are joined in the
       old-edge stage, the live token is a counter, ``several`` is rebuilt
       from the half codes and the span flags are decoded from the age:
       648 flops. The cells stay at 1,130, open, because the line and the
       marks with their group stage alone take 702.
     - runs/front_rework.md, seeds 1 to 3
   * - DR62
     - With the pairing register gone and the encoder a stage shorter, a
       sample's bundle reaches the bundle register five tdc edges after
       its sample instead of seven. The system testbench's reference
       feeds its copy of the bundle register seven edges late, so
       ``front_buffer_full`` compares the losses against the wrong ready
       cycles and 32 of 32 channels differ.
     - moderate
     - ``kBundleLatency`` in tb/top/tb_front.h becomes 5. The words and
       their sample indices are unchanged.
     - tb/top ``front_*`` cases, all nine passed with the constant at 5
   * - DR63
     - Triggers that reg retires at a clock loss or a tdc reset reach the
       builder without a release, so the reader's event count moves and
       the release tags do not. After one such event every word tagged
       E+1 is skipped as old, and the hits of the next trigger are built
       into the event whose header names the trigger before, with a good
       CRC. After a beam dump (about 4,530 retired events, 78 ahead
       modulo 256) every channel is closed with an error and the segments
       fill.
     - serious
     - Fixed. Reg asks the dispatcher for its retired events, which take
       the hold ahead of the FIFO and are released to every matcher with
       the retire flag, so each channel writes an end mark and the reader's
       counts move together (doc/specification.rst, Triggers at a clock
       loss).
     - tb/evt ``settle``: a tdc reset with four records queued, one held,
       five in the FIFO, three during the reset and one at the release,
       then triggers with hits. Every event equals the expected one and no
       word is out of step. It fails with reg's records not released to
       the matchers. System case with 300 triggers pending (planned)
   * - DR64
     - The requirements allow the trigger 6 us after its hits, so L is at
       least 720 cycles, but the queue and the rate bench were sized at
       L = 600. The worst wait with the queue (229 tdc cycles) puts a
       trigger beyond the 896-cycle reach for any L above 667, and
       L = 768 retired 42 of 4,701 triggers at 300 kHz.
     - serious
     - Open. The rated case is to be L = 720 to 768, and the lock-step
       release of all 32 matchers, which sets the wait, is to go: groups
       taking records from the queue on their own, or a longer reach.
     - tb/evt ``rate`` with ``RATE_OFFSET=768`` (fails, README)
   * - DR65
     - The lookup keeps A, B, Cq, S, W and the parked codes of each
       channel in distributed RAM without a check code. One upset in bit
       12 of A moves every hit of that channel's window by 4096 u, and a
       flipped bit of W cuts hits, with a good CRC.
     - serious
     - Open. Each field that is read alone is to get its own extended
       Hamming code (about 31 to 34 RAM cells a group in place of 26).
     - planned: tb/evt ``shared_lookup`` with a planted upset in each row
   * - DR66
     - The trigger count in reg is kept across an evt reset, but the
       events issued restart at 0. At the next clock loss reg asks for
       (trigger count - events issued) retired events, 3,000,000 after
       10 s at 300 kHz, more than the ring holds.
     - serious
     - Fixed. Reg adds the steps of the issued count, never its value, and
       writes off every trigger counted while the evt reset is requested,
       because the stream restarts then. The first quiet point after the
       release settles the triggers before the arming (doc/specification.rst,
       Triggers at a clock loss).
     - tb/evt ``settle``: an evt reset after 22 triggers, then a tdc reset
       that asks for exactly its own 3 triggers. Without the write-off the
       same bench asks for 25 retired events too many. System case with an
       evt reset followed by a clock loss (planned)
   * - DR67
     - The one-bit update tag of a configuration crossing resets in the
       receiving domain but not in reg. After an even number of updates
       the reload that follows a reset of that domain alone carries the
       tag the working copies already hold, so it is not taken, and the
       domain runs on its reset values while the registers read back the
       written ones.
     - moderate
     - Not present in the RTL. The reg half of every configuration crossing
       is reset by crossing_reset, which takes the request of either
       domain, so its tag restarts at 0 together with the receiving
       domain's.
     - tb/top ``registers_tb``: an evt reset after two and after three
       updates, the copy valid again and equal to the master. With the reg
       half reset by reg alone all three reloads are lost
   * - DR68
     - The 35-channel projection of the Budget table (67,500 cells) does
       not follow from the measured parts: about 1,760 cells a channel
       and about 18,400 for the rest give about 80,000 cells at 35
       channels, 95.6% of the device.
     - moderate
     - The README and the Budget section give the measured figures, and
       the projection stays a missed target until the channel cost falls.
     - ``make budget``
   * - DR69
     - The dispatch queue holds four trigger records (stamp, epoch, flags)
       in flops without a check code for up to about 400 cycles, and the
       groups load all three copies of the trigger's window from one
       register of the dispatcher, so one upset there changes every
       channel's window for a trigger.
     - minor
     - Open. The FIFO's check bits are to travel with the record, and
       group copy i is to load from its own dispatcher copy.
     - planned: fault-injection campaign with these registers listed
   * - DR70
     - In ``top_clock_loss`` a burst of 87 triggers at the start of the hold
       is asked for once and retired at one event every 0.42 us, so the
       dispatcher is still busy when the settle time ends. The 16 triggers
       counted meanwhile are asked for only after the release, with the new
       epoch and behind three triggers stamped after it, and 16 of 134
       events differ from the model. A single trigger five reg cycles
       before the end of the settle time is retired after the release in
       the same way.
     - serious
     - Fixed. The supervisor releases a clock-loss hold only at a quiet
       point with nothing owed (``settled`` of ``trigger_settle``), so the
       hold's last triggers are retired with its epoch and ahead of the
       release, and waits for it at most 4096 reg cycles past the settle
       time. RECOVERY_TIME includes the wait (22.2 us in the case, 5.2 us
       before). Triggers between the release and the arming keep the
       exception of doc/specification.rst (Triggers at a clock loss).
     - ``top_clock_loss`` and ``top_clock_loss_long``
       (``make -C tb/top top-cases``, ``top-cases-long``) and
       tb/top ``registers_tb``: a trigger eight cycles before the end of
       the settle time is retired with epoch 2 before the release, and a
       trigger every eight cycles ends the hold at the 4096-cycle limit
       with every trigger settled after it. The first checks fail on the
       RTL before the fix, the second times out without the limit.
       tb/evt ``settle``: ``settled`` is never high while a trigger counted
       since the last evt reset is not yet issued. It fails three times with
       ``settled`` planted without the owed-count term. With ``settled``
       planted high, ``top_clock_loss`` fails again with 16 events that
       differ from the model
   * - DR71
     - An upset in either flop of the tdc lock synchronizer in
       ``reset_control`` drops the synchronized lock for one reg cycle,
       which resets the settle counter and holds the tdc domain for the
       whole settle time (100 us). Every trigger in it is retired and the
       epoch advances, with the supervisor's own state triplicated.
     - moderate
     - Fixed. An unlock counts only when the synchronized lock is low in
       two reg cycles running. The lock of the cycle before is kept with
       the supervisor's copies.
     - tb/top ``registers_tb``: the synchronized lock forced low for one
       cycle leaves tdc running with epoch 3. It fails without the filter
   * - DR72
     - The trigger and issued-count synchronizers of ``trigger_settle`` are
       single flops. An upset in the trigger synchronizer makes one false
       edge, so reg asks for one retired event that no trigger owes and
       every later event number is one ahead of the experiment's count. An
       upset in the issued count in the cycle before a request changes the
       number asked for.
     - moderate
     - Open. Three synchronizers for the trigger and the Gray count, kept
       and voted, cost about 70 flops. A trigger of at least 25 ns always
       has a reg edge 2.5 ns inside it, so three synchronizers see the same
       edges. Three ``sync_bits`` instances alone would be merged by
       synthesis, as the trigger synchronizers of ``reset_control`` and
       ``trigger_settle`` already share one flop pair in the netlist, so
       the copies also need a keep rule in flow/synth.ys.
     - planned: fault-injection campaign with the synchronizers listed
   * - DR73
     - A tdc reset through SOFT_RESET ends when the host clears the bit,
       without waiting for a quiet point. Triggers counted in its last
       quiet period are retired after the release and can follow events of
       triggers stamped after it, as under DR70. The count and the epoch are
       right.
     - minor
     - Fixed. The tdc reset request of SOFT_RESET stays asserted after the
       host clears the bit until ``settled``, for at most 4095 reg cycles,
       with its flag and wait counter in the supervisor's copies.
     - tb/top ``registers_tb``: a trigger raised in the cycle before the
       write that clears the bit is retired before the release, and a
       trigger every eight cycles ends the reset at the 4095-cycle limit.
       The first fails on the RTL before the fix, the second times out
       without the limit. ``top_soft_reset`` (``make -C tb/top
       top-cases``): a soft tdc reset in traffic cleared during a burst of
       triggers, every event as the model builds or retires it. It fails
       with 31 events that differ when the wait is removed
   * - DR74
     - The request flops of ``reset_control`` (``reset_request``), the
       soft-reset bits behind them (``soft_hold`` and the reg pulse counter)
       and each domain's reset synchronizer are single flops. One upset in
       the evt request flop resets the evt domain for a cycle, which empties
       the ring, restarts the trigger numbers and writes off every trigger
       counted so far. One upset in the evt soft-reset bit holds evt in
       reset until the host writes SOFT_RESET.
     - moderate
     - Open. Three request flops and soft-reset bits a domain, voted in
       front of each reset synchronizer, cost about 40 flops. The vote then
       drives an asynchronous reset, so it must be formed in one LUT that
       does not glitch when one copy changes. They are not in
       ``flow/protected.txt`` yet, because the short fault campaign would
       pick them.
     - planned: fault-injection campaign with the request and soft-reset
       flops listed
   * - DR75
     - A tdc reset through SOFT_RESET restarts the coarse count but leaves
       the clock epoch as it was, because the supervisor advanced it only
       at the release of its own hold. A trigger at C = 5,000 before the
       reset and one about 5,000 cycles after it can get the same stamp
       ``{epoch, C}``, against the tdc row of Reset of one domain alone in
       doc/specification.rst. ``registers_tb`` expected the epoch
       unchanged.
     - moderate
     - Fixed. The epoch advances at every end of the tdc reset request,
       after a loss or through SOFT_RESET, once even when both overlap. The
       request of the cycle before is kept in the supervisor's copies.
     - tb/top ``registers_tb``: the epoch and the tdc working epoch are 2
       after a soft tdc reset that follows the first release, and every
       later epoch check counts it. Nine checks fail on the RTL before the
       fix. ``top_soft_reset``: the epoch advanced by the reset and the
       events after it found by epoch and stamp, both failing on the RTL
       before the fix
   * - DR80
     - The interface and the model take ``d = (k - ws) mod 2^11`` while the
       group matcher compares in 13 bits. At L = 600 the 13th trigger of a
       burst at 50 ns spacing waits 2,035 tdc cycles, its ``ws`` lies 2,643
       cycles behind the tdc time and it is matched. A quiet channel's hit
       at ``ws + 2,050`` gives ``d = 2,050`` in the RTL and ``d = 2`` in
       the model, which copies it. At 4 MHz the alias range holds a hit
       with probability 47%.
     - serious
     - Fixed in doc/channel_rework.rst. ``d``, the scan stop and the span
       tests are taken in 13 bits from the row's sample, the model's matcher
       takes ``sample[12:0]``, and the raw word is described as formed from
       the row (Passes and windows).
     - planned: system bench and model case with that burst and the hit
       at ``ws + 2,050``, no hit copied
   * - DR81
     - The group's one raw-word register loads channel 1's row at the end
       of channel 0's cycle 0, and channel 0 offers its entry or
       calibration word in cycle 1 from that register, so it sends
       channel 1's word. ``d`` and the row's error flags are lost the same
       way.
     - serious
     - Fixed in doc/channel_rework.rst. The offer word (``d[10:0]`` or
       ``sample[10:0]`` with bits 17:0), the error flags and the second-word
       flag are registered in cycle 0 beside the verdicts, 32 flops a group,
       counted in the estimate.
     - planned: ``matcher_group`` bench, hits and calibration words in
       consecutive slots of all four channels
   * - DR82
     - The ready margin counts two rows in flight where three are. At 510
       rows with no free, a lone overflow marker, a split pulser pulse and
       its falling period marker in three cycles in a row all see ready,
       the buffer reaches 513 rows, neither Gray equality matches any more,
       and the write side overwrites unread rows without an overflow
       marker.
     - moderate
     - Fixed in doc/channel_rework.rst. Ready needs ``wp + write_flag - fp
       <= 510``, a magnitude compare on a registered binary view of the free
       pointer, 10 flops and about 10 cells a channel (Latency buffer).
     - planned: ``latency_buffer`` bench with the three rows at 510, no
       write into a full buffer
   * - DR83
     - The lookup's 26 distributed RAMs a group carry no check code,
       against the requirements' SECDED on every RAM (as DR65). ``S``
       flipped from 0x8000 to 0xA000 moves every hit of the window by
       512 u for ``E = 2,048`` u, with a good CRC.
     - moderate
     - Fixed in doc/channel_rework.rst. Every field gets its own extended
       Hamming code and decoder, 34 RAMs in place of 26, about 370 cells a
       group (93 a channel), budgeted. Parity in spare bits would save about
       80 cells a channel but cannot correct, so it is not taken.
     - planned: ``shared_lookup`` bench with a planted single and double
       upset in each field RAM
   * - DR84
     - With four window entries taken in cycles 1 to 4, 36 decoder reads
       queue ahead of an access requested in cycle 5, and ``table_done``
       comes 35 to 38 cycles after the request against the 4 to 12 of the
       interface. About 12% of accesses at 300 kHz meet this. The built
       shared lookup queues its window reads in the same way.
     - moderate
     - Fixed in doc/channel_rework.rst. A waiting access takes the decoder
       at the next boundary between two windows' reads, so ``table_done``
       comes 4 to 15 cycles after the request, 3 more with the scrubber
       (Table accesses).
     - planned: ``shared_lookup`` bench, four window entries in four
       cycles and then an access
   * - DR85
     - The context code covers a word only in the RAM, two of its four
       cycles, and the 2-bit slot counter is a single point of failure. An
       upset of the counter from 2 to 0 reads channel 0 again before its
       first write lands, so the second pass overwrites the first and the
       free pointer advances twice, freeing a row never aged.
     - moderate
     - Fixed in doc/channel_rework.rst. The slot counter is kept in three
       copies that reload from their vote, and every address comes from the
       voted value. The context registers stay unprotected pipeline state,
       as the single-channel matcher's flops are. The context in flops would
       save 64 cells and cost 48 flops a channel, 1,536 at 32 channels
       against the 745 left below the bar, so the RAM stays.
     - planned: fault-injection campaign with the slot counter copies
       listed, ``matcher_group`` bench with a planted counter upset
   * - DR86
     - The model's writer takes the RTL's ready flag, so a ready compare
       that falls at 256 rows instead of 511 loses the same words in the
       RTL and the model from about 3.2 us into a burst at the limit, the
       hit records match, and the full-buffer assertion never fires.
     - moderate
     - Fixed in doc/channel_rework.rst. The buffer bench requires ready
       whenever the row count formed with the read side's free pointer of
       four tdc cycles earlier is 505 or fewer, and the system bench
       requires that no physics word outside a span is lost while ready is
       owed.
     - planned: ``latency_buffer`` bench lower-bound check, shown to fail
       on the compare mutated to 256 rows
   * - DR87
     - The service times leave out that the copy pass runs after the scan
       and that trigger work grows with the hit rate. The burst trigger
       takes about 187 cycles, not 140, the mean is 90 cycles with 3.1%
       above 110, 16 MHz of hits leaves 7% of the slots free, not a fifth,
       and a burst at the limit loses words after about 15.7 us, not 20.
     - minor
     - Fixed in doc/channel_rework.rst. The serial formula ``3 + 4 + max(4
       (2 + n + 1 + p), 39) + 16 h`` and the figures from it (theta 0.0223,
       6e-24 at L = 768 and 300 kHz, conclusion unchanged) are under Rates
       and service times, from ``scripts/service_bound.py``.
     - planned: ``make -C tb/evt rate`` burst case of 20 us at the 25 ns
       limit, first loss at 15.7 us
   * - DR88
     - The recovery from an uncorrectable context word depends on the
       corrupt state. A channel that sent its end entry and reads as
       copying writes a second end mark and closes the next event early,
       and one that was copying and reads as idle writes none, so the
       builder waits for it until an evt reset.
     - minor
     - Fixed in doc/channel_rework.rst. The recovery reads the voted open
       count of the channel's output-buffer segment and sends one flagged
       end entry for each open trigger, so every released trigger gets
       exactly one end mark (Resets and errors).
     - planned: ``matcher_group`` bench with a double error planted in an
       idle and in a copying channel's word
   * - DR89
     - A reset source pulse shorter than a cycle holds the synchronized
       reset low for 3 edges, so the group's copy passes only 3 channels
       through cycle 2, and the fourth keeps its old context and later
       writes an end mark that no released trigger owns.
     - minor
     - Fixed in doc/channel_rework.rst. The group's reset copy is stretched
       to at least 8 cycles by a 3-bit counter, so every row is rewritten
       twice.
     - planned: ``matcher_group`` bench with a one-cycle evt reset source
       pulse, every context row idle afterwards
   * - DR90
     - With the packet table in block RAM and each index given a cycle
       ahead, a walk that refuses an acknowledgement has already read the
       entry after its last step. IDLE acted three cycles later on the fit
       of that entry and replayed a packet beyond L.
     - serious
     - The cycle after ACK_CHECK and after every walk step counts as a
       command, so the three settle cycles start again
       (doc/link_protocol.rst, Sender pipeline).
     - formal/sender_pipeline.m with the planted fault
       ``table_ahead_ignored``, link case
       ``ack_inside_packet_after_resync``, planted fault ``ahead`` of
       ``make -C tb/net fault``
   * - DR91
     - A request with the next sequence number is loaded into the reply
       buffer over the operations of the cached reply and then dropped, for
       an uncorrectable word or a request-FIFO reset during the load. A
       duplicate of the previous request that arrives after it is answered
       with the dropped request's words under the cached operation count.
     - minor
     - None yet. The host keeps one request outstanding and sends the
       previous number again only before it sends the next, so only a
       datagram duplicated in the network reaches the case. Clearing the
       cached-reply flag when a load is dropped would close it.
     - planned: ``tb_net_top`` case with a damaged load followed by a
       duplicate of the previous request
   * - DR92
     - With the four engines' rows in one RAM, the initialization after an
       evt reset walks 2048 rows through one write port, 22.8 us at 90 MHz
       with ``calibration_ready`` low, longer than the 17 us for which the
       matcher's aging may stall.
     - serious
     - Each write of the lower half also goes through the idle read port
       into the same row of the upper half, so the initialization takes
       1024 cycles (11.4 us).
     - ``make -f tb/calib/calib.mk calib-four`` (tables of every engine of
       the four-engine build equal the model's, first word taken 1033
       cycles after an evt reset, twin write left out caught by
       ``calib-four-planted``), ``calib-netlist`` (the synthesized RAM
       against its RTL); the stall against the matcher's aging is planned
   * - DR93
     - ``make budget`` charges a cell to the unit whose net it drives, and
       a net joined across a port takes one of its names. On 506b6d7, 486
       cells of the PULSER_INTERVAL and CALIBRATION masters in the register
       block are named after the pulser's input ports and charged to the
       pulser. A four-cell change to the pulser (dd61212) moves 278 cells
       out of the pulser and engines, 172 into the register block and 315
       into the network.
     - minor
     - None in ``scripts/unit_split.py`` yet. ``tb/calib/ooc.sh`` with
       TOP=bergamot_top keeps the pulser and the engines as modules and
       counts every cell inside them.
     - runs/calib_resources.md
   * - DR94
     - The pulser's triplicated PULSER_INTERVAL crossing and the decision
       copies of the CALIBRATION crossing were missing from
       ``flow/protected.txt``, so ``make protection`` did not check that
       synthesis kept their three copies.
     - minor
     - Both are listed, with the index bit of each holding word as a
       constant.
     - ``make protection`` on the netlist of 506b6d7 (55 triplicated
       registers)
   * - DR95
     - A PULSER_INTERVAL change that reaches the pulser between a toggle and
       its pulse restarts the interval, so the toggle gets no pulse and the
       line toggles again before the pulse comes. With BASE changed every 40
       to 150 evt cycles in the pulser bench, 60 toggles on the three gated
       lines had no pulse on 506b6d7.
     - minor
     - A change restarts the interval only while the count is above the
       toggle lead (9 cycles), and otherwise takes effect at the next reload.
     - ``tb/calib/smoke_run.sh`` case ``pulser +interval_writes``, which
       checks that every toggle gets its pulse 8 cycles later
   * - DR96
     - At 300 kHz (tb/evt ``rate``, seed 112, dca1905) the 120th trigger
       was released 892 cycles behind, at the end of four triggers in 1.6 us
       that waited 41, 70, 77 and 80 evt cycles for the matchers of the
       trigger before. The slowest matcher of each took 60 to 77 cycles and
       spent 42 to 48 of them with an entry that the shared lookup had not
       taken. Every
       channel sent a window entry for every trigger, and a window entry
       holds the lookup's port for nine cycles, so the windows of a group
       took 36 port cycles a trigger although 49% of them had no hit. The copy pass then read on to the stop word after its last hit,
       often with an aging round on the way.
     - serious
     - Fixed. The window entry goes out at the first hit that the scan
       finds, or at the end of a scan with a flag, and a channel with
       neither gives its end entry alone. The scan counts its hits up to
       seven, and the copy pass ends at the last one. At 300 kHz none of
       4,674 triggers is retired and the largest release delay is 799
       cycles (892 before), at 600 kHz 1 of 1,134 (7 before). The matcher
       grows by 29 LUT4 and 3 flops.
     - tb/evt ``rate`` (runs/rate_late_trigger.md). ``make -f
       tb/evt/matcher.mk``, whose entry check fails on the matcher of
       dca1905 (a trigger without hits gives a window entry), and whose
       lockstep reference follows the same two rules (a copy pass that ends
       one hit early differs in 1,751,742 of 1,927,408 cycles)
   * - DR97
     - In the same run the RTL built 14 hits and 3 status words for that
       trigger, whose matchers started 902 cycles behind the tdc time, where the
       model retires it. The dispatcher made its reach test on the
       synchronized time at the release, but that time lags the tdc time by
       up to five cycles and the matchers start four evt cycles after the
       release, 10 to 12 tdc cycles in all.
     - moderate
     - Fixed. Every reach test of the dispatcher and the horizon's clamp
       use 884 cycles (``START_CYCLES`` of 12 below the reach), so a matched
       trigger starts less than 896 cycles behind. doc/interface.rst gives
       the band of 894 to 896 cycles in which either outcome is allowed.
     - tb/evt ``backend``, reach phase: a stalled builder holds a trigger
       at L = 600 and lets it go 268 to 303 tdc cycles after its stamp, one
       cycle more each time, and no matcher may start a window 896 or more
       behind. With ``START_CYCLES`` at 0 it fails with starts up to 906
       cycles behind
   * - DR98
     - At L = 768, the largest L (6 us before the trigger needs at least
       720), a trigger may wait about 81 evt cycles, but the
       slowest channel of a trigger with one or two hits takes 60 to 75 evt
       cycles, 40 to 53 of them with an entry that the lookup has not taken
       (seed 101 traced). The shared lookup takes one entry of a
       channel at a time, a window entry is in flight for about 11 cycles
       and a hit for 12, so a channel's hits reach its entry register no
       faster. With DR96 and DR97 the rate bench retires 42 of 4,656
       triggers late (97 on dca1905).
     - serious
     - Open. The remaining choices are a
       lookup that keeps more than one entry of a channel in flight, or a
       matcher that is ready before its hits have passed the lookup, which
       needs the window of a second trigger in each channel.
     - tb/evt ``rate`` with ``RATE_OFFSET=768`` (fails, README)
   * - DR99
     - ``make -C tb/evt rate`` did not build at 27e1d3c, because its
       source list lacked the modules that the system bench had gained. A
       log cut short, or one that lost lines of the rate monitor, still gave
       the summary its largest delays without a warning.
     - minor
     - Fixed. The script takes the system bench's sources, reports the
       start of channel 0 from the tdc count next to each release, and
       fails when a log has fewer releases or starts than stamped
       triggers.
     - tb/evt ``rate``. The summary fails on a log with one start line
       removed
   * - DR100
     - The system bench compared an event whose matchers started within 4
       cycles of the reach with the model's matched event alone, although
       the bench cannot tell the outcome there and either is allowed. At L
       = 768 all 25 differing events of 21 runs came from such starts, and
       a real difference would have gone unseen among them.
     - minor
     - Fixed. The bench also takes the retired event for such a start,
       which still fails the run through its own check (no trigger taken
       within 4 cycles of the reach).
     - tb/evt ``rate`` with ``RATE_OFFSET=768``: no differing event in 50
       runs, 22 runs failing the start check
   * - DR101
     - With the window entry on demand (DR96) the planted table upsets of
       the ``bergamot_top`` bench were never read, because their two
       windows held no hit, and EVT_STATUS showed neither error. Once hits
       were put there, channel 10's hits came out uncalibrated in the RTL
       and calibrated in the model. The model set uncalibrated from the
       calibrated flag alone, not from an uncorrectable constant or hit
       entry as doc/interface.rst requires.
     - moderate
     - Fixed. The bench puts one hit of channels 10 and 21 in each window
       after the upsets, and the model marks a window's words uncalibrated
       after an uncorrectable constant read and a hit after an
       uncorrectable entry of its own.
     - ``make -C tb/top top-bench``: both flags set, 0 of 35 events differ
       (2 differed with the old model)
   * - DR102
     - No lookup entry is taken while a table access waits, so a steady
       stream of accesses on the channels of one group holds its matchers
       back. With table accesses made one cycle longer (the lookup's
       requests registered on the way in), ``system_first_access_tdc``
       loads 25,008 table words through all 32 ports while its first
       triggers arrive, and the matchers of those triggers start 655 and
       1,154 cycles after their stamps. With today's timing the same load
       ends just before the triggers.
     - moderate
     - Open. The engines write a table in bursts of 387 words a channel
       and their scale writes follow, so a build in traffic meets the
       same rule. An entry slot between accesses, or a bound on a group's
       access rate, would close it, and the lookup's registered requests
       (the clk_evt path of runs/eighth_pnr.md) need it first.
     - planned: system case with table writes on every channel of one
       group at the rated trigger rate, every trigger started within the
       reach
   * - DR103
     - With the settled clock-loss hold (DR70) and the window entry on
       demand (DR96) together, ``top_clock_loss`` and ``top_soft_reset``
       each built one event near the tdc reset without its hits and
       without a flag. In ``top_clock_loss`` the trigger stamped 4987 was
       released 0.03 us after the machine clock stopped, and six channels
       were in their copy pass, waiting for their window entries to pass
       the shared lookup, when the latency buffers' tdc side was reset 15
       evt cycles later. The matcher closed a cut copy pass with the hits
       sent so far and no status entry, so the event came out with no
       words where the model has 7 hits, against doc/interface.rst
       (Trigger matching). The window entry, now asked for at the first
       hit of the scan, keeps a channel in its copy pass before its first
       hit for longer, which exposed the rule.
     - serious
     - Fixed. A cut copy pass sends an overflow status entry after the
       hits that have already gone out, unless its status entry went out
       before them, and a status entry loaded in the reset cycle carries
       the overflow. doc/interface.rst now says that the status word then
       follows those hits, and that a channel whose status word went out
       for an injection alone keeps that word, which is left open.
     - ``make -C tb/top top-cases``, each case fails on one event with
       the old copy rule planted; ``make -f tb/evt/matcher.mk`` lockstep;
       copies of both cases at 600 kHz of triggers cut a copy pass after
       its first hit in 6 of 18 runs, and each such event passed
       (runs/copy_cut_reset.md)
   * - DR104
     - ``top_clock_loss`` with seed 13 and 600 kHz of triggers: a trigger
       came 12 ns before the hold's release, so after the quiet point that
       decided the release. Its retired event came after the event of the
       next trigger (stamp 20 of the new epoch) and carried the new epoch,
       as doc/specification.rst allows for a trigger between the release
       and the arming (DR70). The bench counts every trigger from 100 ns
       before the channels run as held and compares events in trigger
       order, so it fails on that pair.
     - minor
     - Open. The bench should take the two events of such a pair in
       either order. The case files run at 300 kHz, where no trigger has
       fallen into that gap.
     - planned: ``top_clock_loss`` copy at 600 kHz, seed 13
   * - DR105
     - ``top_soft_reset`` with seed 4 and 600 kHz of triggers: the raw
       words of channel 1 differ by one hit (sample 1374), offered in the
       cycle in which the tdc unit reset was already low and the channel
       group's reset not yet. The latency buffer's write side refused it,
       while the bench's reference front end still runs in that cycle,
       because it follows the group reset. The event check of that run
       passed.
     - minor
     - Open. The reference front end should stop at the unit reset, as
       the bench's capture of the RTL words does.
     - planned: ``top_soft_reset`` copy at 600 kHz, seed 4
   * - DR106
     - One register request writing SOFT_RESET.REG in a running stream: the
       reg side reset every configuration crossing together with its working
       copies, the tdc and evt unit resets waited again for the copies, and
       the stream restarted with a resync answer, new trigger numbers and an
       emptied ring. tx and rx ran on the reset addresses until the next
       refresh.
     - serious
     - A configuration crossing has a reset for its transfer logic (reg or
       domain) and another for its working copies (domain only), the masters
       and TABLE_SELECT are cleared only at configuration, and a unit reset,
       once released, follows only its own domain.
     - ``top_reg_reset``, ``registers_tb`` (reg reset block)
   * - DR107
     - SOFT_RESET.RX or PHY_CONTROL.RESET written in a request of its own: rx
       or the PHY stayed in reset while the bit was set, and the request that
       clears the bit could never arrive.
     - serious
     - Both bits are pulses that clear themselves, rx for 16 reg cycles and
       the PHY for the power-up pulse of 2^19 reg cycles, and a write of 0
       does not cut a pulse short.
     - ``top_rx_reset_alone``, ``top_phy_reset_alone``
   * - DR108
     - A burst of 290 triggers at the minimum spacing: the sampler kept one
       lost flag for a run of losses, so 125 triggers had no event and only
       17 were counted, and the later trailer numbers lagged the trigger
       count by 108.
     - serious
     - The record carries the number of triggers lost ahead of it (12 bits),
       the dispatcher counts each one as an issued event, and the builder
       numbers each and carries the dropped count past 255 into later
       headers.
     - ``system_trigger_burst``, ``system_trigger_burst_stall``
   * - DR109
     - A record with the lost flag stepped the issued count by two in one evt
       cycle, so two bits of its Gray code changed together and reg could
       read a count never issued.
     - serious
     - The events of a record wait in a backlog and the issued count moves by
       at most one an evt cycle.
     - the Gray-step check of every system case
   * - DR110
     - 65,537 triggers issued in step: the 32-bit cast in ``trigger_settle``
       widened both 16-bit counts before the subtraction, so the wrap from
       65,535 to 0 made the books owe 65,536 triggers for good.
     - serious
     - The step is taken in 16 bits and widened afterwards. The ring's read
       distance had the same pattern and is taken in 32 bits.
     - ``settle_wrap_tb``. The ring's read distance at the 4 GB wrap has no
       test.
   * - DR111
     - A table write command loaded TABLE_DATA with the word that it
       replaced.
     - minor
     - TABLE_DATA is loaded by finished reads only.
     - ``registers_tb`` (table_data_kept)
   * - DR112
     - A UDP frame to the board's addresses on neither of its ports was
       dropped without a count in LINK_STATUS[2].
     - minor
     - The link receiver reports the ignored port, and the receive counter
       counts it with the other ignored frames.
     - tb/net ``other_udp_port``
   * - DR113
     - A register request with n = 17 tripped the entry limit of the link
       receiver and was counted as a receive FIFO overflow.
     - minor
     - A malformed request is counted in LINK_STATUS[3] before any overflow
       is considered.
     - tb/net ``register_request_17``
   * - DR114
     - MDC was the reg clock divided by 20, a 399.98 ns period with the
       oscillator 50 ppm fast, against the 400 ns minimum of IEEE 802.3
       clause 22.
     - minor
     - The divider is 22 (439.98 ns at +50 ppm), and the MDIO budget includes
       the tolerance.
     - ``registers_tb`` (mdc_period)
   * - DR115
     - Started from random flops, the sender's resync command and
       destination, which have no reset, loaded the never-reset stream copies
       before the evt release, and the board sent an unsolicited resync
       answer at 3.7 us in about one start of four.
     - serious
     - The resync command and destination, the evt unit reset and the
       destination flag of the word crossings start at 0 at configuration.
     - ``top_quiet_start``, ``make -C tb/top xcheck``
   * - DR116
     - A management write frame setting power down, isolate or loopback in
       PHY register 0 (MDIO_COMMAND = 0x1940_0000, 0x1540_0000 or
       0x5140_0000) stopped every frame through the PHY. The only ways back
       were register requests, so the board stayed cut off until it was
       powered again.
     - serious
     - Every write frame waits for the requests that confirm it (DR120).
       Without them within 2^23 reg cycles the board starts the PHY reset
       pulse, which restores every PHY register (doc/registers.rst, Link
       writes).
     - ``top_mdio_power_down``, ``top_mdio_confirmed``,
       ``top_link_cached_reply``, ``top_link_session_open``,
       ``top_link_restart``, ``top_link_reg_reset``,
       ``top_link_reg_reset_unconfirmed``, ``registers_tb``
   * - DR117
     - SOFT_RESET.TX written alone held tx in reset, so no reply reached the
       host, which sends nothing new without one.
     - serious
     - TX is a 16-cycle pulse like REG and RX.
     - ``top_tx_reset_alone``, ``registers_tb``
   * - DR118
     - A write of MAC_HIGH, MAC_LOW or IP_ADDRESS that the host could not
       follow (a lost reply, a mistyped address, a group MAC) left the
       board at an address the host did not use.
     - major
     - Address writes wait for a confirming request like write frames,
       and without one the board takes its reset addresses again.
     - ``top_address_unconfirmed``, ``top_address_confirmed``,
       ``registers_tb``
   * - DR119
     - SOFT_RESET.REG written while a management frame was on MDIO, after
       its preamble, cut the frame. A PHY that does not time out a cut frame
       takes its rest from the next frame: with 0x1140 written to register 0
       and the reset 22 us later, the following read frame wrote 0x1FFF to
       register 0 (power down and isolate). The reset's request had
       confirmed the cut frame, so nothing undid it.
     - serious
     - The MDIO master takes the power-up reset only, so a frame always
       finishes.
     - ``top_link_reg_reset_frame``
   * - DR120
     - A write frame setting loopback, power down or isolate was confirmed
       by a read of MDIO_COMMAND taken while the frame was still on MDIO, or
       by the read the host sent as the frame ended, which the PHY still
       passed. A host polling BUSY after the write (the usual sequence)
       therefore confirmed the frame before the PHY applied it, and its
       next read got no reply. Nothing undid the frame. An address write
       had the same gap, as a request taken at the old addresses before the
       rx copy changed confirmed it.
     - serious
     - A link write takes effect when its frame ends or when both working
       copies hold the new addresses. Only the second request taken after
       that confirms, and BUSY reads set in a request taken while a frame
       was running (doc/registers.rst, Link writes).
     - ``registers_tb``, ``top_mdio_poll_busy``, ``top_mdio_poll_straddle``,
       ``top_mdio_poll_confirmed``, ``top_mdio_poll_quiet``,
       ``top_address_one_request``
