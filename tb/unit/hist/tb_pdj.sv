// residual_hist with its pattern-dependent jitter inputs, driven from a file one cycle a line
// clk and rst_n start from their declarations and are then driven by the stimulus loop
/* verilator lint_off PROCASSINIT */
module tb_pdj;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_strobe, reg_write, reg_hit, reg_ready;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic set_strobe, set_ok, set_block_start, set_sync, slip_lsb;
  logic [SLOTS-1:0] slot_cross, slot_valid;
  logic [SLOTS-1:0][3:0] slot_class;
  logic [SLOTS-1:0][1:0] slot_symbol;
  logic [SLOTS-1:0][RESID_UI_W-1:0] slot_resid_ui;
  logic [63:0] set_bsn;

  residual_hist dut (
    .clk,
    .rst_n,
    .reg_strobe,
    .reg_cancel(1'b0),
    .reg_write,
    .reg_address,
    .reg_wdata,
    .reg_hit,
    .reg_ready,
    .reg_rdata,
    .set_strobe,
    .set_ok,
    .slot_cross,
    .slot_class,
    .slot_resid_ui,
    .set_block_start,
    .set_sync,
    .set_bsn,
    .slot_valid,
    .slot_symbol,
    .slip_lsb
  );

  always #5 clk = ~clk;

  int stim, result, fields;
  string stim_name, result_name;
  logic reset_in, strobe_in, write_in, set_strobe_in, set_ok_in, start_in, sync_in, slip_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;
  logic [SLOTS-1:0] valid_in, cross_in;
  logic [SLOTS*2-1:0] symbol_in;
  logic [SLOTS*4-1:0] class_in;
  logic [SLOTS*RESID_UI_W-1:0] resid_in;
  logic [63:0] bsn_in;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open %s or %s", stim_name, result_name);

    {reg_strobe, reg_write, reg_address, reg_wdata} = '0;
    {set_strobe, set_ok, slot_valid, slot_symbol, slot_cross, slot_class, slot_resid_ui} = '0;
    {slip_lsb, set_block_start, set_sync, set_bsn} = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Inputs change at the falling edge, outputs are sampled just after
    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", reset_in,
                       strobe_in, write_in, address_in, wdata_in, set_strobe_in, set_ok_in,
                       valid_in, symbol_in, cross_in, class_in, resid_in, slip_in, start_in,
                       sync_in, bsn_in);
      if (fields != 16) break;
      rst_n           = !reset_in;
      reg_strobe      = strobe_in;
      reg_write       = write_in;
      reg_address     = address_in;
      reg_wdata       = wdata_in;
      set_strobe      = set_strobe_in;
      set_ok          = set_ok_in;
      slot_valid      = valid_in;
      slot_symbol     = symbol_in;
      slot_cross      = cross_in;
      slot_class      = class_in;
      slot_resid_ui   = resid_in;
      slip_lsb        = slip_in;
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
