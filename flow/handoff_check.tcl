foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# ABSTRACT
read_lef -library $::env(HANDOFF_OUT)/gfec.lef
set abstract [[ord::get_db] findMaster gfec]
if {$abstract eq "NULL"} {
  error "gfec.lef holds no macro gfec"
}
set pins [llength [$abstract getMTerms]]
set ports [llength [$block getBTerms]]
if {$pins != $ports} {
  error "gfec.lef has $pins pins for $ports ports"
}
puts "abstract: $pins pins, [ord::dbu_to_microns [$abstract getWidth]] um wide"

# PARASITICS
# The only nets without wires are those between a pad and its port, which
# the pad cell joins by abutment, and those that drive nothing: a wrapped
# adder keeps every sum bit, and a bit that nothing reads has a driver pin
# alone, so the router gives it no wire.
proc drives_nothing {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net ne "" && [get_property $pin direction] eq "output"
                && [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] == 0
                && [llength [get_ports -quiet -of_objects $net]] == 0}]
}
foreach spef $::env(HANDOFF_SPEFS) {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set loadless 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[drives_nothing $name]} {
      incr loadless
      continue
    }
    if {[get_ports -quiet $name] eq "" && ![regexp {^u_pad_\w+\.u_cell/pad$} $name]} {
      error "[file tail $spef] leaves $name unannotated"
    }
    incr unannotated
  }
  if {![regexp {Found 0 partially unannotated drivers} $report]} {
    error "[file tail $spef] annotates some nets in part: $report"
  }
  puts "[file tail $spef]: every net annotated but the $unannotated pad-to-port nets and $loadless driver pins that drive nothing"
}
