// File-driven testbench of ssc_profile, one line of inputs and one of outputs per cycle
// The clock and reset start from initial values and are driven from the stimulus loop.
/* verilator lint_off PROCASSINIT */
module tb_ssc_profile;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_strobe, reg_write, reg_hit, reg_ready;
  logic reg_cancel = 1'b0;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic bnd_run, holding, pd_strobe, pd_hold;
  logic [15:0] bnd_tag, pd_tag;
  logic [NCO_P_W-1:0] nco_p;
  logic [5:0] pd_weight;
  logic [PD_ERROR_W-1:0] pd_error;

  ssc_profile dut (.*);

  // A pause holds clk low, as an ADC clock stop holds clk_sample
  logic clock_stopped = 1'b0;

  initial forever begin
    #5;
    if (!clock_stopped || clk) clk = ~clk;
  end

  int stim, result, fields;
  string stim_name, result_name;
  logic reset_in, strobe_in, write_in, run_in, holding_in, pd_strobe_in, pd_hold_in;
  logic [15:0] address_in, tag_in, pd_tag_in;
  logic [31:0] wdata_in;
  logic [NCO_P_W-1:0] p_in;
  logic [5:0] weight_in;
  logic [PD_ERROR_W-1:0] error_in;
  int pause_in;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open files");

    {reg_strobe, reg_write, reg_address, reg_wdata} = '0;
    {bnd_run, bnd_tag, nco_p, holding} = '0;
    {pd_strobe, pd_tag, pd_hold, pd_weight, pd_error} = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", reset_in,
                       strobe_in, write_in, address_in, wdata_in, run_in, tag_in, p_in,
                       holding_in, pd_strobe_in, pd_tag_in, pd_hold_in, weight_in, error_in,
                       pause_in);
      if (fields != 15) break;

      // The pause ends 2 ns before a rising edge, so that no edge races the restart
      if (pause_in != 0) begin
        clock_stopped = 1'b1;
        #(10 * pause_in - 2);
        clock_stopped = 1'b0;
      end

      rst_n       = !reset_in;
      reg_strobe  = strobe_in;
      reg_write   = write_in;
      reg_address = address_in;
      reg_wdata   = wdata_in;
      bnd_run     = run_in;
      bnd_tag     = tag_in;
      nco_p       = p_in;
      holding     = holding_in;
      pd_strobe   = pd_strobe_in;
      pd_tag      = pd_tag_in;
      pd_hold     = pd_hold_in;
      pd_weight   = weight_in;
      pd_error    = error_in;
      #1;
      $fwrite(result, "%h %h %h\n", reg_hit, reg_ready, reg_rdata);
    end
    $fclose(result);
    $finish;
  end

endmodule
