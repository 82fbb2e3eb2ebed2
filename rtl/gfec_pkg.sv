// Sizes and shared types of the gfec units.
package gfec_pkg;

  localparam int LANES = 3;       // FIR lanes, 56 taps each
  localparam int D_MIN = 2;       // shortest loop delay in samples
  localparam int BIST_BUS_W = 24; // sequencer to collar broadcast

  // MBIST BROADCAST
  typedef struct packed {
    logic [6:0] spare;
    logic       clear;       // clear the sticky fail flags
    logic [1:0] background;  // solid, alternate bits, bit pairs, nibbles
    logic       invert;      // complement of the background
    logic [8:0] addr;
    logic       ren;
    logic       wen;
    logic       men;         // access, dropped by a collar beyond its depth
    logic       en;          // A_BIST_EN
  } bist_bus_t;

endpackage
