// Logic inside the pad ring: datapath, host interface and memory test.
module gfec_core (
  input  logic        core_clk,
  input  logic        rst_n,            // pad reset, asynchronous
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] adc_data,
  output logic        adc_clk,
  output logic        adc_iq,
  output logic [11:0] dac_data,
  output logic        dac_clk,
  output logic        dac_iq,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        irq,
  input  logic        mute,
  input  logic        mbist_start_req,  // jtag_tck domain level
  output logic        mbist_start_ack,
  output logic [26:0] mbist_status
);

  import gfec_pkg::*;

  localparam int TOP_LANES = (LANES + 1) / 2;

  // RESETS AND TEST ENABLE
  logic core_rst_n;
  logic dp_rst_q;
  logic rst_dp_n;
  logic test_en;
  logic mem_ready;

  gfec_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_i   (rst_n),
    .test_mode (test_mode),
    .rst_n_o   (core_rst_n)
  );

  // The datapath is held in reset while the macros are filled or tested.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_rst_q <= 1'b0;
    end else begin
      dp_rst_q <= mem_ready;
    end
  end

  assign rst_dp_n = test_mode ? rst_n : dp_rst_q;
  assign test_en = scan_en && test_mode;

  // WORD TIMER
  logic [5:0] phase;
  logic       word_clk;
  logic       iq_sel;

  gfec_word_timer u_word_timer (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .phase    (phase),
    .word_clk (word_clk),
    .iq_sel   (iq_sel)
  );

  assign adc_clk = word_clk;
  assign dac_clk = word_clk;
  assign adc_iq = iq_sel;
  assign dac_iq = iq_sel;

  // LIVE AND RESTART
  // live rises at the first s = 0 with the macros ready and falls in the
  // cycle after mem_ready does. A restart is handed to the BIST sequencer at
  // the next s = 0.
  logic live;
  logic restart_req;
  logic restart_pending;
  logic fill_req;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live <= 1'b0;
    end else begin
      live <= mem_ready && (live || phase == 6'd55);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_pending <= 1'b0;
      fill_req <= 1'b0;
    end else begin
      fill_req <= (restart_pending || restart_req) && (phase == 6'd55);
      if (phase == 6'd55) begin
        restart_pending <= 1'b0;
      end else if (restart_req) begin
        restart_pending <= 1'b1;
      end
    end
  end

  // PASS SYNC
  logic pass_sync;

  always_ff @(posedge core_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      pass_sync <= 1'b0;
    end else begin
      pass_sync <= (phase == 6'd10);
    end
  end

  // MUTE
  logic mute_sync;

  gfec_sync #(.RESET_VALUE(1'b0)) u_mute_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mute),
    .q     (mute_sync)
  );

  // HOST INTERFACE
  logic        host_valid;
  logic        host_write;
  logic [6:0]  host_address;
  logic [15:0] host_write_data;
  logic [15:0] host_read_data;
  logic        adapt_en;
  logic        dcr_en;
  logic        est_en;
  logic        clear_req;
  logic        d_reg_wr;
  logic [15:0] gain;
  logic [15:0] gain_start;
  logic [3:0]  mu_train;
  logic [3:0]  mu_data;
  logic [9:0]  d_reg;
  logic [8:0]  est_lag_min;
  logic [8:0]  est_lag_max;
  logic [7:0]  est_guard;
  logic [7:0]  est_hold;
  logic [15:0] frame_len;
  logic [11:0] null_len;
  logic [11:0] symbol_len;
  logic [2:0]  null_shift;

  gfec_spi_target u_spi_target (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_en     (spi_miso_en),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data)
  );

  // STATUS SOURCES
  logic       lock;
  logic       lock_gained;
  logic       lock_lost;
  logic       smp_valid;
  logic       smp_train;
  logic       smp_frame_start;
  logic       smp_window;
  logic       boundary_next;
  logic [9:0] d_cur;
  logic       d_accepted;
  logic       clear_point;
  logic       d_changed;
  logic [8:0] est_peak;
  logic       sat_event;
  logic       full_gain;
  logic       muted;

  gfec_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_read_data  (host_read_data),
    .live            (live),
    .lock            (lock),
    .smp_train       (smp_train),
    .d_accepted      (d_accepted),
    .full_gain       (full_gain),
    .muted           (muted),
    .d_cur           (d_cur),
    .est_peak        (est_peak),
    .lock_gained     (lock_gained),
    .lock_lost       (lock_lost),
    .d_changed       (d_changed),
    .sat_event       (sat_event),
    .adapt_en        (adapt_en),
    .dcr_en          (dcr_en),
    .est_en          (est_en),
    .clear_req       (clear_req),
    .restart_req     (restart_req),
    .d_reg_wr        (d_reg_wr),
    .gain            (gain),
    .gain_start      (gain_start),
    .mu_train        (mu_train),
    .mu_data         (mu_data),
    .d_reg           (d_reg),
    .est_lag_min     (est_lag_min),
    .est_lag_max     (est_lag_max),
    .est_guard       (est_guard),
    .est_hold        (est_hold),
    .frame_len       (frame_len),
    .null_len        (null_len),
    .symbol_len      (symbol_len),
    .null_shift      (null_shift),
    .irq             (irq)
  );

  // MEMORY TEST AND FILL
  // Fail flags keep the four-lane layout with the delay line at index 8.
  // Flags of banks that are not built are tied low and read as pass.
  localparam int DELAY_FLAG = 8;

  logic [BIST_BUS_W-1:0] bist_bus;
  logic [8:0]            bist_fail;

  for (genvar index = 2 * LANES; index < DELAY_FLAG; index++) begin : g_absent_bank
    assign bist_fail[index] = 1'b0;
  end

  gfec_mbist_ctrl u_mbist_ctrl (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .fill_req  (fill_req),
    .start_req (mbist_start_req),
    .start_ack (mbist_start_ack),
    .mem_ready (mem_ready),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail),
    .status    (mbist_status)
  );

  // RECEIVE FRONT END
  logic [11:0] x_re;
  logic [11:0] x_im;
  logic        x_valid;

  gfec_rx_front u_rx_front (
    .clk      (core_clk),
    .rst_n    (rst_dp_n),
    .phase    (phase),
    .live     (live),
    .dcr_en   (dcr_en),
    .adc_data (adc_data),
    .x_re     (x_re),
    .x_im     (x_im),
    .x_valid  (x_valid)
  );

  // FRAME TIMING AND LOOP DELAY
  logic        est_rd_en;
  logic [8:0]  est_rd_lag;
  logic [31:0] est_rd_data;
  logic        est_rd_valid;
  logic        y_muted;
  logic        y_muted_valid;

  gfec_frame_timing u_frame_timing (
    .clk             (core_clk),
    .rst_n           (rst_dp_n),
    .phase           (phase),
    .live            (live),
    .x_re            (x_re),
    .x_im            (x_im),
    .x_valid         (x_valid),
    .frame_len       (frame_len),
    .null_len        (null_len),
    .symbol_len      (symbol_len),
    .null_shift      (null_shift),
    .lock            (lock),
    .lock_gained     (lock_gained),
    .lock_lost       (lock_lost),
    .smp_valid       (smp_valid),
    .smp_train       (smp_train),
    .smp_frame_start (smp_frame_start),
    .smp_window      (smp_window),
    .boundary_next   (boundary_next)
  );

  gfec_delay_estimator u_delay_estimator (
    .clk           (core_clk),
    .rst_n         (rst_dp_n),
    .phase         (phase),
    .live          (live),
    .x_re          (x_re),
    .x_im          (x_im),
    .x_valid       (x_valid),
    .lock          (lock),
    .smp_valid     (smp_valid),
    .smp_window    (smp_window),
    .boundary_next (boundary_next),
    .y_muted       (y_muted),
    .y_muted_valid (y_muted_valid),
    .est_en        (est_en),
    .d_reg         (d_reg),
    .est_lag_min   (est_lag_min),
    .est_lag_max   (est_lag_max),
    .est_guard     (est_guard),
    .est_hold      (est_hold),
    .clear_req     (clear_req),
    .est_rd_en     (est_rd_en),
    .est_rd_lag    (est_rd_lag),
    .est_rd_data   (est_rd_data),
    .est_rd_valid  (est_rd_valid),
    .d_cur         (d_cur),
    .d_accepted    (d_accepted),
    .clear_point   (clear_point),
    .d_changed     (d_changed),
    .est_peak      (est_peak)
  );

  // DELAY LINE
  logic [11:0] y_re;
  logic [11:0] y_im;
  logic        y_valid;
  logic [31:0] lane0_sample;
  logic        lane0_valid;

  gfec_delay_line u_delay_line (
    .clk          (core_clk),
    .rst_n        (rst_dp_n),
    .core_rst_n   (core_rst_n),
    .phase        (phase),
    .live         (live),
    .d_cur        (d_cur),
    .y_re         (y_re),
    .y_im         (y_im),
    .y_valid      (y_valid),
    .lane0_sample (lane0_sample),
    .lane0_valid  (lane0_valid),
    .est_rd_en    (est_rd_en),
    .est_rd_lag   (est_rd_lag),
    .est_rd_data  (est_rd_data),
    .est_rd_valid (est_rd_valid),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail[DELAY_FLAG])
  );

  // FIR LANES
  logic [LANES-1:0][23:0] handover;
  logic [LANES-1:0][23:0] in_sample;
  logic [LANES-1:0]       serve;
  logic [LANES-1:0][31:0] update_tap;
  logic [LANES-1:0][23:0] update_regressor;
  logic [1:0]             return_valid;
  logic [1:0][2:0]        return_lane;
  logic [1:0][5:0]        return_index;
  logic [1:0][31:0]       return_tap;
  logic [LANES-1:0][23:0] sum_re;
  logic [LANES-1:0][23:0] sum_im;

  assign in_sample[0] = {lane0_sample[27:16], lane0_sample[11:0]};

  for (genvar lane = 1; lane < LANES; lane++) begin : g_chain
    assign in_sample[lane] = handover[lane - 1];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int HALF = (lane < TOP_LANES) ? 0 : 1;

    gfec_fir_lane #(.LANE(lane)) u_lane (
      .clk               (core_clk),
      .rst_n             (rst_dp_n),
      .core_rst_n        (core_rst_n),
      .live              (live),
      .test_en           (test_en),
      .pass_sync         (pass_sync),
      .in_sample         (in_sample[lane]),
      .handover          (handover[lane]),
      .serve             (serve[lane]),
      .update_tap        (update_tap[lane]),
      .update_regressor  (update_regressor[lane]),
      .return_valid      (return_valid[HALF]),
      .return_lane       (return_lane[HALF]),
      .return_index      (return_index[HALF]),
      .return_tap        (return_tap[HALF]),
      .sum_re            (sum_re[lane]),
      .sum_im            (sum_im[lane]),
      .bist_bus          (bist_bus),
      .tap_bist_fail     (bist_fail[2 * lane]),
      .history_bist_fail (bist_fail[2 * lane + 1])
    );
  end

  // UPDATE ENGINE
  logic [15:0] er_re;
  logic [15:0] er_im;
  logic        er_valid;
  logic        yhat_zero;

  gfec_tap_update u_tap_update (
    .clk            (core_clk),
    .rst_n          (rst_dp_n),
    .phase          (phase),
    .live           (live),
    .adapt_en       (adapt_en),
    .mu_train       (mu_train),
    .mu_data        (mu_data),
    .er_re          (er_re),
    .er_im          (er_im),
    .smp_train      (smp_train),
    .smp_valid      (smp_valid),
    .y_muted        (y_muted),
    .y_muted_valid  (y_muted_valid),
    .clear_point    (clear_point),
    .serve          (serve),
    .yhat_zero      (yhat_zero),
    .lane_tap       (update_tap),
    .lane_regressor (update_regressor),
    .return_valid   (return_valid),
    .return_lane    (return_lane),
    .return_index   (return_index),
    .return_tap     (return_tap)
  );

  // ADDER TREE
  logic [25:0] yhat_re;
  logic [25:0] yhat_im;

  gfec_fir_sum u_fir_sum (
    .clk       (core_clk),
    .rst_n     (rst_dp_n),
    .phase     (phase),
    .lane_re   (sum_re),
    .lane_im   (sum_im),
    .yhat_zero (yhat_zero),
    .yhat_re   (yhat_re),
    .yhat_im   (yhat_im)
  );

  // OUTPUT STAGE
  gfec_tx_stage u_tx_stage (
    .clk           (core_clk),
    .rst_n         (rst_dp_n),
    .core_rst_n    (core_rst_n),
    .phase         (phase),
    .live          (live),
    .x_re          (x_re),
    .x_im          (x_im),
    .yhat_re       (yhat_re),
    .yhat_im       (yhat_im),
    .mute_sync     (mute_sync),
    .gain          (gain),
    .gain_start    (gain_start),
    .lock          (lock),
    .d_accepted    (d_accepted),
    .smp_train     (smp_train),
    .smp_valid     (smp_valid),
    .clear_point   (clear_point),
    .dac_data      (dac_data),
    .y_re          (y_re),
    .y_im          (y_im),
    .y_valid       (y_valid),
    .er_re         (er_re),
    .er_im         (er_im),
    .er_valid      (er_valid),
    .y_muted       (y_muted),
    .y_muted_valid (y_muted_valid),
    .sat_event     (sat_event),
    .full_gain     (full_gain),
    .muted         (muted)
  );

  // SCHEDULE CHECKS
  logic live_before;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      live_before <= 1'b0;
    end else begin
      live_before <= live;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (live && !live_before) begin
        assert (phase == 6'd0)
          else $error("live rose away from s = 0");
      end
      if (er_valid) begin
        assert (phase == 6'd52)
          else $error("residual arrived away from s = 52");
      end
      if (lane0_valid) begin
        assert (phase == 6'd6)
          else $error("lane 0 sample arrived away from s = 6");
      end
      if (clear_point) begin
        assert (phase <= 6'd11)
          else $error("clear point after the pass it applies to has started");
      end
    end
  end

endmodule
