set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/3_place.odb
source flow/read_liberty.tcl
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_tns -digits 3 > $reports/3_place_tns.rpt
report_wns -digits 3 >> $reports/3_place_tns.rpt
report_checks -corner slow -path_delay max -path_group core_clk -group_path_count 10000 -slack_max 0 \
  -format end > $reports/3_place_core_clk.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/3_place_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# LAYOUT PICTURE
write_def $out/3_place.def
exec klayout -zz -r flow/layout_picture.py -rd layout_file=$out/3_place.def -rd picture=$reports/3_place.png
