# SPI INPUTS AGAINST THE FALLING EDGE
# A mode-0 host changes spi_cs_n and spi_mosi on the falling spi_sck edge,
# and gfec_func.sdc holds them against that edge (20 ns max, 0 ns min). This
# session times the final database in func at one corner, on the final
# stage's SPEF, and writes the worst setup and hold of the paths from the two
# pins to spi_sck's registers (recovery and removal where the pin ends at a
# reset pin, as spi_cs_n does), with the delay cells on each pin's branches.
# A missing path stops it: no figure is written without one.
set out $::env(FLOW_OUT)
set reports $out/reports
set corner $::env(TIMING_CORNER)

read_db $out/final.odb
set ::env(FLOW_CORNERS) $corner
source flow/read_liberty.tcl
read_spef -corner $corner $out/final.$corner.spef
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_func.sdc
set_propagated_clock [all_clocks]

set report [open $reports/spi_inputs_$corner.rpt w]
set summary [open $reports/spi_inputs_$corner.txt w]
foreach port {spi_cs_n spi_mosi} {
  set line [format "%-5s %-8s" $corner $port]
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -from [get_ports $port] -to [get_clocks spi_sck] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 110 "$port: no $label path to spi_sck's registers"
    }
    set path [lindex $paths 0]
    append line [format " %s %8.3f ns at %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
    puts $report [sta::redirect_string_begin]
    report_checks -path_delay $delay -from [get_ports $port] -to [get_clocks spi_sck] -format full_clock_expanded -digits 3
    puts $report [sta::redirect_string_end]
  }
  # Delay cells on the pin's branches, up to the first cell that is not a
  # buffer or a delay cell.
  set block [ord::get_db_block]
  set waiting [list [[[$block findInst u_pad_$port.u_cell] findITerm p2c] getNet]]
  set cells 0
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        if {[string match sg13g2_dlygate* $master]} {
          incr cells
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  append line " delay cells $cells"
  puts $summary $line
}
close $report
close $summary
