// SPI target in mode 0 with its toggle handshake into the core clock.
module gfec_spi_target (
  input  logic        core_clk,
  input  logic        rst_n,            // core reset after gfec_reset_sync
  input  logic        test_mode,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,      // 1 drives the pad
  output logic        host_valid,       // one core cycle per accepted request
  output logic        host_write,
  output logic [6:0]  host_address,
  output logic [15:0] host_write_data,
  input  logic [15:0] host_read_data    // register at host_address
);

  // CLOCK AND FRAME RESET
  logic spi_clk;
  logic frame_rst_n;

  gfec_clock_mux u_clock_mux (
    .clk0_i (spi_sck),
    .clk1_i (core_clk),
    .sel_i  (test_mode),
    .clk_o  (spi_clk)
  );

  // spi_cs_n high clears the bit counter and the MISO enable alone, and never in test_mode.
  // Nothing here can tell a frame cut by rst_n from a new one, so the host must keep spi_cs_n high while rst_n rises.
  assign frame_rst_n = rst_n & (~spi_cs_n | test_mode);

  // BIT COUNTER
  logic [4:0] bit_count;  // rising edges seen in this frame, holds at 31

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end
    else if (bit_count != 5'd31) begin
      bit_count <= bit_count + 5'd1;
    end
  end

  // RECEIVE
  logic        frame_read;
  logic [21:0] mosi_shift;
  logic        read_request;
  logic        write_request;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      mosi_shift <= '0;
    end
    else begin
      if (bit_count == 5'd0) begin
        frame_read <= spi_mosi;
      end
      mosi_shift <= {mosi_shift[20:0], spi_mosi};
    end
  end

  assign read_request = frame_read & (bit_count == 5'd7);
  assign write_request = ~frame_read & (bit_count == 5'd23);

  // REQUEST WORD
  // These registers see rst_n only, so a host that raises spi_cs_n right after the last edge of a write cannot lose it.
  logic request_toggle;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      host_write <= 1'b0;
      host_address <= '0;
      host_write_data <= '0;
    end
    else if (read_request) begin
      request_toggle <= ~request_toggle;
      host_write <= 1'b0;
      host_address <= {mosi_shift[5:0], spi_mosi};
    end
    else if (write_request) begin
      request_toggle <= ~request_toggle;
      host_write <= 1'b1;
      host_address <= mosi_shift[21:15];
      host_write_data <= {mosi_shift[14:0], spi_mosi};
    end
  end

  // CORE SIDE HANDSHAKE
  logic        request_sync;
  logic        request_last;
  logic [15:0] read_data;

  gfec_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end
    else begin
      request_last <= request_sync;
    end
  end

  assign host_valid = request_sync ^ request_last;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end
    else if (host_valid & ~host_write) begin
      read_data <= host_read_data;
    end
  end

  // TRANSMIT
  // read_data crosses into spi_clk unsynchronised. It is loaded within the turnaround bit and is held until the next read request.
  logic [15:0] miso_shift;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_shift <= '0;
    end
    else if (bit_count == 5'd7) begin
      miso_shift <= '0;
    end
    else if (frame_read & (bit_count == 5'd8)) begin
      miso_shift <= read_data;
    end
    else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  logic miso_drive;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_drive <= 1'b0;
    end
    else if (read_request) begin
      miso_drive <= 1'b1;
    end
  end

  // The pad enable comes from spi_clk flops alone, because a core_clk term here could not be timed against spi_sck.
  assign spi_miso_en = miso_drive;
  assign spi_miso = miso_shift[15];

  // TURNAROUND TIMING
  // The core must have fetched the word by the edge that loads miso_shift, one SCK period after the address.
  always @(posedge spi_clk) begin
    if (rst_n && !test_mode && frame_read && bit_count == 5'd8) begin
      fetch_before_data: assert (request_last == request_toggle);
    end
  end

endmodule
