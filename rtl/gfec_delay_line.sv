// Loop-delay line of sent samples in the 512 x 32 SRAM.
module gfec_delay_line (
  input  logic                              clk,
  input  logic                              rst_n,        // datapath reset
  input  logic                              core_rst_n,   // core reset, for the collar
  input  logic [5:0]                        phase,
  input  logic                              live,
  input  logic [9:0]                        d_cur,
  input  logic [11:0]                       y_re,
  input  logic [11:0]                       y_im,
  input  logic                              y_valid,
  output logic [31:0]                       lane0_sample,
  output logic                              lane0_valid,
  input  logic                              est_rd_en,
  input  logic [8:0]                        est_rd_lag,
  output logic [31:0]                       est_rd_data,
  output logic                              est_rd_valid,
  input  logic [gfec_pkg::BIST_BUS_W-1:0]   bist_bus,
  output logic                              bist_fail
);

  // In live period p the pins carry the write of y(p-1) at s = 2, the lane 0
  // read of y(p+1-D) at s = 3 and the estimator reads at s = 9 to 16.
  localparam logic [5:0] WRITE_PHASE = 6'd2;
  localparam logic [5:0] LANE0_REQUEST = WRITE_PHASE;       // address formed while the write is on the pins
  localparam logic [5:0] LANE0_RETURN = LANE0_REQUEST + 6'd3;
  localparam logic [5:0] EST_FIRST = 6'd8;
  localparam logic [5:0] EST_LAST = 6'd15;

  // SAMPLE INDEX
  // Counts live periods modulo 512, so period p holds p. y(n) lies at
  // address n mod 512, and unwritten addresses still hold the zero fill,
  // which stands for y before sample 0.
  logic [8:0] period_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_index <= '0;
    end else if (live && phase == 6'd55) begin
      period_index <= period_index + 9'd1;
    end
  end

  // READ REQUESTS
  logic       read_pending;     // a read is on the pins
  logic [8:0] read_address;
  logic [8:0] lane0_address;
  logic [8:0] est_address;
  logic       lane0_request;
  logic       est_request;

  assign lane0_request = live && (phase == LANE0_REQUEST);
  assign est_request = live && est_rd_en;
  assign lane0_address = period_index + 9'd1 - d_cur[8:0];
  assign est_address = period_index - 9'd1 - est_rd_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_address <= '0;
    end else begin
      read_pending <= lane0_request || est_request;
      if (lane0_request) begin
        read_address <= lane0_address;
      end else if (est_request) begin
        read_address <= est_address;
      end
    end
  end

  // MACRO PINS
  // The write goes to the pins in the cycle of y_valid, straight from the
  // output stage registers, so that lane 0 can read it in the next cycle at
  // D = 2.
  logic        write_now;
  logic [8:0]  write_address;
  logic        func_men;
  logic        func_wen;
  logic        func_ren;
  logic [8:0]  func_addr;
  logic [31:0] func_din;
  logic [31:0] func_dout;

  assign write_now = live && y_valid;
  assign write_address = period_index - 9'd1;

  assign func_men = live && (write_now || read_pending);
  assign func_wen = write_now;
  assign func_ren = read_pending && !write_now;
  assign func_addr = write_now ? write_address : read_address;
  assign func_din = {{4{y_im[11]}}, y_im, {4{y_re[11]}}, y_re};

  gfec_mbist_collar #(.DEPTH(512)) u_collar (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail),
    .func_men  (func_men),
    .func_wen  (func_wen),
    .func_ren  (func_ren),
    .func_addr (func_addr),
    .func_din  (func_din),
    .func_bm   ({32{1'b1}}),
    .func_dout (func_dout)
  );

  // LANE 0 SAMPLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_sample <= '0;
      lane0_valid <= 1'b0;
    end else begin
      if (live && phase == LANE0_RETURN) begin
        lane0_sample <= func_dout;
      end
      lane0_valid <= live && (phase == LANE0_RETURN);
    end
  end

  // ESTIMATOR RETURN
  // Data is read from the pin register in the cycle of est_rd_valid.
  logic est_on_pins;
  logic est_in_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_on_pins <= 1'b0;
      est_in_macro <= 1'b0;
      est_rd_valid <= 1'b0;
    end else begin
      est_on_pins <= est_request;
      est_in_macro <= est_on_pins;
      est_rd_valid <= est_in_macro;
    end
  end

  assign est_rd_data = func_dout;

  // PORT SCHEDULE CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (y_valid) begin
        assert (phase == WRITE_PHASE);
      end
      if (est_rd_en) begin
        assert (phase >= EST_FIRST && phase <= EST_LAST);
      end
      assert (!(write_now && read_pending));
      if (live) begin
        assert (d_cur >= 10'(gfec_pkg::D_MIN) && d_cur <= 10'd512);
      end
    end
  end

endmodule
