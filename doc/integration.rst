gfec integration notes
======================

gfec is the echo canceller of a DAB/DAB+ on-channel repeater, placed between
the down-converter's ADC and the up-converter's DAC. Converter data enters
on the west edge and leaves on the east edge, the host's SPI bus and the
core clock are on the north edge, and the TAP and scan controls on the south
edge. The chip is built in IHP SG13G2 and delivered as a die with a 59-pad
ring. The package is not defined yet.

The port table, the register map and the pin timing are given in the
interface document (gfec interface, sections Ports, Converter interface, SPI
target and Test access port). These notes collect what chip integration,
board design and the tester need on top of that.

The design is not signed off. Figures marked as those of run backend-4 come
from the routed database of that run, which stands in for the final
database until the ECO stage completes.

Hand-off views
--------------

``make handoff`` writes every view into one folder (``build/handoff`` by
default) from the final database and its GDS, and then reads each view
back. The input folder is the make variable ``HANDOFF_FLOW`` (default
``build/flow``), so the same target serves a stand-in database:
``make handoff HANDOFF_FLOW=build/snap_b4 HANDOFF_OUT=...``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - view
     - use
   * - ``gfec.gds``
     - layout with seal ring, metal fill and our Activ and GatPoly fill
     - tape-out, die-level DRC and LVS
   * - ``gfec.lef``
     - abstract: outline, signal and supply pins, obstructions
     - placing the die in a package or a larger assembly
   * - ``gfec.v``
     - final netlist without supply pins and without the cells that have no
       signal pin (supply pads, pad fillers, corners, bond pads, fill)
     - gate simulation, equivalence, STA
   * - ``gfec_pwr.v``
     - final netlist with supply pins, every instance
     - power-aware simulation, netlist comparison
   * - ``gfec_<corner>.spef``
     - parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - STA of the final netlist
   * - ``gfec_<corner>.lib``
     - timing model of the chip at each corner, from the functional mode
     - timing of the chip in its board or package context
   * - ``gfec_<mode>.sdc``
     - constraints of ``func``, ``shift``, ``capture``, ``mbist`` and
       ``jtag``, as the timer read them on the final netlist
     - STA, and the pin timing that board and tester must meet
   * - ``gfec_scan_chains.txt``
     - the eight scan chains as traced in the final database
     - ATPG set-up and scan tests
   * - ``gfec.bsdl``
     - boundary-scan description, a copy of ``doc/gfec.bsdl``
     - board test and boundary-scan tools

Notes on the views:

* The SPEF files come from one extraction with the kit's rules
  (``IHP_rcx_patterns.rules``, model 0) and the technology LEF's via
  resistance, as sign-off extracts. The slow and fast files differ from the
  typical one only in their capacitance unit (``*C_UNIT 1.12 PF`` and
  ``*C_UNIT 0.88 PF``). Resistance is not scaled.
* Each timing model is written in a session with its own corner alone. The
  models leave out the driving cell of the functional constraints, so the
  integrator's own drivers apply on top of them.
* The SDC files are plain SDC. The clock queries of the committed
  constraints, and their reference pins where they use them, are resolved
  on the final netlist, and ``capture`` is the shift constraints with the
  capture file read after them. Each is read back on the final netlist and must give the same
  worst setup and hold slack as the committed files.
* A chain line reads ``chain I length L in adc_data[I] out dac_data[I]``,
  followed by the chain's cells from scan-in to scan-out, one instance a
  line. Lockup latches and falling-edge flops that add no shift cycle stand
  in comment lines (``# lockup NAME``, ``# falling NAME``). The file is
  traced from the scan-in pads through the final database, so cells that
  the ECO adds to a chain are listed, and it is read back by shifting a
  pattern through every chain of ``gfec.v``.
* The BSDL file is checked against the RTL and against the final netlist
  by ``scripts/check_bsdl.py``. The netlist check drives the TAP of the
  netlist cycle by cycle from its pins and compares the boundary order,
  the cell kinds, the control cells and their disable value, every opcode's
  register, length and pin state, the instruction capture and the IDCODE.

Supplies and pad ring
---------------------

The ring has 43 signal pads and 16 supply pads. Each side carries one pad of
each supply kind, so the core grid is fed from all four sides.

.. list-table::
   :header-rows: 1

   * - supply
     - pad cell
     - pads
     - range
   * - core VDD
     - ``sg13g2_IOPadVdd``
     - 4
     - 1.20 V (1.08 V to 1.32 V)
   * - core VSS
     - ``sg13g2_IOPadVss``
     - 4
     - 0 V
   * - pad ring IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 4
     - 3.3 V (3.0 V to 3.6 V)
   * - pad ring IOVSS
     - ``sg13g2_IOPadIOVss``
     - 4
     - 0 V

Timing is signed off at 1.08 V and 1.32 V at the cells. The specification
allows a static drop of 2% per rail (24 mV) inside the chip at 1.25 times
the power of a training window, and the drops of VDD and VSS add at a cell.
The core supply at the pads must therefore stay between 1.13 V and 1.32 V.
A 1.20 V supply within 5% at the pads meets that. On backend-4, sign-off
read these figures for the training-window workload at the typical corner:

.. list-table:: Core supply, run signoff-1 on backend-4
   :header-rows: 1

   * - figure
     - value
     - limit
   * - power of the training-window workload
     - 88.4 mW (about 74 mA at 1.20 V, 18 mA a VDD pad)
     -
   * - static drop on VDD
     - 11.6 mV (0.97%)
     - 19.2 mV (1.6%) at this power
   * - static drop on VSS
     - 10.2 mV (0.85%)
     - 19.2 mV (1.6%) at this power

The pads' own current and the IOVDD ring were not analysed.

Inputs use ``sg13g2_IOPadIn`` and every output, ``jtag_tdo`` included, is a
tri-state ``sg13g2_IOPadTriOut16mA``. The signal levels are those of the
3.3 V pad ring. No pad has a pull resistor, so every input must be driven or
tied on the board, and an output that HIGHZ or a disabled ``spi_miso``
leaves floating needs a pull on the board where its receiver can't accept
that.

The pads are placed in this order. West and east run from south to north,
north and south from west to east.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west
     - IOVSS, VSS, ``adc_data[0]`` to ``adc_data[11]``, ``adc_clk``,
       ``adc_iq``, VDD, IOVDD
   * - east
     - IOVSS, VSS, ``dac_data[0]`` to ``dac_data[11]``, ``dac_clk``,
       ``dac_iq``, VDD, IOVDD
   * - north
     - IOVSS, IOVDD, ``core_clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``,
       ``spi_mosi``, ``spi_miso``, ``irq``, ``mute``, VDD, VSS
   * - south
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``,
       ``jtag_tdo``, ``scan_en``, ``test_mode``, VDD, VSS, IOVDD, IOVSS

Pin timing
----------

Every budget is held at the chip's pins against the clock at its pin. The
constraints assume 10 pF on every output and a ``sg13g2_buf_4`` driving
every input. An input delay gives the window after the reference edge in
which the board may change the pin, and an output delay the setup (max)
and hold (min) that the receiver needs before and after its edge.

.. list-table:: Functional mode (``func`` and ``mbist``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - pins
     - reference edge at the pin
     - input delay, min and max
     - output delay, min and max
   * - ``adc_data[11:0]``
     - ``adc_clk`` rising
     - 0 ns, 110 ns
     -
   * - ``adc_iq``
     - ``adc_clk`` rising
     -
     - 0 ns, 100 ns
   * - ``dac_data[11:0]``, ``dac_iq``
     - ``dac_clk`` rising
     -
     - 0 ns, 100 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck`` rising
     - 0 ns, 20 ns
     -
   * - ``spi_miso``
     - ``spi_sck`` rising
     -
     - 0 ns, 25 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - ``jtag_tck`` falling
     - 0 ns, 45 ns
     -
   * - ``jtag_tdo``
     - ``jtag_tck`` falling
     -
     - 0 ns, 50 ns
   * - ``rst_n``, ``mute``, ``irq``
     - none, asynchronous
     - 8.72 ns inside the chip, no hold check
     - 8.72 ns inside the chip, no hold check

In ``jtag`` (EXTEST, CLAMP and HIGHZ) every input is held to 45 ns and
every output to 50 ns against the falling edge of ``jtag_tck``. In
``shift`` and ``capture`` every input is held to 10 ns and every output to
10 ns of the 40 ns ``core_clk``.

Every budget counts from the clock's edge at its own pin, and sign-off's
``sdc`` check reads them so in every mode (run signoff-2).

Core clock
~~~~~~~~~~

``core_clk`` is 114.688 MHz (8.72 ns) from a board oscillator into the north
pad. It is the only clock of the datapath, and it must run whenever
``rst_n`` is released, because the core reset is released through a
synchroniser on it. In scan the same pin carries the 25 MHz scan clock.

Forwarded word clocks and the I/Q phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``adc_clk`` and ``dac_clk`` are ``core_clk``/28 (4.096 MHz, 244.16 ns) and
come from one register, so they have the same phase at the core. They are
high for 14 core cycles and low for 14. The converters use their rising
edges. The word timer counts s = 0 to 55 over two word periods, one complex
sample.

.. list-table::
   :header-rows: 1

   * - signal
     - rising edge
     - meaning
   * - ``adc_clk``
     - s = 0 and 28
     - the ADC launches the I word at s = 0 and the Q word at s = 28
   * - ``adc_iq``
     - high s = 29 to 0
     - high across the edge that launches the I word
   * - ``dac_clk``
     - s = 0 and 28
     - the DAC takes the I word of the previous sample at s = 0 and its Q
       word at s = 28
   * - ``dac_iq``
     - high s = 29 to 0
     - high while ``dac_data`` holds the I word

The ADC must therefore present the I word after an ``adc_clk`` edge at which
``adc_iq`` is high, and the Q word after an edge at which it is low. Both
iq flags change one core cycle after a clock edge, half a word away from
the next one. The ADC must present each word at most 110 ns after the
``adc_clk`` edge at the pin and hold it until the next edge.
``dac_data`` changes one core cycle after each ``dac_clk`` edge and is
valid at least 100 ns before the next one, so the DAC must take it on the
rising edge and needs a hold time below one core cycle less the pad delay.
The two clocks leave from opposite edges of the die, so the board sets the
skew between the converters by its traces. A word leaves the DAC pins
488.28 ns after it entered at the ADC pins.

SPI
~~~

The SPI target runs in mode 0 at up to 20 MHz, asynchronous to the core.

* The host drives ``spi_mosi`` and ``spi_cs_n`` from a falling edge of
  ``spi_sck`` and they must be valid 20 ns after it. The chip samples them
  at the next rising edge, which leaves 5 ns at 20 MHz, as on the TAP pins.
* The chip launches ``spi_miso`` on a rising edge, valid at most 25 ns
  after it, and the host samples it at the next rising edge.
* ``spi_cs_n`` must be low 30 ns before the first rising edge and high for
  at least 50 ns between frames.

``spi_miso`` is high-impedance outside read frames, so several targets can
share the MISO line.

JTAG
~~~~

TCK runs at up to 10 MHz, asynchronous to the core and to the SPI clock.
Note that the budgets are held against the falling edge:

* The host drives ``jtag_tms`` and ``jtag_tdi`` on the falling edge of TCK,
  valid at most 45 ns after it. The chip samples them at the rising edge,
  which leaves 5 ns at 10 MHz.
* ``jtag_tdo`` changes on the falling edge of TCK and is valid at most
  50 ns after the falling edge that launches it. At 10 MHz a host that
  samples TDO on the rising edge has no margin left, so it must sample at
  the next falling edge or run TCK slower.
* ``jtag_tdo`` is driven only in Shift-IR and Shift-DR.

Other pins
~~~~~~~~~~

``irq`` is a level output, high while an enabled interrupt is pending, and
is not timed to any clock. ``mute`` is asynchronous and applies at the next
load of the DAC word. A change at least four core cycles before a load
applies at that load.

Resets and power-up
-------------------

The board must keep these rules:

* ``jtag_trst_n`` must be held low at power-up, for example by a pull-down
  that the JTAG connector overrides. The pads have no pulls, and with the
  pin floating the instruction register can come up holding EXTEST, CLAMP or
  HIGHZ and take the pins away from the core.
* ``jtag_trst_n`` is not synchronised to TCK. When it is released, TMS must
  be high or TCK stopped. It must be low for at least two TCK periods.
* ``rst_n`` must be low for at least four ``core_clk`` cycles (34.9 ns),
  with ``core_clk`` running when it rises.
* ``spi_cs_n`` must stay high and ``spi_sck`` idle for 50 ns after ``rst_n``
  rises. A frame that is under way at that point is ignored.

After ``rst_n`` rises, the forwarded clocks run from the first core cycle,
and the chip writes zero to every SRAM word before the datapath starts. The
datapath is live at s = 0 of the tenth sample period, 560 core cycles
(4.9 us) after the release, and the DAC words are zero until then. The
register file can be written at once. The echo canceller then needs the
frame lock and the delay estimate before it adapts at full gain, which the
specification (sections Frame timing and Sizes and margins) derives.

Test access
-----------

Test-mode pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - in service
     - scan test
     - boundary scan and BIST
   * - ``test_mode``
     - tied low
     - high
     - low (the BSDL's compliance pattern)
   * - ``scan_en``
     - tied low
     - high to shift, low to capture
     - low
   * - ``rst_n``
     - chip reset
     - reset of every domain, the TAP included
     - any for EXTEST, pulsed low before the core returns to service; high
       for BIST
   * - ``core_clk``
     - 114.688 MHz
     - scan clock, up to 25 MHz
     - not needed for EXTEST, 114.688 MHz for BIST
   * - ``jtag_trst_n``
     - low at power-up, then high
     - ignored
     - high

Scan
~~~~

Scan uses eight chains, chain i from ``adc_data[i]`` to ``dac_data[i]``,
balanced within one flop. ``test_mode`` high selects scan, ``scan_en`` is
the shift enable, ``core_clk`` is the scan clock and ``rst_n`` is the reset
of every domain. In ``test_mode`` the SPI and TAP logic are clocked by
``core_clk``, and the TAP's instruction decode is held at its normal state,
so shifting cannot switch the boundary cells under the scan pins. Capture
is timed at the scan clock, so the patterns test stuck-at faults only. The
chain definitions are ``gfec_scan_chains.txt``. On backend-4 the chains
are 701 or 702 shift cycles long and hold 5,648 scan flops and 20 lockup
latches.

Memory BIST
~~~~~~~~~~~

The memory BIST is run through the TAP with ``test_mode`` low,
``core_clk`` running and ``rst_n`` high. An instruction scan takes 10 TCK
cycles from Run-Test/Idle back to Run-Test/Idle, and a data scan of n bits
n + 5.

.. list-table::
   :header-rows: 1

   * - step
     - TAP operation
     - TCK cycles
   * - load MBIST_CTRL
     - instruction scan of ``1000``
     - 10
   * - start the run
     - data scan of one bit, 1; Update-DR raises the request
     - 6
   * - load MBIST_STATUS
     - instruction scan of ``1001``
     - 10
   * - poll
     - data scan of 27 bits until DONE (bit 0) reads 1
     - 32 a poll
   * - result
     - PASS (bits 10:2) and CYCLES (bits 26:11) of the last poll
     - 

A run takes 21,010 ``core_clk`` cycles (183.2 us), about 1,830 TCK cycles
at 10 MHz, so a host that polls back to back reads DONE after about 57
polls. A pass of all seven macros reads ``0x29097FD``: DONE 1, BUSY 0,
PASS ``0x1FF`` (the two slots of the absent fourth lane read 1) and CYCLES
21,010. The run stops the datapath, holds the DAC words at zero and
restarts the datapath with the register file kept, as the RESTART command
does. A write of 0 to MBIST_CTRL does nothing.

Boundary scan
~~~~~~~~~~~~~

The boundary register has 56 cells and IDCODE reads ``0x16FEC001``. Input
cells observe only. Each output has a data cell and a control cell, and a
control cell at 1 enables its pad. Cell 0 is nearest to ``jtag_tdo``, so it
is shifted out first, and the first bit shifted in ends in cell 0. The TAP
runs on TCK alone and ``rst_n`` does not reset it, so EXTEST needs only the
TAP pins and the core may stay in reset. Under EXTEST, CLAMP and HIGHZ the
core and the SPI target still take the input pins, so the core must be
reset with ``rst_n`` before it returns to service.

.. list-table::
   :header-rows: 1

   * - step
     - TAP operation
     - TCK cycles
   * - preload the first pattern
     - instruction scan of ``0010`` (SAMPLE/PRELOAD), data scan of 56 bits
     - 10 + 61
   * - take the pins
     - instruction scan of ``0000`` (EXTEST); the pins take the update
       registers on the falling edge of TCK in Update-IR
     - 10
   * - each further pattern
     - data scan of 56 bits; Capture-DR samples the input pins, Update-DR
       drives the new pattern on the falling edge of TCK
     - 61
   * - release the pins
     - instruction scan of ``1111`` (BYPASS), or five TCK cycles with TMS
       high
     - 10 or 5

A pattern takes 6.1 us at 10 MHz. CLAMP (``0011``) holds the pins at the
update registers with the bypass register selected, and HIGHZ (``0100``)
floats every output, ``jtag_tdo`` aside. The opcodes and the boundary map
are in the interface document (gfec interface, section Test access port)
and in ``gfec.bsdl``, which requires ``test_mode`` low for compliance.
