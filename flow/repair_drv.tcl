# ELECTRICAL REPAIR WITH THE DECODE FREE
# The service SDC holds the pads' decode of the instruction register at the
# value that every instruction but EXTEST, CLAMP and HIGHZ gives it. The timer
# then carries no slew on those nets, so repair_design never saw them, while
# sign-off's electrical check reads every net: in run backend-6 the decode
# net _057422_, a nor4_1 with 19 loads round the die, reached 6.30 ns of slew
# at slow against 2.507. Electrical repair runs with that case analysis
# lifted, so these nets are buffered like any other, and it is set again
# afterwards. Timing repair keeps the service values.
proc repair_design_all {args} {
  set decode [boundary_service_decode]
  if {[llength $decode] == 0} {
    utl::error FLW 60 "repair_design_all: the SDC gave no decode pins"
  }
  foreach {pin value} $decode {
    unset_case_analysis $pin
  }
  utl::info FLW 61 "repair_design with [expr {[llength $decode] / 2}] decode pins free"
  repair_design {*}$args
  foreach {pin value} [boundary_service_decode] {
    set_case_analysis $value $pin
  }
}
