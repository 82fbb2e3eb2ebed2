  // PIN SET-UP
  task automatic pins_idle();
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    mute = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    float_level = 1'b0;
    adc_data = garbage();
  endtask

  // RESET SEQUENCES
  // Registers after rst_n, RO ones marked with a zero mask where they depend on traffic.
  task automatic expect_reset_values(input string what);
    spi_expect(REG_ID, ID_VALUE, 16'hFFFF, what);
    spi_expect(REG_CTRL, 16'h0007, 16'hFFFF, what);
    spi_expect(REG_CMD, 16'h0000, 16'hFFFF, what);
    spi_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFFF, what);
    spi_expect(REG_IRQ_MASK, 16'h0000, 16'hFFFF, what);
    spi_expect(REG_GAIN, 16'h1000, 16'hFFFF, what);
    spi_expect(REG_GAIN_START, GAIN_START_RESET, 16'hFFFF, what);
    spi_expect(REG_MU, 16'h00A6, 16'hFFFF, what);
    spi_expect(REG_D_REG, 16'd16, 16'hFFFF, what);
    spi_expect(REG_D_CUR, 16'd16, 16'hFFFF, what);
    spi_expect(REG_EST_LAG_MIN, 16'd2, 16'hFFFF, what);
    spi_expect(REG_EST_LAG_MAX, 16'd511, 16'hFFFF, what);
    spi_expect(REG_EST_GUARD, 16'd16, 16'hFFFF, what);
    spi_expect(REG_EST_HOLD, 16'd8, 16'hFFFF, what);
    spi_expect(REG_EST_PEAK, 16'd0, 16'hFFFF, what);
    spi_expect(REG_FRAME_LEN, 16'd24576, 16'hFFFF, what);
    spi_expect(REG_NULL_LEN, 16'd2656, 16'hFFFF, what);
    spi_expect(REG_SYMBOL_LEN, 16'd2552, 16'hFFFF, what);
    spi_expect(REG_NULL_SHIFT, 16'd3, 16'hFFFF, what);
  endtask

  // Starts the stream that follows a core reset: sample 0 is captured in period 10 after the
  // release, with the reset registers, so the first FREEZE samples are x through DC removal at
  // GAIN_START.
  task automatic stream_after_reset(input int compared);
    path_count = 0;
    path_switch = 0;
    echo_sign = 1;
    stream_amplitude = 600;
    stream_start(LIVE_PERIOD, STREAM_MAX - 1, SOURCE_RANDOM);
    reference_dcr = 1'b1;
    reference_gain = GAIN_START_RESET;
    reference_gain_from = STREAM_MAX;
    compare_mode = COMPARE_REFERENCE;
    compare_first = 0;
    compare_last = compared - 1;
    check_zero_before_live = 1'b1;
  endtask

  task automatic power_up(input int compared = 0);
    pins_idle();
    pins_checked = 1'b0;
    #(300.0);
    jtag_trst_n = 1'b1;
    @(negedge core_clk);
    #(1.3);
    rst_n = 1'b1;
    stream_after_reset(compared);
    pins_checked = 1'b1;
    jtag_reset_tms();
  endtask

  task automatic core_reset(input real length_ns, input int compared = 0);
    pins_checked = 1'b1;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    stream_after_reset(compared);
  endtask

  // Restarts the datapath and starts a stream at its sample 0.
  task automatic restart_stream(input int length, input source_t source);
    int edge_period;
    int command_period;
    spi_write_aligned(REG_CMD, CMD_RESTART, edge_period);
    command_period = edge_period + 1;
    stream_start(command_period + LIVE_PERIOD, length, source);
    check_zero_before_live = 1'b1;
    relaxed_until = command_period + 2;
    dac_relaxed = 1'b1;
  endtask

  // Zero-tap set-up in which every DAC word is the ADC word scaled by GAIN_START.
  task automatic set_passthrough(input int gain);
    spi_write(REG_CTRL, 16'h0000);
    spi_write(REG_GAIN_START, 16'(gain));
    path_count = 0;
    path_switch = 0;
    reference_dcr = 1'b0;
    reference_gain = gain;
    reference_gain_from = STREAM_MAX;
  endtask

  task automatic start_passthrough(input int gain, input int compared);
    compare_mode = COMPARE_NONE;
    set_passthrough(gain);
    stream_amplitude = 700;
    restart_stream(STREAM_MAX - 1, SOURCE_RANDOM);
    compare_mode = COMPARE_REFERENCE;
    compare_first = 0;
    compare_last = compared - 1;
    wait_sample(1);
  endtask

  function automatic int current_sample();
    return period - stream_p0;
  endfunction

  // Lets the reference comparison skip an interval in which the DAC is not compared.
  task automatic resume_reference(input int from_sample);
    compare_first = from_sample;
    reference_next = from_sample;
  endtask

  // CASE FILES
  localparam int CASE_WORDS = 262144;
  localparam logic [31:0] CASE_TAG = 32'h6FEC0001;

  logic [31:0] case_words [CASE_WORDS];
  int          case_samples = 0;
  int          case_first = 0;
  int          case_write_count = 0;
  logic [6:0]  case_write_address [64];
  logic [15:0] case_write_data [64];

  function automatic int signed16(input logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string file;
    int handle;
    int offset;
    int paths;
    int moved_paths;

    loaded = 1'b0;
    file = {case_dir, "/", name, ".hex"};
    handle = $fopen(file, "r");
    check(handle != 0, $sformatf("case file %s cannot be opened", file));
    if (handle == 0)
      return;
    $fclose(handle);

    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = 32'hDEAD_BEEF;
    $readmemh(file, case_words);

    check(case_words[0] == CASE_TAG, $sformatf("case %s starts with %08h, expected the tag %08h", name, case_words[0], CASE_TAG));
    case_samples = int'(case_words[1]);
    case_write_count = int'(case_words[2]);
    paths = int'(case_words[3]);
    case_first = int'(case_words[4]);
    path_switch = int'(case_words[5]);
    moved_paths = int'(case_words[6]);
    check(case_samples > 0 && case_samples < STREAM_MAX - 16,
          $sformatf("case %s has %0d samples, the bench holds %0d", name, case_samples, STREAM_MAX - 16));
    check(case_write_count <= 64 && paths + moved_paths <= PATH_MAX,
          $sformatf("case %s has %0d writes and %0d + %0d paths", name, case_write_count, paths, moved_paths));
    check(path_switch >= 0 && path_switch < case_samples && case_words[7] == 32'h0,
          $sformatf("case %s switches paths at sample %0d, reserved word %08h", name, path_switch, case_words[7]));
    if (errors > 0)
      return;

    offset = 8;
    for (int i = 0; i < case_write_count; i++) begin
      case_write_address[i] = case_words[offset + i][22:16];
      case_write_data[i] = case_words[offset + i][15:0];
    end
    offset += case_write_count;

    path_count = paths;
    path_total = paths + moved_paths;
    for (int j = 0; j < path_total; j++) begin
      path_delay[j] = int'(case_words[offset + 3 * j]);
      path_h_re[j] = signed16(case_words[offset + 3 * j + 1]);
      path_h_im[j] = signed16(case_words[offset + 3 * j + 2]);
      check(path_delay[j] >= 2, $sformatf("case %s path %0d has delay %0d", name, j, path_delay[j]));
    end
    offset += 3 * path_total;

    for (int n = 0; n < case_samples; n++) begin
      s_re[n] = sext12(case_words[offset + n][11:0]);
      s_im[n] = sext12(case_words[offset + n][27:16]);
      expect_pair[n] = case_words[offset + case_samples + n];
    end
    check(case_words[offset + 2 * case_samples - 1] != 32'hDEAD_BEEF,
          $sformatf("case %s ends before its %0d expected samples", name, case_samples));
    $display("case %s: %0d samples from %0d, %0d register writes, %0d paths",
             name, case_samples, case_first, case_write_count, paths);
    if (path_switch > 0)
      $display("case %s: %0d paths from sample %0d", name, moved_paths, path_switch);
    loaded = 1'b1;
  endtask

  // Resets the chip, applies the case's writes, restarts and compares every DAC word pair.
  task automatic run_case(input string name, output bit loaded);
    int last;

    core_reset(8.0 * period_ns);
    stream_length = 0;
    compare_mode = COMPARE_NONE;
    load_case(name, loaded);
    if (!loaded)
      return;

    check_zero_before_live = 1'b0;
    wait (phase_valid);
    for (int i = 0; i < case_write_count; i++)
      spi_write(case_write_address[i], case_write_data[i]);

    last = case_samples - 1;
    if (sample_limit > 0 && sample_limit < case_samples)
      last = sample_limit - 1;
    compare_mode = COMPARE_NONE;
    restart_stream(case_samples, SOURCE_CASE);
    compare_mode = COMPARE_CASE;
    compare_first = case_first;
    compare_last = last;
  endtask

  task automatic finish_case(input string name);
    wait_sample(compare_last);
    $display("case %s: %0d pairs compared, %0d differ from the model, %0d saturated words",
             name, compare_last - compare_first + 1, pair_mismatches, saturated_words);
    compare_mode = COMPARE_NONE;
  endtask

  // STATUS POLLING
  bit  poll_on = 1'b0;
  real train_start_ns = -1.0;
  real train_end_ns = -1.0;
  int  d_history [$];

  task automatic poll_status(input int every_samples);
    logic [15:0] status;
    logic [15:0] delay;
    bit in_train;
    in_train = 1'b0;
    while (poll_on) begin
      spi_read(REG_STATUS, status);
      if (status[ST_LOCK] && status[ST_TRAIN]) begin
        if (train_start_ns < 0.0)
          train_start_ns = $realtime;
        if (train_end_ns < 0.0)
          in_train = 1'b1;
      end else if (in_train) begin
        in_train = 1'b0;
        train_end_ns = $realtime;
      end
      spi_read(REG_D_CUR, delay);
      if (d_history.size() == 0 || d_history[$] != int'(delay))
        d_history.push_back(int'(delay));
      wait_periods(every_samples);
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    bit loaded;
    longint unsigned cycles;
    int pairs;

    power_up();
    run_case("workload", loaded);
    if (!loaded)
      return;
    poll_on = 1'b1;
    fork
      poll_status(4);
    join_none
    finish_case("workload");
    poll_on = 1'b0;
    wait (!spi_busy);

    pairs = pair_count;
    cycles = pair_last_cycle - pair_first_cycle;
    check(pairs > 1, "no DAC word pairs in the workload");
    if (pairs > 1) begin
      figure("cycles_per_sample", (cycles + (pairs - 1) / 2) / (pairs - 1));
      check(cycles == longint'(pairs - 1) * PERIOD_CYCLES,
            $sformatf("%0d DAC word pairs took %0d core cycles, expected %0d a pair", pairs, cycles, PERIOD_CYCLES));
    end
    check(train_start_ns > 0.0 && train_end_ns > train_start_ns,
          $sformatf("no training window seen while locked (start %0.0f ns, end %0.0f ns)", train_start_ns, train_end_ns));
    if (train_end_ns > train_start_ns) begin
      figure("train_start_ns", longint'(train_start_ns));
      figure("train_end_ns", longint'(train_end_ns));
    end
  endtask

  // LATENCY, GAIN AND MUTE
  task automatic mute_at_offset(input bit level, input int load_phase, input int lead);
    int target;
    target = (load_phase - lead - 1 + PERIOD_CYCLES) % PERIOD_CYCLES;
    @(negedge core_clk);
    while (phase != target)
      @(negedge core_clk);
    set_mute(level);
  endtask

  task automatic test_latency();
    int n;
    int delays [3] = '{D_MIN, D_MAX, 137};
    int gains [3] = '{16'h0800, 16'h1800, 16'h1000};
    logic [15:0] status;

    adc_narrow = 1'b1;
    adc_open = 19;
    adc_close = 20;
    power_up(200);
    wait_sample(199);

    start_passthrough(UNITY_GAIN, STREAM_MAX - 1);
    foreach (delays[i]) begin
      spi_write(REG_D_REG, 16'(delays[i]));
      spi_expect(REG_D_CUR, 16'(delays[i]), 16'hFFFF, "after a D_REG write");
      wait_sample(current_sample() + 40);
    end

    // gain steps, each used from the first period that starts after the write lands
    foreach (gains[i]) begin
      int edge_period;
      spi_write_aligned(REG_GAIN_START, 16'(gains[i]), edge_period);
      reference_gain_next = gains[i];
      reference_gain_from = edge_period + 1 - stream_p0;
      wait_sample(reference_gain_from + 4);
    end

    // mute against both loads, from 8 cycles ahead to the load cycle itself
    for (int lead = 0; lead <= 8; lead++) begin
      mute_at_offset(1'b1, (lead % 2) ? 29 : 1, lead);
      wait_sample(current_sample() + 3);
      spi_expect(REG_STATUS, 16'h0001 << ST_MUTED, 16'h0001 << ST_MUTED, "with mute high");
      mute_at_offset(1'b0, (lead % 2) ? 1 : 29, lead);
      wait_sample(current_sample() + 3);
    end
    spi_expect(REG_STATUS, 16'h0001 << ST_LIVE, (16'h0001 << ST_MUTED) | (16'h0001 << ST_LIVE), "with mute low");
    n = current_sample();
    wait_sample(n + 4);
    $display("latency: %0d pairs compared with ADC data valid only around s = 20 and 48", pair_count);

    // adaptation at both ends of the delay range, the second cut by a CLEAR
    adapt_at_delay(D_MIN, D_MIN + 3);
    adapt_at_delay(D_MAX, D_MAX + 40, 1'b1);
  endtask

  // Restarts with the taps adapting at loop delay D and an echo that the taps can reach,
  // and compares every word with the tap reference for 600 samples after the freeze.
  function automatic longint tap_power(input int j);
    return tap_re[j] * tap_re[j] + tap_im[j] * tap_im[j];
  endfunction

  task automatic adapt_at_delay(input int delay, input int echo_delay, input bit clear_after = 1'b0);
    int largest_tap;

    compare_mode = COMPARE_NONE;
    spi_write(REG_CTRL, (16'h0001 << CTRL_ADAPT) | (16'h0001 << CTRL_DCR_EN));
    spi_write(REG_GAIN_START, 16'(UNITY_GAIN));
    spi_write(REG_MU, 16'h0055);
    spi_write(REG_D_REG, 16'(delay));
    path_count = 1;
    path_switch = 0;
    path_delay[0] = echo_delay;
    path_h_re[0] = 6000;
    path_h_im[0] = 5000;
    reference_dcr = 1'b1;
    reference_gain = UNITY_GAIN;
    reference_gain_from = STREAM_MAX;
    reference_delay = delay;
    reference_step = 5;
    reference_clear();
    reference_taps = 1'b1;
    stream_amplitude = 700;
    restart_stream(STREAM_MAX - 1, SOURCE_RANDOM);
    compare_mode = COMPARE_REFERENCE;
    compare_first = 0;
    compare_last = STREAM_MAX - 1;
    pair_mismatches = 0;
    wait_sample(FREEZE + 600);

    largest_tap = 0;
    for (int j = 1; j < TAPS; j++)
      if (tap_power(j) > tap_power(largest_tap))
        largest_tap = j;
    $display("adapt at D = %0d: %0d pairs differ from the tap reference, largest tap %0d (%0d %0d), echo at tap %0d",
             delay, pair_mismatches, largest_tap, tap_re[largest_tap], tap_im[largest_tap], echo_delay - delay);
    check(largest_tap == echo_delay - delay,
          $sformatf("adapt at D = %0d: largest tap is %0d, the echo is at tap %0d", delay, largest_tap, echo_delay - delay));

    if (clear_after)
      clear_while_adapting(delay);
    compare_mode = COMPARE_NONE;
    reference_taps = 1'b0;
  endtask

  // CLEAR IN MID-TRAFFIC
  // A CLEAR written while the taps adapt is taken at the s = 0 that starts period q, and the
  // clear point c is the sample of period q + 1. From c the reference has zero taps, 256
  // samples of yhat = 0 and updates from the pass of yhat(c + 256) with the lanes served in
  // turn from c, and it must still match every word.
  localparam int CLEAR_AFTER = 240;

  task automatic clear_while_adapting(input int delay);
    int edge_period;
    int clear_point;
    logic [15:0] status;
    logic [15:0] delay_read;

    spi_write_aligned(REG_CMD, CMD_CLEAR, edge_period);
    clear_point = edge_period + 2 - stream_p0;
    reference_clear_next = clear_point;
    $display("clear: CLEAR taken at s = 0 of period %0d, clear point at sample %0d", edge_period + 1 - stream_p0, clear_point);

    wait_sample(clear_point + FREEZE / 2);
    spi_read(REG_STATUS, status);
    spi_read(REG_D_CUR, delay_read);
    check(status[ST_LIVE] && !status[ST_FULL_GAIN] && delay_read == 16'(delay),
          $sformatf("in the freeze after CLEAR: status %04h, D_CUR %0d", status, delay_read));
    wait_sample(clear_point + FREEZE + CLEAR_AFTER);
    $display("clear: %0d pairs differ from the tap reference up to %0d samples after the freeze",
             pair_mismatches, CLEAR_AFTER);
  endtask

  // MODEL CASES
  task automatic test_case_run(input string name);
    bit loaded;
    power_up();
    run_case(name, loaded);
    if (loaded)
      finish_case(name);
  endtask

  // In the model the second sweep ends in the frame from sample 7040 and the delay applies
  // at 8321. A muted word in that frame's window discards it, so the sweep ends one frame
  // later and the delay applies at the boundary near sample 9600.
  localparam int ESTIMATOR_MUTE = 7350;

  task automatic test_estimator();
    bit loaded;
    logic [15:0] status;
    logic [15:0] peak;
    logic [15:0] delay;
    logic [15:0] guard;
    power_up();
    run_case("estimator", loaded);
    if (!loaded)
      return;
    if (compare_last > ESTIMATOR_MUTE - 2)
      compare_last = ESTIMATOR_MUTE - 2;
    finish_case("estimator");

    wait_sample(ESTIMATOR_MUTE - 1);
    set_mute(1'b1);
    wait_periods(2);
    set_mute(1'b0);
    wait_sample(9000);
    spi_read(REG_STATUS, status);
    spi_read(REG_D_CUR, delay);
    check(!status[ST_D_ACCEPTED] && delay == 16'd16,
          $sformatf("delay accepted despite a muted frame: status %04h, D_CUR %0d at sample 9000", status, delay));

    wait_sample(9700);
    spi_read(REG_STATUS, status);
    spi_read(REG_EST_PEAK, peak);
    spi_read(REG_D_CUR, delay);
    spi_read(REG_EST_GUARD, guard);
    $display("estimator: peak %0d, D in use %0d, guard %0d, status %04h", peak, delay, guard, status);
    check(status[ST_D_ACCEPTED], "no delay accepted by the estimator one frame after the muted one");
    check(int'(peak) == path_delay[0], $sformatf("EST_PEAK %0d, the echo is at lag %0d", peak, path_delay[0]));
    check(int'(delay) == ((int'(peak) - int'(guard) > D_MIN) ? int'(peak) - int'(guard) : D_MIN),
          $sformatf("D_CUR %0d is not max(2, EST_PEAK %0d - EST_GUARD %0d)", delay, peak, guard));

    lose_lock();
    lag_range_at_sweep_start();
  endtask

  // The case has frames of 1,280 samples with the null at f = 0 to 639 from sample 640 on, so
  // the miss checks fall at samples 1280 k + 17. The input turns to noise at the power of the
  // data symbols, cutting the null from 9600 before its 320th dip sample, and then to zero
  // (loss of signal) from QUIET_SAMPLE, so the checks at 10257, 11537, 12817 and 14097 are
  // missed and the fourth clears LOCK. The reads leave 64 samples for a null end taken up to
  // 16 samples off the case's own frame. A CLEAR with ADAPT off and the echo taken out of the
  // input leaves zero taps, so from then on every DAC word equals its ADC word.
  localparam int LOSS_LATEST = 9900;
  localparam int QUIET_SAMPLE = 9900;
  localparam int LOSS_SAMPLE = 14097;
  localparam int CASE_FRAME = 1280;
  localparam int CASE_NULL = 640;

  // The sweep of lags 2 to 17 takes the frames from 9600 and 10880 and ends about 69 samples
  // after the window of the second (sample 11524). A new range written after that end and
  // before the next window (12224) must be used by the next sweep, one frame of eight lags
  // that ends near 12805. With every x and y zero all lags tie and the first one wins.
  localparam int RANGE_WRITE = 11800;
  localparam int RANGE_CHECK = 12900;
  localparam int RANGE_FIRST = 20;
  localparam int RANGE_LAST = 27;

  // The dip that starts soon after QUIET_SAMPLE runs past 4,095 samples to RETURN_SAMPLE,
  // where a saturated dip count still gives a null end (a 12-bit count that wrapped would
  // hold about 200, under NULL_LEN / 2). That null end arms the search and the null end of
  // the next frame, at RETURN_SAMPLE + 1280, gains lock. The frame body is full scale in
  // both components with DC removal off, so the power of each sample is clipped to
  // 2^23 - 1; had it wrapped to zero the body would be a dip and no null would end.
  localparam int RETURN_SAMPLE = 14200;

  task automatic lose_lock();
    logic [15:0] status;
    logic [15:0] flags;
    logic [15:0] peak;
    int edge_period;
    bit all_zero;

    check(current_sample() < LOSS_LATEST, $sformatf("loss of lock starts late, at sample %0d", current_sample()));
    stream_amplitude = 890;
    stream_length = STREAM_MAX - 1;
    script_from.delete();
    script_kind.delete();
    script_add(0, SCRIPT_RANDOM);
    script_add(QUIET_SAMPLE, SCRIPT_ZERO);
    script_add(RETURN_SAMPLE, SCRIPT_FRAMES);
    script_origin = RETURN_SAMPLE - CASE_NULL;
    script_frame = CASE_FRAME;
    script_null = CASE_NULL;
    stream_source = SOURCE_SCRIPT;
    echo_sign = 0;
    spi_write(REG_CTRL, 16'h0001 << CTRL_EST_EN);
    spi_write_aligned(REG_CMD, CMD_CLEAR, edge_period);

    // lag range taken at the first window sample of a sweep
    wait_sample(RANGE_WRITE);
    spi_write(REG_EST_LAG_MIN, 16'(RANGE_FIRST));
    spi_write(REG_EST_LAG_MAX, 16'(RANGE_LAST));
    wait_sample(RANGE_CHECK);
    spi_read(REG_EST_PEAK, peak);
    all_zero = 1'b1;
    for (int n = RANGE_WRITE; n < RANGE_CHECK; n++)
      if (x_re[n] != 0 || x_im[n] != 0 || y_re[n] != 0 || y_im[n] != 0)
        all_zero = 1'b0;
    $display("estimator: EST_PEAK %0d after a sweep of lags %0d to %0d, all x and y zero: %0d",
             peak, RANGE_FIRST, RANGE_LAST, all_zero);
    check(all_zero, "input or output not zero during the loss of signal");
    check(int'(peak) == RANGE_FIRST,
          $sformatf("EST_PEAK %0d after a sweep where every lag of the range %0d to %0d written between sweeps ties",
                    peak, RANGE_FIRST, RANGE_LAST));

    wait_sample(LOSS_SAMPLE - 64);
    spi_read(REG_STATUS, status);
    check(status[ST_LOCK], $sformatf("lock lost before the fourth missed null, status %04h", status));

    wait_sample(LOSS_SAMPLE + 64);
    spi_read(REG_STATUS, status);
    spi_read(REG_IRQ_STATUS, flags);
    $display("estimator: status %04h, IRQ_STATUS %04h after four frames without a null", status, flags);
    check(!status[ST_LOCK] && !status[ST_TRAIN],
          $sformatf("still locked after the fourth missed null, status %04h", status));
    check(status[ST_D_ACCEPTED], $sformatf("the accepted delay was dropped with the lock, status %04h", status));
    check(flags[IRQ_LOCK_LOST], $sformatf("IRQ_STATUS %04h has no loss of lock", flags));

    lock_after_long_dip();
  endtask

  // Lock comes back at the second null end after RETURN_SAMPLE. The irq pin, unmasked for
  // LOCK_GAINED alone, rises two core cycles after the flags of that sample, which gives the
  // sample with f = NULL_LEN and so the next estimator window exactly.
  int lock_sample = -1;

  task automatic watch_lock_irq();
    @(posedge irq);
    lock_sample = current_sample() - ((phase < 28) ? 1 : 0);
  endtask

  task automatic lock_after_long_dip();
    logic [15:0] status;
    logic [15:0] flags;

    spi_write(REG_IRQ_STATUS, (16'h0001 << IRQ_LOCK_GAINED) | (16'h0001 << IRQ_LOCK_LOST));
    spi_write(REG_IRQ_MASK, 16'h0001 << IRQ_LOCK_GAINED);
    spi_write(REG_EST_LAG_MIN, 16'(UNEQUAL_FIRST));
    spi_write(REG_EST_LAG_MAX, 16'(UNEQUAL_FIRST + 7));
    check(irq === 1'b0, "irq high before lock is gained again");
    fork
      watch_lock_irq();
    join_none

    wait_sample(RETURN_SAMPLE + CASE_FRAME - 64);
    spi_read(REG_STATUS, status);
    check(!status[ST_LOCK], $sformatf("locked again before the second null end after the loss of signal, status %04h", status));
    wait_sample(RETURN_SAMPLE + CASE_FRAME + 64);
    spi_read(REG_STATUS, status);
    spi_read(REG_IRQ_STATUS, flags);
    $display("estimator: status %04h, IRQ_STATUS %04h one frame after the signal returned at full scale, lock at sample %0d",
             status, flags, lock_sample);
    check(status[ST_LOCK] && flags[IRQ_LOCK_GAINED] && lock_sample > RETURN_SAMPLE + CASE_FRAME - 16,
          $sformatf("no lock at the second null end after a dip of over 4,095 samples, status %04h, IRQ_STATUS %04h",
                    status, flags));
    if (lock_sample > 0)
      sweep_unequal_energy(lock_sample + CASE_FRAME - CASE_NULL + 64);
  endtask

  // LAGS OF UNEQUAL ENERGY
  // One sweep of the eight lags 40 to 47 in the first window after lock, which starts at w0.
  // x = y = the null samples, real, zero but for two pairs of equal values 44 apart, two pairs
  // 45 apart and one full-scale sample at w1 - 43. That sample adds to E(m) for m <= 43 only,
  // so Q(40) to Q(43) are about 11 times Q(44) to Q(47), and only lags 44 and 45 have a
  // correlation, P(45) about half P(44). Lag 44 beats 40 to 43 and holds against 45, which
  // shows only when 45 is compared with the Q of the lag that holds the peak.
  localparam int UNEQUAL_FIRST = 40;
  localparam int UNEQUAL_PEAK = 44;

  task automatic sweep_unequal_energy(input int w0);
    int w1;
    int expected;
    logic [15:0] peak;

    w1 = w0 + CASE_NULL - 129;
    null_value[w0 + 20] = 242;
    null_value[w0 + 20 + 44] = 242;
    null_value[w0 + 20 + 54] = -242;
    null_value[w0 + 20 + 54 + 44] = -242;
    null_value[w0 + 200] = 204;
    null_value[w0 + 200 + 45] = 204;
    null_value[w0 + 200 + 55] = 204;
    null_value[w0 + 200 + 55 + 45] = 204;
    null_value[w1 - 43] = 2047;

    wait_sample(w1 + 120);
    spi_read(REG_EST_PEAK, peak);
    expected = reference_peak(UNEQUAL_FIRST, UNEQUAL_FIRST + 7, w0, w1);
    $display("estimator: window %0d to %0d, EST_PEAK %0d, reference peak %0d", w0, w1, peak, expected);
    check(expected == UNEQUAL_PEAK, $sformatf("the reference puts the peak at %0d, expected %0d", expected, UNEQUAL_PEAK));
    check(int'(peak) == expected, $sformatf("EST_PEAK %0d for lags of unequal energy, reference %0d", peak, expected));
    null_value.delete();
  endtask

  // The peak of one sweep by the rule of the specification, from the ADC words (DC removal
  // off) and the DAC words of the window w0 to w1.
  function automatic int reference_peak(input int first, input int last, input int w0, input int w1);
    logic [127:0] best_p;
    logic [127:0] best_q;
    int best_lag;
    best_p = '0;
    best_q = '0;
    best_lag = first;
    for (int m = first; m <= last; m++) begin
      longint c_re;
      longint c_im;
      longint energy;
      logic [127:0] score;
      logic [127:0] weight;
      c_re = 0;
      c_im = 0;
      energy = 0;
      for (int n = w0; n <= w1; n++) begin
        longint yr;
        longint yi;
        yr = y_at(n - m, 1'b0);
        yi = y_at(n - m, 1'b1);
        c_re += longint'(x_re[n]) * yr + longint'(x_im[n]) * yi;
        c_im += longint'(x_im[n]) * yr - longint'(x_re[n]) * yi;
        energy += yr * yr + yi * yi;
      end
      score = 128'((c_re >>> 8) * (c_re >>> 8)) + 128'((c_im >>> 8) * (c_im >>> 8));
      weight = 128'((energy >> 8) + 1);
      if (m == first || score * best_q > best_p * weight) begin
        best_p = score;
        best_q = weight;
        best_lag = m;
      end
    end
    return best_lag;
  endfunction

  // SHORT LOCKED FRAMES
  // Frames of 608 samples (FRAME_LEN 76) with a null of 228. Each null ends on one full-scale
  // sample, so every dip ends there whatever the long-term power, each null end falls at
  // f = NULL_LEN, and the frame counter stays where lock put it. With NULL_SHIFT 1 the first
  // null after 380 samples of body already arms the search.
  localparam int SHORT_FRAME = 608;
  localparam int SHORT_NULL = 228;
  localparam int SHORT_BODY_FIRST = 400;     // first null at this sample
  localparam int SHORT_LOCK_LATEST = 3000;
  localparam int WINDOW_FIRST = 64;          // f of the first estimator window sample
  localparam int PEAK_PERIODS = 72;          // last window sample to EST_PEAK
  localparam int LATE_WRITE_PHASE = 39;      // s of the last SCK edge of a write inside a period

  // Restarts with zero taps, DC removal off and the DAC words compared at gain_start, and
  // returns the first sample of the first frame after lock, or -1.
  task automatic frames_locked(input logic [15:0] gain_start, output int first);
    first = -1;
    compare_mode = COMPARE_NONE;
    spi_write(REG_IRQ_MASK, 16'h0000);
    spi_write(REG_FRAME_LEN, 16'(SHORT_FRAME / 8));
    spi_write(REG_NULL_LEN, 16'(SHORT_NULL));
    spi_write(REG_NULL_SHIFT, 16'd1);
    stream_amplitude = 700;
    script_from.delete();
    script_kind.delete();
    script_add(0, SCRIPT_MARKED);
    script_origin = SHORT_BODY_FIRST - SHORT_FRAME;
    script_frame = SHORT_FRAME;
    script_null = SHORT_NULL;
    reference_dcr = 1'b0;
    reference_taps = 1'b0;
    reference_gain = gain_start;
    reference_gain_from = STREAM_MAX;
    restart_stream(STREAM_MAX - 1, SOURCE_SCRIPT);
    compare_mode = COMPARE_REFERENCE;
    compare_first = 0;
    compare_last = STREAM_MAX - 1;
    pair_mismatches = 0;

    spi_write(REG_IRQ_STATUS, 16'h000F);
    spi_write(REG_IRQ_MASK, 16'h0001 << IRQ_LOCK_GAINED);
    lock_sample = -1;
    fork
      watch_lock_irq();
    join_none
    while (lock_sample < 0 && current_sample() < SHORT_LOCK_LATEST)
      @(negedge core_clk);
    spi_write(REG_IRQ_MASK, 16'h0000);
    check(lock_sample >= 0, $sformatf("no lock in short frames by sample %0d", SHORT_LOCK_LATEST));
    if (lock_sample < 0)
      return;
    check((lock_sample - script_origin) % SHORT_FRAME == SHORT_NULL,
          $sformatf("short frames: lock at sample %0d, not on the sample after a null", lock_sample));
    first = lock_sample - SHORT_NULL + SHORT_FRAME;
    $display("short frames: lock at sample %0d, first frame after lock at %0d", lock_sample, first);
  endtask

  // LAG RANGE WRITTEN IN A SWEEP'S FIRST WINDOW SAMPLE
  // Sweeps of eight lags, one frame each, around an echo at lag 177. EST_LAG_MIN is written
  // with its last edge at s = 39 of the first window sample of a sweep (f = 64), and
  // EST_LAG_MAX later in that window. The sweep took its range at the s = 0 of that sample,
  // so it must still find 177, and the next sweep must use the new range, where the echo is
  // moved to lag 210. The echo is weak and the gain a quarter, so the null stays a dip.
  localparam int RANGE_ECHO = 177;
  localparam int MOVED_ECHO = 210;
  localparam logic [15:0] QUARTER_GAIN = 16'h0400;

  task automatic lag_range_at_sweep_start();
    int sweep;
    int last;
    int expected;
    logic [15:0] peak;

    spi_write(REG_CTRL, 16'h0000);
    spi_write(REG_GAIN_START, QUARTER_GAIN);
    spi_write(REG_GAIN, QUARTER_GAIN);
    spi_write(REG_EST_LAG_MIN, 16'(RANGE_ECHO - 3));
    spi_write(REG_EST_LAG_MAX, 16'(RANGE_ECHO + 4));
    path_count = 1;
    path_switch = 0;
    path_delay[0] = RANGE_ECHO;
    path_h_re[0] = 8192;
    path_h_im[0] = 0;
    echo_sign = 1;
    frames_locked(QUARTER_GAIN, sweep);
    if (sweep < 0)
      return;

    spi_write_at(REG_EST_LAG_MIN, 16'(MOVED_ECHO - 3), sweep + WINDOW_FIRST, LATE_WRITE_PHASE);
    spi_write_at(REG_EST_LAG_MAX, 16'(MOVED_ECHO + 4), sweep + WINDOW_FIRST + 40, 8);
    last = sweep + SHORT_NULL - WINDOW_FIRST - 1;
    wait_sample(last + PEAK_PERIODS);
    path_delay[0] = MOVED_ECHO;
    spi_read(REG_EST_PEAK, peak);
    expected = reference_peak(RANGE_ECHO - 3, RANGE_ECHO + 4, sweep + WINDOW_FIRST, last);
    $display("estimator: EST_LAG_MIN written at s = %0d of window sample %0d, EST_PEAK %0d, reference %0d",
             LATE_WRITE_PHASE, sweep + WINDOW_FIRST, peak, expected);
    check(expected == RANGE_ECHO, $sformatf("the reference puts the peak at %0d, the echo is at %0d", expected, RANGE_ECHO));
    check(int'(peak) == expected,
          $sformatf("EST_PEAK %0d after a sweep whose range was written in its first window sample, expected %0d of the old range %0d to %0d",
                    peak, expected, RANGE_ECHO - 3, RANGE_ECHO + 4));

    sweep += SHORT_FRAME;
    last += SHORT_FRAME;
    wait_sample(last + PEAK_PERIODS);
    spi_read(REG_EST_PEAK, peak);
    expected = reference_peak(MOVED_ECHO - 3, MOVED_ECHO + 4, sweep + WINDOW_FIRST, last);
    $display("estimator: next sweep, EST_PEAK %0d, reference %0d", peak, expected);
    check(expected == MOVED_ECHO, $sformatf("the reference puts the peak at %0d, the echo is at %0d", expected, MOVED_ECHO));
    check(int'(peak) == expected, $sformatf("EST_PEAK %0d after the first sweep of the new range, expected %0d", peak, expected));

    window_reopened(sweep + SHORT_FRAME);
  endtask

  // WINDOW REOPENED WHILE ITS LAGS ARE COMPARED
  // The window closes with f = 164 outside it, and NULL_LEN 400, taken at the s = 0 of
  // f = 165, opens it again at once (up to f = 335) while the estimator still compares the
  // eight lags of the window that closed. The reopened window may be measured or discarded,
  // but its sums must not mix with another window's, so every sweep still peaks at the echo.
  localparam int REOPEN_NULL = 400;

  task automatic window_reopened(input int sweep);
    int last;
    int reopened_last;
    int next_last;
    int expected;
    int reopened;
    logic [15:0] peak;
    logic [15:0] status;

    last = sweep + SHORT_NULL - WINDOW_FIRST - 1;
    reopened_last = sweep + REOPEN_NULL - WINDOW_FIRST - 1;
    next_last = reopened_last + SHORT_FRAME;
    spi_write_at(REG_NULL_LEN, 16'(REOPEN_NULL), last + 1, LATE_WRITE_PHASE);
    wait_sample(last + PEAK_PERIODS);
    spi_read(REG_EST_PEAK, peak);
    expected = reference_peak(MOVED_ECHO - 3, MOVED_ECHO + 4, sweep + WINDOW_FIRST, last);
    $display("estimator: NULL_LEN %0d taken at sample %0d, EST_PEAK %0d for the window that closed, reference %0d",
             REOPEN_NULL, last + 2, peak, expected);
    check(int'(peak) == expected && expected == MOVED_ECHO,
          $sformatf("EST_PEAK %0d for the window closed after sample %0d, reference %0d", peak, last, expected));

    wait_sample(reopened_last + PEAK_PERIODS);
    spi_read(REG_EST_PEAK, peak);
    reopened = reference_peak(MOVED_ECHO - 3, MOVED_ECHO + 4, last + 2, reopened_last);
    $display("estimator: EST_PEAK %0d after the reopened window, reference %0d", peak, reopened);
    check(reopened == MOVED_ECHO, $sformatf("the reference puts the peak at %0d, the echo is at %0d", reopened, MOVED_ECHO));
    check(int'(peak) == MOVED_ECHO,
          $sformatf("EST_PEAK %0d after a window reopened while the last one was compared, the echo is at %0d", peak, MOVED_ECHO));

    wait_sample(next_last + PEAK_PERIODS);
    spi_read(REG_STATUS, status);
    spi_read(REG_EST_PEAK, peak);
    expected = reference_peak(MOVED_ECHO - 3, MOVED_ECHO + 4, sweep + SHORT_FRAME + WINDOW_FIRST, next_last);
    $display("estimator: EST_PEAK %0d after the next window, reference %0d", peak, expected);
    check(status[ST_LOCK], $sformatf("lock lost within two frames of the NULL_LEN write, status %04h", status));
    check(expected == MOVED_ECHO, $sformatf("the reference puts the peak at %0d, the echo is at %0d", expected, MOVED_ECHO));
    check(int'(peak) == MOVED_ECHO, $sformatf("EST_PEAK %0d after the window that follows, the echo is at %0d", peak, MOVED_ECHO));
  endtask

  task automatic test_dchange();
    bit loaded;
    logic [15:0] flags;
    power_up();
    run_case("dchange", loaded);
    if (!loaded)
      return;
    poll_on = 1'b1;
    fork
      poll_status(64);
    join_none
    finish_case("dchange");
    poll_on = 1'b0;
    wait (!spi_busy);
    spi_read(REG_IRQ_STATUS, flags);
    check(flags[IRQ_D_CHANGED], $sformatf("IRQ_STATUS %04h has no D change", flags));
    check(d_history.size() >= 2, $sformatf("D_CUR took %0d values during the case", d_history.size()));
    foreach (d_history[i])
      $display("dchange: D_CUR value %0d: %0d", i, d_history[i]);
  endtask

  task automatic test_saturation();
    bit loaded;
    logic [15:0] flags;
    power_up();
    run_case("saturation", loaded);
    if (!loaded)
      return;
    finish_case("saturation");
    check(saturated_words > 0, "the saturation case gave no full-scale DAC word");

    // interrupt flag, mask and write-one-to-clear
    spi_read(REG_IRQ_STATUS, flags);
    check(flags[IRQ_SATURATED], $sformatf("IRQ_STATUS %04h has no saturation", flags));
    check(irq === 1'b0, "irq high with IRQ_MASK clear");
    spi_write(REG_IRQ_MASK, 16'h0001 << IRQ_SATURATED);
    wait_periods(1);
    check(irq === 1'b1, "irq low with saturation flagged and unmasked");
    start_passthrough(16'h0100, STREAM_MAX - 1);
    wait_sample(20);
    spi_write(REG_IRQ_STATUS, 16'h0001 << IRQ_SATURATED);
    spi_expect(REG_IRQ_STATUS, 16'h0000, 16'h0001 << IRQ_SATURATED, "after write-one-to-clear");
    wait_periods(1);
    check(irq === 1'b0, "irq still high after the flag was cleared");

    saturate_one_word();
  endtask

  // One clipped Q word at a gain of 1.5, where every other word stays below full scale. It must
  // raise SATURATED once: a clear that lands while that word is still the newest in the output
  // stage (s = 2 to 27 of the period of its load) leaves the flag clear.
  localparam int SPIKE_VALUE = 1500;

  task automatic saturate_one_word();
    int n;
    int edge_period;
    int clipped;
    logic [15:0] flags;

    start_passthrough(16'h1800, STREAM_MAX - 1);
    n = current_sample() + 4;
    spike_value = SPIKE_VALUE;
    spike_sample = n;
    clipped = saturated_words;
    wait_sample(n + 2);
    check(saturated_words == clipped + 1, $sformatf("%0d full-scale words from one spike", saturated_words - clipped));
    spi_expect(REG_IRQ_STATUS, 16'h0001 << IRQ_SATURATED, 16'h0001 << IRQ_SATURATED, "after one clipped word");
    spi_write(REG_IRQ_STATUS, 16'h0001 << IRQ_SATURATED);
    spi_expect(REG_IRQ_STATUS, 16'h0000, 16'h0001 << IRQ_SATURATED, "after the clear of one clipped word");

    edge_period = period + 4;
    n = edge_period - 1 - stream_p0;
    spike_sample = n;
    clipped = saturated_words;
    spi_write_in_period(REG_IRQ_STATUS, 16'h0001 << IRQ_SATURATED, edge_period);
    wait_sample(n + 2);
    check(saturated_words == clipped + 1, $sformatf("%0d full-scale words from the second spike", saturated_words - clipped));
    spi_read(REG_IRQ_STATUS, flags);
    check(!flags[IRQ_SATURATED],
          $sformatf("IRQ_STATUS %04h: SATURATED set again after a clear that followed its only clipped word", flags));
    spike_sample = -1;
  endtask

  // RESETS
  // spi_cs_n must stay high this long after rst_n rises before a frame is accepted
  localparam real SPI_AFTER_RESET_NS = 50.0;

  task automatic write_and_verify(input logic [6:0] address, input logic [15:0] data, input string what);
    spi_write(address, data, 2.0);
    spi_expect(address, data, 16'hFFFF, what);
  endtask

  // rst_n falls 1 ns after the core_clk edge of s = fall_phase, with full-scale words on the
  // DAC at unity gain.
  task automatic reset_at_phase(input int fall_phase);
    int errors_before;
    logic [11:0] word;

    start_passthrough(UNITY_GAIN, STREAM_MAX - 1);
    stream_amplitude = 2047;
    wait_sample(current_sample() + 4);
    do
      @(posedge core_clk);
    while (phase != (fall_phase + PERIOD_CYCLES - 1) % PERIOD_CYCLES);
    errors_before = errors;
    #1.0;
    word = dac_data;
    core_reset(4.0 * period_ns, 20);
    #(SPI_AFTER_RESET_NS);
    wait_sample(19);
    $display("resets: rst_n fell 1 ns after the edge of s = %0d with dac_data %03h, %0d errors",
             fall_phase, word, errors - errors_before);
  endtask

  task automatic test_resets();
    logic [255:0] scan_out;
    logic [15:0] data;
    int n;
    bit tdo;
    int fall_phases [3] = '{44, 0, 28};

    reset_pins_checked = 1'b1;
    power_up(100);
    wait_sample(99);

    // rst_n in the low half of the converter clocks and just after their rising edges
    foreach (fall_phases[i])
      reset_at_phase(fall_phases[i]);

    // random start, then all resets together at their minimum lengths
    compare_mode = COMPARE_NONE;
    for (int i = 0; i < 6; i++)
      spi_write(7'(rand_range(1, 19)), 16'(rand32()));
    spi_write(REG_CTRL, 16'(rand32() & 16'h0007));
    for (int i = 0; i < rand_range(3, 20); i++)
      jtag_step(rand32() % 2, rand32() % 2, tdo);
    wait_periods(rand_range(1, 5));
    repeat (rand_range(0, 55))
      @(posedge core_clk);
    #(real'(rand_range(0, 870)) / 100.0);
    fork
      core_reset(4.0 * period_ns, 120);
      begin
        jtag_trst_n = 1'b0;
        #(2.0 * 2.0 * JTAG_HALF_NS);
        jtag_trst_n = 1'b1;
      end
    join
    #(SPI_AFTER_RESET_NS);
    expect_reset_values("after all resets together");
    jtag_idle(1);
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE,
          $sformatf("TAP selects %08h after jtag_trst_n, expected IDCODE %08h", scan_out[31:0], IDCODE_VALUE));
    wait_sample(119);

    // rst_n alone in mid-traffic, with an SPI frame and a TAP scan cut by it
    start_passthrough(UNITY_GAIN, STREAM_MAX - 1);
    wait_sample(30);
    jtag_instruction(IR_BYPASS);
    fork
      spi_write(REG_GAIN, 16'h1234);
      begin
        #(600.0);
        core_reset(4.0 * period_ns, 60);
      end
      begin
        logic [255:0] pattern;
        pattern = {rand32(), rand32(), rand32(), rand32()};
        jtag_dr(pattern, 100, scan_out);
        check(scan_out[99:1] == pattern[98:0] && scan_out[0] == 1'b0,
              "BYPASS scan disturbed by rst_n");
      end
    join
    #(SPI_AFTER_RESET_NS);
    spi_expect(REG_GAIN, 16'h1000, 16'hFFFF, "after rst_n cut a write");
    write_and_verify(REG_GAIN, 16'h2345, "first write after rst_n");
    wait_sample(59);

    // rst_n in each cycle of the SPI-to-core handshake
    for (int k = 0; k < 10; k++) begin
      real offset;
      offset = real'(k) * period_ns + real'(rand_range(0, 800)) / 100.0;
      fork
        spi_write(REG_GAIN, 16'h4000 + 16'(k), 2.0);
        begin
          wait (spi_cs_n == 1'b0);
          #(SPI_LEAD_NS + 23.0 * 2.0 * SPI_HALF_NS + offset);
          core_reset(4.0 * period_ns);
        end
      join
      #(SPI_AFTER_RESET_NS);
      spi_expect(REG_GAIN, 16'h1000, 16'hFFFF, $sformatf("after rst_n %0.1f ns past the last SCK edge", offset));
      write_and_verify(REG_GAIN_START, 16'h0200 + 16'(k), "first write after rst_n in the handshake");
      write_and_verify(REG_GAIN_START, 16'h0300 + 16'(k), "second write after rst_n in the handshake");
    end

    // spi_cs_n alone: frames cut at every length, then a frame right after the minimum high time
    start_passthrough(UNITY_GAIN, STREAM_MAX - 1);
    spi_write(REG_EST_GUARD, 16'h0055);
    for (int edges = 1; edges < 24; edges++) begin
      logic [15:0] unused;
      spi_frame(1'b0, REG_EST_GUARD, 16'h00AA, unused, edges);
      spi_expect(REG_EST_GUARD, 16'h0055, 16'hFFFF, $sformatf("after a write cut at %0d edges", edges));
    end
    for (int edges = 1; edges < 25; edges += 5) begin
      logic [15:0] unused;
      spi_frame(1'b1, REG_ID, 16'h0000, unused, edges);
      spi_expect(REG_ID, ID_VALUE, 16'hFFFF, $sformatf("after a read cut at %0d edges", edges));
    end

    // spi_cs_n raised right after the last edge, at several distances from the core clock
    for (int k = 0; k < 8; k++) begin
      spi_write(REG_EST_HOLD, 16'(k + 1), 1.0 + real'(k) * 1.1);
      spi_expect(REG_EST_HOLD, 16'(k + 1), 16'hFFFF, "with spi_cs_n raised right after the last edge");
    end

    // jtag_trst_n and Test-Logic-Reset alone in mid-scan, with SPI and the datapath running
    jtag_instruction(IR_BYPASS);
    fork
      begin
        repeat (20)
          jtag_step(1'b0, 1'b1, tdo);
        jtag_trst_n = 1'b0;
        #(2.0 * 2.0 * JTAG_HALF_NS);
        jtag_trst_n = 1'b1;
        jtag_step(1'b0, 1'b0, tdo);
        jtag_dr('0, 32, scan_out);
        check(scan_out[31:0] == IDCODE_VALUE,
              $sformatf("first scan after jtag_trst_n gave %08h", scan_out[31:0]));
      end
      write_and_verify(REG_GAIN_START, 16'h1000, "during jtag_trst_n");
    join
    jtag_instruction(IR_BYPASS);
    fork
      begin
        jtag_step(1'b1, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
        jtag_step(1'b0, 1'b0, tdo);
        repeat (7)
          jtag_step(1'b0, 1'b1, tdo);
        jtag_reset_tms();
        jtag_dr('0, 32, scan_out);
        check(scan_out[31:0] == IDCODE_VALUE,
              $sformatf("first scan after Test-Logic-Reset gave %08h", scan_out[31:0]));
      end
      write_and_verify(REG_EST_GUARD, 16'h0021, "during Test-Logic-Reset");
    join
    n = current_sample();
    wait_sample(n + 20);

    // SPI frames while rst_n is low are ignored and MISO floats
    rst_n = 1'b0;
    spi_check_miso = 1'b0;
    fork
      spi_frame(1'b1, REG_ID, 16'h0000, data);
      begin
        int level;
        #(SPI_LEAD_NS + 12.0 * 2.0 * SPI_HALF_NS);
        spi_probe_miso(level);
        check(level == 2, $sformatf("MISO driven to %0d in a read during rst_n", level));
      end
    join
    spi_check_miso = 1'b1;
    spi_write(REG_EST_GUARD, 16'h0077);
    #(SPI_AFTER_RESET_NS);
    rst_n = 1'b1;
    stream_after_reset(40);
    #(SPI_AFTER_RESET_NS);
    spi_expect(REG_EST_GUARD, 16'd16, 16'hFFFF, "after a write during rst_n");
    wait_sample(39);
  endtask

  // SPI
  task automatic test_spi();
    logic [15:0] data;
    logic [15:0] value;
    int writable [10] = '{REG_GAIN, REG_GAIN_START, REG_MU, REG_EST_GUARD, REG_EST_HOLD,
                          REG_FRAME_LEN, REG_NULL_LEN, REG_SYMBOL_LEN, REG_NULL_SHIFT, REG_IRQ_MASK};
    logic [15:0] widths [10] = '{16'hFFFF, 16'hFFFF, 16'h00FF, 16'h00FF, 16'h00FF,
                                 16'hFFFF, 16'h0FFF, 16'h0FFF, 16'h0007, 16'h000F};

    power_up(60);
    #(4.0 * period_ns);
    expect_reset_values("after power-up");
    wait_sample(59);

    // read back random values, the frames back to back at 20 MHz
    for (int round = 0; round < 3; round++)
      foreach (writable[i]) begin
        value = 16'(rand32()) & widths[i];
        spi_write(7'(writable[i]), value, (round == 0) ? 2.0 : SPI_HALF_NS);
        spi_expect(7'(writable[i]), value, 16'hFFFF, "read back");
      end

    // clamping of delays and lags
    spi_write(REG_D_REG, 16'd0);
    spi_expect(REG_D_REG, 16'd2, 16'hFFFF, "after writing 0");
    spi_write(REG_D_REG, 16'd1);
    spi_expect(REG_D_REG, 16'd2, 16'hFFFF, "after writing 1");
    spi_write(REG_D_REG, 16'd513);
    spi_expect(REG_D_REG, 16'd512, 16'hFFFF, "after writing 513");
    spi_write(REG_D_REG, 16'h03FF);
    spi_expect(REG_D_REG, 16'd512, 16'hFFFF, "after writing 1023");
    spi_write(REG_D_REG, 16'd512);
    spi_expect(REG_D_REG, 16'd512, 16'hFFFF, "after writing 512");
    spi_write(REG_EST_LAG_MIN, 16'd0);
    spi_expect(REG_EST_LAG_MIN, 16'd2, 16'hFFFF, "after writing 0");
    spi_write(REG_EST_LAG_MAX, 16'h01FF);
    spi_expect(REG_EST_LAG_MAX, 16'd511, 16'hFFFF, "after writing 511");

    // read-only registers and unused addresses
    spi_write(REG_ID, 16'h1234);
    spi_expect(REG_ID, ID_VALUE, 16'hFFFF, "after a write");
    spi_write(REG_CMD, 16'h0000);
    spi_expect(REG_CMD, 16'h0000);
    for (int address = 16'h14; address < 16'h80; address += 13) begin
      spi_write(7'(address), 16'hFFFF);
      spi_expect(7'(address), 16'h0000, 16'hFFFF, "unused address");
    end
  endtask

  // MUTE WITH ADAPTATION
  // Residual echo power over a window of samples, from y = e at unity gain.
  function automatic real residual_db(input int first, input int last);
    real echo;
    real residual;
    echo = 0.0;
    residual = 0.0;
    for (int n = first; n <= last; n++) begin
      echo += (real'(echo_part(n, 1'b0)) / 16384.0) ** 2 + (real'(echo_part(n, 1'b1)) / 16384.0) ** 2;
      residual += real'(y_re[n] - s_re[n]) ** 2 + real'(y_im[n] - s_im[n]) ** 2;
    end
    return 10.0 * $log10((echo + 1.0) / (residual + 1.0));
  endfunction

  bit mute_pattern_on = 1'b0;

  // Mutes one word of every sample, the I word loaded at s = 29 or the Q word loaded at
  // s = 1, with each change of the pin 9 cycles ahead of its load.
  task automatic mute_one_word(input bit q_word);
    int rise;
    int fall;
    rise = q_word ? 48 : 20;
    fall = q_word ? 20 : 48;
    while (mute_pattern_on) begin
      @(negedge core_clk);
      if (phase == rise)
        set_mute(1'b1);
      else if (phase == fall)
        set_mute(1'b0);
    end
    set_mute(1'b0);
  endtask

  localparam int MUTE_ADAPT = 2500;
  localparam int MUTE_LENGTH = 300;
  localparam int MUTE_SETTLE = 180;          // D + 167, the oldest sample in the FIR window
  localparam int MUTE_AFTER = 300;

  // Every word is compared with the tap reference, which skips the update of a sample with
  // either word muted. During the mute the echo is taken out of the input and the signal is
  // made twice as loud, so a missing skip pulls the taps well towards zero and the
  // cancellation after the mute falls by several dB. Turning the echo over instead would
  // make the loop gain exceed one and saturate x.
  //
  // The echo has a loop gain of 0.93 and the signal is kept at 500 LSB so that x stays inside
  // 12 bits with zero taps (the loop raises y by 1 / (1 - 0.87)). A weaker echo leaves the
  // 168 adapting taps with a misadjustment close to the echo itself, and the cancellation
  // after 2,500 samples stays near 1 dB.
  task automatic test_mute();
    int n;
    real before_db;
    real unmuted_db;

    power_up();
    wait (phase_valid);
    compare_mode = COMPARE_NONE;
    spi_write(REG_CTRL, 16'h0001 << CTRL_ADAPT);
    spi_write(REG_GAIN_START, 16'(UNITY_GAIN));
    spi_write(REG_MU, 16'h0055);
    spi_write(REG_D_REG, 16'd10);
    path_count = 1;
    path_delay[0] = 14;
    path_h_re[0] = 13000;
    path_h_im[0] = -8000;
    reference_dcr = 1'b0;
    reference_gain = UNITY_GAIN;
    reference_gain_from = STREAM_MAX;
    reference_delay = 10;
    reference_step = 5;
    reference_clear();
    reference_taps = 1'b1;
    stream_amplitude = 500;
    restart_stream(STREAM_MAX - 1, SOURCE_RANDOM);
    compare_mode = COMPARE_REFERENCE;
    compare_first = 0;
    compare_last = STREAM_MAX - 1;
    pair_mismatches = 0;

    wait_sample(MUTE_ADAPT);
    before_db = residual_db(MUTE_ADAPT - 500, MUTE_ADAPT);
    $display("mute: echo return loss enhancement %0.1f dB before mute", before_db);
    check(before_db > 4.0, $sformatf("only %0.1f dB of cancellation before mute", before_db));

    echo_sign = 0;
    stream_amplitude = 1000;
    for (int word = 0; word < 2; word++) begin
      n = current_sample();
      mute_pattern_on = 1'b1;
      fork
        mute_one_word(word == 0);
      join_none
      wait_sample(n + MUTE_LENGTH);
      mute_pattern_on = 1'b0;
      wait_periods(1);
      $display("mute: %s words muted up to sample %0d, %0d pairs differ from the tap reference",
               (word == 0) ? "Q" : "I", current_sample(), pair_mismatches);
    end
    echo_sign = 1;
    stream_amplitude = 500;

    n = current_sample() + MUTE_SETTLE;
    wait_sample(n + MUTE_AFTER);
    unmuted_db = residual_db(n, n + MUTE_AFTER);
    $display("mute: %0.1f dB in the %0d samples after mute", unmuted_db, MUTE_AFTER);
    check(unmuted_db > before_db - 1.5,
          $sformatf("cancellation fell from %0.1f to %0.1f dB across the mute", before_db, unmuted_db));
    compare_mode = COMPARE_NONE;
    reference_taps = 1'b0;
  endtask

  // CLEAR AT FULL GAIN
  // After the start-up case the chip is locked at full gain with adapted taps. A CLEAR makes
  // yhat zero for 256 samples from its clear point, and the gain must fall back to GAIN_START
  // at that same sample. Every word of the freeze is then the ADC word after DC removal at
  // GAIN_START, with the DC estimate replayed from sample 0 of the case.
  task automatic clear_at_full_gain();
    int edge_period;
    int clear_point;
    int gain_start;
    logic [15:0] status;

    gain_start = GAIN_START_RESET;
    for (int i = 0; i < case_write_count; i++)
      if (case_write_address[i] == REG_GAIN_START)
        gain_start = int'(case_write_data[i]);

    compare_mode = COMPARE_NONE;
    spi_write_aligned(REG_CMD, CMD_CLEAR, edge_period);
    clear_point = edge_period + 2 - stream_p0;
    while (period < edge_period + 2)
      @(negedge core_clk);
    reference_acc_re = 0;
    reference_acc_im = 0;
    for (int n = 0; n < clear_point; n++) begin
      void'(dc_removed(x_re[n], reference_acc_re));
      void'(dc_removed(x_im[n], reference_acc_im));
    end
    reference_dcr = 1'b1;
    reference_taps = 1'b0;
    reference_gain = gain_start;
    reference_gain_from = STREAM_MAX;
    compare_first = clear_point;
    compare_last = clear_point + FREEZE - 1;
    reference_next = clear_point;
    pair_mismatches = 0;
    compare_mode = COMPARE_REFERENCE;

    wait_sample(clear_point + 4);
    spi_read(REG_STATUS, status);
    check(status[ST_LOCK] && !status[ST_FULL_GAIN], $sformatf("status %04h after CLEAR at full gain", status));
    wait_sample(compare_last);
    compare_mode = COMPARE_NONE;
    $display("clear: %0d words of the freeze from sample %0d at GAIN_START %04h, %0d differ",
             2 * FREEZE, clear_point, gain_start, 2 * pair_mismatches);
  endtask

  // REVIEW CASES
  task automatic test_review();
    bit loaded;
    logic [15:0] status;
    bit alternates;

    power_up();
    run_case("startup", loaded);
    if (loaded) begin
      finish_case("startup");
      spi_read(REG_STATUS, status);
      check(status[ST_LOCK], $sformatf("startup ends unlocked, status %04h", status));
      check(status[ST_FULL_GAIN], $sformatf("startup never reached full gain, status %04h", status));
      clear_at_full_gain();
    end

    run_case("early_path", loaded);
    if (loaded) begin
      d_history.delete();
      poll_on = 1'b1;
      fork
        poll_status(128);
      join_none
      finish_case("early_path");
      poll_on = 1'b0;
      wait (!spi_busy);
      alternates = 1'b0;
      for (int i = 2; i < d_history.size(); i++)
        if (d_history[i] == d_history[i - 2])
          alternates = 1'b1;
      check(!alternates, $sformatf("D_CUR alternates over %0d changes", d_history.size()));
      foreach (d_history[i])
        $display("early_path: D_CUR value %0d: %0d", i, d_history[i]);
    end

    est_en_at_window_start();
  endtask

  // EST_EN WRITTEN IN A WINDOW'S FIRST SAMPLE
  // With EST_EN 1 and the full lag range no delay is accepted for 64 frames, so no window
  // qualifies and the gain stays at GAIN_START. EST_EN 0 written with its last edge at s = 39
  // of the first sample of a window leaves that sample with EST_EN 1, so the window does not
  // qualify and the gain rises only after the next one. After a CLEAR the same write one
  // period earlier lets its window qualify.
  task automatic est_en_at_window_start();
    int window;
    int edge_period;
    int clear_point;
    logic [15:0] status;

    spi_write(REG_CTRL, 16'h0001 << CTRL_EST_EN);
    spi_write(REG_GAIN_START, GAIN_START_RESET);
    spi_write(REG_GAIN, 16'(UNITY_GAIN));
    spi_write(REG_EST_LAG_MIN, 16'(D_MIN));
    spi_write(REG_EST_LAG_MAX, 16'd511);
    path_count = 0;
    path_switch = 0;
    frames_locked(GAIN_START_RESET, window);
    if (window < 0)
      return;

    // write in the window's first sample period
    reference_gain_next = UNITY_GAIN;
    reference_gain_from = window + SHORT_FRAME + SHORT_NULL + 1;
    spi_write_at(REG_CTRL, 16'h0000, window, LATE_WRITE_PHASE);
    wait_sample(window + SHORT_NULL);
    spi_read(REG_STATUS, status);
    check(status[ST_LOCK] && !status[ST_FULL_GAIN],
          $sformatf("status %04h after a window whose first sample had EST_EN 1 and no accepted delay", status));
    wait_sample(reference_gain_from + 16);
    spi_read(REG_STATUS, status);
    check(status[ST_FULL_GAIN], $sformatf("status %04h after a window with EST_EN 0 throughout", status));
    $display("startup gain: EST_EN 0 written at s = %0d of window sample %0d, GAIN expected from sample %0d, %0d pairs differ",
             LATE_WRITE_PHASE, window, reference_gain_from, pair_mismatches);

    // write in the period before the window
    spi_write(REG_CTRL, 16'h0001 << CTRL_EST_EN);
    spi_write_aligned(REG_CMD, CMD_CLEAR, edge_period);
    clear_point = edge_period + 2 - stream_p0;
    reference_gain_next = GAIN_START_RESET;
    reference_gain_from = clear_point;
    window += 2 * SHORT_FRAME;
    check(clear_point <= window, $sformatf("clear point %0d after the window at %0d", clear_point, window));
    wait_sample(clear_point);
    pair_mismatches = 0;
    reference_gain_next = UNITY_GAIN;
    reference_gain_from = window + SHORT_NULL + 1;
    spi_write_at(REG_CTRL, 16'h0000, window - 1, LATE_WRITE_PHASE);
    wait_sample(reference_gain_from + 16);
    $display("startup gain: EST_EN 0 written at s = %0d of sample %0d, before the window, GAIN expected from sample %0d, %0d pairs differ",
             LATE_WRITE_PHASE, window - 1, reference_gain_from, pair_mismatches);
    compare_mode = COMPARE_NONE;
  endtask

  // MEMORY BIST
  task automatic mbist_status(output logic [MBIST_STATUS_LENGTH-1:0] status);
    logic [255:0] scan_out;
    jtag_dr('0, MBIST_STATUS_LENGTH, scan_out);
    status = scan_out[MBIST_STATUS_LENGTH-1:0];
  endtask

  // Starts a run through MBIST_CTRL and pulls jtag_trst_n low offset_ns after the TCK edge
  // that enters Update-DR, then reads whether a run started.
  task automatic mbist_start_cut(input real offset_ns, output bit ran);
    logic [MBIST_STATUS_LENGTH-1:0] status;
    logic [255:0] scan_out;
    real update_ns;
    bit tdo;

    jtag_instruction(IR_MBIST_CTRL);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b1, 1'b1, tdo);
    update_ns = $realtime + 2.0 * JTAG_HALF_NS;
    fork
      begin
        #(update_ns + offset_ns - $realtime);
        jtag_trst_n = 1'b0;
      end
      begin
        jtag_step(1'b1, 1'b0, tdo);
        jtag_idle(int'((offset_ns + 300.0) / (2.0 * JTAG_HALF_NS)));
      end
    join

    // TMS is high while jtag_trst_n rises
    @(negedge jtag_tck);
    #1.0;
    jtag_tms = 1'b1;
    #10.0;
    jtag_trst_n = 1'b1;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);

    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE,
          $sformatf("jtag_trst_n %0.0f ns after Update-DR of MBIST_CTRL leaves %08h selected", offset_ns, scan_out[31:0]));
    jtag_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    ran = status[1] || status[0];
    check(!(status[0] && !status[1]) || status[2 +: MBIST_MACROS] == '1,
          $sformatf("run cut by jtag_trst_n at %0.0f ns reports %07h", offset_ns, status));
  endtask

  // jtag_trst_n swept across the start handshake. A reset before Update-DR prevents the run,
  // one after the core has taken the request never stops it, and none leaves a request
  // standing: the core reset that follows must not start a run after its fill.
  task automatic mbist_trst_sweep();
    logic [MBIST_STATUS_LENGTH-1:0] status;
    real offset_ns;
    real taken_ns;
    bit ran;

    taken_ns = JTAG_HALF_NS + 8.0 * period_ns;
    for (int step = 0; step < 14; step++) begin
      offset_ns = -90.0 + 37.0 * real'(step);
      core_reset(4.0 * period_ns);
      stream_source = SOURCE_ZERO;
      wait_periods(LIVE_PERIOD + 1);
      mbist_start_cut(offset_ns, ran);
      $display("mbist: jtag_trst_n %0.0f ns after Update-DR, run %s", offset_ns, ran ? "started" : "not started");
      if (offset_ns < -10.0)
        check(!ran, $sformatf("run started with jtag_trst_n low %0.0f ns before Update-DR", -offset_ns));
      if (offset_ns > taken_ns)
        check(ran, $sformatf("no run with jtag_trst_n %0.0f ns after Update-DR", offset_ns));

      core_reset(4.0 * period_ns);
      stream_source = SOURCE_ZERO;
      wait_periods(LIVE_PERIOD + 1);
      mbist_status(status);
      check(status == '0, $sformatf("MBIST_STATUS %07h after the core reset that follows jtag_trst_n at %0.0f ns",
                                    status, offset_ns));
    end
  endtask

  task automatic test_mbist();
    logic [MBIST_STATUS_LENGTH-1:0] status;
    logic [255:0] scan_out;
    logic [15:0] data;
    bit busy_seen;
    int polls;
    int cycles;
    longint unsigned start_cycle;

    power_up();
    stream_source = SOURCE_ZERO;
    mbist_trst_sweep();
    start_passthrough(UNITY_GAIN, STREAM_MAX - 1);
    wait_sample(20);

    jtag_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status == '0, $sformatf("MBIST_STATUS %07h after reset, expected zero", status));

    // start through MBIST_CTRL
    jtag_instruction(IR_MBIST_CTRL);
    jtag_dr(256'h1, MBIST_CTRL_LENGTH, scan_out);
    start_cycle = core_cycle;
    compare_mode = COMPARE_NONE;
    jtag_instruction(IR_MBIST_STATUS);

    busy_seen = 1'b0;
    polls = 0;
    do begin
      mbist_status(status);
      polls++;
      if (status[1] && !busy_seen) begin
        busy_seen = 1'b1;
        wait_sample(current_sample() + 2);
        zero_until_cycle = start_cycle + 20480;
        expect_zero_output = 1'b1;
        spi_expect(REG_ID, ID_VALUE, 16'hFFFF, "during BIST");
        spi_expect(REG_STATUS, 16'h0000, 16'h0001 << ST_LIVE, "during BIST");
      end
    end while (!status[0] && polls < 400);
    expect_zero_output = 1'b0;

    check(status[0], $sformatf("BIST not done after %0d polls, status %07h", polls, status));
    check(busy_seen, "BUSY never seen during the BIST run");
    check(!status[1], $sformatf("BUSY still set with DONE, status %07h", status));
    for (int i = 0; i < MBIST_MACROS; i++)
      check(status[2 + i], $sformatf("macro %0d fails BIST, status %07h", i, status));
    cycles = int'(status[26:11]);
    figure("mbist_cycles", cycles);
    check(cycles > 20480 && cycles < MBIST_LIMIT,
          $sformatf("BIST took %0d cycles, March C- needs more than 20480 and the limit is %0d", cycles, MBIST_LIMIT));
    check(core_cycle - start_cycle > longint'(cycles),
          $sformatf("BIST reported %0d cycles within %0d cycles of its start", cycles, core_cycle - start_cycle));

    // datapath back after the run, registers kept
    polls = 0;
    do begin
      spi_read(REG_STATUS, data);
      polls++;
    end while (!data[ST_LIVE] && polls < 20);
    check(data[ST_LIVE], "datapath not live after BIST");
    spi_expect(REG_CTRL, 16'h0000, 16'hFFFF, "after BIST");
    resume_reference(current_sample() + 2);
    compare_mode = COMPARE_REFERENCE;
    wait_sample(current_sample() + 40);
  endtask

  // MEMORY BIST WITH FAULTS
  // The macro models of the kit have no faults of their own, so this test runs only inside
  // tests/unit/mbist_fault_tb.sv, which sets fault_injector and plants fault_kind in macro
  // fault_macro while it is not -1. Each run must fail that macro alone.
  localparam int FAULT_STUCK = 1;
  localparam int FAULT_COUPLING = 2;

  bit fault_injector = 1'b0;
  int fault_macro = -1;              // 2L tap bank and 2L + 1 history bank of lane L, 8 delay line
  int fault_kind = 0;

  task automatic mbist_run(output logic [MBIST_STATUS_LENGTH-1:0] status);
    logic [255:0] scan_out;
    int polls;

    jtag_instruction(IR_MBIST_CTRL);
    jtag_dr(256'h1, MBIST_CTRL_LENGTH, scan_out);
    jtag_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      jtag_idle(200);
      mbist_status(status);
      polls++;
    end while (!(status[0] && !status[1]) && polls < 20);
    check(status[0] && !status[1], $sformatf("BIST not done after %0d polls, status %07h", polls, status));
  endtask

  task automatic test_mbist_faults();
    logic [MBIST_STATUS_LENGTH-1:0] status;
    int macros [7] = '{0, 1, 2, 3, 4, 5, 8};

    check(fault_injector, "no fault injector: this test runs from tests/unit/run_mbist_faults.sh");
    if (!fault_injector)
      return;
    power_up();
    stream_source = SOURCE_ZERO;
    wait_periods(LIVE_PERIOD + 1);

    mbist_run(status);
    check(status[2 +: MBIST_MACROS] == '1, $sformatf("fault-free BIST reports %07h", status));
    for (int kind = FAULT_STUCK; kind <= FAULT_COUPLING; kind++)
      foreach (macros[k]) begin
        fault_kind = kind;
        fault_macro = macros[k];
        mbist_run(status);
        fault_macro = -1;
        $display("mbist faults: %s fault in macro %0d, PASS %09b, %0d cycles",
                 (kind == FAULT_STUCK) ? "stuck-at" : "coupling", macros[k], status[10:2], status[26:11]);
        for (int i = 0; i < MBIST_MACROS; i++)
          check(status[2 + i] == (i != macros[k]),
                $sformatf("%s fault in macro %0d: PASS[%0d] is %b", (kind == FAULT_STUCK) ? "stuck-at" : "coupling",
                          macros[k], i, status[2 + i]));
      end
  endtask

  // BOUNDARY SCAN
  localparam int OUTPUTS = 18;
  localparam int BSR_SCAN_EN   = 0;
  localparam int BSR_TEST_MODE = 1;
  localparam int BSR_ADC_DATA  = 2;
  localparam int BSR_RST_N     = 19;
  localparam int BSR_SPI_SCK   = 20;
  localparam int BSR_SPI_CS_N  = 21;
  localparam int BSR_SPI_MOSI  = 22;
  localparam int BSR_MUTE      = 27;

  // Outputs in the order adc_clk, adc_iq, spi_miso, irq, dac_clk, dac_iq, dac_data[0] to [11]
  function automatic int output_cell(input int k);
    int cells [6] = '{14, 16, 23, 25, 28, 30};
    if (k < 6)
      return cells[k];
    return 32 + 2 * (k - 6);
  endfunction

  function automatic string output_name(input int k);
    string names [6] = '{"adc_clk", "adc_iq", "spi_miso", "irq", "dac_clk", "dac_iq"};
    if (k < 6)
      return names[k];
    return $sformatf("dac_data[%0d]", k - 6);
  endfunction

  function automatic logic [OUTPUTS-1:0] output_pins();
    return {dac_data, dac_iq, dac_clk, irq, spi_miso, adc_iq, adc_clk};
  endfunction

  // Each output as 0, 1, or 2 when it follows float_level.
  task automatic probe_outputs(output int level [OUTPUTS]);
    logic [OUTPUTS-1:0] low;
    logic [OUTPUTS-1:0] high;
    float_level = 1'b0;
    #1.0;
    low = output_pins();
    float_level = 1'b1;
    #1.0;
    high = output_pins();
    float_level = 1'b0;
    for (int k = 0; k < OUTPUTS; k++)
      level[k] = (low[k] == high[k]) ? int'(low[k]) : 2;
  endtask

  task automatic drive_inputs(input logic [11:0] adc, input bit mute_level, input bit mosi);
    adc_data = adc;
    set_mute(mute_level);
    spi_mosi = mosi;
  endtask

  task automatic check_input_capture(input logic [255:0] captured, input string what);
    check(captured[BSR_ADC_DATA +: 12] == adc_data,
          $sformatf("%s: adc_data cells captured %03h, pins %03h", what, captured[BSR_ADC_DATA +: 12], adc_data));
    check(captured[BSR_MUTE] == mute && captured[BSR_SPI_MOSI] == spi_mosi && captured[BSR_SPI_CS_N] == spi_cs_n
          && captured[BSR_SPI_SCK] == spi_sck && captured[BSR_RST_N] == rst_n
          && captured[BSR_SCAN_EN] == scan_en && captured[BSR_TEST_MODE] == test_mode,
          $sformatf("%s: input cells captured mute %b mosi %b cs_n %b sck %b rst_n %b scan_en %b test_mode %b",
                    what, captured[BSR_MUTE], captured[BSR_SPI_MOSI], captured[BSR_SPI_CS_N], captured[BSR_SPI_SCK],
                    captured[BSR_RST_N], captured[BSR_SCAN_EN], captured[BSR_TEST_MODE]));
  endtask

  task automatic check_outputs_follow(input logic [255:0] pattern, input string what);
    int level [OUTPUTS];
    probe_outputs(level);
    for (int k = 0; k < OUTPUTS; k++) begin
      int want;
      want = pattern[output_cell(k) + 1] ? int'(pattern[output_cell(k)]) : 2;
      check(level[k] == want, $sformatf("%s: %s at %0d, boundary cells give %0d", what, output_name(k), level[k], want));
    end
  endtask

  task automatic test_boundary();
    logic [255:0] scan_out;
    logic [255:0] pattern;
    logic [255:0] previous;
    logic [3:0] captured;
    int level [OUTPUTS];
    logic [3:0] unused_codes [3] = '{4'b0101, 4'b1010, 4'b0111};
    bit tdo_level;

    power_up();
    start_passthrough(UNITY_GAIN, STREAM_MAX - 1);

    // IDCODE after reset and by instruction
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset %08h, expected %08h", scan_out[31:0], IDCODE_VALUE));
    jtag_instruction(IR_IDCODE);
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE instruction gives %08h, expected %08h", scan_out[31:0], IDCODE_VALUE));

    // TDO floats outside the shift states
    float_level = 1'b1;
    #1.0;
    tdo_level = jtag_tdo;
    float_level = 1'b0;
    #1.0;
    check(tdo_level == 1'b1 && jtag_tdo == 1'b0, "jtag_tdo driven in Run-Test/Idle");

    // BYPASS and the unused opcodes
    jtag_instruction(IR_BYPASS);
    pattern = {rand32(), rand32()};
    jtag_dr(pattern, 64, scan_out);
    check(scan_out[0] == 1'b0 && scan_out[63:1] == pattern[62:0], $sformatf("BYPASS shifts %016h for %016h", scan_out[63:0], pattern[63:0]));
    foreach (unused_codes[i]) begin
      jtag_instruction(unused_codes[i]);
      jtag_dr(pattern, 64, scan_out);
      check(scan_out[0] == 1'b0 && scan_out[63:1] == pattern[62:0],
            $sformatf("opcode %b does not act as BYPASS: %016h for %016h", unused_codes[i], scan_out[63:0], pattern[63:0]));
    end

    // SAMPLE while the pins follow the core, with PRELOAD of the first EXTEST pattern
    wait_sample(current_sample() + 4);
    jtag_instruction(IR_SAMPLE);
    pattern = {rand32(), rand32()};
    jtag_dr(pattern, BSR_LENGTH, scan_out);
    for (int k = 0; k < OUTPUTS; k++)
      if (k != 2)
        check(scan_out[output_cell(k) + 1] == 1'b1, $sformatf("SAMPLE: %s enable cell captured 0", output_name(k)));
    check(scan_out[output_cell(2) + 1] == 1'b0, "SAMPLE: spi_miso enable captured 1 with no read under way");
    check(scan_out[BSR_RST_N] == 1'b1 && scan_out[BSR_SCAN_EN] == 1'b0 && scan_out[BSR_TEST_MODE] == 1'b0
          && scan_out[BSR_SPI_CS_N] == 1'b1 && scan_out[BSR_MUTE] == 1'b0,
          $sformatf("SAMPLE: static inputs captured as %014h", scan_out[55:0]));
    wait_sample(current_sample() + 4);

    // EXTEST: outputs from the boundary register, inputs captured at the pins
    compare_mode = COMPARE_NONE;
    pins_checked = 1'b0;
    adc_manual = 1'b1;
    drive_inputs(12'(rand32()), 1'b1, 1'b1);
    jtag_instruction(IR_EXTEST);
    check_outputs_follow(pattern, "EXTEST first pattern");
    for (int round = 0; round < 4; round++) begin
      previous = pattern;
      case (round)
        0: pattern = '1;
        1: pattern = '0;
        default: pattern = {rand32(), rand32()};
      endcase
      jtag_dr(pattern, BSR_LENGTH, scan_out);
      check_input_capture(scan_out, $sformatf("EXTEST round %0d", round));
      check_outputs_follow(pattern, $sformatf("EXTEST round %0d", round));
      drive_inputs(12'(rand32()), rand32() % 2, rand32() % 2);
    end
    drive_inputs(12'h000, 1'b0, 1'b0);

    // CLAMP holds the pins and selects BYPASS
    jtag_instruction(IR_CLAMP);
    check_outputs_follow(pattern, "CLAMP");
    previous = {rand32(), rand32()};
    jtag_dr(previous, 64, scan_out);
    check(scan_out[0] == 1'b0 && scan_out[63:1] == previous[62:0], "CLAMP does not select BYPASS");
    check_outputs_follow(pattern, "CLAMP after a scan");

    // HIGHZ floats every output
    jtag_instruction(IR_HIGHZ);
    probe_outputs(level);
    for (int k = 0; k < OUTPUTS; k++)
      check(level[k] == 2, $sformatf("HIGHZ: %s driven to %0d", output_name(k), level[k]));
    jtag_dr(previous, 64, scan_out);
    check(scan_out[0] == 1'b0 && scan_out[63:1] == previous[62:0], "HIGHZ does not select BYPASS");

    // pins follow the core again
    jtag_instruction(IR_BYPASS);
    adc_manual = 1'b0;
    pins_checked = 1'b1;
    wait_sample(current_sample() + 6);
    resume_reference(current_sample() + 2);
    compare_mode = COMPARE_REFERENCE;
    wait_sample(current_sample() + 30);

    // Test-Logic-Reset ends EXTEST
    compare_mode = COMPARE_NONE;
    pins_checked = 1'b0;
    jtag_instruction(IR_EXTEST);
    jtag_reset_tms();
    pins_checked = 1'b1;
    wait_sample(current_sample() + 6);
    resume_reference(current_sample() + 2);
    compare_mode = COMPARE_REFERENCE;
    wait_sample(current_sample() + 10);
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE, $sformatf("Test-Logic-Reset leaves %08h selected", scan_out[31:0]));

    boundary_pauses();
    boundary_in_test_mode();
  endtask

  // SCANS WITH PAUSES
  // Every scan here stops twice in Pause, resumes through Exit2 and ends from Exit2 in Update.
  // The registers must hold what was shifted across the pauses.
  task automatic boundary_pauses();
    logic [255:0] scan_out;
    logic [255:0] pattern;
    int split;

    // instruction register
    jtag_scan_paused(1'b1, 256'(IR_BYPASS), IR_LENGTH, 2, 3, scan_out);
    check(scan_out[1:0] == 2'b01, $sformatf("IR scan with pauses captured %b, expected xx01", scan_out[3:0]));
    pattern = {rand32(), rand32()};
    jtag_dr(pattern, 64, scan_out);
    check(scan_out[0] == 1'b0 && scan_out[63:1] == pattern[62:0], "BYPASS not selected by an IR scan with pauses");
    jtag_scan_paused(1'b1, 256'(IR_IDCODE), IR_LENGTH, 1, 2, scan_out);
    check(scan_out[1:0] == 2'b01, $sformatf("IR scan with pauses captured %b, expected xx01", scan_out[3:0]));

    // IDCODE shifted out across the pauses
    for (split = 1; split < 32; split += 10) begin
      jtag_scan_paused(1'b0, '0, 32, split, 2, scan_out);
      check(scan_out[31:0] == IDCODE_VALUE,
            $sformatf("IDCODE with a pause after bit %0d reads %08h", split - 1, scan_out[31:0]));
    end

    // Capture straight to Exit1: a DR scan of no bits changes nothing, and an IR scan of no
    // bits updates the instruction with the captured 0001, which is IDCODE
    jtag_scan_empty(1'b0);
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after a DR scan of no bits reads %08h", scan_out[31:0]));
    jtag_instruction(IR_BYPASS);
    jtag_scan_empty(1'b1);
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE, $sformatf("IR scan of no bits leaves %08h selected, expected IDCODE", scan_out[31:0]));

    // PRELOAD with pauses, then EXTEST drives the preloaded pattern
    jtag_instruction(IR_SAMPLE);
    pattern = {rand32(), rand32()};
    jtag_scan_paused(1'b0, pattern, BSR_LENGTH, 23, 4, scan_out);
    check(scan_out[BSR_RST_N] == 1'b1 && scan_out[BSR_SCAN_EN] == 1'b0 && scan_out[BSR_TEST_MODE] == 1'b0,
          $sformatf("SAMPLE with pauses: static inputs captured as %014h", scan_out[55:0]));
    compare_mode = COMPARE_NONE;
    pins_checked = 1'b0;
    adc_manual = 1'b1;
    drive_inputs(12'(rand32()), 1'b1, 1'b0);
    jtag_instruction(IR_EXTEST);
    check_outputs_follow(pattern, "EXTEST after PRELOAD with pauses");
    for (int round = 0; round < 2; round++) begin
      pattern = {rand32(), rand32()};
      jtag_scan_paused(1'b0, pattern, BSR_LENGTH, 9 + 30 * round, 3, scan_out);
      check_input_capture(scan_out, $sformatf("EXTEST with pauses, round %0d", round));
      check_outputs_follow(pattern, $sformatf("EXTEST with pauses, round %0d", round));
      drive_inputs(12'(rand32()), rand32() % 2, rand32() % 2);
    end
    drive_inputs(12'h000, 1'b0, 1'b0);

    jtag_instruction(IR_BYPASS);
    adc_manual = 1'b0;
    pins_checked = 1'b1;
    wait_sample(current_sample() + 6);
    resume_reference(current_sample() + 2);
    compare_mode = COMPARE_REFERENCE;
    wait_sample(current_sample() + 10);
  endtask

  // TEST MODE
  // The TAP runs on core_clk and only rst_n resets it, so jtag_trst_n is held low to show
  // that it is ignored. The decode stays normal, so neither EXTEST nor HIGHZ may take the
  // pins, whatever the boundary register holds. Every control cell is preloaded with 0,
  // which would float the outputs.
  task automatic check_pins_with_core(input string what);
    int level [OUTPUTS];
    int rises;
    logic last_clock;

    probe_outputs(level);
    for (int k = 0; k < OUTPUTS; k++)
      if (k != 2)
        check(level[k] != 2, $sformatf("test mode, %s: %s floats", what, output_name(k)));
    rises = 0;
    last_clock = dac_clk;
    repeat (2 * PERIOD_CYCLES) begin
      @(negedge core_clk);
      if (dac_clk === 1'b1 && last_clock === 1'b0)
        rises++;
      last_clock = dac_clk;
    end
    check(rises == 4, $sformatf("test mode, %s: dac_clk rose %0d times in two periods", what, rises));
  endtask

  task automatic boundary_in_test_mode();
    logic [255:0] scan_out;

    jtag_instruction(IR_SAMPLE);
    jtag_dr('0, BSR_LENGTH, scan_out);
    compare_mode = COMPARE_NONE;
    pins_checked = 1'b0;

    @(negedge core_clk);
    test_mode = 1'b1;
    jtag_on_core = 1'b1;
    #(2.0 * period_ns);
    jtag_trst_n = 1'b0;

    jtag_reset_tms();
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE,
          $sformatf("test mode with jtag_trst_n low: IDCODE scan gave %08h", scan_out[31:0]));

    jtag_instruction(IR_EXTEST);
    check_pins_with_core("EXTEST");
    jtag_instruction(IR_HIGHZ);
    check_pins_with_core("HIGHZ");

    jtag_reset_tms();
    @(negedge core_clk);
    test_mode = 1'b0;
    jtag_on_core = 1'b0;
    #(2.0 * 2.0 * JTAG_HALF_NS);
    jtag_trst_n = 1'b1;
    jtag_reset_tms();
    jtag_dr('0, 32, scan_out);
    check(scan_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after test mode gave %08h", scan_out[31:0]));
  endtask
