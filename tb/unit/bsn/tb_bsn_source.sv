// File-driven testbench of bsn_source, one line of inputs and one of outputs per cycle
// The clock and reset start from initial values and are driven from the stimulus loop.
/* verilator lint_off PROCASSINIT */
module tb_bsn_source;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_strobe, reg_write, reg_hit, reg_ready;
  logic reg_cancel = 1'b0;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic over_rate;
  logic bsn_enabled, cond_block_start, cond_sync, set_block_start, set_sync;
  logic [63:0] cond_bsn, set_bsn;

  bsn_source dut (.*);

  // A pause holds clk low, as an ADC clock stop holds clk_sample
  logic clock_stopped = 1'b0;

  initial forever begin
    #5;
    if (!clock_stopped || clk) clk = ~clk;
  end

  int stim, result, fields;
  string stim_name, result_name;
  logic reset_in, strobe_in, write_in, over_rate_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;
  int pause_in;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open files");

    {reg_strobe, reg_write, reg_address, reg_wdata, over_rate} = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h %h\n", reset_in, strobe_in, write_in,
                       address_in, wdata_in, over_rate_in, pause_in);
      if (fields != 7) break;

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
      over_rate   = over_rate_in;
      #1;
      $fwrite(result, "%h %h %h %h %h %h %h %h %h %h\n", reg_hit, reg_ready, reg_rdata,
              bsn_enabled, cond_block_start, cond_sync, cond_bsn, set_block_start, set_sync,
              set_bsn);
    end
    $fclose(result);
    $finish;
  end

endmodule
