source flow/checks.tcl
set out $::env(FLOW_OUT)

read_db $out/3_2_scan.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_constraints flow/sdc/gfec_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# REPAIR
# The chains are stitched by now, so the enable and scan nets are buffered
# together with the functional ones. The pads' decode nets, which the timer
# holds constant, get their trees by hand.
repair_design
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
estimate_parasitics -placement

# Every endpoint must be constrained. The check runs ahead of the decode
# trees: once buffers are inserted on a net under case analysis, this
# session's timer no longer carries the tie cells' constants and reports the
# 641 SRAM pins that they hold as unconstrained, while a new session on the
# written database finds every endpoint constrained.
check_constrained 0
source flow/decode_tree.tcl
buffer_decode_nets

# DETAILED PLACEMENT
# The lockup latches and their ties were dropped on the flop that feeds them
# and are legalized here with everything else.
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies

# RESET TIMING
# Recovery and removal are read here on ideal clocks, and again after the
# trees and at every later stage (report_stage).
file mkdir $out/reports
estimate_parasitics -placement
report_checks -path_delay max -path_group asynchronous -group_path_count 5 -format end > $out/reports/3_place_reset.rpt
report_checks -path_delay min -path_group asynchronous -group_path_count 5 -format end >> $out/reports/3_place_reset.rpt

write_db $out/3_place.odb
