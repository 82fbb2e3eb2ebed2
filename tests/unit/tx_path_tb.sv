// Unit testbench for the word timer, receive front end, output stage and delay line.
`timescale 1ns / 1ps

module tx_path_tb;

  import gfec_pkg::*;

  localparam int SAMPLES = 1400;
  localparam real PERIOD_NS = 8.72;
  localparam int LATENCY_CYCLES = 56;

  // D SCHEDULE
  // D = 2 first, then 512 once the line holds more than 512 samples, then a
  // value in between. Each change comes with a clear point, as in the chip.
  localparam int D_FIRST = 2;
  localparam int D_SECOND = 512;
  localparam int D_THIRD = 37;
  localparam int CLEAR_SECOND = 600;
  localparam int CLEAR_THIRD = 1200;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_dp_n = 1'b0;
  logic live = 1'b0;
  logic go_live = 1'b0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECK COUNTING
  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // REFERENCE ARITHMETIC
  function automatic longint rnd(input longint value, input int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint sext(input longint value, input int bits);
    longint sign;
    sign = longint'(1) <<< (bits - 1);
    value = value & ((longint'(1) <<< bits) - 1);
    return (value ^ sign) - sign;
  endfunction

  // DESIGN
  logic [5:0]  phase;
  logic        word_clk;
  logic        iq_sel;
  logic [11:0] adc_data = '0;
  logic        dcr_en = 1'b1;
  logic [11:0] x_re;
  logic [11:0] x_im;
  logic        x_valid;
  logic [25:0] yhat_re = '0;
  logic [25:0] yhat_im = '0;
  logic        mute_sync = 1'b0;
  logic [15:0] gain = 16'h1000;
  logic [15:0] gain_start = 16'h0100;
  logic        lock = 1'b0;
  logic        d_accepted = 1'b0;
  logic        smp_train = 1'b0;
  logic        smp_valid = 1'b0;
  logic        clear_point = 1'b0;
  logic        est_en = 1'b1;
  logic [11:0] dac_data;
  logic [11:0] y_re;
  logic [11:0] y_im;
  logic        y_valid;
  logic [15:0] er_re;
  logic [15:0] er_im;
  logic        er_valid;
  logic        y_muted;
  logic        y_muted_valid;
  logic        sat_event;
  logic        full_gain;
  logic        muted;
  logic [9:0]  d_cur = 10'(D_FIRST);
  logic [31:0] lane0_sample;
  logic        lane0_valid;
  logic        est_rd_en = 1'b0;
  logic [8:0]  est_rd_lag = '0;
  logic [31:0] est_rd_data;
  logic        est_rd_valid;
  logic [BIST_BUS_W-1:0] bist_bus = '0;
  logic        bist_fail;

  gfec_word_timer u_word_timer (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .phase    (phase),
    .word_clk (word_clk),
    .iq_sel   (iq_sel)
  );

  gfec_rx_front u_rx_front (
    .clk      (clk),
    .rst_n    (rst_dp_n),
    .phase    (phase),
    .live     (live),
    .dcr_en   (dcr_en),
    .adc_data (adc_data),
    .x_re     (x_re),
    .x_im     (x_im),
    .x_valid  (x_valid)
  );

  gfec_tx_stage u_tx_stage (
    .clk           (clk),
    .rst_n         (rst_dp_n),
    .core_rst_n    (core_rst_n),
    .phase         (phase),
    .live          (live),
    .x_re          (x_re),
    .x_im          (x_im),
    .yhat_re       (yhat_re),
    .yhat_im       (yhat_im),
    .mute_sync     (mute_sync),
    .gain          (gain),
    .gain_start    (gain_start),
    .lock          (lock),
    .d_accepted    (d_accepted),
    .smp_train     (smp_train),
    .smp_valid     (smp_valid),
    .clear_point   (clear_point),
    .est_en        (est_en),
    .dac_data      (dac_data),
    .y_re          (y_re),
    .y_im          (y_im),
    .y_valid       (y_valid),
    .er_re         (er_re),
    .er_im         (er_im),
    .er_valid      (er_valid),
    .y_muted       (y_muted),
    .y_muted_valid (y_muted_valid),
    .sat_event     (sat_event),
    .full_gain     (full_gain),
    .muted         (muted)
  );

  gfec_delay_line u_delay_line (
    .clk          (clk),
    .rst_n        (rst_dp_n),
    .core_rst_n   (core_rst_n),
    .phase        (phase),
    .live         (live),
    .d_cur        (d_cur),
    .y_re         (y_re),
    .y_im         (y_im),
    .y_valid      (y_valid),
    .lane0_sample (lane0_sample),
    .lane0_valid  (lane0_valid),
    .est_rd_en    (est_rd_en),
    .est_rd_lag   (est_rd_lag),
    .est_rd_data  (est_rd_data),
    .est_rd_valid (est_rd_valid),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail)
  );

  // STIMULUS TABLES
  longint adc_re [SAMPLES];
  longint adc_im [SAMPLES];
  longint yhat_re_table [SAMPLES];
  longint yhat_im_table [SAMPLES];
  longint gain_table [SAMPLES];
  longint gain_start_table [SAMPLES];
  bit     dcr_table [SAMPLES];
  bit     train_table [SAMPLES];
  bit     lock_table [SAMPLES];
  bit     accepted_table [SAMPLES];
  bit     est_en_table [SAMPLES];
  bit     full_expected [SAMPLES];

  // REFERENCE RESULTS
  longint x_re_ref [SAMPLES];
  longint x_im_ref [SAMPLES];
  longint er_re_ref [SAMPLES];
  longint er_im_ref [SAMPLES];
  longint y_re_ref [SAMPLES];
  longint y_im_ref [SAMPLES];
  bit     clip_re_ref [SAMPLES];
  bit     clip_im_ref [SAMPLES];
  bit     mute_re_ref [SAMPLES];
  bit     mute_im_ref [SAMPLES];

  function automatic longint pick_word(input int index);
    int choice;
    choice = $urandom_range(0, 15);
    if (choice == 0) return 2047;
    if (choice == 1) return -2048;
    if (choice == 2) return 0;
    // DC offsets in two stretches drive the DC-removed word into saturation
    if (index >= 200 && index < 400) return sat(longint'($urandom_range(0, 4095)) - 2048 + 1500, 12);
    if (index >= 400 && index < 550) return sat(longint'($urandom_range(0, 4095)) - 2048 - 1500, 12);
    return longint'($urandom_range(0, 4095)) - 2048;
  endfunction

  function automatic longint pick_yhat(input longint word);
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) return (longint'(1) <<< 25) - 1;
    if (choice == 1) return -(longint'(1) <<< 25);
    // residuals of a few LSB, with the rounding ties of rnd_4 among them
    if (choice <= 4) return (word <<< 8) - (longint'($urandom_range(0, 64)) - 32);
    if (choice <= 6) return (word <<< 8) - 8 * (longint'($urandom_range(0, 8)) - 4);
    return longint'($urandom_range(0, (1 << 23) - 1)) - (1 << 22);
  endfunction

  function automatic longint pick_gain();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) return 16'h0000;
    if (choice == 1) return 16'hffff;
    if (choice == 2) return 16'h8000;
    if (choice == 3) return 16'h1000;
    if (choice == 4) return 16'h0001;
    return longint'($urandom_range(0, 65535));
  endfunction

  // START-UP GAIN SCENARIO
  // Windows 0-4 without an accepted D, 10-19 qualifying, 28-35 starting
  // before the clear point at 30, 40-45 losing the accepted D at 43, 50-55
  // with EST_EN = 0, and 60-65 starting on the clear point at 60. Lock falls
  // at 70 and must not lower the gain. The gain earned by a window applies
  // from the second sample after it.
  task automatic build_gain_scenario();
    for (int n = 0; n < SAMPLES; n++) begin
      train_table[n] = 1'b0;
      lock_table[n] = (n < 70);
      accepted_table[n] = !(n < 5 || n == 43 || (n >= 50 && n < 56));
      est_en_table[n] = !(n >= 50 && n < 56);
      full_expected[n] = 1'b0;
    end
    for (int n = 0; n <= 4; n++) train_table[n] = 1'b1;
    for (int n = 10; n <= 19; n++) train_table[n] = 1'b1;
    for (int n = 28; n <= 35; n++) train_table[n] = 1'b1;
    for (int n = 40; n <= 45; n++) train_table[n] = 1'b1;
    for (int n = 50; n <= 55; n++) train_table[n] = 1'b1;
    for (int n = 60; n <= 65; n++) train_table[n] = 1'b1;
    for (int n = 80; n <= 85; n++) train_table[n] = 1'b1;
    for (int n = 21; n <= 29; n++) full_expected[n] = 1'b1;
    for (int n = 57; n <= 59; n++) full_expected[n] = 1'b1;
    for (int n = 67; n < CLEAR_SECOND; n++) full_expected[n] = 1'b1;
  endtask

  function automatic bit is_clear_point(input int n);
    return n == 30 || n == 60 || n == CLEAR_SECOND || n == CLEAR_THIRD;
  endfunction

  function automatic int delay_of(input int n);
    if (n >= CLEAR_THIRD) return D_THIRD;
    if (n >= CLEAR_SECOND) return D_SECOND;
    return D_FIRST;
  endfunction

  initial begin
    build_gain_scenario();
    for (int n = 0; n < SAMPLES; n++) begin
      adc_re[n] = pick_word(n);
      adc_im[n] = pick_word(n);
      dcr_table[n] = !(n >= 700 && n < 800);
      if (n < 100) begin
        gain_table[n] = 16'h1000;
        gain_start_table[n] = 16'h0100;
      end else begin
        gain_table[n] = pick_gain();
        gain_start_table[n] = gain_table[n];
      end
    end
  end

  // DC REMOVAL REFERENCE
  longint dc_acc_re = 0;
  longint dc_acc_im = 0;

  function automatic longint remove_dc(input longint word, input longint acc, input bit enable);
    return enable ? sat(word - (acc >>> 12), 12) : word;
  endfunction

  function automatic longint dc_update(input longint word, input longint acc);
    return acc + (((word <<< 12) - acc) >>> 10);
  endfunction

  function automatic longint residual_of(input longint x, input longint yhat);
    return sat(rnd((x <<< 8) - yhat, 4), 16);
  endfunction

  // PERIOD AND SAMPLE COUNT
  // sample is the index of the live period in progress, -1 before live.
  int sample = -1;

  always @(posedge clk) begin
    if (phase == 6'd55 && (live || go_live)) begin
      live <= 1'b1;
      sample <= sample + 1;
    end
  end

  // WORD TIMER WAVEFORM
  int phase_model = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      phase_model <= 0;
    end else begin
      phase_model <= (phase_model + 1) % 56;
    end
  end

  always @(negedge clk) begin
    if (core_rst_n) begin
      check(phase == 6'(phase_model), $sformatf("phase %0d, expected %0d", phase, phase_model));
      check(word_clk == (phase <= 13 || (phase >= 28 && phase <= 41)),
            $sformatf("word_clk %0b at s = %0d", word_clk, phase));
      check(iq_sel == (phase == 0 || phase >= 29), $sformatf("iq_sel %0b at s = %0d", iq_sel, phase));
    end
  end

  // ADC MODEL
  // Each word is launched at a rising adc_clk edge, I where adc_iq is high.
  // The pins carry the word only from 170 to 180 ns after the edge, around
  // the s = 20 and s = 48 capture edges at 174.4 ns, so a capture one cycle
  // early or late takes random data.
  longint launch_cycle [$];
  int     launch_sample [$];
  bit     launch_q [$];

  always @(posedge clk) begin
    if (core_rst_n && (phase == 6'd55 || phase == 6'd27)) begin
      automatic bit q_word = !iq_sel;
      automatic int index = -1;
      automatic logic [11:0] word = 12'($urandom_range(0, 4095));
      if (q_word && live) begin
        index = sample;
      end else if (!q_word && (live || go_live)) begin
        index = sample + 1;
      end
      if (index >= 0 && index < SAMPLES) begin
        word = 12'(q_word ? adc_im[index] : adc_re[index]);
        launch_cycle.push_back(cycle);
        launch_sample.push_back(index);
        launch_q.push_back(q_word);
      end
      adc_data <= 12'($urandom_range(0, 4095));
      fork
        begin
          automatic logic [11:0] settled = word;
          #170ns;
          adc_data <= settled;
          #10ns;
          adc_data <= 12'($urandom_range(0, 4095));
        end
      join_none
    end
  end

  // REFERENCE PER SAMPLE
  // x is formed at s = 0, the residual once yhat is chosen, and each DAC word
  // once its mute state is known.
  function automatic void form_word(input int n, input bit q_word);
    longint g;
    longint residual;
    longint scaled;
    longint word;
    g = full_expected[n] ? gain_table[n] : gain_start_table[n];
    residual = q_word ? er_im_ref[n] : er_re_ref[n];
    scaled = rnd(residual * g, 16);
    word = sat(scaled, 12);
    if (q_word) begin
      clip_im_ref[n] = (word != scaled);
      y_im_ref[n] = mute_im_ref[n] ? 0 : word;
    end else begin
      clip_re_ref[n] = (word != scaled);
      y_re_ref[n] = mute_re_ref[n] ? 0 : word;
    end
  endfunction

  always @(posedge clk) begin
    if (live && sample >= 0 && sample < SAMPLES) begin
      if (phase == 6'd0) begin
        x_re_ref[sample] = remove_dc(adc_re[sample], dc_acc_re, dcr_table[sample]);
        x_im_ref[sample] = remove_dc(adc_im[sample], dc_acc_im, dcr_table[sample]);
        dc_acc_re = dc_update(adc_re[sample], dc_acc_re);
        dc_acc_im = dc_update(adc_im[sample], dc_acc_im);
      end
      if (phase == 6'd27) begin
        mute_re_ref[sample] = mute_sync;
        form_word(sample, 1'b0);
      end
      if (phase == 6'd55) begin
        mute_im_ref[sample] = mute_sync;
        form_word(sample, 1'b1);
      end
    end
  end

  // YHAT AND SETTINGS, AS THE FIR AND REGISTERS DRIVE THEM
  // yhat(n) is held from s = 21 of period n to s = 11 of period n+1 and is
  // random outside that window.
  initial begin
    for (int n = 0; n < SAMPLES; n++) begin
      yhat_re_table[n] = 0;
      yhat_im_table[n] = 0;
    end
  end

  always @(posedge clk) begin
    if (live && sample >= 0 && sample < SAMPLES) begin
      if (phase == 6'd11) begin
        yhat_re <= 26'($urandom());
        yhat_im <= 26'($urandom());
      end
      if (phase == 6'd20) begin
        automatic longint x_now_re = x_re_ref[sample];
        automatic longint x_now_im = x_im_ref[sample];
        yhat_re_table[sample] = pick_yhat(x_now_re);
        yhat_im_table[sample] = pick_yhat(x_now_im);
        er_re_ref[sample] = residual_of(x_now_re, yhat_re_table[sample]);
        er_im_ref[sample] = residual_of(x_now_im, yhat_im_table[sample]);
        yhat_re <= 26'(yhat_re_table[sample]);
        yhat_im <= 26'(yhat_im_table[sample]);
      end
      if (phase == 6'd30 && sample + 1 < SAMPLES) begin
        gain <= 16'(gain_table[sample + 1]);
        gain_start <= 16'(gain_start_table[sample + 1]);
        dcr_en <= dcr_table[sample + 1];
      end
    end
  end

  // MUTE
  // mute_sync moves at random phases, so both the I and the Q load see changes.
  always @(posedge clk) begin
    if (live && sample >= 150 && $urandom_range(0, 99) == 0) begin
      mute_sync <= !mute_sync;
    end
  end

  // FRAME TIMING STAND-IN
  always @(posedge clk) begin
    smp_valid <= 1'b0;
    clear_point <= 1'b0;
    if (live && sample >= 0 && sample < SAMPLES) begin
      if (phase == 6'd53) begin
        smp_valid <= 1'b1;
        smp_train <= train_table[sample];
        lock <= lock_table[sample];
        d_accepted <= accepted_table[sample];
        est_en <= est_en_table[sample];
      end
      if (phase == 6'd55 && sample + 2 < SAMPLES && is_clear_point(sample + 2)) begin
        clear_point <= 1'b1;
        d_cur <= 10'(delay_of(sample + 2));
      end
    end
  end

  // ESTIMATOR READS
  // Random lags in random slots of s = 8 to 15.
  int est_expected_sample [$];
  int est_expected_issue [$];

  always @(posedge clk) begin
    est_rd_en <= 1'b0;
    if (live && sample >= 1 && phase >= 6'd7 && phase <= 6'd14 && $urandom_range(0, 2) != 0) begin
      automatic int lag = $urandom_range(D_MIN, 511);
      est_rd_en <= 1'b1;
      est_rd_lag <= 9'(lag);
      est_expected_sample.push_back(sample - 1 - lag);
      est_expected_issue.push_back(int'(cycle) + 1);
    end
  end

  function automatic logic [31:0] line_word(input int n);
    if (n < 0) return '0;
    return {16'(y_im_ref[n]), 16'(y_re_ref[n])};
  endfunction

  // DAC MODEL AND LATENCY
  // Every word taken at a dac_clk edge must be the result of the ADC word
  // launched exactly 56 cycles earlier.
  int dac_words = 0;
  int saturated_expected = 0;
  int saturated_seen = 0;

  always @(posedge clk) begin
    if (core_rst_n && (phase == 6'd55 || phase == 6'd27)) begin
      automatic bit q_word = !iq_sel;
      if (launch_cycle.size() > 0 && launch_cycle[0] + LATENCY_CYCLES == cycle) begin
        automatic int n = launch_sample.pop_front();
        automatic bit q_launch = launch_q.pop_front();
        automatic longint expected = q_launch ? y_im_ref[n] : y_re_ref[n];
        void'(launch_cycle.pop_front());
        check(q_word == q_launch, $sformatf("dac_iq wrong for sample %0d", n));
        check(dac_data == 12'(expected),
              $sformatf("sample %0d %s: DAC word %0d, expected %0d", n, q_launch ? "Q" : "I",
                        $signed(dac_data), expected));
        dac_words++;
      end else begin
        check(launch_cycle.size() == 0 || launch_cycle[0] + LATENCY_CYCLES > cycle,
              "a launched word was not at the DAC 56 cycles later");
        check(dac_data == '0, $sformatf("DAC word %0d with no sample due", $signed(dac_data)));
      end
    end
  end

  // OUTPUT PAD REGISTER PHASE
  // The DAC word may change only at s = 29 and s = 1, nine cycles after the
  // input pad register.
  logic [11:0] dac_previous = '0;

  always @(negedge clk) begin
    if (core_rst_n && dac_data != dac_previous) begin
      check(phase == 6'd29 || phase == 6'd1, $sformatf("DAC word changed at s = %0d", phase));
    end
    dac_previous <= dac_data;
  end

  // OUTPUT STAGE CHECKS
  logic [15:0] er_re_held = '0;
  logic [15:0] er_im_held = '0;

  always @(negedge clk) begin
    if (rst_dp_n) begin
      if (x_valid) begin
        check(phase == 6'd51, "x_valid off s = 51");
        check(x_re == 12'(x_re_ref[sample]) && x_im == 12'(x_im_ref[sample]),
              $sformatf("sample %0d: x (%0d, %0d), expected (%0d, %0d)", sample, $signed(x_re), $signed(x_im),
                        x_re_ref[sample], x_im_ref[sample]));
      end
      if (er_valid) begin
        check(phase == 6'd52, "er_valid off s = 52");
        check(er_re == 16'(er_re_ref[sample]) && er_im == 16'(er_im_ref[sample]),
              $sformatf("sample %0d: e_r (%0d, %0d), expected (%0d, %0d)", sample, $signed(er_re), $signed(er_im),
                        er_re_ref[sample], er_im_ref[sample]));
        er_re_held = er_re;
        er_im_held = er_im;
      end else begin
        check(er_re == er_re_held && er_im == er_im_held, "e_r changed between pulses");
      end
      if (y_valid) begin
        check(phase == 6'd2 && sample >= 1, "y_valid off s = 2 or before the first sample");
        check(y_re == 12'(y_re_ref[sample - 1]) && y_im == 12'(y_im_ref[sample - 1]),
              $sformatf("sample %0d: y to the delay line is wrong", sample - 1));
      end
      if (y_muted_valid) begin
        check(phase == 6'd3, "y_muted_valid off s = 3");
        check(y_muted == (mute_re_ref[sample - 1] || mute_im_ref[sample - 1]),
              $sformatf("sample %0d: y_muted %0b", sample - 1, y_muted));
      end
      if (phase == 6'd1 && live && sample >= 0) begin
        check(full_gain == full_expected[sample],
              $sformatf("sample %0d: full_gain %0b, expected %0b", sample, full_gain, full_expected[sample]));
      end
      if (sat_event) begin
        saturated_seen++;
      end
      if (live && sample >= 0 && phase == 6'd29) begin
        saturated_expected += (clip_re_ref[sample] && !mute_re_ref[sample]) ? 1 : 0;
      end
      if (live && sample >= 1 && phase == 6'd1) begin
        saturated_expected += (clip_im_ref[sample - 1] && !mute_im_ref[sample - 1]) ? 1 : 0;
      end
    end
  end

  // DELAY LINE CHECKS
  int lane0_checks = 0;
  int lane0_real = 0;
  int est_checks = 0;

  always @(negedge clk) begin
    if (rst_dp_n) begin
      if (lane0_valid) begin
        automatic int m = sample + 1;
        automatic int wanted = m - delay_of(m);
        check(phase == 6'd6, "lane0_valid off s = 6");
        check(lane0_sample == line_word(wanted),
              $sformatf("pass of yhat(%0d), D = %0d: lane 0 got %08h, expected y(%0d) = %08h",
                        m, delay_of(m), lane0_sample, wanted, line_word(wanted)));
        lane0_checks++;
        lane0_real += (wanted >= 0) ? 1 : 0;
      end
      if (est_rd_valid) begin
        automatic int wanted = est_expected_sample.pop_front();
        automatic int issued = est_expected_issue.pop_front();
        check(int'(cycle) == issued + 3, "estimator data not 3 cycles after the request");
        check(est_rd_data == line_word(wanted),
              $sformatf("estimator read of y(%0d): %08h, expected %08h", wanted, est_rd_data, line_word(wanted)));
        est_checks++;
      end
      check(!bist_fail, "delay line collar reports a BIST fail");
    end
  end

  // ZERO FILL THROUGH THE BIST PORT
  // The macro starts with random contents, as on silicon.
  task automatic zero_fill();
    bist_bus_t bus;
    bus = '0;
    bus.en = 1'b1;
    @(posedge clk) bist_bus <= bus;
    @(posedge clk);
    for (int address = 0; address < 512; address++) begin
      bus.men = 1'b1;
      bus.wen = 1'b1;
      bus.addr = 9'(address);
      @(posedge clk) bist_bus <= bus;
    end
    bus.men = 1'b0;
    bus.wen = 1'b0;
    @(posedge clk) bist_bus <= bus;
    @(posedge clk);
    bus.en = 1'b0;
    @(posedge clk) bist_bus <= bus;
    repeat (3) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(posedge clk);
    core_rst_n <= 1'b1;
    zero_fill();
    rst_dp_n <= 1'b1;
    go_live <= 1'b1;
    wait (sample == SAMPLES - 1);
    repeat (40) @(posedge clk);

    check(dac_words == 2 * (SAMPLES - 1), $sformatf("%0d DAC words checked", dac_words));
    check(lane0_real > 1000, $sformatf("only %0d lane 0 reads of written samples", lane0_real));
    check(est_checks > 1000, $sformatf("only %0d estimator reads", est_checks));
    check(saturated_seen == saturated_expected,
          $sformatf("%0d saturated words flagged, %0d expected", saturated_seen, saturated_expected));
    $display("DAC words %0d, lane 0 reads %0d (%0d of written samples), estimator reads %0d, saturated words %0d",
             dac_words, lane0_checks, lane0_real, est_checks, saturated_seen);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 56.0 * (SAMPLES + 40));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
