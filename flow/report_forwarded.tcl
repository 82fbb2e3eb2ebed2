# The forwarded word clock's delay and the SAMPLE path of adc_data on the
# final database, in func at one corner a session, as sign-off reads them:
# with several corners loaded, a generated clock's latency mixes them.
set out $::env(FLOW_OUT)
set corner $::env(TIMING_CORNER)
set reports $::env(FORWARDED_OUT)
read_db $out/final.odb
set ::env(FLOW_CORNERS) $corner
source flow/read_liberty.tcl
read_spef -corner $corner $out/final.$corner.spef
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
set_propagated_clock [all_clocks]
source flow/forwarded_clock.tcl
report_forwarded_clock $reports $corner
