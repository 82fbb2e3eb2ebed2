# SCAN ENABLE UNDER A MODE'S CONSTRAINTS
# The proof behind the jtag mode's false hold path to the scan flops' SCD pins
# (flow/sdc/gfec_jtag.sdc, design review finding 36): under the mode's own
# constraints every scan flop's SCE pin must be the constant 0, so that no
# flop takes its SCD pin and the scan data paths can't be captured there.
# The timer's constant propagation decides it (report_constant) on a placed or
# final database, from the same Liberty and SDC as the flow's timing.
# Environment: SCAN_ENABLE_DB (database), SCAN_ENABLE_SDC (constraints).
# Prints one line for each pin that is not 0 and a verdict; exits 1 on any
# such pin, on a database without scan flops, and on a line that it can't read.
foreach name {SCAN_ENABLE_DB SCAN_ENABLE_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "scan-enable: FAIL: $name is not set or names no file"
    exit 1
  }
}
read_db $::env(SCAN_ENABLE_DB)
source flow/read_liberty.tcl
read_sdc $::env(SCAN_ENABLE_SDC)

set flops 0
set faults 0
set sce_of [dict create]
foreach pin [get_pins */SCE] {
  dict set sce_of [file dirname [get_full_name $pin]] $pin
}
foreach scd [get_pins */SCD] {
  incr flops
  set inst [file dirname [get_full_name $scd]]
  if {![dict exists $sce_of $inst]} {
    puts "scan-enable: FAIL: $inst has SCD and no SCE"
    incr faults
    continue
  }
  set pin [dict get $sce_of $inst]
  sta::redirect_string_begin
  report_constant $pin
  set text [string trim [sta::redirect_string_end]]
  if {![regexp {^SCE ([01XZ])$} $text -> value]} {
    puts "scan-enable: FAIL: unread report line for $inst: $text"
    incr faults
    continue
  }
  if {$value ne "0"} {
    puts "scan-enable: FAIL: $inst/SCE is $value"
    incr faults
  }
}
if {$flops == 0} {
  puts "scan-enable: FAIL: no cell with an SCD pin in $::env(SCAN_ENABLE_DB)"
  exit 1
}
if {$faults > 0} {
  puts "scan-enable: FAIL: $faults of $flops scan flops can take SCD under $::env(SCAN_ENABLE_SDC)"
  exit 1
}
puts "scan-enable: PASS: SCE is 0 at all $flops scan flops under $::env(SCAN_ENABLE_SDC)"
