set out $::env(FLOW_OUT)
set reports $out/reports
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set database [expr {[info exists ::env(TIMING_DB)] ? $::env(TIMING_DB) : "$out/final"}]
set tag [expr {[info exists ::env(TIMING_TAG)] ? $::env(TIMING_TAG) : "timing"}]

# One mode and one corner a session, as sign-off reads them: with several
# corners loaded, a generated clock's latency mixes the corners.
read_db $database.odb
set ::env(FLOW_CORNERS) $corner
source flow/read_liberty.tcl
read_spef -corner $corner $database.$corner.spef

set ::clock_tree_built 1
set mode_sdc {
  func    {gfec_func.sdc}
  shift   {gfec_shift.sdc}
  capture {gfec_shift.sdc gfec_capture.sdc}
  mbist   {gfec_mbist.sdc}
  jtag    {gfec_jtag.sdc}
}
foreach sdc [dict get $mode_sdc $mode] {
  read_sdc flow/sdc/$sdc
}
set_propagated_clock [all_clocks]

set report $reports/${tag}_${mode}_${corner}.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [open $reports/${tag}_${mode}_${corner}.txt w]
puts $summary [format "%-8s %-5s setup %8.3f hold %8.3f" $mode $corner $setup $hold]
close $summary

# HOLD ENDPOINTS
# The ECO reads these to put delay cells on the scan inputs' own branch.
set ends [open $reports/${tag}_${mode}_${corner}_hold_ends.txt w]
foreach end [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 5000 -endpoint_path_count 1] {
  puts $ends [format "%s %.4f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
close $ends

# HOLD ROOM
# Every endpoint within 2 ns of its hold check, for the ECO, which swaps a
# delay cell on a pin's path that misses the jtag mode's setup for a buffer
# only where every endpoint behind the cell keeps its hold in every mode at
# every corner.
set room [open $reports/${tag}_${mode}_${corner}_hold_room.txt w]
foreach end [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 100000 -endpoint_path_count 1] {
  puts $room [format "%s %.4f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
close $room

# SETUP ENDPOINTS AND FAILING PATHS
# At the slow corner, the ECO reads the setup slack of every endpoint within
# 3 ns, so that its delay cells for one mode's hold stay within the setup
# that every mode leaves, and the pins of each failing path, to find delay
# cells that another mode's hold repair put on a path that this mode needs
# short. Pins are written by their database names, which keep the
# escapes of bus indices, one line a path, split by spaces.
if {$corner eq "slow"} {
  set ends [open $reports/${tag}_${mode}_${corner}_setup_ends.txt w]
  set paths [open $reports/${tag}_${mode}_${corner}_setup_paths.txt w]
  foreach end [find_timing_paths -path_delay max -slack_max 3.0 -group_path_count 50000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    puts $ends [format "%s %.4f" [get_full_name [get_property $end endpoint]] $slack]
    if {$slack < 0.0} {
      set pins {}
      # The path lists its pins from the endpoint back.
      foreach pin [lreverse [[$end path] pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          lappend pins [get_full_name $pin]
        } else {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      puts $paths "[format %.4f $slack] [join $pins { }]"
    }
  }
  close $ends
  close $paths
}
# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner. Pins over
# 130 ps are listed for the ECO, which buffers them.
if {$corner eq "typ"} {
  set slews [open $reports/${tag}_${mode}_${corner}_clock_slew.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > 0.13} {
        puts $slews [format "%s %.4f" [get_full_name $pin] $slew]
      }
    }
  }
  close $slews
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report

# FORWARDED CLOCK
# forwarded_clock_<corner>.rpt and .txt (flow/forwarded_clock.tcl).
if {$mode eq "func" && $tag eq "timing"} {
  source flow/forwarded_clock.tcl
  report_forwarded_clock $reports $corner
}
