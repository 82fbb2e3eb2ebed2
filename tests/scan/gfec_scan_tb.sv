`timescale 1ns/1ps

module gfec_scan_tb;

  // PINS
  logic [11:0] adc_data;
  logic        core_clk;
  logic        rst_n;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        mute;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_trst_n;
  logic        scan_en;
  logic        test_mode;

  wire         adc_clk;
  wire         adc_iq;
  wire  [11:0] dac_data;
  wire         dac_clk;
  wire         dac_iq;
  wire         spi_miso;
  wire         irq;
  wire         jtag_tdo;

  gfec dut (
    .adc_data    (adc_data),
    .adc_clk     (adc_clk),
    .adc_iq      (adc_iq),
    .dac_data    (dac_data),
    .dac_clk     (dac_clk),
    .dac_iq      (dac_iq),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .mute        (mute),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // SETTINGS
  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MARGIN = 8;

  int chain_length [CHAINS];
  int longest = 0;
  int segment;
  int total;

  // SHIFT CLOCK
  initial begin
    core_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // STATIC PINS
  initial begin
    adc_data = 12'd0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    mute = 1'b0;
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    jtag_trst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  // SHIFT PATTERNS
  // Each chain gets its own stream: a walking one at the chain's own index,
  // then an alternating run with the chain's own phase, then zeros. The
  // walking one catches a length error of any size and a chain that comes out
  // on another chain's pin.
  function automatic logic stream_bit(input int chain, input int position);
    if (position < segment)
      return position == chain;
    if (position < 2 * segment)
      return (position + chain) % 2;
    return 1'b0;
  endfunction

  // RUN
  int compared [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  int given;
  logic expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      given = 0;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), given)) begin
        $display("ERROR no length given for chain %0d", chain);
        errors++;
      end
      chain_length[chain] = given;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    segment = longest + MARGIN;
    total = 2 * segment + longest;

    // Reset once with shift on, since every reset comes from rst_n in test mode.
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(SHIFT_PERIOD / 4.0);
    rst_n = 1'b1;
    $display("shifting %0d bits into %0d chains, longest %0d", total, CHAINS, longest);

    // Pins are driven and compared a quarter period after each rising edge,
    // away from both edges, because a chain may hold falling-edge flops.
    for (int position = 0; position < total; position++) begin
      @(posedge core_clk);
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] > 0 && position >= chain_length[chain]) begin
          expected = stream_bit(chain, position - chain_length[chain]);
          compared[chain]++;
          if (dac_data[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("ERROR chain %0d, shift %0d: dac_data[%0d] = %b, expected %b",
                       chain, position, chain, dac_data[chain], expected);
          end
        end
        adc_data[chain] = stream_bit(chain, position);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits compared, %0d wrong",
               chain, chain_length[chain], compared[chain], mismatches[chain]);
      errors += mismatches[chain];
    end
    if (errors == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
