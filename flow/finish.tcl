set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_8_pins.odb
set ::env(FLOW_CORNERS) "slow fast typ"
source flow/read_liberty.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

# NAMES
# A Verilog name starts with a letter or an underscore, and write_verilog
# does not escape one that starts with a digit: run backend-9's ECO named
# its buffers 5_4_eco_drive_N, and Icarus refused that final netlist (the
# own four-state and scan-shift checks). Such instances and nets take a
# prefix here, cell_ or net_, before any view is written; a name that is
# taken already stops the stage.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {^[0-9]} $name]} {
    continue
  }
  set prefix [expr {[string match *dbInst* $object] ? "cell_" : "net_"}]
  set found [expr {$prefix eq "cell_" ? [$block findInst $prefix$name] : [$block findNet $prefix$name]}]
  if {$found ne "NULL"} {
    utl::error FLW 86 "name $prefix$name is taken, so $name can't be renamed"
  }
  $object rename $prefix$name
  incr renamed
}
utl::info FLW 87 "$renamed instances and nets renamed to legal Verilog names"

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# TIMING ON EXTRACTED WIRES
source flow/extract.tcl
source flow/report_stage.tcl
read_extracted $out/final
report_stage 6_final
report_clock_latency -digits 3 > $reports/6_final_latency.rpt
