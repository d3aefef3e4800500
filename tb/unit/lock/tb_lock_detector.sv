// lock_detector driven from a file, one clk_sample cycle a line
/* verilator lint_off PROCASSINIT */
module tb_lock_detector;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_strobe, reg_write, reg_hit, reg_ready;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic set_strobe, run, set_hold, set_slip, set_clamp;
  logic [17:0] set_error;
  logic [5:0] set_weight;
  logic [2:0] set_cross, set_miss, set_kept, set_outer;
  logic [3:0] set_slot_cross, set_slot_valid;
  logic [63:0] set_bsn;
  logic unlock_request, unlock_ack, locked, lock_loss;

  lock_detector dut (
    .clk(clk), .rst_n(rst_n),
    .reg_strobe(reg_strobe), .reg_cancel(1'b0), .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_hit(reg_hit), .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .set_strobe(set_strobe), .run(run), .set_error(set_error),
    .set_weight(set_weight), .set_hold(set_hold), .set_cross(set_cross),
    .set_miss(set_miss), .set_slip(set_slip), .set_kept(set_kept), .set_outer(set_outer),
    .set_clamp(set_clamp), .set_slot_cross(set_slot_cross), .set_slot_valid(set_slot_valid),
    .set_bsn(set_bsn),
    .unlock_request(unlock_request), .unlock_ack(unlock_ack),
    .locked(locked), .lock_loss(lock_loss)
  );

  always #5 clk = ~clk;

  int stim, result, fields;
  string stim_name, result_name;
  logic reset_in, strobe_in, write_in, set_strobe_in, run_in, hold_in, slip_in, clamp_in, request_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;
  logic [17:0] error_in;
  logic [5:0] weight_in;
  logic [2:0] cross_in, miss_in, kept_in, outer_in;
  logic [3:0] slot_cross_in, slot_valid_in;
  logic [63:0] bsn_in;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open %s or %s", stim_name, result_name);

    {reg_strobe, reg_write, reg_address, reg_wdata} = '0;
    {set_strobe, run, set_error, set_weight, set_hold, set_cross, set_miss, set_slip} = '0;
    {set_clamp, set_kept, set_outer, set_slot_cross, set_slot_valid} = '0;
    {set_bsn, unlock_request} = '0;

    // Inputs change at the falling edge, outputs are sampled 1 ns later
    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       reset_in, strobe_in, write_in, address_in, wdata_in, set_strobe_in,
                       run_in, error_in, weight_in, hold_in, cross_in, miss_in, slip_in,
                       clamp_in, kept_in, outer_in, slot_cross_in, slot_valid_in, bsn_in,
                       request_in);
      if (fields != 20) break;
      rst_n          = !reset_in;
      reg_strobe     = strobe_in;
      reg_write      = write_in;
      reg_address    = address_in;
      reg_wdata      = wdata_in;
      set_strobe     = set_strobe_in;
      run            = run_in;
      set_error      = error_in;
      set_weight     = weight_in;
      set_hold       = hold_in;
      set_cross      = cross_in;
      set_miss       = miss_in;
      set_slip       = slip_in;
      set_clamp      = clamp_in;
      set_kept       = kept_in;
      set_outer      = outer_in;
      set_slot_cross = slot_cross_in;
      set_slot_valid = slot_valid_in;
      set_bsn        = bsn_in;
      unlock_request = request_in;
      #1;
      $fwrite(result, "%h %h %h %h %h %h\n", locked, lock_loss, unlock_ack, reg_hit, reg_ready,
              reg_rdata);
    end
    $fclose(result);
    $finish;
  end

endmodule
