// File-driven testbench of residual_hist, one line of inputs and one of outputs per cycle
// The clock and reset start from initial values and are driven from the stimulus loop.
/* verilator lint_off PROCASSINIT */
module tb_residual_hist;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_strobe, reg_write, reg_hit, reg_ready;
  logic reg_cancel = 1'b0;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic set_strobe, set_ok, set_block_start, set_sync;
  logic [SLOTS-1:0] slot_cross;
  logic [SLOTS-1:0][3:0] slot_class;
  logic [SLOTS-1:0][RESID_UI_W-1:0] slot_resid_ui;
  logic [63:0] set_bsn;
  logic [SLOTS-1:0] slot_valid = '0;
  logic [SLOTS-1:0][1:0] slot_symbol = '0;
  logic slip_lsb = 1'b0;

  residual_hist dut (.*);

  always #5 clk = ~clk;

  int stim, result, fields;
  string stim_name, result_name;
  logic reset_in, strobe_in, write_in, set_strobe_in, set_ok_in, start_in, sync_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;
  logic [SLOTS-1:0] cross_in;
  logic [SLOTS*4-1:0] class_in;
  logic [SLOTS*RESID_UI_W-1:0] resid_in;
  logic [63:0] bsn_in;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open files");

    {reg_strobe, reg_write, reg_address, reg_wdata} = '0;
    {set_strobe, set_ok, slot_cross, slot_class, slot_resid_ui} = '0;
    {set_block_start, set_sync, set_bsn} = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", reset_in, strobe_in,
                       write_in, address_in, wdata_in, set_strobe_in, set_ok_in, cross_in,
                       class_in, resid_in, start_in, sync_in, bsn_in);
      if (fields != 13) break;
      rst_n           = !reset_in;
      reg_strobe      = strobe_in;
      reg_write       = write_in;
      reg_address     = address_in;
      reg_wdata       = wdata_in;
      set_strobe      = set_strobe_in;
      set_ok          = set_ok_in;
      slot_cross      = cross_in;
      slot_class      = class_in;
      slot_resid_ui   = resid_in;
      set_block_start = start_in;
      set_sync        = sync_in;
      set_bsn         = bsn_in;
      #1;
      $fwrite(result, "%h %h %h\n", reg_hit, reg_ready, reg_rdata);
    end
    $fclose(result);
    $finish;
  end

endmodule
