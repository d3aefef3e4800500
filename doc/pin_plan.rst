Pin and bank plan
=================

The module sits in the CABGA381 package of the LFE5U-85F, which has 205 user pins in
seven banks. The ADC's LVDS pairs take the 2.5 V banks on the left and right sides, and
everything at 3.3 V (SDRAM, USB bridge, LEDs, flash) takes the top banks, bank 3 on the
right, and the configuration bank at the bottom. Pin names, banks and pin functions below
come from the Trellis database of the device (``iodb.json`` for LFE5U-85F), and nextpnr
takes ``constraints/adc.lpf`` and ``constraints/board.lpf`` together.

Banks
-----

====  ======  =====  ============================================  =========  ============
Bank  Side    VCCIO  Contents                                      Pins used  Pins in bank
====  ======  =====  ============================================  =========  ============
0     top     3.3 V  board reference on the upper-left PLL input,  26         27
                     SDRAM data 15:0, masks 1:0, address 6:0
1     top     3.3 V  SDRAM address 12:7, bank address, clock,      33         33
                     commands, masks 3:2, data 31:16, board reset
2     right   2.5 V  ADC sub-buses 2 and 3 (16 LVDS pairs)         32         34
3     right   3.3 V  USB bridge with its clock on the lower-right  32         33
                     PLL input, LEDs and flag pins
6, 7  left    2.5 V  ADC sub-buses 0 and 1 (16 LVDS pairs),        40         65
                     forwarded clock and frame pairs, ADC control
                     SPI
8     bottom  3.3 V  configuration flash, user pins after          3          13
                     configuration
====  ======  =====  ============================================  =========  ============

An LVDS input uses both pins of its pair, although only the P side is a port, so the ADC
counts two pins per pair. On the left, bank 7 holds the forwarded clock, the frame and
sub-bus 0 (10 pairs) and the ADC control SPI (4 pins), and bank 6 holds sub-bus 1 (8 pairs).
The spare pins are B6 in bank 0 (the complement of the reference clock's PLL input, left
free beside the single-ended clock), M19 in bank 3, two pins of bank 2 (the upper-right PLL
input pair C18 and D17), ten pins of bank 8 and the unused pins of banks 6 and 7. In all,
166 of the 205 user pins are used: 94 board pins and 72 ADC pins.

Why the bridge is on the right
------------------------------

The customer places SDRAM and the USB bridge at 3.3 V on the top and bottom sides. In this
package the top holds 60 user pins (27 in bank 0 and 33 in bank 1) and the bottom only the
13 pins of configuration bank 8, 73 pins in all. SDRAM needs 57 and the bridge 26, which
is 83. The package count is the external figure, so it stands, and we move the bridge to
bank 3 on the right at 3.3 V, leaving the top to the SDRAM and the board reference. The
ADC keeps banks 2, 6 and 7 at 2.5 V on both sides, with bank 3 alone at 3.3 V on the right.

Bank 8 keeps its configuration role. After configuration its chip select (R2, the master
SPI chip select), data out (W2) and data in (V2) pins serve the flash port, and the flash
clock reaches the configuration clock pin through USRMCLK, so it has no port.

Clock pins
----------

===============  ===  ====  ===============  ==================================================
Clock            Pin  Bank  Pin function     Why
===============  ===  ====  ===============  ==================================================
``ref_clk``      A6   0     ULC_GPLL1T_IN    upper-left PLL input of bank 0, keeps the
                                             upper-right PLL free
``usb_clk``      U16  3     LRC_GPLL0T_IN    the only PLL input in bank 3, at the
                                             lower-right corner
``adc_dco``      G3   7     PCLKT7_1         a PCLK pair of the left side, feeding the left
                                             edge clocks and the edge-clock bridge
===============  ===  ====  ===============  ==================================================

nextpnr places the system PLL in the upper-left corner and the bridge PLL in the
lower-right corner from these pins. The bank 3 PCLK pins are not needed for clocks, so
they carry LEDs and flags.

I/O settings
------------

All 3.3 V pins are LVCMOS33. SDRAM and bridge outputs use 8 mA with fast slew for their
100 to 133 MHz edges, and the LEDs, flags, ``usb_reset_n``, ``usb_wakeup_n`` and the flash
outputs use 4 mA with slow slew. The board reset input has a pull-up. Inputs have no
pull. The ADC pairs are LVDS inputs with the internal 100 ohm termination
(``DIFFRESISTOR=100``), and the ADC control SPI is LVCMOS25 with 8 mA and slow slew on its
outputs, both set in ``constraints/adc.lpf``.

Board pins
----------

===================  ===  ====  ========  =====================  ========================
Port                 Pin  Bank  I/O type  Settings               Pin function
===================  ===  ====  ========  =====================  ========================
``ref_clk``          A6   0     LVCMOS33                         ULC_GPLL1T_IN
``reset_n``          B20  1     LVCMOS33  PULLMODE=UP            URC_GPLL1C_IN
``sdram_dq[0]``      E6   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[1]``      D6   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[2]``      E7   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[3]``      D7   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[4]``      C6   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[5]``      C7   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[6]``      E8   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[7]``      D8   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[8]``      C8   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[9]``      B8   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[10]``     A7   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[11]``     A8   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[12]``     D9   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[13]``     E9   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[14]``     C9   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[15]``     D10  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[0]``     E10  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[1]``     B9   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_addr[0]``    C10  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_addr[1]``    A9   0     LVCMOS33  DRIVE=8 SLEWRATE=FAST  GR_PCLK0_1
``sdram_addr[2]``    B10  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST  GR_PCLK0_0
``sdram_addr[3]``    A10  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKT0_1
``sdram_addr[4]``    A11  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKC0_1
``sdram_addr[5]``    B11  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKT0_0
``sdram_addr[6]``    C11  0     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKC0_0
``sdram_addr[7]``    D11  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKT1_1
``sdram_addr[8]``    E11  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKC1_1
``sdram_addr[9]``    B12  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKT1_0
``sdram_addr[10]``   C12  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST  PCLKC1_0
``sdram_addr[11]``   D12  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST  GR_PCLK1_0
``sdram_addr[12]``   E12  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST  GR_PCLK1_1
``sdram_ba[0]``      A12  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_ba[1]``      A13  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_clk``        B13  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_cke``        C13  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_cs_n``       D13  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_ras_n``      E13  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_cas_n``      A14  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_we_n``       C14  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[2]``     D14  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[3]``     E14  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[16]``     A15  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[17]``     B15  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[18]``     C15  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[19]``     D15  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[20]``     E15  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[21]``     A16  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[22]``     B16  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[23]``     C16  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[24]``     D16  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[25]``     B17  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[26]``     C17  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[27]``     A17  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[28]``     B18  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[29]``     A18  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[30]``     B19  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[31]``     A19  1     LVCMOS33  DRIVE=8 SLEWRATE=FAST  URC_GPLL1T_IN
``usb_clk``          U16  3     LVCMOS33                         LRC_GPLL0T_IN
``usb_data[0]``      U18  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[1]``      U17  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[2]``      T17  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST  LRC_GPLL0C_IN
``usb_data[3]``      T19  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[4]``      R18  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[5]``      U19  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[6]``      T18  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[7]``      P20  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[8]``      R20  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[9]``      T20  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[10]``     U20  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[11]``     N19  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[12]``     N20  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[13]``     P19  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[14]``     P18  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_data[15]``     T16  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_be[0]``        N17  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_be[1]``        P16  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST  VREF1_3
``usb_rxf_n``        R16  3     LVCMOS33
``usb_txe_n``        R17  3     LVCMOS33
``usb_rd_n``         N16  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_wr_n``         M17  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_oe_n``         N18  3     LVCMOS33  DRIVE=8 SLEWRATE=FAST
``usb_reset_n``      P17  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``usb_wakeup_n``     L16  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW  GR_PCLK3_0
``led[0]``           L17  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``led[1]``           L18  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW  GR_PCLK3_1
``led[2]``           M18  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``led[3]``           L20  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW  PCLKT3_1
``flag_clock_loss``  M20  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW  PCLKC3_1
``flag_over_rate``   L19  3     LVCMOS33  DRIVE=4 SLEWRATE=SLOW  PCLKT3_0
``flash_cs_n``       R2   8     LVCMOS33  DRIVE=4 SLEWRATE=SLOW  HOLDN/DI/BUSY/CSSPIN/CEN
``flash_mosi``       W2   8     LVCMOS33  DRIVE=4 SLEWRATE=SLOW  D0/MOSI/IO0
``flash_miso``       V2   8     LVCMOS33                         D1/MISO/IO1
===================  ===  ====  ========  =====================  ========================

ADC pins
--------

The ADC pins are set in ``constraints/adc.lpf``. Each LVDS port names the true pin of its
pair, and the complement is taken with it. The ADC control SPI is LVCMOS25 in bank 7.

================  ===  ==========  ====  ========  ============
Port              Pin  Complement  Bank  I/O type  Pin function
================  ===  ==========  ====  ========  ============
``adc_dco``       G3   F3          7     LVDS      PCLKT7_1
``adc_fco``       F2   E2          7     LVDS      PCLKT7_0
``adc_data[0]``   F4   E3          7     LVDS
``adc_data[1]``   E5   F5          7     LVDS
``adc_data[2]``   A2   B1          7     LVDS
``adc_data[3]``   B2   C2          7     LVDS      VREF1_7
``adc_data[4]``   C1   D1          7     LVDS
``adc_data[5]``   D2   E1          7     LVDS
``adc_data[6]``   H4   G5          7     LVDS      GR_PCLK7_1
``adc_data[7]``   H5   H3          7     LVDS      GR_PCLK7_0
``adc_data[8]``   G2   F1          6     LVDS      PCLKT6_1
``adc_data[9]``   H2   G1          6     LVDS      PCLKT6_0
``adc_data[10]``  J4   J5          6     LVDS      GR_PCLK6_0
``adc_data[11]``  J3   K3          6     LVDS      GR_PCLK6_1
``adc_data[12]``  K2   J1          6     LVDS
``adc_data[13]``  H1   K1          6     LVDS
``adc_data[14]``  K4   K5          6     LVDS
``adc_data[15]``  L4   L5          6     LVDS
``adc_data[16]``  E16  F16         2     LVDS
``adc_data[17]``  D18  E17         2     LVDS
``adc_data[18]``  E18  F18         2     LVDS
``adc_data[19]``  F17  G18         2     LVDS
``adc_data[20]``  G16  H16         2     LVDS
``adc_data[21]``  H18  H17         2     LVDS
``adc_data[22]``  J17  J16         2     LVDS
``adc_data[23]``  K16  K17         2     LVDS
``adc_data[24]``  C20  D19         2     LVDS
``adc_data[25]``  D20  E19         2     LVDS      VREF1_2
``adc_data[26]``  E20  F19         2     LVDS
``adc_data[27]``  F20  G20         2     LVDS
``adc_data[28]``  G19  H20         2     LVDS      GR_PCLK2_1
``adc_data[29]``  J18  K18         2     LVDS      GR_PCLK2_0
``adc_data[30]``  J19  K19         2     LVDS      PCLKT2_1
``adc_data[31]``  J20  K20         2     LVDS      PCLKT2_0
``adc_spi_sclk``  B5               7     LVCMOS25
``adc_spi_cs_n``  C5               7     LVCMOS25
``adc_spi_mosi``  C4               7     LVCMOS25
``adc_spi_miso``  B4               7     LVCMOS25
================  ===  ==========  ====  ========  ============

Idle levels
-----------

While clk_sdram is in reset the SDRAM pins carry the levels of the SDRAM's power-up wait.
The clock keeps running, ``sdram_cs_n`` and the command strobes are high (command inhibit),
the masks are high, the address is zero and the data pins are released. The pin registers
have no reset of their own and take these levels at the first clk_sdram edge of the reset,
so they also hold from the first edge after power-up. ``sdram_cke`` is meant to stay high,
but synthesis turns its register, which is set only in the reset branch, into a constant of
no defined value, so its level is an open fault of the current netlist. While clk_reg is in
reset the flash port holds ``flash_cs_n`` high and its clock and ``flash_mosi`` low.
