// Stand-ins for the RTL hierarchy that tb_top reads inside lawu_cdr_top
`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
// The probes only hold signals that tb_top reads by their hierarchical names.
/* verilator lint_off UNUSEDSIGNAL */

module netlist_loop_probe (
  input wire [2:0] run
);
endmodule

module netlist_usrmclk_probe (
  input wire mclk
);
endmodule

module netlist_flash_probe (
  input wire mclk
);
  netlist_usrmclk_probe u_usrmclk (.mclk(mclk));
endmodule

// A delay set here by the testbench is passed on to the bridge model inside the netlist.
module netlist_bridge_probe;
  int bridge_delay_ps;

  initial bridge_delay_ps = 900;

  always @(bridge_delay_ps) lawu_cdr_top.netlist.\u_capture.bridge .bridge_delay_ps = bridge_delay_ps;
endmodule

module netlist_capture_probe (
  input wire sample_valid
);
  netlist_bridge_probe bridge ();
endmodule
