// Reset synchroniser, asserted at once and released on the clock.
module gfec_reset_sync (
  input  logic clk,
  input  logic rst_n_i,
  input  logic test_mode,
  output logic rst_n_o
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_n_o = test_mode ? rst_n_i : released;

endmodule
