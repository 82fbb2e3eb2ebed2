// Null detection, frame flywheel, lock and sample windows.
module gfec_frame_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  phase,
  input  logic        live,
  input  logic [11:0] x_re,
  input  logic [11:0] x_im,
  input  logic        x_valid,
  input  logic [15:0] frame_len,       // units of 8 samples
  input  logic [11:0] null_len,
  input  logic [11:0] symbol_len,
  input  logic [2:0]  null_shift,
  output logic        lock,
  output logic        lock_gained,
  output logic        lock_lost,
  output logic        smp_valid,
  output logic        smp_train,
  output logic        smp_frame_start,
  output logic        smp_window,      // estimator window
  output logic        boundary_next    // the sample after next starts a locked frame
);

  localparam logic [5:0] LAST_PHASE = 6'd55;
  localparam logic [5:0] X_PHASE = 6'd51;
  localparam logic [22:0] POWER_MAX = 23'h7F_FFFF;
  localparam logic [11:0] RUN_MAX = 12'hFFF;
  localparam logic [1:0] MISS_LIMIT = 2'd3;

  // SETTINGS TAKEN AT S = 0
  logic [18:0] frame_samples;
  logic [11:0] null_samples;
  logic [2:0]  shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_samples <= '0;
      null_samples <= '0;
      shift <= '0;
    end else if (phase == LAST_PHASE) begin
      frame_samples <= {frame_len, 3'b000};
      null_samples <= null_len;
      shift <= null_shift;
    end
  end

  // STAGE 1: INSTANT POWER
  // The sum of squares reaches 2^23 only for two full-scale negative words.
  // It is clipped to 23 bits so that the short-term sum stays within 28 bits.
  logic signed [23:0] square_re;
  logic signed [23:0] square_im;
  logic [23:0] power_sum;
  logic [22:0] power;
  logic        stage1;

  assign square_re = $signed(x_re) * $signed(x_re);
  assign square_im = $signed(x_im) * $signed(x_im);
  assign power_sum = square_re + square_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      stage1 <= 1'b0;
    end else begin
      stage1 <= x_valid && live;
      if (x_valid && live) begin
        power <= power_sum[23] ? POWER_MAX : power_sum[22:0];
      end
    end
  end

  // STAGE 2: POWER AVERAGES
  logic [27:0] short_acc;
  logic [34:0] long_acc;
  logic        stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_acc <= '0;
      long_acc <= '0;
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
      if (stage1) begin
        short_acc <= short_acc + 28'(power) - 28'(short_acc >> 5);
        long_acc <= long_acc + 35'(power) - 35'(long_acc >> 12);
      end
    end
  end

  // PREDICTED POSITION
  // The frame counter is stable from stage 3 of one sample to stage 3 of
  // the next, so the position it predicts is registered in stage 1 and
  // its flags in stage 2.
  logic [18:0] frame_count;
  logic [19:0] count_plus;
  logic [11:0] dip_run;
  logic [18:0] predicted;

  assign count_plus = {1'b0, frame_count} + 20'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted <= '0;
    end else if (x_valid && live) begin
      predicted <= (count_plus >= {1'b0, frame_samples}) ? 19'd0 : count_plus[18:0];
    end
  end

  logic [19:0] predicted_wide;
  logic [19:0] null_wide;
  logic        predicted_near;
  logic        predicted_check;
  logic        predicted_train;
  logic        predicted_window;
  logic        predicted_start;
  logic        predicted_ahead;
  logic        null_start;
  logic        null_ahead;
  logic        run_long;

  assign predicted_wide = {1'b0, predicted};
  assign null_wide = {8'd0, null_samples};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_near <= 1'b0;
      predicted_check <= 1'b0;
      predicted_train <= 1'b0;
      predicted_window <= 1'b0;
      predicted_start <= 1'b0;
      predicted_ahead <= 1'b0;
      null_start <= 1'b0;
      null_ahead <= 1'b0;
      run_long <= 1'b0;
    end else if (stage1) begin
      predicted_near <= (predicted_wide + 20'd16 >= null_wide) && (predicted_wide <= null_wide + 20'd16);
      predicted_check <= predicted_wide == null_wide + 20'd17;
      predicted_train <= predicted_wide < null_wide;
      predicted_window <= (predicted >= 19'd64) && (predicted_wide + 20'd64 < null_wide);
      predicted_start <= predicted == 19'd0;
      predicted_ahead <= predicted_wide + 20'd2 == {1'b0, frame_samples};
      null_start <= null_samples == 12'd0;
      null_ahead <= null_wide + 20'd2 == {1'b0, frame_samples};
      run_long <= dip_run >= {1'b0, null_samples[11:1]};
    end
  end

  // STAGE 3: DIP, NULL END, FLYWHEEL AND LOCK
  logic        dip;
  logic        null_end;
  logic        null_taken;
  logic        armed;
  logic        hit;
  logic [1:0]  misses;
  logic        lock_next;
  logic [29:0] short_scaled;

  assign short_scaled = 30'(short_acc >> 5) << shift;
  assign dip = short_scaled < 30'(long_acc >> 12);
  assign null_end = !dip && run_long;
  assign null_taken = null_end && (!lock || predicted_near);

  always_comb begin
    lock_next = lock;
    if (!lock && null_end && armed && predicted_near) begin
      lock_next = 1'b1;
    end
    if (lock && !null_end && predicted_check && !hit && misses == MISS_LIMIT) begin
      lock_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '1;
      dip_run <= '0;
      armed <= 1'b0;
      hit <= 1'b0;
      misses <= '0;
      lock <= 1'b0;
      lock_gained <= 1'b0;
      lock_lost <= 1'b0;
      smp_valid <= 1'b0;
      smp_train <= 1'b0;
      smp_frame_start <= 1'b0;
      smp_window <= 1'b0;
      boundary_next <= 1'b0;
    end else begin
      smp_valid <= stage2;
      lock_gained <= stage2 && !lock && lock_next;
      lock_lost <= stage2 && lock && !lock_next;
      if (stage2) begin
        lock <= lock_next;

        if (dip) begin
          dip_run <= (dip_run == RUN_MAX) ? RUN_MAX : dip_run + 12'd1;
        end else begin
          dip_run <= '0;
        end

        if (null_taken) begin
          frame_count <= {7'd0, null_samples};
        end else begin
          frame_count <= predicted;
        end

        // Search and acquisition
        if (!lock && null_end) begin
          armed <= 1'b1;
        end

        // Tracking and misses
        if (lock_next && null_taken) begin
          hit <= 1'b1;
        end
        if (lock && !null_end && predicted_check) begin
          hit <= 1'b0;
          if (hit) begin
            misses <= '0;
          end else if (misses == MISS_LIMIT) begin
            misses <= '0;
            armed <= 1'b0;
          end else begin
            misses <= misses + 2'd1;
          end
        end

        // Sample flags
        if (null_taken) begin
          smp_train <= 1'b0;
          smp_frame_start <= null_start;
          smp_window <= 1'b0;
          boundary_next <= lock_next && null_ahead;
        end else begin
          smp_train <= lock_next && predicted_train;
          smp_frame_start <= predicted_start;
          smp_window <= lock_next && predicted_window;
          boundary_next <= lock_next && predicted_ahead;
        end
      end
    end
  end

  // SCHEDULE CHECKS
  always @(posedge clk) begin
    if (rst_n && x_valid) begin
      assert (phase == X_PHASE);
    end
  end

endmodule
