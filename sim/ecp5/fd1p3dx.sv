// Behavioural model of the ECP5 FD1P3DX fabric register with clock enable and asynchronous clear
`timescale 1ps/1ps
// File names are lower case, the module keeps the primitive's name.
/* verilator lint_off DECLFILENAME */
module FD1P3DX #(
  // GSR only keeps the primitive interface, the model has no global reset.
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire D,
  input  wire SP,
  input  wire CK,
  input  wire CD,
  output reg  Q
);

  // No initial value: before its clear the register is unknown in a four-state simulator, so a
  // copy that loses its clear shows as X there.

  always @(posedge CK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
