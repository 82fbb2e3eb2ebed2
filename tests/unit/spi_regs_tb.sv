`timescale 1ns/1ps

module spi_regs_tb;

  // CLOCK AND RESET
  localparam realtime CORE_HALF = 4.36;
  localparam realtime CORE_PERIOD = 8.72;
  localparam realtime SCK_HALF = 25.0;

  logic core_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;

  always #CORE_HALF core_clk = ~core_clk;

  gfec_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_i   (rst_pin_n),
    .test_mode (test_mode),
    .rst_n_o   (rst_n)
  );

  // DEVICE
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_en;
  logic        host_valid;
  logic        host_write;
  logic [6:0]  host_address;
  logic [15:0] host_write_data;
  logic [15:0] host_read_data;

  logic        live = 1'b1;
  logic        lock = 1'b0;
  logic        smp_train = 1'b1;
  logic        d_accepted = 1'b0;
  logic        full_gain = 1'b1;
  logic        muted = 1'b0;
  logic [9:0]  d_cur = 10'h2A5;
  logic [8:0]  est_peak = 9'h1C3;
  logic        lock_gained = 1'b0;
  logic        lock_lost = 1'b0;
  logic        d_changed = 1'b0;
  logic        sat_pulse = 1'b0;
  logic        collide_pulse = 1'b0;
  logic        sat_event;

  logic        adapt_en;
  logic        dcr_en;
  logic        est_en;
  logic        clear_req;
  logic        restart_req;
  logic        d_reg_wr;
  logic [15:0] gain;
  logic [15:0] gain_start;
  logic [3:0]  mu_train;
  logic [3:0]  mu_data;
  logic [9:0]  d_reg;
  logic [8:0]  est_lag_min;
  logic [8:0]  est_lag_max;
  logic [7:0]  est_guard;
  logic [7:0]  est_hold;
  logic [15:0] frame_len;
  logic [11:0] null_len;
  logic [11:0] symbol_len;
  logic [2:0]  null_shift;
  logic        irq;

  gfec_spi_target u_spi (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_en     (spi_miso_en),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data)
  );

  gfec_regs u_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data),
    .live            (live),
    .lock            (lock),
    .smp_train       (smp_train),
    .d_accepted      (d_accepted),
    .full_gain       (full_gain),
    .muted           (muted),
    .d_cur           (d_cur),
    .est_peak        (est_peak),
    .lock_gained     (lock_gained),
    .lock_lost       (lock_lost),
    .d_changed       (d_changed),
    .sat_event       (sat_event),
    .adapt_en        (adapt_en),
    .dcr_en          (dcr_en),
    .est_en          (est_en),
    .clear_req       (clear_req),
    .restart_req     (restart_req),
    .d_reg_wr        (d_reg_wr),
    .gain            (gain),
    .gain_start      (gain_start),
    .mu_train        (mu_train),
    .mu_data         (mu_data),
    .d_reg           (d_reg),
    .est_lag_min     (est_lag_min),
    .est_lag_max     (est_lag_max),
    .est_guard       (est_guard),
    .est_hold        (est_hold),
    .frame_len       (frame_len),
    .null_len        (null_len),
    .symbol_len      (symbol_len),
    .null_shift      (null_shift),
    .irq             (irq)
  );

  assign sat_event = sat_pulse | collide_pulse;

  // CHECKING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %.1f ns: %s", $realtime, message);
  endtask

  task automatic check_equal(input logic [15:0] seen, input logic [15:0] expected, input string what);
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%04h, expected 0x%04h", what, seen, expected));
    end
  endtask

  // MISO must float whenever the target is not selected
  always @(negedge core_clk) begin
    if (spi_cs_n && spi_miso_en) begin
      fail("spi_miso_en high while spi_cs_n is high");
    end
  end

  // PULSE COUNTERS
  int clear_count = 0;
  int restart_count = 0;
  int d_write_count = 0;
  int request_count = 0;
  logic pulse_previous = 1'b0;

  always @(posedge core_clk) begin
    if (clear_req) clear_count++;
    if (restart_req) restart_count++;
    if (d_reg_wr) d_write_count++;
    if (host_valid) request_count++;
    if ((clear_req | restart_req | d_reg_wr) && pulse_previous) begin
      fail("command pulse longer than one cycle");
    end
    pulse_previous = clear_req | restart_req | d_reg_wr;
  end

  // FETCH MARGIN
  // Time from the core's fetch of a read word to the SCK edge that loads it.
  realtime address_edge_time = 0.0;
  realtime fetch_time = 0.0;
  realtime minimum_margin = 1.0e9;
  realtime last_edge_time = 0.0;
  realtime gain_change_time = 0.0;
  realtime maximum_write_delay = 0.0;

  always @(posedge core_clk) begin
    if (host_valid && !host_write) begin
      fetch_time = $realtime;
      if (address_edge_time + 2.0 * SCK_HALF - fetch_time < minimum_margin) begin
        minimum_margin = address_edge_time + 2.0 * SCK_HALF - fetch_time;
      end
    end
  end

  logic [15:0] gain_seen = 16'h1000;

  always @(negedge core_clk) begin
    if (gain !== gain_seen) begin
      gain_change_time = $realtime - CORE_HALF;
      gain_seen = gain;
    end
  end

  // SPI HOST
  realtime cs_tail = 2.0;  // last rising edge to spi_cs_n high
  realtime cs_gap = 50.0;  // spi_cs_n high between frames
  logic    in_reset = 1'b0;  // the target must ignore the frame

  task automatic random_phase();
    #($urandom_range(0, 8719) / 1000.0);
  endtask

  task automatic spi_frame(input logic read, input logic [6:0] address, input logic [15:0] data,
                           input int edges, output logic [15:0] miso_word);
    logic [24:0] bits;

    bits = read ? {1'b1, address, 1'b0, 16'h0000} : {1'b0, address, data, 1'b0};
    miso_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[24];
    #SCK_HALF;

    for (int i = 0; i < edges; i++) begin
      if (in_reset && spi_miso_en) begin
        fail("spi_miso_en high during reset");
      end
      if (read && !in_reset && i == 8) begin
        if (!spi_miso_en || spi_miso !== 1'b0) begin
          fail("turnaround bit not driven low");
        end
      end
      if (read && i >= 9 && i <= 24) begin
        if (!in_reset && !spi_miso_en) begin
          fail("spi_miso_en low during read data");
        end
        miso_word = {miso_word[14:0], spi_miso};
      end
      if (!read && spi_miso_en) begin
        fail($sformatf("spi_miso_en high during a write frame, edge %0d", i + 1));
      end
      spi_sck = 1'b1;
      last_edge_time = $realtime;
      if (i == 7) begin
        address_edge_time = $realtime;
      end
      if (i < edges - 1) begin
        #SCK_HALF;
        spi_sck = 1'b0;
        spi_mosi = bits[23 - i];
        #SCK_HALF;
      end
    end

    if (cs_tail > SCK_HALF) begin
      #SCK_HALF;
      spi_sck = 1'b0;
      #(cs_tail - SCK_HALF);
    end
    else begin
      #cs_tail;
    end
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    #cs_gap;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, 24, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, 25, data);
  endtask

  task automatic check_read(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(address, value);
    check_equal(value, expected, $sformatf("%s (0x%02h)", what, address));
  endtask

  // REGISTER MODEL
  logic [15:0] model [0:127];

  function automatic logic writable(input logic [6:0] address);
    case (address)
      7'h01, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0B, 7'h0C,
      7'h0D, 7'h0E, 7'h10, 7'h11, 7'h12, 7'h13: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [15:0] stored(input logic [6:0] address, input logic [15:0] data);
    case (address)
      7'h01: return data & 16'h0007;
      7'h05: return data & 16'h000F;
      7'h08, 7'h0D, 7'h0E: return data & 16'h00FF;
      7'h09: return (data < 16'd2) ? 16'd2 : (data > 16'd512) ? 16'd512 : data;
      7'h0B, 7'h0C: return (data < 16'd2) ? 16'd2 : (data > 16'd511) ? 16'd511 : data;
      7'h11, 7'h12: return data & 16'h0FFF;
      7'h13: return data & 16'h0007;
      default: return data;
    endcase
  endfunction

  task automatic model_reset();
    for (int a = 0; a < 128; a++) begin
      model[a] = 16'h0000;
    end
    model[7'h00] = 16'h6FEC;
    model[7'h01] = 16'h0007;
    model[7'h06] = 16'h1000;
    model[7'h07] = 16'h0400;
    model[7'h08] = 16'h00A6;
    model[7'h09] = 16'd16;
    model[7'h0B] = 16'd2;
    model[7'h0C] = 16'd511;
    model[7'h0D] = 16'd16;
    model[7'h0E] = 16'd8;
    model[7'h10] = 16'd24576;
    model[7'h11] = 16'd2656;
    model[7'h12] = 16'd2552;
    model[7'h13] = 16'd3;
  endtask

  function automatic logic [15:0] status_word();
    return {10'd0, muted, full_gain, d_accepted, smp_train, lock, live};
  endfunction

  task automatic check_all(input string what);
    model[7'h03] = status_word();
    model[7'h0A] = {6'd0, d_cur};
    model[7'h0F] = {7'd0, est_peak};
    for (int a = 0; a < 8'h14; a++) begin
      random_phase();
      check_read(7'(a), model[a], what);
    end
    check_read(7'h14, 16'h0000, what);
    check_read(7'h7F, 16'h0000, what);
  endtask

  task automatic check_outputs();
    check_equal({13'd0, est_en, dcr_en, adapt_en}, model[7'h01], "CTRL outputs");
    check_equal(gain, model[7'h06], "gain output");
    check_equal(gain_start, model[7'h07], "gain_start output");
    check_equal({8'd0, mu_data, mu_train}, model[7'h08], "mu outputs");
    check_equal({6'd0, d_reg}, model[7'h09], "d_reg output");
    check_equal({7'd0, est_lag_min}, model[7'h0B], "est_lag_min output");
    check_equal({7'd0, est_lag_max}, model[7'h0C], "est_lag_max output");
    check_equal({8'd0, est_guard}, model[7'h0D], "est_guard output");
    check_equal({8'd0, est_hold}, model[7'h0E], "est_hold output");
    check_equal(frame_len, model[7'h10], "frame_len output");
    check_equal({4'd0, null_len}, model[7'h11], "null_len output");
    check_equal({4'd0, symbol_len}, model[7'h12], "symbol_len output");
    check_equal({13'd0, null_shift}, model[7'h13], "null_shift output");
  endtask

  task automatic pulse_events(input logic [3:0] events);
    @(negedge core_clk);
    {sat_pulse, d_changed, lock_lost, lock_gained} = events;
    @(negedge core_clk);
    {sat_pulse, d_changed, lock_lost, lock_gained} = 4'd0;
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge core_clk);
    rst_pin_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    rst_pin_n = 1'b1;
    model_reset();
  endtask

  // Sat event in the very cycle that a clearing write reaches IRQ_STATUS
  logic collide = 1'b0;

  always @(negedge core_clk) begin
    collide_pulse = collide && host_valid && host_write && host_address == 7'h04;
  end

  // Frame cut by a reset of minimum length after a given number of SCK edges.
  // The host raises spi_cs_n inside the reset and waits 50 ns after rst_n rises.
  task automatic cut_by_reset(input logic read, input int edges, input logic [6:0] address, input logic [15:0] data);
    logic [24:0] bits;
    int          requests_before;
    realtime     raise_at;

    bits = read ? {1'b1, address, 1'b0, 16'h0000} : {1'b0, address, data, 1'b0};
    requests_before = request_count;
    random_phase();
    spi_cs_n = 1'b0;
    spi_mosi = bits[24];
    #SCK_HALF;
    for (int i = 0; i < edges; i++) begin
      spi_sck = 1'b1;
      if (i == 7) begin
        address_edge_time = $realtime;
      end
      #SCK_HALF;
      spi_sck = 1'b0;
      spi_mosi = bits[23 - i];
      #SCK_HALF;
    end

    #($urandom_range(0, 2000) / 100.0);
    rst_pin_n = 1'b0;
    #0.1;
    if (spi_miso_en) begin
      fail($sformatf("spi_miso_en still high after rst_n fell, %0d edges into a frame", edges));
    end
    raise_at = $urandom_range(0, 3400) / 100.0;
    #raise_at;
    spi_cs_n = 1'b1;
    #(4.0 * CORE_PERIOD - raise_at);
    rst_pin_n = 1'b1;
    model_reset();
    #50.0;

    if (!read && edges < 24 && request_count != requests_before) begin
      fail($sformatf("request from a write cut after %0d edges", edges));
    end
    if (read && edges < 8 && request_count != requests_before) begin
      fail($sformatf("request from a read cut after %0d edges", edges));
    end
  endtask

  // STIMULUS
  logic [15:0] value_list [10] = '{16'd0, 16'd1, 16'd2, 16'd3, 16'd510, 16'd511, 16'd512, 16'd513, 16'h0400, 16'hFFFF};
  logic [15:0] value;
  logic [6:0]  address;
  int          requests_before;

  initial begin
    model_reset();
    #(10.0 * CORE_PERIOD);
    rst_pin_n = 1'b1;
    #60.0;

    // Reset values and status
    check_all("reset value");
    check_outputs();

    // Writes with spi_cs_n raised 2 ns after the last edge, back to back
    cs_tail = 2.0;
    cs_gap = 50.0;
    for (int n = 0; n < 120; n++) begin
      do begin
        address = 7'($urandom_range(1, 8'h13));
      end while (!writable(address));
      value = 16'($urandom);
      random_phase();
      spi_write(address, value);
      model[address] = stored(address, value);
    end
    check_outputs();
    check_all("random writes");

    // Write latency from the last SCK edge
    for (int n = 0; n < 40; n++) begin
      value = 16'($urandom) | 16'h0001;
      value = (value == model[7'h06]) ? ~value : value;
      random_phase();
      spi_write(7'h06, value);
      model[7'h06] = value;
      if (gain_change_time - last_edge_time > maximum_write_delay) begin
        maximum_write_delay = gain_change_time - last_edge_time;
      end
    end
    if (maximum_write_delay > 3.0 * CORE_PERIOD + 1.0) begin
      fail($sformatf("write took %.2f ns after the last edge", maximum_write_delay));
    end

    // Clamping of D_REG and the lag limits
    foreach (value_list[i]) begin
      spi_write(7'h09, value_list[i]);
      check_read(7'h09, stored(7'h09, value_list[i]), $sformatf("D_REG clamp of 0x%04h", value_list[i]));
      spi_write(7'h0B, value_list[i]);
      check_read(7'h0B, stored(7'h0B, value_list[i]), $sformatf("EST_LAG_MIN clamp of 0x%04h", value_list[i]));
      spi_write(7'h0C, value_list[i]);
      check_read(7'h0C, stored(7'h0C, value_list[i]), $sformatf("EST_LAG_MAX clamp of 0x%04h", value_list[i]));
      model[7'h09] = stored(7'h09, value_list[i]);
      model[7'h0B] = stored(7'h0B, value_list[i]);
      model[7'h0C] = stored(7'h0C, value_list[i]);
    end
    check_outputs();

    // Command pulses
    clear_count = 0;
    restart_count = 0;
    d_write_count = 0;
    spi_write(7'h02, 16'h0001);
    spi_write(7'h02, 16'h0002);
    spi_write(7'h02, 16'h0003);
    spi_write(7'h02, 16'hFFFC);
    spi_write(7'h09, 16'd100);
    model[7'h09] = 16'd100;
    spi_write(7'h01, 16'h0005);
    model[7'h01] = 16'h0005;
    spi_write(7'h06, 16'h0800);
    model[7'h06] = 16'h0800;
    check_read(7'h02, 16'h0000, "CMD reads zero");
    check_equal(16'(clear_count), 16'd2, "CLEAR pulses");
    check_equal(16'(restart_count), 16'd2, "RESTART pulses");
    check_equal(16'(d_write_count), 16'd2, "d_reg_wr pulses");
    check_outputs();

    // Interrupts
    spi_write(7'h05, 16'h0000);
    model[7'h05] = 16'h0000;
    check_read(7'h04, 16'h0000, "IRQ_STATUS before events");
    pulse_events(4'b0001);
    check_read(7'h04, 16'h0001, "IRQ_STATUS after lock_gained");
    check_equal({15'd0, irq}, 16'd0, "irq masked");
    spi_write(7'h05, 16'hFFFF);
    model[7'h05] = 16'h000F;
    #(3.0 * CORE_PERIOD);
    check_equal({15'd0, irq}, 16'd1, "irq unmasked");
    spi_write(7'h04, 16'h0001);
    #(3.0 * CORE_PERIOD);
    check_equal({15'd0, irq}, 16'd0, "irq after clear");
    pulse_events(4'b1111);
    spi_write(7'h04, 16'h0005);
    check_read(7'h04, 16'h000A, "IRQ_STATUS after clearing 0x5");
    spi_write(7'h05, 16'h0005);
    model[7'h05] = 16'h0005;
    #(3.0 * CORE_PERIOD);
    check_equal({15'd0, irq}, 16'd0, "irq with pending bits masked");
    spi_write(7'h04, 16'h000F);
    check_read(7'h04, 16'h0000, "IRQ_STATUS cleared");
    pulse_events(4'b1000);
    collide = 1'b1;
    spi_write(7'h04, 16'h0008);
    collide = 1'b0;
    check_read(7'h04, 16'h0008, "event beside its clear");
    spi_write(7'h04, 16'h000F);

    // Frames cut short by spi_cs_n
    requests_before = request_count;
    spi_frame(1'b0, 7'h06, 16'h1234, 23, value);
    spi_frame(1'b0, 7'h06, 16'h1234, 8, value);
    spi_frame(1'b0, 7'h06, 16'h1234, 1, value);
    spi_frame(1'b1, 7'h06, 16'h0000, 7, value);
    check_equal(16'(request_count - requests_before), 16'd0, "requests from short frames");
    check_equal(gain, model[7'h06], "gain after short frames");
    spi_frame(1'b1, 7'h06, 16'h0000, 12, value);
    check_equal(16'(request_count - requests_before), 16'd1, "requests from a short read");

    // Extra edges after a complete write
    d_write_count = 0;
    spi_frame(1'b0, 7'h09, 16'd200, 31, value);
    model[7'h09] = 16'd200;
    check_equal(16'(d_write_count), 16'd1, "d_reg_wr pulses with extra edges");

    // Reads back to back at 20 MHz, with spi_cs_n high one period
    lock = 1'b1;
    d_accepted = 1'b1;
    muted = 1'b1;
    smp_train = 1'b0;
    d_cur = 10'd512;
    est_peak = 9'd7;
    for (int n = 0; n < 200; n++) begin
      address = 7'($urandom_range(0, 8'h15));
      random_phase();
      model[7'h03] = status_word();
      model[7'h0A] = {6'd0, d_cur};
      model[7'h0F] = {7'd0, est_peak};
      check_read(address, model[address], "back-to-back read");
    end

    // Frames during reset are ignored and MISO floats
    requests_before = request_count;
    @(negedge core_clk);
    rst_pin_n = 1'b0;
    in_reset = 1'b1;
    spi_write(7'h06, 16'h4321);
    spi_read(7'h00, value);
    in_reset = 1'b0;
    rst_pin_n = 1'b1;
    model_reset();
    check_equal(16'(request_count - requests_before), 16'd0, "requests during reset");
    #50.0;
    check_all("after reset");

    // Resets of minimum length at every edge of a write and a read, each
    // followed by an access 50 ns after the release
    for (int edges = 0; edges <= 24; edges++) begin
      spi_write(7'h07, 16'h2222);
      cut_by_reset(1'b0, edges, 7'h07, 16'h5555);
      check_equal(gain_start, 16'h0400, $sformatf("gain_start after a write cut at edge %0d", edges));
      spi_write(7'h06, 16'(16'h3000 + edges));
      model[7'h06] = 16'(16'h3000 + edges);
      check_read(7'h06, model[7'h06], $sformatf("first access after a write cut at edge %0d", edges));
    end
    for (int edges = 0; edges <= 25; edges++) begin
      cut_by_reset(1'b1, edges, 7'h00, 16'h0000);
      check_read(7'h06, model[7'h06], $sformatf("first access after a read cut at edge %0d", edges));
    end
    check_outputs();

    // First access 50 ns after the end of reset
    @(negedge core_clk);
    rst_pin_n = 1'b0;
    #(4.0 * CORE_PERIOD);
    rst_pin_n = 1'b1;
    model_reset();
    #50.0;
    spi_write(7'h07, 16'h0123);
    model[7'h07] = 16'h0123;
    check_read(7'h07, 16'h0123, "first access after reset");
    check_outputs();

    $display("FIGURE fetch_margin_ns %.2f", minimum_margin);
    $display("FIGURE write_delay_ns %.2f", maximum_write_delay);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
