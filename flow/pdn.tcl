source flow/checks.tcl
set out $::env(FLOW_OUT)

read_db $out/2_2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Cells held by dont_touch refuse supply connections, so the hold is lifted
# while they are connected.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring joins the four core supply pad pairs. TopMetal1 carries the
# straps north to south and TopMetal2 east to west, and the rows' Metal1
# rails drop straight to TopMetal1. The ring's lines are 10 um wide, and the
# kit's rule TM2.bR wants 5 um beside a TopMetal2 line wider than 5 um over a
# run of more than 50 um, so the two TopMetal2 lines stand 5 um apart; the
# TopMetal1 lines keep 3 um, since TopMetal1 has no such rule.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros bring their supplies up on Metal4 columns. Metal5 straps cross
# every column and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 9.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD STRAPS
# The grid as pdngen draws it is kept for the pad strap check's bad-input
# run (make pad-straps-bad), then every core supply pad is joined to the
# ring line of its own net (flow/pad_straps.tcl).
write_db $out/2_3_pdn_pdngen.odb
source flow/pad_straps.tcl
join_pad_straps
strap_supply_pads
check_supplies

write_db $out/2_3_pdn.odb
