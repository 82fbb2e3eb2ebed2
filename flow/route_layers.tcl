# LAYERS
# Signals run from Metal2 to TopMetal1, and TopMetal2 carries only the grid.
# Metal2 and Metal3 are held back hardest, because crowding there slows the
# detailed router most. TopMetal1 keeps all its tracks, since it is the only
# layer that crosses a bank north to south. Held back by 0.15, it sent nets
# around the end of the column, up to 800 um each. Its tracks are laid at
# 3.28 um in the floorplan, where two wires fit side by side.
# Metal5 keeps all its tracks too: over the banks the SRAM grid's straps
# (1.8 um every 9 um) already take a fifth of it, and with 0.15 held back the
# stitched design overflowed by one track in 26 gcells at the ends of the
# corridor, where the lanes' nets turn east and west over the banks' edges
# (runs/backend-2). Metal3 at 0.3 gives the overflows there room: the east
# edge of lane 1's tap bank, among its read data pins, kept an overflow of one
# track through thirty passes at 0.4 (runs/backend-5), and three gcells there
# kept three tracks over at 0.35 on Metal3 and Metal5 (runs/backend-6).
# The ECO's incremental route reads the same adjustments, or its capacity
# differs from the route it mends.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
