  // REGISTER MAP
  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_CMD         = 7'h02;
  localparam logic [6:0] REG_STATUS      = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS  = 7'h04;
  localparam logic [6:0] REG_IRQ_MASK    = 7'h05;
  localparam logic [6:0] REG_GAIN        = 7'h06;
  localparam logic [6:0] REG_GAIN_START  = 7'h07;
  localparam logic [6:0] REG_MU          = 7'h08;
  localparam logic [6:0] REG_D_REG       = 7'h09;
  localparam logic [6:0] REG_D_CUR       = 7'h0A;
  localparam logic [6:0] REG_EST_LAG_MIN = 7'h0B;
  localparam logic [6:0] REG_EST_LAG_MAX = 7'h0C;
  localparam logic [6:0] REG_EST_GUARD   = 7'h0D;
  localparam logic [6:0] REG_EST_HOLD    = 7'h0E;
  localparam logic [6:0] REG_EST_PEAK    = 7'h0F;
  localparam logic [6:0] REG_FRAME_LEN   = 7'h10;
  localparam logic [6:0] REG_NULL_LEN    = 7'h11;
  localparam logic [6:0] REG_SYMBOL_LEN  = 7'h12;
  localparam logic [6:0] REG_NULL_SHIFT  = 7'h13;

  localparam logic [15:0] CMD_CLEAR   = 16'h0001;
  localparam logic [15:0] CMD_RESTART = 16'h0002;

  localparam int CTRL_ADAPT  = 0;
  localparam int CTRL_DCR_EN = 1;
  localparam int CTRL_EST_EN = 2;

  localparam int ST_LIVE       = 0;
  localparam int ST_LOCK       = 1;
  localparam int ST_TRAIN      = 2;
  localparam int ST_D_ACCEPTED = 3;
  localparam int ST_FULL_GAIN  = 4;
  localparam int ST_MUTED      = 5;

  localparam int IRQ_LOCK_GAINED = 0;
  localparam int IRQ_LOCK_LOST   = 1;
  localparam int IRQ_D_CHANGED   = 2;
  localparam int IRQ_SATURATED   = 3;

  localparam logic [15:0] ID_VALUE = 16'h6FEC;

  // SAMPLE SCHEDULE
  localparam int PERIOD_CYCLES = 56;
  localparam int LIVE_PERIOD   = 10;     // periods from reset release or RESTART to sample 0
  localparam int FREEZE        = 256;    // samples of yhat = 0 after a clear point
  localparam int D_MIN         = 2;
  localparam int D_MAX         = 512;
  localparam int UNITY_GAIN    = 16'h1000;
  localparam logic [15:0] GAIN_START_RESET = 16'h0400;

  // SPI AND JTAG TIMING
  localparam real SPI_HALF_NS   = 25.0;   // 20 MHz
  localparam real SPI_MOSI_NS   = 10.0;   // MOSI changes this long after a rising edge
  localparam real SPI_LEAD_NS   = 30.0;   // spi_cs_n low to the first rising edge
  localparam real SPI_CS_MIN_NS = 50.0;   // shortest spi_cs_n high time
  localparam real JTAG_HALF_NS  = 50.0;   // 10 MHz

  // TEST ACCESS PORT
  localparam int IR_LENGTH = 4;
  localparam logic [3:0] IR_EXTEST        = 4'b0000;
  localparam logic [3:0] IR_IDCODE        = 4'b0001;
  localparam logic [3:0] IR_SAMPLE        = 4'b0010;
  localparam logic [3:0] IR_CLAMP         = 4'b0011;
  localparam logic [3:0] IR_HIGHZ         = 4'b0100;
  localparam logic [3:0] IR_MBIST_CTRL    = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS  = 4'b1001;
  localparam logic [3:0] IR_BYPASS        = 4'b1111;

  localparam logic [31:0] IDCODE_VALUE = 32'h16FE_C001;

  // Boundary register, cell 0 nearest TDO.
  localparam int BSR_LENGTH = 56;

  // MBIST data registers
  localparam int MBIST_CTRL_LENGTH   = 1;
  localparam int MBIST_STATUS_LENGTH = 27;
  localparam int MBIST_MACROS        = 9;
  localparam int MBIST_LIMIT         = 50000;
