set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_4_eco.odb
set ::env(FLOW_CORNERS) "slow fast typ"
source flow/read_liberty.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
source flow/extract.tcl
source flow/report_stage.tcl
read_extracted $out/final
report_stage 6_final
report_clock_latency -digits 3 > $reports/6_final_latency.rpt
