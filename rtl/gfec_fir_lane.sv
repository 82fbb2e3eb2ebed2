// FIR lane of 56 complex taps with its tap bank and history bank.
module gfec_fir_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,             // datapath reset
  input  logic        core_rst_n,        // core reset, for the collars
  input  logic        live,
  input  logic        test_en,
  input  logic        pass_sync,         // last cycle of a pass
  input  logic [23:0] in_sample,         // {Q, I} entering the window
  output logic [23:0] handover,          // {Q, I} for the next lane
  input  logic        serve,
  output logic [31:0] update_tap,        // {Q, I}
  output logic [23:0] update_regressor,  // {Q, I}
  input  logic        return_valid,
  input  logic [2:0]  return_lane,
  input  logic [5:0]  return_index,
  input  logic [31:0] return_tap,        // {Q, I}
  output logic [23:0] sum_re,
  output logic [23:0] sum_im,
  input  logic [gfec_pkg::BIST_BUS_W-1:0] bist_bus,
  output logic        tap_bist_fail,
  output logic        history_bist_fail
);

  localparam logic [5:0] LAST_CYCLE = 6'd55;
  localparam logic [5:0] START_CYCLE = 6'd44;  // pass cycle at s = 0

  // CLOCK GATE
  logic lane_clk;

  gfec_clock_gate u_clock_gate (
    .clk_i     (clk),
    .en_i      (live),
    .test_en_i (test_en),
    .clk_o     (lane_clk)
  );

  // PASS COUNTERS
  // cycle is 0 at s = 12, the first tap read of a pass. pass counts passes
  // modulo 128 and is the history position of the incoming sample.
  logic [5:0] cycle;
  logic [6:0] pass;
  logic [5:0] next_cycle;
  logic [6:0] next_pass;

  assign next_cycle = pass_sync ? 6'd0 : cycle + 6'd1;
  assign next_pass = pass_sync ? pass + 7'd1 : pass;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= START_CYCLE;
      pass <= 7'd0;
    end else begin
      cycle <= next_cycle;
      pass <= next_pass;
    end
  end

  // TAP BANK REQUESTS
  // Word 27 - i is read at cycle 2i. Updated words come back in pairs,
  // odd tap first, and are written at the odd cycle after the even tap.
  logic        tap_read_next;
  logic        accept;
  logic        tap_write_next;
  logic [31:0] upper_tap;
  logic        tap_men;
  logic        tap_wen;
  logic        tap_ren;
  logic [5:0]  tap_addr;
  logic [63:0] tap_din;
  logic [63:0] tap_dout;

  assign tap_read_next = !next_cycle[0];
  assign accept = return_valid && (return_lane == 3'(LANE));
  assign tap_write_next = accept && !return_index[0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_tap <= '0;
    end else if (accept && return_index[0]) begin
      upper_tap <= return_tap;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_men <= 1'b0;
      tap_wen <= 1'b0;
      tap_ren <= 1'b0;
      tap_addr <= '0;
    end else begin
      tap_men <= tap_read_next || tap_write_next;
      tap_wen <= tap_write_next;
      tap_ren <= tap_read_next;
      tap_addr <= tap_write_next ? {1'b0, return_index[5:1]} : 6'd27 - {1'b0, next_cycle[5:1]};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_din <= '0;
    end else if (tap_write_next) begin
      tap_din <= {upper_tap, return_tap};
    end
  end

  gfec_mbist_collar #(.DEPTH(64)) u_tap_bank (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_bus  (bist_bus),
    .bist_fail (tap_bist_fail),
    .func_men  (tap_men && live),
    .func_wen  (tap_wen),
    .func_ren  (tap_ren),
    .func_addr (tap_addr),
    .func_din  (tap_din),
    .func_bm   ({64{1'b1}}),
    .func_dout (tap_dout)
  );

  // HISTORY BANK REQUESTS
  // Position m - 55 + c holds the sample for tap 55 - c in pass m. A word is
  // read one cycle before its first sample is needed, so aligned passes (m
  // odd) read at even cycles and straddle passes at odd cycles. The first
  // sample of a straddle pass is the second of the aligned pass before it,
  // and is kept from that pass: a read at cycle 55 would replace the pin
  // register before the last sample of the aligned pass is taken. The
  // incoming sample is written at cycle m[0], which neither parity reads.
  logic [6:0]  fetch_position;
  logic        history_read_next;
  logic        history_write_next;
  logic        history_men;
  logic        history_wen;
  logic        history_ren;
  logic [5:0]  history_addr;
  logic        history_upper;
  logic [23:0] incoming;
  logic [63:0] history_din;
  logic [63:0] history_bm;
  logic [63:0] history_dout;

  assign fetch_position = next_pass - 7'd54 + {1'b0, next_cycle};
  assign history_read_next = fetch_position[0];
  assign history_write_next = (next_cycle == {5'd0, next_pass[0]});

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_men <= 1'b0;
      history_wen <= 1'b0;
      history_ren <= 1'b0;
      history_addr <= '0;
      history_upper <= 1'b0;
    end else begin
      history_men <= history_read_next || history_write_next;
      history_wen <= history_write_next;
      history_ren <= history_read_next;
      history_addr <= history_write_next ? next_pass[6:1] : fetch_position[6:1];
      history_upper <= next_pass[0];
    end
  end

  // Taken in the last cycle of the pass before, while the upstream lane or
  // the delay line still holds it.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming <= '0;
    end else if (pass_sync) begin
      incoming <= in_sample;
    end
  end

  assign history_din = {2{{4{incoming[23]}}, incoming[23:12], {4{incoming[11]}}, incoming[11:0]}};
  assign history_bm = history_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  gfec_mbist_collar #(.DEPTH(64)) u_history_bank (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_bus  (bist_bus),
    .bist_fail (history_bist_fail),
    .func_men  (history_men && live),
    .func_wen  (history_wen),
    .func_ren  (history_ren),
    .func_addr (history_addr),
    .func_din  (history_din),
    .func_bm   (history_bm),
    .func_dout (history_dout)
  );

  // OPERANDS
  // Read data sits in the pin registers two cycles after the request and
  // holds until the next read, so tap 55 - c and its sample are taken at the
  // end of cycle c + 2. Cycles 0 and 1 still belong to the previous pass.
  logic        stream_odd;
  logic        sample_upper;
  logic [31:0] sample_word;
  logic [23:0] sample_next;
  logic [23:0] carried_sample;
  logic [31:0] tap_operand;
  logic [23:0] sample_operand;

  assign stream_odd = (cycle < 6'd2) ? !pass[0] : pass[0];
  assign sample_upper = !(stream_odd ^ cycle[0]);
  assign sample_word = sample_upper ? history_dout[63:32] : history_dout[31:0];

  always_comb begin
    if (cycle == 6'd2 && !pass[0]) begin
      sample_next = carried_sample;
    end else begin
      sample_next = {sample_word[27:16], sample_word[11:0]};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_operand <= '0;
      sample_operand <= '0;
    end else begin
      tap_operand <= cycle[0] ? tap_dout[31:0] : tap_dout[63:32];
      sample_operand <= sample_next;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_sample <= '0;
    end else if (cycle == 6'd4) begin
      carried_sample <= sample_operand;
    end
  end

  // PRODUCTS
  logic signed [15:0] tap_re;
  logic signed [15:0] tap_im;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [27:0] product_rr;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_ri;
  logic signed [27:0] product_ir;

  assign tap_re = tap_operand[15:0];
  assign tap_im = tap_operand[31:16];
  assign sample_re = sample_operand[11:0];
  assign sample_im = sample_operand[23:12];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ri <= '0;
      product_ir <= '0;
    end else begin
      product_rr <= tap_re * sample_re;
      product_ii <= tap_im * sample_im;
      product_ri <= tap_re * sample_im;
      product_ir <= tap_im * sample_re;
    end
  end

  // ACCUMULATE
  // The product of tap 55 arrives at cycle 4, when the finished sum of the
  // previous pass is rounded into the lane sum.
  logic               first_product;
  logic signed [34:0] acc_re;
  logic signed [34:0] acc_im;
  logic signed [34:0] acc_re_base;
  logic signed [34:0] acc_im_base;

  assign first_product = (cycle == 6'd4);
  assign acc_re_base = first_product ? 35'sd0 : acc_re;
  assign acc_im_base = first_product ? 35'sd0 : acc_im;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= acc_re_base + 35'(product_rr) - 35'(product_ii);
      acc_im <= acc_im_base + 35'(product_ri) + 35'(product_ir);
    end
  end

  // LANE SUM
  function automatic logic [23:0] round_lane(input logic signed [34:0] value);
    logic signed [35:0] rounded;
    logic signed [29:0] shifted;
    rounded = 36'(value) + 36'sd32;
    shifted = 30'(rounded >>> 6);
    if (shifted > 30'sd8388607) begin
      return 24'h7FFFFF;
    end else if (shifted < -30'sd8388608) begin
      return 24'h800000;
    end else begin
      return shifted[23:0];
    end
  endfunction

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (first_product) begin
      sum_re <= round_lane(acc_re);
      sum_im <= round_lane(acc_im);
    end
  end

  // REGRESSOR AND HAND-OVER
  // The regressor of tap k is the sample two positions further along, so it
  // is the sample stream delayed by two cycles. The two oldest, m - 57 and
  // m - 56, left the window in earlier passes and are kept from the first
  // sample of each pass, which is also the sample handed to the next lane.
  logic [23:0] regressor_near;
  logic [23:0] regressor;
  logic [23:0] handover_prev;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_near <= '0;
      regressor <= '0;
    end else if (cycle == 6'd2) begin
      regressor_near <= handover;
      regressor <= handover_prev;
    end else begin
      regressor_near <= sample_operand;
      regressor <= regressor_near;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      handover <= '0;
      handover_prev <= '0;
    end else if (cycle == 6'd3) begin
      handover <= sample_operand;
      handover_prev <= handover;
    end
  end

  // UPDATE BUS
  // Lanes that are not served drive zero, so the half bus is an OR.
  logic serving;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
    end else if (cycle == 6'd2) begin
      serving <= serve;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_tap <= '0;
      update_regressor <= '0;
    end else begin
      update_tap <= serving ? tap_operand : '0;
      update_regressor <= serving ? regressor : '0;
    end
  end

  // SCHEDULE CHECKS
  // The lane clock is stopped during the datapath reset, so a simulation
  // that starts in reset may skip the reset values. pass_sync realigns the
  // counter, and the checks start with it.
  logic aligned;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (pass_sync) begin
      aligned <= 1'b1;
    end
  end

  always @(posedge lane_clk) begin
    if (rst_n && aligned) begin
      assert (cycle <= LAST_CYCLE)
        else $error("lane %0d: pass cycle out of range", LANE);
      assert (pass_sync == (cycle == LAST_CYCLE))
        else $error("lane %0d: pass_sync off the pass boundary", LANE);
      assert (!(tap_read_next && tap_write_next))
        else $error("lane %0d: tap bank read and write in one cycle", LANE);
      assert (!(history_read_next && history_write_next))
        else $error("lane %0d: history bank read and write in one cycle", LANE);
      if (accept) begin
        assert (return_index[0] == cycle[0])
          else $error("lane %0d: tap returned out of step", LANE);
      end
    end
  end

endmodule
