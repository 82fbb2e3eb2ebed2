# CONSTRAINTS
# OpenSTA only warns when a name in the SDC matches nothing, and the command
# then constrains less than it says. Every such warning stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline {\[(?:WARNING|ERROR) STA-\d+\][^\n]*} $messages]
  if {[llength $unmatched] > 0} {
    utl::error FLW 1 "$sdc: [llength $unmatched] constraints match nothing or fail to read, first: [lindex $unmatched 0]"
  }
}

# Scan pins that the chains have not reached yet are the only endpoints
# allowed to stay unconstrained before stitching. The forwarded clock ports
# are clock outputs, not data endpoints.
proc check_constrained {allow_unstitched} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set report [utl::redirectStringEnd]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set loose {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    if {$endpoint in $clock_ports} {
      continue
    }
    if {$allow_unstitched && [regexp {/(SCD|SCE)$} $endpoint]} {
      set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
    }
    lappend loose $endpoint
  }
  if {[llength $loose] > 0} {
    utl::error FLW 2 "[llength $loose] unconstrained endpoints, first: [lrange $loose 0 4]"
  }
  utl::info FLW 3 "every endpoint is constrained"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first [[lindex $macros $i] getBBox]
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 4 "[llength $faults] illegal macros: [join $faults {; }]"
  }
  utl::info FLW 5 "[llength $macros] macros fixed inside the core, on grid, without overlap"
}

# SUPPLIES
# check_power_grid sees the grid's shapes, but not an instance whose supply
# pin has lost its net, so every supply pin is checked here as well.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 6 "[llength $open] supply pins are not on a supply net of their kind, first: [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  utl::info FLW 7 "every supply pin is connected"
}
