# gfec, the DAB/DAB+ gap-filler echo canceller, as specified
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                         # ceiling: twice the planned 32,000 at four lanes

[limits]
ir_drop_pct = 1.6                     # 2% per rail at 1.25 times the training-window workload

[timing]
max_delay_ns = 128.72                 # longest bound, the TCK capture of adc_data under SAMPLE: 110 ns after the forwarded word clock at its pin, up to 10 ns of that clock's own delay from core_clk, one core period

# CLOCKS
[[timing.clock]]                      # forwarded word clock, core/28
name = ["word_clk", "adc_clk", "dac_clk"]
modes = ["func", "mbist", "jtag"]
period_ns = 244.16
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist", "jtag"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "mbist", "jtag"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]                      # core clock, 114.688 MHz
name = ["core_clk"]
modes = ["func", "mbist", "jtag"]
period_ns = 8.72
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]                      # scan clock, 25 MHz
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]                      # any clock derived inside takes its master's period
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]                       # converter buses, against the forwarded word clock
name = ["adc_*", "dac_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 110.0]
output_ns = [0.0, 100.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"

[[timing.port]]                       # SPI target
name = ["spi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 25.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"

[[timing.port]]                       # TAP pins
name = ["jtag_*"]
modes = ["func", "mbist", "jtag"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 50.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"

[[timing.port]]                       # every pin under boundary scan
name = ["*"]
modes = ["jtag"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 50.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"

[[timing.port]]                       # tester, 25 MHz scan clock
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"

[[timing.port]]                       # board, every other pin
name = ["*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff = 10000.0
driver = "sg13g2_buf_4"

# LAYOUT
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# GOALS
[[goal]]                              # one complex sample every 56 core cycles, all taps
figure = "bench_cycles_per_sample"
max = 56.0

[[goal]]                              # square core at 53% of 1.263 mm2 of cells, taps and macros, inside the 370 um pad ring
figure = "die_area_um2"
max = 5250000.0
