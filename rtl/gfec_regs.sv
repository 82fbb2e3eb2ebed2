// Register file on core_clk behind the SPI target.
module gfec_regs (
  input  logic        clk,
  input  logic        rst_n,

  // HOST ACCESS
  input  logic        host_valid,
  input  logic        host_write,
  input  logic [6:0]  host_address,
  input  logic [15:0] host_write_data,
  output logic [15:0] host_read_data,

  // STATUS AND EVENTS
  input  logic        live,
  input  logic        lock,
  input  logic        smp_train,
  input  logic        d_accepted,
  input  logic        full_gain,
  input  logic        muted,
  input  logic [9:0]  d_cur,
  input  logic [8:0]  est_peak,
  input  logic        lock_gained,
  input  logic        lock_lost,
  input  logic        d_changed,
  input  logic        sat_event,

  // CONFIGURATION
  output logic        adapt_en,
  output logic        dcr_en,
  output logic        est_en,
  output logic        clear_req,        // CMD.CLEAR written
  output logic        restart_req,      // CMD.RESTART written
  output logic        d_reg_wr,         // D_REG or CTRL written
  output logic [15:0] gain,
  output logic [15:0] gain_start,
  output logic [3:0]  mu_train,
  output logic [3:0]  mu_data,
  output logic [9:0]  d_reg,
  output logic [8:0]  est_lag_min,
  output logic [8:0]  est_lag_max,
  output logic [7:0]  est_guard,
  output logic [7:0]  est_hold,
  output logic [15:0] frame_len,        // in units of 8 samples
  output logic [11:0] null_len,
  output logic [11:0] symbol_len,
  output logic [2:0]  null_shift,
  output logic        irq
);

  // ADDRESSES
  localparam logic [6:0] ADDR_ID          = 7'h00;
  localparam logic [6:0] ADDR_CTRL        = 7'h01;
  localparam logic [6:0] ADDR_CMD         = 7'h02;
  localparam logic [6:0] ADDR_STATUS      = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h04;
  localparam logic [6:0] ADDR_IRQ_MASK    = 7'h05;
  localparam logic [6:0] ADDR_GAIN        = 7'h06;
  localparam logic [6:0] ADDR_GAIN_START  = 7'h07;
  localparam logic [6:0] ADDR_MU          = 7'h08;
  localparam logic [6:0] ADDR_D_REG       = 7'h09;
  localparam logic [6:0] ADDR_D_CUR       = 7'h0A;
  localparam logic [6:0] ADDR_EST_LAG_MIN = 7'h0B;
  localparam logic [6:0] ADDR_EST_LAG_MAX = 7'h0C;
  localparam logic [6:0] ADDR_EST_GUARD   = 7'h0D;
  localparam logic [6:0] ADDR_EST_HOLD    = 7'h0E;
  localparam logic [6:0] ADDR_EST_PEAK    = 7'h0F;
  localparam logic [6:0] ADDR_FRAME_LEN   = 7'h10;
  localparam logic [6:0] ADDR_NULL_LEN    = 7'h11;
  localparam logic [6:0] ADDR_SYMBOL_LEN  = 7'h12;
  localparam logic [6:0] ADDR_NULL_SHIFT  = 7'h13;

  localparam logic [15:0] CHIP_ID = 16'h6FEC;
  localparam logic [15:0] D_LOW   = 16'(gfec_pkg::D_MIN);
  localparam logic [15:0] D_HIGH  = 16'd512;
  localparam logic [15:0] LAG_LOW  = 16'(gfec_pkg::D_MIN);
  localparam logic [15:0] LAG_HIGH = 16'd511;

  // WRITE DECODE
  logic write_strobe;

  assign write_strobe = host_valid & host_write;

  // CLAMPING
  // The whole 16-bit word is clamped, so a value above the field (0x0400 for D_REG) gives the top of the range.
  logic [9:0] d_written;
  logic [8:0] lag_written;

  always_comb begin
    if (host_write_data < D_LOW) begin
      d_written = D_LOW[9:0];
    end
    else if (host_write_data > D_HIGH) begin
      d_written = D_HIGH[9:0];
    end
    else begin
      d_written = host_write_data[9:0];
    end
  end

  always_comb begin
    if (host_write_data < LAG_LOW) begin
      lag_written = LAG_LOW[8:0];
    end
    else if (host_write_data > LAG_HIGH) begin
      lag_written = LAG_HIGH[8:0];
    end
    else begin
      lag_written = host_write_data[8:0];
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= 1'b1;
      dcr_en <= 1'b1;
      est_en <= 1'b1;
      gain <= 16'h1000;
      gain_start <= 16'h0400;
      mu_train <= 4'd6;
      mu_data <= 4'd10;
      d_reg <= 10'd16;
      est_lag_min <= 9'd2;
      est_lag_max <= 9'd511;
      est_guard <= 8'd16;
      est_hold <= 8'd8;
      frame_len <= 16'd24576;
      null_len <= 12'd2656;
      symbol_len <= 12'd2552;
      null_shift <= 3'd3;
    end
    else if (write_strobe) begin
      case (host_address)
        ADDR_CTRL: begin
          adapt_en <= host_write_data[0];
          dcr_en <= host_write_data[1];
          est_en <= host_write_data[2];
        end
        ADDR_GAIN:        gain <= host_write_data;
        ADDR_GAIN_START:  gain_start <= host_write_data;
        ADDR_MU: begin
          mu_train <= host_write_data[3:0];
          mu_data <= host_write_data[7:4];
        end
        ADDR_D_REG:       d_reg <= d_written;
        ADDR_EST_LAG_MIN: est_lag_min <= lag_written;
        ADDR_EST_LAG_MAX: est_lag_max <= lag_written;
        ADDR_EST_GUARD:   est_guard <= host_write_data[7:0];
        ADDR_EST_HOLD:    est_hold <= host_write_data[7:0];
        ADDR_FRAME_LEN:   frame_len <= host_write_data;
        ADDR_NULL_LEN:    null_len <= host_write_data[11:0];
        ADDR_SYMBOL_LEN:  symbol_len <= host_write_data[11:0];
        ADDR_NULL_SHIFT:  null_shift <= host_write_data[2:0];
        default: ;
      endcase
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_req <= 1'b0;
      restart_req <= 1'b0;
      d_reg_wr <= 1'b0;
    end
    else begin
      clear_req <= write_strobe & (host_address == ADDR_CMD) & host_write_data[0];
      restart_req <= write_strobe & (host_address == ADDR_CMD) & host_write_data[1];
      d_reg_wr <= write_strobe & ((host_address == ADDR_D_REG) | (host_address == ADDR_CTRL));
    end
  end

  // INTERRUPTS
  // An event in the cycle of a clearing write stays set, so no event is lost.
  logic [3:0] irq_status;
  logic [3:0] irq_mask;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {sat_event, d_changed, lock_lost, lock_gained};
  assign irq_clear = (write_strobe && host_address == ADDR_IRQ_STATUS) ? host_write_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_mask <= '0;
      irq <= 1'b0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_strobe && host_address == ADDR_IRQ_MASK) begin
        irq_mask <= host_write_data[3:0];
      end
      irq <= |(irq_status & irq_mask);
    end
  end

  // READ MUX
  always_comb begin
    host_read_data = '0;
    case (host_address)
      ADDR_ID:          host_read_data = CHIP_ID;
      ADDR_CTRL:        host_read_data[2:0] = {est_en, dcr_en, adapt_en};
      ADDR_STATUS:      host_read_data[5:0] = {muted, full_gain, d_accepted, smp_train, lock, live};
      ADDR_IRQ_STATUS:  host_read_data[3:0] = irq_status;
      ADDR_IRQ_MASK:    host_read_data[3:0] = irq_mask;
      ADDR_GAIN:        host_read_data = gain;
      ADDR_GAIN_START:  host_read_data = gain_start;
      ADDR_MU:          host_read_data[7:0] = {mu_data, mu_train};
      ADDR_D_REG:       host_read_data[9:0] = d_reg;
      ADDR_D_CUR:       host_read_data[9:0] = d_cur;
      ADDR_EST_LAG_MIN: host_read_data[8:0] = est_lag_min;
      ADDR_EST_LAG_MAX: host_read_data[8:0] = est_lag_max;
      ADDR_EST_GUARD:   host_read_data[7:0] = est_guard;
      ADDR_EST_HOLD:    host_read_data[7:0] = est_hold;
      ADDR_EST_PEAK:    host_read_data[8:0] = est_peak;
      ADDR_FRAME_LEN:   host_read_data = frame_len;
      ADDR_NULL_LEN:    host_read_data[11:0] = null_len;
      ADDR_SYMBOL_LEN:  host_read_data[11:0] = symbol_len;
      ADDR_NULL_SHIFT:  host_read_data[2:0] = null_shift;
      default: ;
    endcase
  end

endmodule
