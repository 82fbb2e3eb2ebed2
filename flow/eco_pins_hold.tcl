# HOLD THROUGH THE NEW SIZES OF STAGE 5_8_PINS
# One mode and one corner a session, as sign-off reads them. Every size that
# the stage proposes is put in place together, and for each sized driver
# the least hold slack of any path through its output pin is written, or
# "none" where no hold path of the mode passes it.
set mode $::env(PINS_MODE)
set corner $::env(PINS_CORNER)
set database $::env(PINS_DB)

read_db $database.odb
set ::env(FLOW_CORNERS) $corner
source flow/read_liberty.tcl
read_spef -corner $corner $database.$corner.spef

set ::clock_tree_built 1
set mode_sdc {
  func    {gfec_func.sdc}
  shift   {gfec_shift.sdc}
  capture {gfec_shift.sdc gfec_capture.sdc}
  mbist   {gfec_mbist.sdc}
  jtag    {gfec_jtag.sdc}
}
foreach sdc [dict get $mode_sdc $mode] {
  read_sdc flow/sdc/$sdc
}
set_propagated_clock [all_clocks]

set in [open $::env(PINS_SIZES)]
set sizes [split [string trim [read $in]] "\n"]
close $in
set block [ord::get_db_block]
foreach line $sizes {
  lassign [split $line " "] name master pin
  set inst [$block findInst $name]
  set new [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 138 "$mode $corner: no cell $name or master $master to size"
  }
  $inst swapMaster $new
}
set out [open $::env(PINS_OUT) w]
foreach line $sizes {
  lassign [split $line " "] name master pin
  set least ""
  foreach path [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 10] {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  if {$least eq ""} {
    puts $out "$name none"
  } else {
    puts $out [format "%s %.4f" $name $least]
  }
}
close $out
