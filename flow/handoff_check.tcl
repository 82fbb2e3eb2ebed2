source flow/checks.tcl
set out $::env(HANDOFF_OUT)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# ABSTRACT
read_lef -library $out/gfec.lef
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
foreach spef $::env(HANDOFF_SPEFS) {
  read_spef $spef
  report_parasitic_annotation
}

# CONSTRAINTS
# The modes are read in turn on the final netlist, and a name that matches
# nothing stops the check.
foreach sdc $::env(HANDOFF_SDCS) {
  read_constraints $sdc
  puts "$sdc reads clean, [llength [all_clocks]] clocks"
}
