# UNITS OF THE NETLIST
# Synthesis flattens the design and names only the registers and macros after
# their unit. Every other cell takes the unit that most of its neighbours on
# nets of at most max_pins pins have, round after round from the named
# registers outwards, so a gate lands in the unit whose registers it serves.
# Wider nets (clocks, resets, enables) carry no vote. A gate that serves
# several units, none with two thirds of its votes, is shared: the memory
# test's compare logic, whose registers synthesis merged across the
# collars, is placed between the lanes rather than in one of them.

# unit_of_name: the unit that an instance name belongs to, or "" for none.
# The adder tree's half sums belong to the lanes where they meet, lanes 0
# and 1 in lane 1's channel and lane 2 in its own.
proc unit_of_name {name} {
  if {[regexp {^u_core\.g_lane\\\[(\d+)\\\]\.} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_core\.u_fir_sum\.top_} $name]} {
    return lane1
  }
  if {[regexp {^u_core\.u_fir_sum\.bottom_} $name]} {
    return lane2
  }
  if {[regexp {^u_core\.u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_tap|g_bsr_)} $name]} {
    return boundary
  }
  return ""
}

# unit_labels: a dict from instance name to unit for every standard cell that
# the rounds reach. Macros and pads are left out.
proc unit_labels {block max_pins} {
  set label [dict create]
  set open [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master getType] ne "CORE"} {
      continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      dict set label [$inst getName] $unit
    } else {
      dict set open [$inst getName] 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $label $name] || [dict exists $open $name]} {
        lappend names $name
      }
    }
    if {[llength $names] >= 2 && [llength $names] <= $max_pins} {
      lappend nets $names
    }
  }
  set round 0
  while {1} {
    incr round
    set votes [dict create]
    foreach names $nets {
      set here {}
      set missing {}
      foreach name $names {
        if {[dict exists $label $name]} {
          lappend here [dict get $label $name]
        } else {
          lappend missing $name
        }
      }
      if {[llength $here] == 0 || [llength $missing] == 0} {
        continue
      }
      foreach name $missing {
        foreach unit $here {
          dict update votes $name tally {
            dict incr tally $unit
          }
        }
      }
    }
    if {[dict size $votes] == 0} {
      break
    }
    dict for {name tally} $votes {
      set pick ""
      set most 0
      set total 0
      foreach unit [lsort [dict keys $tally]] {
        incr total [dict get $tally $unit]
        if {[dict get $tally $unit] > $most} {
          set pick $unit
          set most [dict get $tally $unit]
        }
      }
      if {[dict size $tally] > 1 && 3 * $most < 2 * $total} {
        set pick shared
      }
      dict set label $name $pick
    }
  }
  utl::info FLW 90 "units: [dict size $label] cells labelled in $round rounds"
  return $label
}
