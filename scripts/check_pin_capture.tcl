set mode $::env(PIN_CAPTURE_MODE)
set limit 8.72
set bound [expr {[info exists ::env(PIN_CAPTURE_BOUND)] ? $::env(PIN_CAPTURE_BOUND) : $limit}]
if {$bound > $limit} {
  error "PIN_CAPTURE_BOUND $bound is looser than the crossing limit of $limit ns"
}

# SLOW CORNER
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(PIN_CAPTURE_DB)

# PARASITICS
# A routed database is extracted at max RC, the kit's nominal rules scaled by
# 1.12 as for the slow sign-off corner. A placed one gets the flow's estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file join $::env(PIN_CAPTURE_OUT) slow.spef]
  file mkdir $::env(PIN_CAPTURE_OUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef
  read_spef $spef
  set clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# MODE CONSTRAINTS
source flow/sdc/gfec_$mode.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

# PINS AND CAPTURING CLOCKS
# These are the pins that the mode's constraints cut from the other clock.
# Each keeps the clock of its own budget as the launch clock.
switch $mode {
  func -
  mbist {
    set launch {adc_clk {adc_data*} spi_sck {spi_cs_n spi_mosi}}
    set capture [get_clocks jtag_tck]
    set family "TCK boundary cells"
  }
  jtag {
    set launch {jtag_tck {adc_data* rst_n spi_cs_n spi_mosi mute}}
    set capture [get_clocks {core_clk spi_sck}]
    set family "core_clk and spi_sck flops"
  }
  default {
    error "no pin capture family in mode $mode"
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# CORE-SIDE PAD PINS
# Each port is followed to its pad, and the pad's p2c pin becomes the start of
# the path with no input delay, so the bound covers only the pad's own output
# and the logic behind it.
set starts {}
foreach {clock ports} $launch {
  foreach port [get_ports $ports] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set p2c {}
    foreach iterm [$net getITerms] {
      set p2c [concat $p2c [get_pins -quiet "[[$iterm getInst] getName]/p2c"]]
    }
    if {[llength $p2c] != 1} {
      fail "port [get_full_name $port] has [llength $p2c] pads with a p2c pin, expected one"
      continue
    }
    if {$clock eq "jtag_tck"} {
      set_input_delay 0.0 -clock jtag_tck -clock_fall $p2c
    } else {
      set_input_delay 0.0 -clock $clock $p2c
    }
    lappend starts [get_full_name $port] $p2c
  }
}
if {[llength $starts] == 0} {
  fail "no port of the $mode family was found"
}

# BOUNDS
# The timer calls a p2c pin no valid startpoint, but takes the bound from the
# input delay on it, as the path reports show. The warning is silenced.
suppress_message STA 1554
set start_pins [dict values $starts]
set_max_delay $bound -ignore_clock_latency -from $start_pins -to $capture

# SLACK PER PIN
set worst ""
set worst_path ""
set endpoints {}
dict for {port pin} $starts {
  set paths [find_timing_paths -from $pin -to $capture -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "$port reaches no $family"
    continue
  }

  set pin_worst ""
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![$path is_path_delay]} {
      fail "$port to $endpoint is not held to the $bound ns bound"
      continue
    }
    set slack [get_property $path slack]
    dict set endpoints $endpoint 1
    if {$pin_worst eq "" || $slack < $pin_worst} {
      set pin_worst $slack
      set pin_endpoint $endpoint
    }
    if {$slack < 0} {
      fail [format "%s to %s misses the %.2f ns bound by %.3f ns" $port $endpoint $bound [expr {-$slack}]]
    }
  }
  if {$pin_worst eq ""} {
    continue
  }

  puts [format "%-14s %3d flops, worst slack %7.3f ns at %s" $port [llength $paths] $pin_worst $pin_endpoint]
  if {$worst eq "" || $pin_worst < $worst} {
    set worst $pin_worst
    set worst_path "$port to $pin_endpoint"
  }
}

# WORST PATH
if {$worst ne ""} {
  report_checks -from $start_pins -to $capture -path_delay max -format full -digits 3
}

# VERDICT
set where [expr {$routed ? "routed" : "placed"}]
if {$worst eq ""} {
  puts "$mode: $where database $::env(PIN_CAPTURE_DB), no path from the pins to the $family"
} else {
  puts [format "%s: %s database %s, %d pins to %d %s, bound %.2f ns, worst slack %.3f ns (%s)" \
    $mode $where $::env(PIN_CAPTURE_DB) [dict size $starts] [dict size $endpoints] $family $bound $worst $worst_path]
}
if {[llength $failures]} {
  puts "PIN CAPTURE CHECK FAILED: [llength $failures] faults in mode $mode"
  exit 1
}
puts "PIN CAPTURE CHECK PASSED in mode $mode"
