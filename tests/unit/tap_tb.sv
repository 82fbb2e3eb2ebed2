// Unit testbench of the TAP with a four-cell boundary register.
module tap_tb;

  localparam real TCK_NS = 100.0;
  localparam real CORE_NS = 8.72;

  localparam logic [3:0] EXTEST       = 4'b0000;
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] SAMPLE       = 4'b0010;
  localparam logic [3:0] CLAMP        = 4'b0011;
  localparam logic [3:0] HIGHZ        = 4'b0100;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h16FEC001;

  // CLOCKS
  logic tck = 1'b0;
  logic core_clk = 1'b0;

  always #(TCK_NS / 2.0) tck = ~tck;
  always #(CORE_NS / 2.0) core_clk = ~core_clk;

  // DUT
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode = 1'b0;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        bsr_mode;
  logic        bsr_highz;
  logic [4:0]  chain;
  logic        mbist_start_req;
  logic        mbist_start_ack = 1'b0;
  logic [26:0] mbist_status = '0;

  logic [1:0]  pin_in = 2'b00;     // observed input pins
  logic        core_data = 1'b0;   // core value of the output
  logic        core_enable = 1'b1;
  logic        pad_data;
  logic        pad_control;
  logic        pad_enable;

  gfec_tap u_tap (
    .tck             (tck),
    .rst_n           (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .test_mode       (test_mode),
    .bsr_capture     (bsr_capture),
    .bsr_shift       (bsr_shift),
    .bsr_update      (bsr_update),
    .bsr_mode        (bsr_mode),
    .bsr_highz       (bsr_highz),
    .bsr_out         (chain[0]),
    .mbist_start_req (mbist_start_req),
    .mbist_start_ack (mbist_start_ack),
    .mbist_status    (mbist_status)
  );

  for (genvar i = 0; i < 2; i++) begin : g_input
    gfec_boundary_cell #(.OBSERVE_ONLY(1'b1)) u_cell (
      .tck      (tck),
      .rst_n    (trst_n),
      .capture  (bsr_capture),
      .shift    (bsr_shift),
      .update   (bsr_update),
      .mode     (1'b0),
      .scan_in  (chain[i + 1]),
      .scan_out (chain[i]),
      .data_in  (pin_in[i]),
      .data_out ()
    );
  end

  gfec_boundary_cell #(.OBSERVE_ONLY(1'b0)) u_data (
    .tck      (tck),
    .rst_n    (trst_n),
    .capture  (bsr_capture),
    .shift    (bsr_shift),
    .update   (bsr_update),
    .mode     (bsr_mode),
    .scan_in  (chain[3]),
    .scan_out (chain[2]),
    .data_in  (core_data),
    .data_out (pad_data)
  );

  gfec_boundary_cell #(.OBSERVE_ONLY(1'b0)) u_control (
    .tck      (tck),
    .rst_n    (trst_n),
    .capture  (bsr_capture),
    .shift    (bsr_shift),
    .update   (bsr_update),
    .mode     (bsr_mode),
    .scan_in  (chain[4]),
    .scan_out (chain[3]),
    .data_in  (core_enable),
    .data_out (pad_control)
  );

  assign chain[4] = tdi;
  assign pad_enable = pad_control & ~bsr_highz;

  // CHECKS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  // TDO may change only on the falling edge of TCK
  logic tdo_at_fall;

  always @(negedge tck) begin
    #1;
    tdo_at_fall = tdo;
  end

  always @(posedge tck) begin
    if (trst_n && tdo !== tdo_at_fall) fail("TDO changed away from the falling edge");
  end

  // JTAG HOST
  // TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  task automatic clock_tms(input logic value);
    @(negedge tck);
    tms = value;
    @(posedge tck);
  endtask

  task automatic reset_by_tms();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == length - 1);
      @(posedge tck);
      data_out[i] = tdo;
      if (!tdo_en) fail("TDO not enabled while shifting");
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] opcode, output logic [3:0] captured);
    logic [63:0] out;
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift({60'd0, opcode}, 4, out);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    shift(data_in, length, data_out);
  endtask

  // MBIST CORE SIDE
  // Acknowledges a start after a few core cycles and drops the acknowledge with the request.
  always @(posedge core_clk) begin
    if (mbist_start_req && !mbist_start_ack) begin
      repeat (5) @(posedge core_clk);
      mbist_start_ack <= 1'b1;
    end else if (!mbist_start_req) begin
      mbist_start_ack <= 1'b0;
    end
  end

  // SEQUENCE
  logic [63:0] out;
  logic [3:0]  captured;
  int          starts = 0;

  always @(posedge mbist_start_req) starts++;

  initial begin
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    clock_tms(1'b0);

    // IDCODE is the reset instruction
    scan_dr(64'd0, 32, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %08h", out[31:0]));

    // Instruction capture and BYPASS
    load_ir(BYPASS, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR captured %04b", captured));
    scan_dr(64'hA5, 9, out);
    if (out[8:0] !== {8'hA5, 1'b0}) fail($sformatf("BYPASS returned %03h", out[8:0]));

    // Unused opcodes act as BYPASS
    for (int opcode = 5; opcode < 15; opcode++) begin
      if (opcode == 8 || opcode == 9) continue;
      load_ir(4'(opcode), captured);
      scan_dr(64'h3, 3, out);
      if (out[2:0] !== 3'b110) fail($sformatf("opcode %04b is not BYPASS", opcode));
      if (bsr_mode || bsr_highz) fail("unused opcode touches the pins");
    end

    // SAMPLE captures pins and core, then preloads
    pin_in = 2'b10;
    core_data = 1'b1;
    core_enable = 1'b1;
    load_ir(SAMPLE, captured);
    scan_dr(64'b0110, 4, out);
    if (out[3:0] !== 4'b1110) fail($sformatf("SAMPLE captured %04b", out[3:0]));
    if (bsr_mode || pad_data !== 1'b1) fail("pins left the core under SAMPLE");

    // EXTEST drives the preloaded values
    load_ir(EXTEST, captured);
    if (!bsr_mode) fail("EXTEST did not take the pins");
    if (pad_data !== 1'b1 || pad_enable !== 1'b0) fail("EXTEST drives the wrong values");
    scan_dr(64'b1000, 4, out);
    if (pad_data !== 1'b0 || pad_enable !== 1'b1) fail("EXTEST update not applied");
    core_data = 1'b0;
    if (pad_data !== 1'b0) fail("core reached the pin under EXTEST");

    // Scan test forces the pins back to the core
    test_mode = 1'b1;
    core_data = 1'b1;
    #1;
    if (bsr_mode || pad_data !== 1'b1) fail("test_mode did not force the normal decode");
    test_mode = 1'b0;
    #1;

    // CLAMP holds the pins and selects BYPASS
    load_ir(CLAMP, captured);
    if (!bsr_mode || pad_data !== 1'b0) fail("CLAMP does not hold the pins");
    scan_dr(64'h1, 2, out);
    if (out[1:0] !== 2'b10) fail("CLAMP does not select BYPASS");

    // HIGHZ floats every output
    load_ir(HIGHZ, captured);
    if (!bsr_highz || pad_enable !== 1'b0) fail("HIGHZ left an output enabled");
    scan_dr(64'h1, 2, out);
    if (out[1:0] !== 2'b10) fail("HIGHZ does not select BYPASS");

    // Test-Logic-Reset restores IDCODE and the pins
    reset_by_tms();
    if (bsr_mode || bsr_highz) fail("Test-Logic-Reset left the pins under test");
    scan_dr(64'd0, 32, out);
    if (out[31:0] !== IDCODE_VALUE) fail("IDCODE not restored by Test-Logic-Reset");

    // MBIST start handshake
    load_ir(MBIST_CTRL, captured);
    scan_dr(64'd1, 1, out);
    repeat (10) @(posedge tck);
    if (starts != 1) fail("MBIST_CTRL did not raise the request");
    if (mbist_start_req) fail("request not dropped after the acknowledge");
    scan_dr(64'd0, 1, out);
    repeat (10) @(posedge tck);
    if (starts != 1) fail("writing 0 to MBIST_CTRL started a run");

    // MBIST status read, with fields hidden until done
    mbist_status = {16'd21010, 9'b111111110, 1'b1, 1'b0};
    load_ir(MBIST_STATUS, captured);
    repeat (3) @(posedge tck);
    scan_dr(64'd0, 27, out);
    if (out[26:0] !== 27'b10) fail($sformatf("busy status read %07h", out[26:0]));
    mbist_status = {16'd21010, 9'b111111110, 1'b0, 1'b1};
    repeat (3) @(posedge tck);
    scan_dr(64'd0, 27, out);
    if (out[26:0] !== {16'd21010, 9'b111111110, 1'b0, 1'b1}) fail($sformatf("done status read %07h", out[26:0]));

    // jtag_trst_n resets the TAP alone
    load_ir(EXTEST, captured);
    @(negedge tck);
    trst_n = 1'b0;
    #1;
    if (bsr_mode) fail("jtag_trst_n did not release the pins");
    @(negedge tck);
    trst_n = 1'b1;
    clock_tms(1'b0);
    scan_dr(64'd0, 32, out);
    if (out[31:0] !== IDCODE_VALUE) fail("IDCODE not restored by jtag_trst_n");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
