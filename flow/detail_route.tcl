set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_2_test_hold.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The ECO's repair reads the global route's estimate, calibrated as there.
source flow/rc_scale.tcl
set_propagated_clock [all_clocks]
source flow/route_layers.tcl

# GLOBAL ROUTE
# Routed again in this session, and the ECO round shares it, as it did when
# a fresh session's incremental route gave every net new guides and took
# the whole design up again, and the detailed router could not read back its
# own wires at off-grid macro and pad pins (runs/backend-5). The touch-up
# stage that follows now runs in a fresh session, and its detailed router
# reads the wires back and mends the changed nets in a few passes
# (runs/backend-19); the round was not moved out of this session.
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_3_congestion.rpt -verbose

# FILL AND ROUTE
# Plain fill only, since the decap cells break Metal1 spacing in the kit's
# rules. Placed before routing, the fill stays clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_3_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
write_db $out/5_3_route.odb

source flow/eco.tcl
