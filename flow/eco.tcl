source flow/extract.tcl
source flow/report_stage.tcl
source flow/eco_cells.tcl
source flow/eco_procs.tcl
source flow/reset_nets.tcl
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
# Failing paths from pins in the jtag mode, and recovery from rst_n in shift
# and capture.
set failing [lmap mode {jtag shift capture} {set file $reports/5_3_route_${mode}_slow_setup_paths.txt}]
trim_delay_runs $failing 5_3_route $moved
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
repair_hold_off_resets 0.05
report_stage 5_4_eco_repaired
route_changes 5_4_eco
antenna_rounds 5_4_eco
extract_aside $out/5_4_eco
report_stage 5_4_eco
time_modes 5_4_eco $out/5_4_eco
count_repair_chains 5_4_eco

# ONE ROUND
# The round ends here. The touch-up stage (flow/eco_touch.tcl) follows in a
# session of its own and repairs on this round's extraction alone. Until
# backend-17 a second round followed in this session, with repairs on the
# calibrated estimate: in backend-9 it left setup 0.18 ns worse than the
# first round, and in backend-17 0.097 ns worse (its sizing on the estimate
# made place11490 a buf_4 where it was a buf_2, which slowed the xnor2_1 in
# front of it by 0.195 ns on the extraction) and hold 0.053 ns worse at
# slow.
