// Behavioural model of the ECP5 DP16KD block RAM in the configurations that synth_ecp5 emits
`timescale 1ps/1ps
// The port list is the one the Yosys block RAM mapping connects, one scalar pin per bit.
/* verilator lint_off DECLFILENAME */
// OCE and the address bits below each width's word are pins the model has no use for.
/* verilator lint_off UNUSEDSIGNAL */
// Both ports write one memory, and port B drives DOA as well in the 36-bit form.
/* verilator lint_off MULTIDRIVEN */

`define LAWU_INITVAL(index) parameter [319:0] INITVAL_``index = 320'h0,

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter string REGMODE_A = "NOREG",
  parameter string REGMODE_B = "NOREG",
  parameter string RESETMODE = "SYNC",
  /* verilator lint_off UNUSEDPARAM */
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string GSR = "ENABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter string CSDECODE_A = "0b000",
  parameter string CSDECODE_B = "0b000",
  parameter string WRITEMODE_A = "NORMAL",
  parameter string WRITEMODE_B = "NORMAL",
  parameter string CLKAMUX = "CLKA",
  parameter string CLKBMUX = "CLKB",
  `LAWU_INITVAL(00) `LAWU_INITVAL(01) `LAWU_INITVAL(02) `LAWU_INITVAL(03)
  `LAWU_INITVAL(04) `LAWU_INITVAL(05) `LAWU_INITVAL(06) `LAWU_INITVAL(07)
  `LAWU_INITVAL(08) `LAWU_INITVAL(09) `LAWU_INITVAL(0A) `LAWU_INITVAL(0B)
  `LAWU_INITVAL(0C) `LAWU_INITVAL(0D) `LAWU_INITVAL(0E) `LAWU_INITVAL(0F)
  `LAWU_INITVAL(10) `LAWU_INITVAL(11) `LAWU_INITVAL(12) `LAWU_INITVAL(13)
  `LAWU_INITVAL(14) `LAWU_INITVAL(15) `LAWU_INITVAL(16) `LAWU_INITVAL(17)
  `LAWU_INITVAL(18) `LAWU_INITVAL(19) `LAWU_INITVAL(1A) `LAWU_INITVAL(1B)
  `LAWU_INITVAL(1C) `LAWU_INITVAL(1D) `LAWU_INITVAL(1E) `LAWU_INITVAL(1F)
  `LAWU_INITVAL(20) `LAWU_INITVAL(21) `LAWU_INITVAL(22) `LAWU_INITVAL(23)
  `LAWU_INITVAL(24) `LAWU_INITVAL(25) `LAWU_INITVAL(26) `LAWU_INITVAL(27)
  `LAWU_INITVAL(28) `LAWU_INITVAL(29) `LAWU_INITVAL(2A) `LAWU_INITVAL(2B)
  `LAWU_INITVAL(2C) `LAWU_INITVAL(2D) `LAWU_INITVAL(2E) `LAWU_INITVAL(2F)
  `LAWU_INITVAL(30) `LAWU_INITVAL(31) `LAWU_INITVAL(32) `LAWU_INITVAL(33)
  `LAWU_INITVAL(34) `LAWU_INITVAL(35) `LAWU_INITVAL(36) `LAWU_INITVAL(37)
  `LAWU_INITVAL(38) `LAWU_INITVAL(39) `LAWU_INITVAL(3A) `LAWU_INITVAL(3B)
  `LAWU_INITVAL(3C) `LAWU_INITVAL(3D) `LAWU_INITVAL(3E) `LAWU_INITVAL(3F)
  /* verilator lint_off UNUSEDPARAM */
  parameter string INIT_DATA = "STATIC"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  wire DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  wire ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  output wire DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output wire DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input  wire DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  wire DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  wire ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output wire DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output wire DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // Pins as buses
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire        clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  logic [17:0] data_out_a;
  logic [17:0] data_out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // Refuse any configuration the model does not cover. Width 36 is the pseudo dual port
  // form, written on port A and read on port B.
  initial begin
    if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36}))
      $fatal(1, "DP16KD model covers widths 9, 18 and 36, not %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD model: a 36-bit read needs the 36-bit write port");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: output registers are not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: chip select decode other than 0b000 is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: unknown RESETMODE");
  end

  // Contents, 1024 units of 18 bits, each in a 20-bit field of the INITVAL rows
  localparam bit [20479:0] INIT = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  logic [17:0] memory [1024];

  initial begin
    for (int unit = 0; unit < 1024; unit++) memory[unit] = INIT[20 * unit +: 18];
    data_out_a = '0;
    data_out_b = '0;
  end

  // Address bits below the word are byte enables in x18 and x36, and pick the half in x9.
  // A 36-bit word w is the units 2w (low, DIA and DOA) and 2w + 1 (high, DIB and DOB).
  function automatic logic [17:0] read_unit(input logic [17:0] unit, input int width, input logic [13:0] address);
    if (width == 18) return unit;
    return {9'd0, address[3] ? unit[17:9] : unit[8:0]};
  endfunction

  function automatic logic [17:0] unit_mask(input int width, input logic [13:0] address);
    if (width == 18) return {{9{address[1]}}, {9{address[0]}}};
    return address[3] ? {{9{1'b1}}, 9'd0} : {9'd0, {9{1'b1}}};
  endfunction

  function automatic logic [17:0] spread(input int width, input logic [17:0] data);
    if (width == 18) return data;
    return {data[8:0], data[8:0]};
  endfunction

  // A synchronous reset clears the output whether or not the port is enabled. Writes go
  // through nonblocking updates, so the other port reads the old word on a shared edge.
  task automatic port_a_edge();
    logic [17:0] old_unit = memory[address_a[13:4]];
    logic [17:0] mask = unit_mask(DATA_WIDTH_A, address_a);
    logic [17:0] new_unit = (old_unit & ~mask) | (spread(DATA_WIDTH_A, data_in_a) & mask);
    if (DATA_WIDTH_A == 36) begin
      if (CEA && select_a && WEA) begin
        mask = {{9{address_a[1]}}, {9{address_a[0]}}};
        memory[{address_a[13:5], 1'b0}] <= (memory[{address_a[13:5], 1'b0}] & ~mask) | (data_in_a & mask);
        mask = {{9{address_a[3]}}, {9{address_a[2]}}};
        memory[{address_a[13:5], 1'b1}] <= (memory[{address_a[13:5], 1'b1}] & ~mask) | (data_in_b & mask);
      end
      return;
    end
    if (CEA && select_a && WEA) memory[address_a[13:4]] <= new_unit;
    if (RSTA) data_out_a <= '0;
    else if (CEA && select_a) begin
      if (!WEA) data_out_a <= read_unit(old_unit, DATA_WIDTH_A, address_a);
      else if (WRITEMODE_A == "WRITETHROUGH") data_out_a <= read_unit(new_unit, DATA_WIDTH_A, address_a);
      else if (WRITEMODE_A == "READBEFOREWRITE") data_out_a <= read_unit(old_unit, DATA_WIDTH_A, address_a);
    end
  endtask

  task automatic port_b_edge();
    logic [17:0] old_unit = memory[address_b[13:4]];
    logic [17:0] mask = unit_mask(DATA_WIDTH_B, address_b);
    logic [17:0] new_unit = (old_unit & ~mask) | (spread(DATA_WIDTH_B, data_in_b) & mask);
    if (DATA_WIDTH_B == 36) begin
      if (RSTB) {data_out_b, data_out_a} <= '0;
      else if (CEB && select_b)
        {data_out_b, data_out_a} <= {memory[{address_b[13:5], 1'b1}], memory[{address_b[13:5], 1'b0}]};
      return;
    end
    if (CEB && select_b && WEB && DATA_WIDTH_A != 36) memory[address_b[13:4]] <= new_unit;
    if (RSTB) data_out_b <= '0;
    else if (CEB && select_b) begin
      if (!WEB) data_out_b <= read_unit(old_unit, DATA_WIDTH_B, address_b);
      else if (WRITEMODE_B == "WRITETHROUGH") data_out_b <= read_unit(new_unit, DATA_WIDTH_B, address_b);
      else if (WRITEMODE_B == "READBEFOREWRITE") data_out_b <= read_unit(old_unit, DATA_WIDTH_B, address_b);
    end
  endtask

  task automatic clear_a();
    if (DATA_WIDTH_A != 36) data_out_a <= '0;
  endtask

  task automatic clear_b();
    if (DATA_WIDTH_B == 36) {data_out_b, data_out_a} <= '0;
    else data_out_b <= '0;
  endtask

  generate
    if (RESETMODE == "ASYNC") begin : async_reset
      always @(posedge clock_a or posedge RSTA)
        if (RSTA) clear_a();
        else port_a_edge();
      always @(posedge clock_b or posedge RSTB)
        if (RSTB) clear_b();
        else port_b_edge();
    end else begin : sync_reset
      always @(posedge clock_a) port_a_edge();
      always @(posedge clock_b) port_b_edge();
    end
  endgenerate

endmodule

`undef LAWU_INITVAL
