gfec integration notes
======================

gfec is the echo canceller of a DAB/DAB+ on-channel repeater, placed between
the down-converter's ADC and the up-converter's DAC. Converter data enters
on the west edge and leaves on the east edge, the host's SPI bus and the
core clock are on the north edge, and the TAP and scan controls on the south
edge. The chip is built in IHP SG13G2 and delivered as a die with a 59-pad
ring. The package is not defined yet.

The port table, the register map and the pin timing are given in the
interface document (gfec interface, sections Ports, Converter interface and
SPI target). These notes collect what chip integration and board design
need on top of that.

Supplies and pad ring
---------------------

The ring has 43 signal pads and 16 supply pads. Each side carries one pad of
each supply kind, so the core grid is fed from all four sides.

.. list-table::
   :header-rows: 1

   * - supply
     - pad cell
     - pads
     - nominal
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

Clocks
------

Core clock
~~~~~~~~~~

``core_clk`` is 114.688 MHz (8.72 ns) from a board oscillator into the north
pad. It is the only clock of the datapath, and it must run whenever
``rst_n`` is released, because the core reset is released through a
synchroniser on it. In scan the same pin carries the 25 MHz scan clock.

Forwarded word clocks
~~~~~~~~~~~~~~~~~~~~~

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

The ADC must present each word at most 110 ns after the ``adc_clk`` edge at
the pin and hold it until the next edge. ``dac_data`` changes one core cycle
after each ``dac_clk`` edge and is valid at least 100 ns before the next
one, so the DAC must take it on the rising edge and needs a hold time below
one core cycle less the pad delay. The budgets assume 10 pF on each
converter pin. The two clocks leave from opposite edges of the die, so the
board sets the skew between the converters by its traces. A word leaves the
DAC pins 488.28 ns after it entered at the ADC pins.

SPI
~~~

The SPI target runs in mode 0 at up to 20 MHz, asynchronous to the core.
Every budget is held against the rising edge of ``spi_sck``:

* The host drives ``spi_mosi`` and ``spi_cs_n`` from a rising edge and they
  must be valid 20 ns after it. The chip samples them at the next rising
  edge, which leaves 30 ns at 20 MHz.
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
* ``test_mode`` and ``scan_en`` must be tied low in service.

After ``rst_n`` rises, the forwarded clocks run from the first core cycle,
and the chip writes zero to every SRAM word before the datapath starts. The
datapath is live at s = 0 of the tenth sample period, 560 core cycles
(4.9 us) after the release, and the DAC words are zero until then. The
register file can be written at once. The echo canceller then needs the
frame lock and the delay estimate before it adapts at full gain, which the
specification (section Frame timing and Sizes and margins) derives.

Test access
-----------

Scan
~~~~

Scan uses eight chains, chain i from ``adc_data[i]`` to ``dac_data[i]``,
balanced within one flop. ``test_mode`` high selects scan, ``scan_en`` is
the shift enable, ``core_clk`` is the scan clock at up to 25 MHz and
``rst_n`` is the reset of every domain. All pins are held to 10 ns in and
10 ns out of the 40 ns scan clock. In ``test_mode`` the SPI and TAP logic
are clocked by ``core_clk``, and the TAP's instruction decode is held at
its normal state, so shifting cannot switch the boundary cells under the
scan pins. Capture is timed at the scan clock, so the patterns test stuck-at
faults only.

Memory BIST
~~~~~~~~~~~

The memory BIST is run through the TAP with ``test_mode`` low,
``core_clk`` running and ``rst_n`` high:

#. Load instruction MBIST_CTRL (``1000``) and shift a 1 through its
   one-bit register. Update-DR starts a run.
#. Load MBIST_STATUS (``1001``) and read its 27 bits until DONE (bit 0) is
   1. A run takes 21,010 core cycles (183 us).
#. PASS (bits 10:2) has one bit for each SRAM slot (six banks and the delay line; the two slots of a fourth lane read 1), and CYCLES
   (bits 26:11) the length of the run.

A run stops the datapath and restarts it with the register file kept, as
the RESTART command does. The DAC words are zero during the run.

Boundary scan
~~~~~~~~~~~~~

The boundary register has 56 cells and IDCODE reads ``0x16FEC001``. Input
cells observe only. The BSDL file (``doc/gfec.bsdl``) describes the TAP and
the boundary register, and requires ``test_mode`` low for compliance.
EXTEST needs only the TAP pins, because the TAP runs on TCK and ``rst_n``
does not reset it.

Hand-off views
--------------

``make handoff`` writes every view under ``build/handoff/`` from the final
database and reads each back: the GDS, an abstract LEF, the netlist (with
and without power pins, the bond pads left out of the simulation netlist),
SPEF and a timing model for each corner, the SDC of each mode, the scan
chain definitions and the BSDL. The final database needs detailed routing
(``make final``), which has not yet completed on the stitched placement, so
today only the views below exist.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - state
   * - GDS with seal ring and fill
     - ``make final`` (``build/flow/final.gds``)
     - not produced yet, routing open
   * - final netlist, LEF, Liberty, SPEF
     - ``make handoff``
     - not produced yet, routing open
   * - scan chain definitions
     - ``make place`` (``build/flow/scan_chains.txt``)
     - produced at placement
   * - BSDL
     - written by hand, ``doc/gfec.bsdl``, checked by
       ``scripts/check_bsdl.py``
     - in the repository
   * - SDC for func, shift, capture, mbist and jtag
     - written by hand, ``flow/sdc/gfec_<mode>.sdc`` with
       ``flow/sdc/gfec_common.tcl``
     - in the repository
