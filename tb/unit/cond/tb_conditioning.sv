// File-driven testbench of conditioning, one line of inputs and one of outputs per cycle
module tb_conditioning;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W-1:0] sample_code;
  logic sample_valid, table_enable, table_enable_next, table_write, sum_start, sum_done;
  logic cond_valid;
  logic [9:0] table_addr;
  logic [7:0] table_wdata, table_rdata;
  logic [LANES-1:0][LANE_OFFSET_W-1:0] lane_offset;
  logic [LANES-1:0][LANE_GAIN_W-1:0] lane_gain;
  logic [15:0] sum_interval;
  logic [LANES-1:0][MEAN_SUM_W-1:0] mean_sum;
  logic [LANES-1:0][POWER_SUM_W-1:0] power_sum;
  logic [SAMPLES_PER_CYCLE-1:0][COND_SAMPLE_W-1:0] cond_sample;
  // the snapshot's source codes, checked at the top level through the snapshot
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W-1:0] source_code;
  logic source_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  conditioning dut (.*);

  // A pause holds clk low, as an ADC clock stop holds clk_sample
  logic clock_stopped = 1'b0;

  initial forever begin
    #5;
    if (!clock_stopped || clk) clk = ~clk;
  end

  int stim, result, fields;
  string stim_name, result_name;
  logic [127:0] codes_in, offsets_in;
  logic [255:0] gains_in;
  logic valid_in, enable_in, enable_next_in, write_in, start_in, reset_in;
  logic [9:0] addr_in;
  logic [7:0] wdata_in;
  logic [15:0] interval_in;
  int pause_in;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open files");

    {sample_code, sample_valid, table_enable, table_enable_next, table_write} = '0;
    {table_addr, table_wdata} = '0;
    {lane_offset, lane_gain, sum_start, sum_interval} = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", valid_in, codes_in,
                       enable_in, enable_next_in, write_in, addr_in, wdata_in, offsets_in,
                       gains_in, start_in, interval_in, reset_in, pause_in);
      if (fields != 13) break;

      // The pause ends 2 ns before a rising edge, so that no edge races the restart
      if (pause_in != 0) begin
        clock_stopped = 1'b1;
        #(10 * pause_in - 2);
        clock_stopped = 1'b0;
      end

      rst_n        = !reset_in;
      sample_valid = valid_in;
      sample_code  = codes_in;
      table_enable = enable_in;
      table_enable_next = enable_next_in;
      table_write  = write_in;
      table_addr   = addr_in;
      table_wdata  = wdata_in;
      lane_offset  = offsets_in;
      lane_gain    = gains_in;
      sum_start    = start_in;
      sum_interval = interval_in;
      $fwrite(result, "%h %h %h %h %h %h\n", cond_valid, cond_sample, table_rdata, sum_done,
              mean_sum, power_sum);
    end
    $fclose(result);
    $finish;
  end

endmodule
