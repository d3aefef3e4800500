// Counters of the register blocks carried across 2^32, read as the host reads them
/* verilator lint_off PINCONNECTEMPTY */
module tb_host_counters;
  import lawu_pkg::*;
  import host_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Sample register block behind its handshake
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

  logic       bnd_run = 1'b0;
  logic       set_strobe = 1'b0;
  logic [3:0] slot_cross = '0;
  logic [3:0] slot_miss = '0;

  sample_regs u_sample (
    .clk(clk), .rst_n(rst_n),
    .request_enable(rst_n), .request_valid(request_valid), .request(request),
    .answer(answer), .response(response),
    .unit_strobe(), .unit_cancel(), .unit_write(), .unit_address(), .unit_wdata(), .unit_hit(1'b0),
    .unit_ready(1'b0), .unit_rdata('0),
    .run(), .p_init(), .b_init(), .phase_gain(), .freq_gain(), .ramp_gain(),
    .nco_b('0), .nco_p('0), .nco_r('0), .slip_count('0), .defer_count('0),
    .over_rate(1'b0), .holding(1'b0), .bnd_run(bnd_run),
    .level_shift(), .level_init(),
    .set_strobe(set_strobe), .slot_cross(slot_cross), .slot_miss(slot_miss), .level('0),
    .class_weight(), .lane_offset(), .lane_gain(),
    .table_enable(), .table_enable_next(), .table_write(), .table_addr(), .table_wdata(), .table_rdata('0),
    .sum_start(), .sum_interval(), .sum_done(1'b0), .mean_sum('0), .power_sum('0)
  );

  // clk_reg register file on the same clock
  logic        bus_strobe = 1'b0;
  logic [15:0] bus_address = '0;
  logic        bus_hit;
  logic [31:0] bus_rdata;
  logic        clock_loss_event = 1'b0;
  logic        train_done_event = 1'b0;

  reg_file u_reg (
    .clk(clk), .rst_n(rst_n),
    .strobe(bus_strobe), .write(1'b0), .address(bus_address), .wdata('0),
    .wait_request(), .hit(bus_hit), .rdata(bus_rdata),
    .train_start(), .auto_retrain(), .spi_host_start(), .spi_host_frame(),
    .spi_busy(1'b0), .spi_rx_frame('0), .capture_valid(1'b0), .clock_present(1'b1),
    .training_busy(1'b0), .clock_loss_event(clock_loss_event), .training_failed_event(1'b0),
    .train_done_event(train_done_event), .train_cycles('0), .pair_lock('0),
    .fifo_offset('0), .pair_tap('0),
    .sample_in_reset(1'b0), .capture_right_in_reset(1'b0), .sdram_in_reset(1'b0),
    .usb_in_reset(1'b0), .pll_locked(1'b1), .usb_pll_locked(1'b1),
    .reset_sample_request(), .reset_capture_right_request(), .reset_sdram_request(),
    .over_rate_sample(1'b0), .locked(1'b0), .lock_fall(1'b0),
    .led(), .flag_clock_loss(), .flag_over_rate()
  );

  int errors = 0;

  task automatic sample_read(input logic [15:0] address, output logic [31:0] data);
    while (!src_ready) @(negedge clk);
    src_request = {1'b0, address, 32'd0};
    src_start = 1'b1;
    @(negedge clk);
    src_start = 1'b0;
    for (int wait_cycles = 0; !src_done; wait_cycles++) begin
      if (wait_cycles > 100) $fatal(1, "no answer from sample_regs");
      @(negedge clk);
    end
    if (src_response[32]) $fatal(1, "sample_regs answered an error");
    data = src_response[31:0];
    @(negedge clk);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bus_address = address;
    bus_strobe = 1'b1;
    @(negedge clk);
    bus_strobe = 1'b0;
    if (!bus_hit) $fatal(1, "reg_file did not claim %h", address);
    data = bus_rdata;
  endtask

  task automatic expect_value(string name, logic [31:0] got, logic [31:0] wanted);
    if (got !== wanted) begin
      $display("FAIL %s read %h, expected %h", name, got, wanted);
      errors++;
    end else begin
      $display("PASS %s read %h", name, got);
    end
  endtask

  task automatic pulse(ref logic event_line, input int count);
    repeat (count) begin
      event_line = 1'b1;
      @(negedge clk);
      event_line = 1'b0;
      @(negedge clk);
    end
  endtask

  logic [31:0] value;

  initial begin
    src_start = 1'b0;
    src_request = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    bnd_run = 1'b1;
    repeat (4) @(negedge clk);

    // CROSS_COUNT and MISS_COUNT, up to four per set
    // Neither counter has a preset port, so the testbench writes them directly.
    u_sample.cross_count = 32'hFFFF_FFFA;
    u_sample.miss_count = 32'hFFFF_FFFD;
    sample_read(REG_CROSS_COUNT, value);
    expect_value("CROSS_COUNT preset", value, 32'hFFFF_FFFA);
    sample_read(REG_MISS_COUNT, value);
    expect_value("MISS_COUNT preset", value, 32'hFFFF_FFFD);

    slot_cross = 4'b1111;
    slot_miss = 4'b0101;
    set_strobe = 1'b1;
    repeat (3) @(negedge clk);
    set_strobe = 1'b0;
    sample_read(REG_CROSS_COUNT, value);
    expect_value("CROSS_COUNT after 12 crossings", value, 32'h0000_0006);
    sample_read(REG_MISS_COUNT, value);
    expect_value("MISS_COUNT after 6 misses", value, 32'h0000_0003);

    // A new loop run clears both
    bnd_run = 1'b0;
    @(negedge clk);
    bnd_run = 1'b1;
    repeat (2) @(negedge clk);
    sample_read(REG_CROSS_COUNT, value);
    expect_value("CROSS_COUNT at a new run", value, 32'd0);
    sample_read(REG_MISS_COUNT, value);
    expect_value("MISS_COUNT at a new run", value, 32'd0);

    // LOSS_COUNT and TRAIN_COUNT, one per event
    u_reg.loss_count = 32'hFFFF_FFFE;
    u_reg.train_count = 32'hFFFF_FFFF;
    reg_read(REG_LOSS_COUNT, value);
    expect_value("LOSS_COUNT preset", value, 32'hFFFF_FFFE);
    pulse(clock_loss_event, 3);
    pulse(train_done_event, 2);
    reg_read(REG_LOSS_COUNT, value);
    expect_value("LOSS_COUNT after 3 losses", value, 32'h0000_0001);
    reg_read(REG_TRAIN_COUNT, value);
    expect_value("TRAIN_COUNT after 2 runs", value, 32'h0000_0001);

    $display("DONE %0d errors", errors);
    $finish;
  end
endmodule
