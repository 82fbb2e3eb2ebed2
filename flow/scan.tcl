set out $::env(FLOW_OUT)

read_db $out/2_1_floorplan.odb
source flow/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SCAN FLOPS
# Every flop becomes a scan flop now, ahead of the grid, because the swap
# fails on IHP once the grid exists. The chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

write_db $out/2_2_scan.odb
