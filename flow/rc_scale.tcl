# WIRE CAPACITANCE BY CORNER
# The platform's layer values (setRC.tcl) stand for nominal wires without
# their neighbours. On the routed database of run backend-6, the extracted
# wire capacitance was 591.4 pF at nominal, against 517 pF from the routed
# length on each layer times the platform's value (1.14 times), and sign-off's
# extraction adds 12% at the slow corner and takes 12% off at the fast one.
# The long nets round the bank column read 1.25 times their global-route
# estimate at nominal (_076573_: 0.270 pF extracted, 0.216 pF estimated), so
# the global route's repair saw -0.22 ns where the route read -3.70. The
# estimates of the stages that repair on global-route wires take the
# platform's capacitance times 1.14 x 1.12 at slow and 1.14 x 0.88 at fast;
# resistance is left as it is.
set rc_scale {slow 1.28 fast 1.00}
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set layers 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer res cap]} {
    dict for {corner scale} $rc_scale {
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
    incr layers
  }
}
close $stream
if {$layers < 5} {
  utl::error FLW 68 "rc_scale: only $layers layer values read from the platform's setRC.tcl"
}
utl::info FLW 69 "rc_scale: capacitance of $layers layers scaled by corner ($rc_scale)"
