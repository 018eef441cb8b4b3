Planted faults
==============

We plant known bugs in copies of the design and its flow settings to show that
the checks of ``make test`` would notice them. The faults live in
``tests/planted_faults.tsv``, one row each, and ``scripts/plant_faults.py``
both draws new rows and plants the table. The table is committed before it is
run, so a row that survives cannot quietly be dropped.

Running the table
-----------------

``python3 scripts/plant_faults.py run`` (``make planted``) copies the working
tree without ``.git`` and ``build`` to ``build/planted/work/``, once per row.
In each copy it finds the row's line, replaces the row's original fragment by
the mutated one and runs the row's check in that copy. The check must exit
non-zero and its output must match the row's evidence pattern, so a copy that
no longer builds is not taken for a caught fault. Every distinct check is also
run once on an unmodified copy first, and it must pass there. Checks run two
at a time (``--jobs``), each with a time-out of 600 s (``--timeout``). Logs go
to ``build/planted/logs/``.

The command ends with ``N passed, M failed``, where a caught fault counts as
passed. It exits non-zero when any of the following holds:

- a fault survives its check, or the check times out
- the check fails without the evidence, or fails on the unmodified copy
- a row's file is missing, or its anchor matches no line or more than one
- the table has fewer than three open or caught rows, or none of them in
  constraints or flow settings (``constraints/``, ``flow/``, ``scripts/`` and
  the ``Makefile``)

``--only ID ...`` plants some rows only, ``--keep`` keeps the copies and
``--record`` writes ``caught`` or ``open`` back into the status column. CI
never uses ``--record``.

The table
---------

.. list-table::
   :header-rows: 1
   :widths: 15 60

   * - Column
     - Contents
   * - id
     - row number, never reused
   * - seed
     - seed of the draw that produced the row
   * - file
     - path of the file in the repository
   * - anchor
     - the whole original line without its indentation
   * - operator
     - one of the operators below
   * - original, mutated
     - the fragment of the line and its replacement, unique in the line
   * - check
     - shell command, run at the top of the copy, that must catch the fault
   * - evidence
     - regular expression that the failing check's output must match
   * - status
     - ``open``, ``caught``, ``equivalent: reason`` or ``removed: reason``

Only ``open`` and ``caught`` rows are planted. A row is never deleted. The
anchor is matched against every line of the file, so a line that moves stays
covered. If the line is rewritten or the file renamed, the row is edited by
hand to point at the new text with the same fault. A fault shown to be
equivalent is marked ``equivalent`` with the argument, and another row is
drawn. A row is marked ``removed`` only when its copy does not build or its
logic has been deleted from the design, again with the reason.

Drawing rows
------------

``python3 scripts/plant_faults.py draw --rtl N --flow M [--seed S]`` appends
N rows in the RTL and M in constraints and flow settings, and prints the seed.
It picks a unit without repeating one until all have been used, then a line
of that unit that is unique in its file and has at least one applicable
operator, then an operator, then one of its sites in the line. Rows already in
the table are not drawn again. ``--unit NAME`` limits the draw to one entry of
the pools, whose line, operator and site are still drawn at random.

.. list-table:: Operators
   :header-rows: 1
   :widths: 22 18 50

   * - Operator
     - Applies to
     - Change
   * - invert_condition
     - RTL, Python
     - ``if (c)`` becomes ``if (!(c))``
   * - relational_swap
     - RTL, Python
     - ``<`` and ``<=``, ``>`` and ``>=`` in expressions
   * - plus_to_minus
     - RTL
     - a binary ``+`` becomes ``-``
   * - swap_subtraction
     - RTL
     - ``a - b`` becomes ``b - a``
   * - constant_off_by_one
     - RTL, Python
     - a literal grows by one, or shrinks when it would overflow its width
   * - stuck_at_zero, stuck_at_one
     - RTL
     - the right-hand side of an assignment becomes ``'0`` or ``'1``
   * - delete_assignment
     - RTL
     - a non-blocking assignment becomes a null statement
   * - swap_slices
     - RTL
     - two equal-width slices of one signal trade places
   * - halve_frequency
     - LPF, pin plan
     - a ``FREQUENCY`` value is halved, so the constraint is looser
   * - move_pin
     - LPF, pin plan
     - a port goes to another port's pin
   * - swap_pins
     - pin plan
     - two neighbours of a row list trade places
   * - change_io_type
     - LPF, pin plan
     - one of ``LVDS``, ``LVCMOS25`` and ``LVCMOS33`` becomes another
   * - device_option
     - Makefile
     - another device, package or speed grade for nextpnr
   * - drop_option
     - Makefile, synthesis script
     - an option is removed

.. list-table:: Units and their checks
   :header-rows: 1
   :widths: 45 35

   * - Files
     - Check
   * - ``rtl/net/*.sv``
     - ``make -C tb/net test``
   * - ``rtl/evt/latency_buffer.sv``
     - ``make -C tb/evt latency_buffer``
   * - ``rtl/evt/shared_lookup.sv``
     - ``make -C tb/evt lookup``
   * - ``rtl/common/secded.sv``
     - ``make -C tb/evt secded``
   * - ``rtl/event/event_crc.sv``
     - ``make -C tb/event crc``
   * - event builder, ring, pointers and SDRAM controller
     - ``make -C tb/event events``
   * - encoder, pairing, coarse counter and channel in ``rtl/front``
     - ``sh tb/front/run.sh``
   * - ``constraints/top.lpf``, ``constraints/pins.lpf``, ``scripts/pin_plan.py``
     - ``make pins-check``
   * - ``scripts/check_timing.py``
     - ``python3 scripts/selftest.py``
   * - ``NEXTPNR_DEVICE`` in the ``Makefile``, ``flow/synth.ys``
     - ``make synth pack``

The trigger path, matcher and back-end array are left out of the draws while
``make -C tb/evt backend`` fails on the unmodified tree. We use the
narrowest target of each testbench that covers the file, to keep the whole
run near four minutes.

Last run
--------

The first run, of the six rows of seed 109456610, caught rows 1, 3 and 6.
Three faults survived and were each answered. Row 2 sets the SDRAM write
recovery ``T_WR`` to three cycles instead of two. A longer write recovery is
legal timing and only spaces the commands further apart, so the row is
recorded as equivalent, and row 8 was drawn in its place. Row 4 widened the
lost-word count of a tdc channel from 10 to 11 bits, so the overflow marker
wrapped after 1023 lost words, and the front-end testbench gained a
saturation case that catches it. Row 5 ran nextpnr at speed grade 7, which
packing does not notice, so ``scripts/check_device.py`` now holds every
nextpnr call to the LFE5U-85F-8BG554 and row 5 names it as its check. Row 7
(seed 20261221) deletes an assignment in the register engine, and the copy
no longer builds under ``-Wall``, so it is recorded as removed and row 9 was
drawn (seed 20261222). Row 10 (seed 20261222, drawn with ``--unit "clock
table"``) halves the machine clock in ``constraints/top.lpf``. Its check is the
comparison of every constrained clock with the Clocks table of
doc/specification.rst, which ``scripts/check_timing.py`` also makes on every
routed run, so a loosened clock is caught by the check that judges timing and
not only by the regenerated constraint file.

The latest run, ``python3 scripts/plant_faults.py run``, tried the seven
active rows in 301 s and caught every one (``7 passed, 0 failed``).

.. list-table::
   :header-rows: 1
   :widths: 5 28 22 40

   * - Row
     - File
     - Operator
     - Output that caught it
   * - 1
     - ``rtl/common/secded.sv``
     - stuck_at_zero
     - ``ERROR 12 bits: flips 0,1 of 000 missed``
   * - 3
     - ``rtl/evt/latency_buffer.sv``
     - invert_condition
     - ``ERROR 217000: read 00000007 expected 00000001``
   * - 4
     - ``rtl/front/tdc_channel.sv``
     - constant_off_by_one
     - ``FAIL overflow saturation: 7 words``
   * - 5
     - ``Makefile``
     - device_option
     - ``check_device: FAIL: speed is 7, expected 8``
   * - 6
     - ``scripts/pin_plan.py``
     - move_pin
     - ``pin_plan: 1 error(s), nothing written``
   * - 8
     - ``rtl/event/event_builder.sv``
     - delete_assignment
     - ``Assertion failed in tb_event_system.wait_drained``
   * - 9
     - ``rtl/common/secded.sv``
     - stuck_at_one
     - ``ERROR 29 bits: clean word 00000000 flagged``
   * - 10
     - ``constraints/top.lpf``
     - halve_frequency
     - ``port 'machine_clock_p' is constrained to 20.00 MHz, the clock table
       gives 40.00``

The harness was also run on bad tables kept under ``build/planted/`` and not
committed. Planting the inverted hold test of ``scripts/check_timing.py``
(``if hold_lines:``) with ``make pins-check`` as its check gave
``fault survived 'make pins-check'``, while the same fault with
``python3 scripts/selftest.py`` was caught (``FAIL timing met``). A row whose
anchor was changed gave ``anchor not found``, and a check naming a missing
tool failed on the unmodified copy with exit 127. Each of these runs exited
non-zero.
