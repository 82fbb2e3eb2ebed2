set chain_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "build/flow/scan_chains.txt"}]
set scan_flop sg13g2_sdfrbpq_1
# Repair may have sized a scan flop up, so every drive strength counts
set scan_flops [regsub {_\d+$} $scan_flop {_*}]
set chains 8
# A flop may lie this far west of the one before it, in um
set tolerance 60.0

# The floorplan check sources this file on the database that it has read,
# and gives the verdict for both.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$standalone} {
  set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "build/flow/3_2_scan.odb"}]
  set inputs [list $database $chain_file]
  set failures {}
  proc fail {message} {
    puts "check-chains: $message"
    lappend ::failures $message
  }
} else {
  set inputs [list $chain_file]
}

foreach path $inputs {
  if {![file exists $path]} {
    puts "check-chains: FAIL: $path is missing"
    exit 1
  }
}
if {$standalone} {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS AND CLOCKS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Repair buffers the scan and enable nets after stitching, so a scan input is
# compared with the net at the root of its buffers.
proc behind_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pad_net {port pin} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set pad_pin [[$iterm getInst] findITerm $pin]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
      return [$pad_pin getNet]
    }
  }
  error "no pad pin $pin behind $port"
}

set core_clock [pad_net core_clk p2c]
set test_mode_net [pad_net test_mode p2c]

# The clock source of a pin: the core clock pad or a clock mux that test_mode
# turns to it, through buffers, inverters and clock gates.
proc clock_source {net} {
  set inverted 0
  while {1} {
    if {$net eq $::core_clock} {
      return [list core_clk $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list unknown $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master] && [[$inst findITerm A1] getNet] eq $::core_clock
        && [behind_buffers [[$inst findITerm S] getNet]] eq $::test_mode_net} {
      return [list [$inst getName] $inverted]
    }
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
      if {[string match sg13g2_inv* $master]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return [list unknown $inverted]
    }
  }
}

proc core_register_behind {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[string match $::scan_flops [[$inst getMaster] getName]]} {
      if {[string match u_core.* [$inst getName]]} {
        lappend found [$inst getName]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $found
}

# SCAN ENABLE
set scan_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set scan_enable [behind_buffers [[$inst findITerm SCE] getNet]]
  }
}
if {$scan_enable eq ""} {
  fail "no clock gate shows the test enable"
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flops [[$inst getMaster] getName]]} {
    set name [$inst getName]
    lappend flops $name
    lassign [clock_source [[$inst findITerm CLK] getNet]] domain_of($name) falling_of($name)
    if {$domain_of($name) eq "unknown"} {
      fail "$name has no traceable clock"
    }
  }
}

# SYNCHRONISERS
# A first stage takes a foreign signal (another clock's flop, a pad or a tie)
# and drives nothing but its second stage's D, scan inputs aside.
foreach name $flops {
  set inst [$block findInst $name]
  set source [driver_of [behind_buffers [[$inst findITerm D] getNet]]]
  if {$source eq ""} {
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[string match $scan_flops $source_master]} {
    set foreign [expr {$domain_of([$source_inst getName]) ne $domain_of($name)}]
  } else {
    set foreign [expr {[string match sg13g2_IOPad* $source_master] || [string match sg13g2_tie* $source_master]}]
  }
  if {!$foreign} {
    continue
  }
  set second ""
  set loads 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    incr loads
    if {[string match $scan_flops [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"
        && $domain_of([$sink getName]) eq $domain_of($name)} {
      set second [$sink getName]
    }
  }
  if {$second ne "" && $loads == 1} {
    set second_of($name) $second
    set first_of($second) $name
  }
}

# CHAIN FILE
set file [open $chain_file]
set current -1
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) length (\d+) in adc_data\[(\d+)\] out dac_data\[(\d+)\]$} $line -> chain length in out]} {
    if {$chain != $in || $chain != $out || [info exists stated($chain)]} {
      fail "bad chain line: $line"
    }
    set current $chain
    set stated($chain) $length
    set entries($chain) {}
  } elseif {[regexp {^# (lockup|falling) (\S+)$} $line -> kind name]} {
    lappend entries($current) [list $kind $name]
  } elseif {[regexp {^(\S+)$} $line -> name]} {
    lappend entries($current) [list flop $name]
  } elseif {$line ne ""} {
    fail "unreadable line: $line"
  }
}
close $file

# CHAINS
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists stated($chain)]} {
    fail "chain $chain is missing"
    continue
  }
  set source [pad_net "adc_data\[$chain\]" p2c]
  set previous ""
  set previous_x ""
  set cycles 0
  set latch_before 0
  set last ""
  foreach entry $entries($chain) {
    lassign $entry kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain: no instance $name"
      break
    }
    set master [[$inst getMaster] getName]

    # Lockup latch
    if {$kind eq "lockup"} {
      if {$master ne "sg13g2_dllrq_1" || ![string match *lockup* $name]} {
        fail "chain $chain: $name is no lockup latch"
      }
      if {[behind_buffers [[$inst findITerm D] getNet]] ne $source} {
        fail "chain $chain: $name is not driven by the element before it"
      }
      if {$previous eq "" || [[$inst findITerm GATE_N] getNet] ne [[[$block findInst $previous] findITerm CLK] getNet]} {
        fail "chain $chain: $name is not clocked by the flop that feeds it"
      }
      set tie [driver_of [[$inst findITerm RESET_B] getNet]]
      if {$tie eq "" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
        fail "chain $chain: $name has RESET_B not tied high"
      }
      set source [[$inst findITerm Q] getNet]
      set latch_before 1
      continue
    }

    # Scan flop
    if {![string match $scan_flops $master]} {
      fail "chain $chain: $name is a $master, not a scan flop"
      break
    }
    if {[info exists chain_of($name)]} {
      fail "chain $chain: $name is also in chain $chain_of($name)"
    }
    set chain_of($name) $chain
    set scan_in [behind_buffers [[$inst findITerm SCD] getNet]]
    if {$scan_in ne $source} {
      fail "chain $chain: $name does not take the element before it on SCD"
      set source $scan_in
    }
    if {[behind_buffers [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      fail "chain $chain: $name has SCE off the test enable"
    }
    set free [expr {$falling_of($name) && ($previous eq "" || !$falling_of($previous))}]
    if {$free != ($kind eq "falling")} {
      fail "chain $chain: $name is marked $kind, but it [expr {$free ? "adds no" : "adds a"}] shift cycle"
    }
    incr cycles [expr {!$free}]
    set needs_latch [expr {$previous ne "" && !$falling_of($previous) && !$falling_of($name)
                           && $domain_of($previous) ne $domain_of($name)}]
    if {$needs_latch && !$latch_before} {
      fail "chain $chain: no lockup latch from $domain_of($previous) ($previous) to $domain_of($name) ($name)"
    }
    if {!$needs_latch && $latch_before} {
      fail "chain $chain: lockup latch ahead of $name where no clock changes"
    }
    set box [$inst getBBox]
    set here [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    # A synchroniser pair stays together wherever its second stage lies
    if {$previous_x ne "" && $here < $previous_x - $tolerance
        && ![info exists first_of($name)] && ![info exists first_of($previous)]} {
      lappend westward($chain) [list $name $previous_x $here]
    }
    set previous_x $here
    set previous $name
    set source [[$inst findITerm Q] getNet]
    set latch_before 0
    set last $name
  }

  # The tail is exempt from the order, since its register sits in the
  # output stage wherever the band ends.
  if {[info exists westward($chain)]} {
    set late [lindex $westward($chain) end]
    if {[lindex $late 0] eq $last} {
      set westward($chain) [lrange $westward($chain) 0 end-1]
    }
    foreach step $westward($chain) {
      lassign $step name from to
      fail "chain $chain: $name at x = [format %.1f $to] um lies west of the flop before it at [format %.1f $from] um"
    }
  }

  set tail [core_register_behind [pad_net "dac_data\[$chain\]" c2p]]
  if {[llength $tail] != 1 || $last ne [lindex $tail 0]} {
    fail "chain $chain ends on $last, not on the register of dac_data\[$chain\] ($tail)"
  }
  if {$cycles != $stated($chain)} {
    fail "chain $chain states $stated($chain) shift cycles and has $cycles"
  }
  lappend lengths $cycles
}

# BALANCE AND COVER
if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are unbalanced: $lengths shift cycles"
}
set left_out 0
foreach name $flops {
  if {![info exists chain_of($name)]} {
    if {$left_out < 5} {
      fail "$name is in no chain"
    }
    incr left_out
  }
}
if {$left_out > 0} {
  fail "$left_out scan flops in no chain"
}

# SYNCHRONISER ORDER
# A first stage must come right after a rising flop of its own clock and
# right before its second stage, so that it takes no second foreign signal
# and feeds nothing else.
foreach name [array names second_of] {
  set second $second_of($name)
  if {![info exists chain_of($name)]} {
    continue
  }
  set list {}
  foreach entry $entries($chain_of($name)) {
    lappend list [lindex $entry 1]
  }
  set position [lsearch -exact $list $name]
  set before [lindex $list [expr {$position - 1}]]
  if {[lindex $list [expr {$position + 1}]] ne $second} {
    fail "synchroniser $name is not followed by its second stage $second"
  }
  if {$position == 0 || [string match *lockup* $before] || $domain_of($before) ne $domain_of($name) || $falling_of($before)} {
    fail "synchroniser $name takes its scan input from outside its clock domain"
  }
}

if {!$standalone} {
  puts "check-chains: shift cycles $lengths"
  return
}
if {[llength $failures] > 0} {
  puts "check-chains: FAIL: [llength $failures] problems in $chain_file on $database"
  exit 1
}
puts "check-chains: PASS: shift cycles $lengths, chains ordered west to east within $tolerance um"
