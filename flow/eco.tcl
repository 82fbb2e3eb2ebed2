set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_2_route.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
source flow/report_stage.tcl
report_stage 5_3_eco_before

set setup_miss [expr {[sta::worst_slack -corner slow -max] < 0.0}]
set hold_miss [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) < 0.0}]

if {$setup_miss || $hold_miss} {
  # CELL CHANGES
  # Cells that the repair adds, resizes or moves lose their wires, and the
  # router then joins only those nets again.
  set block [ord::get_db_block]
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -repair_tns 100 -max_utilization 70
  }
  repair_timing -hold -hold_margin 0.02 -max_utilization 70

  # Cells that the repair left alone are locked while the new ones are
  # legalized, so that their routed wires stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

  # FILL AND ROUTE
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  check_antennas -report_file $reports/5_3_antennas.rpt

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  report_stage 5_3_eco
} else {
  puts "eco: no setup or hold miss on extracted wires"
}

write_db $out/5_3_eco.odb
