# RESET TREES
# A hold repair that times one mode adds delay on a reset pin's path without
# seeing the recovery checks of the others: in shift and capture every
# register's reset comes from rst_n through the test-mode reset muxes, over
# the same tree that carries the functional resets, and the boundary
# register's update cells, at the falling edge, have half a scan period
# less the board's 10 ns for recovery. A delay cell on that tree for one
# pin's hold or removal delays every pin behind it.
#
# So the repairs that time func alone (clock tree, global route, ECO round)
# leave every reset tree alone. Removal in func wants delay at the falling-
# edge update cells of the boundary register and the TAP, whose reset comes
# from jtag_trst_n at TCK's falling edge and is short of it at fast on the
# placement's estimates: the clock tree and global route
# stages give each such pin delay cells of its own, in front of the pin,
# where they delay no other pin. The test-mode hold stage, which times
# shift and capture after them, keeps its repair off every net of a
# recovery path within 10 ns of its check, which takes in the falling-edge
# cells' paths through those cells. After the route, the ECO round's repair
# keeps off the trees, the touch-up round frees failing recovery paths of
# every mode of delay cells that their removal checks don't need, and its
# hold pass gives a pin delay cells only within the setup and recovery that
# every mode leaves it (flow/eco_touch.tcl).
#
# A reset tree is every net from the rst_n and jtag_trst_n pads through
# buffers, inverters and delay cells, and every net that reaches an
# asynchronous reset or set pin of a register or latch through such cells.
proc reset_tree_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set waiting {}
  foreach name {u_pad_rst_n.u_cell u_pad_jtag_trst_n.u_cell} {
    set pad [$block findInst $name]
    if {$pad eq "NULL"} {
      utl::error FLW 152 "no pad cell $name"
    }
    lappend waiting [[$pad findITerm p2c] getNet]
  }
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
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      incr resets
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  if {$resets == 0} {
    utl::error FLW 153 "no asynchronous reset or set pin in the design"
  }
  utl::info FLW 154 "hold repair keeps off [dict size $nets] nets of the reset trees ($resets reset and set pins)"
  return [dict values $nets]
}

proc repair_hold_off_resets {margin} {
  set nets [reset_tree_nets]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $margin -max_utilization 70
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# Delay cells in front of each reset or set pin within the margin of its
# removal check, one more a round, until none is left or eight rounds.
proc reset_pin_delays {prefix margin} {
  set count 0
  for {set round 1} {$round <= 8} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
        lappend pins [get_full_name $pin]
      }
    }
    if {$pins eq ""} {
      break
    }
    foreach name $pins {
      incr count
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    utl::info FLW 159 "$prefix round $round: delay cells in front of [llength $pins] reset and set pins"
  }
  utl::info FLW 160 "$prefix: $count delay cells in front of reset and set pins"
}

# Every net on a recovery path within the limit of its check at slow, for
# the test-mode hold stage, whose repair keeps off them. The repair's own
# setup margin does not stand in for this: it reads the estimate of the
# global route, and recovery at the falling-edge cells loses more than that
# margin to the detailed route's wires on a branch that carries delay cells.
proc recovery_path_nets {limit} {
  set nets [dict create]
  set resets 0
  foreach path [find_timing_paths -path_delay max -slack_max $limit -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[$endpoint is_top_level_port] || [get_property $endpoint lib_pin_name] ni {RESET_B SET_B}} {
      continue
    }
    incr resets
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  utl::info FLW 161 "hold repair keeps off [dict size $nets] nets of the recovery paths of $resets reset and set pins\
    within $limit ns"
  return [dict values $nets]
}
