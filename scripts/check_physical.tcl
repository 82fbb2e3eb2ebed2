set database $::env(PHYSICAL_DB)
set mode $::env(PHYSICAL_MODE)
set out $::env(PHYSICAL_OUT)
file mkdir $out

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "PHYSICAL CHECK FAILED: [llength $::failures] faults in mode $::mode"
    exit 1
  }
  puts "PHYSICAL CHECK PASSED in mode $::mode"
  exit 0
}

# Any error inside the check is a failure, never a pass.
proc guarded {body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "the check stopped: $message"
    finish
  }
}

# MODE CONSTRAINTS
# The sign-off timing configuration lists each mode with its SDC files.
set sdc_files {}
set in_mode 0
set timing_config [open signoff/gfec_timing.toml]
foreach line [split [read $timing_config] "\n"] {
  if {[regexp {^\s*\[\[mode\]\]} $line]} {
    set in_mode 1
    set mode_name ""
  } elseif {[regexp {^\s*\[} $line]} {
    set in_mode 0
  } elseif {$in_mode && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
    set mode_name $name
  } elseif {$in_mode && $mode_name eq $mode && [regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> list]} {
    set sdc_files [regexp -all -inline {[^", ]+} $list]
  }
}
close $timing_config
if {[llength $sdc_files] == 0} {
  fail "mode $mode has no SDC files in signoff/gfec_timing.toml"
  finish
}

# CORNERS
# The flow signs off at slow and fast. The typical views are read when the
# flow's settings name them.
set corners {slow fast}
if {[info exists ::env(TYP_LIB_FILES)] && $::env(TYP_LIB_FILES) ne ""} {
  lappend corners typ
} else {
  puts "NOTE: TYP_LIB_FILES is not set, so the typical corner is not checked"
}
guarded {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# DATABASE
if {![file exists $database]} {
  fail "database $database does not exist"
  finish
}
guarded {
  read_db $database
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# UTILIZATION
# Standard cells with taps and macros over the core, fill and decap left out.
# The specification asks for 53%, which the core is sized to within half a
# point.
set util_target [expr {[info exists ::env(PHYSICAL_UTIL_TARGET)] ? $::env(PHYSICAL_UTIL_TARGET) : 53.0}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      incr taps
    }
    CORE_SPACER {}
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
}
if {$core_area <= 0 || $cells == 0} {
  fail "database $database has no core area or no standard cells"
  finish
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "cells: %d area %.0f um2" $cells $cell_area]
puts [format "taps: %d area %.0f um2" $taps $tap_area]
puts [format "macros: %d area %.0f um2" $macros $macro_area]
puts [format "core: %.2f x %.2f um area %.0f um2" [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}] $core_area]
set verdict [expr {abs($utilization - $util_target) <= 0.5 ? "PASS" : "FAIL"}]
puts [format "utilization: %.2f %% target %.1f %% %s" $utilization $util_target $verdict]
if {$verdict eq "FAIL"} {
  fail [format "utilization %.2f %% is more than half a point from the %.1f %% target" $utilization $util_target]
}

# PARASITICS
# A detail-routed database is extracted. Slow takes max RC, the kit's rules
# scaled by 1.12. Fast and typical keep the nominal RC, which for the clock
# slews at fast is the pessimistic side. Until routing ends, the global routes
# give an estimate.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
guarded {
  if {$routed} {
    set spef_dir $out
    source scripts/extracted_parasitics.tcl
    puts "parasitics: extracted from detailed routes"
  } elseif {[$block getGCellGrid] ne "NULL"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
    puts "parasitics: estimated from global routes, no detailed route in $database"
  } else {
    fail "database $database has neither detailed nor global routes"
    finish
  }
}

# CONSTRAINTS
guarded {
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack -max
}
set scenes {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL" || $scene eq ""} {
    fail "corner $corner was not defined"
    finish
  }
  lappend scenes $corner $scene
}

# CLOCK NETWORK
# Walk from every clock source through pads, buffers, gates and muxes. A
# register, latch or macro clock pin ends the walk, and only pins that carry a
# clock in this mode are kept.
# The timer's is_clock property reads 0 on tree pins in this release, and
# crashes on pins without a Liberty port, so a clock path tag is looked for
# instead.
proc carries_clock {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    foreach rf {rise fall} {
      set iterator [$vertex path_iterator $rf max]
      while {[$iterator has_next]} {
        if {[string match "* (clock prop) *" [[$iterator next] tag]]} {
          $iterator finish
          return 1
        }
      }
      $iterator finish
    }
  }
  return 0
}

set network {}
set outside {}
set sinks {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [get_full_name $source]
  }
}
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $network $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      continue
    }
    dict set network $name [get_ports $name]
    set net [$bterm getNet]
    set direction OUTPUT
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [$pin liberty_port] eq "NULL" || ![carries_clock $pin]} {
      continue
    }
    dict set network $name $pin
    set net [$iterm getNet]
    set direction [[$iterm getMTerm] getIoType]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      dict set outside $name 1
    }
  }

  # Loads of a driver, or the outputs of the cell behind a load.
  if {$direction in {OUTPUT INOUT} && $net ne "NULL"} {
    foreach load [$net getITerms] {
      lappend queue [$load getName]
    }
    foreach port [$net getBTerms] {
      lappend queue [$port getName]
    }
  }
  if {$direction in {INPUT INOUT} && $iterm ne "NULL"} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set sinks $name macro
      continue
    }
    if {[get_property $pin is_register_clock] && [$master findMTerm GCLK] eq "NULL"} {
      switch -- [[$iterm getMTerm] getName] {
        CLK {dict set sinks $name register}
        GATE -
        GATE_N {dict set sinks $name latch}
        default {fail "clock pin $name is of no known register kind"}
      }
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] in {OUTPUT INOUT}} {
        lappend queue [$output getName]
      }
    }
  }
}
if {[dict size $sinks] == 0} {
  fail "no register, latch or macro clock pin was found in mode $mode"
  finish
}

# ARRIVALS
# The rising transition at each sink is taken, late, with the mode's derates.
# Insertion delay is that arrival less the time of the clock edge that
# launched it, read from the path's tag: scene, transition, clock, edge.
set edge_time {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set waveform [$clock waveform]
  dict set edge_time $clock_name ^ [expr {[lindex $waveform 0] * 1e9}]
  dict set edge_time $clock_name v [expr {[lindex $waveform 1] * 1e9}]
}
set arrivals {}
dict for {name kind} $sinks {
  set vertex [lindex [[dict get $network $name] vertices] 0]
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [$path tag]
    if {![string match "* (clock prop) *" $tag]} {
      continue
    }
    if {![regexp {(\S+) \^max (\S+) ([\^v]) \(clock prop\)} $tag -> tag_scene clock_name edge]
        || ![dict exists $edge_time $clock_name $edge]} {
      fail "the clock path tag at $name could not be read: $tag"
      continue
    }
    set latency [expr {[$path arrival] * 1e9 - [dict get $edge_time $clock_name $edge]}]
    set key [list $tag_scene $clock_name $kind]
    if {![dict exists $arrivals $key $name] || $latency > [dict get $arrivals $key $name]} {
      dict set arrivals $key $name $latency
    }
  }
  $iterator finish
}

# INSERTION DELAY AND SKEW
# Every clock created in the mode must reach registers. A generated clock is
# reported only where it has register sinks of its own.
puts "NOTE: neither the requirements nor the specification give a numeric limit on clock skew or insertion delay, so these figures carry no verdict"
puts "NOTE: the macros are clocked about 0.5 ns ahead of their registers on purpose and are listed apart"
set means {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach {corner scene} $scenes {
    foreach kind {register macro latch} {
      set key [list $corner $clock_name $kind]
      if {![dict exists $arrivals $key]} {
        if {$kind eq "register" && ![get_property $clock is_generated]} {
          fail "clock $clock_name reaches no register at corner $corner"
        }
        continue
      }
      set values [dict values [dict get $arrivals $key]]
      set count [llength $values]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
      dict set means $key $mean
      set label [dict get {register registers macro macros latch latches} $kind]
      puts [format "clock: %s %s %s %s %d insertion min %.3f mean %.3f max %.3f ns skew %.3f ns limit none INFO" \
        $mode $corner $clock_name $label $count $low $mean $high [expr {$high - $low}]]
    }
    set registers [list $corner $clock_name register]
    set macro_key [list $corner $clock_name macro]
    if {[dict exists $means $registers] && [dict exists $means $macro_key]} {
      puts [format "macro lead: %s %s %s %.3f ns ahead of the register mean INFO" $mode $corner $clock_name \
        [expr {[dict get $means $registers] - [dict get $means $macro_key]}]]
    }
  }
}

# SLEW LIMIT
# The mode's own SDC files, and the files of the SDC folder that they source,
# are searched for set_max_transition -clock_path.
set sdc_limit ""
set pending $sdc_files
set searched {}
while {[llength $pending]} {
  set file [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$file in $searched || ![file exists $file]} {
    continue
  }
  lappend searched $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match sourced} [regexp -all -inline {source\s+[^\n]*?([A-Za-z0-9_]+\.(?:sdc|tcl))} $text] {
    lappend pending [file join [file dirname $file] $sourced]
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]
        && [regexp {\s([0-9]+\.?[0-9]*)\s} "$line " -> value]} {
      if {$sdc_limit eq "" || $value < $sdc_limit} {
        set sdc_limit $value
      }
    }
  }
}
if {$sdc_limit eq ""} {
  puts "NOTE: no SDC of mode $mode sets set_max_transition -clock_path, so clock slews are held to Liberty's max_transition, which the requirements name for slew"
}

# Each Liberty file gives max_transition by cell and pin, and its default.
proc liberty_limits {file limits} {
  set default ""
  set cell ""
  set pin ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin ""
      if {$default ne ""} {
        dict set limits $cell $default
      }
    } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")\[]+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $channel
  return $limits
}
set liberty {}
foreach corner $corners {
  set limits {}
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    set limits [liberty_limits $file $limits]
  }
  dict set liberty $corner $limits
}

# CLOCK SLEW
# Every pin of the clock network is read: the tree's buffers, gates and
# muxes as well as the sinks' clock pins.
set slew_worst {}
set slew_count {}
dict for {name pin} $network {
  # Pins on a port's net carry the board's load, which the sign-off
  # configuration holds to the pad tables' range, so they are left out.
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [dict exists $outside $name]} {
    continue
  }
  set cell [[[$iterm getInst] getMaster] getName]
  set term [regsub {\[.*$} [[$iterm getMTerm] getName] {}]
  set vertices [$pin vertices]
  foreach {corner scene} $scenes {
    set limits [dict get $liberty $corner]
    if {[dict exists $limits $cell/$term]} {
      set limit [dict get $limits $cell/$term]
      set source "Liberty"
    } elseif {[dict exists $limits $cell]} {
      set limit [dict get $limits $cell]
      set source "Liberty default"
    } else {
      fail "no max_transition for $cell/$term at corner $corner"
      continue
    }
    if {$sdc_limit ne "" && $sdc_limit < $limit} {
      set limit $sdc_limit
      set source "SDC -clock_path"
    }
    set worst ""
    foreach vertex $vertices {
      foreach rf {rise fall} {
        set slew [string trim [$vertex slew_scenes_string $rf [list $scene] max 0 6]]
        if {![string is double -strict $slew]} {
          fail "the slew at $name could not be read at corner $corner: $slew"
          continue
        }
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst eq ""} {
      continue
    }
    set key $corner
    if {![dict exists $slew_worst $key] || $worst - $limit > [lindex [dict get $slew_worst $key] 0] - [lindex [dict get $slew_worst $key] 1]} {
      dict set slew_worst $key [list $worst $limit $source $name]
    }
    dict incr slew_count $key
    if {$worst > $limit} {
      fail [format "clock slew %.3f ns at %s is over the %.3f ns %s limit at corner %s" $worst $name $limit $source $corner]
    }
  }
}
foreach {corner scene} $scenes {
  if {![dict exists $slew_worst $corner]} {
    fail "no clock slew was read at corner $corner"
    continue
  }
  lassign [dict get $slew_worst $corner] worst limit source name
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  puts [format "clock slew: %s %s %d pins tightest %.3f ns at %s limit %.3f ns (%s) %s" \
    $mode $corner [dict get $slew_count $corner] $worst $name $limit $source $verdict]
}

# VERDICT
finish
