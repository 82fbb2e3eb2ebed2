// Loop-delay search by normalised correlation, and the choice of D.
module gfec_delay_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  phase,
  input  logic        live,
  input  logic [11:0] x_re,
  input  logic [11:0] x_im,
  input  logic        x_valid,
  input  logic        lock,
  input  logic        smp_valid,
  input  logic        smp_window,
  input  logic        boundary_next,
  input  logic        y_muted,
  input  logic        y_muted_valid,
  input  logic        est_en,
  input  logic [9:0]  d_reg,
  input  logic [8:0]  est_lag_min,
  input  logic [8:0]  est_lag_max,
  input  logic [7:0]  est_guard,
  input  logic [7:0]  est_hold,
  input  logic        clear_req,
  output logic        est_rd_en,
  output logic [8:0]  est_rd_lag,
  input  logic [31:0] est_rd_data,
  input  logic        est_rd_valid,
  output logic [9:0]  d_cur,
  output logic        d_accepted,
  output logic        clear_point,
  output logic        d_changed,
  output logic [8:0]  est_peak
);

  localparam logic [5:0] LAST_PHASE = 6'd55;
  localparam logic [5:0] X_PHASE = 6'd51;
  localparam logic [5:0] READ_FIRST = 6'd8;
  localparam logic [5:0] DATA_FIRST = 6'd11;
  localparam logic [5:0] DATA_LAST = 6'd18;
  localparam logic [5:0] ADD_FIRST = 6'd14;
  localparam logic [5:0] ADD_LAST = 6'd21;
  localparam logic [9:0] DELAY_MIN = 10'(gfec_pkg::D_MIN);
  localparam logic [9:0] DELAY_MAX = 10'd512;
  localparam logic [8:0] LAG_MIN = 9'(gfec_pkg::D_MIN);
  localparam int STEPS = 30;

  // SAMPLE OF THE WINDOW
  // in_window holds the window flag of sample n through period n+1, when
  // its lags are read and accumulated. A window that begins while the engine
  // still works on the last one is skipped whole, because the lag ring can't
  // take its products while the engine clears it. Its lags are measured again
  // in the next window.
  logic in_window;
  logic window_start;
  logic window_end;
  logic window_skip;
  logic window_used;
  logic engine_busy;
  logic signed [11:0] x_hold_re;
  logic signed [11:0] x_hold_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= 1'b0;
      window_skip <= 1'b0;
      x_hold_re <= '0;
      x_hold_im <= '0;
    end else begin
      if (smp_valid) begin
        in_window <= smp_window;
      end
      if (window_start) begin
        window_skip <= engine_busy;
      end
      if (x_valid && live) begin
        x_hold_re <= x_re;
        x_hold_im <= x_im;
      end
    end
  end

  assign window_start = smp_valid && smp_window && !in_window;
  assign window_end = smp_valid && !smp_window && in_window && !window_skip;
  assign window_used = in_window && !window_skip;

  // SWEEP POSITION
  // The lag range is taken at s = 0, as the other register settings are.
  logic [8:0] lag_min_taken;
  logic [8:0] lag_max_taken;
  logic [8:0] lag_first;
  logic [8:0] lag_last;
  logic [8:0] base;
  logic [8:0] sweep_last;
  logic       sweep_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_min_taken <= LAG_MIN;
      lag_max_taken <= LAG_MIN;
    end else if (phase == LAST_PHASE || !live) begin
      lag_min_taken <= est_lag_min;
      lag_max_taken <= est_lag_max;
    end
  end

  assign lag_first = (lag_min_taken < LAG_MIN) ? LAG_MIN : lag_min_taken;
  assign lag_last = (lag_max_taken < lag_first) ? lag_first : lag_max_taken;

  // DELAY LINE READS
  logic [2:0] read_slot;
  logic [9:0] read_lag;
  logic       read_phase;

  assign read_slot = 3'(phase - (READ_FIRST - 6'd1));
  assign read_lag = {1'b0, base} + {7'd0, read_slot};
  assign read_phase = (phase >= READ_FIRST - 6'd1) && (phase <= READ_FIRST + 6'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_en <= 1'b0;
      est_rd_lag <= '0;
    end else begin
      est_rd_en <= window_used && read_phase && (read_lag <= {1'b0, sweep_last});
      est_rd_lag <= read_lag[8:0];
    end
  end

  // PRODUCTS
  // Products and their sums take a stage each to meet the core clock, so the
  // lags are added at s = 14 to 21, three cycles after their read data.
  logic signed [11:0] y_re;
  logic signed [11:0] y_im;
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ir;
  logic signed [23:0] product_ri;
  logic signed [23:0] square_r;
  logic signed [23:0] square_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re <= '0;
      y_im <= '0;
      product_rr <= '0;
      product_ii <= '0;
      product_ir <= '0;
      product_ri <= '0;
      square_r <= '0;
      square_i <= '0;
    end else begin
      if (est_rd_valid) begin
        y_re <= est_rd_data[11:0];
        y_im <= est_rd_data[27:16];
      end
      product_rr <= x_hold_re * y_re;
      product_ii <= x_hold_im * y_im;
      product_ir <= x_hold_im * y_re;
      product_ri <= x_hold_re * y_im;
      square_r <= y_re * y_re;
      square_i <= y_im * y_im;
    end
  end

  // SUMS
  logic signed [24:0] cross_re;
  logic signed [24:0] cross_im;
  logic [23:0]        energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_re <= '0;
      cross_im <= '0;
      energy <= '0;
    end else begin
      cross_re <= 25'(product_rr) + 25'(product_ii);
      cross_im <= 25'(product_ir) - 25'(product_ri);
      energy <= $unsigned(square_r) + $unsigned(square_i);
    end
  end

  // LAG ACCUMULATORS
  // The eight lags sit in a ring that turns once per sample while their
  // products arrive, and once per lag while the engine reads them. The head
  // is always the lag in work, and the engine refills the ring with zeros.
  logic signed [37:0] corr_re [8];
  logic signed [37:0] corr_im [8];
  logic        [35:0] power_y [8];
  logic               turn_add;
  logic               turn_clear;

  assign turn_add = window_used && (phase >= ADD_FIRST) && (phase <= ADD_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        corr_re[i] <= '0;
        corr_im[i] <= '0;
        power_y[i] <= '0;
      end
    end else if (turn_add || turn_clear) begin
      for (int i = 0; i < 7; i++) begin
        corr_re[i] <= corr_re[i + 1];
        corr_im[i] <= corr_im[i + 1];
        power_y[i] <= power_y[i + 1];
      end
      if (turn_add) begin
        corr_re[7] <= corr_re[0] + 38'(cross_re);
        corr_im[7] <= corr_im[0] + 38'(cross_im);
        power_y[7] <= power_y[0] + 36'(energy);
      end else begin
        corr_re[7] <= '0;
        corr_im[7] <= '0;
        power_y[7] <= '0;
      end
    end
  end

  // HEAD TERMS
  logic signed [29:0] head_re;
  logic signed [29:0] head_im;
  logic [29:0]        mag_re;
  logic [29:0]        mag_im;
  logic [27:0]        head_q;

  assign head_re = 30'(corr_re[0] >>> 8);
  assign head_im = 30'(corr_im[0] >>> 8);
  assign mag_re = head_re[29] ? 30'(-head_re) : head_re;
  assign mag_im = head_im[29] ? 30'(-head_im) : head_im;
  assign head_q = 28'(power_y[0] >> 8) + 28'd1;

  // SERIAL ENGINE
  // Each step adds one bit of two products, most significant first:
  // acc = 2 acc + a op_a, then acc = acc +/- b op_b. SQUARE forms P(m) in
  // 30 steps and COMPARE forms P(m) Q(b) - P(b) Q(m) in 30 more. The
  // 92-bit sum is too long for one cycle, so acc is a ring of four 23-bit
  // segments that each addition visits low segment first, with the carry
  // and the shifted-out bit held between cycles. A lag takes 484 cycles, so
  // eight lags end 69 samples after the window, before the miss check at
  // NULL_LEN + 17 can drop the lock.
  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SQUARE,
    SQUARED,
    COMPARE,
    COMPARED,
    NEXT,
    FINISH
  } engine_state_t;

  engine_state_t state;
  logic [2:0]  slot;
  logic [4:0]  step;
  logic [1:0]  segment;
  logic        second;                // adding b op_b
  logic        carry;
  logic        shift_bit;
  logic [91:0] acc;
  logic [60:0] op_a;
  logic [60:0] op_b;
  logic [29:0] bits_a;
  logic [29:0] bits_b;
  logic [60:0] best_p;
  logic [27:0] best_q;
  logic [8:0]  best_lag;
  logic        have_best;
  logic        discard;
  logic [9:0]  slot_lag;
  logic        subtract;
  logic [91:0] term;
  logic [22:0] term_part;
  logic [22:0] acc_part;
  logic [23:0] part_sum;
  logic        last_cycle;
  logic        sweep_done;

  assign slot_lag = {1'b0, base} + {7'd0, slot};
  assign subtract = second && (state == COMPARE);
  assign term = second ? (bits_b[29] ? 92'(op_b) : '0) : (bits_a[29] ? 92'(op_a) : '0);
  assign term_part = (segment == 2'd0) ? term[22:0] : (segment == 2'd1) ? term[45:23] : (segment == 2'd2) ? term[68:46] : term[91:69];
  assign acc_part = second ? acc[22:0] : {acc[21:0], (segment == 2'd0) ? 1'b0 : shift_bit};
  assign part_sum = {1'b0, acc_part} + {1'b0, subtract ? ~term_part : term_part} + 24'((segment == 2'd0) ? subtract : carry);
  assign last_cycle = second && (segment == 2'd3) && (step == 5'(STEPS - 1));
  assign turn_clear = state == NEXT;
  assign engine_busy = state != IDLE;
  assign sweep_done = {1'b0, base} + 10'd8 > {1'b0, sweep_last};

  // DECISION TERMS
  logic [8:0]  prev_peak;
  logic        prev_valid;
  logic [9:0]  d_est;
  logic        est_has;
  logic [9:0]  pending_d;
  logic        pending_valid;
  logic [9:0]  candidate;
  logic signed [11:0] hold_offset;
  logic signed [10:0] peak_step;
  logic        held;
  logic        agreed;

  assign candidate = ({1'b0, best_lag} >= {2'd0, est_guard} + DELAY_MIN) ? {1'b0, best_lag} - {2'd0, est_guard} : DELAY_MIN;
  assign hold_offset = $signed({3'd0, best_lag}) - $signed({2'd0, d_est}) - $signed({4'd0, est_guard});
  assign held = est_has && (hold_offset <= $signed({4'd0, est_hold})) && (-hold_offset <= $signed({4'd0, est_hold}));
  assign peak_step = $signed({2'd0, best_lag}) - $signed({2'd0, prev_peak});
  assign agreed = prev_valid && (peak_step >= -11'sd1) && (peak_step <= 11'sd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      step <= '0;
      acc <= '0;
      segment <= '0;
      second <= 1'b0;
      carry <= 1'b0;
      shift_bit <= 1'b0;
      op_a <= '0;
      op_b <= '0;
      bits_a <= '0;
      bits_b <= '0;
      best_p <= '0;
      best_q <= '0;
      best_lag <= '0;
      have_best <= 1'b0;
      discard <= 1'b0;
      base <= LAG_MIN;
      sweep_last <= LAG_MIN;
      sweep_new <= 1'b1;
      prev_peak <= '0;
      prev_valid <= 1'b0;
      pending_d <= DELAY_MIN;
      pending_valid <= 1'b0;
      est_peak <= '0;
    end else begin
      // Frames with a muted window sample are measured again
      if (y_muted_valid && y_muted && window_used) begin
        discard <= 1'b1;
      end

      if (window_start && sweep_new && !engine_busy) begin
        base <= lag_first;
        sweep_last <= lag_last;
        have_best <= 1'b0;
        sweep_new <= 1'b0;
      end

      case (state)
        IDLE: begin
          slot <= '0;
          if (window_end) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          step <= '0;
          segment <= '0;
          second <= 1'b0;
          acc <= '0;
          op_a <= 61'(mag_re);
          op_b <= 61'(mag_im);
          bits_a <= mag_re;
          bits_b <= mag_im;
          if (discard || slot_lag > {1'b0, sweep_last}) begin
            state <= NEXT;
          end else begin
            state <= SQUARE;
          end
        end

        SQUARE, COMPARE: begin
          acc <= {part_sum[22:0], acc[91:23]};
          carry <= part_sum[23];
          shift_bit <= acc[22];
          segment <= segment + 2'd1;
          if (segment == 2'd3) begin
            second <= !second;
          end
          if (segment == 2'd3 && second) begin
            bits_a <= bits_a << 1;
            bits_b <= bits_b << 1;
            step <= step + 5'd1;
          end
          if (last_cycle) begin
            state <= (state == SQUARE) ? SQUARED : COMPARED;
          end
        end

        SQUARED: begin
          if (have_best) begin
            step <= '0;
            acc <= '0;
            op_a <= acc[60:0];
            op_b <= best_p;
            bits_a <= 30'(best_q);
            bits_b <= 30'(head_q);
            state <= COMPARE;
          end else begin
            best_p <= acc[60:0];
            best_q <= head_q;
            best_lag <= slot_lag[8:0];
            have_best <= 1'b1;
            state <= NEXT;
          end
        end

        COMPARED: begin
          if (!acc[91] && acc != '0) begin
            best_p <= op_a;
            best_q <= head_q;
            best_lag <= slot_lag[8:0];
          end
          state <= NEXT;
        end

        NEXT: begin
          slot <= slot + 3'd1;
          state <= (slot == 3'd7) ? FINISH : LOAD;
        end

        FINISH: begin
          discard <= 1'b0;
          state <= IDLE;
          if (!discard && lock) begin
            if (sweep_done) begin
              est_peak <= best_lag;
              prev_peak <= best_lag;
              prev_valid <= 1'b1;
              sweep_new <= 1'b1;
              if (!held && agreed) begin
                pending_d <= candidate;
                pending_valid <= 1'b1;
              end
            end else begin
              base <= base + 9'd8;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A lost lock restarts the search from its first lag
      if (!lock) begin
        sweep_new <= 1'b1;
        prev_valid <= 1'b0;
        pending_valid <= 1'b0;
      end

      if (phase == LAST_PHASE && live && pending_valid && boundary_next && lock) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // DELAY IN USE
  // D is chosen at every s = 0, so a write that leaves D unchanged makes no
  // clear point. While the datapath is not live D follows its source at once.
  logic       apply;
  logic       use_est;
  logic [9:0] d_est_next;
  logic [9:0] d_reg_clamped;
  logic [9:0] d_next;
  logic       clear_pending;

  assign apply = live && pending_valid && boundary_next && lock;
  assign d_est_next = apply ? pending_d : d_est;
  assign use_est = est_en && (est_has || apply);
  assign d_reg_clamped = (d_reg < DELAY_MIN) ? DELAY_MIN : (d_reg > DELAY_MAX) ? DELAY_MAX : d_reg;
  assign d_next = use_est ? d_est_next : d_reg_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_est <= DELAY_MIN;
      est_has <= 1'b0;
      d_cur <= 10'd16;
      d_accepted <= 1'b0;
      clear_point <= 1'b0;
      d_changed <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      clear_point <= 1'b0;
      d_changed <= 1'b0;
      if (!live) begin
        clear_pending <= 1'b0;
        d_cur <= d_next;
        d_accepted <= !est_en || est_has;
      end else if (phase == LAST_PHASE) begin
        clear_pending <= 1'b0;
        d_cur <= d_next;
        d_accepted <= !est_en || est_has || apply;
        clear_point <= clear_pending || clear_req || (d_next != d_cur);
        d_changed <= d_next != d_cur;
        if (apply) begin
          d_est <= pending_d;
          est_has <= 1'b1;
        end
      end else if (clear_req) begin
        clear_pending <= 1'b1;
      end
    end
  end

  // SCHEDULE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (x_valid) begin
        assert (phase == X_PHASE);
      end
      if (est_rd_valid) begin
        assert ((phase >= DATA_FIRST) && (phase <= DATA_LAST));
      end
      assert (!(turn_add && state != IDLE));
      assert (!(window_end && state != IDLE));
    end
  end

endmodule
