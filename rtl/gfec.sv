// gfec chip top: pad ring, boundary register, TAP and core.
module gfec (
  input  logic [11:0] adc_data,
  output logic        adc_clk,
  output logic        adc_iq,
  output logic [11:0] dac_data,
  output logic        dac_clk,
  output logic        dac_iq,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        mute,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  input  logic        scan_en,
  input  logic        test_mode
);

  // BOUNDARY REGISTER MAP
  // Cell 0 is next to jtag_tdo. Inputs have one observe-only cell, outputs a
  // data cell at the listed position and a control cell right after it.
  localparam int BSR_LENGTH = 56;
  localparam int INPUTS = 20;
  localparam int OUTPUTS = 18;
  localparam int INPUT_POSITION [INPUTS] = '{
    0, 1,                                   // scan_en, test_mode
    2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, // adc_data[0] to adc_data[11]
    18, 19, 20, 21, 22, 27                  // core_clk, rst_n, spi_sck, spi_cs_n, spi_mosi, mute
  };
  localparam int OUTPUT_POSITION [OUTPUTS] = '{
    14, 16,                                 // adc_clk, adc_iq
    23, 25,                                 // spi_miso, irq
    28, 30,                                 // dac_clk, dac_iq
    32, 34, 36, 38, 40, 42, 44, 46, 48, 50, 52, 54  // dac_data[0] to dac_data[11]
  };

  // PAD SIDE SIGNALS
  logic [11:0] adc_data_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        mute_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic        tck_pin;
  logic        tms_core;
  logic        tdi_core;
  logic        trst_n_core;

  logic [INPUTS-1:0]  input_pin;
  logic [OUTPUTS-1:0] output_core;    // from gfec_core
  logic [OUTPUTS-1:0] output_core_en;
  logic [OUTPUTS-1:0] output_pad;     // to the pad cells
  logic [OUTPUTS-1:0] output_pad_en;
  logic [OUTPUTS-1:0] output_ctrl;

  // CORE OUTPUTS
  logic [11:0] dac_data_core;
  logic        adc_clk_core;
  logic        adc_iq_core;
  logic        dac_clk_core;
  logic        dac_iq_core;
  logic        spi_miso_core;
  logic        spi_miso_en;
  logic        irq_core;

  // TAP
  logic        tck;
  logic        tap_rst_n;
  logic        tdo;
  logic        tdo_en;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        bsr_mode;
  logic        bsr_highz;
  logic [BSR_LENGTH:0] bsr_chain;
  logic        mbist_start_req;
  logic        mbist_start_ack;
  logic [26:0] mbist_status;

  // INPUT PADS
  gfec_pad_in u_pad_adc_data_0  (.pad(adc_data[0]),  .core(adc_data_core[0]));
  gfec_pad_in u_pad_adc_data_1  (.pad(adc_data[1]),  .core(adc_data_core[1]));
  gfec_pad_in u_pad_adc_data_2  (.pad(adc_data[2]),  .core(adc_data_core[2]));
  gfec_pad_in u_pad_adc_data_3  (.pad(adc_data[3]),  .core(adc_data_core[3]));
  gfec_pad_in u_pad_adc_data_4  (.pad(adc_data[4]),  .core(adc_data_core[4]));
  gfec_pad_in u_pad_adc_data_5  (.pad(adc_data[5]),  .core(adc_data_core[5]));
  gfec_pad_in u_pad_adc_data_6  (.pad(adc_data[6]),  .core(adc_data_core[6]));
  gfec_pad_in u_pad_adc_data_7  (.pad(adc_data[7]),  .core(adc_data_core[7]));
  gfec_pad_in u_pad_adc_data_8  (.pad(adc_data[8]),  .core(adc_data_core[8]));
  gfec_pad_in u_pad_adc_data_9  (.pad(adc_data[9]),  .core(adc_data_core[9]));
  gfec_pad_in u_pad_adc_data_10 (.pad(adc_data[10]), .core(adc_data_core[10]));
  gfec_pad_in u_pad_adc_data_11 (.pad(adc_data[11]), .core(adc_data_core[11]));
  gfec_pad_in u_pad_core_clk    (.pad(core_clk),     .core(core_clk_core));
  gfec_pad_in u_pad_rst_n       (.pad(rst_n),        .core(rst_n_core));
  gfec_pad_in u_pad_spi_sck     (.pad(spi_sck),      .core(spi_sck_core));
  gfec_pad_in u_pad_spi_cs_n    (.pad(spi_cs_n),     .core(spi_cs_n_core));
  gfec_pad_in u_pad_spi_mosi    (.pad(spi_mosi),     .core(spi_mosi_core));
  gfec_pad_in u_pad_mute        (.pad(mute),         .core(mute_core));
  gfec_pad_in u_pad_jtag_tck    (.pad(jtag_tck),     .core(tck_pin));
  gfec_pad_in u_pad_jtag_tms    (.pad(jtag_tms),     .core(tms_core));
  gfec_pad_in u_pad_jtag_tdi    (.pad(jtag_tdi),     .core(tdi_core));
  gfec_pad_in u_pad_jtag_trst_n (.pad(jtag_trst_n),  .core(trst_n_core));
  gfec_pad_in u_pad_scan_en     (.pad(scan_en),      .core(scan_en_core));
  gfec_pad_in u_pad_test_mode   (.pad(test_mode),    .core(test_mode_core));

  // OUTPUT PADS
  gfec_pad_out u_pad_adc_clk     (.pad(adc_clk),      .core(output_pad[0]),  .enable(output_pad_en[0]));
  gfec_pad_out u_pad_adc_iq      (.pad(adc_iq),       .core(output_pad[1]),  .enable(output_pad_en[1]));
  gfec_pad_out u_pad_spi_miso    (.pad(spi_miso),     .core(output_pad[2]),  .enable(output_pad_en[2]));
  gfec_pad_out u_pad_irq         (.pad(irq),          .core(output_pad[3]),  .enable(output_pad_en[3]));
  gfec_pad_out u_pad_dac_clk     (.pad(dac_clk),      .core(output_pad[4]),  .enable(output_pad_en[4]));
  gfec_pad_out u_pad_dac_iq      (.pad(dac_iq),       .core(output_pad[5]),  .enable(output_pad_en[5]));
  gfec_pad_out u_pad_dac_data_0  (.pad(dac_data[0]),  .core(output_pad[6]),  .enable(output_pad_en[6]));
  gfec_pad_out u_pad_dac_data_1  (.pad(dac_data[1]),  .core(output_pad[7]),  .enable(output_pad_en[7]));
  gfec_pad_out u_pad_dac_data_2  (.pad(dac_data[2]),  .core(output_pad[8]),  .enable(output_pad_en[8]));
  gfec_pad_out u_pad_dac_data_3  (.pad(dac_data[3]),  .core(output_pad[9]),  .enable(output_pad_en[9]));
  gfec_pad_out u_pad_dac_data_4  (.pad(dac_data[4]),  .core(output_pad[10]), .enable(output_pad_en[10]));
  gfec_pad_out u_pad_dac_data_5  (.pad(dac_data[5]),  .core(output_pad[11]), .enable(output_pad_en[11]));
  gfec_pad_out u_pad_dac_data_6  (.pad(dac_data[6]),  .core(output_pad[12]), .enable(output_pad_en[12]));
  gfec_pad_out u_pad_dac_data_7  (.pad(dac_data[7]),  .core(output_pad[13]), .enable(output_pad_en[13]));
  gfec_pad_out u_pad_dac_data_8  (.pad(dac_data[8]),  .core(output_pad[14]), .enable(output_pad_en[14]));
  gfec_pad_out u_pad_dac_data_9  (.pad(dac_data[9]),  .core(output_pad[15]), .enable(output_pad_en[15]));
  gfec_pad_out u_pad_dac_data_10 (.pad(dac_data[10]), .core(output_pad[16]), .enable(output_pad_en[16]));
  gfec_pad_out u_pad_dac_data_11 (.pad(dac_data[11]), .core(output_pad[17]), .enable(output_pad_en[17]));
  gfec_pad_out u_pad_jtag_tdo    (.pad(jtag_tdo),     .core(tdo),            .enable(tdo_en));

  // SUPPLY PADS
  gfec_pad_supply_vdd   u_pad_vdd_north ();
  gfec_pad_supply_vdd   u_pad_vdd_east ();
  gfec_pad_supply_vdd   u_pad_vdd_south ();
  gfec_pad_supply_vdd   u_pad_vdd_west ();
  gfec_pad_supply_vss   u_pad_vss_north ();
  gfec_pad_supply_vss   u_pad_vss_east ();
  gfec_pad_supply_vss   u_pad_vss_south ();
  gfec_pad_supply_vss   u_pad_vss_west ();
  gfec_pad_supply_iovdd u_pad_iovdd_north ();
  gfec_pad_supply_iovdd u_pad_iovdd_east ();
  gfec_pad_supply_iovdd u_pad_iovdd_south ();
  gfec_pad_supply_iovdd u_pad_iovdd_west ();
  gfec_pad_supply_iovss u_pad_iovss_north ();
  gfec_pad_supply_iovss u_pad_iovss_east ();
  gfec_pad_supply_iovss u_pad_iovss_south ();
  gfec_pad_supply_iovss u_pad_iovss_west ();

  // BOUNDARY CELLS
  assign input_pin = {mute_core, spi_mosi_core, spi_cs_n_core, spi_sck_core, rst_n_core, core_clk_core,
                      adc_data_core, test_mode_core, scan_en_core};

  assign output_core = {dac_data_core, dac_iq_core, dac_clk_core, irq_core, spi_miso_core, adc_iq_core, adc_clk_core};
  assign output_core_en = {{(OUTPUTS - 3){1'b1}}, spi_miso_en, 1'b1, 1'b1};

  for (genvar i = 0; i < INPUTS; i++) begin : g_bsr_input
    gfec_boundary_cell #(.OBSERVE_ONLY(1'b1)) u_cell (
      .tck      (tck),
      .rst_n    (tap_rst_n),
      .capture  (bsr_capture),
      .shift    (bsr_shift),
      .update   (bsr_update),
      .mode     (1'b0),
      .scan_in  (bsr_chain[INPUT_POSITION[i] + 1]),
      .scan_out (bsr_chain[INPUT_POSITION[i]]),
      .data_in  (input_pin[i]),
      .data_out ()
    );
  end

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_bsr_output
    gfec_boundary_cell #(.OBSERVE_ONLY(1'b0)) u_data (
      .tck      (tck),
      .rst_n    (tap_rst_n),
      .capture  (bsr_capture),
      .shift    (bsr_shift),
      .update   (bsr_update),
      .mode     (bsr_mode),
      .scan_in  (bsr_chain[OUTPUT_POSITION[i] + 1]),
      .scan_out (bsr_chain[OUTPUT_POSITION[i]]),
      .data_in  (output_core[i]),
      .data_out (output_pad[i])
    );

    gfec_boundary_cell #(.OBSERVE_ONLY(1'b0)) u_control (
      .tck      (tck),
      .rst_n    (tap_rst_n),
      .capture  (bsr_capture),
      .shift    (bsr_shift),
      .update   (bsr_update),
      .mode     (bsr_mode),
      .scan_in  (bsr_chain[OUTPUT_POSITION[i] + 2]),
      .scan_out (bsr_chain[OUTPUT_POSITION[i] + 1]),
      .data_in  (output_core_en[i]),
      .data_out (output_ctrl[i])
    );

    assign output_pad_en[i] = output_ctrl[i] & ~bsr_highz;
  end

  assign bsr_chain[BSR_LENGTH] = tdi_core;

  // TAP CLOCK AND RESET
  gfec_clock_mux u_tck_mux (
    .clk0_i (tck_pin),
    .clk1_i (core_clk_core),
    .sel_i  (test_mode_core),
    .clk_o  (tck)
  );

  // Scan resets every domain from rst_n, the TAP included
  assign tap_rst_n = test_mode_core ? rst_n_core : trst_n_core;

  gfec_tap u_tap (
    .tck             (tck),
    .rst_n           (tap_rst_n),
    .tms             (tms_core),
    .tdi             (tdi_core),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .test_mode       (test_mode_core),
    .bsr_capture     (bsr_capture),
    .bsr_shift       (bsr_shift),
    .bsr_update      (bsr_update),
    .bsr_mode        (bsr_mode),
    .bsr_highz       (bsr_highz),
    .bsr_out         (bsr_chain[0]),
    .mbist_start_req (mbist_start_req),
    .mbist_start_ack (mbist_start_ack),
    .mbist_status    (mbist_status)
  );

  // CORE
  gfec_core u_core (
    .core_clk        (core_clk_core),
    .rst_n           (rst_n_core),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .adc_data        (adc_data_core),
    .adc_clk         (adc_clk_core),
    .adc_iq          (adc_iq_core),
    .dac_data        (dac_data_core),
    .dac_clk         (dac_clk_core),
    .dac_iq          (dac_iq_core),
    .spi_sck         (spi_sck_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .spi_miso_en     (spi_miso_en),
    .irq             (irq_core),
    .mute            (mute_core),
    .mbist_start_req (mbist_start_req),
    .mbist_start_ack (mbist_start_ack),
    .mbist_status    (mbist_status)
  );

endmodule
