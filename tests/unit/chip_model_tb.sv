`timescale 1ns/1ps

// Whole-chip comparison against the reference model, sample by sample.
module chip_model_tb;

  localparam real CORE_HALF_NS = 4.36;
  localparam real SPI_HALF_NS = 25.0;
  localparam int PERIOD_CYCLES = 56;
  localparam int CASE_WORDS = 1 << 18;
  localparam int MAX_PATHS = 64;
  localparam int REPORT_LIMIT = 10;

  // PINS
  logic [11:0] adc_data = '0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        mute = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  wire         adc_clk;
  wire         adc_iq;
  wire  [11:0] dac_data;
  wire         dac_clk;
  wire         dac_iq;
  wire         spi_miso;
  wire         irq;
  wire         jtag_tdo;

  // Weak pulls let the simulator resolve the tri-state pads.
  assign (weak0, weak1) dac_data = '0;
  assign (weak0, weak1) dac_clk = 1'b0;
  assign (weak0, weak1) dac_iq = 1'b0;
  assign (weak0, weak1) adc_clk = 1'b0;
  assign (weak0, weak1) adc_iq = 1'b0;

  gfec dut (
    .adc_data    (adc_data),
    .adc_clk     (adc_clk),
    .adc_iq      (adc_iq),
    .dac_data    (dac_data),
    .dac_clk     (dac_clk),
    .dac_iq      (dac_iq),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .mute        (mute),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;

  // CASE FILE
  logic [31:0] words [CASE_WORDS];
  int samples;
  int writes;
  int paths;
  int first_compared;
  int move_at;
  int moved_paths;
  int signal_base;
  int expected_base;
  int path_delay [2][MAX_PATHS];
  longint path_re [2][MAX_PATHS];
  longint path_im [2][MAX_PATHS];
  int path_count [2];

  function automatic int sext12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic longint sat12(input longint value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  // OUTPUT HISTORY
  int y_re [];
  int y_im [];

  function automatic int y_at(input int n, input bit imaginary);
    if (n < 0) begin
      return 0;
    end
    return imaginary ? y_im[n] : y_re[n];
  endfunction

  // SPI WRITE
  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] frame;
    frame = {1'b0, address, data};
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(4 * SPI_HALF_NS);
  endtask

  // INTERNAL OBSERVATION
  // Values are stored by sample index, counted from the period in which
  // live rises. The delay for yhat(n) is chosen at s = 0 of period n-1.
  localparam int FIELDS = 13;
  localparam string FIELD_NAME [FIELDS] = '{
    "x_re", "x_im", "f", "lock", "train", "d_cur", "yhat_re", "yhat_im",
    "er_re", "er_im", "gain", "y_re", "y_im"
  };

  localparam int MAX_SAMPLES = 1 << 17;

  longint seen [FIELDS][MAX_SAMPLES];
  int period_index = -1;
  bit running = 1'b0;

  task automatic store(input int field, input int n, input longint value);
    if (n >= 0 && n < samples) begin
      seen[field][n] = value;
    end
  endtask

  always @(posedge core_clk) begin
    if (running) begin
      if (dut.u_core.phase == 6'd55) begin
        period_index <= period_index + 1;
      end
      if (dut.u_core.x_valid) begin
        store(0, period_index, sext12(dut.u_core.x_re));
        store(1, period_index, sext12(dut.u_core.x_im));
      end
      if (dut.u_core.u_frame_timing.smp_valid) begin
        store(2, period_index, longint'(dut.u_core.u_frame_timing.frame_count));
        store(3, period_index, longint'(dut.u_core.lock));
        store(4, period_index, longint'(dut.u_core.smp_train));
      end
      if (dut.u_core.phase == 6'd20) begin
        store(5, period_index + 1, longint'(dut.u_core.d_cur));
      end
      if (dut.u_core.phase == 6'd22) begin
        store(6, period_index, longint'($signed(dut.u_core.yhat_re)));
        store(7, period_index, longint'($signed(dut.u_core.yhat_im)));
        store(10, period_index, longint'(dut.u_core.u_tx_stage.gain_effective));
      end
      if (dut.u_core.er_valid) begin
        store(8, period_index, longint'($signed(dut.u_core.er_re)));
        store(9, period_index, longint'($signed(dut.u_core.er_im)));
      end
    end
  end

  // TRACE COMPARISON
  // Trace columns: n x_re x_im f lock train d_cur frozen updated yhat_re
  // yhat_im er_re er_im gain y_re y_im saturated
  task automatic compare_trace(input string trace_name);
    int handle;
    int count;
    longint column [17];
    int mismatches [FIELDS];
    int first_bad [FIELDS];
    longint expected [FIELDS];
    int reported;
    int lines;

    handle = $fopen(trace_name, "r");
    if (handle == 0) begin
      $display("ERROR trace %s can't be read", trace_name);
      $display("BENCH FAIL");
      $finish;
    end
    for (int field = 0; field < FIELDS; field++) begin
      mismatches[field] = 0;
      first_bad[field] = -1;
    end
    reported = 0;
    lines = 0;
    while (lines < samples) begin
      count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
        column[0], column[1], column[2], column[3], column[4], column[5], column[6], column[7], column[8],
        column[9], column[10], column[11], column[12], column[13], column[14], column[15], column[16]);
      if (count != 17) begin
        break;
      end
      expected = '{column[1], column[2], column[3], column[4], column[5], column[6], column[9], column[10],
                   column[11], column[12], column[13], column[14], column[15]};
      for (int field = 0; field < FIELDS; field++) begin
        if (seen[field][lines] != expected[field]) begin
          mismatches[field]++;
          if (first_bad[field] < 0) begin
            first_bad[field] = lines;
          end
          if (reported < REPORT_LIMIT) begin
            reported++;
            $display("TRACE sample %0d %s rtl %0d model %0d", lines, FIELD_NAME[field], seen[field][lines], expected[field]);
          end
        end
      end
      lines++;
    end
    $fclose(handle);
    for (int field = 0; field < FIELDS; field++) begin
      $display("TRACE %-8s %0d mismatches, first at sample %0d", FIELD_NAME[field], mismatches[field], first_bad[field]);
    end
  endtask

  // MAIN
  string case_name;
  string trace_name;
  int errors = 0;
  int compared = 0;
  longint unsigned start_cycle;
  longint unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int base;
    int x_re;
    int x_im;
    int got_re;
    int got_im;
    int want_re;
    int want_im;
    int set;
    longint echo_re;
    longint echo_im;
    real started;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    for (int index = 0; index < CASE_WORDS; index++) begin
      words[index] = 32'hxxxx_xxxx;
    end
    $readmemh(case_name, words);
    if (words[0] !== 32'h6FEC_0001) begin
      $display("ERROR %s is no case file", case_name);
      $display("BENCH FAIL");
      $finish;
    end

    // HEADER AND PATHS
    samples = int'(words[1]);
    writes = int'(words[2]);
    paths = int'(words[3]);
    first_compared = int'(words[4]);
    move_at = int'(words[5]);
    moved_paths = int'(words[6]);
    base = 8 + writes;
    path_count[0] = paths;
    path_count[1] = moved_paths;
    for (int index = 0; index < paths + moved_paths; index++) begin
      set = (index < paths) ? 0 : 1;
      path_delay[set][index - set * paths] = int'(words[base + 3 * index]);
      path_re[set][index - set * paths] = longint'($signed(words[base + 3 * index + 1]));
      path_im[set][index - set * paths] = longint'($signed(words[base + 3 * index + 2]));
    end
    signal_base = base + 3 * (paths + moved_paths);
    expected_base = signal_base + samples;
    if (samples > MAX_SAMPLES || expected_base + samples > CASE_WORDS || words[expected_base + samples - 1] === 32'hxxxx_xxxx) begin
      $display("ERROR %s is shorter than its header says", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    y_re = new[samples];
    y_im = new[samples];
    $display("case %s: %0d samples, %0d writes, %0d paths, %0d moved at %0d",
             case_name, samples, writes, paths, moved_paths, move_at);

    // RESET AND REGISTER WRITES
    // Both resets fall from high, so that their asynchronous edges are seen.
    #1;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #1 rst_n = 1'b1;
    repeat (20 * PERIOD_CYCLES) @(posedge core_clk);
    for (int index = 0; index < writes; index++) begin
      spi_write(words[8 + index][22:16], words[8 + index][15:0]);
    end
    spi_write(7'h02, 16'h0002);

    // Live falls with the restart and rises at s = 0 of period q+10, the
    // edge that launches the I word of sample 0.
    wait (!dut.u_core.live);
    @(posedge dut.u_core.live);
    running = 1'b1;
    seen[5][0] = longint'(dut.u_core.d_cur);
    period_index <= 0;
    start_cycle = cycle;
    started = $realtime;

    // SAMPLE LOOP
    for (int n = 0; n < samples; n++) begin
      // Q word of sample n-2 is at the DAC since s = 28 of period n-1
      set = (moved_paths > 0 && move_at > 0 && n >= move_at) ? 1 : 0;
      echo_re = 0;
      echo_im = 0;
      for (int index = 0; index < path_count[set]; index++) begin
        echo_re += path_re[set][index] * y_at(n - path_delay[set][index], 1'b0)
                 - path_im[set][index] * y_at(n - path_delay[set][index], 1'b1);
        echo_im += path_re[set][index] * y_at(n - path_delay[set][index], 1'b1)
                 + path_im[set][index] * y_at(n - path_delay[set][index], 1'b0);
      end
      x_re = int'(sat12(longint'(sext12(words[signal_base + n][11:0])) + ((echo_re + 64'sd8192) >>> 14)));
      x_im = int'(sat12(longint'(sext12(words[signal_base + n][27:16])) + ((echo_im + 64'sd8192) >>> 14)));

      // I word of sample n-1 is at the DAC across this edge
      if (n > 0) begin
        y_re[n - 1] = sext12(dac_data);
      end
      #2 adc_data = 12'(x_re);
      repeat (28) @(posedge core_clk);

      // Q word of sample n-1
      if (n > 0) begin
        y_im[n - 1] = sext12(dac_data);
        want_re = sext12(words[expected_base + n - 1][11:0]);
        want_im = sext12(words[expected_base + n - 1][27:16]);
        if (n - 1 >= first_compared) begin
          compared++;
          if (y_re[n - 1] != want_re || y_im[n - 1] != want_im) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("ERROR sample %0d: dac (%0d, %0d), model (%0d, %0d)", n - 1, y_re[n - 1], y_im[n - 1], want_re, want_im);
            end
          end
        end
      end
      #2 adc_data = 12'(x_im);
      repeat (28) @(posedge core_clk);
    end

    // Last sample
    y_re[samples - 1] = sext12(dac_data);
    repeat (28) @(posedge core_clk);
    y_im[samples - 1] = sext12(dac_data);
    want_re = sext12(words[expected_base + samples - 1][11:0]);
    want_im = sext12(words[expected_base + samples - 1][27:16]);
    compared++;
    if (y_re[samples - 1] != want_re || y_im[samples - 1] != want_im) begin
      errors++;
    end

    for (int n = 0; n < samples; n++) begin
      seen[11][n] = y_re[n];
      seen[12][n] = y_im[n];
    end
    if ($value$plusargs("trace=%s", trace_name)) begin
      compare_trace(trace_name);
    end

    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("case %s: %0d samples compared, %0d mismatches, %0.1f us simulated",
             case_name, compared, errors, ($realtime - started) / 1000.0);
    if (errors == 0 && compared == samples - first_compared) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
