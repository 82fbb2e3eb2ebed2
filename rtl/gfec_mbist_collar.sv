// BIST collar around one SRAM macro.
module gfec_mbist_collar #(
  parameter int DEPTH = 64  // 64 or 512 words
) (
  input  logic                                  clk,
  input  logic                                  rst_n,      // core reset, never the datapath reset
  input  logic [gfec_pkg::BIST_BUS_W-1:0]       bist_bus,
  output logic                                  bist_fail,  // sticky
  input  logic                                  func_men,
  input  logic                                  func_wen,
  input  logic                                  func_ren,
  input  logic [(DEPTH == 512 ? 9 : 6)-1:0]     func_addr,
  input  logic [(DEPTH == 512 ? 32 : 64)-1:0]   func_din,
  input  logic [(DEPTH == 512 ? 32 : 64)-1:0]   func_bm,
  output logic [(DEPTH == 512 ? 32 : 64)-1:0]   func_dout   // A_DOUT pin register
);

  import gfec_pkg::*;

  localparam int WIDTH = (DEPTH == 512) ? 32 : 64;
  localparam int ADDR_W = (DEPTH == 512) ? 9 : 6;

  function automatic logic [WIDTH-1:0] pattern(input logic [1:0] background, input logic invert);
    logic [WIDTH-1:0] base;
    unique case (background)
      2'd0:    base = '0;
      2'd1:    base = {(WIDTH / 2){2'b01}};
      2'd2:    base = {(WIDTH / 4){4'b0011}};
      default: base = {(WIDTH / 8){8'b00001111}};
    endcase
    return invert ? ~base : base;
  endfunction

  bist_bus_t        bus;
  logic             in_range;
  logic             bist_men;
  logic             bist_ren;
  logic [WIDTH-1:0] macro_dout;
  logic             check_read;  // read at the pins a cycle ago
  logic             check_data;  // its data is in func_dout
  logic [1:0]       read_background;
  logic [1:0]       data_background;
  logic             read_invert;
  logic             data_invert;

  // BUS REGISTER AT THE MACRO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus <= '0;
    end else begin
      bus <= bist_bus;
    end
  end

  // Addresses beyond the depth are skipped, which keeps the march order
  assign in_range = (bus.addr >> ADDR_W) == 0;
  assign bist_men = bus.men && in_range;
  assign bist_ren = bus.ren && in_range;

  // MACRO
  if (DEPTH == 512) begin : g_512x32
    gfec_sram_512x32 u_sram (
      .clk       (clk),
      .men       (func_men),
      .wen       (func_wen),
      .ren       (func_ren),
      .addr      (func_addr),
      .din       (func_din),
      .bm        (func_bm),
      .dout      (macro_dout),
      .bist_en   (bus.en),
      .bist_men  (bist_men),
      .bist_wen  (bus.wen),
      .bist_ren  (bist_ren),
      .bist_addr (bus.addr[ADDR_W-1:0]),
      .bist_din  (pattern(bus.background, bus.invert)),
      .bist_bm   ({WIDTH{1'b1}})
    );
  end else begin : g_64x64
    gfec_sram_64x64 u_sram (
      .clk       (clk),
      .men       (func_men),
      .wen       (func_wen),
      .ren       (func_ren),
      .addr      (func_addr),
      .din       (func_din),
      .bm        (func_bm),
      .dout      (macro_dout),
      .bist_en   (bus.en),
      .bist_men  (bist_men),
      .bist_wen  (bus.wen),
      .bist_ren  (bist_ren),
      .bist_addr (bus.addr[ADDR_W-1:0]),
      .bist_din  (pattern(bus.background, bus.invert)),
      .bist_bm   ({WIDTH{1'b1}})
    );
  end

  // PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_dout <= '0;
    end else begin
      func_dout <= macro_dout;
    end
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_data <= 1'b0;
      read_background <= 2'd0;
      data_background <= 2'd0;
      read_invert <= 1'b0;
      data_invert <= 1'b0;
    end else begin
      check_read <= bus.en && bist_men && bist_ren;
      check_data <= check_read;
      read_background <= bus.background;
      data_background <= read_background;
      read_invert <= bus.invert;
      data_invert <= read_invert;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bus.clear) begin
      bist_fail <= 1'b0;
    end else if (check_data && (func_dout != pattern(data_background, data_invert))) begin
      bist_fail <= 1'b1;
    end
  end

  // BIST_EN IDLE CYCLES
  // The macro allows no access in the cycle before or after A_BIST_EN changes.
  logic access;
  logic access_last;
  logic en_last;

  assign access = func_men || bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_last <= 1'b0;
      en_last <= 1'b0;
    end else begin
      access_last <= access;
      en_last <= bus.en;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && bus.en != en_last) begin
      assert (!access && !access_last)
        else $error("SRAM access next to an A_BIST_EN change");
    end
  end

endmodule
