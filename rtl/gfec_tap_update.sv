// LMS update engine shared by all lanes, one tap a cycle.
module gfec_tap_update #(
  parameter int LANES = gfec_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,            // datapath reset
  input  logic [5:0]             phase,
  input  logic                   live,
  input  logic                   adapt_en,
  input  logic [3:0]             mu_train,
  input  logic [3:0]             mu_data,
  input  logic [15:0]            er_re,
  input  logic [15:0]            er_im,
  input  logic                   smp_train,
  input  logic                   smp_valid,
  input  logic                   y_muted,
  input  logic                   y_muted_valid,
  input  logic                   clear_point,
  output logic [LANES-1:0]       serve,
  output logic                   yhat_zero,        // freeze of the pass now in the adder tree
  input  logic [LANES-1:0][31:0] lane_tap,
  input  logic [LANES-1:0][23:0] lane_regressor,
  output logic [1:0]             return_valid,     // per half, top first
  output logic [1:0][2:0]        return_lane,
  output logic [1:0][5:0]        return_index,
  output logic [1:0][31:0]       return_tap
);

  localparam int TOP_LANES = (LANES + 1) / 2;
  localparam logic [8:0] FREEZE_PASSES = 9'd256;
  localparam logic [5:0] LAST_PHASE = 6'd55;
  localparam logic [5:0] PASS_END = 6'd11;   // last cycle of a pass
  localparam logic [5:0] ENGINE_TURN = 6'd16; // last product of the previous pass

  // REGISTER VALUES, TAKEN AT s = 0
  logic       adapt_taken;
  logic [3:0] mu_train_taken;
  logic [3:0] mu_data_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_taken <= 1'b0;
      mu_train_taken <= '0;
      mu_data_taken <= '0;
    end else if (phase == LAST_PHASE) begin
      adapt_taken <= adapt_en;
      mu_train_taken <= mu_train;
      mu_data_taken <= mu_data;
    end
  end

  // FLAGS OF THE RESIDUAL SAMPLE
  logic sample_train;
  logic sample_muted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_train <= 1'b0;
      sample_muted <= 1'b0;
    end else begin
      if (smp_valid) begin
        sample_train <= smp_train;
      end
      if (y_muted_valid) begin
        sample_muted <= y_muted;
      end
    end
  end

  // PASS BOOKKEEPING
  // passes_since_clear is m - c for the pass now reading its banks. It stops
  // at 256, the end of the freeze. The reset state stands for pass 0 of the
  // live start, so the first real pass counts as m - c = 1.
  logic                     clear_pending;
  logic [8:0]               passes_since_clear;
  logic [2:0]               served_lane;
  logic                     pass_end;
  logic                     restart_count;
  logic [2:0]               next_lane;

  assign pass_end = live && (phase == PASS_END);
  assign restart_count = clear_pending || clear_point;
  assign next_lane = restart_count ? 3'd0 : (served_lane == 3'(LANES - 1)) ? 3'd0 : served_lane + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (pass_end) begin
      clear_pending <= 1'b0;
    end else if (clear_point) begin
      clear_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_since_clear <= '0;
      served_lane <= '0;
      serve <= '0;
      yhat_zero <= 1'b1;
    end else if (pass_end) begin
      yhat_zero <= (passes_since_clear < FREEZE_PASSES);
      if (restart_count) begin
        passes_since_clear <= '0;
      end else if (passes_since_clear < FREEZE_PASSES) begin
        passes_since_clear <= passes_since_clear + 9'd1;
      end
      served_lane <= next_lane;
      for (int lane = 0; lane < LANES; lane++) begin
        serve[lane] <= (next_lane == 3'(lane));
      end
    end
  end

  // STEP AND MODE OF THE PASS
  // Loaded at the edge where the first tap of the pass reaches the
  // multipliers, and the last tap of the previous pass has left them.
  function automatic logic [15:0] scale(input logic [15:0] value, input logic [3:0] exponent);
    logic signed [16:0] biased;
    if (exponent == 4'd0) begin
      return value;
    end
    biased = 17'(signed'(value)) + (17'sd1 <<< (exponent - 4'd1));
    return 16'(biased >>> exponent);
  endfunction

  logic        [3:0]  exponent;
  logic signed [15:0] me_re;
  logic signed [15:0] me_im;
  logic               mode_zero;
  logic               mode_write;
  logic        [2:0]  mode_lane;
  logic        [5:0]  bus_index;
  logic               engine_turn;
  logic               in_freeze;

  assign exponent = sample_train ? mu_train_taken : mu_data_taken;
  assign engine_turn = live && (phase == ENGINE_TURN);
  assign in_freeze = passes_since_clear < FREEZE_PASSES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_re <= '0;
      me_im <= '0;
      mode_zero <= 1'b0;
      mode_write <= 1'b0;
      mode_lane <= '0;
    end else if (engine_turn) begin
      me_re <= scale(er_re, exponent);
      me_im <= scale(er_im, exponent);
      mode_zero <= in_freeze;
      mode_write <= in_freeze || (adapt_taken && !sample_muted);
      mode_lane <= served_lane;
    end else if (!live) begin
      mode_write <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_index <= '0;
    end else if (engine_turn) begin
      bus_index <= 6'd55;
    end else begin
      bus_index <= bus_index - 6'd1;
    end
  end

  // HALF BUSES
  logic [31:0] top_tap;
  logic [23:0] top_regressor;
  logic [31:0] bottom_tap;
  logic [23:0] bottom_regressor;
  logic [31:0] top_tap_or;
  logic [23:0] top_regressor_or;
  logic [31:0] bottom_tap_or;
  logic [23:0] bottom_regressor_or;

  always_comb begin
    top_tap_or = '0;
    top_regressor_or = '0;
    bottom_tap_or = '0;
    bottom_regressor_or = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < TOP_LANES) begin
        top_tap_or = top_tap_or | lane_tap[lane];
        top_regressor_or = top_regressor_or | lane_regressor[lane];
      end else begin
        bottom_tap_or = bottom_tap_or | lane_tap[lane];
        bottom_regressor_or = bottom_regressor_or | lane_regressor[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_tap <= '0;
      top_regressor <= '0;
      bottom_tap <= '0;
      bottom_regressor <= '0;
    end else begin
      top_tap <= top_tap_or;
      top_regressor <= top_regressor_or;
      bottom_tap <= bottom_tap_or;
      bottom_regressor <= bottom_regressor_or;
    end
  end

  // PRODUCTS
  logic        [31:0] tap_in;
  logic        [23:0] regressor_in;
  logic signed [11:0] regressor_re;
  logic signed [11:0] regressor_im;
  logic signed [27:0] product_rr;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_ir;
  logic signed [27:0] product_ri;
  logic        [31:0] tap_products;
  logic        [5:0]  index_products;
  logic        [2:0]  lane_products;
  logic               zero_products;
  logic               write_products;

  assign tap_in = top_tap | bottom_tap;
  assign regressor_in = top_regressor | bottom_regressor;
  assign regressor_re = regressor_in[11:0];
  assign regressor_im = regressor_in[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rr <= '0;
      product_ii <= '0;
      product_ir <= '0;
      product_ri <= '0;
      tap_products <= '0;
      index_products <= '0;
      lane_products <= '0;
      zero_products <= 1'b0;
      write_products <= 1'b0;
    end else begin
      product_rr <= me_re * regressor_re;
      product_ii <= me_im * regressor_im;
      product_ir <= me_im * regressor_re;
      product_ri <= me_re * regressor_im;
      tap_products <= tap_in;
      index_products <= bus_index;
      lane_products <= mode_lane;
      zero_products <= mode_zero;
      write_products <= mode_write;
    end
  end

  // STEP
  logic signed [28:0] update_re;
  logic signed [28:0] update_im;
  logic signed [16:0] step_re;
  logic signed [16:0] step_im;
  logic        [31:0] tap_step;
  logic        [5:0]  index_step;
  logic        [2:0]  lane_step;
  logic               zero_step;
  logic               write_step;

  assign update_re = 29'(product_rr) + 29'(product_ii);
  assign update_im = 29'(product_ir) - 29'(product_ri);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_re <= '0;
      step_im <= '0;
      tap_step <= '0;
      index_step <= '0;
      lane_step <= '0;
      zero_step <= 1'b0;
      write_step <= 1'b0;
    end else begin
      step_re <= 17'((update_re + 29'sd2048) >>> 12);
      step_im <= 17'((update_im + 29'sd2048) >>> 12);
      tap_step <= tap_products;
      index_step <= index_products;
      lane_step <= lane_products;
      zero_step <= zero_products;
      write_step <= write_products;
    end
  end

  // NEW TAP
  function automatic logic [15:0] add_step(input logic [15:0] tap, input logic signed [16:0] step);
    logic signed [17:0] total;
    total = 18'(signed'(tap)) + 18'(step);
    if (total > 18'sd32767) begin
      return 16'h7FFF;
    end else if (total < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return total[15:0];
    end
  endfunction

  logic [31:0] tap_new;
  logic [5:0]  index_new;
  logic [2:0]  lane_new;
  logic        write_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_new <= '0;
      index_new <= '0;
      lane_new <= '0;
      write_new <= 1'b0;
    end else begin
      tap_new <= zero_step ? 32'd0 : {add_step(tap_step[31:16], step_im), add_step(tap_step[15:0], step_re)};
      index_new <= index_step;
      lane_new <= lane_step;
      write_new <= write_step;
    end
  end

  // RETURN BUSES
  logic lane_in_top;

  assign lane_in_top = (lane_new < 3'(TOP_LANES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_lane <= '0;
      return_index <= '0;
      return_tap <= '0;
    end else begin
      return_valid[0] <= write_new && lane_in_top;
      return_valid[1] <= write_new && !lane_in_top;
      for (int half = 0; half < 2; half++) begin
        return_lane[half] <= lane_new;
        return_index[half] <= index_new;
        return_tap[half] <= tap_new;
      end
    end
  end

  // SCHEDULE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (phase <= LAST_PHASE);
      assert (served_lane < 3'(LANES))
        else $error("served lane out of range");
      assert ((serve & (serve - 1'b1)) == '0)
        else $error("more than one lane served");
      assert (!((|top_tap || |top_regressor) && (|bottom_tap || |bottom_regressor)))
        else $error("both halves on the update bus");
    end
  end

endmodule
