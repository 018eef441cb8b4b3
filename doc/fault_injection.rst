Fault injection
===============

The requirement is that one upset in any protected flop leaves the output
unchanged, and that every RAM carries SECDED. We check it by simulation. A
bench runs its stimulus once without a fault, and at a few chosen moments it
forks a copy of itself for every upset site. Each copy flips exactly one bit of
the model's state and runs on to the end of the stimulus. Its event words and
its replies are then compared with those of the fault-free run, bit for bit.
A copy that differs anywhere is a miss.

The campaign is written around the existing top-level testbenches and does not
change them. The fragment ``tb/top/fault.mk`` builds its own copy of
``system_bench`` and of ``top_bench`` with ``--prefix``, and small headers under
the benches' own class names wrap every ``eval()`` of the model. The C++ side
of each bench, its case files and its checks against the reference model are
the ones that ``make -C tb/top system-tests`` and ``top-bench`` use.

Sites
-----

The sites are found at build time from the RTL of each bench by
``tb/top/fault_sites.py``. It takes:

- every register whose name ends in ``_copies``, which is how the RTL marks a
  triplicated register and how synthesis keeps its copies apart
- every RAM, meaning an unpacked array that carries a ``ram_style`` attribute
  or is written at an address held in a signal (the ``memory`` of
  ``block_ram`` and of the FIFOs, the table and coefficient RAMs of the
  lookup, the builder's buffer, the packet table)
- every entry of ``flow/protected.txt`` when that file exists, with its
  hierarchical name from the top of the design, triplicated or single, and
  without the bits that the list marks as constant

The script writes a Verilator configuration that makes these variables
public, and a list of their kinds. At run time the testbench walks the
model's scope table and expands each variable into its instances and bits.
Every bit of every copy is a site. A RAM instance is one site, and the word
that is flipped is picked at the moment of the upset: the last word written in
the 2 us before it, so that it holds live data, or else the first word that is
not zero, or else word 0. The bit within the word changes from moment to
moment.

A state element that both benches hold is injected in ``system_bench`` only,
because its whole case takes about 3 s against 17 s for ``top_bench``. The top bench takes the rest: the
register block with its configuration crossings, the ring, the readout and the
register session, and the single registers that the list names outside the
back end.

.. list-table:: Sites at the run below
   :header-rows: 1

   * - Bench
     - Triplicated bits
     - Single-copy bits (list)
     - RAM words
     - Total
   * - ``system_bench``
     - 1,452
     - 16
     - 122
     - 1,590
   * - ``top_bench``
     - 2,898
     - 294
     - 5
     - 3,197

The widths are those of the RTL. ``flow/protected.txt`` counts bits in the
netlist, where synthesis has removed unused bits, so the campaign flips more
bits than the list names (129 against 3 x 23 for each group's
``settings_copies``). The record notes every such difference.

Moments
-------

A first fault-free run surveys the stimulus and times the moments. The
upsets are placed after the evaluation that reaches the moment, so they fall
between clock edges.

.. list-table::
   :header-rows: 1

   * - Bench
     - Moment
     - When
   * - ``system_bench``
     - idle
     - 1 us before the first trigger, tables loaded, hits flowing into the
       latency buffers
   * -
     - traffic
     - 25 ns after the middle trigger is released to the matchers
   * -
     - bank_swap
     - the evaluation at which the even channels' active bank changes
   * - ``top_bench``
     - configuration
     - the first configuration transfer after a register write (the match,
       bank and network settings of the configuration step), as the word
       enters the crossings
   * -
     - idle
     - 1 us before the first trigger
   * -
     - traffic
     - 4.5 us after the middle trigger, while it is matched and built

``system_bench`` runs ``tests/cases/faults/system_swap.case`` (physics at
4 MHz, triggers at 300 kHz, a bank swap at 12 us of traffic, 89 us in all).
``top_bench`` runs its own script of 649 us, from power-up and register
sessions through table writes and 100 us of traffic to the status reads and
the table-port upsets at the end.

Comparison
----------

.. list-table:: What each bench records
   :header-rows: 1

   * - Bench
     - Recorded
   * - ``system_bench``
     - every word written to the ring and every commit, every table-port reply
       (done and error bits), and the dropped, retired and lost counts at the
       end
   * - ``top_bench``
     - every frame on the RGMII transmit pins, byte for byte (event packets and
       register replies alike), and every word the builder writes to the ring

Event words, table replies, frames and counters are compared as four separate
sequences, so a fault that only changes how event words and frames interleave
in time is not a miss. Times are not compared. A copy that crashes, stops the
bench early or exceeds 300 s is a miss.

Most copies do not need to run to the end. Every moment has a control copy
without a flip, which publishes at every microsecond the hash of the whole
model state (the Verilator symbol table with every module instance and the
SDRAM model) and of the output history with its times. A copy whose state and
history equal the control's at two checkpoints in a row has joined the
fault-free run, and the rest of its run would repeat it, so it stops there
and passes on the records it made. The control copy itself runs to the end and
must equal the fault-free run, which shows that the forked runs are
reproducible. The parent must not touch its heap between the forks of one
moment, or later copies would carry different pointers and never join.

Before a copy runs on, it checks that the flipped bit survived one evaluation
without a clock edge. A variable that the model recomputes from another one
would lose the flip at once and pass, so such a site is reported as not held
and fails the campaign.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Sites
     - Fails when
   * - ``make -C tb/top faults``
     - every site at every moment (outside CI)
     - any miss, any site not held, a control copy that differs, or a
       fault-free run that fails its checks against the model
   * - ``make -C tb/top faults-short``
     - every n-th site of each bench, 40 in ``system_bench`` and 10 in
       ``top_bench``, at every moment (CI)
     - as above
   * - ``make -C tb/top faults-planted``
     - two planted upsets in ``system_bench``
     - either upset is not caught

From an empty build folder, with the model libraries already built and two
build jobs, ``faults-short`` took 2 min 46 s on the shared machine, of which
the builds of the two benches took about 2 min. ``FAULT_JOBS`` (8) sets how
many copies run at once and ``FAULT_BUILD``
(``build/faults``) where everything goes. The record of a run is
``<form>/record.txt`` under it, with the sites, the moments and their times,
the counts, and one line for every miss with its site, moment and the first
record that differs. The results of each bench, the survey and the logs of the
missing copies are kept beside it. Misses are expected while state on the
protected list is still a single copy (README, known issue 5), and the
campaign fails on every one of them.

The planted check flips bit 2 of the builder's ``read_address``, an
unprotected pointer, and bit 3 of the output reader's count of taken triggers
in copies 0 and 1 of ``reader.taken_copies`` together, both 25 ns after the
middle trigger's release. Both must be misses and the control must pass. The
second shows that a flip reaches the logic through the voter, which a flip of
one copy alone never shows. The count is used because its copies reload the
vote every cycle and keep a double flip. A double flip in a window setting,
used before, is overwritten at the next release and was missed or not
depending on where the release fell.

Results
-------

The last run was ``make -C tb/top faults FAULT_JOBS=4`` on the tree of
4a130e7, whose wait for the requests that confirm a link write is 29 bits
in three voted copies. It took 88 minutes on a machine shared with four
place-and-route runs, most of it the fault-free run of ``top_bench``
(4,738 s). The runs on 476accc, e59d2f5 and a722669 gave the same four
misses.
Of 21,300 injections (5,670 in ``system_bench`` at the idle, bank-swap and
traffic moments, 15,636 in ``top_bench`` at the configuration, idle and
traffic moments) 21,296 passed. No site was reported as not held, and the
control copies equalled their fault-free runs. ``top_bench`` swaps no bank
in traffic, so it has no bank-swap moment.

The four misses are all in ``system_bench`` at the traffic moment, in the
field RAMs of one lookup group that have no check code (DR65): one bit each
of ``coefficient_a``, ``coefficient_c``, ``hit_codes`` and ``scale``
changed one hit word of event 43 or 45. Every triplicated register and
every RAM word with SECDED passed at every moment.

The run before, described below, was made on the tree of 4e8a720.

Run with ``make -C tb/top faults FAULT_JOBS=12`` on the tree of 4e8a720 with
the uncommitted RTL changes of 22 December (the renamed ``holding_copies`` of
``cdc_config.sv`` among them) and ``flow/protected.txt`` as it stood then
(``git diff HEAD -- rtl flow/protected.txt | sha1sum`` gave a646846c).

The campaign took 12 min 33 s on 15 cores shared with other work, the build
included. Every triplicated bit and every RAM word passed at every moment.
Every miss is in a register that ``flow/protected.txt`` lists as a single copy.
No site was reported as not held, and the six control copies equalled their
fault-free runs, which passed their own checks against the model.

.. list-table:: Injections by kind of site
   :header-rows: 1

   * - Bench
     - Kind
     - Injections
     - Pass
     - Miss
   * - ``system_bench``
     - triplicated
     - 4,356
     - 4,356
     - 0
   * -
     - RAM word
     - 366
     - 366
     - 0
   * -
     - single
     - 48
     - 0
     - 48
   * - ``top_bench``
     - triplicated
     - 8,694
     - 8,694
     - 0
   * -
     - RAM word
     - 15
     - 15
     - 0
   * -
     - single
     - 882
     - 600
     - 282
   * - Total
     -
     - 14,361
     - 14,031
     - 330

.. list-table:: Misses by register and moment
   :header-rows: 1

   * - Register (single copy)
     - Bits
     - configuration
     - idle
     - traffic
     - bank_swap
   * - ``builder.trigger_number``
     - 16
     -
     - 16
     - 16
     - 16
   * - ``registers.ip_address``
     - 32
     - 32
     - 32
     - 32
     -
   * - ``registers.mac_low``
     - 32
     - 32
     - 32
     - 32
     -
   * - ``registers.mac_high``
     - 16
     - 16
     - 16
     - 16
     -
   * - ``registers.match_offset_master``
     - 11
     - 11
     - 0
     - 0
     -
   * - ``reset_control.clock_epoch``
     - 8
     - 8
     - 0
     - 0
     -
   * - ``reset_control.edge_count``
     - 8
     - 1
     - 0
     - 0
     -
   * - ``ring.controller.refresh_timer``
     - 10
     - 6
     - 8
     - 8
     -

``builder.trigger_number`` is injected in ``system_bench`` only, which has no
configuration moment, and the other registers live in the top alone. The
single registers ``bank_master``, ``match_width_master``,
``match_widen_master`` and the two ``destination_data`` words never missed in
this stimulus. Some lines of the record::

  system: MISS traffic | 1583 TOP.system_bench.builder.trigger_number bit 0 | event word 12: expected event word e0002000847a623e, got event word e0003000ceb8706f
  top: MISS configuration | 4377 TOP.top_bench.dut.reset_control.clock_epoch bit 0 | event word 0: expected event word a0040001000003f2, got event word a0040002000003f2
  top: MISS idle | 4401 TOP.top_bench.dut.ring.controller.refresh_timer bit 8 | run ended with status 1 before the end of the bench

The last one is the SDRAM model stopping the bench on a refresh interval that
was exceeded. Several ``refresh_timer`` bits change the event words that the
builder writes to the ring (``a00000010000828c`` becomes ``...8002``), not only
their timing, which we have not traced yet.

Of the passes, 13,735 copies joined the fault-free run at a checkpoint and
296 ran to the end: mostly RAM words whose flipped bit stays in the RAM and is
corrected on every read, and single registers whose wrong value is never
read in this stimulus.

What was not run
----------------

- ``top_bench`` makes no bank swap in traffic, so that moment is run in
  ``system_bench`` only. Neither bench resets a domain during the campaign.
- The tdc-domain front end has no triplicated state and no RAM, and its flops
  are not injected. Only the listed state and the RAMs are sites, not every
  flop of the design.
- Each RAM is hit in one word per moment. A pass shows that this word was
  corrected or never read in a way that changes the output, not that every
  word is protected. A corrected single error that a later register read
  reports as a count is a miss by this comparison, and none was seen.
- ``system_bench`` sees five triggers and ``top_bench`` 35, so an upset in
  state that is read only in rarer situations (an evt reset, a full ring, a
  DAQ pause) is only checked as far as these runs reach it.
- Sites are flipped in the RTL, not in the netlist, so a flop that synthesis
  merges or removes is still injected as the RTL has it.
