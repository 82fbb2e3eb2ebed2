// Unit testbench of frame timing and the loop-delay estimator.
`timescale 1ns / 1ps
module gfec_frame_tb;

  localparam int MAX_SAMPLES = 65536;
  localparam int FRAME_SAMPLES = 2048;

  // CLOCK, RESET AND SCHEDULE
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [5:0] phase = '0;
  logic       live = 1'b0;
  int         sample = -1;            // sample of the current period
  longint     cycle = 0;

  always #4.36 clk = ~clk;

  // SETTINGS
  logic [15:0] frame_len = 16'd256;
  logic [11:0] null_len = 12'd128;
  logic [11:0] symbol_len = 12'd120;
  logic [2:0]  null_shift = 3'd1;
  logic        est_en = 1'b1;
  logic [9:0]  d_reg = 10'd16;
  logic [8:0]  est_lag_min = 9'd2;
  logic [8:0]  est_lag_max = 9'd33;
  logic [7:0]  est_guard = 8'd16;
  logic [7:0]  est_hold = 8'd8;
  logic        clear_req = 1'b0;

  // STIMULUS STATE
  logic [11:0] x_re = '0;
  logic [11:0] x_im = '0;
  logic        x_valid = 1'b0;
  logic        y_muted = 1'b0;
  logic        y_muted_valid = 1'b0;
  logic [31:0] est_rd_data = '0;
  logic        est_rd_valid = 1'b0;

  // DUT OUTPUTS
  logic       lock;
  logic       lock_gained;
  logic       lock_lost;
  logic       smp_valid;
  logic       smp_train;
  logic       smp_frame_start;
  logic       smp_window;
  logic       boundary_next;
  logic       est_rd_en;
  logic [8:0] est_rd_lag;
  logic [9:0] d_cur;
  logic       d_accepted;
  logic       clear_point;
  logic       d_changed;
  logic [8:0] est_peak;

  gfec_frame_timing u_frame (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .live            (live),
    .x_re            (x_re),
    .x_im            (x_im),
    .x_valid         (x_valid),
    .frame_len       (frame_len),
    .null_len        (null_len),
    .symbol_len      (symbol_len),
    .null_shift      (null_shift),
    .lock            (lock),
    .lock_gained     (lock_gained),
    .lock_lost       (lock_lost),
    .smp_valid       (smp_valid),
    .smp_train       (smp_train),
    .smp_frame_start (smp_frame_start),
    .smp_window      (smp_window),
    .boundary_next   (boundary_next)
  );

  gfec_delay_estimator u_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .live          (live),
    .x_re          (x_re),
    .x_im          (x_im),
    .x_valid       (x_valid),
    .lock          (lock),
    .smp_valid     (smp_valid),
    .smp_window    (smp_window),
    .boundary_next (boundary_next),
    .y_muted       (y_muted),
    .y_muted_valid (y_muted_valid),
    .est_en        (est_en),
    .d_reg         (d_reg),
    .est_lag_min   (est_lag_min),
    .est_lag_max   (est_lag_max),
    .est_guard     (est_guard),
    .est_hold      (est_hold),
    .clear_req     (clear_req),
    .est_rd_en     (est_rd_en),
    .est_rd_lag    (est_rd_lag),
    .est_rd_data   (est_rd_data),
    .est_rd_valid  (est_rd_valid),
    .d_cur         (d_cur),
    .d_accepted    (d_accepted),
    .clear_point   (clear_point),
    .d_changed     (d_changed),
    .est_peak      (est_peak)
  );

  // TEST SELECTION
  string test_name = "frame";
  int    errors = 0;
  int    null_first = 1500;          // first sample of the first null
  int    null_length = 128;          // nulls as sent
  int    null_frames = 1000;         // frames that carry a null
  int    echo_table [8];             // echo delay of each sweep
  int    mute_frame = -1;            // locked frame with one muted window sample
  int    sweep_frames = 4;
  bit    echo_on = 1'b1;

  // SIGNAL AND REFERENCE ARRAYS
  int signed y_re_at [MAX_SAMPLES];
  int signed y_im_at [MAX_SAMPLES];
  bit        muted_at [MAX_SAMPLES];
  bit        exp_lock [MAX_SAMPLES];
  bit        exp_gained [MAX_SAMPLES];
  bit        exp_lost [MAX_SAMPLES];
  bit        exp_train [MAX_SAMPLES];
  bit        exp_start [MAX_SAMPLES];
  bit        exp_window [MAX_SAMPLES];
  bit        exp_next [MAX_SAMPLES];
  int        locked_frame_at [MAX_SAMPLES];

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL sample %0d phase %0d: %s", sample, phase, text);
  endtask

  // REFERENCE OF THE FRAME RULES
  longint ref_short = 0;
  longint ref_long = 0;
  int     ref_run = 0;
  int     ref_f = -1;
  bit     ref_lock = 0;
  bit     ref_armed = 0;
  bit     ref_hit = 0;
  int     ref_misses = 0;
  int     ref_locked_frames = 0;

  task automatic reference_sample(input int n, input int xr, input int xi);
    int     frame_total;
    int     nl;
    longint power;
    bit     dip;
    bit     null_end;
    int     predicted;
    bit     near;
    frame_total = int'(frame_len) * 8;
    nl = int'(null_len);
    power = longint'(xr * xr) + longint'(xi * xi);
    if (power > 64'h7F_FFFF) power = 64'h7F_FFFF;
    ref_short = ref_short + power - (ref_short >> 5);
    ref_long = ref_long + power - (ref_long >> 12);
    dip = ((ref_short >> 5) << null_shift) < (ref_long >> 12);
    null_end = !dip && ref_run >= nl / 2;
    ref_run = dip ? ((ref_run == 4095) ? 4095 : ref_run + 1) : 0;
    predicted = (ref_f + 1 >= frame_total) ? 0 : ref_f + 1;
    near = (predicted >= nl - 16) && (predicted <= nl + 16);
    exp_gained[n] = 0;
    exp_lost[n] = 0;
    if (!ref_lock) begin
      if (null_end) begin
        if (ref_armed && near) begin
          ref_lock = 1;
          ref_hit = 1;
          exp_gained[n] = 1;
        end
        ref_armed = 1;
        ref_f = nl;
      end else begin
        ref_f = predicted;
      end
    end else if (null_end && near) begin
      ref_f = nl;
      ref_hit = 1;
    end else begin
      ref_f = predicted;
      if (predicted == nl + 17) begin
        if (ref_hit) begin
          ref_misses = 0;
        end else if (ref_misses == 3) begin
          ref_misses = 0;
          ref_lock = 0;
          ref_armed = 0;
          exp_lost[n] = 1;
        end else begin
          ref_misses++;
        end
        ref_hit = 0;
      end
    end
    if (ref_lock && ref_f == 0) ref_locked_frames++;
    locked_frame_at[n] = ref_locked_frames;
    exp_lock[n] = ref_lock;
    exp_train[n] = ref_lock && (ref_f < nl);
    exp_start[n] = ref_f == 0;
    exp_window[n] = ref_lock && (ref_f >= 64) && (ref_f < nl - 64);
    exp_next[n] = ref_lock && (ref_f + 2 == frame_total);
  endtask

  // SIGNAL SOURCE
  // Symbols are QPSK at 600, so the power is flat outside the null. x holds
  // half of y at the echo delay of the current sweep, plus the off-air part.
  function automatic bit in_null(input int n);
    int offset;
    if (n < null_first) return 0;
    offset = (n - null_first) % FRAME_SAMPLES;
    return (offset < null_length) && ((n - null_first) / FRAME_SAMPLES < null_frames);
  endfunction

  function automatic int echo_delay(input int n);
    int sweep;
    sweep = (locked_frame_at[n] - 1) / sweep_frames;
    if (sweep < 0) sweep = 0;
    if (sweep > 7) sweep = 7;
    return echo_table[sweep];
  endfunction

  int unsigned seed = 32'h1234_5678;

  function automatic int next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return int'(seed >> 8);
  endfunction

  int signed next_re;
  int signed next_im;

  task automatic make_sample(input int n);
    int s_re;
    int s_im;
    int delay;
    int echo_re;
    int echo_im;
    y_re_at[n] = (next_random() % 1023) - 511;
    y_im_at[n] = (next_random() % 1023) - 511;
    s_re = in_null(n) ? 0 : (next_random() % 2 == 0 ? 600 : -600);
    s_im = in_null(n) ? 0 : (next_random() % 2 == 0 ? 600 : -600);
    // locked_frame_at of n is known only after the reference, so the
    // delay of the previous sample is used, which differs only at f = 0
    delay = echo_delay((n == 0) ? 0 : n - 1);
    echo_re = (echo_on && n - delay >= 0) ? y_re_at[n - delay] >>> 1 : 0;
    echo_im = (echo_on && n - delay >= 0) ? y_im_at[n - delay] >>> 1 : 0;
    next_re = s_re + echo_re;
    next_im = s_im + echo_im;
    reference_sample(n, next_re, next_im);
  endtask

  // SCHEDULE AND DRIVERS
  // The delay line model answers a read at s = 8 + i three cycles later,
  // as the delay line does.
  logic [31:0] read_pipe [3];
  logic        read_pipe_valid [3];

  function automatic logic [31:0] delay_word(input int n);
    logic [15:0] word_re;
    logic [15:0] word_im;
    if (n < 0) return '0;
    word_re = 16'(y_re_at[n]);
    word_im = 16'(y_im_at[n]);
    return {word_im, word_re};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      phase <= (phase == 6'd55) ? 6'd0 : phase + 6'd1;

      if (phase == 6'd55 && live) begin
        sample <= sample + 1;
      end

      // x of the sample: I at s = 22, Q at s = 50, valid at s = 51
      if (live && phase == 6'd21) begin
        make_sample(sample);
        x_re <= 12'(next_re);
      end
      if (live && phase == 6'd49) begin
        x_im <= 12'(next_im);
      end
      x_valid <= live && (phase == 6'd50);

      // mute report of the previous sample at s = 3
      y_muted_valid <= live && (phase == 6'd2) && (sample > 0);
      y_muted <= live && (phase == 6'd2) && (sample > 0) && muted_at[sample - 1];

      // delay line reads
      read_pipe[0] <= delay_word(sample - 1 - int'(est_rd_lag));
      read_pipe_valid[0] <= est_rd_en;
      read_pipe[1] <= read_pipe[0];
      read_pipe_valid[1] <= read_pipe_valid[0];
      est_rd_data <= read_pipe[1];
      est_rd_valid <= read_pipe_valid[1];
    end
  end

  // CHECKS OF EVERY SAMPLE
  int lock_sample = -1;
  int lost_sample = -1;
  int changes = 0;
  int change_sample [16];
  int change_value [16];
  int clear_points = 0;
  bit check_peaks = 1'b0;
  int peaks_checked = 0;

  always @(posedge clk) begin
    if (rst_n && live) begin
      if (est_rd_en) begin
        if (phase < 6'd8 || phase > 6'd15) fail("read outside its slots");
        if (est_rd_lag < est_lag_min || est_rd_lag > est_lag_max) fail($sformatf("read lag %0d out of range", est_rd_lag));
      end
      if (smp_valid) begin
        if (phase != 6'd54) fail("smp_valid off s = 54");
        if (lock !== exp_lock[sample]) fail($sformatf("lock %0b expected %0b", lock, exp_lock[sample]));
        if (lock_gained !== exp_gained[sample]) fail("lock_gained differs");
        if (lock_lost !== exp_lost[sample]) fail("lock_lost differs");
        if (smp_train !== exp_train[sample]) fail($sformatf("train %0b expected %0b", smp_train, exp_train[sample]));
        if (smp_frame_start !== exp_start[sample]) fail("frame start differs");
        if (smp_window !== exp_window[sample]) fail("window differs");
        if (boundary_next !== exp_next[sample]) fail("boundary_next differs");
        if (check_peaks && lock && exp_start[sample] && locked_frame_at[sample] > sweep_frames
            && (locked_frame_at[sample] - 1) % sweep_frames == 0) begin
          peaks_checked++;
          if (est_peak != 9'(echo_table[(locked_frame_at[sample] - 1) / sweep_frames - 1])) begin
            fail($sformatf("peak %0d in locked frame %0d", est_peak, locked_frame_at[sample]));
          end
        end
        if (lock_gained) lock_sample = sample;
        if (lock_lost) lost_sample = sample;
      end else if (lock_gained || lock_lost) begin
        fail("lock event without smp_valid");
      end
      if (clear_point) begin
        clear_points++;
        if (phase != 6'd0) fail("clear_point off s = 0");
      end
      if (d_changed) begin
        if (!clear_point) fail("d_changed without clear_point");
        if (changes < 16) begin
          change_sample[changes] = sample + 1;
          change_value[changes] = int'(d_cur);
        end
        changes++;
        $display("D %0d from sample %0d (locked frame %0d)", d_cur, sample + 1, locked_frame_at[sample - 1] + 1);
      end
    end
  end

  // SEQUENCES
  task automatic wait_samples(input int count);
    int target;
    target = sample + count;
    while (sample < target) @(posedge clk);
  endtask

  // Tasks act 1 ns after an edge, so they see the state of the cycle
  // that has just begun and their inputs are taken at its end.
  task automatic wait_phase(input int value);
    @(posedge clk);
    #1;
    while (phase != 6'(value)) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic start_datapath();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    wait_phase(0);
    live = 1'b1;
    sample = 0;
  endtask

  // Checks that D changed once to the value, at the start of a locked frame.
  task automatic expect_change(input int index, input int value, input int frame);
    int at;
    if (changes <= index) begin
      fail($sformatf("D change %0d to %0d missing", index, value));
      return;
    end
    at = change_sample[index];
    if (change_value[index] != value) fail($sformatf("D change %0d is %0d, expected %0d", index, change_value[index], value));
    if (!exp_start[at]) fail($sformatf("D change %0d at sample %0d is not a frame start", index, at));
    if (locked_frame_at[at] != frame) fail($sformatf("D change %0d in locked frame %0d, expected %0d", index, locked_frame_at[at], frame));
  endtask

  task automatic estimator_setup();
    frame_len = 16'd256;
    null_len = 12'd384;
    null_length = 384;
    symbol_len = 12'd120;
    null_first = 700;
    est_lag_min = 9'd2;
    est_lag_max = 9'd33;
    sweep_frames = 4;
  endtask

  task automatic run_frame();
    int frame_offset;
    if ($test$plusargs("bad_null")) null_length = 40;
    echo_on = 1'b0;
    null_first = 3000;
    null_frames = 6;
    start_datapath();
    wait_samples(null_first + 2 * FRAME_SAMPLES + 64);
    if (lock_sample < 0) begin
      fail("no lock within two frames of the first null");
    end else begin
      $display("lock at sample %0d, %0d samples after the first null", lock_sample, lock_sample - null_first);
    end
    wait_samples(null_first + 12 * FRAME_SAMPLES - sample);
    // Lock falls in the fourth frame without a null, 17 samples after
    // f = NULL_LEN, and f = 0 lags the null by the detection delay.
    frame_offset = (lost_sample - null_first) % FRAME_SAMPLES;
    if (lost_sample < 0) begin
      fail("lock not lost after four missing nulls");
    end else if ((lost_sample - null_first) / FRAME_SAMPLES != null_frames + 3 || frame_offset < 145 || frame_offset > 177) begin
      fail($sformatf("lock lost at sample %0d", lost_sample));
    end else begin
      $display("lock lost at sample %0d, in the fourth frame without a null", lost_sample);
    end
  endtask

  task automatic run_estimator(input int first_table, input int second_table, input int sweeps);
    estimator_setup();
    for (int i = 0; i < 8; i++) echo_table[i] = (i % 2 == 0) ? first_table : second_table;
    check_peaks = 1'b1;
    start_datapath();
    wait_samples(null_first + (3 + sweeps * sweep_frames) * FRAME_SAMPLES - sample);
    $display("%0d sweep peaks checked", peaks_checked);
    if (peaks_checked < sweeps - 1) fail($sformatf("only %0d sweep peaks seen", peaks_checked));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < 8; i++) echo_table[i] = 20;
    for (int i = 0; i < MAX_SAMPLES; i++) muted_at[i] = 0;

    case (test_name)
      "frame": begin
        run_frame();
        if (clear_points != 0) fail("clear point without a cause");
      end

      // Peak at 20 in every sweep: D = 20 - 16 after two sweeps
      "estimator": begin
        run_estimator(20, 20, 3);
        if (est_peak != 9'd20) fail($sformatf("peak %0d, expected 20", est_peak));
        expect_change(0, 4, 9);
        if (changes != 1) fail($sformatf("%0d D changes, expected 1", changes));
        if (!d_accepted) fail("delay not accepted");
      end

      // Peak between 20 and 21: D = 5 and held
      "hold": begin
        run_estimator(20, 21, 6);
        expect_change(0, 5, 9);
        if (changes != 1) fail($sformatf("%0d D changes, expected 1", changes));
      end

      // Same without the hold range: D moves with every sweep
      "no_hold": begin
        est_hold = 8'd0;
        run_estimator(20, 21, 5);
        expect_change(0, 5, 9);
        expect_change(1, 4, 13);
        expect_change(2, 5, 17);
        expect_change(3, 4, 21);
      end

      // A muted window sample repeats the frame, so acceptance comes a frame later
      "mute": begin
        for (int i = 0; i < MAX_SAMPLES; i++) muted_at[i] = 0;
        estimator_setup();
        for (int i = 0; i < 8; i++) echo_table[i] = 20;
        fork
          begin
            start_datapath();
            wait_samples(null_first + 15 * FRAME_SAMPLES - sample);
          end
          begin
            // mute one window sample of locked frame 2
            while (!(locked_frame_at[sample > 0 ? sample - 1 : 0] == 2 && exp_window[sample > 0 ? sample - 1 : 0])) @(posedge clk);
            muted_at[sample + 4] = 1;
          end
        join_any
        wait fork;
        expect_change(0, 4, 10);
        if (changes != 1) fail($sformatf("%0d D changes, expected 1", changes));
      end

      // Register-driven D and CLEAR with the estimator off, then on
      "control": begin
        est_en = 1'b0;
        estimator_setup();
        for (int i = 0; i < 8; i++) echo_table[i] = 20;
        start_datapath();
        if (d_cur != 10'd16) fail("D_REG not in use at start");
        if (!d_accepted) fail("d_accepted low with EST_EN = 0");
        wait_phase(30);
        d_reg = 10'd40;
        wait_phase(0);
        if (!(clear_point && d_changed && d_cur == 10'd40)) fail("D_REG write not taken at s = 0");
        wait_phase(55);
        d_reg = 10'd40;
        clear_req = 1'b1;
        @(posedge clk);
        #1;
        clear_req = 1'b0;
        if (!(clear_point && !d_changed && phase == 6'd0)) fail("CLEAR in the last cycle not taken at s = 0");
        wait_phase(10);
        d_reg = 10'd1;
        wait_phase(0);
        if (d_cur != 10'd2) fail("D_REG below 2 not clamped");
        wait_phase(10);
        d_reg = 10'd600;
        wait_phase(0);
        if (d_cur != 10'd512) fail("D_REG above 512 not clamped");
        wait_phase(10);
        d_reg = 10'd16;
        wait_samples(null_first + 11 * FRAME_SAMPLES - sample);
        if (est_peak != 9'd20) fail("no peak reported with EST_EN = 0");
        if (d_cur != 10'd16) fail("D moved with EST_EN = 0");
        wait_phase(20);
        est_en = 1'b1;
        wait_phase(0);
        if (!(clear_point && d_cur == 10'd4 && d_accepted)) fail("EST_EN did not bring in the accepted delay");
        wait_phase(20);
        d_reg = 10'd30;
        wait_phase(0);
        if (clear_point || d_cur != 10'd4) fail("D_REG write moved an accepted D");
        wait_phase(20);
        est_en = 1'b0;
        wait_phase(0);
        if (!(clear_point && d_cur == 10'd30)) fail("EST_EN = 0 did not return to D_REG");
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
