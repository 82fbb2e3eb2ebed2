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

  // COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
    end else begin
      phase <= phase_next;
    end
  end

  // CONVERTER CLOCK AND WORD SELECT
  // These registers have no reset and follow the counter, so a reset that
  // falls at any phase changes the pins only at a core clock edge, one cycle
  // or more after the last rising edge. In reset both are low. The first
  // rising edge after release comes at s = 28, which leaves the DAC word that
  // the reset cleared in place for more than 100 ns before it.
  logic started;    // past the first s = 0 high half after reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (phase == 6'd13) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    word_clk <= (started && phase_next <= 6'd13) || (phase_next >= 6'd28 && phase_next <= 6'd41);
    iq_sel <= (phase_next == 6'd0) || (phase_next >= 6'd29);
  end

  // SCHEDULE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (phase <= LAST_PHASE);
      assert (word_clk == ((started && phase <= 6'd13) || (phase >= 6'd28 && phase <= 6'd41)));
      assert (iq_sel == ((started && phase == 6'd0) || (phase >= 6'd29)));
    end
  end

endmodule
