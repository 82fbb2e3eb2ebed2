// IEEE 1149.1 TAP controller with the gfec instructions.
module gfec_tap (
  input  logic        tck,
  input  logic        rst_n,           // jtag_trst_n, or rst_n in test_mode
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_mode,
  output logic        bsr_capture,
  output logic        bsr_shift,
  output logic        bsr_update,
  output logic        bsr_mode,        // pins driven from the update registers
  output logic        bsr_highz,       // every output pad disabled
  input  logic        bsr_out,
  output logic        mbist_start_req,
  input  logic        mbist_start_ack, // core_clk domain
  input  logic [26:0] mbist_status     // core_clk domain
);

  // INSTRUCTIONS
  localparam logic [3:0] EXTEST       = 4'b0000;
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] SAMPLE       = 4'b0010;
  localparam logic [3:0] CLAMP        = 4'b0011;
  localparam logic [3:0] HIGHZ        = 4'b0100;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  // Manufacturer field left at zero, since no JEDEC code is assigned
  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'h6FEC, 11'h000, 1'b1};

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        bypass;
  logic [31:0] idcode_shift;
  logic        ctrl_shift;
  logic [26:0] status_shift;
  logic        ack_sync;
  logic        done_sync;
  logic        busy_sync;
  logic        select_bsr;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        dr_out;

  // STATE MACHINE
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DECODE
  assign select_bsr = (instruction == EXTEST) || (instruction == SAMPLE);
  assign select_idcode = (instruction == IDCODE);
  assign select_ctrl = (instruction == MBIST_CTRL);
  assign select_status = (instruction == MBIST_STATUS);

  // Scan shifts the instruction register, so its decode must not reach the pins
  assign bsr_mode = !test_mode && ((instruction == EXTEST) || (instruction == CLAMP));
  assign bsr_highz = !test_mode && (instruction == HIGHZ);

  assign bsr_capture = select_bsr && (state == CAPTURE_DR);
  assign bsr_shift = select_bsr && (state == SHIFT_DR);
  assign bsr_update = select_bsr && (state == UPDATE_DR);

  // DATA REGISTERS
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      idcode_shift <= '0;
    end else if (select_idcode && state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
    end else if (select_idcode && state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_shift <= 1'b0;
    end else if (select_ctrl && state == CAPTURE_DR) begin
      ctrl_shift <= mbist_start_req;
    end else if (select_ctrl && state == SHIFT_DR) begin
      ctrl_shift <= tdi;
    end
  end

  // The result fields are taken only while the synchronised done bit is set,
  // because the core writes them before it raises done.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_shift <= '0;
    end else if (select_status && state == CAPTURE_DR) begin
      status_shift <= {(done_sync ? mbist_status[26:2] : 25'd0), busy_sync, done_sync};
    end else if (select_status && state == SHIFT_DR) begin
      status_shift <= {tdi, status_shift[26:1]};
    end
  end

  // MBIST HANDSHAKE
  gfec_sync u_ack_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_start_ack),
    .q     (ack_sync)
  );

  gfec_sync u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_status[0]),
    .q     (done_sync)
  );

  gfec_sync u_busy_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_status[1]),
    .q     (busy_sync)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_req <= 1'b0;
    end else if (ack_sync) begin
      mbist_start_req <= 1'b0;
    end else if (select_ctrl && state == UPDATE_DR && ctrl_shift) begin
      mbist_start_req <= 1'b1;
    end
  end

  // TDO
  always_comb begin
    if (select_bsr) begin
      dr_out = bsr_out;
    end else if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_ctrl) begin
      dr_out = ctrl_shift;
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass;
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_out;
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
