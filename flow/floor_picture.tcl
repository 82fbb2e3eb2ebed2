set database $::env(FLOOR_DB)
set boxes_file $::env(FLOOR_BOXES)

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts stderr "floor_picture: $database holds no block"
  exit 1
}
set micron [expr {double([$block getDefUnits])}]

# With FLOOR_UNITS set, each cell carries the unit that it belongs to.
set labels {}
if {[info exists ::env(FLOOR_UNITS)]} {
  source flow/units.tcl
  set labels [unit_labels $block 16]
}

proc box_line {kind box {name -}} {
  global micron
  format "%s %.3f %.3f %.3f %.3f %s" $kind \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}] $name
}

set out [open $boxes_file w]
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]

# INSTANCES
set counts [dict create pad 0 pad_spacer 0 bond 0 macro 0 cell 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "PAD_SPACER" || [string match ENDCAP* $type]} {
    set kind pad_spacer
  } elseif {[string match PAD* $type]} {
    set kind pad
  } elseif {[string match COVER* $type]} {
    set kind bond
  } elseif {[string match CORE* $type]} {
    if {$type in {CORE_SPACER CORE_WELLTAP}
        || [string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} {
      continue
    }
    set kind cell
  } else {
    continue
  }
  dict incr counts $kind
  if {$kind eq "cell"} {
    set owner [expr {[dict exists $labels [$inst getName]] ? [dict get $labels [$inst getName]] : "-"}]
    puts $out [box_line cell [$inst getBBox] $owner]
  } else {
    puts $out [box_line $kind [$inst getBBox] [string map {\\ ""} [$inst getName]]]
  }
}
close $out

puts "floor_picture: $boxes_file: $counts"
if {[dict get $counts cell] == 0 || [dict get $counts pad] == 0} {
  puts stderr "floor_picture: no standard cells or no pads found"
  exit 1
}
