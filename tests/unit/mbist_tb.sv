// Unit testbench of the MBIST sequencer with a tap bank and the delay line.
module mbist_tb;

  import gfec_pkg::*;

  localparam real PERIOD_NS = 8.72;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DUT
  logic                  fill_req = 1'b0;
  logic                  start_req = 1'b0;
  logic                  start_ack;
  logic                  mem_ready;
  logic [BIST_BUS_W-1:0] bist_bus;
  logic [8:0]            bist_fail;
  logic [26:0]           status;

  logic        small_men = 1'b0;
  logic        small_wen = 1'b0;
  logic        small_ren = 1'b0;
  logic [5:0]  small_addr = '0;
  logic [63:0] small_din = '0;
  logic [63:0] small_dout;
  logic        large_men = 1'b0;
  logic        large_wen = 1'b0;
  logic        large_ren = 1'b0;
  logic [8:0]  large_addr = '0;
  logic [31:0] large_din = '0;
  logic [31:0] large_dout;
  logic        small_fail;
  logic        large_fail;

  assign bist_fail = {large_fail, 7'd0, small_fail};

  gfec_mbist_ctrl u_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .fill_req  (fill_req),
    .start_req (start_req),
    .start_ack (start_ack),
    .mem_ready (mem_ready),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail),
    .status    (status)
  );

  gfec_mbist_collar #(.DEPTH(64)) u_small (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_bus  (bist_bus),
    .bist_fail (small_fail),
    .func_men  (small_men),
    .func_wen  (small_wen),
    .func_ren  (small_ren),
    .func_addr (small_addr),
    .func_din  (small_din),
    .func_bm   ({64{1'b1}}),
    .func_dout (small_dout)
  );

  gfec_mbist_collar #(.DEPTH(512)) u_large (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_bus  (bist_bus),
    .bist_fail (large_fail),
    .func_men  (large_men),
    .func_wen  (large_wen),
    .func_ren  (large_ren),
    .func_addr (large_addr),
    .func_din  (large_din),
    .func_bm   ({32{1'b1}}),
    .func_dout (large_dout)
  );

  // CYCLE COUNT
  int unsigned cycle = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
  endtask

  // FUNCTIONAL ACCESS
  task automatic write_both(input int addr, input logic [63:0] data);
    @(negedge clk);
    small_men = (addr < 64);
    small_wen = 1'b1;
    small_addr = addr[5:0];
    small_din = data;
    large_men = 1'b1;
    large_wen = 1'b1;
    large_addr = addr[8:0];
    large_din = data[31:0];
    @(negedge clk);
    small_men = 1'b0;
    small_wen = 1'b0;
    large_men = 1'b0;
    large_wen = 1'b0;
  endtask

  task automatic check_zero(input string when);
    int bad = 0;
    for (int addr = 0; addr < 512; addr++) begin
      @(negedge clk);
      small_men = (addr < 64);
      small_ren = 1'b1;
      small_addr = addr[5:0];
      large_men = 1'b1;
      large_ren = 1'b1;
      large_addr = addr[8:0];
      @(negedge clk);
      small_men = 1'b0;
      small_ren = 1'b0;
      large_men = 1'b0;
      large_ren = 1'b0;
      @(negedge clk);
      if (addr < 64 && small_dout !== 64'd0) bad++;
      if (large_dout !== 32'd0) bad++;
    end
    if (bad != 0) fail($sformatf("%0d words not zero %s", bad, when));
  endtask

  task automatic fill_some(input logic [63:0] seed);
    for (int addr = 0; addr < 512; addr += 37) begin
      write_both(addr, seed ^ {32'(addr), 32'(addr * 3)});
    end
  endtask

  // Cycles are counted at the falling edge, where cycle k of a count reads k
  task automatic wait_ready(input int unsigned from_cycle, output int unsigned taken);
    @(negedge clk);
    while (mem_ready !== 1'b1) @(negedge clk);
    taken = cycle - from_cycle;
  endtask

  task automatic run_bist(output int unsigned taken);
    int unsigned begin_cycle;
    @(negedge clk);
    start_req = 1'b1;
    while (start_ack !== 1'b1) @(posedge clk);
    begin_cycle = cycle;
    start_req = 1'b0;
    @(negedge clk);
    if (status[1] !== 1'b1) fail("busy not set after the start");
    if (status[0] !== 1'b0) fail("done still set after the start");
    wait_ready(begin_cycle, taken);
    @(posedge clk);
  endtask

  // SEQUENCE
  string test;
  logic  expect_fault;
  int unsigned taken;
  int unsigned request_cycle;
  int unsigned release_cycle;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "normal";
    expect_fault = (test == "fault");

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;

    // Fill after reset
    wait_ready(release_cycle, taken);
    $display("mem_ready after reset at cycle %0d", taken);
    if (taken < 505 || taken > 559) fail($sformatf("fill after reset ended at cycle %0d", taken));
    check_zero("after the reset fill");

    // Fill on restart
    fill_some(64'h0123_4567_89AB_CDEF);
    @(negedge clk);
    fill_req = 1'b1;
    request_cycle = cycle;
    @(negedge clk);
    fill_req = 1'b0;
    if (mem_ready !== 1'b0) fail("mem_ready did not fall after fill_req");
    wait_ready(request_cycle, taken);
    $display("mem_ready after restart in %0d cycles", taken);
    if (taken < 505 || taken > 559) fail($sformatf("restart fill took %0d cycles", taken));
    check_zero("after the restart fill");

    // BIST run
    fill_some(64'hFEDC_BA98_7654_3210);
    if (expect_fault || test == "inject") begin
      force u_small.g_64x64.u_sram.u_macro.A_DOUT[17] = 1'b1;
    end
    // A functional read left on across the A_BIST_EN change must trip the collar assertion
    if (test == "collide") begin
      @(negedge clk);
      small_men = 1'b1;
      small_ren = 1'b1;
    end
    run_bist(taken);
    small_men = 1'b0;
    small_ren = 1'b0;
    release u_small.g_64x64.u_sram.u_macro.A_DOUT[17];
    $display("status done %0b busy %0b pass %09b cycles %0d, handshake to ready %0d",
             status[0], status[1], status[10:2], status[26:11], taken);
    if (status[0] !== 1'b1) fail("done not set");
    if (status[1] !== 1'b0) fail("busy still set");
    if (status[26:11] > 22000 || status[26:11] < 20480) fail("BIST cycle count out of range");
    // Flags 1 to 7 have no macro here and must read as pass
    if (expect_fault) begin
      if (status[2] !== 1'b0) fail("stuck bit in the tap bank not detected");
      if (status[10:3] !== 8'hFF) fail("a fault-free flag failed BIST");
    end else begin
      if (status[10:2] !== 9'h1FF) fail("a fault-free macro failed BIST");
    end
    check_zero("after BIST");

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
