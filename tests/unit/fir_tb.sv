// Unit testbench for the FIR lanes, the update engine and the adder tree.
module fir_tb;

  import gfec_pkg::*;

  localparam int TAPS = 56 * LANES;
  localparam int SAMPLES = 900;
  localparam int HISTORY = 1024;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rst_dp_n = 1'b1;
  logic live = 1'b0;

  always #4.36 clk = !clk;

  // PHASE AND PASS SYNC
  logic [5:0] phase;
  logic       word_clk;
  logic       iq_sel;
  logic       pass_sync;

  gfec_word_timer u_word_timer (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .phase    (phase),
    .word_clk (word_clk),
    .iq_sel   (iq_sel)
  );

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      pass_sync <= 1'b0;
    end else begin
      pass_sync <= (phase == 6'd10);
    end
  end

  // STIMULUS SIGNALS
  logic [BIST_BUS_W-1:0] bist_bus = '0;
  logic [23:0]  lane0_sample = '0;
  logic [15:0]  er_re = '0;
  logic [15:0]  er_im = '0;
  logic         smp_train = 1'b0;
  logic         smp_valid = 1'b0;
  logic         y_muted = 1'b0;
  logic         y_muted_valid = 1'b0;
  logic         clear_point = 1'b0;
  logic         adapt_en = 1'b0;
  logic [3:0]   mu_train = 4'd0;
  logic [3:0]   mu_data = 4'd0;

  // DESIGN
  logic [LANES-1:0][23:0] handover;
  logic [LANES-1:0]       serve;
  logic [LANES-1:0][31:0] update_tap;
  logic [LANES-1:0][23:0] update_regressor;
  logic [1:0]             return_valid;
  logic [1:0][2:0]        return_lane;
  logic [1:0][5:0]        return_index;
  logic [1:0][31:0]       return_tap;
  logic [LANES-1:0][23:0] sum_re;
  logic [LANES-1:0][23:0] sum_im;
  logic [2*LANES-1:0]     bist_fail;
  logic                   yhat_zero;
  logic [25:0]            yhat_re;
  logic [25:0]            yhat_im;

  localparam int TOP_LANES = (LANES + 1) / 2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int HALF = (lane < TOP_LANES) ? 0 : 1;

    gfec_fir_lane #(.LANE(lane)) u_lane (
      .clk               (clk),
      .rst_n             (rst_dp_n),
      .core_rst_n        (core_rst_n),
      .live              (live),
      .test_en           (1'b0),
      .pass_sync         (pass_sync),
      .in_sample         ((lane == 0) ? lane0_sample : handover[(lane == 0) ? 0 : lane - 1]),
      .handover          (handover[lane]),
      .serve             (serve[lane]),
      .update_tap        (update_tap[lane]),
      .update_regressor  (update_regressor[lane]),
      .return_valid      (return_valid[HALF]),
      .return_lane       (return_lane[HALF]),
      .return_index      (return_index[HALF]),
      .return_tap        (return_tap[HALF]),
      .sum_re            (sum_re[lane]),
      .sum_im            (sum_im[lane]),
      .bist_bus          (bist_bus),
      .tap_bist_fail     (bist_fail[2 * lane]),
      .history_bist_fail (bist_fail[2 * lane + 1])
    );
  end

  gfec_tap_update u_tap_update (
    .clk            (clk),
    .rst_n          (rst_dp_n),
    .phase          (phase),
    .live           (live),
    .adapt_en       (adapt_en),
    .mu_train       (mu_train),
    .mu_data        (mu_data),
    .er_re          (er_re),
    .er_im          (er_im),
    .smp_train      (smp_train),
    .smp_valid      (smp_valid),
    .y_muted        (y_muted),
    .y_muted_valid  (y_muted_valid),
    .clear_point    (clear_point),
    .serve          (serve),
    .yhat_zero      (yhat_zero),
    .lane_tap       (update_tap),
    .lane_regressor (update_regressor),
    .return_valid   (return_valid),
    .return_lane    (return_lane),
    .return_index   (return_index),
    .return_tap     (return_tap)
  );

  gfec_fir_sum u_fir_sum (
    .clk       (clk),
    .rst_n     (rst_dp_n),
    .phase     (phase),
    .lane_re   (sum_re),
    .lane_im   (sum_im),
    .yhat_zero (yhat_zero),
    .yhat_re   (yhat_re),
    .yhat_im   (yhat_im)
  );

  // REFERENCE MODEL
  // Arithmetic as the number formats of the specification state it.
  function automatic longint rnd(input longint value, input int bits);
    if (bits == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  int     tap_re [TAPS];
  int     tap_im [TAPS];
  int     z_re [HISTORY];     // lane 0 input for the pass of yhat(m), m >= 1
  int     z_im [HISTORY];
  int     e_re [HISTORY];     // residual of sample n
  int     e_im [HISTORY];
  bit     train [HISTORY];
  bit     muted [HISTORY];
  longint expect_re [HISTORY];
  longint expect_im [HISTORY];
  int     clear_sample = 0;
  int     lane_clips = 0;
  int     tap_clips = 0;
  int     updates = 0;
  int     skips = 0;
  bit     adapt_model = 1'b0;
  int     mu_train_model = 0;
  int     mu_data_model = 0;

  function automatic int z_at(input int m, input bit imag);
    if (m < 1) begin
      return 0;
    end
    return imag ? z_im[m] : z_re[m];
  endfunction

  task automatic model_pass(input int m);
    longint acc_re;
    longint acc_im;
    longint lane_re;
    longint lane_im;
    longint total_re;
    longint total_im;
    longint me_re;
    longint me_im;
    longint update_re;
    longint update_im;
    int     lane;
    int     since;
    int     exponent;
    int     y_re;
    int     y_im;

    since = m - clear_sample;

    total_re = 0;
    total_im = 0;
    for (int l = 0; l < LANES; l++) begin
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < 56; k++) begin
        y_re = z_at(m - 56 * l - k, 1'b0);
        y_im = z_at(m - 56 * l - k, 1'b1);
        acc_re += longint'(tap_re[56 * l + k]) * y_re - longint'(tap_im[56 * l + k]) * y_im;
        acc_im += longint'(tap_re[56 * l + k]) * y_im + longint'(tap_im[56 * l + k]) * y_re;
      end
      lane_re = sat(rnd(acc_re, 6), 24);
      lane_im = sat(rnd(acc_im, 6), 24);
      if (lane_re != rnd(acc_re, 6) || lane_im != rnd(acc_im, 6)) begin
        lane_clips = lane_clips + 1;
      end
      total_re += lane_re;
      total_im += lane_im;
    end
    expect_re[m] = (since < 256) ? 0 : total_re;
    expect_im[m] = (since < 256) ? 0 : total_im;

    lane = since % LANES;
    if (since < 256) begin
      for (int k = 0; k < 56; k++) begin
        tap_re[56 * lane + k] = 0;
        tap_im[56 * lane + k] = 0;
      end
    end else if (!adapt_model || muted[m - 2]) begin
      skips = skips + 1;
    end else begin
      updates = updates + 1;
      exponent = train[m - 2] ? mu_train_model : mu_data_model;
      me_re = rnd(e_re[m - 2], exponent);
      me_im = rnd(e_im[m - 2], exponent);
      for (int k = 0; k < 56; k++) begin
        y_re = z_at(m - 2 - 56 * lane - k, 1'b0);
        y_im = z_at(m - 2 - 56 * lane - k, 1'b1);
        update_re = me_re * y_re + me_im * y_im;
        update_im = me_im * y_re - me_re * y_im;
        if (sat(tap_re[56 * lane + k] + rnd(update_re, 12), 16) != tap_re[56 * lane + k] + rnd(update_re, 12)) begin
          tap_clips = tap_clips + 1;
        end
        tap_re[56 * lane + k] = int'(sat(tap_re[56 * lane + k] + rnd(update_re, 12), 16));
        tap_im[56 * lane + k] = int'(sat(tap_im[56 * lane + k] + rnd(update_im, 12), 16));
      end
    end
  endtask

  // TEST PLAN
  // Samples are counted from the live start. Adaptation is off at first,
  // runs with large steps from sample 300, CLEAR hits sample 420, and from
  // sample 760 the taps are held to check plain filtering.
  bit  filled = 1'b0;
  int  errors = 0;
  int  checked = 0;
  int  served_checked = 0;
  int  period = -1;
  int  seed = 1;
  int  full_scale_from = 700;

  function automatic bit adapt_at(input int n);
    return (n >= 300 && n < 760);
  endfunction

  function automatic int mu_train_at(input int n);
    return ((n / 64) % 2 == 0) ? 1 : 2;
  endfunction

  function automatic int mu_data_at(input int n);
    return ((n / 80) % 2 == 0) ? 3 : 4;
  endfunction

  function automatic bit clear_at(input int n);
    return (n == 420);
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int next_random(input int bits);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state >> (32 - bits)) - (1 << (bits - 1));
  endfunction

  initial begin
    for (int n = 0; n < HISTORY; n++) begin
      if (n >= full_scale_from && n < full_scale_from + 40) begin
        z_re[n] = (n % 2 == 0) ? -2048 : 2047;
        z_im[n] = -2048;
      end else begin
        z_re[n] = next_random(12);
        z_im[n] = next_random(12);
      end
      e_re[n] = next_random(16);
      e_im[n] = next_random(16);
      train[n] = (n % 96) < 30;
      muted[n] = (n % 37) == 5;
    end
  end

  // A deliberately wrong residual for one sample, to see the check fail
  function automatic int driven_e_re(input int n);
    if ($test$plusargs("bad") && n == 700) begin
      return e_re[n] ^ 32'h1000;
    end
    return e_re[n];
  endfunction

  // ZERO FILL THROUGH THE BIST PORT
  task automatic zero_fill();
    bist_bus_t word;
    word = '0;
    @(posedge clk);
    word.en = 1'b1;
    bist_bus <= word;
    repeat (2) @(posedge clk);
    for (int address = 0; address < 64; address++) begin
      word.men = 1'b1;
      word.wen = 1'b1;
      word.addr = 9'(address);
      bist_bus <= word;
      @(posedge clk);
    end
    word.men = 1'b0;
    word.wen = 1'b0;
    bist_bus <= word;
    repeat (2) @(posedge clk);
    word.en = 1'b0;
    bist_bus <= word;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    #1;
    core_rst_n = 1'b0;
    rst_dp_n = 1'b0;
    repeat (4) @(posedge clk);
    core_rst_n <= 1'b1;
    zero_fill();
    rst_dp_n <= 1'b1;
    filled = 1'b1;
  end

  // DRIVERS AND CHECKS, PER PHASE
  always @(posedge clk) begin
    smp_valid <= 1'b0;
    y_muted_valid <= 1'b0;
    clear_point <= 1'b0;
    if (filled && phase == 6'd55) begin
      live <= 1'b1;
      period = period + 1;
    end
    if (filled) begin

      if (period >= 0 && period < SAMPLES) begin
        // REGISTER VALUES
        // The values of a period are set in the cycle before its s = 0. A
        // wrong value held for the s = 0 cycle alone must not be taken.
        if (phase == 6'd54) begin
          adapt_en <= adapt_at(period + 1);
          mu_train <= 4'(mu_train_at(period + 1));
          mu_data <= 4'(mu_data_at(period + 1));
        end

        if (phase == 6'd55) begin
          adapt_model = adapt_at(period);
          mu_train_model = mu_train_at(period);
          mu_data_model = mu_data_at(period);
          adapt_en <= !adapt_at(period);
          mu_train <= 4'd0;
          mu_data <= 4'd0;
        end

        if (phase == 6'd0) begin
          adapt_en <= adapt_at(period);
          mu_train <= 4'(mu_train_at(period));
          mu_data <= 4'(mu_data_at(period));
        end

        if (phase == 6'd55 && clear_at(period + 1)) begin
          clear_point <= 1'b1;
        end

        if (phase == 6'd5) begin
          lane0_sample <= {12'(z_im[period + 1]), 12'(z_re[period + 1])};
        end

        if (phase == 6'd11) begin
          if (clear_at(period + 1)) begin
            clear_sample = period + 1;
          end
          model_pass(period + 1);
        end

        if (phase == 6'd51) begin
          er_re <= 16'(driven_e_re(period));
          er_im <= 16'(e_im[period]);
        end

        if (phase == 6'd53) begin
          smp_train <= train[period];
          smp_valid <= 1'b1;
        end

        if (phase == 6'd2 && period >= 1) begin
          y_muted <= muted[period - 1];
          y_muted_valid <= 1'b1;
        end

        // The pass of yhat(m) serves lane (m - c) mod LANES
        if (phase == 6'd20) begin
          served_checked = served_checked + 1;
          if (serve != LANES'(1) << ((period + 1 - clear_sample) % LANES)) begin
            errors = errors + 1;
            $display("MISMATCH pass of yhat(%0d) serves %b", period + 1, serve);
          end
        end

        if (phase == 6'd25 && period >= 1) begin
          checked = checked + 1;
          if ($signed(yhat_re) != expect_re[period] || $signed(yhat_im) != expect_im[period]) begin
            errors = errors + 1;
            if (errors <= 10) begin
              $display("MISMATCH yhat(%0d) got %0d %0d expected %0d %0d", period,
                       $signed(yhat_re), $signed(yhat_im), expect_re[period], expect_im[period]);
            end
          end
        end
      end
    end
  end

  // SCHEDULE OF THE RESULT
  // yhat must hold from s = 21 of its period to s = 11 of the next.
  logic [25:0] yhat_held_re;
  logic [25:0] yhat_held_im;
  logic        holding = 1'b0;

  always @(posedge clk) begin
    if (live) begin
      if (phase == 6'd21) begin
        yhat_held_re <= yhat_re;
        yhat_held_im <= yhat_im;
        holding <= 1'b1;
      end else if (phase == 6'd12) begin
        holding <= 1'b0;
      end
      if (holding && (yhat_re != yhat_held_re || yhat_im != yhat_held_im)) begin
        $error("yhat changed inside its hold window at s = %0d", phase);
      end
    end
  end

  // END OF RUN
  logic [31:0] nonzero_taps;

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    wait (period == SAMPLES - 1 && phase == 6'd40);
    nonzero_taps = 0;
    for (int t = 0; t < TAPS; t++) begin
      if (tap_re[t] != 0 || tap_im[t] != 0) begin
        nonzero_taps = nonzero_taps + 1;
      end
    end
    $display("checked %0d samples and %0d served lanes, %0d mismatches, %0d of %0d model taps non-zero, bist_fail %b",
             checked, served_checked, errors, nonzero_taps, TAPS, bist_fail);
    $display("model: %0d updated passes, %0d skipped, %0d lane sums clipped, %0d tap components clipped",
             updates, skips, lane_clips, tap_clips);
    if (errors == 0 && checked > 800 && served_checked > 800 && nonzero_taps > TAPS / 2 && bist_fail == '0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
