source flow/checks.tcl
set out $::env(FLOW_OUT)

read_db $out/2_3_pdn.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_constraints flow/sdc/gfec_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The pads drive the board load straight from their pins, so the nets between
# pads and ports take no buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# UNIT REGIONS
# Each unit that the floorplan gives a region is a group there while the
# global placer runs. The placer counts the area of every placement blockage
# in the core against each group's region, so the blockages are lifted for
# that run and set again before the cells are legalized.
source flow/units.tcl
set block [ord::get_db_block]
set labels [unit_labels $block 16]
set unit_regions {lane0 lane0 lane1 lane1 lane2 lane2 tap_update update fir_sum update rx_front receive tx_stage transmit}
set groups {}
foreach region [$block getRegions] {
  set group [odb::dbGroup_create $region [$region getName]]
  $group setType POWER_DOMAIN
  [odb::dbPowerDomain_create $block [$region getName]] setGroup $group
  dict set groups [$region getName] $group
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $labels $name] && [dict exists $unit_regions [dict get $labels $name]]} {
    [dict get $groups [dict get $unit_regions [dict get $labels $name]]] addInst $inst
  }
}
dict for {name group} $groups {
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set room 0
  foreach box [[$group getRegion] getBoundaries] {
    set room [expr {$room + [$box getDX] * double([$box getDY])}]
  }
  utl::info FLW 91 [format "region %-8s %5d cells %8.0f um2, %4.1f%% of its area" $name \
    [llength [$group getInsts]] [expr {$area / 1e6}] [expr {100.0 * $area / $room}]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

# The timing-driven passes keep the buffers of their design repair, which
# belong to no group, so the placer pushed those of a region's nets out of
# it, often across a bank: in a trial, the placement repair's buffers of a
# lane 2 multiplier stood south of H2 and its path read -6.9 ns at the
# global route. A buffer that the placer added, whose grouped neighbours
# all belong to one group, moves to the nearest point of that group's
# region and joins the group, so a run of such buffers follows in the next
# pass; one that serves several groups stays where the placer put it. Kept out of the timing-driven
# passes instead, the buffers came from the repair after placement as
# chains of buf_1, and the design read -3.4 ns after the clock trees.
set strays 0
foreach pass {1 2 3} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [dict exists $labels [$inst getName]]
        || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set owners {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {[$other getInst] ne $inst && $group ne "NULL"} {
          lappend owners [$group getName]
        }
      }
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] != 1} {
      continue
    }
    set group [dict get $groups [lindex $owners 0]]
    set region [$group getRegion]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach boundary [$region getBoundaries] {
      set near_x [expr {min(max($x, [$boundary xMin]), [$boundary xMax])}]
      set near_y [expr {min(max($y, [$boundary yMin]), [$boundary yMax])}]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $near_x $near_y]
      }
    }
    if {[lindex $best 0] > 0} {
      $inst setLocation [expr {[lindex $best 1] - [$box getDX] / 2}] [expr {[lindex $best 2] - [$box getDY] / 2}]
      incr strays
    }
    $group addInst $inst
  }
}
utl::info FLW 93 "$strays buffers of the placer moved into the region of their neighbours"

# The regions guide the global placer only. Kept as fences, they would hold
# the pad clusters below out of the channels' west ends, and later repair
# and clock buffers out of every region.
foreach domain [$block getPowerDomains] {
  odb::dbPowerDomain_destroy $domain
}
dict for {name group} $groups {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# BOUNDARY CELLS AND PAD REGISTERS BESIDE THEIR PADS
# The chain and the TAP's controls pulled the boundary cells towards the TAP,
# and SAMPLE's capture of adc_data then took 2.1 to 4.1 ns more than its
# bound on the routed database (runs/signoff-1). Each pad's boundary flops,
# the register that takes or drives its pin, and the gates between them and
# the pad are moved to the core edge in front of the pad. A pad register is
# one whose data input or output is at most two gates from the pad, so a
# clock gate or a reset behind scan_en or spi_cs_n stays. Nets of more than
# five loads, such as the TAP's controls, are not followed, so nothing beyond
# the cell is pulled along. The pad's own net and the one behind its first
# gate may have eleven, since the pin's inverter feeds the boundary cell, the
# pad register and the scan logic. A register that two pads share, such as
# the word clock's divider, stays where the placer put it. The TAP's own
# pins have no boundary cell and are left out, since TDI would otherwise pull
# the last cell of the register away from its pad. The legalizer gives every
# moved cell a site below.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {15 * $unit}]

proc boundary_cluster {pad shared} {
  set found {}
  set reached {}
  set registers {}
  set frontier {}
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
      lappend frontier [list $net 0]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net depth
    set most [expr {$depth <= 1 ? 12 : 6}]
    if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > $most} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isPad] || [$master isBlock] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set reached [$inst getName] $depth
      if {[string match g_bsr_* [$inst getName]]} {
        dict set found [$inst getName] $inst
      } elseif {[$master isSequential]} {
        if {$depth <= 2 && [[$iterm getMTerm] getName] in {D Q} && ![dict exists $shared [$inst getName]]} {
          dict set found [$inst getName] $inst
          dict set registers [$inst getName] $inst
        }
      } elseif {$depth < 4} {
        dict set found [$inst getName] $inst
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
            lappend frontier [list $next [expr {$depth + 1}]]
          }
        }
      }
    }
  }

  # Combinational cells count only where they lead to a boundary flop or to
  # the pad register.
  set cluster {}
  dict for {name inst} $found {
    if {[string match g_bsr_* $name] || [dict exists $registers $name]} {
      lappend cluster $inst
    }
  }
  if {[llength $cluster] == 0} {
    return [list {} {}]
  }
  set kept [dict create]
  foreach inst $cluster {
    dict set kept [$inst getName] 1
  }
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $found {
      if {[dict exists $kept $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        foreach load [$net getITerms] {
          if {[dict exists $kept [[$load getInst] getName]]} {
            dict set kept $name 1
            lappend cluster $inst
            set grown 1
            break
          }
        }
      }
    }
  }
  set depths {}
  foreach inst [lsort -unique $cluster] {
    dict set depths [$inst getName] [dict get $reached [$inst getName]]
  }
  return [list [lsort -unique $cluster] [dict keys $registers] $depths]
}

set pads {}
foreach pad [$block getInsts] {
  if {[[$pad getMaster] isPad] && ![string match u_pad_jtag_* [$pad getName]]} {
    lappend pads $pad
  }
}
set claims {}
foreach pad $pads {
  foreach name [lindex [boundary_cluster $pad {}] 1] {
    dict incr claims $name
  }
}
set shared {}
dict for {name count} $claims {
  if {$count > 1} {
    dict set shared $name 1
  }
}

# A boundary cell goes with the pad whose pin net carries its name, and any
# other cell that two pads' clusters take with the pad that reaches it
# through fewer gates: in run backend-11 the boundary cell of adc_data[2]
# also lay within the test_mode pad's cluster, which gates every input
# cell's capture, was moved last and took it to the south edge.
set owner {}
set clusters {}
set pad_of_cell {}
set cell_pattern {^(g_bsr_(input|output)\\\[[0-9]+\\\])\.}
foreach pad $pads {
  lassign [boundary_cluster $pad $shared] cluster registers depths
  dict set clusters [$pad getName] [list $pad $cluster $registers]
  dict for {name depth} $depths {
    if {![dict exists $owner $name] || [lindex [dict get $owner $name] 0] > $depth} {
      dict set owner $name [list $depth [$pad getName]]
    }
  }
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp $cell_pattern [$net getName] -> cell]} {
      dict set pad_of_cell $cell [$pad getName]
    }
  }
}
dict for {name entry} $owner {
  if {[regexp $cell_pattern $name -> cell] && [dict exists $pad_of_cell $cell]} {
    dict set owner $name [list 0 [dict get $pad_of_cell $cell]]
  }
}

set members {}
dict for {pad_name entry} $clusters {
  foreach inst [lindex $entry 1] {
    dict set members [lindex [dict get $owner [$inst getName]] 1] [$inst getName] $inst
  }
}

set moved 0
dict for {pad_name entry} $clusters {
  lassign $entry pad cluster registers
  set kept {}
  if {[dict exists $members $pad_name]} {
    set kept [dict values [dict get $members $pad_name]]
  }
  if {[llength $kept] == 0} {
    continue
  }
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] <= [$core xMin]} {
    set x [expr {[$core xMin] + $inset}]
  } elseif {[$box xMin] >= [$core xMax]} {
    set x [expr {[$core xMax] - $inset}]
  } elseif {[$box yMax] <= [$core yMin]} {
    set y [expr {[$core yMin] + $inset}]
  } else {
    set y [expr {[$core yMax] - $inset}]
  }
  foreach inst $kept {
    $inst setLocation $x $y
    incr moved
  }
  puts "boundary cells: $pad_name [llength $kept] cells with registers {$registers} to ([expr {$x / $unit}], [expr {$y / $unit}])"
}
utl::info FLW 40 "$moved boundary cells and gates moved beside their pads"

# The moved cells stand on one point for each pad. They are legalized here,
# before the chains are stitched by location, since the legalizer in the next
# stage moved some of them up to 90 um and put a chain out of its west to
# east order (runs/backend-5).
detailed_placement

# CHECKS
check_macros
check_constrained 1

write_db $out/3_1_gplace.odb
