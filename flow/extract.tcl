# EXTRACTION
# Wires are extracted as sign-off extracts them: the kit's rules at one model
# index, written once, with the capacitance then scaled for each corner on
# the SPEF's unit line (slow 1.12, typical 1.0, fast 0.88). Without read_spef
# the timer keeps no wire load at all, which read setup 3.2 ns too good on
# the routed database of run backend-4.
define_process_corner -ext_model_index 0 X

proc read_extracted {name} {
  write_extracted $name $::corners
  foreach corner $::corners {
    read_spef -corner $corner $name.$corner.spef
  }
}

proc write_extracted {name corners} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $name.spef
  set scales {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $corners {
    set scale [dict get $scales $corner]
    set units [exec grep -c {^\*C_UNIT 1 PF$} $name.spef]
    if {$units != 1} {
      utl::error FLW 20 "$name.spef: expected one capacitance unit line of 1 PF, found $units"
    }
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $name.spef > $name.$corner.spef
  }
}

# Extraction rewrites the database's wires and drops the router's patches, so
# a session that routes again afterwards extracts a written copy in a session
# of its own and reads the SPEF back.
proc extract_aside {name} {
  write_db $name.odb
  set ::env(EXTRACT_NAME) $name
  exec openroad -exit -no_splash -no_init -threads 1 -log $name.extract.log flow/extract_copy.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $name.$corner.spef
  }
}
