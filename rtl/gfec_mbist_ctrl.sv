// March C- sequencer and zero fill for all SRAM macros.
module gfec_mbist_ctrl (
  input  logic                            clk,
  input  logic                            rst_n,            // core reset
  input  logic                            fill_req,         // RESTART, one cycle
  input  logic                            start_req,        // jtag_tck domain level
  output logic                            start_ack,
  output logic                            mem_ready,
  output logic [gfec_pkg::BIST_BUS_W-1:0] bist_bus,
  input  logic [8:0]                      bist_fail,
  output logic [26:0]                     status            // {cycles, pass[8:0], busy, done}
);

  import gfec_pkg::*;

  // Chosen so that the fill after a reset ends at cycle 530, in the middle of
  // the window that brings the datapath live at s = 0 of period 10.
  localparam int SETTLE_CYCLES = 12;
  localparam int LEAVE_CYCLES = 4;

  typedef enum logic [2:0] {
    READY,
    SETTLE,
    ENTER,
    MARCH,
    FILL,
    LEAVE
  } ctrl_state_t;

  ctrl_state_t state;
  logic        run_bist;      // the sequence includes the march
  logic [4:0]  wait_count;
  logic [1:0]  background;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  step;
  logic        req_sync;
  logic        start;
  logic        single_op;
  logic        descending;
  logic        last_step;
  logic        element_done;
  logic [15:0] run_cycles;
  logic [15:0] cycles;
  logic [8:0]  pass;
  logic        busy;
  logic        done;
  bist_bus_t   bus_next;

  // START HANDSHAKE
  gfec_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (req_sync)
  );

  assign start = (state == READY) && req_sync && !start_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
    end else if (start) begin
      start_ack <= 1'b1;
    end else if (!req_sync) begin
      start_ack <= 1'b0;
    end
  end

  // MARCH ORDER
  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_step = (step == 9'd511);
  assign element_done = last_step && (single_op || second_op);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SETTLE;
      run_bist <= 1'b0;
      wait_count <= 5'(SETTLE_CYCLES - 1);
      background <= 2'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      step <= 9'd0;
    end else begin
      unique case (state)
        READY: begin
          if (start || fill_req) begin
            state <= SETTLE;
            run_bist <= start;
            wait_count <= 5'(SETTLE_CYCLES - 1);
          end
        end

        SETTLE: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= ENTER;
            wait_count <= 5'd1;
          end
        end

        ENTER: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= run_bist ? MARCH : FILL;
            background <= 2'd0;
            element <= 3'd0;
            second_op <= 1'b0;
            step <= 9'd0;
          end
        end

        MARCH: begin
          second_op <= !single_op && !second_op;
          if (single_op || second_op) begin
            step <= step + 9'd1;
          end
          if (element_done && element == 3'd5) begin
            element <= 3'd0;
            background <= background + 2'd1;
            if (background == 2'd3) begin
              state <= FILL;
            end
          end else if (element_done) begin
            element <= element + 3'd1;
          end
        end

        FILL: begin
          step <= step + 9'd1;
          if (last_step) begin
            state <= LEAVE;
            wait_count <= 5'(LEAVE_CYCLES - 1);
          end
        end

        LEAVE: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            state <= READY;
          end
        end

        default: state <= READY;
      endcase
    end
  end

  // BROADCAST
  always_comb begin
    bus_next = '0;
    unique case (state)
      ENTER: begin
        bus_next.en = 1'b1;
        bus_next.clear = run_bist;
      end

      MARCH: begin
        bus_next.en = 1'b1;
        bus_next.men = 1'b1;
        bus_next.background = background;
        bus_next.addr = descending ? ~step : step;
        if (element == 3'd0) begin
          bus_next.wen = 1'b1;
        end else if (element == 3'd5) begin
          bus_next.ren = 1'b1;
        end else begin
          bus_next.wen = second_op;
          bus_next.ren = !second_op;
        end
        // r1 and w1 use the complement; elements 2 and 4 read it, 1 and 3 write it
        bus_next.invert = (element == 3'd2 || element == 3'd4) ? !second_op
                        : (element == 3'd1 || element == 3'd3) ? second_op
                        : 1'b0;
      end

      FILL: begin
        bus_next.en = 1'b1;
        bus_next.men = 1'b1;
        bus_next.wen = 1'b1;
        bus_next.addr = step;
      end

      // A_BIST_EN falls one cycle after the last write
      LEAVE: begin
        bus_next.en = (wait_count == 5'(LEAVE_CYCLES - 1));
      end

      default: bus_next = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else begin
      bist_bus <= bus_next;
    end
  end

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_ready <= 1'b0;
    end else if (start || fill_req) begin
      mem_ready <= 1'b0;
    end else if (state == LEAVE && wait_count == 5'd0) begin
      mem_ready <= 1'b1;
    end
  end

  // STATUS
  // The result fields are written in the cycle that done rises, and the TAP
  // reads them only behind its synchronised copy of done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 9'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && state == LEAVE && wait_count == 5'd0) begin
      busy <= 1'b0;
      done <= 1'b1;
      pass <= ~bist_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= 16'd0;
    end else if (start) begin
      run_cycles <= 16'd1;
    end else if (busy && run_cycles != 16'hFFFF) begin
      run_cycles <= run_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 16'd0;
    end else if (busy && state == LEAVE && wait_count == 5'd0) begin
      cycles <= run_cycles;
    end
  end

  assign status = {cycles, pass, busy, done};

endmodule
