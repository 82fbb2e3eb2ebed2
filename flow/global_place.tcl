source flow/checks.tcl
set out $::env(FLOW_OUT)

read_db $out/2_3_pdn.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_constraints flow/sdc/gfec_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The pads drive the board load straight from their pins, so the nets between
# pads and ports take no buffer.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# CHECKS
check_macros
check_constrained 1

write_db $out/3_1_gplace.odb
