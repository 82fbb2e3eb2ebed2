# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/gfec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gfec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/gfec_shift.sdc", "flow/sdc/gfec_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/gfec_mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["flow/sdc/gfec_jtag.sdc"]

# PADS
[[timing.macro_pin]]
name = [
  "u_pad_adc_clk.u_cell/pad",
  "u_pad_adc_iq.u_cell/pad",
  "u_pad_dac_clk.u_cell/pad",
  "u_pad_dac_iq.u_cell/pad",
  "u_pad_dac_data_*.u_cell/pad",
  "u_pad_spi_miso.u_cell/pad",
  "u_pad_irq.u_cell/pad",
  "u_pad_jtag_tdo.u_cell/pad",
]
reason = "The board puts 10 pF on every output. sg13g2_IOPadTriOut16mA states 2.2 pF as its limit, but its delay and slew tables run to 10 pF, so the pins are held to the tables' range."

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test_mode every asynchronous reset comes straight from the rst_n pin, which the tester drives in step with the scan clock."

[[crossing]]
scheme = "other"
from = ["adc_data", "spi_cs_n", "spi_mosi", "rst_n", "mute"]
modes = ["jtag"]
reason = "Under EXTEST the board drives every pin from its own boundary register. The core and the SPI target still take the input pins, and the interface requires a core reset with rst_n before the core returns to service (gfec interface, section Test access port, Resets and test mode), so nothing they take under EXTEST is used. Each such path is bounded by the pin's 45 ns budget plus one core period."

[[crossing]]
scheme = "other"
from = ["adc_data", "spi_cs_n", "spi_mosi", "rst_n", "mute"]
to = ["g_bsr_input[*].u_cell.scan_out"]
modes = ["func", "mbist"]
reason = "SAMPLE captures the input pins on TCK without a synchroniser, as IEEE 1149.1 allows, and the captured bit only leaves on TDO. Each path is bounded by the pin's own budget plus one core period (128.72 ns for adc_data, counted from the forwarded word clock's edge at its pin with 10 ns allowed for that clock's own delay; 28.72 ns for the SPI inputs, 8.72 ns for the asynchronous pins). In service the TAP holds none of EXTEST, CLAMP and HIGHZ, so the update cells never reach the output pins, and the SDC holds the pads' decode of the instruction register at that value."

[[crossing]]
scheme = "other"
from = ["core_clk", "spi_sck"]
to = ["g_bsr_input[*].u_cell.scan_out"]
modes = ["func", "mbist", "jtag"]
reason = "The boundary cells of the two clock pins sample their clock nets on TCK under SAMPLE and EXTEST. The captured value has no relation to TCK by nature and only leaves on TDO. Each path is bounded to one core period."

[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["g_bsr_output[*].u_data.scan_out", "g_bsr_output[*].u_control.scan_out"]
reason = "SAMPLE and EXTEST capture the core's outputs and output enables on TCK without a synchroniser, as IEEE 1149.1 allows. The captured bit only leaves on TDO, and each path is bounded to one core period."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "The chip reset, released through gfec_reset_sync on core_clk."

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync.released*"]
to = ["u_core.u_spi_target.*"]
reason = "The synchronised core reset also clears the SPI logic. The host keeps SCK idle while rst_n is low and until the core is out of reset, so the release meets no SCK edge."

[[crossing]]
scheme = "synchroniser"
from = ["mute"]
modes = ["func", "mbist"]
reason = "An outside pin, asynchronous to every clock. In the scan modes the tester drives it with the scan clock, and under EXTEST the entry for the pins into the core takes it."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.request_toggle*"]
reason = "The request toggle of each received frame, into its own gfec_sync on core_clk."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.host_write*", "u_core.u_spi_target.host_address*"]
reason = "The received word is written before its request toggle and held until the next frame completes."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_target.read_data*"]
to = ["u_core.u_spi_target.miso_shift*"]
reason = "The core fetches the read word within the turnaround bit of a read frame and holds it until the next request, so it is stable for a whole SCK period before the edge that loads it. An assertion in gfec_spi_target checks the order."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_req*", "u_core.u_mbist_ctrl.start_ack*", "u_core.u_mbist_ctrl.busy*", "u_core.u_mbist_ctrl.done*"]
reason = "Four-phase MBIST start handshake between TCK and core_clk, and the run flags read by MBIST_STATUS."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist_ctrl.cycles*", "u_core.u_mbist_ctrl.pass*"]
reason = "The MBIST result is written in the cycle that done rises and held until the next run. The TAP captures it only behind its synchronised copy of done."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan chains are stitched after placement, from adc_data[7:0] to dac_data[7:0]. Functional mode holds both test pins low."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes between the core, SPI and TCK domains."
