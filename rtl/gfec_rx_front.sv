// Input pad register and DC removal for the received I and Q words.
module gfec_rx_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  phase,
  input  logic        live,
  input  logic        dcr_en,
  input  logic [11:0] adc_data,
  output logic [11:0] x_re,
  output logic [11:0] x_im,
  output logic        x_valid
);

  localparam logic [5:0] CAPTURE_I = 6'd20;
  localparam logic [5:0] CAPTURE_Q = 6'd48;
  localparam logic signed [11:0] X_MAX = 12'sh7ff;
  localparam logic signed [11:0] X_MIN = 12'sh800;

  // PHASE DECODE
  logic capture;        // loads the pad register at the next edge
  logic subtract;       // pad register word to the difference stage
  logic finish_re;
  logic finish_im;
  logic q_word;

  assign capture = live && (phase == CAPTURE_I - 6'd1 || phase == CAPTURE_Q - 6'd1);
  assign subtract = live && (phase == CAPTURE_I || phase == CAPTURE_Q);
  assign finish_re = live && (phase == CAPTURE_I + 6'd1);
  assign finish_im = live && (phase == CAPTURE_Q + 6'd1);
  assign q_word = (phase == CAPTURE_Q);

  // INPUT PAD REGISTER
  // The ADC word settles 110 ns after its launch and holds until the next
  // launch 8 cycles after the capture, so this register is timed as a
  // multicycle path from the forwarded clock and must load only at s = 20 and 48.
  logic signed [11:0] pad_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_word <= '0;
    end else if (capture) begin
      pad_word <= adc_data;
    end
  end

  // DC ESTIMATE AND DIFFERENCE
  // The difference uses the estimate from before this word's update.
  logic signed [23:0] acc_re;
  logic signed [23:0] acc_im;
  logic signed [23:0] acc_selected;
  logic signed [24:0] acc_error;
  logic signed [23:0] acc_updated;
  logic signed [11:0] dc;
  logic signed [12:0] difference;
  logic               dcr_enable;

  assign acc_selected = q_word ? acc_im : acc_re;
  assign acc_error = (25'(pad_word) <<< 12) - 25'(acc_selected);
  assign acc_updated = acc_selected + 24'(acc_error >>> 10);
  assign dc = 12'(acc_selected >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
      difference <= '0;
    end else if (subtract) begin
      difference <= 13'(pad_word) - 13'(dc);
      if (q_word) begin
        acc_im <= acc_updated;
      end else begin
        acc_re <= acc_updated;
      end
    end
  end

  // Register settings are taken at s = 0, and followed freely until live.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcr_enable <= 1'b0;
    end else if (phase == 6'd55 || !live) begin
      dcr_enable <= dcr_en;
    end
  end

  // SATURATION AND OUTPUTS
  logic signed [11:0] difference_sat;
  logic signed [11:0] x_next;

  assign difference_sat = (difference > 13'(X_MAX)) ? X_MAX :
                          (difference < 13'(X_MIN)) ? X_MIN : 12'(difference);
  assign x_next = dcr_enable ? difference_sat : pad_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re <= '0;
      x_im <= '0;
      x_valid <= 1'b0;
    end else begin
      if (finish_re) begin
        x_re <= x_next;
      end
      if (finish_im) begin
        x_im <= x_next;
      end
      x_valid <= live && (phase == CAPTURE_Q + 6'd2);
    end
  end

  // CAPTURE PHASE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (phase != CAPTURE_I && phase != CAPTURE_Q) begin
        assert (pad_word == $past(pad_word));
      end
      if (x_valid) begin
        assert (phase == CAPTURE_Q + 6'd3);
      end
    end
  end

endmodule
