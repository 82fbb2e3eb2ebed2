// Static clock select between two sources.
module gfec_clock_mux (
  input  logic clk0_i,
  input  logic clk1_i,
  input  logic sel_i,  // 1 selects clk1_i
  output logic clk_o
);

  // Kept as one kit cell so that the constraints can name its pins.
  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (clk0_i),
    .A1 (clk1_i),
    .S  (sel_i),
    .X  (clk_o)
  );

endmodule
