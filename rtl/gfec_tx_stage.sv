// Echo subtraction, gain, rounding and the output pad register.
module gfec_tx_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [5:0]  phase,
  input  logic        live,
  input  logic [11:0] x_re,
  input  logic [11:0] x_im,
  input  logic [25:0] yhat_re,
  input  logic [25:0] yhat_im,
  input  logic        mute_sync,
  input  logic [15:0] gain,
  input  logic [15:0] gain_start,
  input  logic        lock,
  input  logic        d_accepted,
  input  logic        smp_train,
  input  logic        smp_valid,
  input  logic        clear_point,
  output logic [11:0] dac_data,
  output logic [11:0] y_re,
  output logic [11:0] y_im,
  output logic        y_valid,
  output logic [15:0] er_re,
  output logic [15:0] er_im,
  output logic        er_valid,
  output logic        y_muted,
  output logic        y_muted_valid,
  output logic        sat_event,
  output logic        full_gain,
  output logic        muted
);

  // The I word runs through the pipeline at s = 22 to 28 and the Q word at
  // s = 50 to 0, so both components share every stage.
  localparam logic [5:0] START_I = 6'd22;
  localparam logic [5:0] START_Q = 6'd50;
  localparam logic [5:0] LOAD_I = 6'd28;   // output register holds I from s = 29
  localparam logic [5:0] LOAD_Q = 6'd0;    // and Q from s = 1

  localparam logic signed [15:0] RESIDUAL_MAX = 16'sh7fff;
  localparam logic signed [15:0] RESIDUAL_MIN = 16'sh8000;
  localparam logic signed [11:0] WORD_MAX = 12'sh7ff;
  localparam logic signed [11:0] WORD_MIN = 12'sh800;

  // STAGE ENABLES
  logic stage_error;
  logic stage_residual;
  logic stage_partial;
  logic stage_product;
  logic stage_word;
  logic q_operands;

  assign stage_error = live && (phase == START_I || phase == START_Q);
  assign stage_residual = live && (phase == START_I + 6'd1 || phase == START_Q + 6'd1);
  assign stage_partial = live && (phase == START_I + 6'd2 || phase == START_Q + 6'd2 ||
                                   phase == START_I + 6'd3 || phase == START_Q + 6'd3);
  assign stage_product = live && (phase == START_I + 6'd4 || phase == START_Q + 6'd4);
  assign stage_word = live && (phase == START_I + 6'd5 || phase == START_Q + 6'd5);
  assign q_operands = (phase == START_Q);

  // START-UP GAIN
  // A window counts only if its first sample is at or after the clear point.
  // Windows exist only while locked, so lock itself needs no test here.
  // The flags of sample n arrive at s = 54, after its I word has left, so the
  // end of a window is seen with the first sample after it and GAIN applies
  // from the sample after that one. d_accepted already holds EST_EN as taken
  // at s = 0, so the live register is not read here.
  logic        before_clear;   // next flags belong to the sample ahead of the clear point
  logic        previous_train;
  logic        window_good;
  logic        gain_earned;
  logic [15:0] gain_effective;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      before_clear <= 1'b0;
      previous_train <= 1'b0;
      window_good <= 1'b0;
      gain_earned <= 1'b0;
    end else if (clear_point) begin
      before_clear <= 1'b1;
      window_good <= 1'b0;
      gain_earned <= 1'b0;
    end else if (smp_valid) begin
      previous_train <= smp_train;
      before_clear <= 1'b0;
      if (before_clear) begin
        window_good <= 1'b0;
      end else if (smp_train && !previous_train) begin
        window_good <= d_accepted;
      end else if (smp_train) begin
        window_good <= window_good && d_accepted;
      end else if (previous_train && window_good) begin
        gain_earned <= 1'b1;
      end
    end
  end

  // Register settings are taken at s = 0, and followed freely until live.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_effective <= '0;
      full_gain <= 1'b0;
    end else if (phase == 6'd55 || !live) begin
      gain_effective <= gain_earned ? gain : gain_start;
      full_gain <= gain_earned;
    end
  end

  // SUBTRACTION
  logic signed [11:0] x_selected;
  logic signed [25:0] yhat_selected;
  logic signed [26:0] error_full;

  assign x_selected = q_operands ? x_im : x_re;
  assign yhat_selected = q_operands ? yhat_im : yhat_re;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_full <= '0;
    end else if (stage_error) begin
      error_full <= (27'(x_selected) <<< 8) - 27'(yhat_selected);
    end
  end

  // RESIDUAL ROUNDING
  logic signed [27:0] error_rounded;
  logic signed [23:0] error_scaled;
  logic signed [15:0] residual_next;
  logic signed [15:0] residual;
  logic signed [15:0] residual_re;

  assign error_rounded = 28'(error_full) + 28'sd8;
  assign error_scaled = 24'(error_rounded >>> 4);
  assign residual_next = (error_scaled > 24'(RESIDUAL_MAX)) ? RESIDUAL_MAX :
                         (error_scaled < 24'(RESIDUAL_MIN)) ? RESIDUAL_MIN : 16'(error_scaled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else if (stage_residual) begin
      residual <= residual_next;
    end
  end

  // RESIDUAL TO THE UPDATE ENGINE
  // Both components are handed over together at s = 52.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_re <= '0;
      er_re <= '0;
      er_im <= '0;
      er_valid <= 1'b0;
    end else begin
      if (live && phase == START_I + 6'd2) begin
        residual_re <= residual;
      end
      if (stage_residual && phase == START_Q + 6'd1) begin
        er_re <= residual_re;
        er_im <= residual_next;
      end
      er_valid <= stage_residual && (phase == START_Q + 6'd1);
    end
  end

  // GAIN MULTIPLY
  // One 16 x 8 multiplier takes the low gain byte in the first cycle and the
  // high byte in the second, and the partial products are added in the third.
  logic               high_byte;
  logic        [7:0]  gain_byte;
  logic signed [24:0] partial;
  logic signed [24:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [32:0] product;

  assign high_byte = (phase == START_I + 6'd3 || phase == START_Q + 6'd3);
  assign gain_byte = high_byte ? gain_effective[15:8] : gain_effective[7:0];
  assign partial = residual * $signed({1'b0, gain_byte});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else if (stage_partial) begin
      if (high_byte) begin
        partial_high <= partial;
      end else begin
        partial_low <= partial;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (stage_product) begin
      product <= (33'(partial_high) <<< 8) + 33'(partial_low);
    end
  end

  // WORD ROUNDING AND SATURATION
  logic signed [32:0] product_rounded;
  logic signed [16:0] product_scaled;
  logic signed [11:0] word;
  logic               word_clipped;

  assign product_rounded = product + 33'sd32768;
  assign product_scaled = 17'(product_rounded >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_clipped <= 1'b0;
    end else if (stage_word) begin
      if (product_scaled > 17'(WORD_MAX)) begin
        word <= WORD_MAX;
        word_clipped <= 1'b1;
      end else if (product_scaled < 17'(WORD_MIN)) begin
        word <= WORD_MIN;
        word_clipped <= 1'b1;
      end else begin
        word <= 12'(product_scaled);
        word_clipped <= 1'b0;
      end
    end
  end

  // MUTE
  // The synchronised mute is sampled one cycle ahead of each load, so a DAC
  // word never changes between its converter edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      muted <= 1'b0;
    end else if (phase == LOAD_I - 6'd1 || phase == 6'd55) begin
      muted <= mute_sync;
    end
  end

  // OUTPUT PAD REGISTER
  // The DAC takes each word 27 cycles after it is loaded, so this register is
  // timed as a multicycle path to the forwarded clock and must load only at
  // s = 29 and s = 1. It has no reset and loads zero while the datapath is
  // down, because a reset arrives at any phase and would change the word
  // inside the DAC's setup or hold window. In core reset the counter rests at
  // a load point, so the word is cleared at the first clock edge.
  logic have_sample;    // an I word of a live sample has been sent
  logic load_point;
  logic load_i;
  logic load_q;
  logic word_sent;
  logic muted_re;

  assign load_point = (phase == LOAD_I) || (phase == LOAD_Q);
  assign load_i = (phase == LOAD_I) && live;
  assign load_q = (phase == LOAD_Q) && have_sample;
  assign word_sent = (load_i || load_q) && !muted;

  always_ff @(posedge clk) begin
    if (load_point) begin
      dac_data <= word_sent ? word : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re <= '0;
      y_im <= '0;
      muted_re <= 1'b0;
      have_sample <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      if (load_i) begin
        y_re <= muted ? '0 : word;
        muted_re <= muted;
        have_sample <= 1'b1;
      end else if (load_q) begin
        y_im <= muted ? '0 : word;
      end
      sat_event <= word_sent && word_clipped;
    end
  end

  // SENT SAMPLE TO THE DELAY LINE AND FRAME TIMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_muted <= 1'b0;
      y_muted_valid <= 1'b0;
    end else begin
      y_valid <= have_sample && (phase == LOAD_Q + 6'd1);
      y_muted_valid <= y_valid;
      if (y_valid) begin
        y_muted <= muted_re || muted;
      end
    end
  end

  // CONVERTER PHASE AND OPERAND CHECKS
  // yhat is taken two cycles after it settles at s = 21, which the
  // constraints may use as a multicycle path.
  always @(posedge clk) begin
    if (rst_n) begin
      if (live && phase == START_I) begin
        assert (yhat_re == $past(yhat_re));
      end
      if (live && phase == START_Q) begin
        assert (yhat_im == $past(yhat_im));
      end
      if (y_valid) begin
        assert (phase == 6'd2);
      end
      if (er_valid) begin
        assert (phase == START_Q + 6'd2);
      end
      if (smp_valid) begin
        assert (phase == 6'd54);
      end
      if (clear_point) begin
        assert (phase == 6'd0);
      end
    end
  end

  // OUTPUT LOAD CHECK
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (phase != LOAD_I + 6'd1 && phase != LOAD_Q + 6'd1) begin
        assert (dac_data == $past(dac_data))
          else $error("output pad register changed at s = %0d", phase);
      end
    end
  end

endmodule
