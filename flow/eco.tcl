source flow/extract.tcl
source flow/report_stage.tcl
source flow/eco_cells.tcl
source flow/eco_procs.tcl
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

extract_aside $out/5_3_route
report_stage 5_3_route


# DELAY CELLS KEEP THEIR KIND
# The ECO's repairs time the func mode only, and a delay cell that one of
# them sizes into a buffer gives back hold that another mode needs: in run
# backend-8 a delay cell of the test-hold session on jtag_tms (hold21312)
# left the route as a dlygate4sd3_1 and the final database as a buf_2, and
# the TAP's state registers missed hold by 0.225 ns in shift and capture at
# fast (signoff-5). Every sizing move of the ECO keeps the cell's footprint
# in the kit's Liberty (the delay cells are DLY1, DLY2 and DLY4, the
# buffers BU), so a delay cell stays a delay cell. dont_touch on the delay
# cells was tried first and refused insert_buffer at their inputs
# (RSZ-3017, ODB-0370 in a trial session).

# EVERY MODE ON THE ROUTE
# The routed database is timed in all five modes first, for the jtag mode's
# failing paths.
time_modes 5_3_route $out/5_3_route

# FUNC ROUND
# Func and mbist share one SDC, so this round serves both. Slew and
# capacitance are repaired with 10% to spare for the reroute of the changed
# nets.
take_states
global_route -start_incremental
remove_fillers
set moved [bypass_delay_chains $reports/5_3_route_jtag_slow_setup_paths.txt]
trim_delay_runs $reports/5_3_route_jtag_slow_setup_paths.txt 5_3_route $moved
downsize_clock_leaves 5_4_eco
resize_on_extraction 5_4_eco
set drivers [find_slow_drivers 5_4_eco]
repair_wires 5_4_eco
buffer_drivers 5_4_eco $drivers
repair_design_eco
# The setup repair rebuffers. In runs backend-12 and backend-13 its rebuffer
# moves strung over 25 buffers in one chain, each driving the next alone, on
# a path from lane 1's sum_im[0] to the adder tree's top_im[7] that had 2.36
# and 2.59 ns of slack on the route (-1.370 and -0.737 ns after the round),
# and run backend-14 repaired without them: its round gained 0.067 ns (route
# -1.867, round -1.800 ns) where backend-13's with them gained 1.192 ns
# (-2.048 to -0.856 ns). Sizing and cloning alone can't mend a long wire of
# a weak driver that buffer_drivers above did not pick, so the rebuffering
# is kept, and the chains are counted at the end of the round.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70 -skip_pin_swap -match_cell_footprint \
  -skip_buffer_removal
repair_hold_off_tap_reset 0.05
report_stage 5_4_eco_repaired
route_changes 5_4_eco
antenna_rounds 5_4_eco
extract_aside $out/5_4_eco
report_stage 5_4_eco
time_modes 5_4_eco $out/5_4_eco
count_repair_chains 5_4_eco

# SECOND ROUND
# Flop data and scan inputs that the func round left within 0.05 ns of their
# hold check in shift or capture get delay cells in front of the pin, for
# 0.1 ns of slack, since the round's own repairs and reroute can take some
# back. One cell gives
# about 0.3 ns at the fast corner and up to 0.8 ns at slow, so a pin takes
# no more cells than the least setup slack at slow of all five modes leaves
# room for, with 0.2 ns to spare (endpoints over 3 ns are not listed, and
# have room). In run backend-8 the TAP's state registers missed hold by up
# to 0.225 ns in shift and capture at fast, from jtag_tms, with 1.9 ns of
# setup in the jtag mode. Register and latch clock pins (CLK, GATE, GATE_N)
# over 130 ps at the typical corner get a buffer of their own, at the centre
# of the pins of one net: in signoff-5 the lockup latch scan_lockup_7_37,
# left alone on its net after the buffer for four boundary cells, read
# 150.31 ps at GATE_N.
# Setup that the func round left is repaired once more, by sizing alone and
# on the extraction only: in run backend-9 this round's repair on the
# estimate, which read the design 0.6 ns worse than the extraction, inserted
# 51 buffers, and the worst path of the final database carried a run of
# four buf_1 repair buffers, each driving the next alone (0.79 ns), with
# setup 0.18 ns worse than after the first round; in backend-17 its sizing
# on the estimate made place11490 a buf_4 where it was a buf_2, which
# slowed the xnor2_1 in front of it by 0.195 ns on the extraction, and the
# round ended 0.097 ns worse than the first. Slew, capacitance and
# hold are repaired again in every run: in run backend-6 the first round met
# hold with 0.050 ns to spare, and its antenna rounds' diodes and reroute
# took it to -0.057 ns at fast (SRAM data pins) and removal of jtag_trst_n to
# -0.038 ns. This round repairs hold with a margin of 0.1 ns, to cover a
# loss of that size in its own antenna rounds.
set setup_room {}
foreach mode {func mbist jtag shift capture} {
  set file $reports/5_4_eco_${mode}_slow_setup_ends.txt
  if {![file exists $file]} {
    utl::error FLW 81 "$file: no setup endpoints of the mode written"
  }
  set in [open $file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line " "] pin slack
    if {![dict exists $setup_room $pin] || [dict get $setup_room $pin] > $slack} {
      dict set setup_room $pin $slack
    }
  }
  close $in
}
set delays {}
foreach mode {shift capture} {
  foreach corner {slow fast} {
    set in [open $reports/5_4_eco_${mode}_${corner}_hold_ends.txt]
    foreach line [split [string trim [read $in]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line " "] pin slack
      if {([string match */SCD $pin] || [string match */D $pin]) && $slack < 0.05} {
        set cells [expr {int(ceil((0.1 - $slack) / 0.3))}]
        if {![dict exists $delays $pin] || [dict get $delays $pin] < $cells} {
          dict set delays $pin $cells
        }
      }
    }
    close $in
  }
}
dict for {pin cells} $delays {
  if {[dict exists $setup_room $pin]} {
    set room [expr {max(0, int(floor(([dict get $setup_room $pin] - 0.2) / 0.8)))}]
    if {$room < $cells} {
      utl::warn FLW 82 "$pin: hold needs $cells delay cells, setup leaves room for $room"
      dict set delays $pin $room
    }
  }
}
set slow_clocks {}
set in [open $reports/5_4_eco_func_typ_clock_slew.txt]
foreach line [split [string trim [read $in]] "\n"] {
  if {$line eq ""} {
    continue
  }
  set pin [get_pins [lindex $line 0]]
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getType] ne "CORE" || [[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
    continue
  }
  dict lappend slow_clocks [get_full_name [get_nets -of_objects $pin]] $pin
}
close $in
set in [open $reports/5_4_eco_func_slow.txt]
set setup [lindex [read $in] 3]
close $in
utl::info FLW 37 "[dict size $delays] data and scan inputs under their hold check, [dict size $slow_clocks] clock nets over 130 ps and setup $setup ns after the func round"

take_states
global_route -start_incremental
remove_fillers
resize_on_extraction 5_5_eco
set drivers [find_slow_drivers 5_5_eco]
repair_wires 5_5_eco
buffer_drivers 5_5_eco $drivers
repair_design_eco
repair_hold_off_tap_reset 0.1
set count 0
dict for {pin cells} $delays {
  for {set cell 1} {$cell <= $cells} {incr cell} {
    incr count
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
      -buffer_name scan_eco_delay_$count -net_name scan_eco_delay_net_$count
  }
}
set count 0
dict for {net pins} $slow_clocks {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$sum_x / [llength $pins] / $unit}] [expr {$sum_y / [llength $pins] / $unit}]]
  incr count
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
  utl::info FLW 38 "clock slew: buffer for [llength $pins] pins of $net"
}
report_stage 5_5_eco_repaired
route_changes 5_5_eco
antenna_rounds 5_5_eco
extract_aside $out/5_4_eco
report_stage 5_5_eco
time_modes 5_5_eco $out/5_4_eco
count_repair_chains 5_5_eco
