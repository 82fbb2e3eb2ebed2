# CORE SUPPLY PADS ON THE RING
# Each core supply pad (sg13g2_IOPadVdd, sg13g2_IOPadVss) must reach the
# core ring line of its own net through the block's own supply wires: from
# the wires that touch the pad's pin of that net on TopMetal1 or TopMetal2,
# over TopMetal1, TopMetal2 and the TopVia2 arrays between them, to a ring
# shape of the net. The pad cells' own rails are not counted, since they
# join every pad to every other round the pad ring. Other pads' straps are
# counted and listed. Fails on any core supply pad that does not reach its
# line, on a missing database, and on a design with no such pad.
set database $::env(PAD_STRAPS_DB)
if {![file exists $database]} {
  puts "pad straps: FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Shapes of a net: {layers box ring}, a via on both layers.
proc net_shapes {net} {
  global tm1 tm2
  set shapes {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        if {[$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2} {
          lappend shapes [list {TopMetal1 TopMetal2} $box 0]
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {$layer eq $tm1 || $layer eq $tm2} {
        lappend shapes [list [list [$layer getName]] $box [expr {[$shape getWireShapeType] eq "RING"}]]
      }
    }
  }
  return $shapes
}

# Does any shape reached from the seeds belong to the ring?
proc reaches_ring {shapes seeds} {
  set reached $seeds
  set waiting $seeds
  while {[llength $waiting]} {
    set waiting [lassign $waiting index]
    lassign [lindex $shapes $index] layers box ring
    if {$ring} {
      return 1
    }
    for {set other 0} {$other < [llength $shapes]} {incr other} {
      if {[lsearch -exact $reached $other] >= 0} {
        continue
      }
      lassign [lindex $shapes $other] other_layers other_box
      set shared 0
      foreach layer $layers {
        if {[lsearch -exact $other_layers $layer] >= 0} {
          set shared 1
        }
      }
      if {$shared && [overlaps $box $other_box]} {
        lappend reached $other
        lappend waiting $other
      }
    }
  }
  return 0
}

set shapes_of {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "pad straps: FAIL: no net $name"
    exit 1
  }
  dict set shapes_of $name [net_shapes $net]
}

set failed 0
set supply_pads 0
set others 0
set others_joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    set name [$net getName]
    set own [expr {($master eq "sg13g2_IOPadVdd" && $name eq "VDD") || ($master eq "sg13g2_IOPadVss" && $name eq "VSS")}]
    set shapes [dict get $shapes_of $name]
    set seeds {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $tm1 && $layer ne $tm2} {
        continue
      }
      set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      for {set index 0} {$index < [llength $shapes]} {incr index} {
        lassign [lindex $shapes $index] layers box
        if {[lsearch -exact $layers [$layer getName]] >= 0 && [overlaps $pin $box] && [lsearch -exact $seeds $index] < 0} {
          lappend seeds $index
        }
      }
    }
    set joined [expr {[llength $seeds] > 0 && [reaches_ring $shapes $seeds]}]
    set where [format "(%.2f, %.2f)" [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
    if {$own} {
      incr supply_pads
      if {$joined} {
        puts "pad straps: [$inst getName] $master at $where: $name strap reaches the $name ring"
      } else {
        puts "pad straps: [$inst getName] $master at $where: $name strap does not reach the $name ring ([llength $seeds] wires on its pin)"
        incr failed
      }
    } else {
      incr others
      if {$joined} {
        incr others_joined
      } else {
        puts "pad straps: other pad [$inst getName] at $where: $name strap does not reach the ring"
      }
    }
  }
}
puts "pad straps: other pads' straps: $others_joined of $others reach the ring of their net"
if {$supply_pads == 0} {
  puts "pad straps: FAIL: no core supply pad found"
  exit 1
}
if {$failed} {
  puts "pad straps: FAIL: $failed of $supply_pads core supply pads do not reach the ring line of their net"
  exit 1
}
puts "pad straps: PASS: all $supply_pads core supply pads reach the ring line of their net"
