set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

read_db $out/3_place.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/reset_nets.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# LANE CLOCK GATES
# sg13g2_slgcp_1 is too weak for the wire to the root of its lane's tree, so
# each gate is moved to the centre of its registers, where that root is built.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# MACRO CLOCK PINS
# The macros stay off the tree while it is built and get their own early
# branches afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach name {A_CLK A_BIST_CLK} {
      [$inst findITerm $name] disconnect
    }
  }
}

# CLOCK TREES
# The test-mode clock muxes are kept by synthesis, but the tree builder must
# join their inputs to its branches, so the hold is lifted while it runs.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets -dont_use_dummy_load

foreach inst $held {
  $inst setDoNotTouch 1
}

# TAP FALLING EDGE
# The TAP's falling-edge registers hang below an inverter that the tree
# builder puts at a leaf of the TCK tree, with a tree of its own below it.
# They were clocked 4.75 ns after the pin at slow against 2.58 ns for the
# rising-edge registers, so jtag_tdo missed its budget in shift and port skew
# read 1.98 ns (runs/signoff-2). The inverter takes its clock from the root
# level of the TCK tree instead, about 1 ns earlier on placement estimates.
set tap_inverters {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set top $net
  while 1 {
    set driver [$top getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match clkbuf_* [[$upper_driver getInst] getName]]} {
      break
    }
    set top $upper
  }
  if {$top ne $net && [string match *tck* [$top getName]]} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $top
    puts "TAP falling edge: [$inst getName] moved from [$net getName] to [$top getName]"
    lappend tap_inverters $inst
  }
}

# The tree below that inverter was still four buffer levels deep, and its
# update cells were clocked 3.98 ns after the pin at slow against a mean of
# 2.58 ns for the port registers, 1.41 ns of port skew against 1.2 in shift
# and capture (runs/signoff-3). Its buffers are taken out, and the inverter,
# made an inv_8, drives one level of buf_16, each with at most eight
# registers, grouped by their angle round the centre of the core, since they
# stand beside the pads of the ring.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inverter $tap_inverters {
  set inverted [[$inverter findITerm Y] getNet]
  set sinks {}
  set levels {}
  set waiting [list $inverted]
  while {[llength $waiting]} {
    set waiting [lassign $waiting level]
    foreach iterm [$level getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend levels $load
        lappend waiting [[$load findITerm X] getNet]
      } else {
        lassign [$load getLocation] x y
        lappend sinks [list [expr {atan2($y - $centre_y, $x - $centre_x)}] $iterm]
      }
    }
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 62 "TAP falling edge: no registers below [$inverter getName]"
  }
  foreach sink $sinks {
    [lindex $sink 1] disconnect
  }
  set emptied {}
  foreach buffer $levels {
    lappend emptied [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach level $emptied {
    odb::dbNet_destroy $level
  }
  $inverter swapMaster [$db findMaster sg13g2_inv_8]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set size [expr {([llength $sinks] + $groups - 1) / $groups}]
  set sinks [lsort -real -index 0 $sinks]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] tap_fall_buffer_$group]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block tap_fall_$group]
    $branch setSigType CLOCK
    foreach member $members {
      [lindex $member 1] connect $branch
    }
    [$buffer findITerm A] connect $inverted
    [$buffer findITerm X] connect $branch
  }
  puts "TAP falling edge: [llength $levels] buffers below [$inverter getName] replaced by $groups for [llength $sinks] registers"
}

# ROOT IN THE CORRIDOR
# The root of the register tree is placed at the centre of the corridor,
# between the tap banks of lanes 1 and 2.
foreach inst $macros {
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tap_bank} [$inst getName] -> lane]} {
    dict set tap_bank $lane [$inst getBBox]
  }
}
set core [$block getCoreArea]
set corridor_x [expr {([$core xMin] + [$core xMax]) / 2}]
set corridor_y [expr {([[dict get $tap_bank 1] yMin] + [[dict get $tap_bank 2] yMax]) / 2}]
set root [$block findInst clkbuf_0_core_clk_core_regs]
$root setLocation $corridor_x $corridor_y

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO BRANCHES
# Each macro is clocked 0.5 ns ahead of the registers at its read data pins.
# A buffer beside the macro takes the clock from the branch of the ungated
# tree whose arrival fits best, so the early clock serves both read and
# request hold.
set macro_lead 0.5

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc pin_register_clocks {macro} {
  set clocks {}
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      lappend clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "lib_pin_name == CLK"]
    }
  }
  return $clocks
}

# The branch source is a net of the ungated core tree with room for one more
# load. Distance counts 1 ps for each um of new wire.
proc pick_source {location target branch_delay} {
  set best {}
  set best_cost 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*core_clk_core* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])) \
      / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set cost [expr {abs($arrival + $branch_delay - $target) + 0.001 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

set branches {}
foreach macro $macros {
  set clock_pin [[$macro findITerm A_CLK] getBBox]
  set location [list [$clock_pin xMin] [expr {[$macro getOrient] eq "R0" ? [$clock_pin yMin] - 5 * $unit : [$clock_pin yMax] + 5 * $unit}]]
  set target [expr {[mean_arrival [pin_register_clocks $macro]] - $macro_lead}]

  set name [string map {. _ \\ {} [ {} ] {}} [$macro getName]]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_clock_buffer]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $net
  }
  [$buffer findITerm A] connect [pick_source $location $target 0.2]
  dict set branches $macro [list $buffer $target]
}

# A second pass takes the branch delay as measured on the first.
estimate_parasitics -placement
dict for {macro branch} $branches {
  lassign $branch buffer target
  set input [get_pins [$buffer getName]/A]
  set delay [expr {[get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise] - [get_property $input arrival_max_rise]}]
  set location [list [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [pick_source $location $target $delay]
}

# FORWARDED CLOCKS
# The tree builder leaves alone a clock net that ends on no register, such as
# the boundary mux of a forwarded clock pin, an o21ai_1 beside the word timer
# more than a millimetre from its pad (3.7 ns of slew at the slow corner).
# Each such net from a weak cell gets a strong buffer at its driver.
set forwarded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_* [$net getName]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match sg13g2_*_1 $master] || [string match sg13g2_*lgcp_1 $master]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far < 200 * $unit} {
    continue
  }
  incr forwarded
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] forwarded_clock_buffer_$forwarded]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block forwarded_clock_$forwarded]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  puts "forwarded clock: [$net getName] from $master, [expr {$far / $unit}] um, buffered"
}

# FORWARDED CLOCK PATHS
# The SAMPLE bound of adc_data (func constraints) allows 10 ns for the
# forwarded word clock's own delay from core_clk to its pin. From the word
# clock register the clock crosses the boundary muxes of the forwarded
# clock pins, whose cells of drive 1 (a nand2, an o21ai and a buffer beside
# the pad) are slow into a repeated wire; where placement has already cut
# that wire with repeaters, the rule above, which looks for a far load,
# passes them by. Every cell of drive 1
# on a path from the word clock register to a forwarded clock pad is given
# the strongest size of its kind (nand2_2, buf_4), or where its kind has
# none, a buf_8 at its output beside it, unless its one load is a strong
# buffer within 20 um. The cells on those paths are the
# combinational cells both in the register's fan-out and in the pad's
# fan-in.
proc comb_cone {start direction} {
  set seen [dict create]
  set waiting [list $start]
  while {[llength $waiting]} {
    set waiting [lassign $waiting inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$direction eq "out" && ![$iterm isOutputSignal]} {
        continue
      }
      if {$direction eq "in" && ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other eq $iterm || ($direction eq "out" && ![$other isInputSignal])
            || ($direction eq "in" && ![$other isOutputSignal])} {
          continue
        }
        set next [$other getInst]
        set master [$next getMaster]
        if {[dict exists $seen [$next getName]] || [$master isPad] || [$master isBlock]
            || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]} {
          continue
        }
        dict set seen [$next getName] $next
        lappend waiting $next
      }
    }
  }
  return $seen
}

set word_register {}
foreach inst [$block getInsts] {
  if {[string match *word_timer*word_clk* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend word_register $inst
  }
}
if {[llength $word_register] != 1} {
  utl::error FLW 156 "forwarded clock paths: expected one word clock register, found [llength $word_register]"
}
set from_word [comb_cone [lindex $word_register 0] out]
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2
              sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_mux2_1 sg13g2_mux2_2}
set strengthened 0
foreach port {adc_clk dac_clk} {
  set pad [$block findInst u_pad_${port}.u_cell]
  if {$pad eq "NULL"} {
    utl::error FLW 157 "forwarded clock paths: no pad cell for $port"
  }
  set to_pad [comb_cone $pad in]
  set on_path {}
  dict for {name inst} $to_pad {
    if {[dict exists $from_word $name]} {
      lappend on_path $inst
    }
  }
  if {$on_path eq ""} {
    utl::error FLW 158 "forwarded clock paths: no cell between the word clock register and the $port pad"
  }
  foreach inst $on_path {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*_1 $master]} {
      continue
    }
    if {[dict exists $stronger $master]} {
      $inst swapMaster [$db findMaster [dict get $stronger $master]]
      puts "forwarded clock path to $port: [$inst getName] $master made [dict get $stronger $master]"
    } else {
      set driver {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set net [$driver getNet]
      # A cell whose one load is a strong buffer beside it already has one.
      set loads [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : [$iterm getInst]}}]
      if {[llength $loads] == 1 && [regexp {^sg13g2_buf_(4|8|16)$} [[[lindex $loads 0] getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lassign [[lindex $loads 0] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) < 20 * $unit} {
          continue
        }
      }
      incr strengthened
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] forwarded_path_buffer_$strengthened]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set buffered [odb::dbNet_create $block forwarded_path_$strengthened]
      $buffered setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $buffered
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      puts "forwarded clock path to $port: [$inst getName] $master given forwarded_path_buffer_$strengthened"
    }
  }
}

# CLOCK FANOUT
# Liberty's fanout limit of 8 binds clock nets too, and the root of the small
# SPI tree drove 16 leaf buffers (runs/signoff-1). A clock net with more than
# eight loads gets them split, west to east, among new buffers at the centre
# of each group.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {$driver eq {} || [[[$driver getInst] getMaster] isPad] || [llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr split
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clock_split_buffer_$split]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clock_split_$split]
    $branch setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  puts "clock fanout: [$net getName] [llength $loads] loads split in $groups"
}

global_connect
detailed_placement
estimate_parasitics -placement

# LONG CLOCK WIRES
# A level of the lane trees ran 760 um from its buffer to a register in a
# channel, and the register saw 337 ps of clock slew at the typical corner
# against 150 (runs/signoff-1). Clock wires over 700 um are cut. At 250 um
# the cut put 536 buffers into the balanced trees, some of them weak, and
# the registers' arrivals spread by 3.9 ns (runs/backend-5).
repair_clock_nets -max_wire_length 700
detailed_placement
estimate_parasitics -placement

# LEAD AND SLACK BEFORE REPAIR
set lead_report [open $reports/4_cts_macro_lead.rpt w]
puts $lead_report [format "%-64s %8s %8s %8s" macro registers macro lead]
foreach macro $macros {
  set registers [mean_arrival [pin_register_clocks $macro]]
  set clock [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
  puts $lead_report [format "%-64s %8.3f %8.3f %8.3f" [$macro getName] $registers $clock [expr {$registers - $clock}]]
}
close $lead_report

report_worst_slack -max -digits 3 > $reports/4_cts_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_before_repair.rpt

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at
# the fast one in the same pass. The setup repair does not rebuffer: on the
# placement of the collars' own registers its rebuffer moves strung 33
# buf_1 cells, each driving the next alone within 35 um, on the update
# engine's path to product_ir[5] (4.0 ns of delay, -0.941 ns after this
# stage), and the global route's repair started from that chain. Without
# them this stage reads -1.127 ns and the global route -3.845 ns before
# repair and -1.563 ns after it, against -4.750 and -1.848 (runs/cts-1).
# Long wires keep the design repair's buffers.
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70 -skip_buffering
# Hold off the reset trees, and removal at reset pins by delay cells of
# their own (flow/reset_nets.tcl).
repair_hold_off_resets 0.05
reset_pin_delays cts_reset_delay 0.05

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/4_cts_latency.rpt
source flow/report_stage.tcl
report_stage 4_cts

write_db $out/4_cts.odb
