// File-driven testbench of loop_nco, one line of inputs and one of outputs per cycle
module tb_loop_nco;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run;
  logic [NCO_P_W-1:0] p_init;
  logic [31:0] b_init;
  logic [LOOP_GAIN_W-1:0] phase_gain, freq_gain, ramp_gain;
  logic pd_strobe, pd_hold;
  logic [15:0] pd_tag;
  logic [5:0] pd_weight;
  logic [PD_ERROR_W-1:0] pd_error;

  logic bnd_run;
  logic [15:0] bnd_tag;
  logic [SLOTS-1:0] bnd_keep;
  logic [SLOTS-1:0][BND_POS_W-1:0] bnd_pos;
  logic [HALF_P_W-1:0] bnd_half_p;
  logic [INV_P_W-1:0] bnd_inv_p;
  logic [NCO_B_W-1:0] nco_b;
  logic [NCO_P_W-1:0] nco_p;
  logic [NCO_R_W-1:0] nco_r;
  logic [31:0] slip_count, defer_count;
  logic over_rate, over_rate_held, holding;

  loop_nco dut (.*, .run({3{run}}));

  always #5 clk = ~clk;

  int stim, result, fields;
  string stim_name, result_name;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open files");

    {run, pd_strobe, pd_hold} = '0;
    {p_init, b_init, phase_gain, freq_gain, ramp_gain, pd_tag, pd_weight, pd_error} = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h\n", run, p_init, b_init,
                       phase_gain, freq_gain, ramp_gain, pd_strobe, pd_tag, pd_hold,
                       pd_weight, pd_error);
      if (fields != 11) break;
      $fwrite(result, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", bnd_run,
              bnd_tag, bnd_keep, bnd_pos[0], bnd_pos[1], bnd_pos[2], bnd_pos[3], bnd_half_p,
              bnd_inv_p, nco_b, nco_p, nco_r, slip_count, defer_count, over_rate, holding,
              rst_n);
    end
    $fclose(result);
    $finish;
  end

endmodule
