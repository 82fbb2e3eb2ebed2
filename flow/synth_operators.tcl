# ADDERS MAPPED ON THEIR OWN
# Sourced by flow/synth_keep.tcl, in the synthesis flow's hook after the
# design is read.
# The platform's area script for ABC maps for area within a delay bound that
# it sets from its own deepest path, on unit loads and no wires, and has no
# place for the clock period. In one flat module the deepest path is a
# multiplier, so every adder came out as a ripple chain about as deep: in
# run backend-15 the adder tree's top_re + bottom_re was a carry chain of 32
# gates, and the paths that failed setup after the ECO (the update engine's
# products, the adder tree's sums, the output stage's residual) already
# failed on the placed database with ideal clocks, by up to 2.459 ns (design
# review finding 34, runs/synth-2).
# Each adder and subtractor of 16 bits and more in the units whose paths
# failed becomes a module of its own, kept through flattening, so that ABC
# maps it alone, with the same area script, where no deeper path sets the
# bound. Their
# cells keep no registers, so every register keeps its flat name. The other
# units (frame timing, receive front end, memory test) are left flat: their
# paths were met after the clock tree stage's repair, and their adders would
# add area that the 53% core does not have. In trial K3 of runs/synth-2 the
# placed database read -0.513 ns at the update engine's products (-2.459
# before), +2.609 ns at yhat_re (-0.666) and +1.392 ns at the output stage's
# residual (-2.003), for 6.8% more cell area (52.41% utilization at
# placement, against 50.09%).
# Slang names each module after its instance, so the unit names match as
# prefixes.
foreach unit {gfec_fir_sum gfec_tap_update gfec_tx_stage gfec_fir_lane gfec_delay_estimator} {
  wrapcell -setattr keep_hierarchy -name ADD_{A_WIDTH}_{A_SIGNED}_{B_WIDTH}_{B_SIGNED}_{Y_WIDTH} \
    $unit*/t:\$add r:Y_WIDTH>=16 %i
  wrapcell -setattr keep_hierarchy -name SUB_{A_WIDTH}_{A_SIGNED}_{B_WIDTH}_{B_SIGNED}_{Y_WIDTH} \
    $unit*/t:\$sub r:Y_WIDTH>=16 %i
}
yosys select -count A:keep_hierarchy
