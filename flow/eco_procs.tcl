# NET STATES
# A net is routed again when any of its pins changed: a new, removed,
# resized, moved or reconnected cell. A removed buffer merges two nets, so
# the survivor is caught by its pin list.
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc take_states {} {
  global net_states cell_places
  array unset net_states
  array unset cell_places
  foreach net [[ord::get_db_block] getNets] {
    set net_states([$net getName]) [net_state $net]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set cell_places([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# WIRES FOR THE REPAIR
# The resizer buffers a net along its global route, so the repair reads the
# global route's estimate, calibrated to the extraction as at the global
# route stage, rather than the SPEF: with the SPEF alone it had no wire
# source, and every rebuffering failed (RSZ-0075, 1000 warnings in run
# backend-7, where the ECO could only resize). The estimate reads the worst
# path better than the extraction (-2.22 against -2.80 ns on the routed
# database of run backend-7), so setup is repaired beyond the period by that
# difference as well, within 0.1 to 0.6 ns. The repair removes no buffer:
# the incremental global route can't merge a net that the design repair has
# just made (GRT-0013 in a trial on that database). In the same trial the
# repair, rebuffering, took the estimate from -2.22 to -1.92 ns and TNS from
# -112 to -23 ns with 138 buffers, where the chain of 17 buffers on the worst
# path, which the global route stage now removes, held it.
proc repair_wires {stage} {
  global setup_margin
  set extracted [sta::worst_slack -max]
  estimate_parasitics -global_routing
  set estimated [sta::worst_slack -max]
  set setup_margin [expr {min(0.6, max(0.1, 0.1 + $estimated - $extracted))}]
  utl::info FLW 72 "$stage: setup WNS [format %.3f $extracted] ns extracted, [format %.3f $estimated] ns\
    on the global route's estimate; setup margin [format %.2f $setup_margin] ns"
}

# THE TAP RESET'S TREE
# The board drives jtag_trst_n 45 ns after TCK's falling edge, 5 ns before
# the rising one, and the same net resets registers of both edges: recovery
# at the rising-edge ones wants it short, removal at the falling-edge ones of
# the TAP and the boundary cells' update stages wants delay (design review
# finding 37). The touch-up round's area step makes no delay cell on this
# tree a buf_1: every net from the pad through buffers, inverters and delay
# cells, and every net that reaches an asynchronous reset or set pin of a
# register in jtag_trst_n's fanout through such cells. The hold repairs keep
# off every reset tree (flow/reset_nets.tcl).
proc tap_reset_nets {} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_jtag_trst_n.u_cell]
  if {$pad eq "NULL"} {
    utl::error FLW 111 "no pad cell u_pad_jtag_trst_n.u_cell"
  }
  set nets [dict create]
  set waiting [list [[$pad findITerm p2c] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  set resets 0
  foreach path [find_timing_paths -from [get_ports jtag_trst_n] -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
      continue
    }
    incr resets
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$resets == 0} {
    utl::error FLW 112 "no reset or set pin in the fanout of jtag_trst_n"
  }
  utl::info FLW 113 "hold repair keeps off [dict size $nets] nets of jtag_trst_n's tree ($resets reset and set pins)"
  return [dict values $nets]
}

# TIMING OF EVERY MODE
# Each ECO round ends with all five modes at slow and fast, and func at the
# typical corner for its clock slew, one session each, on the database and
# SPEF of the round, so that no round is kept that breaks another mode.
proc time_modes {stage database} {
  global out reports
  set runs {}
  foreach {mode corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
    foreach corner $corners {
      lappend runs "TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_DB=$database TIMING_TAG=$stage\
        openroad -exit -no_splash -no_init -threads 1 -log $out/logs/${stage}_${mode}_${corner}.log\
        flow/report_timing.tcl > /dev/null 2>&1 &"
    }
  }
  exec sh -c "[join $runs "\n"]\nwait"
  set summary [open $reports/${stage}_modes.txt w]
  foreach {mode corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
    foreach corner $corners {
      set file $reports/${stage}_${mode}_${corner}.txt
      if {![file exists $file]} {
        utl::error FLW 41 "$stage: no timing of mode $mode at $corner (see $out/logs/${stage}_${mode}_${corner}.log)"
      }
      set in [open $file]
      set line [string trim [read $in]]
      close $in
      puts $summary $line
      utl::info FLW 42 "$stage $line"
    }
  }
  close $summary
}

# ROUTE THE CHANGES
# Cells of the same size in the same place are locked while the new and
# resized ones are legalized. The global
# router gives new guides only to the nets that changed, and the detailed
# router, still holding the design of the main route, mends those.
proc route_changes {stage} {
  global net_states cell_places reports fill_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists cell_places($name)]
        && $cell_places($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists net_states($name)] || $net_states($name) ne [net_state $net]} {
      incr changed
    }
  }
  utl::info FLW 30 "$stage: $changed nets changed"

  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/${stage}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# ANTENNAS
# Diodes in rounds until check_antennas is clean, each with its own route.
proc antenna_rounds {stage} {
  global fill_cells reports
  for {set round 1} {$round <= 4} {incr round} {
    set nets [check_antennas -report_file $reports/${stage}_antennas_$round.rpt]
    utl::info FLW 35 "$stage: antenna round $round, $nets nets over the ratio"
    if {$nets == 0} {
      return
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $reports/${stage}_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
  set nets [check_antennas -report_file $reports/${stage}_antennas.rpt]
  utl::info FLW 36 "$stage: $nets nets over the antenna ratio after four rounds"
}

# DELAY CELLS ON ANOTHER MODE'S BRANCH
# A hold repair puts its delay cells on the net in front of a branch, and a
# branch that another mode needs short then carries them as well: in run
# backend-8, five delay cells of the func hold repairs sat between the
# spi_mosi pad and both the SPI shift register and the boundary cell's
# capture logic, and EXTEST missed by 0.802 ns. On each path that fails
# setup in the jtag mode, a run of delay cells whose last output net
# branches is found, and the path's own load on that net is moved to the net
# in front of the run; the other branch keeps the cells. A load that is the
# path's endpoint stays, since cells in front of an endpoint pin are that
# endpoint's own hold repair. Path pins are read as the timing sessions
# wrote them, database names split at spaces.
proc bypass_delay_chains {file} {
  if {![file exists $file]} {
    utl::error FLW 76 "$file: no failing paths of the jtag mode written"
  }
  set block [ord::get_db_block]
  set moved {}
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set items [split $line " "]
    set terms {}
    foreach name [lrange $items 1 end] {
      set cut [string last "/" $name]
      set inst [expr {$cut > 0 ? [$block findInst [string range $name 0 [expr {$cut - 1}]]] : "NULL"}]
      if {$inst eq "NULL"} {
        lappend terms NULL
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      if {$iterm eq "NULL"} {
        utl::error FLW 77 "$file: no pin $name in the database"
      }
      lappend terms $iterm
    }
    set end_inst [[lindex $terms end] getInst]
    set run {}
    foreach iterm $terms {
      if {$iterm eq "NULL"} {
        set run {}
        continue
      }
      set inst [$iterm getInst]
      set delay [string match sg13g2_dlygate* [[$inst getMaster] getName]]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {$delay} {
          lappend run $inst
        } else {
          set run {}
        }
        continue
      }
      # An input pin: the load after a run of delay cells ends the run.
      if {$delay || $run eq ""} {
        continue
      }
      set tail_net [[[lindex $run end] findITerm X] getNet]
      set head_net [[[lindex $run 0] findITerm A] getNet]
      set loads 0
      foreach load [$tail_net getITerms] {
        if {[[$load getMTerm] getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$inst ne $end_inst && $loads >= 2 && $head_net ne "NULL"} {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        utl::info FLW 78 "$pin moved from [$tail_net getName] to [$head_net getName],\
          off [llength $run] delay cells ([join [lmap cell $run {$cell getName}] {, }])"
        $iterm disconnect
        $iterm connect $head_net
        lappend moved $pin
      }
      set run {}
    }
  }
  utl::info FLW 79 "[llength $moved] loads moved off other modes' delay cells"
  return $moved
}

# DELAY CELLS THAT A FAILING PATH FROM A PIN CAN'T AFFORD
# The test-mode hold stage times its repairs on the global route's estimate,
# which reads core_clk's trunk from its pad heavier than the route does (a
# net of 1.1 mm on Metal2 and Metal3: 0.206 pF estimated, 0.121 pF
# extracted, design review finding 33), so the scan clock reaches the TAP
# 0.46 ns later at fast there than on the route, and the stage gives the
# pins' paths more delay than the route needs: on run backend-14's route
# the TAP's state[13] missed the jtag mode's setup by 0.021 ns (0.245 after
# the first round) behind eight delay cells on jtag_tms, with 0.849 ns of
# capture hold to spare at fast. A load moved off a branch above keeps its
# own delay cells. On each path from a pin that still fails setup in the
# jtag mode, or recovery from rst_n in shift or capture (the files given),
# the delay cells are swapped for buf_1 from the endpoint back
# until the swaps cover the miss and 0.15 ns more, counting 0.55 ns a swap
# at slow (0.59 to 0.65 ns on that route). A cell is swapped only where
# every endpoint in its fan-out keeps 0.1 ns of hold in every mode at every
# corner on the route's extraction, counting 0.2 ns a swap at fast and
# 0.6 ns at slow and typical (0.19 to 0.22 and 0.54 to 0.60 ns there). An
# endpoint that the hold room lists do not name has 2 ns of room or more.
proc trim_delay_runs {files stage moved} {
  global reports
  set room {}
  foreach {mode corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
    foreach corner $corners {
      set kind [expr {$corner eq "fast" ? "fast" : "slow"}]
      set name $reports/${stage}_${mode}_${corner}_hold_room.txt
      if {![file exists $name]} {
        utl::error FLW 99 "$name: no hold room of the mode written"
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
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sg13g2_buf_1]
  set lines {}
  foreach file $files {
    if {![file exists $file]} {
      utl::error FLW 155 "$file: no failing paths of the mode written"
    }
    set in [open $file]
    lappend lines {*}[split [string trim [read $in]] "\n"]
    close $in
  }
  set used {}
  set swapped 0
  set short 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set items [split $line " "]
    set need [expr {0.15 - [lindex $items 0]}]
    set endpoint [string map {\\ ""} [lindex $items end]]
    # A register's path starts at its clock's pin.
    set start [lindex $items 1]
    if {[string first "/" $start] >= 0 || [lsearch -exact $clock_ports $start] >= 0} {
      continue
    }
    # A path one of whose loads was moved off a branch's delay cells above
    # is left as the move made it.
    set touched 0
    foreach pin $moved {
      if {[lsearch -exact $items $pin] >= 0} {
        set touched 1
      }
    }
    if {$touched} {
      continue
    }
    set cells {}
    foreach name [lreverse [lrange $items 1 end]] {
      set cut [string last "/" $name]
      set inst [expr {$cut > 0 ? [$block findInst [string range $name 0 [expr {$cut - 1}]]] : "NULL"}]
      if {$inst ne "NULL" && [string range $name [expr {$cut + 1}] end] eq "X" && [lsearch -exact $cells $inst] < 0
          && [regexp {^sg13g2_(dlygate|buf_1$)} [[$inst getMaster] getName]]} {
        lappend cells $inst
      }
    }
    set gain 0.0
    foreach inst $cells {
      if {$gain >= $need} {
        break
      }
      if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        # Swapped for an earlier path, or a buffer of the run already.
        if {[dict exists $used swapped [$inst getName]]} {
          set gain [expr {$gain + 0.55}]
        }
        continue
      }
      set ends {}
      foreach pin [get_fanout -from [get_pins [$inst getName]/X] -endpoints_only -flat -trace_arcs all] {
        lappend ends [get_full_name $pin]
      }
      # A cell that a moved load left behind is off this path now.
      if {[lsearch -exact $ends $endpoint] < 0} {
        continue
      }
      set fits 1
      foreach end $ends {
        set fast [expr {[dict exists $room fast $end] ? [dict get $room fast $end] : 2.0}]
        set slow [expr {[dict exists $room slow $end] ? [dict get $room slow $end] : 2.0}]
        set taken_fast [expr {[dict exists $used fast $end] ? [dict get $used fast $end] : 0.0}]
        set taken_slow [expr {[dict exists $used slow $end] ? [dict get $used slow $end] : 0.0}]
        if {$fast - $taken_fast - 0.2 < 0.1 || $slow - $taken_slow - 0.6 < 0.1} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        continue
      }
      foreach end $ends {
        dict set used fast $end [expr {([dict exists $used fast $end] ? [dict get $used fast $end] : 0.0) + 0.2}]
        dict set used slow $end [expr {([dict exists $used slow $end] ? [dict get $used slow $end] : 0.0) + 0.6}]
      }
      utl::info FLW 100 "$stage: [$inst getName] ([[$inst getMaster] getName]) made buf_1 on the failing path to\
        $endpoint ([lindex $items 0] ns), [llength $ends] endpoints behind it"
      $inst swapMaster $buffer
      dict set used swapped [$inst getName] 1
      set gain [expr {$gain + 0.55}]
      incr swapped
    }
    if {$gain < $need} {
      incr short
    }
  }
  utl::info FLW 101 "$stage: $swapped delay cells made buf_1 on the failing paths from pins,\
    $short of them short of their setup"
}

# RESIZING ON EXTRACTED WIRES
# A new size keeps the wire, so the extracted parasitics stay exact for it,
# where the global route's estimate misreads some nets: on run backend-8's
# final database the worst path drove 0.15 pF from an xor2_1 and an
# xnor2_1, read 0.7 ns slower by the extraction than by the estimate that
# the ECO repaired on. Before each round's repair on the estimate, setup is
# repaired by sizing alone, on the extraction.
proc resize_on_extraction {stage} {
  set before [sta::worst_slack -max]
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization 70 -skip_pin_swap -match_cell_footprint \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal
  utl::info FLW 80 "$stage: setup WNS [format %.3f $before] ns extracted, [format %.3f [sta::worst_slack -max]]\
    after sizing on the extraction"
}

# WEAK DRIVERS ON LONG WIRES
# The detailed router can take a net far round a blocked stretch that the
# global route crossed: in run backend-8 the net from an xnor2_1 to
# product_ii[21], 110 um apart, was routed 700 um east and back on Metal5
# (0.13 pF), and two such nets held the worst path at -1.546 ns, where the
# repair's estimate had read them short. xor2 and xnor2 have one size in
# the kit, so sizing can't help. The same detours left the slew and
# capacitance misses of signoff-5 (57 pins over their slew limit at slow,
# worst 3.26 ns against 2.51, and SRAM pins at fast), which the design
# repair, on the estimate, does not see. So on the extraction, a driver on
# a path that fails setup with an output slew over 0.8 ns at slow, and the
# driver of every signal net with a slew or capacitance miss at slow or
# fast, gets a buf_8 at its own pin that takes over all of its loads, so
# that the long wire hangs on a strong driver. Nets to ports (the output
# pads' 10 pF board load, a limit of the kit) and clock nets are left out.
# The new nets are routed again with the other changes.
proc find_slow_drivers {stage} {
  global reports
  set drivers {}
  foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > 0.8 && [lsearch -exact $drivers $iterm] < 0} {
        lappend drivers $iterm
      }
    }
  }
  set on_paths [llength $drivers]
  foreach corner {slow fast} {
    set file $reports/${stage}_electrical_${corner}.txt
    report_check_types -corner $corner -max_slew -max_capacitance -violators > $file
    set in [open $file]
    foreach line [split [read $in] "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+ \(VIOLATED\)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] eq "OUTPUT" && [lsearch -exact $drivers $driver] < 0} {
          lappend drivers $driver
        }
      }
    }
    close $in
  }
  utl::info FLW 85 "$stage: [llength $drivers] drivers to buffer, $on_paths of them on failing paths"
  return $drivers
}

# DESIGN REPAIR WITHOUT BUF_1
# The design repair splits and buffers nets on the global route's estimate.
# In run backend-15 two of its fanout buffers were buf_1 cells (fanout23140
# and fanout23146), whose nets the route then took across up to 440 by
# 770 um: 395 and 458 fF against the buf_1's 300 fF limit at slow, and
# 2.9 ns of slew against 2.507 at 17 pins in sign-off. The ECO's design
# repair inserts no buf_1 (the buf_2's limit is 600 fF); the other repairs
# may still choose it.
proc repair_design_eco {} {
  set buf_1 [get_lib_cells */sg13g2_buf_1]
  if {[llength $buf_1] == 0} {
    utl::error FLW 102 "no sg13g2_buf_1 in the loaded Liberty"
  }
  set_dont_use $buf_1
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
  unset_dont_use $buf_1
}

# CLOCK LEAF BUFFERS
# The clock tree synthesis clusters eight registers within 100 um on each
# leaf buffer and chose the buf_16 for all of them: on run backend-9's route,
# 729 leaf buffers of 45 um2 each, where the leaf nets read at most 97 ps of
# slew at slow. With a buf_8 (23 um2) on every leaf, the worst leaf net read
# 165 ps at slow, setup lost 0.026 ns and hold at fast 0.031 ns (trial on
# backend-9's ECO database and its extraction), and 15,872 um2 came free,
# 0.66 points of utilization. A leaf takes the buf_8 where every clock pin
# that it drives stays within 130 ps at slow, 20 ps under sign-off's limit
# at the typical corner (150 ps, whose slews are lower). The wire is kept,
# so the extraction stays exact for it; the round's repairs then see the new
# clock arrival times.
proc downsize_clock_leaves {stage} {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster sg13g2_buf_8]
  set swapped {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      lappend swapped $inst
    }
  }
  set kept 0
  foreach inst $swapped {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > 0.13} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_16
      incr kept
    }
  }
  set freed 0.0
  foreach inst $swapped {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_8"} {
      set freed [expr {$freed + 1.0 * ([[[ord::get_db] findMaster sg13g2_buf_16] getWidth] - [$small getWidth]) * [$small getHeight]}]
    }
  }
  set unit [$block getDbUnitsPerMicron]
  utl::info FLW 88 "$stage: [expr {[llength $swapped] - $kept}] of [llength $swapped] clock leaf buffers made buf_8,\
    $kept kept at buf_16 for slew over 130 ps; [format %.0f [expr {$freed / $unit / $unit}]] um2 freed;\
    setup WNS [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
}

# REPAIR BUFFER CHAINS
# A run of buffers that the repairs inserted, each driving the next alone,
# adds a stage delay for every cell (design review, chains of repair
# buffers). They are counted at the end of each round: a cell counts when
# its driver is another such buffer and it drives one load.
proc count_repair_chains {stage} {
  set block [ord::get_db_block]
  set pattern {^(rebuffer|split|place|wire|fanout|load_slew|max_cap|max_length|buffer|clone)[0-9]}
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set driver [$input getFirstOutput]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver ne "NULL" && $loads == 1 && [regexp $pattern [[$driver getInst] getName]]
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      incr count
    }
  }
  utl::info FLW 92 "$stage: $count repair buffers in chains, each driven by another and driving one load"
}

# AREA RECOVERY
# The ECO recovers no area. Its second round did until run backend-13: in
# backend-12 that round resized 1478 instances on an estimate 0.6 ns from
# the extraction, and after it slew was over its limit at 531 pins and the
# worst path read 1.3 ns worse than the round's sizing on the extraction,
# through buf_1 cells driving up to 259 fF. A recovery in the global route
# stage after its setup repair freed 4,160 um2 and ended that stage at
# -2.109 ns and TNS -1,089 ns against -1.848 and -52.5 without it on the
# same placement, with 219 slew violations for the design repair to mend
# (trial collar-1, attempts A and C); it is not taken either.

# The buffers go in after the repair has read the global route's estimate,
# as the repair's own do: an estimate read after they were inserted stopped
# with EST-0005 in a trial on backend-8's final database.
proc buffer_drivers {stage drivers} {
  set count 0
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm $drivers {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    if {$loads eq ""} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    incr count
    utl::info FLW 83 "$stage: buf_8 for [llength $loads] loads of [[$iterm getInst] getName]\
      ([[[$iterm getInst] getMaster] getName]) on [$net getName]"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name eco_drive_${stage}_$count -net_name eco_drive_net_${stage}_$count
  }
  utl::info FLW 84 "$stage: $count drivers buffered"
}

# CLOCK SLEW
# Register and latch clock pins (CLK, GATE, GATE_N) over 130 ps at the
# typical corner in a round's report get a buffer of their own, at the
# centre of the pins of one net: in signoff-5 the lockup latch
# scan_lockup_7_37, left alone on its net after the buffer for four boundary
# cells, read 150.31 ps at GATE_N, against sign-off's 150 ps.
proc clock_slew_buffers {file} {
  set slow_clocks {}
  if {![file exists $file]} {
    utl::error FLW 129 "$file: no clock slews of the round written"
  }
  set in [open $file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line eq ""} {
      continue
    }
    set pin [get_pins [lindex $line 0]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] ne "CORE" || [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
      continue
    }
    dict lappend slow_clocks [get_full_name [get_nets -of_objects $pin]] $pin
  }
  close $in
  set count 0
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {net pins} $slow_clocks {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $unit}] [expr {$sum_y / [llength $pins] / $unit}]]
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
    utl::info FLW 38 "clock slew: buffer for [llength $pins] pins of $net"
  }
  return $count
}
