# TOUCH-UP ROUND
# The round after the ECO's, in a session of its own on that round's
# database and extraction. It repairs nothing on the global route's
# estimate: every figure that it acts on is the extraction's, in the
# session or as the ECO's reports give it, one mode and one corner a
# session. Two passes, each with its route of the changed nets, its antenna
# rounds, its extraction and every mode timed:
#
# Pass A (5_6_touch)
# 1. Recovery. On each path from a pin that fails setup in the jtag, shift
#    or capture mode, which take in the recovery checks from jtag_trst_n and
#    rst_n, delay cells are swapped for buf_1 from the endpoint back, where
#    every endpoint behind them keeps its hold and removal (trim_delay_runs).
# 2. Setup, slew and capacitance on the extraction: sizing alone
#    (resize_on_extraction), which keeps each wire, so its parasitics stay
#    exact; a buf_8 at the pin of each driver on a failing path with a slew
#    over 0.8 ns and of each driver of a net with a slew or capacitance
#    miss (find_slow_drivers, buffer_drivers); and a buffer for register
#    and latch clock pins over 130 ps at the typical corner
#    (clock_slew_buffers). In backend-17 the ECO's second round, which did
#    this on the estimate, left setup 0.097 ns worse than its first; its
#    sizing on the extraction had gained 0.136 ns before that.
# 3. Area, until the database is 0.1 points under the utilization that the
#    stage is given (TOUCH_UTILIZATION): tie cells share their kind's
#    neighbours first, then delay cells that no endpoint behind them needs
#    are made buf_1. The hold repairs of every stage read two corners in
#    one session, where a divided clock's latency mixes them, and they
#    repaired misses that no single-corner timing shows. A cell is swapped
#    only where every endpoint in its fan-out keeps 0.1 ns of hold in every
#    mode at every corner of the ECO's reports after the swap,
#    counting 0.25 ns a swap at fast and 0.7 ns at slow and typical
#    (trim_delay_runs measured 0.19 to 0.22 and 0.54 to 0.60 ns on
#    backend-14's route), and the cells go in order of the room that they
#    leave. A buf_1 is 7.3 um2 against the delay cell's 16.3. The cells keep
#    their nets: taking them out merges two nets, which the incremental
#    global route of a fresh session refused (GRT-0703). No cell on
#    jtag_trst_n's tree is swapped.
#
# Pass B (5_7_touch)
# 4. Hold. Every pin that pass A left within 0.02 ns of its hold check in
#    any mode at any corner gets delay cells in front of it, for 0.1 ns at
#    fast (0.3 ns a cell), as many as its setup slack at slow in every mode
#    leaves room for with 0.2 ns to spare (0.8 ns a cell). In backend-17 the
#    first round's driver buffer on bus[9] left lane 2's history bank's
#    A_BIST_ADDR[5] 0.117 ns short at slow, which the repairs on the
#    estimate did not see (design review finding 39); pass B sees every
#    miss that the sizing, buffers and swaps of pass A leave.
#
# A fresh session's route of the changed nets converges here: the detailed
# router reads the database's wires and guides back and mends the changed
# nets in a few passes (backend-19: 372 nets, four passes, no violation).
set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_4_eco.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/rc_scale.tcl
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
source flow/extract.tcl
source flow/report_stage.tcl
source flow/eco_cells.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach corner $corners {
  read_spef -corner $corner $out/5_4_eco.$corner.spef
}
set round 5_4_eco
set stage 5_6_touch
report_stage ${stage}_before

# HOLD ROOM OF EVERY MODE AND CORNER
# The least slack of each endpoint within 2 ns of its hold check, by corner
# kind: fast, and slow for slow and typical.
proc hold_room {round} {
  global reports
  set room {}
  foreach {mode corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
    foreach corner $corners {
      set kind [expr {$corner eq "fast" ? "fast" : "slow"}]
      set name $reports/${round}_${mode}_${corner}_hold_room.txt
      if {![file exists $name]} {
        utl::error FLW 120 "$name: no hold room of the mode written"
      }
      set in [open $name]
      foreach line [split [string trim [read $in]] "\n"] {
        if {$line eq ""} {
          continue
        }
        lassign [split $line " "] pin slack
        if {![dict exists $room $kind $pin] || [dict get $room $kind $pin] > $slack} {
          dict set room $kind $pin $slack
        }
      }
      close $in
    }
  }
  return $room
}

proc utilization {} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || ![string match {CORE*} [$master getType]]
        && ![string match {BLOCK*} [$master getType]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
  }
  return [expr {100.0 * $area / ([$core dx] * [$core dy] / $unit / $unit)}]
}

# PASS A: RECOVERY, SETUP AND AREA
take_states
global_route -start_incremental
remove_fillers

# 1. RECOVERY
trim_delay_runs [lmap mode {jtag shift capture} {set file $reports/${round}_${mode}_slow_setup_paths.txt}] $round {}

# 2. SETUP, SLEW AND CAPACITANCE
resize_on_extraction $stage
buffer_drivers $stage [find_slow_drivers $stage]
clock_slew_buffers $reports/${round}_func_typ_clock_slew.txt

# 3. AREA
# Tie cells first: the floorplan gives every tied pin a tie cell of its own,
# 1751 of them in backend-17 (12,700 um2, 0.53 points). A tie cell whose
# loads are standard cells hands them to another of its kind within 15 um
# whose net has fewer than four loads, and goes; constants carry no timing.
# Ties stop once the database is 0.1 points under the stage's utilization.
set target [expr {$::env(TOUCH_UTILIZATION) - 0.1}]
set before [utilization]
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set merged 0
set now $before
foreach kind {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kind} {
      continue
    }
    set net [[tie_output $inst] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set core_loads 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && ![string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        set core_loads 0
      }
    }
    if {$core_loads} {
      lassign [$inst getLocation] x y
      lappend ties [list [$inst getName] $x $y]
    }
  }
  set ties [lsort -integer -index 1 [lsort -integer -index 2 $ties]]
  set gone {}
  foreach keep $ties {
    if {$now <= $target} {
      break
    }
    lassign $keep name kx ky
    if {[dict exists $gone $name]} {
      continue
    }
    set knet [[tie_output [$block findInst $name]] getNet]
    set loads [expr {[llength [$knet getITerms]] - 1}]
    foreach other $ties {
      if {$loads >= 4 || $now <= $target} {
        break
      }
      lassign $other oname ox oy
      if {$oname eq $name || [dict exists $gone $oname] || abs($ox - $kx) + abs($oy - $ky) > 15 * $unit} {
        continue
      }
      set inst [$block findInst $oname]
      set output [tie_output $inst]
      set net [$output getNet]
      set moving {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          lappend moving $iterm
        }
      }
      if {$loads + [llength $moving] > 4} {
        continue
      }
      set master [$inst getMaster]
      odb::dbNet_destroy $net
      foreach iterm $moving {
        $iterm connect $knet
      }
      odb::dbInst_destroy $inst
      dict set gone $oname 1
      incr loads [llength $moving]
      incr merged
      set now [expr {$now - 100.0 * [$master getWidth] * [$master getHeight] / $unit / $unit / $core_area}]
    }
  }
}
utl::info FLW 128 "$stage: $merged tie cells taken out, their loads on another within 15 um,\
  utilization [format %.2f [utilization]]%"

# Then delay cells that no endpoint needs, made buf_1, if ties were not enough.
set before [utilization]
set room [hold_room $round]
set tree {}
foreach net [tap_reset_nets] {
  dict set tree [$net getName] 1
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dlygate* $master] || [string match touch_delay_* [$inst getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [dict exists $tree [$in_net getName]]
      || [dict exists $tree [$out_net getName]] || [llength [$out_net getBTerms]] > 0 || [llength [$in_net getBTerms]] > 0} {
    continue
  }
  set ends {}
  set least 2.0
  foreach pin [get_fanout -from [get_pins [$inst getName]/X] -endpoints_only -flat -trace_arcs all] {
    set end [get_full_name $pin]
    lappend ends $end
    set fast [expr {[dict exists $room fast $end] ? [dict get $room fast $end] : 2.0}]
    set slow [expr {[dict exists $room slow $end] ? [dict get $room slow $end] : 2.0}]
    set least [expr {min($least, $fast - 0.25, $slow - 0.7)}]
  }
  if {$ends eq "" || $least < 0.1} {
    continue
  }
  lappend candidates [list $least [$inst getName] $ends]
}
utl::info FLW 121 "$stage: [llength $candidates] delay cells with room to be buf_1, utilization [format %.2f $before]%,\
  target [format %.2f $target]%"
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set used {}
set names {}
set freed 0.0
set now $before
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$now <= $target} {
    break
  }
  lassign $candidate least name ends
  set fits 1
  foreach end $ends {
    set fast [expr {[dict exists $room fast $end] ? [dict get $room fast $end] : 2.0}]
    set slow [expr {[dict exists $room slow $end] ? [dict get $room slow $end] : 2.0}]
    set taken_fast [expr {[dict exists $used fast $end] ? [dict get $used fast $end] : 0.0}]
    set taken_slow [expr {[dict exists $used slow $end] ? [dict get $used slow $end] : 0.0}]
    if {$fast - $taken_fast - 0.25 < 0.1 || $slow - $taken_slow - 0.7 < 0.1} {
      set fits 0
      break
    }
  }
  if {!$fits} {
    continue
  }
  foreach end $ends {
    dict set used fast $end [expr {([dict exists $used fast $end] ? [dict get $used fast $end] : 0.0) + 0.25}]
    dict set used slow $end [expr {([dict exists $used slow $end] ? [dict get $used slow $end] : 0.0) + 0.7}]
  }
  set master [[$block findInst $name] getMaster]
  set freed [expr {$freed + ([$master getWidth] * [$master getHeight] - [$buffer getWidth] * [$buffer getHeight]) / $unit / $unit}]
  set now [expr {$before - 100.0 * $freed / $core_area}]
  lappend names $name
}
foreach name $names {
  [$block findInst $name] swapMaster $buffer
}
utl::info FLW 122 "$stage: [llength $names] delay cells made buf_1 ([format %.0f $freed] um2),\
  utilization [format %.2f [utilization]]%"

report_stage ${stage}_repaired
route_changes $stage
antenna_rounds $stage
extract_aside $out/5_6_touch
report_stage $stage
time_modes $stage $out/5_6_touch

# PASS B: HOLD
# On pass A's extraction and its reports, one mode and one corner a session.
set round $stage
set stage 5_7_touch
take_states
global_route -start_incremental
remove_fillers

# 4. HOLD
set setup_room {}
foreach mode {func mbist jtag shift capture} {
  set file $reports/${round}_${mode}_slow_setup_ends.txt
  if {![file exists $file]} {
    utl::error FLW 124 "$file: no setup endpoints of the mode written"
  }
  set in [open $file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line " "] pin slack
    if {![dict exists $setup_room $pin] || [dict get $setup_room $pin] > $slack} {
      dict set setup_room $pin $slack
    }
  }
  close $in
}
set delays {}
foreach {mode corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
  foreach corner $corners {
    set file $reports/${round}_${mode}_${corner}_hold_ends.txt
    if {![file exists $file]} {
      utl::error FLW 125 "$file: no hold endpoints of the mode written"
    }
    set in [open $file]
    foreach line [split [string trim [read $in]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line " "] pin slack
      if {$slack < 0.02} {
        set cells [expr {int(ceil((0.1 - $slack) / 0.3))}]
        if {![dict exists $delays $pin] || [dict get $delays $pin] < $cells} {
          dict set delays $pin $cells
        }
      }
    }
    close $in
  }
}
set count 0
dict for {pin cells} $delays {
  if {[dict exists $setup_room $pin]} {
    set fit [expr {max(0, int(floor(([dict get $setup_room $pin] - 0.2) / 0.8)))}]
    if {$fit < $cells} {
      utl::warn FLW 126 "$pin: hold needs $cells delay cells, setup leaves room for $fit"
      set cells $fit
    }
  }
  for {set cell 1} {$cell <= $cells} {incr cell} {
    incr count
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
      -buffer_name touch_delay_$count -net_name touch_delay_net_$count
  }
}
utl::info FLW 127 "$stage: $count delay cells in front of [dict size $delays] pins within 0.02 ns of their hold check,\
  utilization [format %.2f [utilization]]%"

report_stage ${stage}_repaired
route_changes $stage
antenna_rounds $stage
extract_aside $out/5_6_touch
report_stage $stage
time_modes $stage $out/5_6_touch
count_repair_chains $stage
