# DELAY CELLS
# Hold misses that the repair can't or mustn't mend are given delay cells on
# the endpoint's own branch, one more in front of each failing pin a round.
proc scan_input_delays {prefix margin} {
  set count 0
  for {set round 1} {$round <= 8} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend pins [get_full_name $pin]
      }
    }
    if {$pins eq ""} {
      break
    }
    foreach name $pins {
      incr count
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
    utl::info FLW 33 "round $round: delay cells in front of [llength $pins] scan inputs"
  }
  utl::info FLW 34 "$count delay cells on scan inputs"
  return $count
}

# A cell goes only where the endpoint keeps at least 1 ns of setup slack,
# about one delay cell at slow, so that no bound that the session holds is
# broken by it.
proc endpoint_delays {prefix margin limit} {
  for {set delay 1} {$delay <= $limit} {incr delay} {
    # The path ends are read out first: a pin's setup slack updates the
    # search, which frees them.
    set misses {}
    foreach end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {$slack >= $margin} {
        break
      }
      lappend misses [list [get_full_name [get_property $end endpoint]] $slack]
    }
    set pin ""
    foreach miss $misses {
      lassign $miss name slack
      set candidate [get_pins [string map {[ \\[ ] \\]} $name]]
      set setup [get_property $candidate slack_max]
      if {[string is double -strict $setup] && $setup >= 1.0} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      break
    }
    utl::info FLW 32 "delay cell $delay at [get_full_name $pin], hold slack [format %.3f $slack] ns"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name ${prefix}_$delay -net_name ${prefix}_net_$delay
  }
}
