set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/4_cts.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/rc_scale.tcl
set_propagated_clock [all_clocks]

source flow/route_layers.tcl
source flow/reset_nets.tcl

# Over the banks, Metal4 holds the macros' supply pins, 2.8 um wide and off
# the track grid, and the global router counted the tracks along their edges
# as free. Detailed routing then stalled at about 400 Metal4 shorts with VDD
# and VSS over the banks (runs/backend-3). A region adjustment there raised
# Metal4's capacity a hundredfold instead of lowering it (runs/backend-4), so
# signals are kept off Metal4 over every macro by an obstruction.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# GLOBAL ROUTE
# Thirty rerouting passes; the default fifty take over half an hour to fail
# when the floorplan does not route at all.
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
source flow/report_stage.tcl
report_stage 5_1_grt_before_repair

# DETOURS
# Nets that the global route takes round the bank column, counted against
# their placement estimate.
source flow/report_detours.tcl
report_detours $reports/5_1_detours.rpt

# TIMING REPAIR
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Setup is repaired 0.2 ns beyond the period. On the routed database of run
# backend-4, extracted wires read the worst path 1.2 ns slower than the
# global route's estimate, mostly on long nets that the ECO buffers again.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

# REBUFFER CHAINS
# The setup repair leaves chains of its own buffers, each driving the next
# alone: in run backend-7, 17 of them in a row, each 0.1 ns, on the worst
# path (bottom_regressor to product_ii), which read -1.01 ns here and -2.80
# ns once routed. A trial on that run's database took setup from -1.94 to
# -1.18 ns by removing the 181 chained cells and repairing again. A cell of
# a chain is one that the repair inserted, driven by another such cell, and
# driving one load; the first cell of each chain stays.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set driver [$input getFirstOutput]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && $loads == 1
        && [llength [$output getBTerms]] == 0} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Each round starts from a full global route: the global router's incremental
# structures lack nets that the design repair made, and removing a buffer
# there crashed in GlobalRouter::removeNet (a trial of this stage on the
# clock tree database of run backend-7). The cells are removed on placement
# estimates and the design is routed again in full, since a merged net's
# global route has a gap where the buffer was (GRT-0267 when the estimate
# read it, in the first start of run backend-8).
for {set round 1} {$round <= 2} {incr round} {
  set chained [rebuffer_chains]
  utl::info FLW 70 "rebuffer chains, round $round: [llength $chained] chained cells"
  if {[llength $chained] == 0} {
    break
  }
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  utl::info FLW 74 "rebuffer chains, round $round: setup WNS [format %.3f [sta::worst_slack -max]] ns before"
  estimate_parasitics -placement
  remove_buffers {*}$chained
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_congestion_chains_$round.rpt
  estimate_parasitics -global_routing
  utl::info FLW 75 "rebuffer chains, round $round: setup WNS [format %.3f [sta::worst_slack -max]] ns after"
}
utl::info FLW 71 "rebuffer chains left: [llength [rebuffer_chains]] cells"

# DESIGN RULES WITH MARGIN
# Slew and capacitance are repaired again after the timing repair, with room
# for the routed wires: in run backend-7 the ECO left 121 pins over their
# slew limit and 38 internal pins over their capacitance limit at slow.
repair_design -slew_margin 20 -cap_margin 20
repair_hold_off_resets 0.05
reset_pin_delays grt_reset_delay 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_hold.rpt

# ANTENNAS
# The reroute after each round may leave a gcell over capacity, which the
# final congestion report shows.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt
global_connect

# HOLD AFTER THE DIODES
# The jumpers and diodes move wires and cells: a few SRAM data and address
# pins fell 0.02 to 0.07 ns under their hold check after them. One more hold
# round, with its own incremental reroute.
estimate_parasitics -global_routing
repair_hold_off_resets 0.05
reset_pin_delays grt_antenna_reset_delay 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_hold.rpt
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_grt

write_guides $out/5_1_route.guide
write_db $out/5_1_grt.odb
