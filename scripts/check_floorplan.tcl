set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/3_place.odb"}]
set settings_files [list flow/config.mk]
if {[info exists ::env(FLOORPLAN_OVERLAY)]} {
  lappend settings_files $::env(FLOORPLAN_OVERLAY)
}

# TARGETS
set target_utilization 53.0
# The core budget keeps about 15% of the cell area, some 5 points, for the
# clock tree, hold cells and repair, so a placed design may sit that far below.
set utilization_below 5.0
set utilization_above 2.0
set target_column_x 225.0
set target_flank 25.0
set target_halo 10.0
set target_gap 10.0
# Channels and corridor are 50 and 60 um higher than the first plan's, since
# a lane at three lanes has about 110,000 um2 of cells and the update engine
# with the adder tree about 98,000, and each now stays on its own side of
# every bank.
set target_corridor 200.0
set target_channel 250.0
set target_order {T0 H0 H1 T1 T2 H2}
set target_orient {T0 R0 H0 MX H1 R0 T1 MX T2 R0 H2 MX}
set target_channels {T0 H0 H1 T1 T2 H2}
set target_back_to_back {H0 H1}
set target_sides {
  west  {adc_data adc_clk adc_iq}
  east  {dac_data dac_clk dac_iq}
  north {core_clk rst_n spi_sck spi_cs_n spi_mosi spi_miso irq mute}
  south {jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo scan_en test_mode}
}
set target_pin_layer TopMetal1
set target_top_layer TopMetal1
set target_scan_flop sg13g2_sdfrbpq_1

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# SETTINGS
# Plain assignments only. A later file overrides an earlier one.
set settings {}
foreach file $settings_files {
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}

foreach {name target} [list \
  TARGET_UTILIZATION $target_utilization BANK_COLUMN_X $target_column_x BANK_FLANK $target_flank \
  MACRO_HALO $target_halo BANK_GAP $target_gap CORRIDOR_HEIGHT $target_corridor \
  CHANNEL_HEIGHT $target_channel] {
  set value [setting $name]
  if {$value eq "" || abs($value - $target) > 1e-6} {
    fail "setting $name is '$value', the floorplan needs $target"
  }
}
if {[setting BANK_ORDER] ne "T0 C0 H0 H1 C1 T1 corridor T2 C2 H2"} {
  fail "setting BANK_ORDER is '[setting BANK_ORDER]'"
}
if {[setting BANK_ORIENT_ABOVE_CHANNEL] ne "R0" || [setting BANK_ORIENT_BELOW_CHANNEL] ne "MX"} {
  fail "banks must face their channel: R0 above it and MX below it, the settings give\
    [setting BANK_ORIENT_ABOVE_CHANNEL] and [setting BANK_ORIENT_BELOW_CHANNEL]"
}
if {[setting DELAY_LINE_ORIENT] ne "R0"} {
  fail "the delay line must face south (R0), the settings give [setting DELAY_LINE_ORIENT]"
}
if {[setting PIN_LAYER] ne $target_pin_layer} {
  fail "ports must be pinned on $target_pin_layer, the settings give [setting PIN_LAYER]"
}
if {[setting MAX_ROUTING_LAYER] ne $target_top_layer} {
  fail "signals must stop at $target_top_layer, the settings give [setting MAX_ROUTING_LAYER]"
}
if {[setting SCAN_FLOP] ne $target_scan_flop} {
  fail "the scan flop must be $target_scan_flop, the settings give [setting SCAN_FLOP]"
}
proc side_of {port} {
  regsub {\[\d+\]$} $port {} base
  dict for {side names} $::target_sides {
    if {$base in $names} {
      return $side
    }
  }
  return "nowhere"
}

dict for {side names} $target_sides {
  foreach word [setting PADS_[string toupper $side]] {
    if {$word in {vdd vss iovdd iovss}} {
      continue
    }
    set owner [side_of $word]
    if {$owner ne $side} {
      fail "settings put $word on the $side side, the floorplan puts it $owner"
    }
  }
}

# DESIGN
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $unit}]
set core_y [expr {[$core yMin] / $unit}]
set core_width [expr {[$core dx] / $unit}]
set core_height [expr {[$core dy] / $unit}]
if {abs($core_width - $core_height) > 3.78} {
  fail "the core is [format %.2f $core_width] by [format %.2f $core_height] um, not square"
}

set banks {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {[$master getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
      set delay_line $inst
    } elseif {[regexp {(\d+)[^0-9]*u_(tap|history)_bank} $name -> lane kind]} {
      dict set banks [string toupper [string index $kind 0]]$lane $inst
    } else {
      fail "macro $name belongs to no bank"
    }
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    set kind [$master getName]
    if {[string match [regsub {_\d+$} $target_scan_flop {}]_* $kind]} {
      incr flops
    } elseif {[regexp {^sg13g2_s?df} $kind]} {
      lappend plain_flops [$inst getName]
    }
  }
}

# UTILIZATION
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < $target_utilization - $utilization_below || $utilization > $target_utilization + $utilization_above} {
  fail "utilization is [format %.1f $utilization]%, the target is $target_utilization\
    (-$utilization_below/+$utilization_above at placement)"
}

# SCAN
if {$flops == 0} {
  fail "no $target_scan_flop in the design"
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops are not $target_scan_flop or a larger drive of it, for example [lindex $plain_flops 0]"
}

# BANK COLUMN
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::unit}] [expr {[$box yMin] / $::unit}] \
    [expr {[$box xMax] / $::unit}] [expr {[$box yMax] / $::unit}]]
}

set keepouts {}
if {[lsort [dict keys $banks]] ne [lsort $target_order]} {
  fail "the banks found are [lsort [dict keys $banks]], the column needs $target_order"
} else {
  set column_x [lindex [box_um [dict get $banks T0]] 0]
  set column_end [lindex [box_um [dict get $banks T0]] 2]
  if {abs($column_x - $core_x - $target_column_x) > 0.5} {
    fail "the column stands [format %.2f [expr {$column_x - $core_x}]] um from the core's west edge, not $target_column_x"
  }
  set previous_low [expr {$core_y + $core_height}]
  if {abs([lindex [box_um [dict get $banks T0]] 3] - $previous_low) > 0.01} {
    fail "the column does not start at the core's north edge"
  }
  foreach name $target_order {
    set inst [dict get $banks $name]
    lassign [box_um $inst] x1 y1 x2 y2
    if {abs($x1 - $column_x) > 0.01} {
      fail "bank $name is out of the column (x = [format %.2f $x1])"
    }
    if {$y2 > $previous_low + 0.01} {
      fail "bank $name is out of order from north to south"
    }
    set previous_low $y1
    set orient [$inst getOrient]
    if {$orient ne [dict get $target_orient $name]} {
      fail "bank $name is placed $orient, it must be [dict get $target_orient $name] to face its channel"
    }
    if {$orient eq "R0"} {
      lappend keepouts "halo under $name" [list $x1 [expr {$y1 - $target_halo}] $x2 $y1]
    } else {
      lappend keepouts "halo over $name" [list $x1 $y2 $x2 [expr {$y2 + $target_halo}]]
    }
  }
  foreach {upper lower} $target_channels {
    set height [expr {[lindex [box_um [dict get $banks $upper]] 1] - [lindex [box_um [dict get $banks $lower]] 3]}]
    if {abs($height - $target_channel) > 0.5} {
      fail "the channel between $upper and $lower is [format %.2f $height] um high, not $target_channel"
    }
  }
  set corridor [expr {[lindex [box_um [dict get $banks T1]] 1] - [lindex [box_um [dict get $banks T2]] 3]}]
  if {abs($corridor - $target_corridor) > 0.5} {
    fail "the corridor is [format %.2f $corridor] um high, not $target_corridor"
  }
  foreach {upper lower} $target_back_to_back {
    set low [lindex [box_um [dict get $banks $upper]] 1]
    set high [lindex [box_um [dict get $banks $lower]] 3]
    # A bank may stand up to one Metal2 track (0.42 um) lower, to put its pins on a track.
    if {$low - $high < $target_gap - 0.01 || $low - $high > $target_gap + 0.43} {
      fail "$upper and $lower are [format %.2f [expr {$low - $high}]] um apart, not $target_gap"
    }
    lappend keepouts "gap $upper $lower" [list $column_x $high $column_end $low]
  }
  set top [expr {$core_y + $core_height}]
  lappend keepouts "west flank" [list [expr {$column_x - $target_flank}] $core_y $column_x $top]
  lappend keepouts "east flank" [list $column_end $core_y [expr {$column_end + $target_flank}] $top]

  # DELAY LINE
  lassign [box_um $delay_line] x1 y1 x2 y2
  if {[$delay_line getOrient] ne "R0"} {
    fail "the delay line is placed [$delay_line getOrient], it must face south (R0)"
  }
  if {abs($y2 - $top) > 0.01 || $x1 < $column_end + $target_flank} {
    fail "the delay line must stand against the north edge of the east strip"
  }
  lappend keepouts "halo under the delay line" [list $x1 [expr {$y1 - $target_halo}] $x2 $y1]
}

# KEEP-OUTS
foreach inst $cells {
  lassign [box_um $inst] x1 y1 x2 y2
  foreach {label box} $keepouts {
    lassign $box k1 l1 k2 l2
    if {$x1 < $k2 - 0.001 && $x2 > $k1 + 0.001 && $y1 < $l2 - 0.001 && $y2 > $l1 + 0.001} {
      fail "[$inst getName] stands in the $label"
    }
  }
}

# PINS
set west_flank [expr {[info exists column_x] ? $column_x - $target_flank / 2.0 : $core_x}]
set nearest ""
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  set layer [[[lindex $boxes 0] getTechLayer] getName]
  if {$layer ne $target_pin_layer} {
    fail "port $name is pinned on $layer, not $target_pin_layer"
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  if {$x < $core_x} {
    set side west
  } elseif {$x > $core_x + $core_width} {
    set side east
  } elseif {$y > $core_y + $core_height} {
    set side north
  } else {
    set side south
  }
  set expected [side_of $name]
  if {$expected ne $side} {
    fail "port $name is on the $side side, the floorplan puts it $expected"
  }
  if {$side eq "north"} {
    set distance [expr {abs($x - $west_flank)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $name $distance]
    }
  }
}
if {[lindex $nearest 0] ne "core_clk"} {
  fail "[lindex $nearest 0], not core_clk, is the north pin nearest the column's west flank"
}

# ROUTING LAYERS
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName] is routed above $target_top_layer"
      break
    }
  }
}

# UNITS ON ONE SIDE OF EVERY BANK
# Under the column, each lane stands in its channel's band and the update
# engine and the adder tree in the corridor's, between the banks above and
# below. The placer's repair buffers are left out, since those on the nets
# between units stand along the route, and up to one cell in fifty may
# stand outside, where two units' gates meet.
set unit_tolerance 0.02
set repair_buffers {^(place|fanout|wire|split|rebuffer|max_cap|max_length|load_slew)[0-9]}
if {[info exists column_x]} {
  source flow/units.tcl
  proc band {upper lower} {
    return [list [lindex [box_um [dict get $::banks $lower]] 3] [lindex [box_um [dict get $::banks $upper]] 1]]
  }
  set bands [dict create lane0 [band T0 H0] lane1 [band H1 T1] lane2 [band T2 H2] \
    tap_update [band T1 T2] fir_sum [band T1 T2]]
  set totals {}
  set outside {}
  dict for {name owner} [unit_labels $block 16] {
    if {![dict exists $bands $owner] || [regexp $repair_buffers $name]} {
      continue
    }
    lassign [dict get $bands $owner] low high
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    dict incr totals $owner
    if {$x > $column_x && $x < $column_end && ($y < $low || $y > $high)} {
      dict incr outside $owner
    }
  }
  dict for {owner total} $totals {
    set count [expr {[dict exists $outside $owner] ? [dict get $outside $owner] : 0}]
    puts [format "unit %-10s %5d cells, %4d under the column outside its band" $owner $total $count]
    if {$count > $unit_tolerance * $total} {
      fail "$count of $total cells of $owner stand outside its band between the banks"
    }
  }
}

set summary [format "utilization %.1f%%, %d scan flops, %d cells, core %.2f x %.2f um" \
  $utilization $flops [llength $cells] $core_width $core_height]

# SCAN CHAINS
source scripts/check_chains.tcl

# VERDICT
puts $summary
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
