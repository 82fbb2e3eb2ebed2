// Tri-state output pad of the ring.
module gfec_pad_out (
  output logic pad,
  input  logic core,
  input  logic enable  // 1 drives the pin
);

  sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (core),
    .c2p_en (enable)
  );

endmodule
