# PADS' DECODE NETS
# The service SDC holds the pads' decode of the instruction register at the
# value that every instruction but EXTEST, CLAMP and HIGHZ gives it. The timer
# then carries no slew on those nets, so repair_design never buffers them,
# while sign-off's electrical check reads every net: in run backend-6 the
# decode net _057422_, a nor4_1 with 19 loads round the die, reached 6.30 ns
# of slew at slow against 2.507.
#
# Each decode net with loads more than 200 um from its driver gets a tree of
# its own: a buf_8 beside the driver, and below it one buf_4 for each side of
# the die that has loads, at the centre of that side's loads, with at most
# eight loads each.
proc iterm_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc buffer_decode_nets {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set decode [boundary_service_decode]
  if {[llength $decode] == 0} {
    utl::error FLW 60 "buffer_decode_nets: the SDC gave no decode pins"
  }
  set trees 0
  foreach {pin value} $decode {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 67 "buffer_decode_nets: decode net [$net getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sides {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      set dx [expr {$x - $centre_x}]
      set dy [expr {$y - $centre_y}]
      if {abs($dx) >= abs($dy)} {
        set side [expr {$dx < 0 ? "west" : "east"}]
      } else {
        set side [expr {$dy < 0 ? "south" : "north"}]
      }
      dict lappend sides $side $iterm
    }
    if {$far < 200 * $unit} {
      continue
    }
    incr trees
    set loads {}
    foreach {side iterms} $sides {
      lappend loads {*}$iterms
    }
    set root_net decode_tree_${trees}
    insert_buffer -buffer_cell sg13g2_buf_8 \
      -load_pins [lmap iterm $loads {iterm_pin $iterm}] \
      -location [list [expr {$driver_x / double($unit)}] [expr {$driver_y / double($unit)}]] \
      -buffer_name decode_root_$trees -net_name $root_net
    set branch 0
    foreach {side iterms} $sides {
      for {set first 0} {$first < [llength $iterms]} {incr first 8} {
        set group [lrange $iterms $first [expr {$first + 7}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        incr branch
        insert_buffer -buffer_cell sg13g2_buf_4 \
          -load_pins [lmap iterm $group {iterm_pin $iterm}] \
          -location [list [expr {$sum_x / [llength $group] / $unit}] [expr {$sum_y / [llength $group] / $unit}]] \
          -buffer_name decode_${trees}_$side$branch -net_name decode_net_${trees}_$side$branch
      }
    }
    utl::info FLW 65 "decode net [$net getName]: [llength $loads] loads, [dict size $sides] sides, $branch branches"
  }
  utl::info FLW 66 "$trees decode nets given a tree"
}
