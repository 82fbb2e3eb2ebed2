set out $::env(HANDOFF_OUT)

read_db $::env(FINAL_ODB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/gfec.lef

# NETLIST WITH SUPPLIES
write_verilog -include_pwr_gnd $out/gfec_pwr.v

# NETLIST FOR SIMULATION
# Bond pads, pad fillers, corners, fill and decap have no simulation model,
# so every master without a signal pin is left out of this netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master getType] eq "COVER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/gfec.v
puts "simulation netlist leaves out [llength $physical] physical masters"
