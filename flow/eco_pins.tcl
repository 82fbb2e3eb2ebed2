# MARGIN ON THE PATHS FROM PINS
# A stage of its own on the touch-up stage's database and extraction, in
# the jtag mode, whose EXTEST capture from the pins has the tightest input
# budget: the board drives each pin 5 ns before the rising TCK edge. Every
# such path that the touch-up stage's reports leave within 0.15 ns of its
# setup check at slow (the margin that the touch-up stage's recovery step
# asks of the jtag paths from pins) has each driver on it with an output
# slew over 0.8 ns at slow sized one step up in its own kind (buf_2 to
# buf_4), so that the long wire hangs on a stronger driver. The kind and
# the wire stay, so the extraction stays exact for the wire. A size stands
# only where every endpoint in the driver's fan-out keeps 0.1 ns of hold in
# every mode at every corner of the touch-up stage's reports, less what the
# new size takes off the least hold slack through the driver, measured in
# the session at fast and at slow.
#
# In backend-20 the closest such path, spi_mosi to g_bsr_input[18], met by
# +0.028 ns at slow, passed place15999, a buf_2 that drives 358 fF with a
# slew of 0.93 ns; the same buffer carries spi_mosi to the SPI target. A
# buf_4 in its place on that run's final database read +0.517 ns there and
# +1.360 ns (from +0.914) at the SPI target's host_address[0] in func, with
# no hold slack at those endpoints changed at fast.
set out $::env(FLOW_OUT)
set reports $out/reports

read_db $out/5_6_touch.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/sdc/gfec_jtag.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/rc_scale.tcl
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
source flow/extract.tcl
source flow/report_stage.tcl
source flow/eco_cells.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach corner $corners {
  read_spef -corner $corner $out/5_6_touch.$corner.spef
}
set round 5_7_touch
set stage 5_8_pins
report_stage ${stage}_before

# Hold room of every endpoint within 2 ns of its hold check, by corner kind.
set room {}
foreach {mode mode_corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
  foreach corner $mode_corners {
    set kind [expr {$corner eq "fast" ? "fast" : "slow"}]
    set name $reports/${round}_${mode}_${corner}_hold_room.txt
    if {![file exists $name]} {
      utl::error FLW 130 "$name: no hold room of the mode written"
    }
    set in [open $name]
    foreach line [split [string trim [read $in]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line " "] pin slack
      if {![dict exists $room $kind $pin] || [dict get $room $kind $pin] > $slack} {
        dict set room $kind $pin $slack
      }
    }
    close $in
  }
}

proc least_hold_through {pin corner} {
  set paths [find_timing_paths -through $pin -path_delay min -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The next size of the same kind: the cell's name with a larger drive.
proc next_size {master} {
  if {![regexp {^(sg13g2_.+_)([0-9]+)$} [$master getName] -> kind drive]} {
    return NULL
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $drive} {
      continue
    }
    set candidate [[ord::get_db] findMaster $kind$larger]
    if {$candidate eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $kind$larger]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $candidate
    }
  }
  return NULL
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

take_states
global_route -start_incremental
remove_fillers

set file $reports/${round}_jtag_slow_setup_ends.txt
if {![file exists $file]} {
  utl::error FLW 131 "$file: no setup endpoints of the jtag mode written"
}
set in [open $file]
set lines [split [string trim [read $in]] "\n"]
close $in
set tight 0
set sized 0
set refused 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] endpoint slack
  if {$slack >= 0.15} {
    continue
  }
  set paths [find_timing_paths -to [get_pins $endpoint] -path_delay max -corner slow]
  if {[llength $paths] == 0} {
    utl::error FLW 132 "$stage: no setup path to $endpoint, which the reports list at $slack ns"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  if {[string first "/" $start] >= 0 || [lsearch -exact $clock_ports $start] >= 0} {
    continue
  }
  incr tight
  foreach pin [[$path path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?df|dl|lgcp|slgcp)} [$master getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.8} {
      continue
    }
    set larger [next_size $master]
    if {$larger eq "NULL"} {
      continue
    }
    set before_fast [least_hold_through $pin fast]
    set before_slow [least_hold_through $pin slow]
    $inst swapMaster $larger
    set after_fast [least_hold_through $pin fast]
    set after_slow [least_hold_through $pin slow]
    set cost_fast [expr {$before_fast eq "" || $after_fast eq "" ? 0.25 : max(0.0, $before_fast - $after_fast)}]
    set cost_slow [expr {$before_slow eq "" || $after_slow eq "" ? 0.7 : max(0.0, $before_slow - $after_slow)}]
    set fits 1
    foreach load [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
      set end [get_full_name $load]
      set fast [expr {[dict exists $room fast $end] ? [dict get $room fast $end] : 2.0}]
      set slow [expr {[dict exists $room slow $end] ? [dict get $room slow $end] : 2.0}]
      if {$fast - $cost_fast < 0.1 || $slow - $cost_slow < 0.1} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      $inst swapMaster $master
      incr refused
      utl::info FLW 133 "$stage: [$inst getName] kept [$master getName] on the path from $start to $endpoint:\
        an endpoint behind it would keep less than 0.1 ns of hold"
      continue
    }
    incr sized
    utl::info FLW 134 "$stage: [$inst getName] [$master getName] made [$larger getName] on the path from $start\
      to $endpoint ($slack ns), slew [format %.3f $slew] ns; hold through it [format %.3f $cost_fast] ns less at fast,\
      [format %.3f $cost_slow] ns less at slow"
  }
}
utl::info FLW 135 "$stage: $tight jtag paths from pins within 0.15 ns of setup, $sized drivers sized up, $refused kept"

report_stage ${stage}_repaired
route_changes $stage
antenna_rounds $stage
extract_aside $out/5_8_pins
report_stage $stage
time_modes $stage $out/5_8_pins
count_repair_chains $stage
