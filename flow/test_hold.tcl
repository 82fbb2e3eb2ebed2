set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_1_grt.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/rc_scale.tcl
source flow/route_layers.tcl

# WIRES
# The repair reads the global route's estimate, calibrated to the extraction
# as at the global route stage. On placement estimates, the two delay cells
# that run backend-7 put on the EXTEST path of adc_data[2] sat inside the
# window, and once routed the path took 8.2 ns from the pin where the window
# gives 7.0 (-1.24 ns at slow): the cells and a weak gate drove 0.16 to
# 0.28 pF of wire that the placement estimate had much lighter.
# The detailed placer is set up first (the placement is legal, so nothing
# moves): with global-route wires the resizer legalizes each cell that it
# inserts, and insert_buffer stopped with a floating point exception in
# Opendp::pointOffMacro while the placer was not yet set up (first start of
# this session in run backend-8).
detailed_placement
pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
source flow/report_stage.tcl
report_stage 5_2_test_hold_before
source flow/eco_cells.tcl

set block [ord::get_db_block]

# EXTEST WINDOW
# The pin-to-boundary-cell paths are timed under EXTEST in the jtag mode,
# where the board's 45 ns after the falling TCK edge leaves 5 ns to the
# rising one. In run backend-6 the shift and capture repairs put seven delay
# cells on each (about 5 ns at slow), capture hold kept 0.8 ns to spare at
# fast, and EXTEST missed by 1.175 ns. While they repair, this session holds
# these paths to the EXTEST window as a maximum delay, so that the hold
# repair, which leaves setup intact, stops inside it: the tester's 10 ns
# plus 3.5 ns, where EXTEST allows 5 ns less the 0.65 ns by which the scan
# clock reaches these cells later than TCK at slow; the 0.85 ns between them
# is left for the detailed route (4 ns, and 0.35 ns left, in run backend-7).
# This bound is a repair limit of this session only and no part of any
# sign-off SDC.
set extest_ends [get_pins -of_objects [get_cells g_bsr_input*] -filter "lib_pin_name == D"]
if {[llength $extest_ends] == 0} {
  utl::error FLW 63 "test hold: no boundary input cells found for the EXTEST window"
}
set_max_delay 13.5 -from [all_inputs -no_clocks] -to $extest_ends
utl::info FLW 64 "test hold: EXTEST window held on [llength $extest_ends] boundary input cells"

foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}

# CLOCK PINS' NETS
# The shift and capture constraints clock core_clk alone, so the func
# clocks spi_sck and jtag_tck are data there, and the boundary cell of each
# samples its pad's net ahead of that clock's tree. In run backend-12 the
# hold repairs of this session put three delay cells on the spi_sck pad's
# net in front of its tree (2.5 ns of insertion at slow), for the boundary
# cell beside the pad, and func hold at the SPI target read -1.287 ns at
# slow on the route.
# The nets from each clock pin through buffers, inverters and delay cells
# to the first other cell are kept from the repairs of this session; the
# boundary cells' own branches get their delay below. In the trial named
# below, 763 nets, the clock trees included, were kept.
proc clock_pin_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {core_clk spi_sck jtag_tck} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 94 "test hold: no clock pin $port"
    }
    set waiting {}
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
        lappend waiting [[$pad findITerm p2c] getNet]
      }
    }
    if {$waiting eq ""} {
      utl::error FLW 95 "test hold: no pad on clock pin $port"
    }
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
        continue
      }
      lappend nets $net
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
  }
  return $nets
}

proc keep_nets {nets keep} {
  foreach net $nets {
    $net setDoNotTouch $keep
  }
}

# DELAY ON THE PAD'S BRANCH
# Hold from a pin, with the tester's input at the clock's edge, asks for
# delay on the path from the pad. A cell in front of the register's D pin
# delays every path into it as well: in run backend-12 the shift and
# capture repairs put four delay cells in front of the receive front end's
# pad_word[0] (2.6 ns at slow), and its func enable from
# u_core.live missed setup by 2.622 ns on the route. The shift and capture
# constraints can't tell such a pin, since their period is 40 ns. Here each
# failing hold path from an input pin to a D pin gets its delay cell in
# front of the pin nearest its end whose whole fan-in comes from input
# pins, which is the pad's own branch, one more a round, before the
# repairs. Reset and scan pins keep the repairs' own treatment: with every
# endpoint, the shift constraints gave 406 cells, most of them in front
# of the reset's RESET_B pins. With D pins alone, in a trial session of
# this stage on backend-12's global route database, 333 delay cells went
# on pads' branches and, timed in func on placement estimates, hold at
# slow read +0.033 ns against -1.675 ns and pad_word[0]'s setup +0.801 ns
# against -1.745 ns on backend-12's own test-mode hold database.

# A pin's fan-in comes from input pins alone when no register, latch or
# macro drives it through gates; a cone of over 100 gates counts as not.
proc from_pins_only {iterm} {
  set waiting [list $iterm]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[dict size $seen] > 100 || [regexp {^(RM_|sg13g2_(s?df|dl[lh]|s?lgcp))} $master]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend waiting $input
      }
    }
  }
  return 1
}

proc branch_delays {prefix margin limit} {
  set count 0
  for {set round 1} {$round <= $limit} {incr round} {
    # The paths are read out first: a pin's search frees them.
    set paths {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set endpoint [get_property $end endpoint]
      if {![[get_property $end startpoint] is_top_level_port] || [$endpoint is_top_level_port]
          || [get_property $endpoint lib_pin_name] ne "D"} {
        continue
      }
      set names {}
      foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
          lappend names [get_full_name $pin]
        }
      }
      lappend paths $names
    }
    set pins {}
    foreach names $paths {
      foreach name $names {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[from_pins_only [sta::sta_to_db_pin $pin]]} {
          lappend pins $name
          break
        }
      }
    }
    set pins [lsort -unique $pins]
    if {$pins eq ""} {
      break
    }
    foreach name $pins {
      incr count
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    utl::info FLW 96 "$prefix round $round: delay cells on the pad's branch of [llength $pins] hold paths from a pin"
  }
  utl::info FLW 97 "$prefix: $count delay cells on pads' branches"
}

set clock_nets [clock_pin_nets]
utl::info FLW 98 "test hold: [llength $clock_nets] nets from the clock pins kept from the repairs"
keep_nets $clock_nets 1

# SCAN INPUTS
# The test modes' hold is repaired ahead of the route, in a session of its
# own, because the func SDC and the shift SDC can't be loaded one after the
# other. A scan input's miss is mended with delay cells in front of its SCD
# pin, so the functional load of the same net keeps its timing. In backend-5
# the repair buffered the shared net instead, and the func round's setup
# repair later swapped those cells for buffers.
scan_input_delays scan_delay 0.05

keep_nets $clock_nets 0
branch_delays shift_branch 0.05 12
keep_nets $clock_nets 1

# RESETS AND LOCKUP LATCHES
# In shift and capture every reset comes from rst_n, and the board's
# 10 ns leave its recovery at the falling-edge update cells of the boundary
# register half a scan period: removal at the rising-edge registers wants
# delay on the tree, recovery at those cells wants it short, and a delay
# cell on the shared branch, which drives the long wires of the tree, is
# slower after the detailed route than on this stage's estimate. The
# repair keeps off every net of a recovery path within 10 ns of its
# check at slow, so removal elsewhere gets its delay below the branch
# point. That takes in the falling-edge cells, which have half the scan
# period less the board's 10 ns, and no rising-edge register, which has
# 20 ns more.
source flow/reset_nets.tcl
proc repair_hold_off_recovery {limit} {
  set nets [recovery_path_nets $limit]
  keep_nets $nets 1
  repair_timing -hold -hold_margin 0.05 -max_utilization 70
  keep_nets $nets 0
}
repair_hold_off_recovery 10.0

# CAPTURE
# Capture is shift with the enable low, read on top of it as sign-off reads
# it. The boundary cell of core_clk samples its own clock net, so its hold
# check starts on the clock tree, where the repair puts no buffer: delay
# cells go in front of its D pin.
read_sdc flow/sdc/gfec_capture.sdc
keep_nets $clock_nets 0
branch_delays capture_branch 0.05 12
keep_nets $clock_nets 1
repair_hold_off_recovery 10.0
keep_nets $clock_nets 0
endpoint_delays capture_delay 0.05 12

# LEGALIZE
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_2_test_hold
write_db $out/5_2_test_hold.odb
