// Interfaces of the ECP5 primitives instantiated in the RTL, seen only by synthesis
//
// read_slang needs a declaration with parameters to elaborate a primitive instance, and
// synth_ecp5 replaces these with its own cell library. Simulation takes the models in
// sim/ecp5 instead, so the declarations sit behind SYNTHESIS, which read_slang defines.
`ifdef SYNTHESIS

(* blackbox *)
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
endmodule

(* blackbox *)
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);
endmodule

(* blackbox *)
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
endmodule

(* blackbox *)
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
endmodule

(* blackbox *)
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
endmodule

(* blackbox *)
module ODDRX1F (
  input  D0,
  input  D1,
  input  SCLK,
  input  RST,
  output Q
);
endmodule

(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);
endmodule

(* blackbox *)
module FD1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  CK,
  input  CD,
  output Q
);
endmodule

(* blackbox *)
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output Q
);
endmodule

(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule

(* blackbox *)
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
endmodule

(* blackbox *)
module USRMCLK (
  input  USRMCLKI,
  input  USRMCLKTS
);
endmodule

`endif
