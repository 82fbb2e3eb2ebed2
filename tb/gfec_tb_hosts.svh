  // SPI HOST
  bit  spi_busy = 1'b0;
  real spi_cs_rise_ns = -1000.0;
  real spi_last_edge_ns = 0.0;
  bit  spi_check_miso = 1'b1;        // a read also proves that MISO is driven, or floats with CS high

  // Samples MISO with both keeper levels: 0 or 1 when driven, 2 when floating.
  task automatic spi_probe_miso(output int level);
    logic low;
    logic high;
    float_level = 1'b0;
    #0.5;
    low = spi_miso;
    float_level = 1'b1;
    #0.5;
    high = spi_miso;
    float_level = 1'b0;
    level = (low == high) ? int'(low) : 2;
  endtask

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] wdata,
                           output logic [15:0] rdata, input int stop_after = 0,
                           input real cs_hold_ns = SPI_HALF_NS);
    logic bits [0:24];
    int   edges;
    int   level;

    while (spi_busy)
      @(posedge core_clk);
    spi_busy = 1'b1;
    rdata = '0;

    bits[0] = read;
    for (int i = 0; i < 7; i++)
      bits[1 + i] = address[6 - i];
    for (int i = 8; i < 25; i++)
      bits[i] = 1'b0;
    if (!read)
      for (int i = 0; i < 16; i++)
        bits[8 + i] = wdata[15 - i];
    edges = read ? 25 : 24;
    if (stop_after > 0 && stop_after < edges)
      edges = stop_after;

    if ($realtime < spi_cs_rise_ns + SPI_CS_MIN_NS)
      #(spi_cs_rise_ns + SPI_CS_MIN_NS - $realtime);

    if (spi_check_miso && read) begin
      spi_probe_miso(level);
      check(level == 2, $sformatf("MISO driven to %0d while spi_cs_n is high", level));
    end

    spi_sck = 1'b0;
    spi_mosi = bits[0];
    spi_cs_n = 1'b0;
    #(SPI_LEAD_NS);

    for (int i = 0; i < edges; i++) begin
      if (read && i >= 9) begin
        #(SPI_HALF_NS - 2.0);
        if (spi_check_miso) begin
          spi_probe_miso(level);
          check(level != 2, $sformatf("MISO floats in data bit %0d of a read of %02h", 24 - i, address));
          rdata[24 - i] = (level == 1);
        end else begin
          #1.0;
          rdata[24 - i] = spi_miso;
        end
        #(1.0);
      end else if (i > 0) begin
        #(SPI_HALF_NS);
      end

      spi_sck = 1'b1;
      spi_last_edge_ns = $realtime;
      if (i == edges - 1)
        break;
      #(SPI_MOSI_NS);
      spi_mosi = bits[i + 1];
      #(SPI_HALF_NS - SPI_MOSI_NS);
      spi_sck = 1'b0;
    end

    if (cs_hold_ns < SPI_HALF_NS) begin
      #(cs_hold_ns);
      spi_sck = 1'b0;
      spi_cs_n = 1'b1;
    end else begin
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
      #(cs_hold_ns - SPI_HALF_NS);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    spi_cs_rise_ns = $realtime;
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data,
                           input real cs_hold_ns = SPI_HALF_NS);
    logic [15:0] unused;
    spi_frame(1'b0, address, data, unused, 0, cs_hold_ns);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b1, address, 16'h0000, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected,
                            input logic [15:0] mask = 16'hFFFF, input string what = "");
    logic [15:0] data;
    spi_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("register %02h %s reads %04h, expected %04h under mask %04h", address, what, data, expected, mask));
  endtask

  // Starts a write frame so that its last SCK edge falls about 8 core cycles after an s = 0 edge.
  // The command is then taken at the next s = 0 whatever the handshake latency, which makes the
  // period of a RESTART or CLEAR exact. Returns the period of that last edge.
  localparam real SPI_WRITE_NS = SPI_LEAD_NS + 23.0 * 2.0 * SPI_HALF_NS;

  function automatic real edge_time_ns(input int edge_period, input real cycles);
    return period_start_ns + (real'((edge_period - period) * PERIOD_CYCLES) + cycles) * period_ns;
  endfunction

  function automatic real edge_target_ns(input int edge_period);
    return edge_time_ns(edge_period, 8.3);
  endfunction

  task automatic spi_write_aligned(input logic [6:0] address, input logic [15:0] data, output int edge_period);
    real start_ns;
    int  ahead;

    while (spi_busy)
      @(posedge core_clk);
    wait (phase_valid);
    ahead = 1;
    forever begin
      start_ns = edge_target_ns(period + ahead) - SPI_WRITE_NS;
      if (start_ns > $realtime + 1.0 && start_ns > spi_cs_rise_ns + SPI_CS_MIN_NS)
        break;
      ahead++;
    end
    edge_period = period + ahead;
    #(start_ns - $realtime);
    spi_write(address, data);
  endtask

  // The same with the last edge in a given period.
  task automatic spi_write_in_period(input logic [6:0] address, input logic [15:0] data, input int edge_period);
    real start_ns;

    while (spi_busy)
      @(posedge core_clk);
    start_ns = edge_target_ns(edge_period) - SPI_WRITE_NS;
    check(start_ns > $realtime + 1.0 && start_ns > spi_cs_rise_ns + SPI_CS_MIN_NS,
          $sformatf("write to %02h called too late for its last edge in period %0d", address, edge_period));
    if (start_ns > $realtime)
      #(start_ns - $realtime);
    spi_write(address, data);
  endtask

  // The same with the last edge at s = edge_phase of the period that captures stream sample n.
  task automatic spi_write_at(input logic [6:0] address, input logic [15:0] data, input int n, input int edge_phase);
    real start_ns;

    while (spi_busy)
      @(posedge core_clk);
    start_ns = edge_time_ns(stream_p0 + n, real'(edge_phase) + 0.3) - SPI_WRITE_NS;
    check(start_ns > $realtime + 1.0 && start_ns > spi_cs_rise_ns + SPI_CS_MIN_NS,
          $sformatf("write to %02h called too late for its last edge at s = %0d of sample %0d", address, edge_phase, n));
    if (start_ns > $realtime)
      #(start_ns - $realtime);
    spi_write(address, data);
  endtask

  // JTAG HOST
  // TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge.
  bit jtag_on_core = 1'b0;           // test_mode puts the TAP on core_clk

  task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
    if (jtag_on_core)
      @(negedge core_clk);
    else
      @(negedge jtag_tck);
    #1.0;
    jtag_tms = tms;
    jtag_tdi = tdi;
    if (jtag_on_core)
      @(posedge core_clk);
    else
      @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic jtag_idle(input int count);
    bit unused;
    repeat (count)
      jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_reset_tms();
    bit unused;
    repeat (5)
      jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_ir(input logic [IR_LENGTH-1:0] opcode, output logic [IR_LENGTH-1:0] captured);
    bit tdo;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < IR_LENGTH; i++) begin
      jtag_step(i == IR_LENGTH - 1, opcode[i], tdo);
      captured[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  task automatic jtag_instruction(input logic [IR_LENGTH-1:0] opcode);
    logic [IR_LENGTH-1:0] captured;
    jtag_ir(opcode, captured);
    check(captured[1:0] == 2'b01, $sformatf("IR captured %b, expected xx01", captured));
  endtask

  // Shifts length bits, bit 0 first, from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_dr(input logic [255:0] data_in, input int length, output logic [255:0] data_out);
    bit tdo;
    data_out = '0;
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask

  // TDO as 0 or 1 when driven, 2 when it follows float_level
  task automatic jtag_probe_tdo(output int level);
    logic low;
    logic high;
    float_level = 1'b0;
    #0.5;
    low = jtag_tdo;
    float_level = 1'b1;
    #0.5;
    high = jtag_tdo;
    float_level = 1'b0;
    level = (low == high) ? int'(low) : 2;
  endtask

  // An IR or DR scan from Run-Test/Idle that stops in Pause after bit split - 1 and again after
  // the last bit, hold TCK cycles each time. The first pause resumes through Exit2 to Shift, the
  // second goes from Exit2 to Update. TDO must float in both pauses.
  task automatic jtag_scan_paused(input bit instruction, input logic [255:0] data_in, input int length,
                                  input int split, input int hold, output logic [255:0] data_out);
    bit tdo;
    int level;
    string kind;

    kind = instruction ? "IR" : "DR";
    data_out = '0;
    jtag_step(1'b1, 1'b0, tdo);
    if (instruction)
      jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      bit leave;
      leave = (i == split - 1) || (i == length - 1);
      jtag_step(leave, data_in[i], tdo);
      data_out[i] = tdo;
      if (leave) begin
        jtag_step(1'b0, 1'b0, tdo);
        for (int k = 0; k < hold; k++) begin
          @(negedge jtag_tck);
          #5.0;
          jtag_probe_tdo(level);
          check(level == 2, $sformatf("jtag_tdo driven to %0d in Pause-%s after bit %0d", level, kind, i));
          jtag_step(1'b0, 1'b0, tdo);
        end
        jtag_step(1'b1, 1'b0, tdo);
        if (i == length - 1) begin
          jtag_step(1'b1, 1'b0, tdo);
          jtag_step(1'b0, 1'b0, tdo);
        end else begin
          jtag_step(1'b0, 1'b0, tdo);
        end
      end
    end
  endtask

  // Capture, Exit1 and Update with no bit shifted
  task automatic jtag_scan_empty(input bit instruction);
    bit tdo;
    jtag_step(1'b1, 1'b0, tdo);
    if (instruction)
      jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b1, 1'b0, tdo);
    jtag_step(1'b0, 1'b0, tdo);
  endtask
