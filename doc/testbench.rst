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
     - coarse counter and 32 ``tdc_channel`` (line, encoder, pairing, queue)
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
tables are loaded through the per-channel table port of ``backend_array``
rather than through the register block, and the register bus of ``net_top``
ends in a C++ register slave (256 words, SCRATCH at 0x0003). The matching
registers, banks and period scales are driven as working copies. In
``link_bench`` the network configuration is tied to its defaults.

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
count). The back-end model gets the raw words that the RTL wrote, with their
full sample index, the triggers stamped from the input times (the count of
the edge at which the first synchronizer flop takes the trigger), the same
table contents, each channel's bank at the moment its matcher started the
trigger, and the bank's period scale. It then builds every event with
``build_event``.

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
       and no trigger retired for lying beyond the 896-cycle reach
   * - ``system_stalls``
     - the ring takes a word in 35% of evt cycles (SDRAM busy)
   * - ``system_ring_full`` (DR9)
     - a 400-byte ring and a 40 us DAQ pause: whole events dropped, the gap
       reported in the next header, no drop while there was room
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
   * - ``link_case_<name>``
     - the message sequence ``tests/cases/link/<name>.txt`` played against
       the board as doc/link_protocol.rst describes, with every data payload
       checked against the builder's events. An event of n bytes is a
       trigger with L = 2 whose window holds (n - 16) / 8 pulses

Not covered yet
---------------

The cases do not yet cover a reset of the pulser domain, an evt reset in
``link_bench`` under traffic (only ``link_case_readout_reset`` resets evt
there), register accesses refused during the quiet time or with status 3,
an access placed in the first cycle after an evt, reg, tx or rx reset ends,
the engines and the scrubber, and the clock loss of DR6, DR7 and DR19.
Triggers are kept away from the evt and tdc resets, so which pending
trigger is retired at a reset is not checked. ``bergamot_top`` itself, its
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
