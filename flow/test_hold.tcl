set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_1_grt.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
source flow/report_stage.tcl
report_stage 5_2_test_hold_before
source flow/eco_cells.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

# SCAN INPUTS
# The test modes' hold is repaired ahead of the route, in a session of its
# own, because the func SDC and the shift SDC can't be loaded one after the
# other. A scan input's miss is mended with delay cells in front of its SCD
# pin, so the functional load of the same net keeps its timing. In backend-5
# the repair buffered the shared net instead, and the func round's setup
# repair later swapped those cells for buffers.
scan_input_delays scan_delay 0.05

# RESETS AND LOCKUP LATCHES
repair_timing -hold -hold_margin 0.05 -max_utilization 70

# CAPTURE
# Capture is shift with the enable low, read on top of it as sign-off reads
# it. The boundary cell of core_clk samples its own clock net, so its hold
# check starts on the clock tree, where the repair puts no buffer: delay
# cells go in front of its D pin.
read_sdc flow/sdc/gfec_capture.sdc
repair_timing -hold -hold_margin 0.05 -max_utilization 70
endpoint_delays capture_delay 0.05 12

# LEGALIZE
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -placement
report_stage 5_2_test_hold
write_db $out/5_2_test_hold.odb
