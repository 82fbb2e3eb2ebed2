# CAPTURE
# Read after the shift constraints, whose clock and pin timing capture keeps. Every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
