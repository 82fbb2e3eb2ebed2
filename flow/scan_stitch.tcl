set out $::env(FLOW_OUT)
set input_db $out/3_1_gplace.odb
set output_db $out/3_2_scan.odb
set chain_file $out/scan_chains.txt

read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flop $::env(SCAN_FLOP)
# Repair may have sized a scan flop up, so every drive strength counts
set scan_flops [regsub {_\d+$} $scan_flop {_*}]
set chains 8
# Columns of the serpentine inside each band, in um
set column_width 40.0

# NET HELPERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Placement repair may have buffered test_mode and the pad nets, so nets are
# compared at the root of their buffers.
proc behind_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pad_net {block port pin} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      return [$pad_pin getNet]
    }
  }
  error "no pad pin $pin behind port $port"
}

# CLOCK SOURCES
# A scan flop belongs to the core clock pad or to the clock mux that feeds it,
# through buffers, inverters and clock gates. An odd number of inverters makes
# it a falling-edge flop.
set core_clock [pad_net $block core_clk p2c]
set test_mode_net [pad_net $block test_mode p2c]
set clock_muxes {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"
      && [behind_buffers [[$inst findITerm S] getNet]] eq $test_mode_net} {
    lappend clock_muxes [$inst getName]
  }
}
puts "scan: clock muxes in test mode: $clock_muxes"

proc clock_source {net} {
  set inverted 0
  while {1} {
    if {$net eq $::core_clock} {
      return [list core_clk $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list unknown $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $::clock_muxes} {
      return [list [$inst getName] $inverted]
    }
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
      if {[string match sg13g2_inv* $master]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return [list unknown $inverted]
    }
  }
}

# SCAN ENABLE
# The clock gates already take the qualified enable (scan_en and test_mode),
# and every scan flop gets the same net. The gates' nets are read behind
# buffers: the timing-driven placer's design repair may buffer that net
# ahead of some gates (in trial K4 of runs/synth-2 one gate stood on the
# AND gate's own net and two behind a placement buffer), and the flops then
# take the net in front of the buffers.
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [behind_buffers [[$inst findITerm SCE] getNet]]
    if {$scan_enable ne "" && $net ne $scan_enable} {
      error "clock gates disagree on their test enable"
    }
    set scan_enable $net
  }
}
if {$scan_enable eq ""} {
  error "no clock gate shows the qualified scan enable"
}
set leaves {}
set queue [list $scan_enable]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set driver [driver_of $net]
  if {$driver eq "" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$net getName]
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set expected [lsort [list [[pad_net $block scan_en p2c] getName] [$test_mode_net getName]]]
if {[lsort -unique $leaves] ne $expected} {
  error "the test enable [$scan_enable getName] comes from [lsort -unique $leaves], not from scan_en and test_mode"
}
puts "scan: enable net [$scan_enable getName]"

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flops [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lassign [clock_source [[$inst findITerm CLK] getNet]] domain falling
  if {$domain eq "unknown"} {
    error "no clock source found for $name"
  }
  set x($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y($name) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set domain_of($name) $domain
  set falling_of($name) $falling
  lappend flops $name
}
puts "scan: [llength $flops] scan flops"

# CHAIN ENDS
# Chain i ends on the core register that drives dac_data[i] through its
# boundary cell. It is found by walking back from the pad through logic.
proc source_flops {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[string match $::scan_flops [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $found
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in($chain) [pad_net $block "adc_data\[$chain\]" p2c]
  set core_sources [lsearch -all -inline [source_flops [pad_net $block "dac_data\[$chain\]" c2p]] u_core.*]
  if {[llength $core_sources] != 1} {
    error "dac_data\[$chain\] has [llength $core_sources] core registers behind it: $core_sources"
  }
  set tail($chain) [lindex $core_sources 0]
  set is_tail($tail($chain)) $chain
  puts "scan: chain $chain from [$scan_in($chain) getName] to $tail($chain)"
}

# SYNCHRONISERS
# A first stage takes a foreign signal (another clock's flop, a pad or a tie)
# and drives only the D pin of its second stage. The pair stays together in
# its chain, first stage ahead, so that the first stage drives nothing else.
foreach name $flops {
  set inst [$block findInst $name]
  set q_net [[$inst findITerm Q] getNet]
  set sinks [$q_net getITerms]
  if {[llength $sinks] != 2} {
    continue
  }
  set next ""
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {$sink ne $inst && [string match $scan_flops [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set next [$sink getName]
    }
  }
  if {$next eq "" || $domain_of($next) ne $domain_of($name) || $falling_of($next) != $falling_of($name)} {
    continue
  }
  set source [driver_of [behind_buffers [[$inst findITerm D] getNet]]]
  if {$source eq ""} {
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  set foreign 0
  if {[string match $scan_flops $source_master]} {
    set foreign [expr {$domain_of([$source_inst getName]) ne $domain_of($name)}]
  } elseif {[string match sg13g2_IOPad* $source_master] || [string match sg13g2_tie* $source_master]} {
    set foreign 1
  }
  if {$foreign && ![info exists is_tail($next)]} {
    set second_stage($name) $next
    set paired($next) $name
    puts "scan: synchroniser $name -> $next"
  }
}

# UNITS
# A unit is a flop, or a synchroniser pair, placed where its first flop is.
set units {}
foreach name $flops {
  if {[info exists is_tail($name)] || [info exists paired($name)]} {
    continue
  }
  set members [list $name]
  if {[info exists second_stage($name)]} {
    lappend members $second_stage($name)
  }
  set cycles 0
  foreach member $members {
    incr cycles [expr {!$falling_of($member)}]
  }
  lappend units [list $name $members $x($name) $y($name) $cycles]
}

# ORDER
# A band is walked in columns from west to east, south to north and back.
# Within a column the flops of the clock domain already under way come first,
# which keeps domain changes, and so lockup latches, few.
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]

proc order_band {units} {
  global domain_of falling_of second_stage paired x y
  set columns [dict create]
  foreach unit $units {
    set column [expr {int(([lindex $unit 2] - $::core_west) / $::column_width)}]
    dict lappend columns $column $unit
  }
  set order {}
  set domain core_clk
  foreach column [lsort -integer [dict keys $columns]] {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    set remaining [lsort -real $direction -index 3 [dict get $columns $column]]
    while {[llength $remaining] > 0} {
      set rest {}
      foreach unit $remaining {
        if {$domain_of([lindex $unit 0]) eq $domain} {
          lappend order {*}[lindex $unit 1]
        } else {
          lappend rest $unit
        }
      }
      if {[llength $rest] > 0} {
        set domain $domain_of([lindex $rest 0 0])
      }
      set remaining $rest
    }
  }

  # A first stage must follow a rising flop of its own domain. Otherwise the
  # pair moves behind the nearest such flop of the band.
  foreach first [array names second_stage] {
    set position [lsearch -exact $order $first]
    if {$position < 0} {
      continue
    }
    set before [lindex $order [expr {$position - 1}]]
    if {$position > 0 && $domain_of($before) eq $domain_of($first) && !$falling_of($before)
        && ![info exists second_stage($before)]} {
      continue
    }
    set order [lreplace $order $position [expr {$position + 1}]]
    set best ""
    set best_distance 1e9
    foreach candidate $order {
      if {$domain_of($candidate) ne $domain_of($first) || $falling_of($candidate)
          || [info exists second_stage($candidate)]} {
        continue
      }
      set distance [expr {abs($x($candidate) - $x($first)) + abs($y($candidate) - $y($first))}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no flop of $domain_of($first) in its band to lead synchroniser $first"
    }
    set position [expr {[lsearch -exact $order $best] + 1}]
    set order [linsert $order $position $first $second_stage($first)]
  }

  # Two falling-edge flops in a row cost a shift cycle that a lone one does
  # not, so a nearby rising flop of the same domain is moved in between,
  # unless it leads a synchroniser (u_tap.u_ack_sync lost its leader so in a
  # trial of the unit floorplan). It
  # must lie within a column's width, or the chain steps back west: with the
  # boundary cells beside their pads, one was taken from 85 um east
  # (runs/backend-5). Without such a flop the cycle is spent.
  for {set position 1} {$position < [llength $order]} {incr position} {
    set name [lindex $order $position]
    if {!$falling_of($name) || !$falling_of([lindex $order [expr {$position - 1}]])} {
      continue
    }
    set looks {}
    for {set step 1} {$step < 48} {incr step} {
      lappend looks [expr {$position + $step}] [expr {$position - 1 - $step}]
    }
    foreach look $looks {
      if {$look < 1 || $look >= [llength $order] - 1} {
        continue
      }
      set candidate [lindex $order $look]
      if {$falling_of($candidate) || $domain_of($candidate) ne $domain_of($name)
          || abs($x($candidate) - $x($name)) > $::column_width
          || [info exists second_stage($candidate)] || [info exists paired($candidate)]
          || [info exists second_stage([lindex $order [expr {$look + 1}]])]
          || ($falling_of([lindex $order [expr {$look - 1}]]) && $falling_of([lindex $order [expr {$look + 1}]]))} {
        continue
      }
      set order [lreplace $order $look $look]
      if {$look < $position} {
        incr position -1
      }
      set order [linsert $order $position $candidate]
      break
    }
  }
  return $order
}

# A falling-edge flop behind a rising one takes the bit half a cycle later and
# passes it on half a cycle before the next rising edge, so it adds no cycle.
proc shift_cycles {order} {
  set cycles 0
  set previous ""
  foreach name $order {
    if {!$::falling_of($name) || ($previous ne "" && $::falling_of($previous))} {
      incr cycles
    }
    set previous $name
  }
  return $cycles
}

# BANDS
# Chain i takes the i-th band from the south, beside its scan input on the
# west pad row. Bands are first cut by shift cycles, with one cycle kept for
# the tail. A band that comes out long then hands its edge flops over to its
# neighbour until all lengths lie within one cycle.
set weight 0
foreach unit $units {
  incr weight [lindex $unit 4]
}
set band_units [lsort -real -index 3 $units]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {($weight + $chain) / $chains}]
  set taken 0
  set stop $start
  while {$stop < [llength $band_units] && ($taken < $target || [lindex $band_units $stop 4] == 0)} {
    incr taken [lindex $band_units $stop 4]
    incr stop
  }
  if {$chain == $chains - 1} {
    set stop [llength $band_units]
  }
  set band($chain) [lrange $band_units $start [expr {$stop - 1}]]
  set start $stop
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set order($chain) [order_band $band($chain)]
  set length($chain) [expr {[shift_cycles $order($chain)] + 1}]
}
for {set move 0} {$move < 400} {incr move} {
  set longest 0
  set shortest 0
  for {set chain 1} {$chain < $chains} {incr chain} {
    if {$length($chain) > $length($longest)} {
      set longest $chain
    }
    if {$length($chain) < $length($shortest)} {
      set shortest $chain
    }
  }
  if {$length($longest) - $length($shortest) <= 1} {
    break
  }
  if {$longest < $shortest} {
    set neighbour [expr {$longest + 1}]
    set band($neighbour) [linsert $band($neighbour) 0 [lindex $band($longest) end]]
    set band($longest) [lrange $band($longest) 0 end-1]
  } else {
    set neighbour [expr {$longest - 1}]
    lappend band($neighbour) [lindex $band($longest) 0]
    set band($longest) [lrange $band($longest) 1 end]
  }
  foreach chain [list $longest $neighbour] {
    set order($chain) [order_band $band($chain)]
    set length($chain) [expr {[shift_cycles $order($chain)] + 1}]
  }
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths $length($chain)
  set chain_order($chain) [concat $order($chain) [list $tail($chain)]]
}
puts "scan: shift cycles $lengths after $move moves"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains could not be balanced: $lengths"
}

# STITCH
# A lockup latch goes between two rising-edge flops of different domains. It
# is open while the launching clock is low, so the bit waits half a cycle
# ahead of a capture clock that may arrive late. A falling-edge flop on either
# side already gives that half cycle, so none is placed there.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous ""
  set source $scan_in($chain)
  set cycles 0
  set lines {}
  foreach name $chain_order($chain) {
    set inst [$block findInst $name]
    if {$previous ne "" && !$falling_of($previous) && !$falling_of($name)
        && $domain_of($previous) ne $domain_of($name)} {
      set previous_inst [$block findInst $previous]
      set latch_name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set tie [odb::dbInst_create $block $tie_master "${latch_name}_tie"]
      set location [$previous_inst getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      $tie setLocation [lindex $location 0] [lindex $location 1]
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block "${latch_name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $source
      lappend lines "# lockup $latch_name"
      incr lockups
    }
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_enable
    set source [[$inst findITerm Q] getNet]
    if {$falling_of($name) && ($previous eq "" || !$falling_of($previous))} {
      lappend lines "# falling $name"
    } else {
      lappend lines $name
      incr cycles
    }
    set previous $name
  }
  lappend listing "chain $chain length $cycles in adc_data\[$chain\] out dac_data\[$chain\]" {*}$lines ""
  puts "scan: chain $chain has $cycles shift cycles, [llength $chain_order($chain)] flops"
}
puts "scan: $lockups lockup latches"

global_connect

# HAND-OFF
set file [open $chain_file w]
puts $file [join $listing "\n"]
close $file
write_db $output_db
