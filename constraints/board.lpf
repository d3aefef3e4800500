# Board pins of lawu_cdr_top other than the ADC, LFE5U-85F-8BG381C (CABGA381)
# ADC pairs and the ADC control SPI are in adc.lpf.

# Clocks
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY PORT "adc_dco" 160 MHZ;
FREQUENCY NET "clk_sdram" 133.33 MHZ;
FREQUENCY NET "clk_reg" 50 MHZ;
FREQUENCY NET "clk_usb" 100 MHZ;
FREQUENCY NET "clk_sample" 80 MHZ;
FREQUENCY NET "clk_capture_right" 80 MHZ;

# Board reference, upper-left PLL input of bank 0
LOCATE COMP "ref_clk" SITE "A6";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# Board reset
LOCATE COMP "reset_n" SITE "B20";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# SDRAM, bank 0: low data half, its masks, address 0 to 6
LOCATE COMP "sdram_dq[0]" SITE "E6";
LOCATE COMP "sdram_dq[1]" SITE "D6";
LOCATE COMP "sdram_dq[2]" SITE "E7";
LOCATE COMP "sdram_dq[3]" SITE "D7";
LOCATE COMP "sdram_dq[4]" SITE "C6";
LOCATE COMP "sdram_dq[5]" SITE "C7";
LOCATE COMP "sdram_dq[6]" SITE "E8";
LOCATE COMP "sdram_dq[7]" SITE "D8";
LOCATE COMP "sdram_dq[8]" SITE "C8";
LOCATE COMP "sdram_dq[9]" SITE "B8";
LOCATE COMP "sdram_dq[10]" SITE "A7";
LOCATE COMP "sdram_dq[11]" SITE "A8";
LOCATE COMP "sdram_dq[12]" SITE "D9";
LOCATE COMP "sdram_dq[13]" SITE "E9";
LOCATE COMP "sdram_dq[14]" SITE "C9";
LOCATE COMP "sdram_dq[15]" SITE "D10";
LOCATE COMP "sdram_dqm[0]" SITE "E10";
LOCATE COMP "sdram_dqm[1]" SITE "B9";
LOCATE COMP "sdram_addr[0]" SITE "C10";
LOCATE COMP "sdram_addr[1]" SITE "A9";
LOCATE COMP "sdram_addr[2]" SITE "B10";
LOCATE COMP "sdram_addr[3]" SITE "A10";
LOCATE COMP "sdram_addr[4]" SITE "A11";
LOCATE COMP "sdram_addr[5]" SITE "B11";
LOCATE COMP "sdram_addr[6]" SITE "C11";

# SDRAM, bank 1: address 7 to 12, bank address, clock and commands, high data half
LOCATE COMP "sdram_addr[7]" SITE "D11";
LOCATE COMP "sdram_addr[8]" SITE "E11";
LOCATE COMP "sdram_addr[9]" SITE "B12";
LOCATE COMP "sdram_addr[10]" SITE "C12";
LOCATE COMP "sdram_addr[11]" SITE "D12";
LOCATE COMP "sdram_addr[12]" SITE "E12";
LOCATE COMP "sdram_ba[0]" SITE "A12";
LOCATE COMP "sdram_ba[1]" SITE "A13";
LOCATE COMP "sdram_clk" SITE "B13";
LOCATE COMP "sdram_cke" SITE "C13";
LOCATE COMP "sdram_cs_n" SITE "D13";
LOCATE COMP "sdram_ras_n" SITE "E13";
LOCATE COMP "sdram_cas_n" SITE "A14";
LOCATE COMP "sdram_we_n" SITE "C14";
LOCATE COMP "sdram_dqm[2]" SITE "D14";
LOCATE COMP "sdram_dqm[3]" SITE "E14";
LOCATE COMP "sdram_dq[16]" SITE "A15";
LOCATE COMP "sdram_dq[17]" SITE "B15";
LOCATE COMP "sdram_dq[18]" SITE "C15";
LOCATE COMP "sdram_dq[19]" SITE "D15";
LOCATE COMP "sdram_dq[20]" SITE "E15";
LOCATE COMP "sdram_dq[21]" SITE "A16";
LOCATE COMP "sdram_dq[22]" SITE "B16";
LOCATE COMP "sdram_dq[23]" SITE "C16";
LOCATE COMP "sdram_dq[24]" SITE "D16";
LOCATE COMP "sdram_dq[25]" SITE "B17";
LOCATE COMP "sdram_dq[26]" SITE "C17";
LOCATE COMP "sdram_dq[27]" SITE "A17";
LOCATE COMP "sdram_dq[28]" SITE "B18";
LOCATE COMP "sdram_dq[29]" SITE "A18";
LOCATE COMP "sdram_dq[30]" SITE "B19";
LOCATE COMP "sdram_dq[31]" SITE "A19";

IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# USB FIFO bridge, bank 3, clock on the lower-right corner PLL input
LOCATE COMP "usb_clk" SITE "U16";
LOCATE COMP "usb_data[0]" SITE "U18";
LOCATE COMP "usb_data[1]" SITE "U17";
LOCATE COMP "usb_data[2]" SITE "T17";
LOCATE COMP "usb_data[3]" SITE "T19";
LOCATE COMP "usb_data[4]" SITE "R18";
LOCATE COMP "usb_data[5]" SITE "U19";
LOCATE COMP "usb_data[6]" SITE "T18";
LOCATE COMP "usb_data[7]" SITE "P20";
LOCATE COMP "usb_data[8]" SITE "R20";
LOCATE COMP "usb_data[9]" SITE "T20";
LOCATE COMP "usb_data[10]" SITE "U20";
LOCATE COMP "usb_data[11]" SITE "N19";
LOCATE COMP "usb_data[12]" SITE "N20";
LOCATE COMP "usb_data[13]" SITE "P19";
LOCATE COMP "usb_data[14]" SITE "P18";
LOCATE COMP "usb_data[15]" SITE "T16";
LOCATE COMP "usb_be[0]" SITE "N17";
LOCATE COMP "usb_be[1]" SITE "P16";
LOCATE COMP "usb_rxf_n" SITE "R16";
LOCATE COMP "usb_txe_n" SITE "R17";
LOCATE COMP "usb_rd_n" SITE "N16";
LOCATE COMP "usb_wr_n" SITE "M17";
LOCATE COMP "usb_oe_n" SITE "N18";
LOCATE COMP "usb_reset_n" SITE "P17";
LOCATE COMP "usb_wakeup_n" SITE "L16";

IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# Indicators, bank 3
LOCATE COMP "led[0]" SITE "L17";
LOCATE COMP "led[1]" SITE "L18";
LOCATE COMP "led[2]" SITE "M18";
LOCATE COMP "led[3]" SITE "L20";
LOCATE COMP "flag_clock_loss" SITE "M20";
LOCATE COMP "flag_over_rate" SITE "L19";

IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "flag_clock_loss" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "flag_over_rate" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;

# Configuration flash, bank 8 after configuration; its clock goes through USRMCLK
LOCATE COMP "flash_cs_n" SITE "R2";
LOCATE COMP "flash_mosi" SITE "W2";
LOCATE COMP "flash_miso" SITE "V2";

IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=NONE;
