# ADC pins of lawu_cdr_top, LFE5U-85F-8BG381C (CABGA381), banks 2, 6 and 7 at 2.5 V
# Only the true pin of each LVDS pair is named, the complement follows it.

# forwarded clock, bank 7 PCLKT7_1, drives the left edge clock and the bridge
LOCATE COMP "adc_dco" SITE "G3";
IOBUF PORT "adc_dco" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "adc_dco" 160 MHZ;

# frame, bank 7
LOCATE COMP "adc_fco" SITE "F2";
IOBUF PORT "adc_fco" IO_TYPE=LVDS DIFFRESISTOR=100;

# sub-bus 0, left edge clock, bank 7
LOCATE COMP "adc_data[0]" SITE "F4";
LOCATE COMP "adc_data[1]" SITE "E5";
LOCATE COMP "adc_data[2]" SITE "A2";
LOCATE COMP "adc_data[3]" SITE "B2";
LOCATE COMP "adc_data[4]" SITE "C1";
LOCATE COMP "adc_data[5]" SITE "D2";
LOCATE COMP "adc_data[6]" SITE "H4";
LOCATE COMP "adc_data[7]" SITE "H5";
IOBUF PORT "adc_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# sub-bus 1, left edge clock, bank 6
LOCATE COMP "adc_data[8]" SITE "G2";
LOCATE COMP "adc_data[9]" SITE "H2";
LOCATE COMP "adc_data[10]" SITE "J4";
LOCATE COMP "adc_data[11]" SITE "J3";
LOCATE COMP "adc_data[12]" SITE "K2";
LOCATE COMP "adc_data[13]" SITE "H1";
LOCATE COMP "adc_data[14]" SITE "K4";
LOCATE COMP "adc_data[15]" SITE "L4";
IOBUF PORT "adc_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[15]" IO_TYPE=LVDS DIFFRESISTOR=100;

# sub-bus 2, right edge clock through the bridge, bank 2
LOCATE COMP "adc_data[16]" SITE "E16";
LOCATE COMP "adc_data[17]" SITE "D18";
LOCATE COMP "adc_data[18]" SITE "E18";
LOCATE COMP "adc_data[19]" SITE "F17";
LOCATE COMP "adc_data[20]" SITE "G16";
LOCATE COMP "adc_data[21]" SITE "H18";
LOCATE COMP "adc_data[22]" SITE "J17";
LOCATE COMP "adc_data[23]" SITE "K16";
IOBUF PORT "adc_data[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# sub-bus 3, right edge clock through the bridge, bank 2 (C18/D17 stay free)
LOCATE COMP "adc_data[24]" SITE "C20";
LOCATE COMP "adc_data[25]" SITE "D20";
LOCATE COMP "adc_data[26]" SITE "E20";
LOCATE COMP "adc_data[27]" SITE "F20";
LOCATE COMP "adc_data[28]" SITE "G19";
LOCATE COMP "adc_data[29]" SITE "J18";
LOCATE COMP "adc_data[30]" SITE "J19";
LOCATE COMP "adc_data[31]" SITE "J20";
IOBUF PORT "adc_data[24]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[25]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[26]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[27]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[28]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[29]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[30]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "adc_data[31]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ADC control SPI, clk_reg / 8, bank 7
LOCATE COMP "adc_spi_sclk" SITE "B5";
LOCATE COMP "adc_spi_cs_n" SITE "C5";
LOCATE COMP "adc_spi_mosi" SITE "C4";
LOCATE COMP "adc_spi_miso" SITE "B4";
IOBUF PORT "adc_spi_sclk" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "adc_spi_cs_n" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "adc_spi_mosi" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=SLOW;
IOBUF PORT "adc_spi_miso" IO_TYPE=LVCMOS25 PULLMODE=NONE;
