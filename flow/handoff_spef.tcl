read_db $::env(FINAL_ODB)

# EXTRACTION
# The kit's rules hold one nominal model. The slow and fast corners scale
# every resistance and capacitance by RC_SCALE (1.12 and 0.88), the spread
# that the sign-off corners take for max and min RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale $::env(RC_SCALE)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(HANDOFF_SPEF)

# An unrouted database gives no file or one without nets.
set nets 0
if {[file exists $::env(HANDOFF_SPEF)]} {
  set stream [open $::env(HANDOFF_SPEF)]
  set nets [regexp -all -line {^\*D_NET } [read $stream]]
  close $stream
}
if {$nets == 0} {
  error "$::env(HANDOFF_SPEF) holds no routed net"
}
puts "$nets nets extracted at RC scale $scale"
