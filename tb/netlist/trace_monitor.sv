// The netlist has no hierarchy to trace, so the monitor only keeps the testbench's file handle
`timescale 1ps/1ps

module trace_monitor;

  // tb_top writes and tests the handle, nothing here reads it
  /* verilator lint_off UNUSEDSIGNAL */
  int trace_file = 0;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
