source [file join [file dirname [info script]] gfec_common.tcl]

# CLOCKS
create_clock -name core_clk -period 8.72 [get_ports core_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
create_clock -name jtag_tck -period 100.0 [get_ports jtag_tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SERVICE MODE
# test_mode low: the SPI and TCK clock muxes pass their own pins, and each reset comes through its synchroniser.
set_case_analysis 0 [get_ports test_mode]

# scan_en acts only while test_mode is high.
set_case_analysis 0 [get_ports scan_en]

# SCAN INPUTS
# With test_mode low every scan flop's SCE pin is the constant 0, so no flop
# takes its SCD pin, and the scan data paths have no hold check in this mode.
# scripts/check_scan_enable.tcl proves the constant under these constraints
# (make scan-enable-placed in CI, make scan-enable on the final database).
# A chain starts at adc_data[7], whose pad drives the SCD pin of a falling-edge
# boundary update stage directly, and the pin's budget at TCK's falling edge
# would hold that unused pin to 3.2 ns of delay at slow (design review
# finding 36).
set_false_path -hold -to [get_pins */SCD]

# EXTEST
# The instruction register holds EXTEST (0000), so the boundary register drives every output pin and TDO shifts it.
# Each bit is held at its logical value, since a bit that resets high carries its inverse on Q.
hold_register u_tap.instruction 4 0

# PINS AGAINST TCK
# The board launches on the falling edge of TCK and samples on the next falling edge.
set pin_inputs [all_inputs -no_clocks]

set_input_delay -clock jtag_tck -clock_fall -max 45.0 $pin_inputs
set_input_delay -clock jtag_tck -clock_fall -min 0.0 $pin_inputs
set_output_delay -clock jtag_tck -clock_fall -max 50.0 [all_outputs]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [all_outputs]

# PINS INTO THE CORE
# Under EXTEST the core and the SPI logic still take the pins, which the board drives from its own boundary register.
# These crossings start at a pin, so each is bounded by the pin's 45 ns budget plus one core period, with no hold check.
set_max_delay 53.72 -ignore_clock_latency -from [get_ports {adc_data[*] rst_n spi_cs_n spi_mosi mute}] -to [get_clocks {core_clk spi_sck}]
set_false_path -hold -from [get_ports {adc_data[*] rst_n spi_cs_n spi_mosi mute}] -to [get_clocks {core_clk spi_sck}]

# CROSSINGS
# Every register path between two clocks ends in a gfec_sync or in a word held behind one (SPI request and read words, MBIST handshake and status, boundary cells that capture core outputs).
foreach {launch capture} {spi_sck core_clk  jtag_tck core_clk  core_clk spi_sck  core_clk jtag_tck  spi_sck jtag_tck} {
  # One core period bounds each crossing.
  set_max_delay 8.72 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]

  # The synchroniser or the handshake takes any arrival, so a crossing has no hold check.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
