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

proc endpoint_delays {prefix margin limit} {
  for {set delay 1} {$delay <= $limit} {incr delay} {
    set end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$end eq "" || [get_property $end slack] >= $margin} {
      break
    }
    set pin [get_property $end endpoint]
    utl::info FLW 32 "delay cell $delay at [get_full_name $pin], hold slack [format %.3f [get_property $end slack]] ns"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name ${prefix}_$delay -net_name ${prefix}_net_$delay
  }
}
