proc report_detours {file} {
  set scene [sta::find_scene slow]
  if {$scene eq "NULL"} {
    utl::error FLW 51 "report_detours: no slow corner defined."
  }
  if {![grt::have_routes]} {
    utl::error FLW 52 "report_detours: no global route in this session."
  }

  # SIGNAL NETS
  set nets {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial]} {
      continue
    }
    if {[$db_net getITermCount] + [$db_net getBTermCount] >= 2} {
      lappend nets $net
    }
  }

  # WIRE CAPACITANCE
  # The session's parasitics are left as global routing gives them.
  estimate_parasitics -placement
  set estimates {}
  foreach net $nets {
    lappend estimates [$net wire_capacitance $scene max]
  }
  estimate_parasitics -global_routing

  # COMPARISON
  # The global route runs each net between gcell centres, so a short net
  # often reads two to four times its estimate with only a few fF more wire.
  # A net is counted only when it is also 10 fF (about 58 um of wire) above
  # its estimate. Rerouted from backend-5's database, 688 nets were more than
  # twice and 5 fF above, 507 were 10 fF above and 503 were 20 fF above.
  set min_excess 10e-15
  set measured 0
  set estimated 0.0
  set routed 0.0
  set detours {}
  foreach net $nets estimate $estimates {
    set wire [$net wire_capacitance $scene max]
    if {$wire <= 0.0} {
      continue
    }
    incr measured
    if {$wire > 2.0 * $estimate && $wire - $estimate >= $min_excess} {
      set ratio [expr {$wire / max($estimate, 1e-17)}]
      lappend detours [list [get_full_name $net] $estimate $wire $ratio]
      set estimated [expr {$estimated + $estimate}]
      set routed [expr {$routed + $wire}]
    }
  }
  if {$measured == 0} {
    utl::error FLW 53 "report_detours: no routed signal net of two or more pins to measure."
  }

  set count [llength $detours]
  set summary [format "%d nets routed more than twice their placement estimate (%.1f pF routed against %.1f pF estimated), of %d nets measured." \
    $count [expr {$routed * 1e12}] [expr {$estimated * 1e12}] $measured]
  set report [open $file w]
  puts $report $summary
  puts $report ""
  puts $report [format "%-60s %12s %12s %8s" net "estimate fF" "routed fF" ratio]
  foreach detour [lrange [lsort -real -decreasing -index 3 $detours] 0 49] {
    lassign $detour name estimate wire ratio
    puts $report [format "%-60s %12.2f %12.2f %8.2f" $name [expr {$estimate * 1e15}] [expr {$wire * 1e15}] $ratio]
  }
  close $report
  utl::info FLW 50 $summary
}
