// Behavioural model of the ECP5 LUT4 look-up table
`timescale 1ps/1ps
// File names are lower case, the module keeps the primitive's name.
/* verilator lint_off DECLFILENAME */
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  wire A,
  input  wire B,
  input  wire C,
  input  wire D,
  output wire Z
);

  assign Z = INIT[{D, C, B, A}];

endmodule
