Test access port
================

The chip has an IEEE 1149.1 TAP on the south edge (``jtag_tck``,
``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``, ``jtag_tdo``) with a 4-bit
instruction register. The TAP controls the boundary register and starts and
reads the memory BIST. Inputs are sampled on the rising edge of
``jtag_tck``, and ``jtag_tdo`` changes on the falling edge. ``jtag_tdo`` is
driven only in Shift-IR and Shift-DR and is high-impedance otherwise.

The instruction register captures ``0001`` in Capture-IR. IDCODE is loaded
by Test-Logic-Reset and by ``jtag_trst_n``, and a new instruction takes
effect on the falling edge of TCK in Update-IR.

Instructions
------------

.. list-table::
   :header-rows: 1

   * - opcode
     - instruction
     - data register
     - length
     - pins
   * - 0000
     - EXTEST
     - boundary
     - 56
     - driven by the boundary register
   * - 0001
     - IDCODE
     - device identification
     - 32
     - follow the core
   * - 0010
     - SAMPLE/PRELOAD
     - boundary
     - 56
     - follow the core
   * - 0011
     - CLAMP
     - bypass
     - 1
     - driven by the boundary register
   * - 0100
     - HIGHZ
     - bypass
     - 1
     - every output pad high-impedance
   * - 1000
     - MBIST_CTRL
     - MBIST control
     - 1
     - follow the core
   * - 1001
     - MBIST_STATUS
     - MBIST status
     - 27
     - follow the core
   * - 1111
     - BYPASS
     - bypass
     - 1
     - follow the core

Every other opcode acts as BYPASS. Data registers shift from TDI towards
TDO, least significant bit (cell 0) first out. The bypass register captures
0.

IDCODE
------

The IDCODE register reads ``0x16FEC001``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0x6FEC
   * - 11:1
     - manufacturer
     - 0x000
   * - 0
     - fixed
     - 1

No JEDEC manufacturer code is assigned to the part, so the manufacturer
field is left at zero. Software must not use it to identify the vendor.

Memory BIST
-----------

A BIST run is started by a write of 1 to MBIST_CTRL, which raises a request
towards the core on ``jtag_tck``. The core takes the request through a
two-flop synchroniser when no fill or BIST is running and acknowledges it.
The TAP drops the request at the third rising TCK edge after the
acknowledge arrives, so while TCK is stopped a served request still stands,
and a core reset then runs BIST again after the fill. A write of 0 does
nothing, and a request that arrives during a fill or a run starts its run
in the cycle after that one ends, so the datapath does not become live in
between (LIVE reads 1 for one cycle at s = 0 when a run ends at s = 55). Capture-DR of MBIST_CTRL reads back the pending request.

A run stops the datapath, runs March C- with four data backgrounds on all
seven macros in parallel, writes zero to every word, and restarts the
datapath as after a RESTART command. It takes 21,010 ``core_clk`` cycles,
about 183 us at 114.688 MHz. The result stays in the core until the next
run or core reset.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - DONE
     - a run has completed since the last core reset
   * - 1
     - BUSY
     - a run is in progress
   * - 10:2
     - PASS[8:0]
     - macro passed the last run (bit 2 + i for macro i)
   * - 26:11
     - CYCLES
     - ``core_clk`` cycles of the last run, saturating at 0xFFFF

Macro 2L is the tap bank of lane L, macro 2L+1 its history bank and macro 8
the delay line. With three lanes, macros 6 and 7 do not exist and read 1.

PASS and CYCLES read zero while DONE is 0. DONE and BUSY pass through
two-flop synchronisers on ``jtag_tck``, and the result fields are captured
only while the synchronised DONE is set, so a host should poll MBIST_STATUS
until DONE reads 1. Macro i is the tap bank of lane i/2 for even i, the
history bank of lane (i-1)/2 for odd i below 8, and the delay line for
i = 8.

Boundary register
-----------------

Every signal pin except the five TAP pins has a boundary cell. Input cells
observe only, so EXTEST never drives a pin value into the core. Each output
pad has a data cell and a control cell, and every output pad is tri-state.
A control cell at 1 enables its pad. Under EXTEST and CLAMP the pads take
the update registers, which change on the falling edge of TCK in
Update-DR. Under HIGHZ every output pad, ``spi_miso`` included, is
high-impedance. Cell 0 is nearest to ``jtag_tdo``.

.. list-table::
   :header-rows: 1

   * - cell
     - pin
     - kind
     - control cell
   * - 0
     - ``scan_en``
     - input, observe only
     - 
   * - 1
     - ``test_mode``
     - input, observe only
     - 
   * - 2
     - ``adc_data[0]``
     - input, observe only
     - 
   * - 3
     - ``adc_data[1]``
     - input, observe only
     - 
   * - 4
     - ``adc_data[2]``
     - input, observe only
     - 
   * - 5
     - ``adc_data[3]``
     - input, observe only
     - 
   * - 6
     - ``adc_data[4]``
     - input, observe only
     - 
   * - 7
     - ``adc_data[5]``
     - input, observe only
     - 
   * - 8
     - ``adc_data[6]``
     - input, observe only
     - 
   * - 9
     - ``adc_data[7]``
     - input, observe only
     - 
   * - 10
     - ``adc_data[8]``
     - input, observe only
     - 
   * - 11
     - ``adc_data[9]``
     - input, observe only
     - 
   * - 12
     - ``adc_data[10]``
     - input, observe only
     - 
   * - 13
     - ``adc_data[11]``
     - input, observe only
     - 
   * - 14
     - ``adc_clk``
     - output data
     - 15
   * - 15
     - ``adc_clk``
     - output control (1 drives)
     - 
   * - 16
     - ``adc_iq``
     - output data
     - 17
   * - 17
     - ``adc_iq``
     - output control (1 drives)
     - 
   * - 18
     - ``core_clk``
     - input, observe only
     - 
   * - 19
     - ``rst_n``
     - input, observe only
     - 
   * - 20
     - ``spi_sck``
     - input, observe only
     - 
   * - 21
     - ``spi_cs_n``
     - input, observe only
     - 
   * - 22
     - ``spi_mosi``
     - input, observe only
     - 
   * - 23
     - ``spi_miso``
     - output data
     - 24
   * - 24
     - ``spi_miso``
     - output control (1 drives)
     - 
   * - 25
     - ``irq``
     - output data
     - 26
   * - 26
     - ``irq``
     - output control (1 drives)
     - 
   * - 27
     - ``mute``
     - input, observe only
     - 
   * - 28
     - ``dac_clk``
     - output data
     - 29
   * - 29
     - ``dac_clk``
     - output control (1 drives)
     - 
   * - 30
     - ``dac_iq``
     - output data
     - 31
   * - 31
     - ``dac_iq``
     - output control (1 drives)
     - 
   * - 32
     - ``dac_data[0]``
     - output data
     - 33
   * - 33
     - ``dac_data[0]``
     - output control (1 drives)
     - 
   * - 34
     - ``dac_data[1]``
     - output data
     - 35
   * - 35
     - ``dac_data[1]``
     - output control (1 drives)
     - 
   * - 36
     - ``dac_data[2]``
     - output data
     - 37
   * - 37
     - ``dac_data[2]``
     - output control (1 drives)
     - 
   * - 38
     - ``dac_data[3]``
     - output data
     - 39
   * - 39
     - ``dac_data[3]``
     - output control (1 drives)
     - 
   * - 40
     - ``dac_data[4]``
     - output data
     - 41
   * - 41
     - ``dac_data[4]``
     - output control (1 drives)
     - 
   * - 42
     - ``dac_data[5]``
     - output data
     - 43
   * - 43
     - ``dac_data[5]``
     - output control (1 drives)
     - 
   * - 44
     - ``dac_data[6]``
     - output data
     - 45
   * - 45
     - ``dac_data[6]``
     - output control (1 drives)
     - 
   * - 46
     - ``dac_data[7]``
     - output data
     - 47
   * - 47
     - ``dac_data[7]``
     - output control (1 drives)
     - 
   * - 48
     - ``dac_data[8]``
     - output data
     - 49
   * - 49
     - ``dac_data[8]``
     - output control (1 drives)
     - 
   * - 50
     - ``dac_data[9]``
     - output data
     - 51
   * - 51
     - ``dac_data[9]``
     - output control (1 drives)
     - 
   * - 52
     - ``dac_data[10]``
     - output data
     - 53
   * - 53
     - ``dac_data[10]``
     - output control (1 drives)
     - 
   * - 54
     - ``dac_data[11]``
     - output data
     - 55
   * - 55
     - ``dac_data[11]``
     - output control (1 drives)
     - 

Under SAMPLE/PRELOAD an output's control cell captures the core's enable,
which is 1 for every output except ``spi_miso``, where it follows the
SPI target.

Resets and test mode
--------------------

``jtag_trst_n`` low and the Test-Logic-Reset state reset the TAP alone. The
core may stay in reset during boundary scan, and a core reset leaves the
TAP and its instruction untouched. The pads have no pull resistors, so the
board must hold ``jtag_trst_n`` low at power-up. Otherwise the instruction
register can power up holding EXTEST, CLAMP or HIGHZ and take the pins away
from the core in service. Under EXTEST, CLAMP and HIGHZ the core and the SPI
target still take the input pins, so the core must be reset with ``rst_n``
before it returns to service.

While ``test_mode`` is high, TCK is replaced by ``core_clk``, the TAP is
reset by ``rst_n`` instead of ``jtag_trst_n``, and the instruction decode is
forced to its normal state, so shifting the TAP's registers in scan can't
switch the boundary cells under the scan pins.
