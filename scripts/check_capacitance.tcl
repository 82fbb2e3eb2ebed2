# CAPACITANCE AT INTERNAL PINS
# Sign-off's capacitance items are per mode and corner and can't tell the
# output pads from internal pins, and the pads stand on a pending row. This
# check holds every other pin to its limit in one mode at every corner: any
# pin over its max_capacitance fails unless it matches a pad pattern of
# [[timing.macro_pin]] in signoff/gfec_timing.toml.
# Environment: CAPACITANCE_DB (database), CAPACITANCE_MODE (a mode of
# signoff/gfec_timing.toml), CAPACITANCE_OUT (a folder for the extracted
# parasitics), RCX_RULES for a routed database, and optionally
# CAPACITANCE_EXTRA, a Tcl file sourced after the mode's SDC (the bad-input
# run). Exits 1 on a pin over its limit, on a report line that it can't read,
# and on anything missing.
proc fail {message} {
  puts "capacitance: FAIL: $message"
  exit 1
}

foreach name {CAPACITANCE_DB CAPACITANCE_MODE CAPACITANCE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CAPACITANCE_DB)
set mode $::env(CAPACITANCE_MODE)
if {![file exists $database]} {
  fail "database $database does not exist"
}

# MODE AND PAD PINS
set channel [open signoff/gfec_timing.toml]
set timing_config [read $channel]
close $channel
set sdc_files {}
foreach {match name list} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} $timing_config] {
  if {$name eq $mode} {
    set sdc_files [regexp -all -inline {[^", ]+} $list]
  }
}
if {[llength $sdc_files] == 0} {
  fail "mode $mode has no SDC files in signoff/gfec_timing.toml"
}
if {![regexp {\[\[timing\.macro_pin\]\]\s*name\s*=\s*\[([^\]]*)\]} $timing_config -> pad_list]} {
  fail "no \[\[timing.macro_pin\]\] list in signoff/gfec_timing.toml"
}
set pad_patterns [regexp -all -inline {[^", \n]+} $pad_list]

# CORNERS, DATABASE AND PARASITICS
# Extracted as in the physical check. A placed database gets the placement
# estimate.
set corners {slow fast}
if {[info exists ::env(TYP_LIB_FILES)] && $::env(TYP_LIB_FILES) ne ""} {
  lappend corners typ
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_dir $::env(CAPACITANCE_OUT)
  file mkdir $spef_dir
  source scripts/extracted_parasitics.tcl
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
if {[info exists ::env(CAPACITANCE_EXTRA)] && $::env(CAPACITANCE_EXTRA) ne ""} {
  source $::env(CAPACITANCE_EXTRA)
}
set_propagated_clock [all_clocks]

# REPORT
# One line a violator: pin, limit, capacitance, slack, (VIOLATED).
set internal 0
foreach corner $corners {
  sta::redirect_string_begin
  report_check_types -scenes $corner -max_capacitance -violators -max_count 100000 -digits 4
  set report [sta::redirect_string_end]
  set pads 0
  set over 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max capacitance|Pin\s+Limit\s+Cap\s+Slack|-+)$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit cap slack]} {
      fail "unread report line at $corner: $line"
    }
    set pad 0
    foreach pattern $pad_patterns {
      if {[string match $pattern $pin]} {
        set pad 1
      }
    }
    if {$pad} {
      incr pads
    } else {
      incr over
      puts "capacitance: $mode $corner $pin $cap pF against $limit (slack $slack)"
    }
  }
  puts "capacitance: $mode $corner: $over internal pins over their limit, $pads pad pins ($parasitics)"
  incr internal $over
}
if {$internal > 0} {
  fail "$internal internal pins over their capacitance limit in mode $mode on $database"
}
puts "capacitance: PASS: no internal pin over its limit in mode $mode at [join $corners {, }] on $database"
