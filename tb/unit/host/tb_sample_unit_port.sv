// File-driven testbench of the unit port of sample_regs, one input and one output line per cycle
// The clock and reset start from initial values and are driven from the stimulus loop.
/* verilator lint_off PROCASSINIT */
// The outputs that the checks do not use are left open
/* verilator lint_off PINCONNECTEMPTY */
module tb_sample_unit_port;
  import lawu_pkg::*;
  import host_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Request source, both ends of the handshake on one clock
  logic                      src_start, src_ready, src_done;
  logic [BUS_REQUEST_W-1:0]  src_request;
  logic [BUS_RESPONSE_W-1:0] src_response;
  logic                      request_valid, answer;
  logic [BUS_REQUEST_W-1:0]  request;
  logic [BUS_RESPONSE_W-1:0] response;

  req_ack #(.REQUEST_WIDTH(BUS_REQUEST_W), .RESPONSE_WIDTH(BUS_RESPONSE_W)) u_handshake (
    .src_clk(clk), .src_rst_n(rst_n),
    .src_start(src_start), .src_request(src_request), .src_ready(src_ready),
    .src_busy(), .src_done(src_done), .src_response(src_response),
    .dst_clk(clk), .dst_rst_n(rst_n),
    .dst_valid(request_valid), .dst_request(request),
    .dst_answer(answer), .dst_response(response)
  );

  // Stand-in unit: claims the addresses of the register map's units and answers after the
  // latency given with the request, never when it is zero
  logic        unit_strobe, unit_write, unit_hit, unit_ready;
  logic [15:0] unit_address;
  logic [31:0] unit_wdata, unit_rdata, unit_data;
  logic [6:0]  latency_in, countdown;
  logic [31:0] rdata_in;

  assign unit_hit = (unit_address >= 16'h1200 && unit_address <= 16'h1207) ||
                    (unit_address >= 16'h1210 && unit_address <= 16'h121D) ||
                    (unit_address >= 16'h1220 && unit_address <= 16'h122E) ||
                    (unit_address >= 16'h1230 && unit_address <= 16'h123C) ||
                    (unit_address >= 16'h1240 && unit_address <= 16'h124D);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown <= '0;
      unit_data <= '0;
    end else if (unit_strobe && unit_hit) begin
      countdown <= latency_in;
      unit_data <= unit_write ? '0 : rdata_in;
    end else if (countdown != '0) begin
      countdown <= countdown - 7'd1;
    end
  end

  assign unit_ready = countdown == 7'd1;
  assign unit_rdata = unit_ready ? unit_data : '0;

  // Device under test, the other units idle
  logic [31:0] p_init, b_init;

  sample_regs dut (
    .clk(clk), .rst_n(rst_n),
    .request_enable(rst_n), .request_valid(request_valid), .request(request),
    .answer(answer), .response(response),
    .unit_strobe(unit_strobe), .unit_cancel(), .unit_write(unit_write), .unit_address(unit_address),
    .unit_wdata(unit_wdata), .unit_hit(unit_hit), .unit_ready(unit_ready),
    .unit_rdata(unit_rdata),
    .run(), .p_init(p_init), .b_init(b_init), .phase_gain(), .freq_gain(), .ramp_gain(),
    .nco_b('0), .nco_p('0), .nco_r('0), .slip_count('0), .defer_count('0),
    .over_rate(1'b0), .holding(1'b0), .bnd_run(1'b0),
    .level_shift(), .level_init(),
    .set_strobe(1'b0), .slot_cross('0), .slot_miss('0), .level('0),
    .class_weight(), .lane_offset(), .lane_gain(),
    .table_enable(), .table_enable_next(), .table_write(), .table_addr(), .table_wdata(), .table_rdata('0),
    .sum_start(), .sum_interval(), .sum_done(1'b0), .mean_sum('0), .power_sum('0)
  );

  // Stimulus loop
  int stim, result, fields;
  string stim_name, result_name;
  logic start_in, write_in;
  logic [15:0] address_in;
  logic [31:0] wdata_in;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) $fatal(1, "no +stim");
    if (!$value$plusargs("out=%s", result_name)) $fatal(1, "no +out");
    stim = $fopen(stim_name, "r");
    result = $fopen(result_name, "w");
    if (stim == 0 || result == 0) $fatal(1, "cannot open files");

    src_start = 1'b0;
    src_request = '0;
    latency_in = '0;
    rdata_in = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      fields = $fscanf(stim, "%h %h %h %h %h %h\n", start_in, write_in, address_in, wdata_in,
                       latency_in, rdata_in);
      if (fields != 6) break;
      src_start = start_in;
      if (start_in) src_request = {write_in, address_in, wdata_in};
      #1;
      $fwrite(result, "%h %h %h %h %h %h %h %h %h %h %h %h\n", src_ready, src_done,
              src_response, request_valid, answer, response, unit_strobe, unit_write,
              unit_address, unit_wdata, unit_ready, {p_init, b_init});
    end
    $fclose(result);
    $finish;
  end

endmodule
