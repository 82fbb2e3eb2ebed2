# MARGIN ON THE PATHS FROM PINS
# A stage of its own on the touch-up stage's database and extraction, in
# the jtag mode, whose EXTEST capture from the pins has the tightest input
# budget: the board drives each pin 5 ns before the rising TCK edge. Every
# such path that the touch-up stage's reports leave within 0.15 ns of its
# setup check at slow (the margin that the touch-up stage's recovery step
# asks of the jtag paths from pins) has each driver on it with an output
# slew over 0.8 ns at slow sized one step up in its own kind (buf_2 to
# buf_4), so that the long wire hangs on a stronger driver. The kind and
# the wire stay, so the extraction stays exact for the wire; a kind with
# no larger size in the kit (o21ai, xor2) is left as it is.
#
# A size stands only where every hold path through the driver keeps
# 0.1 ns in every mode at every corner with all the new sizes in place:
# each mode and corner is timed in a session of its own
# (flow/eco_pins_hold.tcl), since an endpoint's least slack in the reports
# may come from a path that does not pass the driver. In backend-20 the
# closest such path, spi_mosi to g_bsr_input[18], met by +0.028 ns at slow,
# passed place15999, a buf_2 that drives 358 fF with a slew of 0.93 ns; the
# same buffer carries spi_mosi to the SPI target. A buf_4 in its place on
# that run's touch-up database read +0.517 ns there and +1.360 ns (from
# +0.914) at the SPI target's host_address[0] in func at slow; the least
# hold slack through it fell from 0.639 to 0.523 ns (shift and capture at
# fast, at mosi_shift[0]), where the reports' least slack of the
# endpoints behind it is 0.259 ns (frame_read, on a path that does not pass
# the buffer).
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
set candidates {}
set proposed {}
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
    if {[lsearch -exact $candidates [$inst getName]] < 0} {
      lappend candidates [$inst getName]
      dict set proposed [$inst getName] [list [$larger getName] [get_full_name $pin] $start $endpoint $slack $slew]
    }
  }
}

# HOLD THROUGH THE NEW SIZES, ONE MODE AND ONE CORNER A SESSION
if {[llength $candidates] > 0} {
  set sizes [open $reports/${stage}_sizes.txt w]
  foreach name $candidates {
    lassign [dict get $proposed $name] new pin
    puts $sizes "$name $new $pin"
  }
  close $sizes
  set runs {}
  foreach {mode mode_corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
    foreach corner $mode_corners {
      file delete -force $reports/${stage}_hold_${mode}_${corner}.txt
      lappend runs "PINS_MODE=$mode PINS_CORNER=$corner PINS_SIZES=$reports/${stage}_sizes.txt\
        PINS_OUT=$reports/${stage}_hold_${mode}_${corner}.txt PINS_DB=$out/5_6_touch\
        openroad -exit -no_splash -no_init -threads 1 -log $out/logs/${stage}_hold_${mode}_${corner}.log\
        flow/eco_pins_hold.tcl > /dev/null 2>&1 &"
    }
  }
  exec sh -c "[join $runs "\n"]\nwait"
  set least {}
  foreach {mode mode_corners} {func {slow typ fast} shift {slow fast} capture {slow fast} mbist {slow fast} jtag {slow fast}} {
    foreach corner $mode_corners {
      set file $reports/${stage}_hold_${mode}_${corner}.txt
      if {![file exists $file]} {
        utl::error FLW 136 "$stage: no hold through the new sizes in mode $mode at $corner\
          (see $out/logs/${stage}_hold_${mode}_${corner}.log)"
      }
      set in [open $file]
      set lines [split [string trim [read $in]] "\n"]
      close $in
      if {[llength $lines] != [llength $candidates]} {
        utl::error FLW 137 "$file: [llength $lines] lines for [llength $candidates] new sizes"
      }
      foreach line $lines {
        lassign [split $line " "] name slack
        if {$slack eq "none"} {
          continue
        }
        if {![dict exists $least $name] || [lindex [dict get $least $name] 0] > $slack} {
          dict set least $name [list $slack $mode $corner]
        }
      }
    }
  }
  foreach name $candidates {
    lassign [dict get $proposed $name] new pin start endpoint slack slew
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set hold [expr {[dict exists $least $name] ? [dict get $least $name] : {none - -}}]
    if {[lindex $hold 0] ne "none" && [lindex $hold 0] < 0.1} {
      incr refused
      utl::info FLW 133 "$stage: $name kept $old on the path from $start to $endpoint: hold through it would be\
        [format %.3f [lindex $hold 0]] ns in [lindex $hold 1] at [lindex $hold 2]"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr sized
    utl::info FLW 134 "$stage: $name $old made $new on the path from $start to $endpoint ($slack ns), slew\
      [format %.3f $slew] ns; least hold through it [lindex $hold 0] ns ([lindex $hold 1] at [lindex $hold 2])"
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
