// Latch-based clock gate with a scan test enable.
module gfec_clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic clk_o
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk_i),
    .GATE (en_i),
    .SCE  (test_en_i),
    .GCLK (clk_o)
  );

endmodule
