// Netlist of lawu_cdr_top under its own name, with the few inside signals that tb_top reads
`timescale 1ps/1ps
// The reset wires are read by tb_top through their hierarchical names only.
/* verilator lint_off UNUSEDSIGNAL */

module lawu_cdr_top (
  input  wire        adc_dco,
  input  wire        adc_fco,
  input  wire [31:0] adc_data,
  output wire        adc_spi_sclk,
  output wire        adc_spi_cs_n,
  output wire        adc_spi_mosi,
  input  wire        adc_spi_miso,
  input  wire        ref_clk,
  input  wire        reset_n,
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_addr,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,
  input  wire        usb_clk,
  inout  wire [15:0] usb_data,
  inout  wire [1:0]  usb_be,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_reset_n,
  output wire        usb_wakeup_n,
  output wire        flash_cs_n,
  output wire        flash_mosi,
  input  wire        flash_miso,
  output wire [3:0]  led,
  output wire        flag_clock_loss,
  output wire        flag_over_rate
);

  lawu_cdr_top_netlist netlist (.*);

  // Domain resets as tb_top logs them. The reset_sync of clk_reg and the capture output valid
  // keep no stable name through synthesis, so they are tied off and their log lines say nothing.
  wire rst_reg_n           = 1'b1;
  wire rst_usb_n           = netlist.rst_usb_n;
  wire rst_sdram_n         = netlist.rst_sdram_n;
  wire rst_sample_n        = netlist.rst_sample_n;
  wire rst_capture_right_n = netlist.rst_capture_right_n;

  // The copies of LOOP_CONTROL.run are read at their flip-flops. Synthesis keeps the names of
  // the loop's run nets only as aliases, and those of two copies end with no driver.
  netlist_loop_probe u_loop (.run({netlist.\u_sample_regs.g_run[2].u_copy .Q,
                                   netlist.\u_sample_regs.g_run[1].u_copy .Q,
                                   netlist.\u_sample_regs.g_run[0].u_copy .Q}));
  netlist_flash_probe u_flash (.mclk(netlist.\u_flash.u_usrmclk .mclk));

  netlist_capture_probe u_capture (.sample_valid(1'b0));

endmodule
