// Eight short scan chains of sg13g2_sdfrbpq_1 behind the chip's ports, stitched by hand.
module gfec (adc_data, adc_clk, adc_iq, dac_data, dac_clk, dac_iq, core_clk, rst_n, spi_sck, spi_cs_n,
             spi_mosi, spi_miso, irq, mute, jtag_tck, jtag_tms, jtag_tdi, jtag_trst_n, jtag_tdo, scan_en,
             test_mode);
  input [11:0] adc_data;
  output adc_clk;
  output adc_iq;
  output [11:0] dac_data;
  output dac_clk;
  output dac_iq;
  input core_clk;
  input rst_n;
  input spi_sck;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  output irq;
  input mute;
  input jtag_tck;
  input jtag_tms;
  input jtag_tdi;
  input jtag_trst_n;
  output jtag_tdo;
  input scan_en;
  input test_mode;

  wire logic_zero;
  wire logic_one;
  wire scan_shift;
  wire clk_root;
  wire clk_left;
  wire clk_right_0;
  wire clk_right_1;
  wire clk_right_2;
  wire clk_right_3;
  wire clk_right_4;
  wire clk_right;
  wire clk_tck;
  wire [1:0] chain0;
  wire [1:0] chain1;
  wire [1:0] chain2;
  wire [1:0] chain3;
  wire [2:0] chain4;
  wire [2:0] chain5;
  wire [2:0] chain6;
  wire [2:0] chain7;
  wire chain7_lockup;

  // TIES AND SCAN ENABLE
  sg13g2_tielo u_tie_zero (.L_LO(logic_zero));
  sg13g2_tiehi u_tie_one (.L_HI(logic_one));
  sg13g2_and2_1 u_scan_shift (.X(scan_shift), .A(scan_en), .B(test_mode));

  // CLOCK TREE
  // The right branch is five buffers deeper than the left one, and neighbours
  // in a chain sit on different branches. With the kit's flop models as they
  // are, Icarus then moves a bit from a left flop to a right flop in the same
  // edge, which the delayed models must prevent.
  sg13g2_buf_8 u_clk_root (.X(clk_root), .A(core_clk));
  sg13g2_buf_2 u_clk_left (.X(clk_left), .A(clk_root));
  sg13g2_buf_1 u_clk_right_0 (.X(clk_right_0), .A(clk_root));
  sg13g2_buf_1 u_clk_right_1 (.X(clk_right_1), .A(clk_right_0));
  sg13g2_buf_1 u_clk_right_2 (.X(clk_right_2), .A(clk_right_1));
  sg13g2_buf_1 u_clk_right_3 (.X(clk_right_3), .A(clk_right_2));
  sg13g2_buf_1 u_clk_right_4 (.X(clk_right_4), .A(clk_right_3));
  sg13g2_buf_1 u_clk_right_5 (.X(clk_right), .A(clk_right_4));
  sg13g2_mux2_1 u_tck_mux (.X(clk_tck), .A0(jtag_tck), .A1(core_clk), .S(test_mode));

  // CHAIN 0
  sg13g2_sdfrbpq_1 u_chain0_0 (.Q(chain0[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[0]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain0_1 (.Q(chain0[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain0[0]), .SCE(scan_shift));

  // CHAIN 1
  sg13g2_sdfrbpq_1 u_chain1_0 (.Q(chain1[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[1]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain1_1 (.Q(chain1[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain1[0]), .SCE(scan_shift));

  // CHAIN 2
  sg13g2_sdfrbpq_1 u_chain2_0 (.Q(chain2[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[2]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain2_1 (.Q(chain2[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain2[0]), .SCE(scan_shift));

  // CHAIN 3
  sg13g2_sdfrbpq_1 u_chain3_0 (.Q(chain3[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[3]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain3_1 (.Q(chain3[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain3[0]), .SCE(scan_shift));

  // CHAIN 4
  sg13g2_sdfrbpq_1 u_chain4_0 (.Q(chain4[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[4]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain4_1 (.Q(chain4[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain4[0]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain4_2 (.Q(chain4[2]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(chain4[1]), .SCE(scan_shift));

  // CHAIN 5
  sg13g2_sdfrbpq_1 u_chain5_0 (.Q(chain5[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[5]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain5_1 (.Q(chain5[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain5[0]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain5_2 (.Q(chain5[2]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(chain5[1]), .SCE(scan_shift));

  // CHAIN 6
  sg13g2_sdfrbpq_1 u_chain6_0 (.Q(chain6[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[6]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain6_1 (.Q(chain6[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain6[0]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain6_2 (.Q(chain6[2]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(chain6[1]), .SCE(scan_shift));

  // CHAIN 7
  // The last flop is on the TCK branch, reached through a lockup latch that
  // holds the bit for the second half of the cycle.
  sg13g2_sdfrbpq_1 u_chain7_0 (.Q(chain7[0]), .CLK(clk_left), .D(logic_zero), .RESET_B(rst_n), .SCD(adc_data[7]), .SCE(scan_shift));
  sg13g2_sdfrbpq_1 u_chain7_1 (.Q(chain7[1]), .CLK(clk_right), .D(logic_zero), .RESET_B(rst_n), .SCD(chain7[0]), .SCE(scan_shift));
  sg13g2_dllrq_1 u_chain7_lockup (.Q(chain7_lockup), .D(chain7[1]), .GATE_N(clk_right), .RESET_B(logic_one));
  sg13g2_sdfrbpq_1 u_chain7_2 (.Q(chain7[2]), .CLK(clk_tck), .D(logic_zero), .RESET_B(rst_n), .SCD(chain7_lockup), .SCE(scan_shift));

  // OUTPUTS
  assign dac_data = {{4{logic_zero}}, chain7[2], chain6[2], chain5[2], chain4[2], chain3[1], chain2[1], chain1[1], chain0[1]};
  assign adc_clk = logic_zero;
  assign adc_iq = logic_zero;
  assign dac_clk = logic_zero;
  assign dac_iq = logic_zero;
  assign spi_miso = logic_zero;
  assign irq = logic_zero;
  assign jtag_tdo = logic_zero;

endmodule
