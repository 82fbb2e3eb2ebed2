# PAD STRAPS ON THE NORTH AND SOUTH SIDES
# add_pdn_ring -connect_to_pads draws each pad's supply strap on the pad
# pin's layer, TopMetal2, and ends it at the spacing rule before the ring's
# first TopMetal2 line, whatever that line's net. On the east and west sides
# the ring's lines are TopMetal1 and the straps cross them and join by vias;
# on the north and south sides both ring lines are TopMetal2, so no strap
# there reaches the ring, and the core supply pads of those sides would
# feed the core only through the pad ring's rails round the corners.
# Here each such strap is joined to the ring line of its own net: a strap
# of the outer line's net is drawn on into that line; a strap of the inner
# line's net gets a TopMetal1 bridge under the outer line, from the strap
# outside the pad to the inner line, with a TopVia2 array at each end. The
# bridge keeps 2 um from TopMetal1 of the other net, and its via on the
# inner line keeps clear of that line's existing vias.
proc pad_strap_vias {block width {height 10000}} {
  # An array of 0.9 um cuts at a pitch of 1.96 um, as pdngen draws them.
  set name "via6_7_${width}_${height}_pad"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set template ""
  foreach candidate [$block getVias] {
    if {[string match via6_7_* [$candidate getName]] && [$candidate hasParams]} {
      set template $candidate
      break
    }
  }
  if {$template eq ""} {
    utl::error FLW 140 "pad straps: no TopVia2 array of pdngen to take the cut rules from"
  }
  set params [$template getViaParams]
  set cols [expr {($width - 1000 + 1060) / 1960}]
  set rows [expr {($height - 1000 + 1060) / 1960}]
  if {$cols < 1 || $rows < 1} {
    return "NULL"
  }
  set span_x [expr {$cols * 900 + ($cols - 1) * 1060}]
  set span_y [expr {$rows * 900 + ($rows - 1) * 1060}]
  set enclosure_x [expr {($width - $span_x) / 2}]
  set enclosure_y [expr {($height - $span_y) / 2}]
  $params setNumCutRows $rows
  $params setNumCutCols $cols
  $params setXCutSize 900
  $params setYCutSize 900
  $params setXCutSpacing 1060
  $params setYCutSpacing 1060
  $params setXBottomEnclosure $enclosure_x
  $params setYBottomEnclosure $enclosure_y
  $params setXTopEnclosure $enclosure_x
  $params setYTopEnclosure $enclosure_y
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# The widest part of [x0, x1] clear of the given x intervals.
proc clear_span {x0 x1 blocked} {
  set edges [list $x0]
  set best {}
  set cursor $x0
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval b0 b1
    if {$b1 <= $cursor || $b0 >= $x1} {
      continue
    }
    if {$b0 > $cursor} {
      lappend best [list $cursor $b0]
    }
    set cursor [expr {max($cursor, $b1)}]
  }
  if {$cursor < $x1} {
    lappend best [list $cursor $x1]
  }
  return $best
}

proc join_pad_straps {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set core [$block getCoreArea]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      if {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
        lappend pads $inst
      }
    }
  }
  # Ring lines, TopMetal1 shapes and TopVia2 arrays of each net.
  set lines {}
  set metal1 {}
  set vias {}
  set straps {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    dict set swire $name [lindex [$net getSWires] 0]
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [expr {[$shape getBlockVia] ne "NULL" ? [[$shape getBlockVia] getName] : [[$shape getTechVia] getName]}]
          if {[string match via6_7* $via]} {
            lappend vias $box
          }
          continue
        }
        set layer [$shape getTechLayer]
        if {$layer eq $tm1} {
          dict lappend metal1 $name $box
        } elseif {$layer eq $tm2 && [$shape getWireShapeType] eq "RING" && [$shape getDX] > [$shape getDY]} {
          set side [expr {[$shape yMin] < $mid_y ? "south" : "north"}]
          dict lappend lines $side [list $name {*}$box]
        } elseif {$layer eq $tm2 && [$shape getWireShapeType] eq "STRIPE" && [$shape getDY] > [$shape getDX]} {
          lappend straps [list $name {*}$box]
        }
      }
    }
  }
  set extended 0
  set bridged 0
  foreach inst $pads {
    set pad [$inst getBBox]
    set side [expr {[$pad yMax] <= [$core yMin] ? "south" : "north"}]
    if {![dict exists $lines $side] || [llength [dict get $lines $side]] != 2} {
      utl::error FLW 141 "pad straps: expected two TopMetal2 ring lines on the $side side"
    }
    # Outer line first: nearest the pads.
    if {$side eq "south"} {
      set ordered [lsort -integer -index 2 -increasing [dict get $lines $side]]
    } else {
      set ordered [lsort -integer -index 2 -decreasing [dict get $lines $side]]
    }
    lassign $ordered outer inner
    foreach strap $straps {
      lassign $strap name x0 y0 x1 y1
      if {$x0 < [$pad xMin] || $x1 > [$pad xMax] || $y1 < [$pad yMin] || $y0 > [$pad yMax]} {
        continue
      }
      set wire [dict get $swire $name]
      if {$name eq [lindex $outer 0]} {
        # Drawn on into the outer line.
        if {$side eq "south"} {
          odb::dbSBox_create $wire $tm2 $x0 $y1 $x1 [expr {[lindex $outer 2] + 1000}] STRIPE
        } else {
          odb::dbSBox_create $wire $tm2 $x0 [expr {[lindex $outer 4] - 1000}] $x1 $y0 STRIPE
        }
        incr extended
        continue
      }
      # A bridge on TopMetal1 under the outer line.
      if {$side eq "south"} {
        set b0 [expr {[$pad yMax] + 2000}]
        set b1 [lindex $inner 4]
        set via_a [expr {$y1 - 10000}]
      } else {
        set b0 [lindex $inner 2]
        set b1 [expr {[$pad yMin] - 2000}]
        set via_a $y0
      }
      if {($side eq "south" && $via_a < $b0) || ($side eq "north" && $via_a + 10000 > $b1)} {
        utl::error FLW 142 "pad straps: strap of [$inst getName] leaves no 10 um outside the pad"
      }
      set blocked {}
      set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
      foreach box [dict get $metal1 $other] {
        lassign $box m0 n0 m1 n1
        if {$n1 + 2000 > $b0 && $n0 - 2000 < $b1} {
          lappend blocked [list [expr {$m0 - 2000}] [expr {$m1 + 2000}]]
        }
      }
      set spans [clear_span $x0 $x1 $blocked]
      set span [lindex [lsort -integer -decreasing -index 0 [lmap s $spans {list [expr {[lindex $s 1] - [lindex $s 0]}] {*}$s}]] 0]
      lassign $span width s0 s1
      if {$span eq "" || $width < 4000} {
        utl::warn FLW 143 "pad straps: no room for a TopMetal1 bridge from [$inst getName]'s $name strap"
        continue
      }
      odb::dbSBox_create $wire $tm1 $s0 $b0 $s1 $b1 STRIPE
      set via [pad_strap_vias $block [expr {$s1 - $s0}]]
      if {$via eq "NULL"} {
        utl::warn FLW 144 "pad straps: bridge from [$inst getName]'s $name strap too narrow for a via"
        continue
      }
      odb::dbSBox_create $wire $via [expr {($s0 + $s1) / 2}] [expr {$via_a + 5000}] STRIPE
      # On the inner line, the array keeps 1.5 um from that line's vias.
      set line_blocked {}
      foreach box $vias {
        lassign $box m0 n0 m1 n1
        if {$n1 > [lindex $inner 2] && $n0 < [lindex $inner 4]} {
          lappend line_blocked [list [expr {$m0 - 1500}] [expr {$m1 + 1500}]]
        }
      }
      foreach part [clear_span $s0 $s1 $line_blocked] {
        lassign $part p0 p1
        set via [pad_strap_vias $block [expr {$p1 - $p0}]]
        if {$via ne "NULL"} {
          odb::dbSBox_create $wire $via [expr {($p0 + $p1) / 2}] [expr {[lindex $inner 2] + 5000}] STRIPE
        }
      }
      incr bridged
    }
  }
  utl::info FLW 145 "pad straps: $extended drawn on into the outer ring line, $bridged bridged on TopMetal1 to the inner line"
}

# CORE SUPPLY PADS WITHOUT A STRAP
# pdngen draws no strap from the core supply pads' own pins (the pin of
# sg13g2_IOPadVdd's vdd is 65 um long on TopMetal2), so each core supply
# pad whose pin has no wire of its net gets one here: on TopMetal2, as wide
# as the pin's TopMetal2 shape, from that shape straight into the ring line
# of its net where that line is the outer one, with a TopVia2 array where
# the line is TopMetal1 (east and west).
proc strap_supply_pads {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set core [$block getCoreArea]
  set added 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
      continue
    }
    set name [dict get {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS} $master]
    set net [$block findNet $name]
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} {
      set side south
    } elseif {[$box yMin] >= [$core yMax]} {
      set side north
    } elseif {[$box xMax] <= [$core xMin]} {
      set side west
    } else {
      set side east
    }
    set vertical [expr {$side in {south north}}]
    # Shapes on TopMetal1 and TopMetal2 of both nets.
    set own {}
    set other {}
    set lines {}
    foreach each {VDD VSS} {
      foreach wire [[$block findNet $each] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia]} {
            # A via of the net touches the pin on either of its layers.
            if {$each eq $name} {
              foreach l {TopMetal1 TopMetal2} {
                lappend own [list $l [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
              }
            }
            continue
          }
          set layer [$shape getTechLayer]
          if {$layer ne $tm1 && $layer ne $tm2} {
            continue
          }
          set item [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {$each eq $name} {
            lappend own $item
          } elseif {$layer eq $tm2} {
            lappend other $item
          }
          set ring_layer [expr {$vertical ? $tm2 : $tm1}]
          if {[$shape getWireShapeType] eq "RING" && $layer eq $ring_layer
              && (($vertical && [$shape getDX] > [$shape getDY]) || (!$vertical && [$shape getDY] > [$shape getDX]))} {
            set near [expr {$side eq "south" ? [$shape yMin] < [$core yMin] + 100000 :
                            $side eq "north" ? [$shape yMax] > [$core yMax] - 100000 :
                            $side eq "west" ? [$shape xMin] < [$core xMin] + 100000 : [$shape xMax] > [$core xMax] - 100000}]
            if {$near} {
              lappend lines [list $each [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
          }
        }
      }
    }
    # The pin's TopMetal2 shape nearest the core, and whether a wire of the
    # net touches the pin already.
    set iterm [$inst findITerm [string tolower $name]]
    set pin {}
    set touched 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set g [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      foreach item $own {
        lassign $item l x0 y0 x1 y1
        if {$l eq [$layer getName] && $x0 <= [lindex $g 2] && [lindex $g 0] <= $x1 && $y0 <= [lindex $g 3] && [lindex $g 1] <= $y1} {
          set touched 1
        }
      }
      if {$layer ne $tm2} {
        continue
      }
      set key [dict get {south 3 north 1 west 2 east 0} $side]
      if {$pin eq "" || ($side in {south west} && [lindex $g $key] > [lindex $pin $key])
          || ($side in {north east} && [lindex $g $key] < [lindex $pin $key])} {
        set pin $g
      }
    }
    if {$touched} {
      continue
    }
    if {$pin eq "" || [llength $lines] != 2} {
      utl::warn FLW 146 "pad straps: [$inst getName]: no TopMetal2 pin or no two ring lines on the $side side"
      continue
    }
    set index [dict get {south 2 north 2 west 1 east 1} $side]
    set ordered [lsort -integer -index $index [expr {$side in {south west} ? "-increasing" : "-decreasing"}] $lines]
    lassign $ordered outer
    if {[lindex $outer 0] ne $name} {
      utl::warn FLW 147 "pad straps: [$inst getName]: the $name ring line is not the outer one on the $side side"
      continue
    }
    lassign $pin px0 py0 px1 py1
    lassign $outer - ox0 oy0 ox1 oy1
    # Along the strap: from the pin into the far edge of the outer line.
    # On the north and south sides it ends 2 um inside the TopMetal2 line,
    # and the other net's wires are looked for only up to that line.
    switch $side {
      south {set a0 $py0; set a1 [expr {$oy0 + 2000}]; set r0 $a0; set r1 $oy0}
      north {set a0 [expr {$oy1 - 2000}]; set a1 $py1; set r0 $oy1; set r1 $a1}
      west  {set a0 $px0; set a1 $ox1; set r0 $a0; set r1 $a1}
      east  {set a0 $ox0; set a1 $px1; set r0 $a0; set r1 $a1}
    }
    # Across: the pin's width, clear of the other net's TopMetal2 by 5.5 um,
    # since the kit's rule TM2.bR wants 5 um beside a line over 5 um wide.
    set c0 [expr {$vertical ? $px0 : $py0}]
    set c1 [expr {$vertical ? $px1 : $py1}]
    set blocked {}
    foreach item $other {
      lassign $item - x0 y0 x1 y1
      set along [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}]
      set across [expr {$vertical ? [list $x0 $x1] : [list $y0 $y1]}]
      if {[lindex $along 1] + 5500 > $r0 && [lindex $along 0] - 5500 < $r1} {
        lappend blocked [list [expr {[lindex $across 0] - 5500}] [expr {[lindex $across 1] + 5500}]]
      }
    }
    set best {}
    foreach span [clear_span $c0 $c1 $blocked] {
      if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
        set best $span
      }
    }
    if {$best eq "" || [lindex $best 1] - [lindex $best 0] < 4000} {
      utl::warn FLW 148 "pad straps: [$inst getName]: no room for a strap"
      continue
    }
    lassign $best s0 s1
    set wire [lindex [$net getSWires] 0]
    if {$vertical} {
      odb::dbSBox_create $wire $tm2 $s0 $a0 $s1 $a1 STRIPE
    } else {
      odb::dbSBox_create $wire $tm2 $a0 $s0 $a1 $s1 STRIPE
      # The arrays keep 1.5 um from the line's own vias.
      set via_blocked {}
      foreach wire_each [$net getSWires] {
        foreach shape [$wire_each getWires] {
          if {[$shape isVia] && [$shape xMax] > $ox0 && [$shape xMin] < $ox1} {
            lappend via_blocked [list [expr {[$shape yMin] - 1500}] [expr {[$shape yMax] + 1500}]]
          }
        }
      }
      set placed 0
      foreach part [clear_span $s0 $s1 $via_blocked] {
        lassign $part p0 p1
        set via [pad_strap_vias $block [expr {$ox1 - $ox0}] [expr {$p1 - $p0}]]
        if {$via ne "NULL"} {
          odb::dbSBox_create $wire $via [expr {($ox0 + $ox1) / 2}] [expr {($p0 + $p1) / 2}] STRIPE
          incr placed
        }
      }
      if {!$placed} {
        utl::warn FLW 149 "pad straps: [$inst getName]: no via fits the crossing"
        continue
      }
    }
    incr added
    utl::info FLW 150 "pad straps: [$inst getName] ($side) strapped to the $name ring line, [format %.2f [expr {($s1 - $s0) / 1000.0}]] um wide"
  }
  utl::info FLW 151 "pad straps: $added core supply pads given a strap of their own"
}
