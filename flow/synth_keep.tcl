# BIST COLLAR REGISTERS
# Sourced by the synthesis flow after the design is read (its
# SYNTH_CANONICALIZE_TCL hook). March C- runs on all seven macros in
# parallel (specification, memories, BIST and zero fill), and the RTL's
# collar at each macro registers the BIST bus there and keeps its own
# compare state.
# All collars see the same bus, so the merge of identical cells kept one copy
# of each of those registers for the whole chip: in run backend-12 the
# netlist had one bus register (in lane 0's history collar) driving the BIST
# pins of every 64x64 macro, and one set of compare registers (in lane 1's
# history collar) feeding the compare of every collar. These paths across
# the core were the worst class of its final database (-1.888 ns at
# bist_fail, 85 A_BIST_DIN pins failing). Every flip-flop of the collar
# modules is kept from the merge, so each collar's registers stand beside
# its own macro: on placement estimates the compare paths went from
# -0.084 to -2.341 ns to +3.985 to +4.891 ns, and the longest net into an
# A_BIST_DIN pin from 1,241 to 773 um (runs/collar-1). The selection must
# find flip-flops, so a renamed module stops synthesis here.
select -assert-min 1 gfec_mbist_collar*/t:\$aldff gfec_mbist_collar*/t:\$adff gfec_mbist_collar*/t:\$dff
setattr -set keep 1 gfec_mbist_collar*/t:\$aldff gfec_mbist_collar*/t:\$adff gfec_mbist_collar*/t:\$dff
select -count gfec_mbist_collar*/a:keep

# The adders of the units whose paths fail are mapped on their own.
source [file join [file dirname [info script]] synth_operators.tcl]
