set test_pins_free 1
source [file join [file dirname [info script]] gfec_func.sdc]

# TEST PINS
# The tester gives scan_en 10 ns of the 40 ns scan clock. The flow holds it
# to the board's 2 ns against the core clock instead, which is tighter, so
# the enable tree that it builds serves shift as well.
set test_outside [at_mean_arrival core_clk]
set_input_delay {*}$test_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$test_outside -min 0.0 [get_ports scan_en]

# rst_n and mute are bounded by set_max_delay alone. The timer starts no
# path at a port without an arrival, so here they arrive with the board's
# 2 ns and the bound applies from there.
set_input_delay {*}$test_outside -max 2.0 [get_ports {rst_n mute}]
set_input_delay {*}$test_outside -min 0.0 [get_ports {rst_n mute}]

# test_mode is left free only so that both inputs of each clock mux are
# timed. It never changes within a mode, and every sign-off mode holds it by
# case analysis, so no path from it is timed.
set_false_path -from [get_ports test_mode]

# SCAN CLOCK ON THE SPI AND TAP BRANCHES
# With test_mode free, core_clk also reaches the SPI and TAP flops through
# their clock muxes. The pins that are timed against spi_sck and jtag_tck meet
# the muxed core_clk only in shift and capture, where the tester budgets of
# those modes hold them, so here they keep their own clocks alone.
set_false_path -from [get_ports {spi_cs_n spi_mosi jtag_tms jtag_tdi jtag_trst_n}] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_ports {spi_miso jtag_tdo}]
