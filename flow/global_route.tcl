set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/4_cts.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/rc_scale.tcl
set_propagated_clock [all_clocks]

source flow/route_layers.tcl

# Over the banks, Metal4 holds the macros' supply pins, 2.8 um wide and off
# the track grid, and the global router counted the tracks along their edges
# as free. Detailed routing then stalled at about 400 Metal4 shorts with VDD
# and VSS over the banks (runs/backend-3). A region adjustment there raised
# Metal4's capacity a hundredfold instead of lowering it (runs/backend-4), so
# signals are kept off Metal4 over every macro by an obstruction.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# GLOBAL ROUTE
# Thirty rerouting passes; the default fifty take over half an hour to fail
# when the floorplan does not route at all.
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
source flow/report_stage.tcl
report_stage 5_1_grt_before_repair

# DETOURS
# Nets that the global route takes round the bank column, counted against
# their placement estimate.
source flow/report_detours.tcl
report_detours $reports/5_1_detours.rpt

# TIMING REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup is repaired 0.2 ns beyond the period. On the routed database of run
# backend-4, extracted wires read the worst path 1.2 ns slower than the
# global route's estimate, mostly on long nets that the ECO buffers again.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# ANTENNAS
# The reroute after each round may leave a gcell over capacity, which the
# final congestion report shows.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt
global_connect

# HOLD AFTER THE DIODES
# The jumpers and diodes move wires and cells: a few SRAM data and address
# pins fell 0.02 to 0.07 ns under their hold check after them. One more hold
# round, with its own incremental reroute.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_hold.rpt
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_grt

write_guides $out/5_1_route.guide
write_db $out/5_1_grt.odb
