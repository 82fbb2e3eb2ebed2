-- gfec echo canceller, IHP SG13G2, 59-pad ring.
-- The package is not defined yet, so the pin map names the pad instances.

entity gfec is

  generic (PHYSICAL_PIN_MAP : string := "BARE_DIE");

  port (
    adc_data    : in      bit_vector(11 downto 0);
    adc_clk     : out     bit;
    adc_iq      : out     bit;
    dac_data    : out     bit_vector(11 downto 0);
    dac_clk     : out     bit;
    dac_iq      : out     bit;
    core_clk    : in      bit;
    rst_n       : in      bit;
    spi_sck     : in      bit;
    spi_cs_n    : in      bit;
    spi_mosi    : in      bit;
    spi_miso    : out     bit;
    irq         : out     bit;
    mute        : in      bit;
    jtag_tck    : in      bit;
    jtag_tms    : in      bit;
    jtag_tdi    : in      bit;
    jtag_trst_n : in      bit;
    jtag_tdo    : out     bit;
    scan_en     : in      bit;
    test_mode   : in      bit;
    VDD         : linkage bit_vector(1 to 4);
    VSS         : linkage bit_vector(1 to 4);
    IOVDD       : linkage bit_vector(1 to 4);
    IOVSS       : linkage bit_vector(1 to 4)
  );

  use STD_1149_1_2001.all;

  attribute COMPONENT_CONFORMANCE of gfec : entity is "STD_1149_1_2001";

  attribute PIN_MAP of gfec : entity is PHYSICAL_PIN_MAP;

  constant BARE_DIE : PIN_MAP_STRING :=
    "adc_data:(u_pad_adc_data_11, u_pad_adc_data_10, u_pad_adc_data_9, u_pad_adc_data_8, u_pad_adc_data_7, u_pad_adc_data_6, u_pad_adc_data_5, u_pad_adc_data_4, u_pad_adc_data_3, u_pad_adc_data_2, u_pad_adc_data_1, u_pad_adc_data_0), " &
    "adc_clk:u_pad_adc_clk, " &
    "adc_iq:u_pad_adc_iq, " &
    "dac_data:(u_pad_dac_data_11, u_pad_dac_data_10, u_pad_dac_data_9, u_pad_dac_data_8, u_pad_dac_data_7, u_pad_dac_data_6, u_pad_dac_data_5, u_pad_dac_data_4, u_pad_dac_data_3, u_pad_dac_data_2, u_pad_dac_data_1, u_pad_dac_data_0), " &
    "dac_clk:u_pad_dac_clk, " &
    "dac_iq:u_pad_dac_iq, " &
    "core_clk:u_pad_core_clk, " &
    "rst_n:u_pad_rst_n, " &
    "spi_sck:u_pad_spi_sck, " &
    "spi_cs_n:u_pad_spi_cs_n, " &
    "spi_mosi:u_pad_spi_mosi, " &
    "spi_miso:u_pad_spi_miso, " &
    "irq:u_pad_irq, " &
    "mute:u_pad_mute, " &
    "jtag_tck:u_pad_jtag_tck, " &
    "jtag_tms:u_pad_jtag_tms, " &
    "jtag_tdi:u_pad_jtag_tdi, " &
    "jtag_trst_n:u_pad_jtag_trst_n, " &
    "jtag_tdo:u_pad_jtag_tdo, " &
    "scan_en:u_pad_scan_en, " &
    "test_mode:u_pad_test_mode, " &
    "VDD:(u_pad_vdd_north, u_pad_vdd_east, u_pad_vdd_south, u_pad_vdd_west), " &
    "VSS:(u_pad_vss_north, u_pad_vss_east, u_pad_vss_south, u_pad_vss_west), " &
    "IOVDD:(u_pad_iovdd_north, u_pad_iovdd_east, u_pad_iovdd_south, u_pad_iovdd_west), " &
    "IOVSS:(u_pad_iovss_north, u_pad_iovss_east, u_pad_iovss_south, u_pad_iovss_west)";

  attribute TAP_SCAN_IN    of jtag_tdi    : signal is true;
  attribute TAP_SCAN_MODE  of jtag_tms    : signal is true;
  attribute TAP_SCAN_OUT   of jtag_tdo    : signal is true;
  attribute TAP_SCAN_CLOCK of jtag_tck    : signal is (10.0e6, BOTH);
  attribute TAP_SCAN_RESET of jtag_trst_n : signal is true;

  attribute COMPLIANCE_PATTERNS of gfec : entity is
    "(test_mode) (0)";

  attribute INSTRUCTION_LENGTH of gfec : entity is 4;

  attribute INSTRUCTION_OPCODE of gfec : entity is
    "EXTEST       (0000), " &
    "IDCODE       (0001), " &
    "SAMPLE       (0010), " &
    "PRELOAD      (0010), " &
    "CLAMP        (0011), " &
    "HIGHZ        (0100), " &
    "MBIST_CTRL   (1000), " &
    "MBIST_STATUS (1001), " &
    "BYPASS       (1111, 0101, 0110, 0111, 1010, 1011, 1100, 1101, 1110)";

  attribute INSTRUCTION_CAPTURE of gfec : entity is "0001";

  attribute IDCODE_REGISTER of gfec : entity is
    "0001" &              -- version
    "0110111111101100" &  -- part number 0x6FEC
    "00000000000" &       -- no JEDEC manufacturer code assigned
    "1";

  attribute REGISTER_ACCESS of gfec : entity is
    "BOUNDARY              (EXTEST, SAMPLE, PRELOAD), " &
    "DEVICE_ID             (IDCODE), " &
    "BYPASS                (BYPASS, CLAMP, HIGHZ), " &
    "MBIST_CTRL_REG[1]     (MBIST_CTRL), " &
    "MBIST_STATUS_REG[27]  (MBIST_STATUS)";

  attribute BOUNDARY_LENGTH of gfec : entity is 56;

  -- Cell 0 is nearest to jtag_tdo. A control cell at 0 disables its pad.
  attribute BOUNDARY_REGISTER of gfec : entity is
    "0  (BC_4, scan_en, input, X), " &
    "1  (BC_4, test_mode, input, X), " &
    "2  (BC_4, adc_data(0), input, X), " &
    "3  (BC_4, adc_data(1), input, X), " &
    "4  (BC_4, adc_data(2), input, X), " &
    "5  (BC_4, adc_data(3), input, X), " &
    "6  (BC_4, adc_data(4), input, X), " &
    "7  (BC_4, adc_data(5), input, X), " &
    "8  (BC_4, adc_data(6), input, X), " &
    "9  (BC_4, adc_data(7), input, X), " &
    "10 (BC_4, adc_data(8), input, X), " &
    "11 (BC_4, adc_data(9), input, X), " &
    "12 (BC_4, adc_data(10), input, X), " &
    "13 (BC_4, adc_data(11), input, X), " &
    "14 (BC_1, adc_clk, output3, X, 15, 0, Z), " &
    "15 (BC_1, *, control, 0), " &
    "16 (BC_1, adc_iq, output3, X, 17, 0, Z), " &
    "17 (BC_1, *, control, 0), " &
    "18 (BC_4, core_clk, clock, X), " &
    "19 (BC_4, rst_n, input, X), " &
    "20 (BC_4, spi_sck, clock, X), " &
    "21 (BC_4, spi_cs_n, input, X), " &
    "22 (BC_4, spi_mosi, input, X), " &
    "23 (BC_1, spi_miso, output3, X, 24, 0, Z), " &
    "24 (BC_1, *, control, 0), " &
    "25 (BC_1, irq, output3, X, 26, 0, Z), " &
    "26 (BC_1, *, control, 0), " &
    "27 (BC_4, mute, input, X), " &
    "28 (BC_1, dac_clk, output3, X, 29, 0, Z), " &
    "29 (BC_1, *, control, 0), " &
    "30 (BC_1, dac_iq, output3, X, 31, 0, Z), " &
    "31 (BC_1, *, control, 0), " &
    "32 (BC_1, dac_data(0), output3, X, 33, 0, Z), " &
    "33 (BC_1, *, control, 0), " &
    "34 (BC_1, dac_data(1), output3, X, 35, 0, Z), " &
    "35 (BC_1, *, control, 0), " &
    "36 (BC_1, dac_data(2), output3, X, 37, 0, Z), " &
    "37 (BC_1, *, control, 0), " &
    "38 (BC_1, dac_data(3), output3, X, 39, 0, Z), " &
    "39 (BC_1, *, control, 0), " &
    "40 (BC_1, dac_data(4), output3, X, 41, 0, Z), " &
    "41 (BC_1, *, control, 0), " &
    "42 (BC_1, dac_data(5), output3, X, 43, 0, Z), " &
    "43 (BC_1, *, control, 0), " &
    "44 (BC_1, dac_data(6), output3, X, 45, 0, Z), " &
    "45 (BC_1, *, control, 0), " &
    "46 (BC_1, dac_data(7), output3, X, 47, 0, Z), " &
    "47 (BC_1, *, control, 0), " &
    "48 (BC_1, dac_data(8), output3, X, 49, 0, Z), " &
    "49 (BC_1, *, control, 0), " &
    "50 (BC_1, dac_data(9), output3, X, 51, 0, Z), " &
    "51 (BC_1, *, control, 0), " &
    "52 (BC_1, dac_data(10), output3, X, 53, 0, Z), " &
    "53 (BC_1, *, control, 0), " &
    "54 (BC_1, dac_data(11), output3, X, 55, 0, Z), " &
    "55 (BC_1, *, control, 0)";

  attribute DESIGN_WARNING of gfec : entity is
    "The pads have no pull resistors. jtag_trst_n must be held low at " &
    "power-up, or the instruction register can come up holding EXTEST, " &
    "CLAMP or HIGHZ. TMS must be high or TCK stopped when jtag_trst_n " &
    "rises. MBIST_CTRL and MBIST_STATUS need core_clk running and rst_n " &
    "high. Under EXTEST, CLAMP and HIGHZ the core and the SPI target " &
    "still take the input pins, so the core must be reset with rst_n " &
    "before it returns to service. The IDCODE manufacturer field is zero because no JEDEC code " &
    "is assigned.";

end gfec;
