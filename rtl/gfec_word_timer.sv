// Sample period counter and the forwarded converter clocks.
module gfec_word_timer (
  input  logic       clk,
  input  logic       rst_n,
  output logic [5:0] phase,
  output logic       word_clk,
  output logic       iq_sel
);

  localparam logic [5:0] LAST_PHASE = 6'd55;

  logic [5:0] phase_next;

  assign phase_next = (phase == LAST_PHASE) ? 6'd0 : phase + 6'd1;

  // COUNTER AND CLOCK REGISTERS
  // Both outputs reset to their s = 0 levels, so the pins show the s = 0
  // state while the core is held in reset and the first cycle after release
  // already follows the schedule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      word_clk <= 1'b1;
      iq_sel <= 1'b1;
    end else begin
      phase <= phase_next;
      word_clk <= (phase_next <= 6'd13) || (phase_next >= 6'd28 && phase_next <= 6'd41);
      iq_sel <= (phase_next == 6'd0) || (phase_next >= 6'd29);
    end
  end

  // SCHEDULE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (phase <= LAST_PHASE);
      assert (word_clk == ((phase <= 6'd13) || (phase >= 6'd28 && phase <= 6'd41)));
      assert (iq_sel == ((phase == 6'd0) || (phase >= 6'd29)));
    end
  end

endmodule
