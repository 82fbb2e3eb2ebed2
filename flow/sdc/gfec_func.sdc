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
set adc_outside [at_mean_arrival adc_clk]
set dac_outside [at_mean_arrival dac_clk]
set_input_delay {*}$adc_outside -max 110.0 [get_ports adc_data*]
set_input_delay {*}$adc_outside -min 0.0 [get_ports adc_data*]
set_output_delay {*}$adc_outside -max 100.0 [get_ports adc_iq]
set_output_delay {*}$adc_outside -min 0.0 [get_ports adc_iq]
set_output_delay {*}$dac_outside -max 100.0 [get_ports {dac_data* dac_iq}]
set_output_delay {*}$dac_outside -min 0.0 [get_ports {dac_data* dac_iq}]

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
set spi_outside [at_mean_arrival spi_sck]
set_input_delay {*}$spi_outside -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi_outside -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_outside -max 25.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# TAP
# The host drives TMS and TDI on the falling edge of TCK, and TDO leaves on
# the falling edge, so all TAP pins are held against that edge.
set tck_outside [at_mean_arrival jtag_tck]
set_input_delay {*}$tck_outside -clock_fall -max 45.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay {*}$tck_outside -clock_fall -min 0.0 [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_output_delay {*}$tck_outside -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -clock_fall -min 0.0 [get_ports jtag_tdo]

# BOUNDARY REGISTER
# In service the TAP never holds EXTEST, CLAMP or HIGHZ, so the update cells
# do not reach the pins, and SAMPLE takes the converter and SPI inputs as they
# come. A set_max_delay from these pins counts their input delay (110 ns on
# adc_data, 20 ns on spi_cs_n and spi_mosi) in the arrival, so no bound within
# one core period can hold, and a bound from the pad's core-side pin does not
# count as the crossing's. The jtag mode times both against TCK.
set_false_path -from [get_clocks jtag_tck] -to [get_ports {adc_iq dac_data* dac_iq spi_miso}]
set_false_path -from [get_ports {adc_data* spi_cs_n spi_mosi}] -to [get_clocks jtag_tck]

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
# hold check. The boundary cell of each forwarded clock pin samples the word
# clock itself, and the boundary cell of spi_sck samples the SPI clock net
# (clock as data into a TCK register, taken only under SAMPLE).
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
