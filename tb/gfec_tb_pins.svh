  // SAMPLE STREAM
  localparam int STREAM_MAX = 65536;
  localparam int PATH_MAX = 16;

  typedef enum {SOURCE_CASE, SOURCE_RANDOM, SOURCE_ZERO, SOURCE_SCRIPT} source_t;
  typedef enum {COMPARE_NONE, COMPARE_CASE, COMPARE_REFERENCE} compare_t;

  int       stream_p0 = -1000000;    // period that captures sample 0
  int       stream_length = 0;       // samples driven from the stream, garbage after
  source_t  stream_source = SOURCE_ZERO;
  int       stream_amplitude = 700;
  compare_t compare_mode = COMPARE_NONE;
  int       compare_first = 0;
  int       compare_last = -1;
  bit       check_zero_before_live = 1'b0;
  bit       expect_zero_output = 1'b0;
  longint unsigned zero_until_cycle = 0;

  int s_re [STREAM_MAX];
  int s_im [STREAM_MAX];
  int x_re [STREAM_MAX];
  int x_im [STREAM_MAX];
  int y_re [STREAM_MAX];
  int y_im [STREAM_MAX];
  logic [31:0] expect_pair [STREAM_MAX];
  int       y_last = -1;             // last sample received at the DAC

  int path_count = 0;                // paths of the first set
  int path_total = 0;                // both sets, the second set after the first
  int path_switch = 0;               // first sample on the second set, 0 for none
  int path_delay [PATH_MAX];
  int path_h_re [PATH_MAX];
  int path_h_im [PATH_MAX];
  int echo_sign = 1;                 // 0 takes the echo out, as if s held minus the echo

  // SCRIPTED INPUT
  // From each listed sample on: random at stream_amplitude, zero, or frames of a null and a
  // full-scale negative body (both ADC words -2048 whatever the echo). The null is zero but
  // for the real values listed in null_value. Marked frames have a zero null and a random
  // body whose first sample is full scale, plus the echo throughout.
  typedef enum {SCRIPT_RANDOM, SCRIPT_ZERO, SCRIPT_FRAMES, SCRIPT_MARKED} script_t;

  int      script_from [$];
  script_t script_kind [$];
  int      script_origin = 0;        // a sample with f = 0 in SCRIPT_FRAMES
  int      script_frame = 1280;
  int      script_null = 640;
  int      null_value [int];
  int      spike_sample = -1;        // one sample whose Q component is spike_value
  int      spike_value = 0;

  task automatic script_add(input int from, input script_t kind);
    script_from.push_back(from);
    script_kind.push_back(kind);
  endtask

  function automatic script_t script_at(input int n);
    script_t kind;
    kind = SCRIPT_RANDOM;
    foreach (script_from[i])
      if (script_from[i] <= n)
        kind = script_kind[i];
    return kind;
  endfunction

  // Reference for zero taps, used while yhat must be zero.
  bit     reference_dcr = 1'b0;
  int     reference_gain = UNITY_GAIN;
  int     reference_gain_next = UNITY_GAIN;
  int     reference_gain_from = STREAM_MAX;   // first sample at reference_gain_next
  longint reference_acc_re = 0;
  longint reference_acc_im = 0;
  int     reference_next = 0;

  // Pair statistics
  int     pair_count = 0;
  int     pair_mismatches = 0;
  longint unsigned pair_first_cycle = 0;
  longint unsigned pair_last_cycle = 0;
  int     saturated_words = 0;

  task automatic stream_start(input int p0, input int length, input source_t source);
    stream_p0 = p0;
    stream_length = length;
    stream_source = source;
    y_last = -1;
    reference_next = 0;
    reference_clear_point = 0;
    reference_clear_next = STREAM_MAX;
    spike_sample = -1;
    reference_acc_re = 0;
    reference_acc_im = 0;
    pair_count = 0;
    pair_mismatches = 0;
    saturated_words = 0;
    for (int n = 0; n < STREAM_MAX; n++) begin
      y_re[n] = 0;
      y_im[n] = 0;
    end
  endtask

  // MUTE PIN HISTORY
  real mute_change_ns [$];
  bit  mute_change_level [$];

  task automatic set_mute(input bit level);
    if (mute == level)
      return;
    mute = level;
    mute_change_ns.push_back($realtime);
    mute_change_level.push_back(level);
  endtask

  function automatic bit mute_at(input real when_ns);
    bit level = 1'b0;
    foreach (mute_change_ns[i])
      if (mute_change_ns[i] <= when_ns)
        level = mute_change_level[i];
    return level;
  endfunction

  // Returns 0 for a live word, 1 for a muted word, 2 where either is allowed.
  function automatic int mute_rule(input real load_ns);
    bit early;
    bit late;
    early = mute_at(load_ns - 4.0 * period_ns);
    late = mute_at(load_ns);
    if (early != late)
      return 2;
    foreach (mute_change_ns[i])
      if (mute_change_ns[i] > load_ns - 4.0 * period_ns && mute_change_ns[i] <= load_ns)
        return 2;
    return early ? 1 : 0;
  endfunction

  // ECHO CHANNEL
  function automatic int y_at(input int n, input bit imaginary);
    if (n < 0 || n > y_last)
      return 0;
    return imaginary ? y_im[n] : y_re[n];
  endfunction

  // Paths that carry sample n: the first set, or the second from path_switch on.
  function automatic int first_path(input int n);
    return (path_switch > 0 && n >= path_switch) ? path_count : 0;
  endfunction

  function automatic int last_path(input int n);
    return (path_switch > 0 && n >= path_switch) ? path_total : path_count;
  endfunction

  function automatic longint echo_part(input int n, input bit imaginary);
    longint sum;
    int yr;
    int yi;
    sum = 0;
    for (int j = first_path(n); j < last_path(n); j++) begin
      yr = y_at(n - path_delay[j], 1'b0);
      yi = y_at(n - path_delay[j], 1'b1);
      if (imaginary)
        sum += longint'(path_h_re[j]) * yi + longint'(path_h_im[j]) * yr;
      else
        sum += longint'(path_h_re[j]) * yr - longint'(path_h_im[j]) * yi;
    end
    return sum;
  endfunction

  task automatic make_sample(input int n);
    longint echo_re;
    longint echo_im;

    case (stream_source)
      SOURCE_RANDOM: begin
        s_re[n] = rand_range(-stream_amplitude, stream_amplitude);
        s_im[n] = rand_range(-stream_amplitude, stream_amplitude);
      end
      SOURCE_ZERO: begin
        s_re[n] = 0;
        s_im[n] = 0;
      end
      SOURCE_SCRIPT: begin
        case (script_at(n))
          SCRIPT_ZERO: begin
            s_re[n] = 0;
            s_im[n] = 0;
          end
          SCRIPT_FRAMES: begin
            bit in_null;
            in_null = ((n - script_origin) % script_frame) < script_null;
            s_re[n] = in_null ? (null_value.exists(n) ? null_value[n] : 0) : -8192;
            s_im[n] = in_null ? 0 : -8192;
          end
          SCRIPT_MARKED: begin
            int f;
            f = (n - script_origin) % script_frame;
            if (f < script_null) begin
              s_re[n] = 0;
              s_im[n] = 0;
            end else if (f == script_null) begin
              s_re[n] = -8192;
              s_im[n] = -8192;
            end else begin
              s_re[n] = rand_range(-stream_amplitude, stream_amplitude);
              s_im[n] = rand_range(-stream_amplitude, stream_amplitude);
            end
          end
          default: begin
            s_re[n] = rand_range(-stream_amplitude, stream_amplitude);
            s_im[n] = rand_range(-stream_amplitude, stream_amplitude);
          end
        endcase
      end
      default: ;
    endcase
    if (n == spike_sample)
      s_im[n] = spike_value;

    echo_re = echo_sign * echo_part(n, 1'b0);
    echo_im = echo_sign * echo_part(n, 1'b1);
    x_re[n] = int'(sat(longint'(s_re[n]) + ((echo_re + 8192) >>> 14), 12));
    x_im[n] = int'(sat(longint'(s_im[n]) + ((echo_im + 8192) >>> 14), 12));
  endtask

  // WORD TIMER VIEW
  // The bench keeps its own count of s, found from the first adc_clk rise after reset
  // and then free running, so that a wrong forwarded clock shows as a mismatch.
  int     phase = 0;
  bit     phase_valid = 1'b0;
  bit     period_started = 1'b0;
  int     period = 0;
  real    period_start_ns = 0.0;
  bit     pins_checked = 1'b0;       // converter pins must follow the word timer
  bit     reset_pins_checked = 1'b0; // and their levels around core resets too
  bit     dac_relaxed = 1'b0;        // a restart may change dac_data away from its loads
  int     relaxed_until = 0;
  bit     wave_ok = 1'b1;
  string  wave_error = "";

  logic        prev_adc_clk = 1'b0;
  logic        prev_adc_iq = 1'b0;
  logic        prev_dac_clk = 1'b0;
  logic        prev_dac_iq = 1'b0;
  logic [11:0] prev_dac_data = '0;
  logic        prev_rst_n = 1'b0;

  // ADC model
  bit     adc_manual = 1'b0;         // the test drives adc_data itself
  bit     adc_narrow = 1'b0;         // valid only from half a cycle before to half after capture
  int     adc_open = 12;             // data valid from this s plus half a cycle
  int     adc_close = 20;
  int     adc_word = 0;
  int     adc_sample = 0;
  bit     adc_sample_valid = 1'b0;

  // DAC model
  logic [11:0] dac_word_i = '0;
  bit          dac_have_i = 1'b0;

  function automatic logic [11:0] garbage();
    return 12'(rand32());
  endfunction

  always @(negedge core_clk) begin
    int n;
    bit launch_i;
    bit adc_rise;
    bit dac_rise;

    adc_rise = adc_clk && !prev_adc_clk;
    dac_rise = dac_clk && !prev_dac_clk;

    // PHASE TRACKING
    if (!rst_n) begin
      phase_valid = 1'b0;
      period_started = 1'b0;
      period = 0;
      dac_have_i = 1'b0;
    end else if (!phase_valid) begin
      if (adc_rise) begin
        phase = adc_iq ? 0 : 28;
        phase_valid = 1'b1;
        period_started = 1'b1;
        period = 0;
        period_start_ns = $realtime - period_ns / 2.0 - (phase == 28 ? 28.0 * period_ns : 0.0);
      end
    end else begin
      phase = (phase == PERIOD_CYCLES - 1) ? 0 : phase + 1;
      if (phase == 0) begin
        period++;
        period_start_ns = $realtime - period_ns / 2.0;
      end
    end

    if (dac_relaxed && phase_valid && period >= relaxed_until)
      dac_relaxed = 1'b0;

    // WAVEFORM OF THE FORWARDED CLOCKS
    if (phase_valid && pins_checked) begin
      bit want_clk;
      bit want_iq;
      want_clk = (phase % 28) < 14;
      want_iq = (phase >= 29) || (phase == 0);
      if (wave_ok && (adc_clk !== want_clk || dac_clk !== want_clk || adc_iq !== want_iq || dac_iq !== want_iq)) begin
        wave_ok = 1'b0;
        wave_error = $sformatf("at s = %0d adc_clk %b dac_clk %b adc_iq %b dac_iq %b, expected clocks %b and iq %b",
                               phase, adc_clk, dac_clk, adc_iq, dac_iq, want_clk, want_iq);
      end
      if (phase == PERIOD_CYCLES - 1) begin
        check(wave_ok, wave_error);
        wave_ok = 1'b1;
      end

      if (dac_data !== prev_dac_data) begin
        if (!dac_relaxed)
          check(phase == 1 || phase == 29,
                $sformatf("dac_data changed from %03h to %03h at s = %0d, loads are at s = 1 and 29",
                          prev_dac_data, dac_data, phase));
        else
          check((phase >= 1 && phase <= 15) || (phase >= 29 && phase <= 43),
                $sformatf("dac_data changed from %03h to %03h at s = %0d, within the DAC setup window",
                          prev_dac_data, dac_data, phase));
      end
    end

    // ADC MODEL
    if (adc_manual) begin
    end else if (phase_valid) begin
      if (adc_rise) begin
        launch_i = prev_adc_iq;
        if (launch_i) begin
          n = period - stream_p0;
          adc_sample = n;
          adc_sample_valid = (n >= 0) && (n < stream_length) && (n < STREAM_MAX);
          if (adc_sample_valid)
            make_sample(n);
        end
        if (adc_sample_valid)
          adc_word = launch_i ? x_re[adc_sample] : x_im[adc_sample];
        else
          adc_word = int'(garbage());
        adc_data = garbage();
      end
      if (phase == adc_open || phase == adc_open + 28)
        adc_data = 12'(adc_word);
      if (adc_narrow && (phase == adc_close || phase == adc_close + 28))
        adc_data = garbage();
    end else begin
      adc_data = garbage();
    end

    // DAC MODEL
    if (phase_valid && dac_rise) begin
      if (prev_dac_iq) begin
        dac_word_i = prev_dac_data;
        dac_have_i = 1'b1;
      end else if (dac_have_i) begin
        dac_have_i = 1'b0;
        take_pair(period - 1 - stream_p0, dac_word_i, prev_dac_data,
                  period_start_ns - 27.0 * period_ns, period_start_ns + period_ns);
      end
    end

    // CONVERTER PINS WHILE IN RESET
    // A fall of rst_n since the last falling edge is left to the check below, which waits for
    // the first core_clk edge after it.
    if (!rst_n && !prev_rst_n && pins_checked) begin
      if (dac_data !== 12'h000)
        check(1'b0, $sformatf("dac_data %03h while rst_n is low", dac_data));
      if (reset_pins_checked && {adc_clk, dac_clk, adc_iq, dac_iq} !== 4'b0000)
        check(1'b0, $sformatf("adc_clk %b dac_clk %b adc_iq %b dac_iq %b while rst_n is low, expected all low",
                              adc_clk, dac_clk, adc_iq, dac_iq));
    end
    prev_rst_n = rst_n;

    prev_adc_clk = adc_clk;
    prev_adc_iq = adc_iq;
    prev_dac_clk = dac_clk;
    prev_dac_iq = dac_iq;
    prev_dac_data = dac_data;
  end

  // CONVERTER PINS AT THE FIRST EDGE OF A RESET
  always @(negedge rst_n) begin
    @(posedge core_clk);
    #0.5;
    if (pins_checked && !rst_n) begin
      check(dac_data === 12'h000, $sformatf("dac_data %03h at the first core_clk edge after rst_n fell", dac_data));
      if (reset_pins_checked)
        check({adc_clk, dac_clk, adc_iq, dac_iq} === 4'b0000,
              $sformatf("adc_clk %b dac_clk %b adc_iq %b dac_iq %b at the first core_clk edge after rst_n fell",
                        adc_clk, dac_clk, adc_iq, dac_iq));
    end
  end

  // The core reset is released on the first to third core_clk edge after rst_n rises, and
  // the forwarded clocks first rise at s = 28 of the period that begins there.
  always @(posedge rst_n) begin
    int edges;
    bit quiet;
    edges = 0;
    quiet = 1'b1;
    if (reset_pins_checked) begin
      while (rst_n && dac_clk !== 1'b1 && edges < 2 * PERIOD_CYCLES) begin
        if ({adc_clk, adc_iq, dac_iq} !== 3'b000 || dac_data !== 12'h000)
          quiet = 1'b0;
        @(posedge core_clk);
        #0.5;
        edges++;
      end
      if (rst_n && pins_checked)
        check(quiet && edges >= 29 && edges <= 31 && adc_clk === 1'b1 && adc_iq === 1'b0 && dac_iq === 1'b0,
              $sformatf("after rst_n rose dac_clk first rose at core_clk edge %0d (adc_clk %b, iq %b %b, pins low before: %b), expected s = 28 of period 0, edge 29 to 31",
                        edges, adc_clk, adc_iq, dac_iq, quiet));
    end
  end

  // DAC WORD AROUND ITS CLOCK EDGE
  // dac_data and dac_iq must be stable for DAC_SETUP_NS before every rising dac_clk edge and
  // must not change within one core cycle after it, through resets as well. The checks
  // start DAC_SETUP_NS after the bench has handed the pins back to the core.
  localparam real DAC_SETUP_NS = 100.0;

  real dac_rise_ns = -1.0e6;
  real dac_change_ns = -1.0e6;
  real pins_checked_ns = 0.0;
  logic [12:0] dac_word_seen = '0;

  always @(posedge pins_checked)
    pins_checked_ns = $realtime;

  always @(posedge dac_clk) begin
    if (pins_checked && !test_mode && $realtime - pins_checked_ns >= DAC_SETUP_NS)
      check($realtime - dac_change_ns >= DAC_SETUP_NS,
            $sformatf("dac_clk rose %0.2f ns after dac_data or dac_iq changed (dac_data %03h, dac_iq %b, rst_n %b)",
                      $realtime - dac_change_ns, dac_data, dac_iq, rst_n));
    dac_rise_ns = $realtime;
  end

  // The simulator may run this block without a change, so it compares with the last word seen.
  always @(dac_data or dac_iq) begin
    if ({dac_iq, dac_data} !== dac_word_seen) begin
      if (pins_checked && !test_mode && dac_rise_ns >= pins_checked_ns)
        check($realtime - dac_rise_ns >= period_ns - 0.001,
              $sformatf("dac_data or dac_iq changed %0.2f ns after a rising dac_clk edge (dac_data %03h, dac_iq %b, rst_n %b)",
                        $realtime - dac_rise_ns, dac_data, dac_iq, rst_n));
      dac_change_ns = $realtime;
      dac_word_seen = {dac_iq, dac_data};
    end
  end

  // DAC WORD PAIRS
  function automatic int dc_removed(input int word, inout longint acc);
    longint dc;
    int x;
    dc = acc >>> 12;
    x = reference_dcr ? int'(sat(longint'(word) - dc, 12)) : word;
    acc = acc + (((longint'(word) <<< 12) - acc) >>> 10);
    return x;
  endfunction

  // TAP REFERENCE
  // Without lock every sample is in the data window and the gain stays at GAIN_START, so
  // the FIR, the update schedule and the output stage alone give every DAC word. The clear
  // point is sample 0 of the stream until a CLEAR moves it.
  localparam int LANES = 3;
  localparam int LANE_TAPS = 56;
  localparam int TAPS = LANES * LANE_TAPS;

  bit     reference_taps = 1'b0;
  int     reference_delay = 16;
  int     reference_step = 6;
  int     reference_clear_point = 0;
  int     reference_clear_next = STREAM_MAX;   // a CLEAR's clear point, still ahead
  longint tap_re [TAPS];
  longint tap_im [TAPS];
  int     residual_re [STREAM_MAX];
  int     residual_im [STREAM_MAX];
  bit     sample_muted [STREAM_MAX];

  task automatic reference_clear();
    for (int j = 0; j < TAPS; j++) begin
      tap_re[j] = 0;
      tap_im[j] = 0;
    end
  endtask

  function automatic longint reference_yhat(input int n, input bit imaginary);
    longint total;
    longint acc;
    int yr;
    int yi;
    total = 0;
    if (n < reference_clear_point + FREEZE)
      return 0;
    for (int lane = 0; lane < LANES; lane++) begin
      acc = 0;
      for (int k = 0; k < LANE_TAPS; k++) begin
        int j;
        j = lane * LANE_TAPS + k;
        yr = y_at(n - reference_delay - j, 1'b0);
        yi = y_at(n - reference_delay - j, 1'b1);
        if (imaginary)
          acc += tap_re[j] * yi + tap_im[j] * yr;
        else
          acc += tap_re[j] * yr - tap_im[j] * yi;
      end
      total += sat(rnd(acc, 6), 24);
    end
    return total;
  endfunction

  // Update in the pass of yhat(m), after the FIR of that pass has read the taps.
  task automatic reference_update(input int m);
    int source;
    int lane;
    longint me_re;
    longint me_im;
    source = m - 2;
    if (source < reference_clear_point + FREEZE - 2 || sample_muted[source])
      return;
    lane = (m - reference_clear_point) % LANES;
    me_re = rnd(residual_re[source], reference_step);
    me_im = rnd(residual_im[source], reference_step);
    for (int k = 0; k < LANE_TAPS; k++) begin
      int j;
      int yr;
      int yi;
      j = lane * LANE_TAPS + k;
      yr = y_at(source - reference_delay - j, 1'b0);
      yi = y_at(source - reference_delay - j, 1'b1);
      tap_re[j] = sat(tap_re[j] + rnd(me_re * yr + me_im * yi, 12), 16);
      tap_im[j] = sat(tap_im[j] + rnd(me_im * yr - me_re * yi, 12), 16);
    end
  endtask

  function automatic int reference_word(input int x, input longint yhat, input int gain, output int residual);
    residual = int'(sat(rnd((longint'(x) <<< 8) - yhat, 4), 16));
    return int'(sat(rnd(longint'(residual) * gain, 16), 12));
  endfunction

  function automatic bit word_allowed(input int got, input int live_value, input int rule);
    case (rule)
      0: return got == live_value;
      1: return got == 0;
      default: return got == 0 || got == live_value;
    endcase
  endfunction

  task automatic take_pair(input int n, input logic [11:0] word_i, input logic [11:0] word_q,
                           input real load_i_ns, input real load_q_ns);
    int got_re;
    int got_im;
    got_re = sext12(word_i);
    got_im = sext12(word_q);

    if (n >= 0 && n < STREAM_MAX) begin
      y_re[n] = got_re;
      y_im[n] = got_im;
      y_last = n;
      if (pair_count == 0)
        pair_first_cycle = core_cycle;
      pair_last_cycle = core_cycle;
      pair_count++;
      if (got_re == 2047 || got_re == -2048)
        saturated_words++;
      if (got_im == 2047 || got_im == -2048)
        saturated_words++;
    end

    if (expect_zero_output && core_cycle < zero_until_cycle)
      check(word_i == 0 && word_q == 0,
            $sformatf("sample %0d while the datapath is down: DAC words I %03h Q %03h, expected zero", n, word_i, word_q));

    if (check_zero_before_live && n >= -LIVE_PERIOD && n < 0)
      check(word_i == 0 && word_q == 0,
            $sformatf("sample %0d before the datapath is live: DAC words I %03h Q %03h, expected zero", n, word_i, word_q));

    if (n < compare_first || n > compare_last || n < 0)
      return;

    case (compare_mode)
      COMPARE_CASE: begin
        logic [31:0] got;
        got = {4'h0, word_q, 4'h0, word_i};
        check(got == expect_pair[n],
              $sformatf("sample %0d: DAC I %03h Q %03h, model I %03h Q %03h",
                        n, word_i, word_q, expect_pair[n][11:0], expect_pair[n][27:16]));
        if (got != expect_pair[n])
          pair_mismatches++;
      end
      COMPARE_REFERENCE: begin
        int xr;
        int xi;
        int rule_i;
        int rule_q;
        int want_re;
        int want_im;
        longint yhat_re;
        longint yhat_im;
        bit ok_now;
        if (n != reference_next) begin
          check(1'b0, $sformatf("sample %0d reached the DAC, expected sample %0d", n, reference_next));
          reference_next = n;
        end
        reference_next++;
        xr = dc_removed(x_re[n], reference_acc_re);
        xi = dc_removed(x_im[n], reference_acc_im);
        rule_i = mute_rule(load_i_ns);
        rule_q = mute_rule(load_q_ns);
        if (n >= reference_gain_from)
          reference_gain = reference_gain_next;
        if (n == reference_clear_next) begin
          reference_clear_point = n;
          reference_clear_next = STREAM_MAX;
          reference_clear();
        end
        if (reference_taps) begin
          yhat_re = reference_yhat(n, 1'b0);
          yhat_im = reference_yhat(n, 1'b1);
        end else begin
          yhat_re = 0;
          yhat_im = 0;
        end
        want_re = reference_word(xr, yhat_re, reference_gain, residual_re[n]);
        want_im = reference_word(xi, yhat_im, reference_gain, residual_im[n]);
        ok_now = word_allowed(got_re, want_re, rule_i) && word_allowed(got_im, want_im, rule_q);
        sample_muted[n] = (rule_i == 1) || (rule_q == 1) || (rule_i == 2 && got_re == 0 && want_re != 0)
                       || (rule_q == 2 && got_im == 0 && want_im != 0);
        check(ok_now,
              $sformatf("sample %0d: DAC I %0d Q %0d, expected I %0d Q %0d for x I %0d Q %0d at gain %04h (mute rule I %0d Q %0d)",
                        n, got_re, got_im, want_re, want_im, xr, xi, reference_gain, rule_i, rule_q));
        if (!ok_now)
          pair_mismatches++;
        if (reference_taps)
          reference_update(n);
      end
      default: ;
    endcase
  endtask

  // Waits for the DAC pair of sample n.
  task automatic wait_sample(input int n);
    longint unsigned limit;
    limit = core_cycle + longint'(n - (period - stream_p0) + 4) * PERIOD_CYCLES + 4 * PERIOD_CYCLES;
    while (y_last < n && core_cycle < limit)
      @(negedge core_clk);
    check(y_last >= n, $sformatf("sample %0d never reached the DAC, last was %0d", n, y_last));
  endtask

  task automatic wait_periods(input int count);
    repeat (count * PERIOD_CYCLES)
      @(posedge core_clk);
  endtask
