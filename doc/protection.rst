Protection
==========

The board runs where it cannot be reached while beam is on, so the state that
decides what every later event looks like is kept in three copies. Each copy
is a flop of its own, the logic reads the bitwise majority of the three, and
each copy loads the value computed from that majority on every edge. An upset
in one copy is therefore never seen by the logic and is gone one cycle later.
Registers that hold a value for a whole trigger (the window settings of each
channel group) and the configuration masters, which change only on a host
write, load their three copies together and vote where they are read. An
upset in one copy of those stays until the next load and is outvoted
meanwhile.

The bit budget per kind of state is in doc/specification.rst (Protection).

Protected registers
-------------------

``flow/protected.txt`` is the list that the checks read. Every line names a
register in the flat netlist and gives its width per copy.

.. list-table:: Triplicated registers
   :header-rows: 1

   * - Register
     - Domain
     - Bits per copy
     - Contents
   * - ``registers.{tdc,match,bank,calibration,tx,rx}_config.working_copies``
     - tdc, evt, evt, evt, tx, rx
     - 10, 30, 34, 7, 82, 82
     - configuration working copies with their valid flag and update tag
   * - ``registers.*_config.holding_copies``
     - as above
     - 10, 30, 34, 7, 82, 82
     - the word of the last transfer through each copy's crossing
   * - ``registers.*_config.decision_copies``
     - as above
     - 11, 31, 35, 8, 83, 83
     - registered load decision and voted holding word of each working copy
   * - ``registers.*_config.source_copies``
     - reg
     - 2
     - update tag and dirty flag of each configuration crossing
   * - ``pulser.interval_crossing.{working,holding,decision,source}_copies``
     - pulser, pulser, pulser, reg
     - 25, 25, 26, 2
     - PULSER_INTERVAL in the pulser domain, with the same crossing as the
       configuration working copies above
   * - ``backend.g_settings[*].settings_copies``
     - evt
     - 43, eight groups
     - window settings of each group of four channels
   * - ``ring.pointers.pointer_copies``
     - evt
     - 128
     - SDRAM write pointer, write offset, acknowledged and sent offsets
   * - ``ring.controller.refresh_timer_copies``
     - evt
     - 10
     - SDRAM refresh timer
   * - ``network.sender.pointers.offset_copies``
     - evt
     - 180
     - readout offsets, packet table indices, token and announce flag
   * - ``network.sender.pointers.stream_copies``
     - evt
     - 105
     - stream epoch and destination
   * - ``network.registers.sequencer.session_copies``
     - reg
     - 50
     - register session, next sequence number and cached-reply flag
   * - ``registers.*_copies`` of CLOCK_THRESHOLDS, CLOCK_SETTLE,
       PULSER_PHASE, CALIBRATION, PULSER_INTERVAL, MATCH_OFFSET, MATCH_WIDTH,
       MATCH_WIDEN, ACTIVE_BANK, MAC_HIGH, MAC_LOW, IP_ADDRESS
     - reg
     - 32 each, 64 for ACTIVE_BANK, 16 for MAC_HIGH
     - configuration masters, bits outside each register's mask tied off
   * - ``registers.confirm_copies``
     - reg
     - 29
     - wait for the requests that confirm a link write, with the kinds of
       write waiting, whether they have taken effect and a request been
       taken since, and whether a frame ran when the current request was
       taken (doc/registers.rst, Link writes)
   * - ``builder.trigger_number_copies``
     - evt
     - 16
     - trigger number of the event trailers
   * - ``reset_control.supervisor_copies``
     - reg
     - 78
     - clock supervisor: lock and toggle seen in the cycle before, window
       and edge counters, lost flag, loss count, settle counter, tdc hold,
       the end of a soft tdc reset with its wait counter, the tdc request
       of the cycle before and the reg-domain epoch
   * - ``reset_control.settle.books_copies``
     - reg
     - 89
     - trigger count (TRIGGER_COUNT), triggers accounted for, issued count
       seen in the cycle before, quiet-point counter and the trigger, tdc,
       evt and release flags of ``trigger_settle``

The holding word carries a table index that has a single value when a
crossing has one entry, and the readout offsets move by whole words, so
synthesis ties those bits off. The list names them as constant bits.

Some protected state is still a single copy, and it is known issue 5 of
the README. Such state is normally listed in ``flow/protected.txt`` as
``single`` and reported as not protected, so that the list stays true. No
register is listed that way today. The counter of the PHY reset pulse
(PHY_CONTROL) is named in a comment, and so are the reset requests and
soft-reset bits, because the short fault campaign would pick them and miss
(doc/design_review.rst, DR74).

.. list-table:: Protected state that is still a single copy
   :header-rows: 1

   * - State
     - Where
   * - PHY_CONTROL (the PHY reset pulse counter)
     - ``rtl/top/registers.sv``
   * - reset requests, soft-reset bits and the counter of the REG, TX and RX pulses
     - ``rtl/top/reset_control.sv``

The swap requests of the code-density engines and the run state and trigger
enable are not built.

Four counts of the reg domain are kept as single copies on purpose, because
they feed nothing but their own register: LOST_TRIGGERS (triggers while tdc
is held), SETTLED_TRIGGERS (retired events asked for), the edge count of
the last window in CLOCK_STATUS and PHY_CONTROL.UNDONE. No event word, reset or retire request
depends on them, so an upset changes only the value the host reads until the
next count. They are not in ``flow/protected.txt``.

The synchronizers in front of the supervisor and the books are single flops
like every other synchronizer. The supervisor takes a tdc PLL unlock only when
the synchronized lock is low in two cycles running, so one upset in the lock
synchronizer no longer holds the tdc domain. An upset in the trigger or
issued-count synchronizer of ``trigger_settle`` can still change the books
(doc/design_review.rst, DR72).

The link reads its MAC and IPv4 addresses from ``registers.tx_config`` and
``registers.rx_config``. Its UDP ports are parameters of ``net_top``, because
no register holds them.

Keeping the copies in synthesis
-------------------------------

The three copies of a register have the same input, so Yosys would merge them
into one flop. ``flow/synth.ys`` therefore sets ``keep`` on every flop whose
output is a wire named ``*_copies``, and on the wire itself. The wire needs it
because the flops of an asynchronous reset come out of the ECP5 mapping named
after other nets, and the check finds the copies by name. A second rule keeps
the flops of the crossings inside ``cdc_config`` (``gen_crossing``), whose
ready and acknowledge flops would otherwise be shared by all three copies.

Two things break the protection without any error from synthesis. A vector of
three one-bit copies with the same input is folded into one flop by
``wreduce``, which reads the top bits as a sign extension and ignores
``keep``, so one-bit flags share a word with other fields (``source_copies``
holds the tag with the dirty flags). A name that does not end in ``_copies``
gets no ``keep``: before this change the working copies in ``cdc_config``
were named ``copy`` and all three copies of every configuration word were one
flop in the netlist.

Configuration updates
---------------------

doc/specification.rst (Configuration updates) gives the rule. The three
working copies load together when two fresh holding registers hold the same
word, or when all three are fresh. The example that made the rule necessary
is an update of MATCH_OFFSET from 650 to 700 whose third transfer is late,
while an upset flips offset bit 1 in the first holding register. The vote of
the two new words and the old word gives 702, because 650 and the upset word
agree in bit 1. With the earlier rule (load on any two arrivals) 702 was
loaded and held until the next refresh. Now the first two disagree, the
working copies keep 650, and they load 700 when the third transfer lands.

The decision is registered (``decision_copies``) to keep the comparison off
the working copies' enables, and the voted holding word is registered with
it. Voting the holding words again at the load would reopen the case above
for one cycle. With the third transfer late, an upset in the first holding
register between the decision and the load would give 648 for an update from
700 to 650.

Netlist check
-------------

``scripts/check_protection.py netlist`` reads the synthesized netlist and,
for every triplicated register, finds the flop behind each bit of each copy.
It fails unless the three flops of every bit are three different cells, and
when a copy's flop loads another copy directly, a bit is a constant that is
not listed as one, a register is missing or has another width, a line of the
list cannot be read or the netlist holds a cell that is not mapped to the
device. A flop that synthesis inverted to reach its reset value is followed
through its inverter. ``--listing`` writes the three flops of every bit.

Most copies share the logic in front of their D inputs, because every copy
loads the same voted value. One upset in a flop still reaches one copy only.
The check counts these bits but accepts them. A transient in the shared logic
would reach all three copies, which the requirement on flop upsets does not
cover.

``make protection`` runs the check on ``build/flow/synth.json`` after
``make synth``, and ``scripts/run_tests.py`` runs it as the step
``protection`` after synthesis.

Placement check
---------------

``scripts/check_protection.py placed`` reads nextpnr's placed design
(``--write``) with the netlist that nextpnr read, finds each flop's tile from
its bel, and fails unless the three copies of every bit lie at least N tiles
apart, taken as the larger of the column and row distance. We use N = 2
(``PROTECTION_DISTANCE`` in the Makefile). Copies in one tile share its slice
configuration, its clock, clock-enable and set/reset selection and its local
routing, and a multiple-cell upset can span two neighbouring tiles. With at
least one tile between any two copies, neither a tile nor a pair of
neighbouring tiles holds two copies of a bit. The longer routing wires still pass several tiles, so this
does not cover every upset in the configuration memory. N is kept small
because every copy reads all three copies through its voter, and each tile of
distance adds routing delay to voted pointers that have to close at 90 MHz.

``make protection-placed`` runs the check on ``build/flow/routed.json`` after
``make pnr``. nextpnr places the copies next to each other unless it is told
otherwise, so the check will fail until the floorplan puts each copy in a
region of its own. ``tests/cases/protection/voted_place.py`` shows the
constraint for a small design.

Tests
-----

``scripts/check_protection.py selftest`` synthesizes and places
``tests/cases/protection/voted.sv``, a voted four-bit counter, and runs both
modes on it and on planted faults in copies of its netlist.

.. list-table:: Self-test cases
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - three copies kept
     - the netlist as synthesized
     - pass
   * - copies merged
     - copy 1 of the counter renamed onto copy 0's flops
     - fail, merged
   * - one copy removed
     - one flop of copy 2 deleted
     - fail, not a flop output
   * - register not in the netlist
     - the list names ``total_copies``
     - fail, 0 instances found
   * - unmapped cell
     - a ``$dff`` cell added
     - fail, not mapped
   * - netlist missing
     - no file
     - fail
   * - copies placed apart
     - placed with ``voted_place.py``, three regions 8 tiles apart
     - pass
   * - copies placed together
     - copy 2 of bit 0 moved to the tile next to copy 0
     - fail, 1 tiles apart

``scripts/selftest.py`` runs the self-test with the other flow-script checks.
``tb/top/registers_tb.sv`` flips one bit of a working copy, one bit of a
holding register as an update lands, and the late-transfer case above, and
checks that MATCH_OFFSET never shows a wrong or mixed value.

Results
-------

The runs below were made on a working tree at commit 4e8a720 with this
change and with other work in progress in ``rtl/evt``, ``rtl/front`` and
``rtl/event/event_builder.sv``. The before and after netlists of the first
table come from ``yosys -s flow/synth.ys`` on clean exports of 4e8a720, once
as committed and once with this change's five RTL and flow files
(``cdc_config.sv``, ``ring_pointers.sv``, ``readout_pointers.sv``,
``register_sequence.sv``, ``synth.ys``).

.. list-table:: Netlist check, before and after
   :header-rows: 1

   * - Register
     - 4e8a720
     - With this change
   * - configuration working copies (five crossings, 238 bits)
     - 3 copies in 1 flop for every bit
     - 3 flops for every bit
   * - their valid flags
     - 3 copies in 1 flop
     - inside the working copies, 3 flops
   * - ready and acknowledge flops of the configuration crossings
     - shared by the three copies
     - one per copy
   * - readout offsets, epoch, destination (319 bits)
     - single
     - 3 flops for every bit
   * - register session (50 bits)
     - single
     - 3 flops for every bit
   * - group window settings, ring pointers
     - 3 flops for every bit
     - 3 flops for every bit

``make protection`` on the working tree (``make synth`` first) reports::

  check_protection: 27 triplicated registers in 3930 flops, 12 protected registers still single in 310 flops
  check_protection: pass

.. list-table:: Whole design after ``make synth`` (``build/flow/stat.txt``)
   :header-rows: 1

   * - Cell
     - 4e8a720
     - 4e8a720 with this change
     - Working tree
   * - LUT4
     - 53,367
     - 55,213
     - 50,946
   * - TRELLIS_FF
     - 53,444
     - 54,052
     - 48,323
   * - CCU2C
     - 10,895
     - 10,904
     - 10,691

The change costs 1,846 LUTs and 608 flops over 4e8a720. The flops are the
second and third copies less the holding registers that the old
``cdc_config`` kept beside the crossings' own request registers.
Synthesized alone with the same rules, a ``cdc_config`` takes 90, 208, 219
and 508 LUTs at 8, 28, 32 and 80 bits, against 44, 64, 68 and 116 before,
so the five configuration crossings account for 1,125 of the LUTs, 784 of
them in the tx and rx crossings that nothing reads yet. The other 721 come
with the readout and session copies and their voters. The working tree column includes the other work
in progress and says nothing about this change alone.

``tb/top/registers_tb.sv`` passes with 182 checks. With the ``cdc_config.sv``
of 4e8a720 it fails two of them, because MATCH_OFFSET becomes 702 (0x2BE)
when the third transfer is late and stays 702 after it lands.

Not run: ``make pnr`` and therefore ``make protection-placed`` on the whole
design, and any fault injection into the synthesized netlist. The placement
mode has been run only in its self-test.

Clock supervisor and trigger books
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supervisor's state and the books of ``trigger_settle`` became
triplicated registers later. Each module keeps its state in one packed
struct of three copies (``supervisor_copies``, ``books_copies``), so that
the one-bit flags share a word with the counters, and computes the next
state once from the vote. The figures below come from ``make synth`` and
``make protection`` on a clean export of dca1905 and on the working tree of
44ffe96 with the epoch change of DR75 in doc/design_review.rst.

.. list-table:: Cost of the supervisor and books copies (``build/flow/stat.txt``)
   :header-rows: 1

   * - Cell
     - dca1905
     - With the copies
     - Difference
   * - TRELLIS_FF
     - 53,335
     - 53,684
     - +349
   * - LUT4
     - 56,738
     - 56,926
     - +188
   * - CCU2C
     - 11,454
     - 11,461
     - +7

The 349 flops are the second and third copies of the 152 bits that the
supervisor and the books held before, 304 flops, and three copies of the 15
new bits, 45 flops. The new bits are the lock flag of DR71, the flag and
wait counter of DR73 and the request flag of DR75. ``make protection``
reports::

  ok   reset_control.supervisor_copies: 78 bits x 1 in 234 flops, 78 bits share one D input
  ok   reset_control.settle.books_copies: 89 bits x 1 in 267 flops, 89 bits share one D input
  check_protection: 52 triplicated registers in 6165 flops, 0 protected registers still single in 0 flops
  check_protection: pass

against 50 registers in 5,664 flops and 2 single registers in 16 flops on
dca1905. The same list run on the netlist of dca1905 fails both new lines
with ``0 instances found``.

``make -C tb/top faults-short FAULT_JOBS=2`` passes with 150 injections and
no miss. It takes every n-th site, which gave six bits of ``books_copies``
in the system bench and one bit of ``supervisor_copies`` in the top bench,
each at every moment of its bench. Neither bench loses the machine clock or
resets tdc through SOFT_RESET, so no upset lands in a hold or a settlement.
