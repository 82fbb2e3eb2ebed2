// Input pad of the ring.
module gfec_pad_in (
  input  logic pad,
  output logic core
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
