Timing budgets
==============

Every external interface of bergamot-tdc is budgeted below. ECP5 figures
come from the Trellis speed-8 timing database (``cells.json``), which nextpnr
uses but which is no data-sheet guarantee, so they are marked assumed like
the board and part figures. None of these budgets has been checked against a
routed design yet. Each names the figure that the routed report must show.

SDRAM
-----

The SDRAM runs on the evt clock, T = 11.11 ns. The clock leaves through an
ODDRX1F as the inverse of the evt clock, so its rising edge reaches the part
half a cycle after the commands leave their flops. Reads use CAS latency 3
and are captured on the evt clock four cycles after the edge that launched
the READ (``rtl/event/sdram_controller.sv``).

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - evt clock to SDRAM pin (clock, command and data alike)
     - 4.0 ns
     - board, assumed, as in ``tb/event/tb_event_system.sv``
   * - SDRAM pin to capture flop
     - 1.5 ns
     - board, assumed, as in the same testbench
   * - tAC at CAS latency 3, tOH
     - 5.4 ns, 3.0 ns
     - -7 grade part, assumed, as in ``tb/models/sdram_model.sv``
   * - tIS and tDS, tIH and tDH
     - 1.5 ns, 0.8 ns
     - the same part, assumed
   * - ODDRX1F clock to output
     - 0.74 ns
     - Trellis, assumed
   * - LVCMOS33 output buffer, input buffer
     - 1.82 to 2.19 ns, 0.92 to 0.97 ns
     - Trellis, assumed
   * - Input flop setup, hold
     - 0.32 ns, 0.26 ns
     - Trellis IREG, assumed

The 4.0 ns out is the ODDRX1F and output buffer (2.56 to 2.93 ns) plus
about 1.1 to 1.4 ns of trace. The 1.5 ns back is about 0.5 ns of trace plus
the input buffer.

Read capture
~~~~~~~~~~~~

Let the READ leave its flop at the evt edge E. The part sees its clock edge
n at ``E + T/2 + 4.0 + nT``, drives the word from edge 2 plus tAC and holds
it until edge 3 plus tOH. The capture edge is ``E + 4T``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Result
   * - Data valid at the capture flop
     - 5.56 + 4.0 + 22.22 + 5.4 + 1.5
     - E + 38.68 ns
   * - Data held at the capture flop until
     - 5.56 + 4.0 + 33.33 + 3.0 + 1.5
     - E + 47.39 ns
   * - Capture edge
     - 4T
     - E + 44.44 ns
   * - Setup at the pin of the flop
     - 44.44 - 38.68
     - 5.8 ns, 5.4 ns after the flop's setup
   * - Hold at the pin of the flop
     - 47.39 - 44.44
     - 2.9 ns, 2.7 ns after the flop's hold

The result depends only on the round trip ``d`` (out plus back), since
setup is ``1.5T - d - tAC - 0.32`` and hold is ``d + tOH - T/2 - 0.26``.
Any round trip from 2.8 ns to 10.9 ns is therefore captured. The ECP5 part
of the round trip alone is at least 0.74 + 1.82 + 0.92 = 3.5 ns, so hold
holds for any trace, and the assumed 5.5 ns sits near the middle of the
range. With CAS latency 2 (tAC 6.0 ns, assumed) and capture at 3T, setup
would be 4.8 ns after the flop's setup and hold unchanged, so CAS latency 3 is chosen for the
wider choice of parts, not for margin.

The capture flop and the ODDRX1F must be clocked from the same primary clock
with a skew below 1 ns, and the routed report must show the pad to flop
delay of every data bit, because a flop that lands in the fabric adds
routing to ``d``.

Commands and write data
~~~~~~~~~~~~~~~~~~~~~~~

Commands, addresses and write data leave fabric flops on the evt edge and
meet the part's clock edge half a cycle later. With ``s`` the delay from
the evt edge to a command pin less that to the clock pin, and the traces
matched:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Result
   * - Setup
     - T/2 - s - 1.5
     - 4.06 ns - s
   * - Hold
     - T/2 + s - 0.8
     - 4.76 ns + s
   * - s if the flops were IOL output registers (1.02 ns, Trellis, assumed)
     - 1.02 - 0.74 plus the spread of the output buffers
     - -0.09 to 0.65 ns

So ``s`` must lie between -4.76 ns and 4.06 ns. The flops sit in the fabric
in this version, so ``s`` also carries their routing to the pads, which the
routed report must show below 4 ns. A write follows the last read by at least
CAS latency + 2 = 5 cycles. The part releases the bus by edge 3 plus tHZ
(5.4 ns, assumed), E + 48.3 ns at its pins, and the FPGA drives it no earlier
than E + 5T + 2.1 ns = E + 57.7 ns, so the two never overlap.

Refresh is due every 660 cycles (7.33 us) and waits at most for the current
word and a precharge, about 12 cycles, so the longest interval is 7.47 us
against the 7.81 us of 8192 refreshes in 64 ms.

RGMII
-----

Both directions run at 125 MHz DDR, a half period of 4.0 ns. The figures
below take the RGMII v2.0 timing (receiver setup and hold of 1.0 ns, a
delaying source giving 1.2 ns each side) as assumed.

Transmit
~~~~~~~~

TXD and TX_CTL leave ODDRX1F cells on the tx clock. TXC leaves an ODDRX1F on
tx90, the CLKOS2 output of the same PLL one VCO cycle (2.0 ns) later, so
the clock edge sits in the middle of the data at the PHY. The PHY's own TX
delay must then be off. A PHY that keeps its delay on needs the build
parameter ``TXC_SHIFTED = 0`` of ``rtl/net/net_top.sv``, which sends TXC on
the tx clock edge-aligned, with only the output buffers and the traces
(0.13 ns) between clock and data. Both delays at once put the clock edge on the data
edge.

.. list-table:: Skew between TXC and data at the PHY pins
   :header-rows: 1

   * - Term
     - Value
   * - output buffers, LVCMOS25 1.74 to 1.77 ns (Trellis, assumed)
     - 0.03 ns
   * - tx and tx90 on separate primary clocks (routed report)
     - 0.2 ns, assumed
   * - PLL phase error between CLKOP and CLKOS2
     - 0.1 ns, assumed
   * - trace mismatch
     - 0.1 ns, assumed
   * - Total
     - 0.43 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at the PHY
     - Hold at the PHY
     - Required
   * - TXC on tx90 (default)
     - 2.0 - 0.43 = 1.57 ns
     - 4.0 - 2.0 - 0.43 = 1.57 ns
     - 1.0 ns each
   * - TXC on tx, PHY delay 1.5 to 2.0 ns (assumed)
     - 1.5 - 0.13 = 1.37 ns
     - 4.0 - 2.0 - 0.13 = 1.87 ns
     - 1.0 ns each

Receive
~~~~~~~

The PHY is strapped to delay RXC, so at the FPGA pins the data is valid at
least 1.2 ns before and after each RXC edge (assumed). RXC enters on
PCLKT0_0 (A12) and reaches the IDDRX1F cells through a primary clock. The
data goes from its input buffer straight into the IDDRX1F (setup 0.31 ns,
hold 0.20 ns, Trellis, assumed). Let ``D`` be the clock's delay from its pad
to the IDDRX1F less the data's delay from pad to IDDRX1F, which is mostly the
insertion delay of the primary clock.

.. list-table::
   :header-rows: 1

   * - PHY mode
     - Setup
     - Hold
     - Allowed D
   * - RXC delayed by the PHY (default)
     - 1.2 + D - 0.31 - 0.05
     - 1.2 - D - 0.20 - 0.05
     - -0.84 to 0.95 ns
   * - RXC edge-aligned, skew 0.5 ns (assumed)
     - D - 0.5 - 0.31 - 0.05
     - 4.0 - D - 0.5 - 0.20 - 0.05
     - 0.86 to 3.25 ns

The 0.05 ns is the spread of the LVCMOS25 input buffer (0.83 to 0.88 ns,
Trellis, assumed). ``D`` is not known until the design is routed. If it
exceeds 0.95 ns, the PHY's RX delay is turned off, which suits any ``D`` from
0.86 ns to 3.25 ns, or the data inputs get a fixed input delay. The routed report
must show ``D`` for every RXD and RX_CTL bit.

LVDS hit inputs
---------------

The hit inputs are asynchronous by design. The sampling flops of the line go
metastable whenever an edge passes under them, and the second rank gives
them a full tdc period less one clock-to-output and one setup time to
resolve. There is no setup or hold budget to meet.

What matters is the delay from each pad to tap 0: the LVDS input buffer
(0.44 ns, Trellis, assumed), the route to the OR with the pulser gate, the
LUT and the route into the first CCU2C. The pulser enters at the OR, so the
calibration covers the line from the OR on, and the part before it is a
fixed offset of the channel. The constant term A of the walk correction
takes that offset out. The matching window tolerates channel offsets from
-26.7 ns to +16.4 ns at the default widening, and the specification takes
4 ns either way for the detector cabling (assumed), which leaves more than
10 ns for the entry routes. The entry skew is therefore bounded by the
placement, which puts each line in the rows beside its own input pair. The
route must not change between a calibration and its use, which the
placement constraints of ``constraints/lines_place.py`` fix for every cell
of the line, but not yet for the OR and the route to it. Rising and
falling edges take the same route, so a difference between them moves the
ToT of every hit by the same amount, which the fitted walk takes in.

The LVDS buffer passes pulses of 1.25 ns and more (Trellis, assumed). The
model's shortest pulse is 5.1 ns and its shortest gap 6.8 ns.

Trigger input
-------------

The trigger is an LVDS input (V24/W26). It feeds two flops in the tdc
domain, which stamp it, and two flops in the reg domain, which count it
through a clock loss. The specification requires it to be at least 25 ns
high and 25 ns low.

.. list-table::
   :header-rows: 1

   * - Receiver
     - Period
     - Level needed
     - Margin against 25 ns
   * - tdc synchronizer
     - 8.33 ns
     - 8.33 + 0.5 flop window + 2.0 route difference = 10.8 ns
     - 14.2 ns
   * - reg synchronizer
     - 20.0 ns
     - 20.0 + 0.5 + 2.0 = 22.5 ns
     - 2.5 ns

The flop window and the route difference between the two synchronizers are
assumed and must be confirmed in the routed report. The reg counter sets the
limit, so the trigger's minimum high and low times cannot shrink without a
faster reg clock. Rising edges closer than 4 tdc cycles (33.3 ns) are merged
into one trigger. Legal triggers are at least 50 ns apart, so they never
merge. The stamp is the first sample seen high, so it is known to one tdc
cycle, and a metastable first flop can delay it by one more.

MDC and MDIO
------------

MDC is the reg clock divided by 22, with 11 reg cycles high and 11 low.
IEEE 802.3 clause 22 asks for a period of at least 400 ns and high and low
times of at least 160 ns. The reg clock comes from the 25 MHz oscillator, so
with the oscillator 50 ppm fast a reg cycle is 19.999 ns and the MDC period
440 x (1 - 50e-6) = 439.98 ns, with 219.99 ns high and low. A divider of 20
would give 399.98 ns and miss the minimum.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Required
   * - MDC period, oscillator 50 ppm fast
     - 439.98 ns
     - 400 ns
   * - MDC high and low
     - 219.99 ns each
     - 160 ns
   * - MDIO written, changes with the falling MDC edge
     - 219.99 ns setup and 219.99 ns hold at the rising edge, less a few ns
       of pad skew
     - 10 ns each
   * - MDIO read, PHY drives 0 to 300 ns after the rising edge (assumed)
     - sampled through two reg flops one reg cycle before the next rising
       edge, which sees the pin 19 reg cycles (380 ns) after the last one
     - 300 ns

The read leaves about 80 ns, less the pad and board delays. MDIO has an
external pull-up and is released while the PHY drives it.

PHY reset
---------

The PHY reset pin is driven low for 2^19 reg cycles after power-up and after
every write of PHY_CONTROL.RESET. That is 10.486 ms at the nominal clock and
10.485 ms with the oscillator 50 ppm fast, against the PHY's minimum reset
pulse of 10 ms (assumed data-sheet figure). The pulse ends by itself, so no
register write can leave the PHY in reset.

Clock inputs
------------

The 40 MHz machine clock arrives as LVDS on W2/W3, the dedicated input of the
LLC PLL. The 25 MHz oscillator arrives as LVCMOS25 on A2, the input of the
ULC PLL, and also feeds the transmit PLL.

.. list-table:: PLL settings against the assumed data-sheet ranges
   :header-rows: 1

   * - PLL
     - Input
     - Phase detector
     - VCO
   * - tdc
     - 40 MHz
     - 40 MHz
     - 600 MHz
   * - system (evt, reg)
     - 25 MHz
     - 25 MHz
     - 450 MHz
   * - transmit (tx, tx90, pulser)
     - 25 MHz
     - 25 MHz
     - 500 MHz
   * - Allowed range (assumed)
     - 8 to 400 MHz
     - 10 to 400 MHz
     - 400 to 800 MHz

The jitter of the machine clock passes through the tdc PLL into every fine
time, because the tdc clock samples the lines. The model assumes 4 ps rms
of jitter and a slow drift of 150 ps on the tdc clock (doc/model.rst). The
data sheet's input jitter tolerance and output jitter of the PLL have not
been checked here. They must be compared with the machine clock's jitter at
the board input, which the accelerator's timing system sets. The oscillator
sets the Ethernet frequency, so it must stay within the 100 ppm that
Ethernet allows. A 50 ppm part is assumed. Its jitter reaches only the
local domains and the pulser, where it helps to decorrelate the pulser from
the tdc clock.
