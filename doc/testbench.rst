Top-level testbench
===================

The top-level testbench runs the units of the data path in Verilator and
compares what they produce with the C++ reference model, bit for bit. The
delay lines are replaced by the model's line (``BERGAMOT_SIM_LINE``), so
every sample vector comes from the same tap delays on both sides, and
everything after the sampling flops is the real RTL. A case file sets the
stimulus, the clocks and the faults, and the case prints PASS or FAIL with
one line per check.

Benches
-------

``bergamot_top`` does not connect the units yet, so the testbench wraps them
itself. Each bench is a superset of the one before, and the C++ side is
shared.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL inside
     - Compared with the model
   * - ``front_bench``
     - coarse counter and 32 ``tdc_channel`` (line, encoder, pairing, bundle
       register)
     - every raw word written into each latency buffer
   * - ``system_bench``
     - the above, ``backend_array`` (trigger sampler and FIFO, latency
       buffers, matchers, lookups) and ``event_builder``
     - raw words, and every event word written into the ring
   * - ``link_bench``
     - the above, ``event_ring`` with ``sdram_model``, and ``net_top``
     - raw words, ring events, and the event stream that the DAQ model holds

What the benches wire themselves, and the top will have to wire the same
way: the coarse counter's sample copies go to four channels each, the
trigger input and the clock epoch go to ``backend_array``, the builder's
ring port goes to ``event_ring``, and ``event_ring`` faces ``net_top``. The
tables are loaded through the per-channel table port of ``backend_array``,
every channel with its own address and request, rather than through the
register block, and the register bus of ``net_top``
ends in a C++ register slave (256 words, SCRATCH at 0x0003). The matching
registers and banks are driven as working copies. The period scales are
table words 199 and 200 of each bank and are loaded with the tables, except
bank 1 of channels 2, 6, 10 and so on, which keeps the power-up value of the
table RAM. In ``link_bench`` the network configuration is tied to its
defaults.

Clocks and stimulus
-------------------

Every clock is made in C++ and no PLL model is used, because the units take
their clocks directly and the tdc edges must fall at the model's sample
times. The tdc edges are ``TdcClock::sample_time(k)`` rounded to 1 ps, with
the machine clock's phase wandering 150 ps over 40 us plus 4 ps of jitter.
The 40 MHz reference rises 1 ps after every third tdc edge. The evt, tx,
tx90 and reg clocks follow the oscillator, 23 ppm fast with 400 ps of
wander over 65 us, and rx runs from the PHY's own crystal at -41 ppm.

Physics pulses come from the model's ``PhysicsSource`` (4 MHz a channel,
bunch-correlated, Gaussian pulses summed before the discriminator) and
pulser injections from its ``Pulser`` every 2.4 to 4.4 us a channel. The
injection toggle is placed between the tdc edges that the model's
metastability draw picked. Triggers are drawn at random times once the
tables are loaded, 40 ns high.

The reference side keeps its own copy of each line, made from the same
seed, steps the model's ``FrontEndChannel`` at every tdc edge and labels the
sample with the RTL's count (sample k is the edge that loads k into the
count). Each sample's bundle goes through the model's ``BundleRegister`` four
edges later, together with the channel's ``raw_ready`` at that edge, so the
reference loses the same bundles as the RTL. Only the word sequences are
compared, but a latency two edges longer (that of the four-stage encoder)
already fails ``front_buffer_full``. The back-end model gets the raw words that the RTL wrote, with their
full sample index, the triggers stamped from the input times (the count of
the edge at which the first synchronizer flop takes the trigger), the same
table contents with the period scales, and each channel's bank at the moment
its matcher started the trigger. It then builds every event with
``build_event``, which reads the bank's scale from the model's table.

Every overflow marker must come within three samples of a cycle in which a
full buffer stalled the register, or lie in an injection span, because with
the buffer ready only a bundle in a span can be lost (doc/injection.rst). The
front-end stage can put a small latency buffer in place of the evt side
(``buffer_words``, read once every ``buffer_read_every`` cycles), so that the
buffers fill and ``raw_ready`` falls.

A few values are cut down so that a case runs in seconds: the
retransmission timer is 4000 evt cycles (44 us) and the register port's
quiet time after a reg reset is 2000 reg cycles (40 us). The SDRAM keeps its
200 us power-up wait, which the link cases spend loading the tables, and
their machine clock starts at 150 us, as if it came up late.

Running
-------

The fragment ``tb/top/system.mk`` builds the benches under
``build/tb_top/`` and runs every case in ``tb/top/cases/``::

    make -f tb/top/system.mk system-tests

One case runs as ``build/tb_top/<stage>/bergamot_tb tb/top/cases/<case>.case``.
The runner ``tb/top/run_cases.sh`` keeps each log in ``build/tb_top/logs/``,
fails a case that crashes, times out (300 s) or whose binary is missing,
and ends with ``N passed, M failed``. Every flop without an initial value
starts random (``+verilator+rand+reset+2 +verilator+seed+7``), so a design
that relies on an undeclared power-up value shows it. Setting ``DESIGN_ROOT`` builds the
same benches around another tree, for example an exported commit. A bench
build fails when a unit's port no longer has the width that the bench
connects, instead of being padded.

The longer forms of the reset, stall and pause cases sit in
``tb/top/cases/long/`` and are run outside CI with ::

    make -C tb/top system-tests-long

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - What it checks
   * - ``front_physics``
     - raw words of 32 channels with physics at 4 MHz and pulser injections,
       typical line, the bunch phase (C mod 3 = 0 on every reference edge)
   * - ``front_corners_fast_cold``, ``front_corners_slow_hot``
     - the same at the fast line 15 degrees cold and the slow line 15 degrees
       hot (8% and 37% of edges seen twice)
   * - ``front_seen_twice`` (DR1)
     - isolated pulses at every fine phase and amplitude on the slow-hot
       line, one hit per pulse and no edge counted twice
   * - ``front_double_pulse`` (DR4)
     - two largest pulses 25 ns apart give two hits, pair phase stepped on
       every channel
   * - ``front_reset_tdc`` (DR8)
     - tdc reset in traffic, toggles flipped while it is held give no
       injection marker, a pulse in the first timed sample after it
   * - ``front_bundle_loss``
     - a pulse that ends about 1.5 ns before the edge of ``k_t + 4`` on every
       injection, so its hit and the injection marker form a two-word bundle
       and the next sample's bundle is lost, at least 100 words lost and
       counted (715 in the last run)
   * - ``front_buffer_full``
     - physics and injections into latency buffers of 16 words read every 40
       cycles, raw words equal while ``raw_ready`` falls, at least 100 words
       lost and counted (1,672 in the last run)
   * - ``front_plant_flip``
     - planted fault (``TB_PLANT_FLIP`` inverts bit 10 of channel 5's raw
       word in the wrapper), which must fail the comparison on a case that
       passes without it
   * - ``system_plant_event``
     - planted fault (``TB_PLANT_EVENT`` inverts bit 32 of channel 7's hit
       words between the builder and the ring), which must fail the event
       comparison on a case that passes without it
   * - ``system_physics``
     - every event word against the model, physics and injections, 300 kHz
       of triggers, so the injection flags of the status words are exercised,
       no trigger retired for lying beyond the 896-cycle reach, and none
       started within 4 cycles of it, where the bench takes either event
   * - ``system_stalls``
     - the ring takes a word in 35% of evt cycles (SDRAM busy)
   * - ``system_ring_full`` (DR9)
     - a 400-byte ring and a 40 us DAQ pause: whole events dropped, the gap
       reported in the next header, no drop while there was room
   * - ``system_trigger_burst``, ``system_trigger_burst_stall``
     - a burst of triggers at the shortest legal spacing that fills the
       trigger FIFO, then single triggers (Trigger bursts below)
   * - ``system_window_edges`` (DR12)
     - a walk constant of 3000 u moves corrected times across both window
       edges, hits copied from the widening are cut or kept on their
       corrected time
   * - ``system_bank_swap``, ``system_bank_swap_inflight`` (DR13)
     - even channels swap bank between triggers, and three evt cycles after
       the fourth trigger reaches the builder, each hit keeps its trigger's
       bank
   * - ``system_reset_tdc`` (DR7, DR8)
     - tdc reset in traffic, epoch advanced, a window starting before the
       release flagged (header bit 59)
   * - ``system_reset_evt`` (DR8)
     - evt reset in traffic, events numbered from 0 again, buffers emptied
   * - ``link_stream``
     - events through the SDRAM ring and the RGMII link, the DAQ's stream
       identical to the builder's events and to the model's
   * - ``link_lost_packets``
     - lost, duplicated data packets and lost acknowledgements
   * - ``link_bad_fcs``
     - four frames from the DAQ with a bad FCS
   * - ``link_lost_grant`` (DR10)
     - one packet of credit, a DAQ pause, and the grant after it lost, so
       only a zero-credit probe restarts the link
   * - ``link_daq_restart`` (DR10)
     - the DAQ restarts with a new token and resyncs in a new epoch
   * - ``link_registers`` (DR14)
     - requests in order, a repeat, an older request, a new session with a
       stale request of the old one, each write executed once
   * - ``link_reset_rx``, ``link_reset_tx``, ``link_reset_reg`` (DR8)
     - each domain reset alone in traffic, the stream complete and identical
   * - ``system_first_access_tdc``, ``system_first_access_evt``,
       ``link_first_access_rx``, ``link_first_access_tx``,
       ``link_first_access_reg``
     - a reset of one domain alone in traffic with a transfer offered in the
       first cycle after the release (Resets and DAQ stalls below)
   * - ``link_ring_stall``, ``link_ring_pause``
     - a DAQ stall and a DAQ pause that fill a 4 KB ring, then recovery
   * - ``link_case_<name>``
     - the message sequence ``tests/cases/link/<name>.txt`` played against
       the board as doc/link_protocol.rst describes, with every data payload
       checked against the builder's events. An event of n bytes is a
       trigger with L = 2 whose window holds (n - 16) / 8 pulses

Resets and DAQ stalls
---------------------

Every domain of the specification's table "Reset of one domain alone" is
reset alone after power-up, in traffic, and a transfer is offered in the
first cycle after the release. The benches drive each reset themselves and
change it between two rising edges of the domain's clock, so the first
cycle after the release is the next rising edge, the first that reads the
reset high. The pulser is in none of these benches.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Domain
     - Case
     - Offered in the first cycle after the release
     - Port
   * - tdc
     - ``front_reset_tdc``, ``system_reset_tdc``
     - nothing, a pulse comes in the first timed sample (up to three cycles
       later, once the count has seen the bunch reference)
     - hit inputs
   * - tdc
     - ``system_first_access_tdc``
     - a trigger that the sampler's first flop takes at the first tdc edge
     - trigger input, and the raw-word port with 4 MHz of hits a channel
   * - evt
     - ``system_reset_evt``, ``link_case_readout_reset``
     - nothing
     -
   * - evt
     - ``system_first_access_evt``
     - a write of channel 9's table word 0x264 (bank 1, leading, code 100),
       read back once it is done
     - table port, and the raw-word port with 4 MHz of hits a channel
   * - rx
     - ``link_reset_rx``
     - nothing
     -
   * - rx
     - ``link_first_access_rx``
     - a session-open whose preamble is sampled at the first rx edge, and a
       register write right behind it
     - RGMII receive
   * - tx
     - ``link_reset_tx``
     - nothing
     -
   * - tx
     - ``link_first_access_tx``
     - the same session-open and write from the first rx edge after the tx
       release, whose replies cross into tx
     - reply crossing into tx
   * - reg
     - ``link_reset_reg``
     - nothing
     -
   * - reg
     - ``link_first_access_reg``
     - the same session-open and write from the first rx edge after the reg
       release
     - request crossing into reg
   * - pulser
     - none
     -
     -

Only tdc, evt and rx have a port that the bench drives in their own clock.
For tx and reg the request leaves the receive pins at the release and
reaches the domain through its crossing, so it arrives as early as a frame
can. In the three link cases the reset lasts 400 rx or tx cycles or 160 reg
cycles (3.2 us), the bench stops passing the DAQ's frames to the PHY 1.6 us
before the release so that the pins are idle, and a session-open sent at
the assertion reaches the board while the domain is in reset.

The new cases check what the specification gives for the domain.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Checked besides the usual event and stream comparison
   * - ``system_first_access_tdc``
     - the trigger gives exactly one event, stamped or retired (doc/interface.rst,
       Where requests meet). While the count still holds at zero the
       trigger has no stamp, so a stamped event must carry flag 59 and a
       stamp below 3.
   * - ``system_first_access_evt``
     - ``table_done`` 4 to 16 cycles after the request (12 of the table port,
       one for the local reset, three for the scrubber), the replaced word
       equal to the loaded one with ``table_error`` 00, and the read-back
       equal to the written word
   * - ``link_first_access_rx``
     - the session-open sent during the reset gets no reply, the one at the
       release is answered and its write is executed once
   * - ``link_first_access_tx``
     - the session-open at the release is answered and its write is executed
       once. The fate of the one sent during the reset is only printed,
       because its reply may meet the reset or not.
   * - ``link_first_access_reg``
     - neither session-open is answered and the write is not executed, both
       requests of the quiet time are counted in LINK_STATUS[9], and a new
       session 45 us after the release (the quiet time is cut to 40 us) is
       answered and its write executed once

Bench assertions in ``tb/top/reset_checks.sv`` and
``tb/top/link_reset_checks.sv`` stop the run when a port takes a transfer
while the logic behind it is in reset. They are bound into every system and
link bench, so every case runs them. Each waits for four edges of its clock
after power-up, because every flop starts random and a reset held from time
zero acts only at the first edge. The bench may change a reset without
evaluating the design until the next edge of another clock, so an
asynchronous check starts at the second edge that sees the reset.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port
     - Rule
   * - every ``net_async_fifo`` and ``net_flop_fifo`` (arp, control, request,
       reply and packet crossings), ``trigger_fifo``
     - while either side's reset is low, ``write_ready`` and ``read_valid``
       are low
   * - ``raw_ready`` of every latency buffer
     - low while the tdc or the evt reset is low
   * - ``table_done``, trigger dispatch, ring write
     - no transfer from the second evt edge of the reset
   * - register bus (``bus_request``)
     - low from the second reg edge of the reset
   * - RGMII transmit (``rgmii_tx_ctl``)
     - low from the third tx edge of the reset, because the pin leaves
       through the DDR output register

The stall and pause cases run the link bench with a 4 KB ring
(``RING_BITS`` = 12, stage ``link_ring``) and 300 kHz of triggers, so the
ring fills in about 150 us instead of the 0.93 s of the full ring. In
``link_ring_stall`` the DAQ reads nothing from the board from 10 us to
170 us after traffic starts, so it neither takes data nor acknowledges, and
the board recovers through its timer's replay from A. In
``link_ring_pause`` the DAQ grants one packet of credit and pauses from
10 us to 230 us, acknowledging without moving the limit. Both must drop
whole events only while the ring lacks room for the largest (2,056 bytes),
report the gap in the next header, deliver every built event to the DAQ
once and in order, and build events again after the last drop.

The cases use these keys on top of those of the existing cases.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Key
     - Meaning
   * - ``first_access 1``
     - with ``reset_at_us``, ``evt_reset_at_us`` or ``reset_domain``, offer
       the transfer of the table above in the first cycle after the release
   * - ``reset_domain_cycles``
     - length of the rx, tx or reg reset in cycles of that domain (50)
   * - ``daq_stall_us``, ``daq_stall_end_us``
     - the DAQ reads no frame from the board between these times
   * - ``stage link_ring``
     - the link bench built with the 4 KB ring

Three faults were planted in copies of the RTL outside the repository, and
the benches were built around them with ``DESIGN_ROOT``. Each made a new
check fail. The third passes every case that existed before, so only the
access in the first cycle catches it.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Fault
     - Cases
     - First failure
   * - ``latency_buffer`` resets its write side from the tdc reset only
       (``unit_arst_n = rst_tdc_n``)
     - ``system_reset_evt``, ``system_first_access_evt``
     - latency buffer ready while tdc or evt is in reset, at the evt reset
       (69.96 us). ``system_reset_tdc`` passes.
   * - ``net_flop_fifo`` with ``write_ready`` not gated by its reset
     - ``link_stream``, ``link_first_access_rx``
     - write side ready while the crossing is in reset (``arp_fifo``, 42 ns
       into power-up)
   * - ``rgmii_rx`` ignores RX_CTL for 16 cycles after its reset
     - ``link_first_access_rx``
     - session-open and write taken: executed 0 times, replies missing.
       ``link_reset_rx`` and ``link_stream`` pass.

Trigger bursts
~~~~~~~~~~~~~~

The trigger input may be 25 ns high and 25 ns low, and no burst length is
specified, so a burst can fill the trigger FIFO. A trigger that meets the
full FIFO must still be counted, as a dropped event in the next header
written (doc/interface.rst, Event format), so that every trigger of the
experiment is an event or a count and the trailer numbers follow the
trigger count. The burst cases replace the random triggers around the burst
with the burst itself and keep 25 ns high and 25 ns low (``burst_high_ns``,
``burst_low_ns``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Stimulus
   * - ``system_trigger_burst``
     - default window settings, 4 MHz of hits, 290 triggers from 10 us into
       the traffic, then 300 kHz of single triggers up to 300 us
   * - ``system_trigger_burst_stall``
     - W = 255, 600 triggers, and the ring takes no word for 40 us from the
       first trigger of the burst. The first two events fill the builder's
       buffer, so the FIFO stops and more than 255 triggers are lost before
       one record. Single triggers come at 40 kHz and stop 60 us before the
       end (``triggers_until_us``), so that their events are all built.

The bench marks a trigger as lost when the sampler's ``lost_triggers``
(TDC_STATUS[1]) steps two tdc edges after the edge that stamped it, which
comes before the next trigger of a burst. A lost trigger starts no matcher,
and the matcher starts of the later triggers are shifted past it. Triggers
that wait in the FIFO past the reach are retired, which the burst allows, so
these cases only print how many were. Both check the following on top of the
event comparison, in which a header counts at most 255 dropped events and
passes the rest to the next header.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Rule
   * - FIFO filled
     - ``lost_triggers`` above 0, and every step of it placed on one trigger
   * - every trigger an event or counted
     - the events and the sum of bits 47:40 over all headers add up to the
       triggers sent
   * - trailer numbers in step
     - the events, in order, belong to the triggers that were not lost, in
       order. Each carries its trigger's index among all triggers in its
       trailer (low 16 bits), and a stamped event carries its trigger's
       stamp. At least one stamped event follows the burst.
   * - issued count one Gray bit a cycle
     - ``issued_gray`` of the dispatcher, which reg samples at any of its
       edges, changes in at most one bit from one evt cycle to the next. A
       change to zero is an evt reset and is not counted. This check runs
       in every case of ``system_bench``.

The case keys are ``burst_triggers``, ``burst_at_us`` (from the start of the
traffic) and ``burst_ring_stall_us``. Each case runs in about 5 s once the
bench is built.

Last run of the reset and stall cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C tb/top test`` and ``make -C tb/top system-tests-long`` were run on
the working tree of e868414 with these cases added (not a commit), with
``SYSTEM_JOBS=1``. The CI target ended with 42 passed and 2 failed, both
listed in ``tb/top/cases/known_failures.txt``, in 3 min 44 s with the bench
rebuild. The long target took 1 min 19 s. Times are wall-clock on a shared
machine. The new cases add about 1 min of run time to CI, and the
``link_ring`` bench adds one more build of the link bench, which took
2 min 20 s on two cores.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 50

   * - Case
     - Result
     - Time
     - Note
   * - ``system_first_access_tdc``
     - fail
     - 4 s
     - the trigger is lost and counted (below), every other event equal
   * - ``system_first_access_evt``
     - pass
     - 3 s
     - ``table_done`` 4 cycles after the request, replaced word 0x4C4,
       read-back 0x161
   * - ``link_first_access_rx``
     - pass
     - 7 s
     -
   * - ``link_first_access_tx``
     - pass
     - 6 s
     - the reply to the session-open sent during the reset was lost
   * - ``link_first_access_reg``
     - fail
     - 6 s
     - LINK_STATUS[9] did not move (below)
   * - ``link_ring_stall``
     - pass
     - 16 s
     - 72 triggers, 15 events dropped, 21 built after the last drop
   * - ``link_ring_pause``
     - pass
     - 16 s
     - 95 triggers, 15 dropped, 31 built after the last drop
   * - the long forms
     - same as above
     - 4 to 21 s
     - the stall dropped 57 of 150 events and the pause 45 of 152

A trigger whose first synchronizer flop takes it at the first tdc edge after
the release is neither stamped nor retired. At that edge the count still
holds at zero (it starts on the bunch reference up to three cycles later),
``lost_triggers`` steps by one, and the next event's header reports one
dropped event. doc/interface.rst (Where requests meet) says that such a
trigger is stamped or retired, never neither. Either the RTL or that row
must change.

After a reg reset the session-open and the write that arrive in the quiet
time are neither executed nor answered, as doc/link_protocol.rst requires,
but LINK_STATUS[9] (register requests dropped, ``status_register_dropped``)
stays at 0. The new session 45 us after the release is served. Whether the
quiet time counts as dropping is not written in doc/registers.rst, so the
check follows the register's name.

The pulser domain is not run, because the pulser is not yet connected in
``bergamot_top`` and no bench here holds it. A reset through SOFT_RESET in
``top_bench`` is not run either, since the benches above drive each domain's
reset directly, without ``reset_control``.

Not covered yet
---------------

The cases do not yet cover a reset of the pulser domain, an evt reset in
``link_bench`` under traffic (only ``link_case_readout_reset`` resets evt
there), register accesses refused with status 3, the engines and the
scrubber, and the clock loss of DR6, DR7 and DR19. Triggers are kept away
from the evt and tdc resets, apart from the one of
``system_first_access_tdc``, so which pending trigger is retired at a reset
is not checked. A hit in the cycles between the tdc release and the
first timed sample has no time that the specification gives, so the
benches place none there. ``bergamot_top`` itself, its
PLLs and its register block are not simulated here.

Last run
--------

The last run was ``make -f tb/top/system.mk system-tests`` on the working
tree of the units as they stood then (not a commit), and took 4 min 36 s
with every bench rebuilt. It ended with 25 passed, 10 failed.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cases
     - Result
     - Note
   * - all ``front_*``, including the planted fault
     - pass
     - raw words identical on every channel, 3,000 to 20,000 words a case
   * - ``system_stalls``, ``system_ring_full``, ``system_window_edges``,
       ``system_bank_swap``, ``system_bank_swap_inflight``,
       ``system_reset_tdc``, ``system_plant_event``
     - pass
     -
   * - ``system_physics``
     - fail
     - two triggers 196 cycles apart reach the matchers 400 and 386 cycles
       after their stamps, lie beyond the 896-cycle reach and are retired
       with no hits. The RTL keeps the stamp in the retired header, the
       model writes 0.
   * - ``system_reset_evt``
     - fail
     - the first event after the evt reset (stamp 7650, window start 7050,
       inside the reset) has no hit and no flag, while the buffer holds 13
       hits of that window written after the release
   * - ``link_stream``, ``link_lost_packets``, ``link_bad_fcs``,
       ``link_lost_grant``, ``link_daq_restart``, ``link_registers``,
       ``link_reset_rx``, ``link_reset_tx``, ``link_reset_reg``
     - pass
     -
   * - ``link_case_lost_open_reply``, ``link_case_repeated_session_open``
     - pass
     -
   * - the eight other ``link_case_*``
     - fail
     - the first resync answer carries epoch 2 instead of 1. The sender's
       ``epoch_step`` flop has no initial value, starts high in this seed,
       and the epoch, which has no reset, counts it at the first evt edge.
       With seeds 2 and 3 these cases pass.

Link counters on net_top
------------------------

``tb/net/tb_link_cases.cpp`` plays message sequences against ``net_top``
alone, in the language of doc/link_protocol.rst (Test cases). Besides the
cases of ``tests/cases/link/`` it runs those of
``tests/cases/link_counters/``, which check how the frames that the board
drops are counted. These cases use three more forms.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Form
     - Meaning
   * - ``port=n`` on a sent packet
     - the packet goes to UDP port n of the board's MAC and IPv4 address
   * - ``operations=n`` on a register request
     - the request holds n operations on the same address (8 + 8n bytes)
   * - ``board counts ignored=a errors=b overflows=c``
     - LINK_STATUS[2], [3] and [4] as ``net_top`` hands them to reg, counted
       from the start of the case and read 5 us after the step, so that the
       crossing into reg has followed

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - What it checks
   * - ``other_udp_port``
     - a resync request and a session-open sent to port 50007 get no answer
       and are both counted in LINK_STATUS[2], neither in [3] or [4], and a
       resync request to the stream port is answered after them
   * - ``register_request_17``
     - a register request of 17 operations (144 bytes) gets no reply, nothing
       of it is executed, and it is counted in LINK_STATUS[3] and not in [4].
       The same sequence number with one operation is executed after it, and
       then a request of 16 operations.

``make -C tb/net link-counters`` runs them, as the step
``unit-net-counters`` of ``make test``. Before the receive counters were
mended (a61b71b) both cases failed, the first with ``ignored counted 0``,
the second with ``errors counted 0`` and ``overflows counted 1``.

Testbench of bergamot_top
-------------------------

``top_bench`` simulates ``bergamot_top`` itself, with nothing between the
testbench and its pins but the board. The three PLLs are ``pll_sim.sv``, the
DDR cells of the SDRAM clock and of RGMII are ``ecp5_ddr_sim.sv``, and the
delay lines are the model's line, as in the benches above. The wrapper
``tb/top/top_bench.sv`` adds the SDRAM (``sdram_model.sv`` behind 4 ns and
1.5 ns of board delay), and the C++ side (``tb/top/top_bench.cpp``) drives
the 25 MHz oscillator, the 40 MHz machine clock, the hit and trigger inputs
and the PHY's receive clock. The DAQ model talks to the board through the
RGMII PHY model, both for the event stream and as the register host, so
every register access in the run is a UDP request to the register port.

The clocks follow the benches above. The oscillator is 23 ppm fast with
400 ps of wander, the machine clock rises at every third sample of the
model's ``TdcClock`` (150 ps of wander over 40 us and 4 ps of jitter), and
the PHY runs at -41 ppm. The tdc edges are made by the PLL model, so the
wrapper reports the time of every rising tdc edge, the coarse count after
it, whether the channels ran at it, and the raw words written into the
latency buffers. The reference line is sampled at exactly those times, and
the back-end model builds each trigger's event from the reference's own raw
words, the tables as the run wrote them and the registers as it set them.
Each event that the DAQ model holds is compared with the model's, word for
word, and with what the builder wrote into the ring.

The run goes through these steps, each with a time budget.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What is driven and checked
   * - power-up
     - Only the oscillator runs. The PLLs lock, ``reset_control`` releases
       the domains, and a session is opened once ``phy_reset_n`` rises.
   * - identify
     - ID, VERSION and STATUS (local PLLs locked, tdc held and in reset, evt,
       tx and rx configured), SCRATCH written and read, and a TDC_STATUS
       read refused with status 3 and counted in REFUSED
   * - flags after reset
     - EVT_STATUS[16] to [47] read as zero
   * - configuration
     - CLOCK_SETTLE 250, L = 520, W = 14, widening 2 and 5, channels 3 and
       12 on bank 1, all read back
   * - table writes
     - 88 words through TABLE_SELECT, TABLE_DATA and TABLE_COMMAND. These are
       the walk coefficients, calibrated flag and period scale of bank 0 on
       channels 0, 5, 10, 15, 16, 21, 26 and 31 (every lookup group and
       every place in a group), the bank 1 scale of channel 12, and the codes
       that channel 5's pulses reach.
   * - tdc domain
     - The machine clock starts once the tables are written, and not before
       195 us (256 us in the last run). STATUS is polled until the tdc PLL is
       locked, the supervisor has released tdc and the SDRAM is up. Then
       CLOCK_STATUS must show epoch 1 and TDC_STATUS an aligned count.
   * - traffic
     - 100 us of physics at 2 MHz a channel and 300 kHz of triggers. The
       read-back of every written word, a power-up word and channel 40
       starts with it, and about two fifths of it falls in the traffic.
   * - drain and status
     - one event per trigger at the DAQ, none retired, dropped or lost, the
       ring offsets equal to the bytes built, no link error, flags clear
   * - planted upsets
     - a single upset in channel 21's period scale and a double upset in
       channel 10's walk A, then two triggers with one hit of both channels
       in each window, because a channel reads its constants only for a
       window with a hit or flag. EVT_STATUS[37] must read 0x10000,
       EVT_STATUS[26] 0x20000 and every other channel 0, channel 10's hits
       must come out uncalibrated as in the model, and the table port must
       report both words.
   * - largest request
     - a register request of 16 operations and one more right after it

Channel 5 gets pulses of one phase (3.3 ns after the bunch edge) and one
width (9 ns) instead of physics, so that its edges fall on a few codes. Those
codes and three on either side are loaded, and its period scale then shows
in every one of its hit words. The other channels keep the power-up tables,
which read zero, so their hits depend on the walk constants and the
calibrated flag only.

The table port takes one access at a time, and a command written while BUSY
is set is ignored. The end of every access, a write too, also overwrites
TABLE_DATA. We therefore send three accesses to a request and read
TABLE_COMMAND between each TABLE_SELECT and its TABLE_DATA, two operations
after the command before. A batch in which any of these reads finds BUSY is
sent again, which happened 5 times among the writes and 13 times among the
reads of the last run.

The table port encodes every word it writes, so the design offers no way to
store a word with a flipped bit. The upsets are planted in the table RAMs of
the RTL through Verilator's public access (``tb/top/top_bench.vlt``) and in
the model's tables. Only the lookup's own reads are counted, so the flags
rise at the windows of the next two triggers, not at a port read. Their
windows hold no hits, which keeps the events independent of the damaged
words. With one-bit counters, the single error met twice must still read as
one flag.

Three things are done for the testbench's sake. The register port ignores
requests for 5,000,000 reg cycles (100 ms) after a reg reset, and the
testbench loads that counter close to its end instead of simulating the
time. ``PHY_RESET_CYCLES`` is 2,000 (40 us) instead of 2^19. The run starts
from all flops at zero, as the device leaves them after configuration. With
random initial values (``+verilator+rand+reset+2``) the assertion of
``cdc_transaction`` stops the run at the first reg edge (82 ns), because the
power-on resets are low from time zero and Verilator applies such a reset
only at the first clock edge.

Run it with ::

    make -C tb/top top-bench

which builds under ``build/top_bench/`` and runs with a limit of 300 s
(``TOP_TIMEOUT``). The target fails on any failed check, a step that
overruns its budget, a register reply that does not come within 200 us,
1.5 ms of simulated time, a model assertion or a crash, and unless the run
prints ``PASS top_bench``. The binary, ``build/top_bench/obj/top_bench``,
takes ``+seed=N`` for other stimulus and ``+trace`` to print the register
requests. ``TOP_DESIGN`` builds the testbench around another tree.

The last run was ``make -C tb/top top-bench`` on the working tree at 14032ae
with this testbench added (not a commit), from an empty build folder on two
cores. It took 2 min 0 s (build about 97 s, run 23 s for 642 us of
simulated time) and failed one check of 34.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Checks
     - Result
     - Note
   * - the other 33
     - pass
     - 88 table words written and 90 read back, 6,255 raw words identical on
       all 32 channels, 35 events with 222 hit words (9 of channel 5)
       identical to the model's and to the ring writes, flags clear after
       reset and traffic and set on channels 21 and 10 only after the upsets
   * - request after a 16-operation request
     - fail
     - dropped as a receive FIFO overflow (LINK_STATUS[4] = 1), answered when
       repeated after an acknowledgement to the stream port

The failure lies in ``rtl/net/link_receive.sv``. At byte 0 of a register
frame, ``entries`` still holds the count of the previous register frame, 19
after a request of 16 operations, so ``entries == MAX_OPERATIONS + 3`` sets
the overflow. Because the count is then not restarted, every later register
frame is refused too, and only a frame to the stream port clears it. Seeds 6
and 11 give the same result.

Each of two faults planted in a copy of ``rtl/top/bergamot_top.sv`` outside
the repository made the target fail with further checks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Failing checks
   * - table port steered to channel ``table_channel ^ 1``
     - event words (33 of 35 events differ), upsets at the table port
   * - double flag taken from the table's single-error counter
     - the flags of channels 21 (0x30000) and 10 (0)

The testbench does not cover resets after power-up, clock loss, stalls of
the DAQ, the pulser, MDIO, errors in the latency buffers or the hit queues,
random initial values, or the rated hit rate. At 4 MHz a channel, 5 of the
35 triggers of this run were retired for lying beyond the reach before DR38
was fixed, and the bench has not been run at 4 MHz since.

Cases on bergamot_top
---------------------

``case_bench`` runs case files against ``bergamot_top`` on its pins, with
the board, clocks, DAQ model and register host of ``top_bench``. The
wrapper ``tb/top/case_bench.sv`` taps the tdc edges and raw words as
``top_bench.sv`` does, and also the synchronized injection toggle and the
``pulse`` input of every ``tdc_channel``, the supervisor's flags and the
domain resets, every write into a table RAM, and the moments at which a
trigger is released to the matchers and taken by the builder. The C++ side
is ``tb/top/case_bench.cpp``, and the cases are in ``tb/top/cases/top/``.

Two things differ from ``top_bench``. Triggers are placed halfway between
two tdc edges of the clock that the PLL model actually makes, so that they
stay clear of the edges after the clock has come back at another phase.
The reference's raw words pass through the model's ``BundleRegister``
five tdc edges after their sample, as in ``front_bench``, so that words
still inside the channel when a tdc reset comes are lost on both sides.

Machine-clock loss
~~~~~~~~~~~~~~~~~~

After power-up, configuration and 74 table words (walk coefficients,
calibrated flag and period scale of one channel in every lookup group),
physics runs on all channels at 300 kHz of triggers. The machine clock then
stops. For 1.5 us before the stop and 12 us after it the triggers come
every 150 ns, so the trigger FIFO and the matchers hold several when the
supervisor takes the tdc domain. Triggers keep coming at 300 kHz while the
clock is away. The clock returns 9.7 ns (17.1 ns in the long case) later in
phase than it would have been, which is no whole number of tdc cycles, so
the PLL model must find a new phase. While the clock is away STATUS is
polled, and after the release the registers and the table words are read
back while the traffic goes on.

A trigger's expected event depends on when it came.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trigger
     - Expected event
   * - more than 10 us before the stop
     - built, equal to the model's
   * - from 10 us before the stop to the tdc reset
     - built and equal to the model's, or retired
   * - while tdc is in reset or held
     - retired: flag 59, no hit words, stamp 0 and the epoch before the loss
   * - within 10 us after the units run again
     - built and equal to the model's, or retired with either epoch
   * - later
     - built, equal to the model's, in the new epoch

Events are matched to triggers by their order, because the event count must
follow the trigger count. The events after the recovery are also found by
their epoch and stamp and compared under the number that the design gave
them, so that a miscount around the loss does not hide whether timestamping
resumed correctly.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - loss flagged
     - STATUS.CLOCK_LOST and TDC_HELD set during the loss, CLOCK_STATUS.LOSSES
       up by one, TDC_STATUS refused with status 3, the loss detected
       within two supervisor windows (10.24 us) of the stop
   * - registers and tables kept
     - L, W, widening, ACTIVE_BANK, CLOCK_SETTLE, CLOCK_THRESHOLDS and the
       74 table words read back unchanged after the release
   * - epoch and phase
     - CLOCK_STATUS.EPOCH up by one, ``C mod 3 = 0`` on every tdc edge that
       meets a rising machine-clock edge, before and after the loss
   * - accounting
     - one event per trigger, each one of the forms above, at least 8
       triggers in the 3 us before the tdc reset, the trigger FIFO not empty
       and a released trigger waiting for the builder at the reset
   * - LOST_TRIGGERS
     - the triggers sent while the supervisor held tdc, within one
   * - TRIGGER_COUNT
     - read after the drain, equal to the triggers sent
   * - raw words
     - every channel's raw words equal to the reference's, across the loss
   * - recovery time
     - from the clock's return to the first tdc edge at which the channels
       run, below 1 ms, with the tdc held for at least CLOCK_SETTLE after the
       return was detected and the PLL locked
   * - RECOVERY_TIME
     - CYCLES x 20 ns within 1 us of the bench's own time from the clear of
       CLOCK_LOST to the first timed sample, RUNNING clear
   * - link
     - the DAQ stream equal to the builder's ring writes, no bad frame

RECOVERY_TIME (CYCLES in bits 23:0, RUNNING in bit 31) and TRIGGER_COUNT
are not in doc/registers.rst yet, so the case files give the addresses
assumed for them, 0x0015 and 0x0016. The pulser cases below assume
0x0015 for another register, so one of the two will move when the map
names both.

RECOVERY_TIME counts up to the tdc copy seen valid in reg, while the bench
stops at the first sample taken by the channels, a few synchronizer and
group-reset cycles later. The 1 us allowance covers that.

The PLL model locks after 64 detector cycles (1.6 us), while the data sheet
is assumed to allow 15 ms (Clock loss and recovery in doc/specification.rst).
The bench therefore prints the recovery time without the model's lock time,
which is the design's own share, and adds the assumed 15 ms beside it.

A window that the matchers are scanning or copying when the tdc side of
the latency buffers is reset is flagged as overflowed on each channel whose
pass is cut (doc/interface.rst, Trigger matching). A trigger near the reset
may therefore also come out as the model's event with each such channel
cut. The bench takes a cut channel in two forms: the first of the model's
hits for it, none if its scan was cut, followed by an overflow status word,
or the model's status word followed by fewer than all of the model's hits.
Every other difference fails the check. Planted, a matcher that closes a
cut copy pass without a status entry, as it did before DR103, fails both
cases on one event each.

Soft tdc reset
~~~~~~~~~~~~~~

``top_soft_reset`` (``kind soft_reset``) runs the same steps and checks with
a write of SOFT_RESET.TDC in place of the stop and its clear in place of the
return, while the machine clock keeps running. TDC_STATUS must be refused
during the reset, and the checks of the supervisor's times, LOST_TRIGGERS
aside, are left out. A second burst of triggers at 150 ns spacing, from
2 us before the clear is sent to 4 us after it, leaves triggers owed when
the bit clears. Their retired events must come with the old epoch and
ahead of every trigger stamped after the release, and the epoch must be up
by one after it.

Pulser and engines in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the specification's rate of 1 kHz an engine needs minutes for a table,
so the case raises the pulser rate and sets m = 12. The register map does
not have these registers yet, and the case files name the ones assumed.
The rate is bounded by the engines' shared sequencer, which takes a word
in a few tens of evt cycles, about 3 million words a second at 30 cycles.
An injection gives its marker, its hit, a period marker one time in five
and now and then a physics hit in its span, about 2.5 words, so four
engines at one injection every 9 us send about 1.1 million words a second.
A much faster rate overloads the sequencer, and the gated channels'
latency buffers then fill behind the calibration streams and lose words,
which the reference does not model.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Address
     - Value in the cases
   * - CALIBRATION
     - 0x0015
     - 0x10C: PULSER (bit 8) set, M (bits 4:0) = 12
   * - PULSER_INTERVAL
     - 0x0019
     - 0x00800400: BASE 1024 pulser cycles and RANDOM 8 bits, about 9.2 us
       between injections of an engine

An engine takes m when a histogram starts, and every engine starts its
first histogram at power-up with the reset value. After the writes the
case therefore resets the evt domain through SOFT_RESET, which restarts the
engines at their channel 0 and keeps the tables, and waits for
STATUS.CONFIG_VALID and the SDRAM before the traffic starts.

Pulser pulses reach the line model through the testbench, as hits do. When
``pulse`` of a channel rises, the bench adds a pulse to the RTL's line and
to the reference line that enters 1.5 ns later, the model's routing
assumption, and lasts as long as the pulse before. The true width is
checked when the pulse falls. A difference over 2 ps, the most that
rounding both edges to 1 ps can give, fails the run, except for a phase
step of the pulser clock (250 ps) that fell inside the pulse, which may
happen to at most one pulse in a hundred.
The reference steps its front end with the toggle seen at the edge where
the RTL's synchronizer output changes.

The model's tables are a copy of the RTL's table RAMs, kept by the writes
tapped at each lookup. The period scales change whenever a period block
completes, so the model builds each trigger's event twice, with the tables
and ACTIVE_BANK as they stand when the trigger is released to the matchers
and when the builder takes it, and the event at the DAQ must equal one of
the two.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - registers
     - CALIBRATION and PULSER_INTERVAL written and read back with status 0
   * - event words
     - one event per trigger, each equal to the model's
   * - injections
     - injection toggles seen, and every pulse as wide as the one before
       within 2 ps, or one phase step off in at most 1% of the pulses
   * - pulser hits flagged
     - every channel whose widened window overlaps one of its injection
       spans (``k_t + 2`` to ``k_t + 10``) carries the injection status word,
       so a pulser hit never appears as a plain physics hit
   * - swaps (long case)
     - at least one ACTIVE_BANK bit of every engine's eight channels changed
       between two releases
   * - calibrated hits (long case)
     - every hit of a swapped channel after its swap has bit 53 clear
   * - built tables (long case)
     - the swapped-in bank has its calibrated flag and entries that never
       fall from code 1 to 191 in either polarity

The tables themselves are compared with the model's engine in the unit
testbench of the engine (Code-density engine unit testbench), not here.

reg reset in traffic
~~~~~~~~~~~~~~~~~~~~

``top_reg_reset`` (``kind reg_reset``) first moves the board to MAC
02:00:00:00:00:31 and 192.168.100.51, so that a copy falling back to the
reset address shows. The DAQ model follows the new address. Physics and
300 kHz of triggers then run with the DAQ acknowledging every packet, and
after 50 us one request writes SOFT_RESET.REG. The register port must
restart its 100 ms quiet time, so a session-open 20 us after the reset is
dropped. The bench then sets the quiet counter of ``register_engine`` close
to its end, as at power-up, because 100 ms is far beyond a CI run. A new
session is opened at the configured address and the configuration is read
back, and traffic goes on for another 60 us.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - quiet time
     - the quiet counter restarted at the reset, a session-open 20 us after
       it dropped, a session-open at the configured address answered once
       the quiet time ends
   * - configuration kept
     - MAC_LOW, IP_ADDRESS, L, W, widening and ACTIVE_BANK read back as
       written, STATUS.CONFIG_VALID set for all four copies, the clock epoch
       unchanged
   * - units
     - ``tdc_unit_rst_n`` and ``evt_unit_rst_n`` high at every poll from the
       start of the traffic to its end
   * - stream
     - no resync answer after the reset, the DAQ's stream epoch unchanged and
       no restart flag
   * - events
     - one event per trigger, each equal to the model's and numbered in
       trigger order across the reset, the DAQ stream equal to the
       builder's ring writes
   * - address
     - every UDP frame from the board, from 10 us after the new address was
       written, carries the configured MAC and IPv4 address
   * - TRIGGER_COUNT and raw words
     - as in the loss cases

Reset bits written alone
~~~~~~~~~~~~~~~~~~~~~~~~

``top_rx_reset_alone``, ``top_tx_reset_alone`` and ``top_phy_reset_alone``
(``kind reachability``) write SOFT_RESET.RX, SOFT_RESET.TX or
PHY_CONTROL.RESET in a request of their own, without the machine clock, so
they take a few seconds. The bit is cleared by a
second request 40 us later, and then written alone once more with no
clearing write. The PHY model passes no frame in either direction while
``phy_reset_n`` is low, as a PHY in reset does. The register host sends a
request again with the same sequence number every 50 us, so a reply lost
while the PHY is in reset comes back from the board's cached reply.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - clearing write
     - answered with status 0 within six tries
   * - reachable, after the clearing write and without one
     - a register read answered within 16 tries, with SOFT_RESET bits 5:0,
       PHY_CONTROL.RESET and the tx, rx and PHY reset bits of STATUS clear, a
       resync answer and an ARP reply from the board

On a457d08, where SOFT_RESET.TX is still held, ``top_tx_reset_alone`` gets
no reply to any of the 16 tries after the write without a clearing write.

Link writes
~~~~~~~~~~~

The case kind ``link_write`` checks that the board undoes a link write that
no request confirms (doc/registers.rst, Link writes). ``case_bench.sv``
holds a clause 22 PHY at address 0. It answers read frames, stores write
frames and returns every register to its reset value while ``phy_reset_n``
is low (register 0 to 0x1140, 1 to 0x796D, 4 to 0x01E1, 9 to 0x0300).
Frames to other PHY addresses get no answer. While register 0 has loopback
(bit 14), power down (bit 11) or isolate (bit 10) set, the PHY model passes
no frame in either direction, as in reset. ``bergamot_top`` gets
CONFIRM_CYCLES = 20,000 (400 us) in place of 2^23, next to
PHY_RESET_CYCLES = 2,000 (40 us), so a case takes 7 to 16 s.

Each value in ``link_values`` is written to ``link_register`` in a request
of its own. With ``confirm 0`` nothing confirms it. After a management write
the host has its reply before the frame ends and sends nothing more, and
after an address write the bench drops the reply and the host retries at
the old address three times and gives up. From then on (for MDIO, from
60 us after the frame ends) the host behaves as one that has lost the
board. Every 200 us it sends a resync request with the DAQ's token, a
session-open of a newer session and an ARP request, and its register read
waits for the session. With ``confirm 1`` the host sends the requests that
doc/registers.rst gives for confirming a write. For MDIO it polls
MDIO_COMMAND until BUSY reads clear and then reads PHY_CONTROL once. For
IP_ADDRESS it reads IP_ADDRESS twice at the new address. The host then
sends nothing for twice the wait. ``confirm_requests`` sets the number of
reads at the new address, and with one read the write must be undone.
After twice the wait the host then tries the new address, goes back to the
reset address and opens a new session there, because the unanswered
request has used up its sequence number.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - start
     - MAC_HIGH, MAC_LOW and IP_ADDRESS at their reset values, PHY_CONTROL 0
       and the stream running before the first write
   * - cut (``confirm 0``, MDIO)
     - the write frame reached PHY register 0 of the model
   * - answered again
     - a register reply, a resync answer and an ARP reply within
       CONFIRM_CYCLES, the PHY pulse (MDIO only) and 250 us of the write,
       because the host asks every 200 us. No session-open answered before
       CONFIRM_CYCLES, and for MDIO frames to the board held back.
   * - undone
     - UNDONE one higher after each write. For MDIO exactly one PHY reset
       pulse, starting 400 to 450 us after the write, register 0 of the
       model at 0x1140 and a read frame through MDIO_COMMAND returning
       0x1140. For an address MAC_HIGH, MAC_LOW and IP_ADDRESS at their
       reset values and no PHY pulse.
   * - kept (``confirm 1``)
     - BUSY clear and the write frame at the model, or both reads at the
       new address answered with IP_ADDRESS as written. After twice the
       wait the board is reachable as above, at the new address, UNDONE is
       unchanged, no PHY pulse has started since the write, and the written
       value reads back (a read frame of the PHY register, or IP_ADDRESS).
   * - undone (``confirm_requests 1``)
     - the read at the new address answered, no reply there after twice
       the wait, and at the reset address a new session, a register reply,
       a resync answer and an ARP reply. UNDONE is one higher, MAC_HIGH,
       MAC_LOW and IP_ADDRESS are at their reset values, and no PHY pulse
       has started since the write.

The cases were run on a457d08, which specifies the rule but does not undo,
with an unused CONFIRM_CYCLES added to ``bergamot_top``, and on a457d08 with
a722669, which undoes. Times are for one case on one core.

.. list-table::
   :header-rows: 1
   :widths: 26 40 24 10

   * - Case
     - a457d08
     - with a722669
     - Time
   * - ``top_mdio_power_down``
     - fails. No answer within 690 us of the power-down write.
     - pass (24 checks)
     - 16 s
   * - ``top_address_unconfirmed``
     - fails. No answer within 650 us of the write.
     - pass (8 checks)
     - 7 s
   * - ``top_tx_reset_alone``
     - fails, as above
     - pass
     - 1 s
   * - ``top_mdio_confirmed``
     - pass, as nothing is undone
     - pass (8 checks)
     - 10 s
   * - ``top_address_confirmed``
     - pass, as nothing is undone
     - pass (8 checks)
     - 9 s

The later checks only fail on a board or host that is wrong in another way,
so we ran the cases on copies of the bench with a fault each.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Checks that failed
   * - PHY model passes frames with the three bits set, on a457d08
     - ``top_mdio_power_down``: no answer before the wait, UNDONE, the PHY
       pulse, register 0 (0x1940) and the read frame (0x1940), for each write
   * - host moves to the new address and writes PHY_CONTROL.RESET with it,
       on a457d08
     - ``top_address_unconfirmed``: UNDONE, the reset addresses
       (IP_ADDRESS 0xC0A8644D) and no PHY pulse
   * - board's wait halved, with a722669
     - ``top_mdio_power_down``: the pulse starts at 201 us and the session
       opens at 292 us. ``top_address_unconfirmed``: the session opens at
       203 us.
   * - host leaves out the confirming request, with a722669
     - ``top_mdio_confirmed``: UNDONE 1 and one pulse, register 4 reads
       0x01E1. ``top_address_confirmed``: the board no longer answers at the
       new address.
   * - write frame to PHY 1 (case file)
     - ``top_mdio_confirmed``: the write frame at the model, register 4
       reads 0x01E1. ``top_mdio_power_down``: register 0 after the frame,
       no answer before the wait, UNDONE 0 when the host comes back, no
       pulse yet.

The start check and the tx reset bit of STATUS were not seen to fail. A
held tx reset sends no reply at all, so that bit cannot show in one. Requests
that meet the wait are covered by the cases below.

Requests during the wait
~~~~~~~~~~~~~~~~~~~~~~~~

The case kind ``link_wait`` lets other traffic from the host meet the wait of
a write frame, and checks which of it confirms the frame (doc/registers.rst,
Link writes, and the rows on the PHY reset pulse and the wait in
doc/interface.rst, Where requests meet). It uses the PHY model and the
shortened wait of ``link_write``. ``case_bench.sv`` also reports every cycle
in which ``mdio_written`` of the register block is high, so the wait is timed
from the cycle in which the block took the write, and an undo must start
within 1 us of CONFIRM_CYCLES after it. Except in ``top_mdio_poll_busy``,
every frame in ``link_values`` is harmless, so the link stays up and
whatever the host sends reaches the board.
We write 0x0DE1 to PHY register 4 (the reset value with both pause bits)
rather than the reset value itself, so that a read after an undo shows
0x01E1 again. ``top_link_restart`` adds 0x0200 to register 9, which stops
advertising 1000BASE-T half duplex. The key ``host`` sets what the host does
during the wait.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case (``host``)
     - Host during the wait
     - Outcome
   * - ``top_link_cached_reply`` (``retry``)
     - The bench drops the reply to the write frame, and 50 us later the
       host sends the request again with the same sequence number. The board
       answers from its cached reply, and the host sends nothing more.
     - undone
   * - ``top_link_session_open`` (``session_open``)
     - After the reply the host sends a session-open of a newer session and a
       resync request every 100 us until the wait has run out, and no
       register request.
     - undone
   * - ``top_link_restart`` (``restart``)
     - Frame A, then frame B in a new request 200 us (half the wait) later,
       then nothing. The request that carries B is the first taken after A
       took effect, so it confirms nothing, and B starts the wait again for
       both.
     - one undo, CONFIRM_CYCLES after B
   * - ``top_link_reg_reset`` (``reg_reset``, ``confirm 1``)
     - SOFT_RESET.REG follows the frame in the same request, and the reply
       is lost. The bench skips the quiet time as at power-up, and the host
       opens the next session and at once sends two reads of PHY_CONTROL,
       the second after the reply to the first.
     - kept
   * - ``top_link_reg_reset_unconfirmed`` (``reg_reset``, ``confirm 0``)
     - as above, but after the session-open the host sends nothing
     - undone
   * - ``top_link_reg_reset_frame`` (``reg_reset_in_frame``)
     - SOFT_RESET.REG in a request of its own ``reset_after_us`` (22 us)
       after the frame was taken, so that the reset meets the frame after
       its preamble. After the quiet time the host opens the next session,
       sends a read frame of the same register and polls BUSY. The board
       must then answer right away and again after twice the wait.
     - kept
   * - ``top_mdio_poll_busy`` (``poll_busy``)
     - Loopback, power down and isolate are written to PHY register 0 in
       turn. After each reply the host reads MDIO_COMMAND again 2 us later
       while BUSY reads set. Once a read goes unanswered for 100 us, the
       host sends a resync request and a session-open of a newer session
       every 100 us, for up to 1.4 ms after the write.
     - each undone
   * - ``top_mdio_poll_confirmed`` (``poll_busy``)
     - the same poll, and 2 us after the read that shows BUSY clear one read
       of PHY_CONTROL, then nothing
     - kept
   * - ``top_mdio_poll_quiet`` (``poll_busy``, ``confirm_requests 0``)
     - the same poll, then nothing after the read that shows BUSY clear
     - undone
   * - ``top_mdio_poll_straddle`` (``poll_straddle``)
     - as ``top_mdio_poll_confirmed``, but each poll reads EVT_STATUS 15
       times before it reads MDIO_COMMAND, and one poll is taken while the
       frame runs and reads MDIO_COMMAND after the frame has ended
     - kept

The long polls of ``poll_straddle`` are timed from probes.
``case_bench.sv`` reports every cycle in which ``register_engine`` takes a
request (``request_taken``), every read of MDIO_COMMAND and every end of a
frame, each with ``mdio_busy`` of that cycle. From the last poll the host
knows how long a poll takes to be taken after it is sent (about 1.75 us) and
how long it then takes to reach MDIO_COMMAND (3.42 us). The frame is due to
end 64 MDC periods after the write was taken. The host polls 2 us after each
reply as long as one more poll would still fit before the timed one, and
sends the timed poll so that the board takes it half the second delay before
that end. A poll that still finishes before the end is followed at once by
another.

In the first two reg reset cases SOFT_RESET.REG is in the same request as
the frame, so no request of the old session is taken after the frame. A reg
reset lets an MDIO frame in progress finish (doc/specification.rst,
Resets), so the write frame of these cases reaches the PHY model during the
quiet time.
These cases check only the wait. After every undo the host opens a newer session once the PHY
pulse is over.

``top_link_reg_reset_frame`` checks the frame itself. We write 0x1140 to PHY
register 0, which is its reset value and harmless, so nothing may be
undone. The request that carries SOFT_RESET.REG is taken during the frame
and confirms nothing. The frame ends in the quiet time, the read frame of
the new session is the first request after it, and the first poll of BUSY
confirms. The PHY model has no time-out. Like a PHY that keeps its place in a frame, it
counts on across any pause of MDC, so a frame that the board cuts after its
preamble would take its remaining bits from the preamble of the next frame.
The bench reports the model's frame bit at the moment ``reg_rst_n`` falls,
and reads the model's registers directly at the end of the run. Replies in
this case are given up after four tries rather than ending the run, so that
a board that has cut itself off still reaches the checks on the PHY model.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - cached reply (``retry``)
     - exactly one reply dropped, the repeated request answered with status
       0, and 100 us after the write one write frame at the PHY model and
       one taken by the register block
   * - heard during the wait (``session_open``)
     - every session-open and at least three resync requests answered
       before the wait ran out
   * - frames taken (``restart``)
     - each request answered with status 0, with one write frame taken
   * - reg reset (``reg_reset``)
     - the quiet counter of ``register_engine`` restarted by the request
   * - undone
     - exactly one PHY reset pulse since the first write frame, starting
       400 to 401 us after the last one was taken. After the pulse a newer
       session is answered, PHY_CONTROL reads UNDONE one higher with RESET
       clear, and (except after a reg reset) every written PHY register
       reads its reset value through MDIO_COMMAND.
   * - kept (``confirm 1``)
     - both requests of the new session answered with UNDONE unchanged,
       the second sent within the wait, and after twice the wait UNDONE
       still unchanged and no PHY reset pulse since the write
   * - reset in the frame (``reg_reset_in_frame``)
     - the reg reset at bit 1 to 31 of the write frame at the PHY model,
       counted from the first start bit
   * - read data (``reg_reset_in_frame``)
     - MDIO_COMMAND with BUSY clear and READ_DATA equal to the written value
   * - reachable (``reg_reset_in_frame``)
     - a register reply, a resync answer and an ARP reply within 16 tries,
       after the read frame and again after twice the wait, followed by the
       checks of ``confirm 1``
   * - cut (``poll_busy``, a cut bit in register 0)
     - at least one read of MDIO_COMMAND answered, every answered read
       with BUSY set, the next read unanswered, and the value in register 0
       of the PHY model
   * - answered again (``poll_busy``, a cut bit)
     - one PHY reset pulse, starting 400 to 401 us after the frame was
       taken, and a session-open answered after the wait and the pulse and
       within 1.4 ms of the write. Then PHY_CONTROL reads UNDONE one higher
       for each write so far, with RESET clear, and a read frame of
       register 0 returns 0x1140.
   * - polled (``poll_busy``, harmless frame)
     - BUSY read clear, every read of PHY_CONTROL answered and the write
       frame at the PHY model. Undone and kept are then checked as in the
       rows above, with the written register read back through
       MDIO_COMMAND (0x01E1 after the undo, 0x0DE1 when kept).
   * - straddle (``poll_straddle``)
     - a poll taken with ``mdio_busy`` set whose read of MDIO_COMMAND came
       with ``mdio_busy`` clear, answered with BUSY set. A run without such
       a poll fails.
   * - frames and registers (``reg_reset_in_frame``)
     - at the end of the run, exactly two frames at the PHY model since the
       write, the write frame as sent and a read frame of the same register,
       with the model between frames, and every register of the model at its
       reset value or at a value that one of these frames wrote

The first five pass on the RTL of 53650e9 and again on ce8f526, with the
same check counts. The check counts include the common ones, and times are
for one case on one core.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Result
     - Time
   * - ``top_link_cached_reply``
     - pass (8 checks), pulse 400.03 us after the write
     - 7 s
   * - ``top_link_session_open``
     - pass (8 checks), 4 session-opens and 4 resync requests answered
     - 6 s
   * - ``top_link_restart``
     - pass (9 checks), pulse 400.03 us after B
     - 8 s
   * - ``top_link_reg_reset``
     - pass (8 checks), request of the new session 41 us after the write
     - 9 s
   * - ``top_link_reg_reset_unconfirmed``
     - pass (6 checks), pulse 400.03 us after the write
     - 5 s
   * - ``top_link_reg_reset_frame``
     - pass on ce8f526 (13 checks), reset at bit 20 of the frame (22.92 us
       after it was taken), READ_DATA 0x1140
     - 8 s

Each check was seen to fail on a copy of the RTL or of the bench with one
fault, or on a changed case file. The copies were made outside the
committed files and built with their own ``CASE_BUILD``, with
``CASE_DESIGN`` pointing at the copy for the RTL faults.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Checks that failed
   * - a repeated request answered from the cached reply sets
       ``request_taken`` (``register_engine.sv``)
     - ``top_link_cached_reply``: no pulse, UNDONE 0, register 4 reads
       0x0DE1
   * - a session-open of a newer session sets ``request_taken``
     - ``top_link_session_open``: no pulse, UNDONE 0, register 4 reads
       0x0DE1
   * - the count of the wait cleared only when the undo is due, so B goes
       on with the count of A (``registers.sv``)
     - ``top_link_restart``: the pulse starts 199.2 us after B
   * - a reg reset clears the wait (``registers.sv``)
     - ``top_link_reg_reset_unconfirmed``: no pulse, UNDONE 0.
       ``top_link_reg_reset`` passes, as it must.
   * - bench drops no reply
     - ``top_link_cached_reply``: cached reply (0 replies dropped)
   * - bench sends the request again with the next sequence number
     - ``top_link_cached_reply``: two write frames and two taken, the pulse
       450.03 us after the first
   * - session-opens of an older session
     - ``top_link_session_open``: 0 of 4 session-opens answered
   * - a register read after B
     - ``top_link_restart``: no pulse, UNDONE 0, registers 4 and 9 read
       0x0DE1 and 0x0200
   * - frame A, and in a second run frame B, sent as a read frame (case
       file)
     - ``top_link_restart``: frames taken (0 write frames taken for A, then
       for B)
   * - SOFT_RESET written 0
     - both reg reset cases: quiet counter at 5,000,000 cycles 2 us after
       the request
   * - request of the new session sent only after the wait and the pulse
     - ``top_link_reg_reset``: UNDONE 1 in that reply and after twice the
       wait, the request 500 us after the write, one pulse

On 53650e9, with SOFT_RESET written 0 the frame reached the PHY model, which
showed that the reg reset was what cut it.

``top_link_reg_reset_frame`` was run on ce8f526 and on a copy of it with
``mdio_master`` reset by ``reg_rst_n`` again, as before ce8f526. On the copy
the reset cut the write frame at its bit 20, the PHY model took the ones of
the read frame's preamble as the rest of it and wrote 0x1FFF to register 0
(power down and isolate), and from then on no frame passed the PHY. The
failing run takes 11 s.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Checks that failed
   * - ``mdio_master`` reset by ``reg_rst_n`` (``registers.sv``)
     - read data (no reply after 2 polls), reachable after the read frame
       (no reply to the 16th try), so the run stopped in step 10 of 15.
       Frames (one write frame of 0x1FFF and no read frame) and registers
       (register 0 = 0x1FFF).
   * - a request taken does not clear the wait (``registers.sv``)
     - UNDONE 1 and one PHY reset pulse. The frames and registers pass,
       because the pulse returns register 0 to 0x1140.
   * - host sends the requests after twice the wait in a session that it
       never opened
     - reachable after twice the wait (no reply to the 16th try)
   * - ``reset_after_us 40`` (case file), a reset after the frame has ended
     - reset in the frame (bit -1), everything else passes
   * - ``reset_after_us 5`` (case file) with ``mdio_master`` reset by
       ``reg_rst_n``, a reset in the preamble
     - reset in the frame (bit -1) and frames (no write frame), while the
       board stays reachable, because a frame cut in its preamble leaves the
       PHY waiting for the next one

Whether a real PHY takes the rest of a cut frame from the next one depends on
how it treats a frame cut short, and the model assumes the worst case. A
PHY_CONTROL.RESET write ending the wait is checked only in ``registers_tb``,
not in a ``bergamot_top`` case.

Confirmation by the second request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link write is confirmed only by the second request taken after it took
effect, that is after the frame ended or the new addresses reached both
paths (doc/registers.rst, Link writes). The hosts of these cases poll BUSY
as the documents describe, and each case checks one side of that rule.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - Case
     - Host and outcome
     - Checks
     - Time
   * - ``top_mdio_poll_busy``
     - loopback, power down and isolate, each polled every 2 us. The
       frame cuts the link after some polls answered with BUSY set, and the
       host then sends a resync and a newer session-open every 100 us. Each
       frame is undone CONFIRM_CYCLES after it was taken, and the board
       answers again.
     - 21
     - 21 s
   * - ``top_mdio_poll_confirmed``
     - a harmless frame polled until BUSY reads clear, then a read of
       PHY_CONTROL. The frame is kept.
     - 8
     - 9 s
   * - ``top_mdio_poll_quiet``
     - as above without the read of PHY_CONTROL. The frame is undone.
     - 8
     - 6 s
   * - ``top_mdio_poll_straddle``
     - polls of 15 reads of EVT_STATUS and one of MDIO_COMMAND, one of
       them taken while the frame runs and reading MDIO_COMMAND after it
       ended. That read must show BUSY set, and the frame is kept. The case
       fails if no poll straddles the end of the frame.
     - 9
     - 9 to 15 s
   * - ``top_address_one_request``
     - IP_ADDRESS written, then one request at the new address. The
       write is undone and the board answers at its reset address.
     - 10
     - 11 s
   * - ``top_address_confirmed``
     - IP_ADDRESS written, then two reads at the new address. Kept.
     - 9
     - 13 s
   * - ``top_mdio_confirmed``, ``top_link_reg_reset``
     - the documented sequence after a frame, and two requests in the
       session after a reg reset. Kept.
     - 8, 9
     - 9 s, 13 s

Times are for one case on one core with two cases running at a time. How
each case failed on the tree before the rule, and on copies with a planted
fault, is recorded in ``runs/link_confirm_cases.md``. A board that reads
BUSY from the running frame alone passes every case but
``top_mdio_poll_straddle``.

Power-up from random flops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The case kind ``quiet_start`` powers the board up with every flop that has
no initial value started at random (``randReset(2)`` and the seed of the
run in Verilator's context), once for each of ``seeds`` seeds from ``seed``
on, in one process. Only the oscillator and the PHY's receive clock run, and
nothing is sent to the board for ``quiet_us``. Until the first resync
request the board sends no stream traffic (doc/link_protocol.rst, Addresses
and ports), and with nothing sent it has nothing to answer either, so any
frame fails the seed and is printed with its UDP port, type, epoch and
flags. Then a resync request is sent, and its answer must open epoch 1 at
offset 0 with no flags set.

Random start values can do two things that the device, whose flops all take
their configuration values, cannot. The output flops can toggle the pins
before the PLLs lock, so a frame with a bad FCS that ends before 2 us is
only counted. An assertion can fire on state that its reset has not reached
yet, so errors are only counted up to 3 us (the last domain of the run, evt,
is released at about 2.9 us), and any error after that fails the seed. The
case also passes ``+sdram_checks_from_ns=3000`` to ``sdram_model.sv``, which
neither checks nor decodes the SDRAM pins before that time.

``top_quiet_start`` runs 32 seeds for 45 us each, past the 43 us that the
four-state run below judges, in about 25 s. Before the sender's resync
command and destination had initial values (a61b71b), seeds 4, 6, 10, 16,
17, 29 and 32 sent an unsolicited resync answer (type 3, epoch 1, flags 3)
at 3.7 us, and the later request was answered in epoch 2. At that rate (7
of 32) a set of 32 fresh seeds misses the fault with a probability of about
0.04%.

Running
~~~~~~~

::

    make -C tb/top top-cases
    make -C tb/top top-cases-long

build ``case_bench`` under ``build/case_bench/`` and run the short cases
(``top-cases``, the step ``top-cases`` of ``make test``) or the long ones
through ``tb/top/run_cases.sh``, with a limit of 300 s a short case and 7,200 s a
long one (``CASE_TIMEOUT``). ``CASE_DESIGN`` builds the bench around
another tree and ``CASE_BUILD`` moves the build. These cases start from all
flops at zero, as ``top_bench`` does, through the case keyword
``initial zero``, which makes the runner leave out the random initial
values. ``top_quiet_start`` sets its own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Settings
   * - ``top_clock_loss``
     - 2 MHz of hits, 40 us of traffic, a 30 us loss, back 9.7 ns later in
       phase, 80 us after the release. CLOCK_SETTLE is cut from 5,000 to 250
       reg cycles so that the case takes about 30 s.
   * - ``top_clock_loss_long``
     - 4 MHz of hits, 150 us of traffic, a 300 us loss, back 17.1 ns later,
       200 us after the release, with the supervisor's reset settings
   * - ``top_soft_reset``
     - as ``top_clock_loss``, with a 30 us tdc reset through SOFT_RESET in
       place of the loss and the machine clock running. A second burst of
       triggers at 150 ns spacing runs from 2 us before the write that
       clears the bit to 4 us after it, so triggers are owed when the bit
       clears.
   * - ``top_reg_reset``
     - 2 MHz of hits and 300 kHz of triggers, SOFT_RESET.REG after 50 us of
       traffic, 60 us of traffic after the new session, about 12 s
   * - ``top_rx_reset_alone``, ``top_tx_reset_alone``,
       ``top_phy_reset_alone``
     - no machine clock, hits or triggers, about 3 s each
   * - ``top_mdio_power_down``
     - 0x1940, 0x1540 and 0x5140 (power down, isolate, loopback) written to
       PHY register 0 in turn, not confirmed, about 16 s
   * - ``top_mdio_confirmed``
     - 0x0DE1 written to PHY register 4 and confirmed, about 9 s
   * - ``top_address_unconfirmed``, ``top_address_one_request``,
       ``top_address_confirmed``
     - IP_ADDRESS = 192.168.100.77, not confirmed, followed by one request
       or confirmed, 7 to 13 s each
   * - ``top_link_cached_reply``, ``top_link_session_open``,
       ``top_link_restart``, ``top_link_reg_reset``,
       ``top_link_reg_reset_unconfirmed``, ``top_link_reg_reset_frame``
     - harmless write frames met by a cached reply, session-opens, a second
       frame or a reg reset, 6 to 13 s each
   * - ``top_mdio_poll_busy``, ``top_mdio_poll_confirmed``,
       ``top_mdio_poll_quiet``, ``top_mdio_poll_straddle``
     - write frames followed by a poll of BUSY, 6 to 21 s each
   * - ``top_pulser_traffic``
     - 4 MHz of hits on all channels, 300 kHz of triggers and the pulser for
       100 us. No table can be built in that time, so the swap checks are
       left out and the run says so.
   * - ``top_pulser_traffic_long``
     - the same for 60 ms, enough for the period blocks and M = 4096
       accepted injections on the first channel of each engine (about 5,900
       injections at 74%). ``top_clock_loss_long`` simulates 1.7 ms a
       minute, and the pulser and engines slow the bench further, so we
       expect well over half an hour, and ``top-cases-long`` allows 7,200 s
       a case.
   * - ``top_quiet_start``
     - 32 power-ups from random flops, seeds 1 to 32, 45 us each without
       traffic, then one resync request

Last run
~~~~~~~~

``make -C tb/top top-cases`` and ``top_clock_loss_long`` alone were run on
the working trees that became 899ad9f, b701918 and the epoch change of
DR75 in doc/design_review.rst, with the same results, and again with
``top_soft_reset`` added. Both loss cases pass all 29 checks, and
``top_soft_reset`` and ``top_pulser_traffic`` pass. ``top_pulser_traffic_long`` was stopped after
a few seconds and stays in ``tb/top/cases/known_failures.txt``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Case
     - Time
     - Result
   * - ``top_clock_loss``
     - 11 s
     - pass. 141 events for 141 triggers, 28 built and 113 retired, each
       equal to the model's, 103 of the triggers while tdc was held. 18,518
       raw words equal on every channel, epoch 1 to 2, TRIGGER_COUNT 141.
   * - ``top_clock_loss_long``
     - 24 s
     - pass. 328 events for 328 triggers, 199 of them while tdc was held,
       52,531 raw words and all 58 events after the recovery equal to the
       model's at 4 MHz of hits.
   * - ``top_soft_reset``
     - 13 s
     - pass (24 checks). 170 events for 170 triggers, 30 built and 140
       retired, each equal to the model's, epoch 1 to 2. The release comes
       41.9 us after the write that clears the bit, once the triggers of the
       burst are settled.

``top_soft_reset`` was run on copies of the tree with the
``reset_control.sv`` of 899ad9f (no wait and no new epoch at a soft reset),
of b701918 (no new epoch) and with the wait removed. It fails three, three
and two checks, among them every event as the model builds or retires it
(20, 21 and 31 events differ). Each bench was built with ``CASE_DESIGN``
pointing at the copy.

On the working tree of e868414 every case failed. The triggers queued in the FIFO and every
trigger that came while tdc was held left no event, so the event count no
longer followed the experiment's trigger count. After the settlement was
added in 27e1d3c, ``top_clock_loss`` still failed one check, because the
triggers counted late in the hold were retired after the release with the
new epoch (doc/design_review.rst, DR70).

.. list-table:: Supervisor times in the last run
   :header-rows: 1
   :widths: 44 28 28

   * - Interval
     - ``top_clock_loss``
     - ``top_clock_loss_long``
   * - stop to CLOCK_LOST
     - 2.347 us
     - 2.069 us
   * - stop to the tdc hold (the PLL model drops lock after four missing
       input periods)
     - 0.189 us
     - 0.169 us
   * - return to the PLL model's lock
     - 1.657 us
     - 1.653 us
   * - return to the clear of CLOCK_LOST
     - 8.182 us
     - 9.262 us
   * - return to the release of the hold
     - 30.182 us
     - 109.278 us
   * - return to the first timed sample
     - 30.374 us
     - 109.462 us
   * - the same less the model's lock (the design's own share)
     - 28.717 us
     - 107.808 us
   * - with the assumed data-sheet lock of 15 ms
     - 15.029 ms
     - 15.108 ms

With the reset value of CLOCK_SETTLE the design's own share is 108 us, a
ninth of the 1 ms limit, and the assumed lock time alone is fifteen times
the limit, as Clock loss and recovery in doc/specification.rst says. In
``top_clock_loss`` the release waits 17 us past the cut settle time for the
retired events of a burst of triggers at the start of the hold.

On the working tree of e868414, a fault planted in a copy of the tree
outside the repository, the clock epoch advanced only at the first release
in ``rtl/top/reset_control.sv``, made ``top_clock_loss`` fail two more
checks that pass on the tree itself:
the epoch after the recovery (1, with 1 before) and the events after the
recovery, none of which was found with the model's epoch and stamp (0 of
16). It was run with ``CASE_DESIGN`` pointing at the copy.

Not covered yet
~~~~~~~~~~~~~~~

The loss cases stop the clock once, at one phase of the supervisor's
window, and do not lose the clock during a recovery, during an evt reset
(DR66) or for less than one window. The time from the clock's return to the
PLL's lock is that of the PLL model, not of the device. The pulser cases
have not run on a design with the pulser and engines, so their swap, table
and injection checks are unexercised in this tree. They do not reset the
pulser domain, do not compare the built tables with the model's engine,
and do not cover a host write to ACTIVE_BANK that meets an engine swap.

Register block testbench
------------------------

``tb/top/registers_tb.sv`` runs the frame of ``bergamot_top`` (clocks on
the PLL models, ``reset_control``, ``registers`` and their crossings) with
the bus driven directly and stand-ins for the units. Each domain's status
word counts its own cycles, the dispatcher issues every retired event at
once, and the table RAM answers three evt cycles after a request, returning
the replaced word on a write as the lookups do. It covers the status codes,
the working copies and their votes, the domain resets, the supervisor and
the trigger books. ``make -C tb/top test`` runs it (the step ``top-tests``
of ``make test``). Its build takes about 20 s and its run 2 s.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Rule
   * - TABLE_DATA kept
     - with TABLE_DATA = 0xCD2, a write command to word 0x0A1 of channel 0
       and a second one to 0x0A2, TABLE_DATA still reads 0xCD2 after the
       first, and both words read back 0xCD2
   * - MDC period
     - the shortest MDC period of a write frame, in reg cycles times
       20 ns / 1.00005 (the oscillator 50 ppm fast), at least 400 ns, and
       high and low each at least 160 ns (IEEE 802.3 clause 22), over 64
       rising edges
   * - reg reset
     - SCRATCH back at its reset value, MATCH_OFFSET and IP_ADDRESS read back
       as written, and from the reset to 80 cycles after the next refresh
       (brought forward through the refresh counter) every working copy
       valid and unchanged

Four-state run of bergamot_top
------------------------------

``tb/top/xcheck_tb.sv`` powers up ``bergamot_top`` in Icarus Verilog 13
(``iverilog -g2012``), where every flop without a declared initial value
starts at X, and fails if a control output is unknown after reset.

Icarus 13 cannot compile the RTL itself. It rejects constructs in eleven RTL
files, among them localparams of two-dimensional packed types, assignment
patterns with member names, ``?:`` between enum literals and selects of
two-dimensional packed variables with a variable first index. We therefore
run the design as Yosys elaborates it. ``read_slang`` reads
``flow/primitives.f`` and ``flow/rtl.f`` as ``flow/synth.ys`` does, with
``SYNTHESIS`` defined and ``CHANNELS`` and ``PHY_RESET_CYCLES`` set on the
top, ``bwmuxmap`` turns the bitwise multiplexers into gates (Icarus has no
model of that Yosys cell), and ``write_verilog`` writes the result
(``build/xcheck/bergamot_elaborated.v``). Processes are lowered to flops,
multiplexers and operators, and nothing is mapped to the device. The
hierarchy is kept (``--best-effort-hierarchy``), one module for every
parameter set, because the Icarus code generator takes about 37 s on the
same design written as one flat module and under a second on the
hierarchy. The blackboxes stay instances and are taken by ``pll_sim.sv``
(EHXPLLL), ``ecp5_ddr_sim.sv`` (ODDRX1F, IDDRX1F), ``tb/top/ecp5_ram_sim.sv``
(DP16KD) and ``tb/top/xcheck_cells.sv``, which holds four-state models of
CCU2C and TRELLIS_FF written for this run. The delay lines are therefore the
carry-chain branch of ``tdc_line.sv`` as it is written for synthesis, not
the DPI line model of the Verilator benches. Their 384 flops a channel are
most of the processes in the run, so the TRELLIS_FF model has a short branch
for the line's settings (clock not inverted, synchronous LSR, no clock
enable), which reads the pins directly and behaves as the general branches
do.

The run on the elaborated design differs from a four-state run of the RTL
in these ways:

* An ``if`` or ``?:`` becomes a multiplexer, so an unknown condition gives
  an unknown result wherever the two branches differ, also for a flop's
  enable. Icarus on the RTL takes the else branch of ``if`` with an unknown
  condition, so the elaborated run is the more pessimistic one. The
  exception is a ``case`` that Yosys writes as a parallel ``casez``
  function, where an unknown select falls to the default. A synchronous
  reset is a multiplexer as well, and the branches that Yosys fills with X
  make every flop behind an unknown reset unknown, whatever its start.
* Initial values are those that Yosys keeps as ``init`` on flops. An
  initializer of a variable that does not become a flop is lost.
* With ``SYNTHESIS`` defined, ``block_ram`` is built from DP16KD cells and
  the assertions under ``ifndef SYNTHESIS`` are not in the run. The RAM
  model starts with its contents, output latches and output registers at
  zero, as the device does after configuration.
* The line flops start at X, although the device clears them at
  configuration. The TRELLIS_FF model takes an unknown LSR or clock enable
  as inactive, so the run is optimistic for the line flops.

The testbench drives the 25 MHz oscillator, the 40 MHz machine clock and the
PHY's 125 MHz receive clock from the start, at unrelated phases. The hit and
trigger inputs are held low, RGMII receive is idle (RX_CTL low, RXD zero),
MDIO has the board's pull-up, and the SDRAM is ``sdram_model.sv`` behind the
board delays of ``top_bench``. Nobody talks to the board, so every register
keeps its reset value. ``PHY_RESET_CYCLES`` is 2,000 (40 us) instead of
2^19, so that ``phy_reset_n`` rises during the run.

The reset network starts as the device leaves it at configuration: the
request flops of ``reset_control`` set and the chains of ``reset_sync``
clear, so every domain is in reset from its first clock edge. Without these
initial values the chains shift in ones while their request flops are still
X, and the tdc domain was released for a few cycles at 73 ns before the
power-on request reached it.

A domain counts as released once its reset has been seen low and then high.
The nine resets below must all be released within 200 us and must not be
asserted again. The times are those of every run listed under Last run,
which agree to the nanosecond.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Reset
     - Released at
     - Note
   * - ``reg_por_rst_n``
     - 2.663 us
     - system PLL model locked after 64 detector cycles
   * - ``rx_rst_n``, ``tx_rst_n``, ``pulser_rst_n``, ``evt_rst_n``,
       ``reg_rst_n``
     - 2.701 to 2.743 us
     -
   * - ``evt_unit_rst_n``
     - 2.890 us
     - the evt working copies have arrived
   * - ``tdc_rst_n``, ``tdc_unit_rst_n``
     - 107.840 us, 107.974 us
     - after the machine-clock supervisor and the default CLOCK_SETTLE of
       5,000 reg cycles

Each port is checked from the release of the domain that drives it, and the
run ends 20 us after the last release, and not before 45 us. The rules are
applied at the pins, and two signals of ``net_top`` are judged as well.
``sdram_clk`` rises half an evt cycle after the command pins change, so the
SDRAM rules are sampled there, as the device samples them.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Port
     - Checked from
     - Rule
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_dqm``, DQ output enable
       (``sdram_dq_oe``)
     - ``evt_unit_rst_n``
     - never X or Z
   * - ``sdram_ba``, ``sdram_a``
     - ``evt_unit_rst_n``
     - known at a rising ``sdram_clk`` with CS low and a command other than
       NOP, free otherwise
   * - ``sdram_dq``
     - ``evt_unit_rst_n``
     - bytes with DQM low known at a rising ``sdram_clk`` with WRITE, free
       otherwise
   * - ``rgmii_txc``
     - ``tx_rst_n``
     - never X or Z
   * - ``rgmii_tx_ctl``
     - ``tx_rst_n``
     - low
   * - ``rgmii_txd``
     - ``tx_rst_n``
     - known at a rising TXC with TX_CTL high and at the falling TXC after
       it, free while TX_CTL is low
   * - ``phy_mdc``, MDIO output enable (``mdio_enable``), ``phy_reset_n``
     - ``reg_rst_n``
     - never X or Z
   * - ``phy_mdio``
     - ``reg_rst_n``
     - never X (Z is pulled up)
   * - ``udp_valid`` of ``net_top`` (stream packet and register reply
       offered to the transmitter)
     - ``tx_rst_n``
     - low
   * - ``status_epoch`` of ``net_top`` (LINK_STATUS[8])
     - 2 us after ``reg_rst_n`` and ``evt_unit_rst_n``
     - zero

Nothing is sent to the board, so it has no request to answer, and until the
first resync request it sends no stream traffic (doc/link_protocol.rst,
Addresses and ports). No frame may therefore leave it, and the stream epoch
must stay at 0. The transmitter decodes an unknown state as idle, so an
unknown packet offered to it can leave ``rgmii_tx_ctl`` low, which is why the
offer is judged as well. The epoch reaches reg through a word crossing whose
register holds no value until the first transfer after both releases.

The first offence of each port is printed as ``XCHECK <port> = <value> at
<time> us``, and the summary counts every offence seen. The
testbench also counts the SDRAM commands other than NOP, the writes and the
RGMII cycles with TX_CTL high, so a rule that was never exercised shows.

Running
~~~~~~~

The command ::

    make -C tb/top xcheck

elaborates the design (``xcheck-elaborate``, log in
``build/xcheck/elaborate.log``) and then builds and runs the testbench under
``build/xcheck/`` (``build.log`` and ``run.log``). It fails on a Yosys
error, an Icarus build error, a broken rule, a domain that is not released
or is reset again, a model's ``$fatal`` (the SDRAM and PLL models check
their own timing), when ``PASS xcheck_tb`` is missing, and when the Icarus
build and run together take longer than ``XCHECK_TIMEOUT`` (120 s). The
elaboration has its own limit (``XCHECK_ELABORATION_TIMEOUT``, 600 s) and
takes about 5 s. ``XCHECK_CHANNELS`` (2) sets the channel count of the top
and of the testbench, ``XCHECK_TIME`` (20) the check time in microseconds
after the last release, and ``XCHECK_DESIGN`` elaborates another tree.
``make test`` runs it as the step ``xcheck``.

Two channels is the smallest count that the top elaborates, and we use it
because of the simulation speed. Icarus evaluates the line flops at every
tdc edge, in reset as well, and tdc is released only at 108 us, so the
default run simulates 128 us. Of the former 163 s, about 37 s went to the
Icarus code generator on the flat module and about a quarter of the run to
the general TRELLIS_FF branches of the line flops. The build now takes about
3 s.

Last run
~~~~~~~~

``make -C tb/top xcheck`` was run on the working tree of dca1905 with the
changes described here (not a commit), on a shared machine with a load of
11 to 16 on 15 cores, and again on the working tree of c9a0af5 with the
change to ``shared_lookup.sv`` of the gate-level smoke test below (not a
commit) at a load of 7 to 9. It passes both times. The elaboration took
about 5 s, and the nine resets were released at the times in the table
above. The wall times below are those of the two runs in this order.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Run
     - Channels
     - Wall time
     - Result
   * - defaults
     - 2
     - 32 s, 16 s
     - pass, no unknown control output, no command other than NOP, no
       write, no TX_CTL high
   * - planted fault 1 below
     - 2
     - 21 s, 16 s
     - fail, ``XCHECK phy_reset_n = x at 2.743 us`` (the reg release)
   * - planted fault 2 below
     - 2
     - 21 s, 16 s
     - fail, ``XCHECK sdram_dqm = xx at 2.945 us``
   * - before the changes (36269fe), ``XCHECK_TIMEOUT=900``
     - 2
     - 130 s
     - fail, ``XCHECK sdram_dqm = xx at 2.945 us``

The planted faults are in copies of the tree outside the repository. In the
first, ``phy_reset_count`` of ``rtl/top/registers.sv`` has lost its
asynchronous reset and has no initial value. In the second,
``powered_up`` of ``rtl/event/sdram_controller.sv`` is set again whenever
``state`` is ``INIT_PRECHARGE``, without the ``rst_n`` term.

The ``sdram_dqm`` offence came from ``powered_up`` in
``rtl/event/sdram_controller.sv``. It has an initial value but no reset,
because it must survive a reset of the evt domain alone, and it was set at
every evt edge at which ``state == INIT_PRECHARGE``. The evt unit reset
(``evt_unit_rst_n``) is itself a flop, and it was unknown at the first two
evt edges (67.4 ns and 78.6 ns), because its reset synchronizer and the
request flop behind it started at X. ``state`` has a synchronous reset, so
it was unknown after the first edge, and ``powered_up`` loaded X at the
second. ``delay`` is loaded from it in reset, the power-up wait never ended,
``ready`` turned unknown and ``sdram_dqm`` with it at 2.945 us. In the
device every flop takes its configuration value, so ``state`` starts as
``INIT_WAIT`` and the resets start asserted. Icarus on the RTL hid the case,
because it treats ``if (state == INIT_PRECHARGE)`` with an unknown ``state``
as false.

Three changes cure it, and each gives the run the start that the device
has. ``state`` starts as ``INIT_WAIT``, ``powered_up`` is set only while
``rst_n`` is high, and the reset network starts as described above. With
``rst_n`` low from the second edge on, and ``state`` known at the first,
``powered_up`` stays 0 until the power-up wait has run. The ``rst_n`` term
also keeps a reset that lands on ``INIT_PRECHARGE`` from setting it before
the PRECHARGE ALL has left the pins. No further unknown control output
showed after the fix.

Earlier, without the elaboration, the RTL was run in a copy rewritten by
hand for Icarus and passed with 2 and 32 channels (148 s to 2,102 s),
because of the optimistic ``if``.

With the rules for ``udp_valid`` and ``status_epoch`` the run failed on the
tree of a61b71b, in 24 s, with ::

    XCHECK udp_valid = x0 at 3.023 us
    XCHECK status_epoch = xxxxxxxx at 4.890 us

There the stream destination of ``readout_pointers`` was unknown from the
first evt edges, so the sender's state and the packet FIFO turned unknown
after the evt release, while ``rgmii_tx_ctl`` stayed low because
``net_transmit`` decodes an unknown state as IDLE.

The run does not cover a frame from the PHY or a DAQ, and it ends before
the SDRAM power-up wait (200 us), so no SDRAM command other than NOP, no
write and no transmit cycle takes place, and the address, DQ and TXD rules
are not exercised. Hits, triggers, resets after power-up, clock loss and
register values other than the reset values are not covered either.

Line coverage
-------------

The sign-off asks that the testbench covers 90% of the RTL's lines. We
measure it over the top-level benches, that is every case of
``tb/top/cases/``, the short cases of ``tb/top/cases/top/`` (those of
``make -C tb/top top-cases``) and ``top_bench``, with Verilator's line
coverage (``--coverage-line``), and count the files of ``flow/rtl.f``. The
unit benches and the ``*_long`` cases are not included.

The front, system and link benches, the link bench with the 4 KB ring,
``case_bench`` and ``top_bench`` are built again under ``build/coverage/``
with the flags of ``system.mk``, ``case_bench.mk`` and ``top.mk`` plus
``--coverage-line``. ``tb/top/coverage_final.sv`` is bound into each bench
and writes the run's data from a ``final`` block through
``tb/top/coverage_final.cpp``, to the file named by ``COVERAGE_FILE``, so the
C++ sides of the benches are unchanged. A case with several seeds, such as
``top_quiet_start``, builds a new model for each seed, and every model after
the first writes a numbered file next to the named one
(``top_quiet_start-2.dat`` and so on). Every case runs on the binary of its
stage with the seeds and initial values of ``run_cases.sh``. A case with a
planted fault runs only on the clean binary, because the planted builds
differ only in the testbench. ``verilator_coverage`` merges the data files
and writes them as an lcov file, and ``scripts/line_coverage.py`` counts the
lines of each file. A line counts as covered when any instance ran it in
any run.

Run it with ::

    make -C tb/top coverage

which takes ``COVERAGE_PARALLEL`` (2) cases side by side and
``COVERAGE_TIMEOUT`` (900 s) per run. The verdict of each case is listed but
does not fail the target, which fails when the total is below 90%
(``COVERAGE_LIMIT``), when a run leaves no data file (a crash or a
time-out), when the lcov file has a line it does not parse, when a file of
``flow/rtl.f`` is in no bench, and when a file with a procedural block has
no data. Verilator gives no line points to continuous assignments,
instances and package declarations, so a file without a procedural block is
listed apart and left out of the total. With the data file of
``top_clock_loss`` taken out of the last run's data, the script fails with
``no coverage data from top_clock_loss``.

The last run was ``make -C tb/top coverage`` on 4742038. It took about
10 minutes on a machine shared with four place-and-route runs, and every one
of the 46 system cases, the 22 short top cases and ``top_bench`` passed. The
target fails with 3,275 of 3,679 lines, or 89.0%, below the limit. Seven files have no line points (the five
packages, ``channel_backend.sv`` and ``rgmii_tx.sv``). These nine files have
the lowest figures.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - File
     - Lines run
     - Lines missed
   * - ``rtl/event/event_crc.sv``
     - 0 of 14
     - all lie in functions that run only at elaboration
   * - ``rtl/calib/density_engine.sv``
     - 259 of 545
     - 263 lines from the 64th period block of a side on (758 to 1141):
       the sums, histogram bumps, phase and flatness checks, table build,
       scale writes and histogram clear. The rest are the dispatch of those
       steps, the table wait, an overflow marker on a pending injection and
       two period lanes.
   * - ``rtl/net/net_transmit.sv``
     - 77 of 95
     - 112 to 136 lie in a function that runs only at elaboration
   * - ``rtl/calib/pulser.sv``
     - 79 of 97
     - the burst, which is due once in 2\ :sup:`30` pulser cycles
   * - ``rtl/net/register_bus_master.sv``
     - 20 of 24
     - the time-out of a slave that never answers
   * - ``rtl/top/registers.sv``
     - 270 of 295
     - clock thresholds, the high word of ACTIVE_BANK and an engine swap
       into it, SETTLED_TRIGGERS, the lowest pulser interval, refused,
       read-only and unused-address accesses, a refused table access and
       one cut by an evt reset
   * - ``rtl/event/event_ring.sv``
     - 10 of 11
     - the count of reads beyond the ring's span
   * - ``rtl/net/readout_transmit.sv``
     - 41 of 44
     - a packet FIFO reset while the destination word is awaited, and the
       default state
   * - ``rtl/net/register_engine.sv``
     - 128 of 136
     - dropped requests (damaged, wrong session, no room for the reply)
       and a reply cut by a tx reset

The density engine holds 286 of the 404 missed lines, and they are the
reason the total is below 90%. A channel's calibration moves on to its
histogram only after 64 period blocks of each side, and the histogram
needs 2\ :sup:`m` accepted injections (4,096 at m = 12). The short cases
run for at most a few hundred microseconds, and ``top_pulser_traffic``,
with an injection every 9.2 us on average, sees 56 injections over all 32
channels in its 100 us, so no channel gets there. The same cause leaves
the table-build and swap flags of ``bergamot_top.sv`` (382 to 387) unrun.
Of the top-level cases only ``top_pulser_traffic_long`` (60 ms) reaches
these paths, and it is neither in CI nor in this target. The engine's unit
bench (``tb/calib/density_engine_tb.sv``) builds tables, but the unit
benches are not counted. The other files miss 144 lines between them, 4.0%
of the total.

The lines of functions that Verilator evaluates at elaboration count as
missed, which makes the figure slightly low. The measure says nothing about
toggles, branches or expressions.

Gate-level smoke test
---------------------

The sign-off asks that the testbench's smoke test passes on the synthesized
netlist. We run one short stimulus on the RTL and on the netlist of
``make synth`` (``build/flow/bergamot.json``, all 32 channels), record what
each does at the pins and require the two records to be identical. The
``top_bench`` C++ side cannot drive the netlist, because it reads and loads
internal signals (the tdc edges, the raw words, the ring writes, the
register port's quiet counter and the table RAMs), which synthesis renames
or removes.

``tb/top/gate_bench.sv`` holds ``bergamot_top`` with the SDRAM behind the
board delays of ``top_bench``. Its only look inside the top is
``sdram_dq_oe``, which ``sdram_model`` needs to check for contention and
which the netlist keeps as a net. Both sides take the parameters of the
netlist, which are the defaults.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Input
     - Stimulus
   * - clocks
     - 25 MHz oscillator, 40 MHz machine clock and 125 MHz PHY receive
       clock from the start, at unrelated phases
   * - hits
     - every channel from 112 us to 250 us, 300 to 2,000 ns apart and 6 to
       36 ns wide, from a generator per channel (``SEED`` 1)
   * - trigger
     - 40 ns pulses 1.5 to 4.5 us apart over the same span
   * - RGMII receive
     - idle, so no register is written and every setting keeps its reset
       value
   * - run
     - 330 us, so that the SDRAM power-up wait (200 us) ends and the events
       of the span are written

The register port cannot be used, because it ignores requests for 100 ms
after a reg reset, and the netlist keeps the release value of
``PHY_RESET_CYCLES`` (2^19 reg cycles), so ``phy_reset_n`` stays low.

The hits reach the line model of the model library through
``bergamot_line_add_pulse``, and the RTL side samples it with
``BERGAMOT_SIM_LINE`` as in the other benches. In the netlist,
``scripts/gate_netlist.py`` replaces the 192 first-rank flops of every line
(``g_channel[c].front.line.tap[t].first``) by one ``gate_line_rank`` cell of
``tb/top/gate_cells.sv``, which makes the same DPI call at the same clock
edge. The script fails unless it finds exactly 192 such flops on one clock
for each of the 32 channels. The carry chains stay in the netlist but drive
nothing. Yosys writes the result as Verilog (``build/gate/gate.v``).

The netlist is simulated with these models.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cells
     - Model
   * - LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4
     - the Yosys ECP5 library (``cells_sim.v`` under ``yosys-config
       --datdir``, read from there as a library)
   * - EHXPLLL, ODDRX1F, IDDRX1F
     - ``pll_sim.sv`` and ``ecp5_ddr_sim.sv``, as in the RTL benches
   * - DP16KD
     - ``tb/top/ecp5_ram_sim.sv``, written from the Yosys RAM mapping
       (``brams_map_16kd.v``). It covers the two modes that the netlist uses:
       18 bits wide with byte enables and read-before-write, and 36 bits
       wide with port A writing and port B reading, with or without the
       output register. It stops the run on other settings.
   * - MULT18X18D
     - ``tb/top/gate_cells.sv``, combinational only, which is how the
       netlist uses all 24
   * - ``$_TBUF_``
     - ``tb/top/gate_cells.sv``, the tristate drivers of the inout pins

Each run writes a transcript: every SDRAM command other than NOP at the
rising ``sdram_clk`` with bank, address and DQM, and the write data of a
WRITE, every change of CKE, ``rgmii_tx_ctl`` and ``rgmii_txd`` at both TXC
edges while TX_CTL is high, and every change of MDC, MDIO and
``phy_reset_n``. Every line carries its time in picoseconds, and the
transcripts are sorted before they are compared, because the order of
processes within one time step is free.

Run it after ``make synth`` with ::

    make -C tb/top gate-smoke

which builds both sides under ``build/gate/`` and runs them with a limit of
``GATE_TIMEOUT`` (3,600 s) each. It fails when the netlist is missing, on a
build error, a crash, a time-out or a model's ``$fatal``, when a
transcript lacks its last line, when the RTL run writes nothing to the
SDRAM, and on any difference between the transcripts. The first lines of
the difference are printed. The first microsecond of both transcripts is
left out of the comparison, because the RTL's flops start at zero in
Verilator and the netlist's at their configuration values (``sdram_cke``
starts low in the RTL and high in the netlist), so the pins may differ until
the resets are asserted.

The last run was ``make -C tb/top gate-smoke`` on the netlist of ``make
synth`` from the working tree of c9a0af5 with the change to
``rtl/evt/shared_lookup.sv`` described below (not a commit). It passes, with
all 314 transcript lines identical. Both sides wrote 15 events (272 WRITE
commands) and took every SDRAM command at the same picosecond.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Wall time
     - Peak memory
     - Note
   * - ``make synth``
     - 6 min 49 s
     -
     - one core
   * - ``gate_netlist.py`` and ``write_verilog``
     - 13 s
     -
     - 68 MB of Verilog
   * - Verilator and C++ compile, netlist side
     - 15 min 49 s
     - 5.2 GB
     - two cores
   * - run, netlist side
     - 43 s
     - 59 MB
     - 330 us simulated
   * - build, RTL side
     - 36 s
     -
     - two cores
   * - run, RTL side
     - 5 s
     - 39 MB
     -

Before the change the netlist dropped the event of the first trigger after
the SDRAM power-up wait, which the RTL kept, and every later event reached
the SDRAM at another time and from another address.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Netlist
     - Events
     - WRITE commands
     - Result
   * - c9a0af5
     - 14
     - 260
     - fail, 546 transcript lines differ, first WRITE at 207.462 us where
       the RTL's is at 203.551 us
   * - c9a0af5 with the change
     - 15
     - 272
     - pass, 314 lines identical

The cause is a Yosys mapping error, not our bench or the start values. The
round robin that picks the next window entry in each lookup group compares
every channel number with the current grant, as ``index_t'(c) >
grant_channel`` and ``index_t'(c) >= first_channel``. With
``-cmp2softlogic``, Yosys 0.69 maps a compare whose left operand is a
constant through ``cmp2softlogic.v``, and in that branch it passes the wrong
carry-in, so ``>`` becomes ``>=`` and ``>=`` becomes ``>``. In the netlist
the grant of every group therefore stayed on channel 1 after the reset,
where the RTL walks 1, 2, 3, 0. Entries were taken in another order, the
end marks reached the output buffers up to 245 ns earlier or 67 ns later
in the span we printed,
and the builder finished the event of the 31st trigger two cycles earlier
than in the RTL. Its room check then came one cycle before the free space
was loaded at the end of the power-up wait (``event_ring.sv`` holds it at 0
while the controller is not ready), and the event was dropped. The words
themselves were unchanged, because only the order within a group moved.
The same netlist would go into the device.

We found it with extra prints in copies of the bench outside the
repository, which write to the log and not to the transcript. They showed
the same SDRAM ready edge on both sides and the builder's events finishing
earlier in the netlist, then the output buffers' write pointers moving
earlier, and finally ``grant_channel`` of group 0 parting from the RTL at
2.913 us, the second cycle after the evt reset. ``shared_lookup``
synthesized alone and run beside its RTL in Verilator showed the stuck
grant within ten cycles. It was gone with ``synth_ecp5`` without
``-cmp2softlogic``, and ``eval`` on a four-line module with the two
compares gave the swapped results after ``techmap -map +/cmp2softlogic.v``
alone. The initial values of the four-state fixes are not involved. The RTL
transcript is the same with and without them.

The two compares now have the constant on the right, which the map handles
correctly. A scan of the whole design, elaborated and optimized up to the
point where the map runs, finds 48 compares with a constant left operand
before the change, all on these two lines in the eight groups, and none
after it. No step of the flow repeats that scan.

The comparison was checked on a planted fault. With bit 7 of every CRC word
inverted in a copy of ``rtl/event/event_crc.sv`` outside the repository, the
RTL side of that copy against the same netlist fails with 60 lines
differing. The netlist of c9a0af5 above is a second case that the check
catches.

The test does not show timing, since every cell has zero delay, nor the
delay lines before their first flop rank, which the line model replaces. It
does not use the register port or RGMII receive, and covers no reset after
power-up and no clock loss. The DP16KD and MULT18X18D models are our own,
written from the Yosys mapping files, and only the modes that the netlist
uses are modelled.

Shared lookup unit testbench
----------------------------

``tb/evt/shared_lookup_tb.sv`` drives the four channels of one
``shared_lookup`` at once and checks every word that it writes against a
reference inside the testbench. The reference is written from the formulas
and word layouts of doc/interface.rst (Lookup and walk correction, Event
format), not from the RTL, and it is checked against hand-worked hits before
the run starts. The testbench keeps its own image of each channel's table.
When the lookup takes an entry, we turn it into its expected result from that
image and the constants of the channel's open window, and queue it for the
channel. Results are compared in order per channel, and the order among
channels is left free.

The lookup writes into a model of its output buffer in the testbench. The
model keeps a queue of words for each channel and gives the lookup the same
``room`` as ``output_buffer`` does. ``room`` is registered from the count
that the segment will hold in the next cycle, so it is high while the
segment holds at most 126 words. It is low while ``rst_n`` or the buffer's
copy of it, one cycle later, is low, and that copy empties every segment. A
builder stand-in takes the oldest word of a channel with a probability drawn
for each phase, and the word taken is compared with the channel's next
expected result. Each channel is drained on its own, not in the builder's
order. An ``output_buffer`` of four channels runs beside the model on the
same writes and the same words taken (``read_advance``), with no trigger
released and no RAM read, and its ``room`` and word count must equal the
model's in every cycle. The block RAM contents, the SECDED code, the trigger
tags and ``output_reader`` are tested by ``output_buffer_tb`` (Output
buffer, window settings and upsets in evt, below), so no upset is planted in
an output buffer word here.

Every port is sampled at the falling clock edge, and the testbench changes
its inputs 1 ns after the rising edge. Besides the words, the monitor checks
the port rules in every cycle:

* an entry is taken only while the channel's segment holds at most 126
  words, and not earlier than 12 cycles after the channel's window entry,
* the lookup never writes a word for a channel whose ``room`` is low, and no
  segment ever holds more than 127 words,
* ``room`` and the word count of every segment agree between the model and
  ``output_buffer``,
* a kept hit is written 12 cycles after its entry is taken, and a status or
  end word 1 or 2 cycles after,
* no two hits are taken in consecutive cycles,
* ``table_done`` comes only while the channel's request is held, or in the
  access of a request held for one cycle, so a request is served exactly
  once,
* from the second clock edge of a reset on, no entry is taken, no word is
  written, and neither ``table_done`` nor an error pulse comes.

Expected results
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Entry
     - Result
     - Counted table reads
   * - window
     - none
     - nine: codes 192 to 197 of bank 0, then 198, 199 and 200 of the
       window's bank
   * - hit
     - kind 1 and the hit word when ``0 <= t_rel < W << 11``, otherwise none
     - two: the leading entry and the trailing entry (the second read of the
       leading entry is not counted)
   * - status
     - kind 2, bits 53:52 from bits 1:0 of the entry word, bit 51 the
       window's flag, zeros below
     - none
   * - end
     - kind 3, all zeros
     - none

A window's flag is set when bit 0 of code 198 is clear or when any of its
nine reads has a double error. Bit 53 of a hit word is the window's flag, a
double error in the leading entry, or a double error in the trailing entry
of a hit that has a trailing edge. A single error is corrected and pulses
``single_error`` of the channel. A double error pulses ``double_error`` and
passes the stored data bits on uncorrected. Reads through the table port
report ``{detected, corrected}`` in ``table_error`` and give no pulse. The
testbench counts the pulses and compares the counts at every point where no
entry is in flight.

Stimulus
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Phase
     - What is driven
   * - power-up
     - every word of the four tables is read before any write (data 0, 0x008
       at code 200 of both banks, no error). Entries, coefficients and
       calibrated flags are then loaded, but never words 199 and 200, and 20
       windows a channel run with S = 0x8000 in both banks.
   * - window edges
     - walk = A = -100, S = 0x8000 and W = 12, hits at ``t_rel`` = -1, 0,
       24575 and 24576 on every channel, between status and end entries
   * - random
     - 100 to 150 windows a channel with W = 12, 1, 511 and a random width
   * - stall
     - nothing is taken from one channel's segment until it holds 127
       words, and then for 4000 more cycles, each channel in turn. The
       segment must still hold 127 words at the end. Every other channel
       must give at least 4 results in those 4000 cycles, and at least half
       of what it gave in the 4000 cycles before the stall.
   * - table collisions
     - 40 rounds of table writes and reads started in one cycle on all four
       channels or on two, while entries flow
   * - upsets
     - planted upsets with no table request while entries flow, then one
       single upset in the coefficients and one in the scale words of each
       channel under random traffic with table requests
   * - reset
     - a reset of about 8 cycles in random traffic, a window entry held on
       every channel through it, table reads raised on channels 0, 1 and 3
       in the first cycle after the release (for one cycle only on channel
       0), and 64 words a channel read back
   * - after reset
     - 100 random windows a channel

In random traffic a window has 0 to 12 hits (13 to 40 one time in ten), a
status entry with flags 1 to 3 one time in four, and always an end entry. A
hit has codes from 1 to 191, no trailing edge one time in five, a random ToT
coarse value, and a distance within three cycles of the window three times
in four and anywhere in its 11 bits otherwise. Half of the entries follow the
one before back to back. The builder stand-in takes a channel's word with a
probability drawn for each phase. Before one window in six a channel waits
until its results are out and then gets new A, B and Cq over their full 18
bits, new calibrated words, new scales for both banks and eight new entries.
The scales lie between 0x7000 and 0x9000, or anywhere in 16 bits one time in
four, and bits 11:4 of word 200 are written at random.

Each channel's table requester runs in the middle of the lookups. It reads
random words, writes new values to words that no lookup reads (polarity 0
codes 0 and 201 to 255, codes 192 to 197 of bank 1, polarity 1 codes 0 and
192 to 254) and rewrites every other word with the value it holds. A hit may
read either the old or the new entry of a word being written, so the words
in use never change value under traffic. Every request in traffic is held
until ``table_done``.

Upsets are planted by flipping bits of the stored word through the
hierarchical path ``dut.g_table[c].table_ram``. The path is the macro
``TABLE_WORD``, which the make file replaces (``TABLE_WORD=...``) for a
design that keeps its RAM elsewhere. Each channel gets single upsets in A, in
a check bit of word 200 and in one leading and one trailing entry, and double
upsets in one leading and one trailing entry, and then a double upset in each
of the nine window constants in turn. Polarity 1 code 255 is never upset, so
whether a hit without a trailing edge reads it is left open.

Running
~~~~~~~

The command ::

    make -f tb/evt/shared_lookup.mk

builds the testbench with Verilator under ``build/evt_shared_tb/`` and runs
it with seeds 1 to 8 and random initial values (``+verilator+rand+reset+2``),
then once with seed 1 and every undeclared initial value at all ones. The
build takes about a minute and a half and each run a few seconds, because
the C++ is compiled at ``-O0``. The target fails unless every run prints ``PASS
shared_lookup_tb``, prints no ``FAIL`` line and exits with status 0.
``LOOKUP=`` and ``BUFFER=`` build other copies of the lookup and the output
buffer, ``SEEDS=`` sets the seeds and ``BUILD=`` the folder. The logs are ``build.log`` and
``run_<seed>_<values>.log``.

Planted faults
~~~~~~~~~~~~~~

The current version was seen to fail on the three bad inputs below. The
copies of the RTL were made under ``build/`` and passed with ``LOOKUP=`` or
``BUFFER=``, and each run used ``SEEDS=1``, so seed 1 ran with both kinds of
initial values.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Failing checks
   * - ``room`` left out of ``entry_open`` in ``rtl/evt/shared_lookup.sv``
     - entry rule, ``room`` and segment bound in the stall of channel 2 (an
       entry taken with 127 words waiting, a write without ``room``, 128
       words in the segment), then the stall's own checks
   * - ``ROOM_MOST`` of ``rtl/evt/output_buffer.sv`` set to 125
     - ``room`` of the model and of ``output_buffer`` differ in the stall
       of channel 0, once the segment holds 126 words
   * - every planted table upset sent to channel 0
       (``TABLE_WORD='dut.g_table[0].table_ram[address]'``)
     - result words, error counts and table port reads from the first
       planted upsets on

The faults below were seen to fail an earlier version of the testbench,
whose lookup still had a result port for each channel, with seed 1. They
were planted in a private copy of ``rtl/evt/shared_lookup.sv`` from the
working tree of that time (not a commit) and have not been run again on the
current version.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - First failing check
   * - S read from the other bank (codes 199 and 200)
     - result words, from the window edges on
   * - leading and trailing codes swapped in the result
     - result words
   * - a channel with a waiting result still claims the arbitration
     - stall, the other channels give 0 or 1 result
   * - entry taken while the channel's result waits
     - entry rule and stability
   * - a channel's next entry taken while one is in flight
     - result words and stability
   * - window entries give a result
     - result with nothing expected
   * - status flags swapped
     - status words
   * - window cut at ``<= W`` instead of ``< W``
     - window edges, a hit at ``t_rel`` = 24576 kept
   * - a result cleared by another channel's ``result_ready``
     - result words and stability
   * - a waiting table request forgotten
     - table access never done
   * - a held request served again every cycle
     - ``table_done`` without a request
   * - write data taken from channel 0
     - table read-back
   * - word 200 powers up as 0x004
     - power-up read of code 200
   * - the read of code 200 not counted
     - counts after the upset entries
   * - table port reads counted
     - counts after the port reads
   * - a double error in the leading entry not flagged
     - result words with upsets
   * - a double error in the scale words not flagged
     - result words, upsets in codes 199 and 200
   * - error counters not reset
     - counts at power-up and counts kept in reset
   * - ``entry_ready`` not gated by the reset
     - entry taken in reset
   * - window entry taken in the first cycle after a reset is dropped
     - result words after the reset

Last run
~~~~~~~~

The last run was ``make -f tb/evt/shared_lookup.mk`` on the working tree
after the rework of the output buffer into ``output_buffer`` and
``output_reader`` (not a commit). All nine runs pass, and the longest table
access was 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Results per channel
   * - seed 1
     - 3860, 5022, 5078, 3899
   * - seeds 2 to 8
     - from 3715 to 5340
   * - seed 1, initial values all ones
     - 3860, 5022, 5078, 3899

The run with every undeclared initial value at all ones gives the same
results per channel as seed 1 with random initial values.

No entry is taken in the first cycle after the reset in this version. The
entry offered there is held and taken a few cycles later, and its results
are right.

Not covered yet
~~~~~~~~~~~~~~~

The testbench does not cover the RTL output buffer or its reader, which
``output_buffer_tb`` tests, a table request held across a reset,
``window_width`` changed while entries are in flight, the hit rates of the
specification, or any other value of ``CHANNELS`` than 4. Whether a hit without a trailing edge reads and counts polarity 1 code
255 is not checked, and the bank input of hit, status and end entries is
always the window's bank, as the matcher drives it.

Table scrubber
~~~~~~~~~~~~~~

``tb/evt/scrub_tb.sv`` (``make -f tb/evt/scrub.mk``, seeds 1 to 3 in CI)
plants 6 single and 3 double errors in each channel's table, in words that
no lookup reads, and runs hits and table accesses on all four channels for
one scrub period and 2,000 cycles. It checks every written word and the
12-cycle hit latency against ``tb/evt/lookup_reference.sv``, every word of
the four tables at the end (single errors corrected, double errors left in
place), exactly one error pulse per planted word, and a register write
made in the cycle of the scrub read of a word with a single error, which
must return the corrected word with error 00 and stay in the RAM. With
the write-back turned into a read, or without the hold on the table port,
seed 1 fails (runs/lookup_rework.md). ``shared_lookup_tb`` follows the
scrubber's reads and writes in the DUT, so its pulse counts include them.

Matcher in lockstep
~~~~~~~~~~~~~~~~~~~

The default goal of ``tb/evt/matcher.mk`` also runs the matcher bench in
lockstep. The matcher of 2e9a7c7 (``tb/evt/matcher_reference.sv``) sits
beside the one under test on the same buffer and inputs, and the run fails on
any evt cycle in which an output differs. The read address is compared only
with a read. A change that is meant to move a matcher cycle must replace the
reference in the same commit. The matcher with registered word verdicts of
895419b ran 1,848,898 to 1,936,519 evt cycles on three seeds with no
difference, and a planted mutant of it (no read while a word is in flight)
differed in 337,254 of 408,439 cycles. The matcher of 2e9a7c7 with its ready
flag as a flop ran 1,935,159 cycles with no difference.

The present matcher takes the window start, the retire flag, E_early and
W + E_late from held inputs instead of its own registers. The bench drives
them as the design does: the window start and the retire flag load with the
trigger pulse, the settings copies load at the release, with the pulse or one
cycle later at random, and the bench also writes the settings while a trigger
is in the matcher (about 640 times a seed). The reference gets the same
copies. Seeds 1 to 6 ran 1,811,896 to 1,923,775 evt cycles each with no
difference. Planted, the window end plus one differed in 1,460,761 of
1,861,554 cycles, an aging round after every second hit in 1,840,382 of
1,901,887, and feeding the matcher the registers instead of the copies in
1,384,248 of 1,866,175.

The matcher now takes the widened window's first sample and the sample past
its end from the group copy in place of E_early and W + E_late, and
registers its word verdicts. The bench forms both from its held copies and
the window start, so the reference still sees E_early, W and E_late. Seeds
1 to 3 ran 1,833,895, 1,857,999 and 1,881,352 evt cycles with no
difference. Planted, a window start test against ``ws`` instead of the
widened start differed in 1,842,934 of 1,866,250 cycles (seed 1), besides
767 errors against the model. A stop test without its
guard for words below ``ws`` gave no difference in 1,833,895 cycles,
because no flag scan in the bench reaches a word some 500 cycles or more
below its window start.

The entry register now follows the returned words while it is to be empty,
and the matcher keeps no register for ``d``. No cycle moves, but the entry
word differs from the old one while ``entry_valid`` is low. The reference
lets its entry register follow the returned words in the same way, so the
compare still covers every bit in every cycle, and it still loads a pushed
hit from its own word and distance. Seeds 1 to 3 ran 1,833,895, 1,857,999
and 1,881,352 evt cycles with no difference. Planted, an entry register
that does not follow the words in the cycle in which the lookup takes an
entry differed in 21,009 of 1,833,895 cycles (seed 1), besides 76 errors
against the model.

The matcher now asks for its window entry only at the first hit that the
scan finds, or at a flag without a hit, and ends the copy pass at the last
hit that the scan counted. The reference follows both rules, and the entry
check of the bench requires that a window entry be followed by a status or
a hit entry and that a trigger with neither give its end entry alone.
Seeds 1 to 3 ran 1,882,579, 1,856,920 and 1,896,048 evt cycles with no
difference. Planted, a copy pass that ends one hit early differed in
1,751,742 of 1,927,408 cycles (seed 1), besides 976 errors against the
model. The matcher of dca1905 failed the entry check on seed 1 with 1,830
errors, and each one printed was a window entry followed by the end entry.

Trigger books across the count wrap
-----------------------------------

``tb/evt/settle_wrap_tb.sv`` runs ``trigger_settle`` alone with its
crossings, because the 16-bit issued count wraps only after 65,536 events,
which no other bench reaches. A stand-in for the dispatcher issues one event
16 evt cycles after every trigger edge it sees, and retired events asked for
by reg one a cycle, answering once they are all out, as the dispatcher does.
Its armed flag rises about 65 evt cycles after the tdc request falls.

The bench sends 65,535 triggers 25.3 ns high and 25.3 ns low, two more to
cross the wrap, holds the tdc request for 2,000 reg cycles as at a clock
loss, releases it and sends ten more. After each step ``settled`` must rise
within 400 reg cycles, TRIGGER_COUNT must equal the triggers sent, and no
retired event may be asked for, because every trigger was issued in step.
SETTLED_TRIGGERS must read 0 at the end. It runs as ``make -C tb/evt
settle_wrap`` (the step ``unit-evt-backend`` of ``make test``) in about 6 s
with the build.

Output buffer, window settings and upsets in evt
------------------------------------------------

Three more Verilator testbenches in ``tb/evt`` check the output buffers and
the units around them. They are written from doc/interface.rst (Output
buffer, Shared lookup, Registers, Event format) and from Latency buffer and
matcher in the specification, and every expected value comes from a
reference inside the testbench. Each has its own make fragment, which builds
under ``build/`` (``BUILD=`` moves it) and takes the RTL from ``DESIGN=`` when
given. Every seed runs with random initial values, and a run passes only
with a PASS line, no ERROR or FAIL line and exit status 0.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Command
     - Design under test
     - Checks
   * - ``make -f tb/evt/output_buffer.mk``
     - one ``output_buffer`` of four channels (seeds 1 to 4) and one of
       three, as for a remainder group (seed 1)
     - the reader's read in every cycle and its word three cycles later,
       ``room``, word order, upsets, resets in traffic
   * - ``make -f tb/evt/settings.mk``
     - ``backend_array`` of eight channels and ``event_builder``
     - W, E_early and E_late written while a trigger is matched, triggers
       released while the builder holds an earlier one, every event word
   * - ``make -f tb/evt/upsets.mk``
     - the same
     - upsets in latency-buffer and output-buffer words, seen in the
       events, the error counters and the channels' flags

Output buffer
~~~~~~~~~~~~~

The lookup stand-in takes an entry for a channel only in a cycle with
``room`` high and none of the channel's entries inside, and writes the word
1 to 12 cycles later. The builder stand-in has a holding register for each
channel and drains one channel up to its end mark before it moves to the
next. It empties the register with a probability that changes between
phases (100%, 40% and 3%), and not at all while the segments fill. From the
words written before a cycle, the holding registers and the reads of the
three cycles before it, the testbench works out which channel the reader must
read in that cycle, and it expects exactly that channel's oldest word with
``hit_valid`` three cycles later. This one reference covers the priority,
the latency, the single read in flight and the rule that a word only goes to
a free holding register. ``room`` is compared in every cycle with the words
the segment holds, a word counting as gone at its read, and every segment
must hold exactly 127 words once the builder has stopped for 2,000 cycles.

Upsets are flipped in words that wait behind the head of their segment. The
word is found in the RAM by its data bits through the macro ``OUTPUT_WORD``,
which ``OUTPUT_WORD=`` replaces for a design that keeps its RAM elsewhere. A
single upset must come out corrected with ``single_error``, and a double
upset as stored with ``hit_error`` and ``double_error``. Double upsets leave
the kind bits alone, so the end marks keep their places. Three resets of 1 to
6 cycles fall in traffic, one of them with writes offered while it is held,
and a word is written in the first cycle after each reset.

Window settings
~~~~~~~~~~~~~~~

The tables are zero apart from walk A (+5120 u on even channels and -5120 u
on odd ones) and the calibrated flag, so a hit's ``t_rel`` is ``d x 2048 -
A``. Each hit then shows whether the widening copied it and whether the exact
cut kept it, at both ends of the window. Each of 60 rounds sets W (16 to 40),
E_early and E_late, writes a hit in every sample near the edges of the first
trigger's window, and changes W, E_early, E_late or all three as soon as that
trigger's first word reaches the builder's port of channel 1. The testbench
checks that the write came at least 40 evt cycles before channel 0's end mark
of the same trigger. A second trigger follows 56 to 300 cycles after the
first, so it is stamped before or after the write. The first event must
follow the old settings and the second the new ones, and the events are
checked at the builder's ring port with their header, trailer and CRC.

A last round holds the builder's trigger port closed (the testbench drops
``trigger_valid`` and ``trigger_ready`` between the two) and sends three
triggers 80 tdc cycles apart with W = 24. All three must reach the
matchers (``match_valid`` in ``backend_array``) before the builder takes
the first, and their events must come out whole and in order once the
port opens (DR54). On the tree of 4e8a720, where the dispatcher waited
for the builder, only the first trigger was released, and the other two
were retired for lying beyond the reach after the 2,000-cycle wait and
came out without hits.

Upsets
~~~~~~

The system and top benches have no way to plant an upset in a latency-buffer
or output-buffer word, so this check runs on ``backend_array`` and
``event_builder``. Each of 80 rounds sends one trigger (W = 12) with a hit in
every sample of the widened window on all eight channels. The rounds take
turns with no upset, a single upset in a latency-buffer word, a single upset
in an output-buffer word and a double upset in an output-buffer word, always
in a kept hit of a random channel. The word is found by its data bits
(``LATENCY_WORD``, ``OUTPUT_WORD``) at the first edge after it is written,
before it can be read. After each event the testbench checks that

* every event word is as expected, except the doubly damaged word, which
  comes as stored, and that bit 0 of the CRC is inverted after an
  output-buffer double upset and only then,
* ``buffer_single_errors`` moved after a latency-buffer upset and only then
  (a buffer word is read more than once, so the step is not fixed),
  ``output_single_errors`` or ``output_double_errors`` moved by exactly one
  after an output-buffer upset, and no other count moved,
* ``single_seen`` and ``double_seen`` hold exactly the channels upset so far.

``bergamot_top`` shows these ports as EVT_STATUS[10], EVT_STATUS[12] and bits
16 and 17 of EVT_STATUS[16 + n]. The register window itself is not read here.

Planted faults
~~~~~~~~~~~~~~

Each fault was planted in a copy of the working tree's RTL outside the
repository and run with seed 1. Every one made its testbench fail.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Fault
     - Testbench
     - First failing check
   * - ``room`` high up to 127 words held
     - output_buffer
     - room with 127 words held
   * - the highest waiting channel read first
     - output_buffer
     - reads against the reference
   * - ``single_error`` never raised
     - output_buffer
     - error pulses of a word with a single upset
   * - reads in flight not cleared by the reset
     - output_buffer
     - a word out with no read, right after power-up
   * - group copies of the settings loaded in every cycle
     - settings
     - first and second events, in rounds that change E_late only too
   * - CRC bit 0 not inverted for a back end's uncorrectable word
     - upsets
     - CRC of every output-buffer double upset
   * - latency-buffer errors left out of ``single_seen``
     - upsets
     - flags after the first latency-buffer upset

A reader that ignores ``hit_ready`` was stopped first by the assertion inside
``output_buffer.sv``, before the testbench's own check.

Last run
~~~~~~~~

The first runs were on the reworked evt units before the lookup kept W
(not a commit), the second on the tree of the commit that adds these
testbenches. Each fragment takes about 30 s with the build.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Testbench
     - Result
     - Note
   * - output_buffer
     - pass
     - five runs, 6,246 to 6,672 words and 123,573 to 169,028 room checks a
       run
   * - settings, first run
     - fail
     - seeds 1 to 3 each, 15 of 120 events wrong, all first triggers
   * - settings, second run
     - pass
     - seeds 1 to 3, 120 events, 9,616 to 9,976 hit words and 60 writes
       inside a trigger a seed
   * - upsets
     - pass
     - seeds 1 to 3, 7,680 hit words and 20 rounds of each kind a seed, 176
       to 191 latency-buffer corrections counted for 20 upsets

In every failing event of the first run, the first trigger gained or lost,
on some channels, the last hit that its matcher copied, as if that hit had
been cut with the new W. Only rounds that change W failed, and every second
trigger passed. The lookup took W for the exact cut when a hit finished, up
to 13 cycles after its entry, from the group copy. A matcher is ready as
soon as its last hit is in its entry register, so the next trigger could be
released and the copy reloaded while that hit was still in the lookup. The
lookup now takes W with the window entry and keeps it with the window's
other constants (DR45 in doc/design_review.rst).

Not covered yet
~~~~~~~~~~~~~~~

A double upset in a latency-buffer word is not planted, because the
interface flags the window as overflowed but leaves open whether the damaged
hit is copied. The testbenches do not read the EVT_STATUS window, change L,
drive counters to saturation or check the lookup's side of ``room``, and
``settings_tb`` is not compared with the C++ model, because the model bench
connects ``channel_backend`` without the group copies. ``make test`` runs
the three fragments as the step ``unit-evt-buffers``.

Code-density engine unit testbench
----------------------------------

``tb/calib/density_engine_tb.sv`` drives one ``density_engine`` with the
calibration words that the model's calibration bench produces, and compares
every verdict, every finished histogram and every table write with the
model's ``ChannelEngine``. The pulser is not in the bench. The words and the
expected results are written by ``tb/calib/engine_case.cpp``, which is
linked with the model library and run at test time, so no case file is
committed.

Streams and expected results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator rebuilds the calibration bench of ``model/src/run.cpp`` from
the model's public classes, because that bench is private to its file. Each
channel has its own line with uneven taps, 4 MHz of physics, its own pulser
and front end, and every injection runs samples ``k_t - 8`` to ``k_t + 12``
through the front end and the bundle register. We keep the words that the
matcher passes on, that is the markers and the hits whose leading sample lies
in the injection span, and write them in buffer order.

The engine has no port for the write side's sample, so it judges an
injection when the channel's next marker comes, or a word aged 16 to 1023
(doc/interface.rst, Code-density engine ports). The model's calibration bench
judges by time instead. The generator therefore feeds a ``ChannelEngine`` per
channel word by word with the port's rule, calls ``set_histogram_enabled``
before each judgement and ``clear_histograms`` when a channel's histogram
starts, and records what comes out. For channels 0 and 3 at the typical
corner, seed 1 and m = 12, the verdict counts are those that
``bergamot_model calibrate --m 12 --channel N`` prints.

The model keeps only the latest period scales, while the engine writes both
banks' scales at every completed period block. The generator follows the
period blocks itself and checks its sums against the model's at every
block. It also keeps each bank's ``P_cal`` and the active bank, because both
outlive an evt reset and a fresh ``ChannelEngine`` does not.

A stream line holds the channel within the engine, the raw word, its sample
and flags for a burst word, for a word that waits until its channel is
``gate_channel`` with ``gate_enable`` high, and for a word that follows an evt
reset. The expected file holds the verdicts, the scale writes, the finished
results and the table writes of each channel in order, for M = 2^12.

Cases
~~~~~

An engine calibrates its channels in order from its channel 0, so every
case starts there.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Case
     - Channels, corner, seed
     - What happens
   * - ``typical_engine0``
     - 0 to 3, typical, 1
     - four tables built into bank 1
   * - ``fast_engine1_reset``
     - 8 to 10, fast, 3
     - channel 8 has a commensurate pulser and is refused (``empty_bin``),
       channel 9 is built, the engine is reset while channel 10 collects,
       then channel 8 is refused again and channel 9 gets its second table
       in bank 0, with the ``P_cal`` of bank 1 kept through the reset
   * - ``slow_engine2``
     - 16 to 21, slow, 2
     - six tables built into bank 1
   * - ``typical_engine3_sweep``
     - 24 to 31, typical, 4
     - all eight tables, then a commensurate histogram on channel 24
       refused while its first table stays, and a second table for channel
       25. A burst of 128 injections a channel comes after every 1000
       histogram injections.

Checks
~~~~~~

The bench answers every table access after 4 to 12 cycles and every swap
after 0 to 3 cycles, leaves a gap of 1 to 4 cycles after one word in eight,
and puts random data on the words of the channels that are not offered. It
raises ``burst_active`` 4 cycles before it offers the first word of a
burst, and drops it 4 cycles before the next word that is not. Before a reset it waits until the table and swap
ports have been quiet for 200 cycles, holds ``rst_n`` low for 8 to 16
cycles and offers the next word from the reset on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - verdicts
     - every ``judged`` pulse equals the model's next verdict of its channel,
       and no channel is judged more often than in the model
   * - finished
     - status, polarity, code and low codes equal the model's, histogram by
       histogram
   * - table writes
     - the writes of a channel are an interleaving of its build writes (387
       a table, in the order of doc/interface.rst) and its scale writes (4 a
       period block), word for word, and none is missing at the end
   * - table port
     - address and data held until ``table_done``
   * - swaps
     - only after the table's last write, to the bank the model built, never
       to the active bank, once for each built table
   * - table image
     - codes 0 to 198 of both banks equal the uniform table they start with,
       changed only by the model's builds, so a refused histogram leaves the
       old table
   * - reset
     - no word taken in reset or within 512 cycles after it, no
       ``table_request`` or ``swap_valid`` from the second cycle of a reset
   * - RAM errors
     - no ``double_error`` pulse, and no ``single_error`` pulse unless
       upsets are planted

Running
~~~~~~~

The commands ::

    make -f tb/calib/calib.mk calib
    make -f tb/calib/calib.mk calib-planted

build the model library, the generator and the bench under ``build/calib/``
(``CALIB_BUILD=`` moves it), write the cases into ``build/calib/cases/`` and
run each case with seeds 1 and 2 (``SEEDS=``). One more run of
``typical_engine0`` (seed 3, ``+upsets=2000``) flips one bit of a random word
of the engine's RAM about every 2000 cycles, through the macro
``ENGINE_WORD`` (``dut.ram.memory``). A word stays upset until the engine
writes it and is not upset again before, so every upset stays single, and
every result must be the same as without upsets. A run passes only with a
``PASS density_engine_tb`` line, no ``FAIL`` line and exit status 0.
``ENGINE=`` names another engine source. A run takes ``+trace=FILE`` to list
every word taken, verdict, finish, write and swap with its cycle.

``calib-planted`` passes only when the bench fails on every planted input
with the error expected for it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plant
     - Error seen
   * - ``table_word``: code 100 of the falling table of channel 3 changed to
       0xFFF in the expected file of ``typical_engine0``
     - ``channel 3 write 364 <= 529 unexpected at build 292 of 387``
   * - ``m_plus_one``: ``typical_engine0`` with ``m_log2`` = 13
     - ``channel 0 finished 0 histograms, model 1``
   * - ``double_upsets``: ``typical_engine0`` with two neighbouring bits
       flipped in each upset
     - ``RAM error pulse (single 0, double 1) after 13 upsets of 2 bits``

Four engines
~~~~~~~~~~~~

``make -f tb/calib/calib.mk calib-four`` builds the same bench around
``tb/calib/engine_lane.sv``, which puts a ``density_engine`` with ENGINES =
4 behind the ports of one engine. The bench's eight channels go to the
engine chosen with ``+engine=``, and the other three engines see no words.
Each case runs on the engine of its name with seed 1, and
``typical_engine0`` runs once more on engine 2 with ``+upsets=2000``, so
the rows of every engine in the shared RAM, its twin initialization and the
engine number in the row all meet the model's tables. The reset check
waits 1024 cycles there, and a result whose channel number names another
engine stops the run. ``calib-four-planted`` leaves the twin write out of
the initialization, so the rows of engines 2 and 3 start at zero, and
``slow_engine2`` on engine 2 must fail.

On the working tree of 34073c0 all five runs passed in 1 min 8 s with the
build. The four engines take more cycles than one (3,807,443 against
2,253,721 cycles for ``typical_engine0`` with seed 1), because the token passes the 24
channels that offer nothing. After the evt reset of ``fast_engine1_reset``
the first word was taken 1033 cycles later, and the upsets run planted
1,540 single upsets and saw 1,565 ``single_error`` pulses. The plant was
caught at ``channel 0 judgement 0: verdict 5, model 0``. A change of the
engine number in ``judged_channel``, tried once by hand, stopped the run
at the engine-number check.

Last run
~~~~~~~~

Both targets were run in one ``make`` with ``CALIB_BUILD`` in a private
folder and ``ENGINE`` pointing at a copy of ``rtl/calib/density_engine.sv``
taken from the working tree of 4e8a720, where the engine is not yet
committed (SHA-256 872849a9...). All nine runs passed and all three plants
were caught, in 1 min 45 s with the Verilator build. Both seeds gave the
same counts. The run with upsets planted 882 single upsets and saw 891
``single_error`` pulses, so some upset words were read more than once
before the engine wrote them.

.. list-table::
   :header-rows: 1

   * - Case
     - Words
     - Judgements
     - Histograms (built)
     - Table writes
     - Swaps
     - evt cycles, seed 1
   * - ``typical_engine0``
     - 64,709
     - 23,962
     - 4 (4)
     - 2,020
     - 4
     - 2,048,117
   * - ``fast_engine1_reset``
     - 68,237
     - 26,638
     - 4 (2)
     - 1,146
     - 2
     - 2,155,518
   * - ``slow_engine2``
     - 101,959
     - 35,119
     - 6 (6)
     - 3,282
     - 6
     - 3,176,297
   * - ``typical_engine3_sweep``
     - 305,228
     - 112,212
     - 10 (9)
     - 5,807
     - 9
     - 8,763,447

After the reset the first word was taken 512 cycles after ``rst_n`` rose.
An earlier working copy of the engine wrote one scale group per histogram,
just before its finish, instead of one per completed period block, and the
bench failed it on every channel (``scale 0 of 120`` on channel 0 of
``typical_engine0``). Two more inputs were tried by hand and failed as
expected: ``burst_active`` held low in the sweep case (a table written from
a histogram that counted burst injections), and expected scales computed
with ``P_cal`` forgotten at the reset in ``fast_engine1_reset``.

Not covered yet
~~~~~~~~~~~~~~~

The bench does not plant upsets in the engine's flops, change ``m_log2``
between histograms, use any M but 2^12, or produce a ``full_bin``,
``lattice`` or ``phase_bias`` status. Counter saturation, swaps held off
for long, a reset during table writes and an engine fed by the real
matcher, with its aging delays and the words of all eight channels
interleaved in time, are not run. Each channel's burst injections come
from their own pulser that starts after the channel's latest injection, so
a channel's sample indices go back when its histogram injections resume
after a burst. The engine uses only ages modulo 2048, so this changes
nothing it sees, but the stream is not one continuous time line. ``make
test`` does not run the fragment yet.
