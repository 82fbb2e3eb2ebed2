set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_1_grt.odb
source flow/read_liberty.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILLER CELLS
# Plain fill only, since the decap cells break Metal1 spacing in the kit's
# rules. Placed before routing, the fill stays clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

write_db $out/5_2_route_first.odb

# ANTENNAS
# Wires that the router moved can break the ratio again, so one more round of
# diodes follows, with its own routing pass. The fill makes way for the
# diodes first (DPL-0036 with the fill in place, runs/backend-4).
if {[check_antennas -report_file $reports/5_2_antennas_first.rpt]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $out/5_2_route.odb
