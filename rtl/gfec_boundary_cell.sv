// One cell of the boundary register.
module gfec_boundary_cell #(
  parameter logic OBSERVE_ONLY = 1'b0
) (
  input  logic tck,
  input  logic rst_n,
  input  logic capture,   // Capture-DR with the register selected
  input  logic shift,     // Shift-DR with the register selected
  input  logic update,    // Update-DR with the register selected
  input  logic mode,      // 1 puts the update register on data_out
  input  logic scan_in,
  output logic scan_out,
  input  logic data_in,
  output logic data_out
);

  logic captured;

  // CAPTURE AND SHIFT
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else if (capture) begin
      captured <= data_in;
    end else if (shift) begin
      captured <= scan_in;
    end
  end

  assign scan_out = captured;

  // UPDATE
  if (OBSERVE_ONLY) begin : g_observe
    assign data_out = data_in;
  end else begin : g_drive
    logic updated;

    always_ff @(negedge tck or negedge rst_n) begin
      if (!rst_n) begin
        updated <= 1'b0;
      end else if (update) begin
        updated <= captured;
      end
    end

    assign data_out = mode ? updated : data_in;
  end

endmodule
