source /opt/signoff/sdc.tcl

# CLOCK QUERIES
# The word clock is taken where the divider's level leaves its register. A
# register that resets high comes out of synthesis inverted, with an inverter
# behind it, and then the clock is defined on that inverter's output.
proc word_clock_pin {} {
  set divider [get_cells -filter "ref_name =~ sg13g2_*df*" *word_timer*word_clk*]
  if {[llength $divider] != 1} {
    error "expected one word clock register, found [llength $divider]"
  }
  set output [get_pins -of_objects $divider -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  return $output
}

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
