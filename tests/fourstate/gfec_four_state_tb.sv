`timescale 1ns/1ps

module gfec_four_state_tb;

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
  localparam real CORE_PERIOD = 8.72;
  localparam real TCK_PERIOD = 100.0;
  localparam int  RESET_CYCLES = 4;       // the specification's minimum for rst_n

  int cycles = 4000;                      // core cycles after rst_n rises

  // CLOCKS
  // TCK starts 25 ns late, so none of its edges meets a falling core_clk edge,
  // where the outputs are sampled.
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    jtag_tck = 1'b0;
    #25.0;
    forever begin
      #(TCK_PERIOD / 2.0);
      jtag_tck = ~jtag_tck;
    end
  end

  // STATIC PINS
  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    mute = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
  end

  // RESETS
  // rst_n is held low for exactly its minimum length and released away from
  // a rising core_clk edge. jtag_trst_n is low at power-up as the board holds it.
  logic released = 1'b0;

  initial begin
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    released = 1'b1;
  end

  initial begin
    #(2.5 * TCK_PERIOD);
    jtag_trst_n = 1'b1;
  end

  // ADC WORDS
  // Known words from a 16-bit LFSR, changed 20 ns after each adc_clk rise.
  logic [15:0] lfsr = 16'hACE1;

  initial begin
    adc_data = 12'h000;
    wait (released);
    forever begin
      @(posedge adc_clk);
      #20.0;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      adc_data = lfsr[11:0];
    end
  end

  // CHECK POINT
  // Checks start at the first rise of adc_clk after rst_n is released.
  logic checking = 1'b0;
  realtime check_start = 0.0;

  initial begin
    wait (released);
    @(posedge adc_clk);
    checking = 1'b1;
    check_start = $realtime;
    $display("checks start at %0.2f ns", check_start);
  end

  // OUTPUT CHECKS
  // Sampled at every falling core_clk edge, half a cycle after the registers
  // that drive the outputs. Z is accepted only on spi_miso and jtag_tdo, whose
  // pads float by design while they are idle. Unknown bits are found by a
  // reduction XOR, because Icarus 13 can give $isunknown of a concatenation of
  // nets as 1 when every bit is known.
  int checks = 0;
  int errors = 0;
  realtime last_unknown = -1.0;

  function automatic logic unknown(input logic [11:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic logic any_unknown();
    return unknown({adc_clk, adc_iq, dac_clk, dac_iq, irq})
      || unknown(dac_data)
      || spi_miso === 1'bx
      || jtag_tdo === 1'bx;
  endfunction

  task automatic report(input string name, input logic [11:0] value);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.2f ns: %s = %b", $realtime, name, value);
  endtask

  // Nonzero DAC words show that live data reached the checked pins.
  int nonzero_words = 0;

  always @(posedge dac_clk)
    if (checking && dac_data !== 12'd0)
      nonzero_words++;

  always @(negedge core_clk) begin
    if (!checking && any_unknown())
      last_unknown = $realtime;
    if (checking) begin
      checks++;
      if (unknown(adc_clk))
        report("adc_clk", {11'd0, adc_clk});
      if (unknown(adc_iq))
        report("adc_iq", {11'd0, adc_iq});
      if (unknown(dac_clk))
        report("dac_clk", {11'd0, dac_clk});
      if (unknown(dac_iq))
        report("dac_iq", {11'd0, dac_iq});
      if (unknown(irq))
        report("irq", {11'd0, irq});
      if (unknown(dac_data))
        report("dac_data", dac_data);
      if (spi_miso === 1'bx)
        report("spi_miso", {11'd0, spi_miso});
      if (jtag_tdo === 1'bx)
        report("jtag_tdo", {11'd0, jtag_tdo});
    end
  end

  // RUN
  initial begin
    if ($value$plusargs("cycles=%d", cycles))
      $display("running %0d core cycles after reset", cycles);
    wait (released);
    repeat (cycles) @(posedge core_clk);
    if (!checking) begin
      $display("ERROR adc_clk never rose after reset");
      errors++;
    end
    if (last_unknown < 0.0)
      $display("no output was unknown at any falling edge before the checks");
    else
      $display("last unknown output before the checks at %0.2f ns", last_unknown);
    $display("checked %0d falling edges from %0.2f ns to %0.2f ns", checks, check_start, $realtime);
    $display("%0d nonzero DAC words", nonzero_words);
    if (errors == 0 && checks > 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown outputs", errors);
    $finish;
  end

endmodule
