// Behavioural model of the ECP5 TRELLIS_IO pad cell that synthesis makes of BB and the other buffers
`timescale 1ps/1ps
// The Yosys model tests T against z, which Verilator refuses on a pad that reaches the top.
/* verilator lint_off DECLFILENAME */
// An input pad leaves I and T unused.
/* verilator lint_off UNUSEDSIGNAL */
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  generate
    if (DIR == "INPUT") begin : input_pad
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidirectional_pad
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : unknown_pad
      initial $fatal(1, "TRELLIS_IO model: unknown DIR %s", DIR);
    end
  endgenerate

endmodule
