source flow/checks.tcl
set out $::env(FLOW_OUT)

# LIBRARIES AND NETLIST
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source flow/read_liberty.tcl
read_verilog $out/results/1_synth.v
link_design $::env(DESIGN_NAME)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
    $inst setDoNotTouch 1
  }
}

# Synthesis leaves a buffer on almost every net, and the placer sizes its own.
# The input pads are buffers to the timer, so they are held while it runs.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
foreach inst $pads {
  $inst setDoNotTouch 0
}

# DIE AND CORE
# The core origin sits on the row and track grid, so rows and tracks line up
# without offsets.
set ring_depth [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(CORE_TO_PADS)}]
set core_x [expr {0.48 * round($ring_depth / 0.48)}]
set core_y [expr {3.78 * round($ring_depth / 3.78)}]
set core_width [expr {0.48 * round($::env(CORE_SIDE) / 0.48)}]
set core_height [expr {3.78 * round($::env(CORE_SIDE) / 3.78)}]
set die [expr {2 * $core_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# The technology file gives TopMetal1 a pitch of 2.28 um, but its width and
# spacing are 1.64 um each, so two wires never fit on neighbouring tracks. On
# that pitch the global router counted half again as many tracks as there
# are, and detailed routing stalled at about 500 TopMetal1 shorts and
# spacing markers (runs/backend-3).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

proc pad_of {word side pads} {
  set supplies {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
  if {[dict exists $supplies $word]} {
    foreach inst $pads {
      if {[[$inst getMaster] getName] eq [dict get $supplies $word] && [string match *$side* [$inst getName]]} {
        return $inst
      }
    }
  } else {
    set bterm [[ord::get_db_block] findBTerm $word]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [lsearch -exact $pads [$iterm getInst]] >= 0} {
        return [$iterm getInst]
      }
    }
  }
  error "no pad for $word on the $side side"
}

# Pads stand at a fixed pitch, centred on their row. The north row is shifted
# so that the clock pad sits over the west flank of the bank column.
set row_start [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set row_length [expr {$die - 2 * $row_start}]
set pitch $::env(PAD_PITCH)
foreach side {west east north south} {
  set words $::env(PADS_[string toupper $side])
  set first [expr {$row_start + ($row_length - ([llength $words] - 1) * $pitch) / 2.0}]
  if {$side eq "north"} {
    set flank [expr {$core_x + $::env(BANK_COLUMN_X) - $::env(BANK_FLANK) / 2.0}]
    set first [expr {$flank - [lsearch -exact $words $::env(CLOCK_PAD)] * $pitch}]
  }
  set position $first
  foreach word $words {
    set inst [pad_of $word $side $pads]
    set offset [expr {$position - [[$inst getMaster] getWidth] / (2.0 * $unit)}]
    place_pad -row IO_[string toupper $side] -location $offset [$inst getName]
    set position [expr {$position + $pitch}]
  }
}

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

set pad_names {}
foreach inst $pads {
  lappend pad_names [$inst getName]
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pad_names
remove_io_rows

# SIGNAL PORTS
# Each port is pinned on its bond pad, on the top signal layer.
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bond {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster bondpad_70x70]} {
      set bond [$iterm getInst]
    }
  }
  if {$bond eq {}} {
    error "port [$bterm getName] has no bond pad"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set box [$bond getBBox]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $pin_layer [expr {[$box xMin] + 5 * $unit}] [expr {[$box yMin] + 5 * $unit}] \
    [expr {[$box xMax] - 5 * $unit}] [expr {[$box yMax] - 5 * $unit}]
  $pin setPlacementStatus FIRM
}


# BANK COLUMN
# Lane L owns the tap bank T<L> and the history bank H<L>. Each bank faces
# the channel of its lane, so the ones above a channel keep R0 (pins on
# their south edge) and the ones below are mirrored.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    set delay_line $inst
  } elseif {[regexp {(\d+)[^0-9]*u_(tap|history)_bank} $name -> lane kind]} {
    dict set banks [string toupper [string index $kind 0]]$lane $inst
  } else {
    error "macro $name belongs to no bank"
  }
}

# The placer's own command moves a macro to put its pins on tracks, which can
# push it past the core edge, so macros are placed directly.
#
# The macros' Metal2 pins are 0.26 um squares on a pitch that misses the
# vertical tracks, so the router reaches them along the horizontal ones. A
# macro whose pin row falls between two of those is lowered onto the track
# below it.
proc place_bank {inst x y orient} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]

  set pitch [expr {round(0.42 * $unit)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set below [expr {[$pin yMin] % $pitch}]
  if {[$pin yMin] + $pitch - $below > [$pin yMax] && $below != 0} {
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit) - $below}]
  }
  $inst setPlacementStatus FIRM
}

# The column runs down from the core's north edge. Each channel has a fixed
# height, and what is left lies south of the last bank.
set bank_height [expr {[[[dict get $banks T0] getMaster] getHeight] / double($unit)}]
set column_x [expr {$core_x + $::env(BANK_COLUMN_X)}]
set column_width [expr {[[[dict get $banks T0] getMaster] getWidth] / double($unit)}]
set top [expr {$core_y + $core_height}]
set order $::env(BANK_ORDER)
if {[lsort [dict keys $banks]] ne [lsort [lsearch -all -inline -regexp $order {^[TH]\d+$}]]} {
  error "the banks [lsort [dict keys $banks]] do not match the column $order"
}
set previous ""
set back_to_back {}
foreach item $order {
  switch -glob $item {
    C* {
      set top [expr {$top - $::env(CHANNEL_HEIGHT)}]
    }
    corridor {
      set top [expr {$top - $::env(CORRIDOR_HEIGHT)}]
    }
    default {
      if {[dict exists $banks $previous]} {
        set top [expr {$top - $::env(BANK_GAP)}]
        lappend back_to_back $previous $item
      }
      set next [lindex $order [expr {[lsearch -exact $order $item] + 1}]]
      set orient [expr {[string match C* $next] ? $::env(BANK_ORIENT_ABOVE_CHANNEL) : $::env(BANK_ORIENT_BELOW_CHANNEL)}]
      set y [expr {0.01 * round(100 * ($top - $bank_height))}]
      place_bank [dict get $banks $item] $column_x $y $orient
      set top $y
    }
  }
  set previous $item
}

# DELAY LINE
# The delay line stands against the north edge of the east strip, flush with
# the core's east edge, with its pins facing south towards the estimator.
set line_width [expr {[[$delay_line getMaster] getWidth] / double($unit)}]
set line_height [expr {[[$delay_line getMaster] getHeight] / double($unit)}]
set line_x [expr {0.01 * round(100 * ($core_x + $core_width - $line_width))}]
set line_y [expr {0.01 * round(100 * ($core_y + $core_height - $line_height))}]
place_bank $delay_line $line_x $line_y $::env(DELAY_LINE_ORIENT)

# KEEP-OUTS
# The flanks stay free of cells for the routes along the column, the gaps
# between banks that meet back to back take no cells, and every pin edge
# keeps a halo.
proc block_placement {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
    [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
}

set flank $::env(BANK_FLANK)
set halo $::env(MACRO_HALO)
set column_end [expr {$column_x + $column_width}]
block_placement [expr {$column_x - $flank}] $core_y $column_x [expr {$core_y + $core_height}]
block_placement $column_end $core_y [expr {$column_end + $flank}] [expr {$core_y + $core_height}]

dict for {name inst} $banks {
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($unit)}]
  set high [expr {[$box yMax] / double($unit)}]
  if {[$inst getOrient] eq "R0"} {
    block_placement $column_x [expr {$low - $halo}] $column_end $low
  } else {
    block_placement $column_x $high $column_end [expr {$high + $halo}]
  }
}

foreach {upper lower} $back_to_back {
  set high [expr {[[[dict get $banks $lower] getBBox] yMax] / double($unit)}]
  set low [expr {[[[dict get $banks $upper] getBBox] yMin] / double($unit)}]
  block_placement $column_x $high $column_end $low
}

block_placement $line_x [expr {$line_y - $halo}] [expr {$line_x + $line_width}] $line_y

# UNIT REGIONS
# The placer counts a bank as 64 um of wire, but below TopMetal1 the router
# can't cross it and goes round the end of the column. Each lane therefore
# stays in its channel, which runs on into the west strip across the flank,
# and the update engine and the adder tree's last stage stay in the
# corridor, where a bus from any lane crosses the backs of T1 and T2 and is
# a register at each end. The corridor runs on east to the output stage, and
# its west end holds the receive front end beside the ADC pads. An update
# engine in the east strip, fed along the channels, crossed no bank, but
# the timing-driven placer stopped there in its design repair (RSZ-2008,
# three trials), and placed without timing it read -13.5 ns at the global
# route. The global placer keeps each unit in its region, and the regions
# are gone before the cells are legalized, so later repair and clock
# buffers go where they are needed.
proc add_region {name boxes} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] \
      [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]
  }
}

proc bank_edge {inst side} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [expr {($side eq "low" ? [$box yMin] : [$box yMax]) / double($unit)}]
}

set west_end [expr {$column_x - $flank}]
set east_start [expr {$column_end + $flank}]
set core_east [expr {$core_x + $core_width}]
set transmit_x [expr {$east_start + $::env(UPDATE_EAST_WIDTH)}]
set lane 0
for {set index 0} {$index < [llength $order]} {incr index} {
  set item [lindex $order $index]
  if {![string match C* $item] && $item ne "corridor"} {
    continue
  }
  set upper [dict get $banks [lindex $order [expr {$index - 1}]]]
  set lower [dict get $banks [lindex $order [expr {$index + 1}]]]
  if {$item eq "corridor"} {
    set high [bank_edge $upper low]
    set low [bank_edge $lower high]
    add_region receive [list [list $core_x $low $west_end $high]]
    add_region update [list [list $column_x $low $transmit_x $high]]
    add_region transmit [list [list $transmit_x $low $core_east $high]]
  } else {
    set high [expr {[bank_edge $upper low] - $halo}]
    set low [expr {[bank_edge $lower high] + $halo}]
    add_region lane$lane [list [list $core_x $low $west_end $high] [list $column_x $low $column_end $high]]
    incr lane
  }
}

cut_rows
check_macros

write_db $out/2_1_floorplan.odb
