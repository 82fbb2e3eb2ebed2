==============
gfec interface
==============

gfec sits between the down-converter's ADC and the up-converter's DAC of an
on-channel repeater. Converter data enters on the west edge and leaves on
the east edge, a host configures the chip through an SPI target on the
north edge, and the TAP and the scan controls are on the south edge. This
note gives what is seen at the pins and in the registers. The arithmetic
and the sample schedule behind it are in the specification, and the figures
below are at the pins.

Ports
=====

The ring has 43 signal pads and 16 supply pads. Every output is a tri-state
pad. Every signal pad except the five TAP pins has a boundary cell, an
observe-only cell on inputs and a data and a control cell on outputs.

.. list-table::
   :header-rows: 1
   :widths: 16 5 5 26 20 28

   * - port
     - dir
     - side
     - function
     - test use
     - timing budget
   * - ``adc_data[11:0]``
     - in
     - W
     - ADC word, I and Q interleaved, two's complement
     - ``adc_data[7:0]`` are scan-in 0 to 7
     - valid at most 110 ns after the ``adc_clk`` edge that launches it
   * - ``adc_clk``
     - out
     - W
     - forwarded word clock, ``core_clk``/28
     -
     - rises at s = 0 and 28
   * - ``adc_iq``
     - out
     - W
     - high while the ADC is to launch the I word
     -
     - changes at s = 1 and 29
   * - ``dac_data[11:0]``
     - out
     - E
     - DAC word, I and Q interleaved, two's complement
     - ``dac_data[7:0]`` are scan-out 0 to 7
     - 100 ns before the ``dac_clk`` edge that takes it
   * - ``dac_clk``
     - out
     - E
     - forwarded word clock, same phase as ``adc_clk``
     -
     - rises at s = 0 and 28
   * - ``dac_iq``
     - out
     - E
     - high while ``dac_data`` holds the I word
     -
     - changes at s = 1 and 29
   * - ``core_clk``
     - in
     - N
     - core clock, 114.688 MHz (8.72 ns)
     - scan clock, 25 MHz
     -
   * - ``rst_n``
     - in
     - N
     - chip reset, active low, asynchronous
     - reset in scan
     - at least 4 ``core_clk`` cycles
   * - ``spi_sck``
     - in
     - N
     - SPI clock, mode 0, up to 20 MHz
     - replaced by ``core_clk`` in ``test_mode``
     - period at least 50 ns
   * - ``spi_cs_n``
     - in
     - N
     - SPI select, active low
     -
     - 20 ns after the falling ``spi_sck`` edge
   * - ``spi_mosi``
     - in
     - N
     - SPI data to the chip, MSB first
     -
     - 20 ns after the falling ``spi_sck`` edge
   * - ``spi_miso``
     - out
     - N
     - SPI read data, high-impedance unless a read is under way
     -
     - 25 ns after the rising ``spi_sck`` edge
   * - ``irq``
     - out
     - N
     - level interrupt to the host, active high
     -
     - asynchronous
   * - ``mute``
     - in
     - N
     - forces the DAC words to zero, active high
     -
     - asynchronous
   * - ``jtag_tck``
     - in
     - S
     - TAP clock, up to 10 MHz
     - replaced by ``core_clk`` in ``test_mode``
     - period at least 100 ns
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - S
     - TAP mode select and data in
     -
     - 45 ns after the falling ``jtag_tck`` edge
   * - ``jtag_trst_n``
     - in
     - S
     - TAP reset, active low, asynchronous
     -
     - at least 2 ``jtag_tck`` periods
   * - ``jtag_tdo``
     - out
     - S
     - TAP data out, changes on the falling edge of ``jtag_tck``
     -
     - 50 ns after the falling ``jtag_tck`` edge
   * - ``scan_en``
     - in
     - S
     - scan shift enable, acts only while ``test_mode`` is high
     - shift enable
     - 10 ns of the 40 ns scan clock
   * - ``test_mode``
     - in
     - S
     - scan test mode, low in service
     - selects scan
     - static

In ``shift`` and ``capture`` every pin is held to 10 ns in and 10 ns out of
the 40 ns scan clock. Under EXTEST, CLAMP and HIGHZ the boundary register
drives the pins, and every pin is held to the JTAG budgets. ``irq`` and
``mute`` are asynchronous to every clock, and their paths inside carry a
maximum delay of one core period.

Supply pads
-----------

Each side has one pad of each supply kind. The west and east rows have 14
signal pads and four supply pads each (18 pads of 80 um), the north row 8
signal pads and the south row 7.

=============  ========================  =====
supply         cell                      count
=============  ========================  =====
core VDD       ``sg13g2_IOPadVdd``       4
core VSS       ``sg13g2_IOPadVss``       4
pad ring VDD   ``sg13g2_IOPadIOVdd``     4
pad ring VSS   ``sg13g2_IOPadIOVss``     4
=============  ========================  =====

Converter interface
===================

The word timer counts the 56 core cycles of a sample period as s = 0 to 55.
``adc_clk`` and ``dac_clk`` are high for s = 0 to 13 and 28 to 41.
``adc_iq`` and ``dac_iq`` are high for s = 29 to 55 and s = 0, so they
change half a word away from the clock edges. For sample n the pins see:

=====  ================================================================
s      at the pins
=====  ================================================================
0      ``adc_clk`` and ``dac_clk`` rise, the ADC launches I(n) and the
       DAC takes I(n-1)
1      ``adc_iq`` and ``dac_iq`` fall, ``dac_data`` changes to Q(n-1)
14     ``adc_clk`` and ``dac_clk`` fall
20     the chip captures I(n)
28     ``adc_clk`` and ``dac_clk`` rise, the ADC launches Q(n) and the
       DAC takes Q(n-1)
29     ``adc_iq`` and ``dac_iq`` rise, ``dac_data`` changes to I(n)
42     ``adc_clk`` and ``dac_clk`` fall
48     the chip captures Q(n)
=====  ================================================================

The ADC launches the I word of sample n at the ``adc_clk`` edge at s = 0
and the Q word at the edge at s = 28. The input pad register captures them
20 cycles later, at s = 20 and s = 48. The output pad register loads the I
word at s = 29 and the Q word at s = 1 of the next period, 9 cycles after
the capture, and the DAC takes each word at the next rising ``dac_clk``
edge. A word therefore leaves the DAC pins exactly 56 cycles (488.28 ns)
after it entered at the ADC pins, in every configuration.

=========================  ========  ==============================
converter path             figure    against
=========================  ========  ==============================
ADC setup at the capture   64 ns     110 ns input budget
ADC hold at the capture    70 ns     next launch 8 cycles later
DAC word before its edge   235 ns    100 ns output budget
DAC word after its edge    8.72 ns   next load one cycle later
=========================  ========  ==============================

The DAC words are zero until the datapath is live. After a core reset the
datapath becomes live at s = 0 of period 10, counting the period that
begins when the core reset is released as period 0, and sample 0 is the
sample captured in that period. Its I word is the first that can be
nonzero, loaded at s = 29 of period 10.

Mute
----

``mute`` passes through a two-flop synchroniser and takes effect at the
next load of the output pad register (s = 1 or 29). A change of the pin at
least four core cycles before a load edge applies at that load. A DAC word
never changes between its edges, and a muted word is zero. STATUS.MUTED
shows the synchronised mute as sampled at s = 28 and 0 for the next load,
and reads 0 while the datapath is held in reset.

SPI target
==========

The SPI target runs on ``spi_sck`` in mode 0 (clock idle low), MSB first.
The host changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge of
``spi_sck``, and the chip samples them on the rising edge. It launches ``spi_miso`` on a rising edge, and the host samples
it on the next rising edge. A frame begins when ``spi_cs_n`` falls and ends
when it rises.

* A write frame has 24 bits: R/W = 0, seven address bits and 16 data bits.
  The write completes at the 24th rising edge.
* A read frame has 25 bits: R/W = 1, seven address bits, one turnaround bit
  and 16 data bits. The address is complete at the 8th rising edge, and
  the core fetches the addressed register within the turnaround bit. The
  chip drives ``spi_miso`` from the 8th rising edge until ``spi_cs_n``
  rises, low during the turnaround bit and then D15 to D0.

A read frame at the pins, with the value that each rising edge samples::

    spi_cs_n  \______________________________________________________________/‾‾
    spi_sck   __/‾‾\__/‾‾\ .... __/‾‾\__/‾‾\__/‾‾\__/‾‾\ .... __/‾‾\__/‾‾\____
    edge        1     2     ..    8     9     10    11    ..    24    25
    spi_mosi   R/W    A6    ..    A0    x     x     x     ..    x
    spi_miso    Z     Z     ..    Z     0    D15   D14    ..    D1    D0

=====  ===================  ===================  ===========================
edge   write, MOSI          read, MOSI           read, MISO after the edge
=====  ===================  ===================  ===========================
1      R/W = 0              R/W = 1              high-impedance
2-8    A6 to A0             A6 to A0             low from edge 8
9      D15                  turnaround (any)     D15
10-24  D14 to D0            any                  D14 to D0
25                          any                  host samples D0
=====  ===================  ===================  ===========================

The received word and its request toggle are held in ``spi_sck`` registers
that only ``rst_n`` clears. ``spi_cs_n`` high clears only the bit counter
and the MISO enable, so the host can raise ``spi_cs_n`` directly after the
last edge of a write without losing it. The request reaches the core
through a two-flop synchroniser on ``core_clk``, and the read word comes
back from a holding register that the core loads within the turnaround bit.

.. list-table:: SPI timing at the pins
   :header-rows: 1

   * - parameter
     - min
     - max
   * - ``spi_sck`` period
     - 50 ns
     -
   * - ``spi_mosi``, ``spi_cs_n`` valid after the falling edge before the
       sampling edge
     -
     - 20 ns
   * - ``spi_mosi``, ``spi_cs_n`` change after the falling edge that
       follows the sampling edge
     - 0 ns
     -
   * - ``spi_cs_n`` low to the first rising edge
     - 30 ns
     -
   * - last rising edge to ``spi_cs_n`` high
     - 0 ns
     -
   * - ``spi_cs_n`` high between frames
     - 50 ns
     -
   * - ``spi_miso`` valid after the rising edge that launches it
     -
     - 25 ns
   * - last rising edge of a write to the register written
     -
     - 4 ``core_clk`` cycles (34.9 ns)
   * - 8th rising edge to the read word in the holding register
     -
     - 4 ``core_clk`` cycles (34.9 ns)

The read fetch leaves at least 6 ns before the 9th rising edge at 20 MHz,
after the 8.72 ns allowed for the crossing path itself. The SPI target
asserts in simulation that the fetch is complete at that edge.

Registers
=========

Registers are 16 bits wide with a 7-bit address. Bits not listed read 0 and
are ignored on writes. Addresses from 0x14 to 0x7F read 0, and writes to
them are ignored. Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x6FEC
     -
   * - 0x01
     - CTRL
     - RW
     - 0x0007
     - [0] ADAPT, [1] DCR_EN, [2] EST_EN
   * - 0x02
     - CMD
     - WO, reads 0
     -
     - [0] CLEAR, [1] RESTART (write 1)
   * - 0x03
     - STATUS
     - RO
     -
     - [0] LIVE, [1] LOCK, [2] TRAIN, [3] D_ACCEPTED, [4] FULL_GAIN,
       [5] MUTED
   * - 0x04
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] LOCK_GAINED, [1] LOCK_LOST, [2] D_CHANGED, [3] SATURATED
   * - 0x05
     - IRQ_MASK
     - RW
     - 0
     - [3:0], the bits of IRQ_STATUS
   * - 0x06
     - GAIN
     - RW
     - 0x1000
     - unsigned Q4.12, 0x1000 is unity
   * - 0x07
     - GAIN_START
     - RW
     - 0x0400
     - unsigned Q4.12
   * - 0x08
     - MU
     - RW
     - 0x00A6
     - [3:0] MU_TRAIN, [7:4] MU_DATA
   * - 0x09
     - D_REG
     - RW
     - 16
     - [9:0], clamped to 2 to 512
   * - 0x0A
     - D_CUR
     - RO
     -
     - [9:0], loop delay in use
   * - 0x0B
     - EST_LAG_MIN
     - RW
     - 2
     - [8:0], clamped to 2 to 511
   * - 0x0C
     - EST_LAG_MAX
     - RW
     - 511
     - [8:0], clamped to 2 to 511
   * - 0x0D
     - EST_GUARD
     - RW
     - 16
     - [7:0]
   * - 0x0E
     - EST_HOLD
     - RW
     - 8
     - [7:0]
   * - 0x0F
     - EST_PEAK
     - RO
     - 0
     - [8:0], peak lag of the last sweep
   * - 0x10
     - FRAME_LEN
     - RW
     - 24576
     - frame length in units of 8 samples
   * - 0x11
     - NULL_LEN
     - RW
     - 2656
     - [11:0], samples
   * - 0x12
     - SYMBOL_LEN
     - RW
     - 2552
     - [11:0], samples
   * - 0x13
     - NULL_SHIFT
     - RW
     - 3
     - [2:0]

The clamps act on the whole 16-bit word written. A write of 0 or 1 to
D_REG stores 2, and a write of 0x0400 or more stores 512. EST_LAG_MIN and
EST_LAG_MAX clamp in the same way to 2 and 511. The register file does not
order EST_LAG_MIN against EST_LAG_MAX.

A write of CTRL or D_REG is signalled to the frame timing, which takes it
at the next s = 0. A write of CMD with CLEAR set makes a clear point, and
one with RESTART set restarts the datapath with the register file kept.
Writing 0 to either bit does nothing.

Status and interrupts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bit
     - meaning
   * - LIVE
     - the datapath is live (low during a reset, a fill and a BIST run)
   * - LOCK
     - the frame timing is locked to the null symbol
   * - TRAIN
     - the current sample lies in a training window
   * - D_ACCEPTED
     - the estimator has accepted a delay, or EST_EN is 0
   * - FULL_GAIN
     - the effective gain is GAIN rather than GAIN_START
   * - MUTED
     - the mute applies to the next DAC word load

While the datapath is held in reset (a fill or a BIST run), LOCK, TRAIN,
D_ACCEPTED, FULL_GAIN and MUTED read 0, D_CUR reads 16 and EST_PEAK 0.
D_CUR and D_ACCEPTED follow D_REG and EST_EN from the end of the fill. A
datapath reset sets no IRQ_STATUS bit.

Each IRQ_STATUS bit is set by its event and stays set until the host writes
1 to it. LOCK_GAINED and LOCK_LOST follow the edges of LOCK, D_CHANGED
marks a new D_CUR, and SATURATED marks a DAC word clipped by the 12-bit
saturation. ``irq`` is the registered OR of IRQ_STATUS and IRQ_MASK. It
rises two core cycles after an enabled event and falls one core cycle
after the clearing write lands.

Resets
======

==============================  ================================  ==========================
reset                           clears                            minimum length
==============================  ================================  ==========================
``rst_n`` low                   core, register file, SPI target,  4 ``core_clk`` cycles,
                                word timer, starts the zero fill  ``spi_cs_n`` high at release
``spi_cs_n`` high               SPI bit counter and MISO enable   50 ns
``jtag_trst_n`` low or          TAP controller and instruction    2 ``jtag_tck`` periods
Test-Logic-Reset                register                          or 5 TCK with TMS high
==============================  ================================  ==========================

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchroniser on ``core_clk``. The TAP is not reset by ``rst_n``, so the core
can stay in reset during boundary scan. The board holds ``jtag_trst_n`` low
at power-up, because the pads have no pull resistors.

.. list-table:: Pins while ``rst_n`` is low and after its release
   :header-rows: 1
   :widths: 20 35 45

   * - pins
     - during reset
     - after release
   * - ``adc_clk``, ``dac_clk``, ``adc_iq``, ``dac_iq``
     - low from the first ``core_clk`` edge after ``rst_n`` falls
     - follow the schedule from s = 28 of period 0, the first rising edge
   * - ``adc_data``
     - not captured
     - captured, used from sample 0 in period 10
   * - ``dac_data``
     - zero from the first ``core_clk`` edge after ``rst_n`` falls
     - zero until the I word of sample 0 at s = 29 of period 10
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ignored
     - frames accepted once ``spi_cs_n`` has been high for 50 ns after
       ``rst_n`` rises
   * - ``spi_miso``
     - high-impedance
     - driven only in accepted read frames
   * - ``irq``
     - low
     - low until an enabled event
   * - ``mute``
     - ignored
     - applies at the next output load
   * - TAP pins
     - unaffected
     - unaffected

Where requests meet
===================

SPI write to a register the datapath is using
---------------------------------------------

The register file is the only writer of its registers, and a write lands
in one core cycle, at most 4 core cycles after the last rising edge of the
frame. The datapath takes every register at s = 0 of each sample period,
so a write never splits a sample. The first sample period that begins
after the cycle in which the register changes uses the new value, and
every earlier sample uses the old one. Writes to different registers take
effect in the order in which the frames were sent. Two writes are at least
1.2 us apart, more than two sample periods, so they never fall into the
same sample period.

A write of D_REG, of CLEAR or of an EST_EN change that changes D is taken
at the next s = 0, which starts period q, and the clear point is sample
q + 1. A write of D_REG while the estimator supplies D (EST_EN
is 1 and a delay has been accepted) changes D_REG but not D_CUR.

SPI reads and status changes
----------------------------

A read returns the register as it was in the core cycle of the fetch, at
most 4 core cycles after the 8th rising edge. Every field of a register is
taken in that one cycle. An event that sets an IRQ_STATUS bit in the same
cycle as a write that clears it wins, so the bit stays set and no event is
lost.

SPI during core reset
---------------------

Frames while ``rst_n`` is low are ignored and ``spi_miso`` stays
high-impedance, because every SPI register is held in reset. The target
can't see that a frame began before the release, so the host must raise
``spi_cs_n`` before ``rst_n`` rises and keep it high, with ``spi_sck`` low,
for at least 50 ns after ``rst_n`` rises. A frame cut by a reset is ended by
the host while ``rst_n`` is still low, and it does nothing. The first frame
after the 50 ns is accepted. A frame still under way when the core reset is
released has no defined outcome, because the target counts its remaining
edges as a new frame.

Frames cut short and frames back to back
----------------------------------------

A frame cut short by ``spi_cs_n`` does nothing. A write that has not
reached its 24th rising edge is dropped, and a read cut after its 8th edge
has fetched a register but changes nothing, because reads have no side
effects. Rising edges beyond the 24th of a write or the 25th of a read are
ignored. Frames can follow each other with ``spi_cs_n`` high for one SCK
period (50 ns). The core takes each request within 4 core cycles, long
before the next request, which is at least 8 rising edges later.

Reads at 20 MHz
---------------

The core fetch takes at most 4 core cycles (34.9 ns) from the 8th rising
edge, and the path from the holding register to the shift register is
constrained to one core period, which leaves at least 6 ns before the 9th
rising edge at 50 ns. ``spi_sck`` must not run faster than 20 MHz during
the address and turnaround bits of a read.

RESTART and CLEAR together
--------------------------

A CMD write with both bits set restarts the datapath. The clear point that
CLEAR would make is covered by the restart, because sample 0 after a
restart is itself a clear point. A write to any register during the fill
that follows a reset or a restart lands at once and is taken when the
datapath becomes live, so it applies from sample 0 and makes no clear point
of its own.

FIR and update engine on a tap bank
-----------------------------------

In the lane that the update engine serves, the tap bank does 28 reads and
28 writes a pass on its single port, all on a fixed schedule. The FIR of
that lane uses the taps as they were before the pass, and the new taps are
read from the next pass on. The last writes of a pass fall into the odd
cycles of the next pass, when the engine serves another lane. The order is
fixed by the schedule and needs no arbitration.

BIST and the datapath
---------------------

A BIST run first takes the datapath down: ``live`` falls, the functional
macro enables go low and the lane clocks are gated. The sequencer then
waits an idle cycle, raises ``A_BIST_EN``, waits another idle cycle and
runs. It leaves the same way, writes zero to every macro and restarts the
datapath as after RESTART, so LIVE returns low to high and sample 0 of the
new run is a clear point. The DAC words are zero from the first load point (s = 1 or 29) after LIVE falls. A
BIST request that arrives during a fill or a run starts its run in the
cycle after that one ends, so the datapath does not become live in between
(LIVE reads 1 for one cycle at s = 0 when a run ends at s = 55). The
register file is not touched by BIST, and SPI accesses work throughout.

Estimator and FIR on the delay line
-----------------------------------

The delay line is a single-port 512x32 SRAM with fixed slots in every
sample period: the write of y(n) at s = 2 of period n+1, the read of
lane 0's sample at s = 3, and up to eight estimator reads at s = 8 to 15,
each returning its data three cycles later. No two requests share a cycle,
and the order is fixed.

A change of D in the middle of a frame
--------------------------------------

A D change from D_REG or EST_EN is taken at the next s = 0, whatever the
position in the frame, and makes a clear point. The frame timing and the
lock are kept. The taps are cleared during a freeze of 256 samples, the
updates restart after it, and the effective gain returns to GAIN_START
until a later training window. A delay accepted by the estimator applies
only at the next frame boundary, which is then the clear point. A write of
D_REG that leaves D_CUR unchanged makes no clear point.

Mute at any phase
-----------------

The synchronised ``mute`` applies at the next load of the output pad
register, so it can take effect between the I and the Q word of one
sample. A sample with either word muted counts as muted: its tap updates
are skipped, and an estimator frame with mute active in its correlation
window is discarded and measured again. The frame timing keeps running on
x, and mute does not change the clear points or the gain sequence.

.. include:: interface_tap.rst
