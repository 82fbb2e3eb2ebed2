source [file join [file dirname [info script]] gfec_common.tcl]

# CORE CLOCK
create_clock -name core_clk -period 8.72 [get_ports core_clk]

# WORD CLOCK
# The converters see the word clock only at the pins, so each pin carries its
# own copy and the bus budgets are held against it.
set word_pin [word_clock_pin]
create_generated_clock -name word_clk -source [get_ports core_clk] -divide_by 28 $word_pin
create_generated_clock -name adc_clk -source $word_pin -divide_by 1 [get_ports adc_clk]
create_generated_clock -name dac_clk -source $word_pin -divide_by 1 [get_ports dac_clk]

# SPI AND TAP CLOCKS
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds both scan controls low. The flow's own constraints
# set test_pins_free and time the shift paths beside the functional ones.
if {![info exists test_pins_free]} {
  # test_mode low: the SPI and TCK clock muxes pass their own pins.
  set_case_analysis 0 [get_ports test_mode]

  # scan_en acts only while test_mode is high.
  set_case_analysis 0 [get_ports scan_en]
}

# CONVERTER BUSES
# Every port is at a pad, so each budget counts from its clock's edge at the
# pin: the forwarded word clock here, spi_sck and jtag_tck below.
set_input_delay -clock adc_clk -max 110.0 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 0.0 [get_ports adc_data*]
set_output_delay -clock adc_clk -max 100.0 [get_ports adc_iq]
set_output_delay -clock adc_clk -min 0.0 [get_ports adc_iq]
set_output_delay -clock dac_clk -max 100.0 [get_ports {dac_data* dac_iq}]
set_output_delay -clock dac_clk -min 0.0 [get_ports {dac_data* dac_iq}]

# The input pad register loads 20 core cycles after the ADC edge that launches
# the word (s = 20 and 48), and the next word is launched 8 cycles after that.
# Setup is checked at the 20th core edge and hold at the edge 8 cycles before
# the launch, as the receive front end asserts.
set_multicycle_path -setup -end 20 -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_multicycle_path -hold -end 27 -from [get_clocks adc_clk] -to [get_clocks core_clk]

# The output registers and both iq flags change only at s = 1 and 29, one
# cycle after a converter edge, so the converter samples them 27 core cycles
# after they change and they never move within a cycle before that edge. The
# word timer and the transmit stage assert these phases.
set_multicycle_path -setup -start 27 -from [get_clocks core_clk] -to [get_clocks {adc_clk dac_clk}]
set_multicycle_path -hold -start 27 -from [get_clocks core_clk] -to [get_clocks {adc_clk dac_clk}]

# SPI
# A mode-0 host changes CS and MOSI on the falling edge of SCK, so both are
# held against that edge, as the TAP pins are.
set_input_delay -clock spi_sck -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# TAP
# The host drives TMS and TDI on the falling edge of TCK, and TDO leaves on
# the falling edge, so all TAP pins are held against that edge.
set_input_delay -clock jtag_tck -clock_fall -max 45.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_output_delay -clock jtag_tck -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# BOUNDARY REGISTER
# In service the TAP holds none of EXTEST, CLAMP and HIGHZ, so the output pads
# take the core's signals and enables and never the update cells. The pads'
# decode of the instruction register is held at the value that every other
# instruction gives it, which leaves no path from the update cells or the
# instruction register to the pins. The jtag mode times those under EXTEST.
foreach {pin value} [boundary_service_decode] {
  # Decode value shared by every instruction that leaves the pins to the core
  set_case_analysis $value $pin
}

# SAMPLE takes the converter and SPI inputs into the TCK boundary cells as
# they come, with no hold check. The timer starts the capture of adc_data at
# the edge of the forwarded word clock at its pin, so the bound holds the
# whole of that path:
#   110 ns   the converter's budget after the word clock's edge at its pin
# +  10 ns   the word clock's own delay from core_clk, allowed for
# +   8.72   one core period
# = 128.72 ns
# The forwarded clock's delay at each corner is reported by make timing-report
# (forwarded_clock_<corner>.txt), against the 10 ns allowed.
# The SPI inputs count from the tester's core_clk edge: 20 ns plus one core
# period.
set_max_delay 128.72 -ignore_clock_latency -from [get_ports adc_data*] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_ports adc_data*] -to [get_clocks jtag_tck]
set_max_delay 28.72 -ignore_clock_latency -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks jtag_tck]

# ASYNCHRONOUS PINS
# rst_n, mute and irq belong to no clock. Each is bounded to one core period
# and has no hold check.
set_max_delay 8.72 -ignore_clock_latency -from [get_ports {rst_n mute}]
set_false_path -hold -from [get_ports {rst_n mute}]
set_max_delay 8.72 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# CROSSINGS
# Every crossing between the core, SPI and TAP clocks passes a synchroniser
# or a handshake behind one. Each is bounded to one core period and has no
# hold check. The boundary cells of core_clk and spi_sck sample their own
# clock nets, and those of the forwarded clock pins the word clock (clock as
# data into a TCK register, taken only under SAMPLE).
foreach {launch capture} {
  core_clk spi_sck
  spi_sck core_clk
  core_clk jtag_tck
  jtag_tck core_clk
  word_clk jtag_tck
  spi_sck jtag_tck
} {
  set_max_delay 8.72 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
