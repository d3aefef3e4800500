// STATUS.locked, FLAGS.lock_lost and LOCK_LOSS_COUNT of the clk_reg register file
/* verilator lint_off PINCONNECTEMPTY */
module tb_lock_registers;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic        strobe = 1'b0;
  logic        write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] wdata = '0;
  logic        hit;
  logic [31:0] rdata;
  logic        locked = 1'b0;
  logic        lock_fall = 1'b0;

  reg_file u_reg (
    .clk(clk), .rst_n(rst_n),
    .strobe(strobe), .write(write), .address(address), .wdata(wdata),
    .wait_request(), .hit(hit), .rdata(rdata),
    .train_start(), .auto_retrain(), .spi_host_start(), .spi_host_frame(),
    .spi_busy(1'b0), .spi_rx_frame('0), .capture_valid(1'b0), .clock_present(1'b1),
    .training_busy(1'b0), .clock_loss_event(1'b0), .training_failed_event(1'b0),
    .train_done_event(1'b0), .train_cycles('0), .pair_lock('0),
    .fifo_offset('0), .pair_tap('0),
    .sample_in_reset(1'b0), .capture_right_in_reset(1'b0), .sdram_in_reset(1'b0),
    .usb_in_reset(1'b0), .pll_locked(1'b1), .usb_pll_locked(1'b1),
    .reset_sample_request(), .reset_capture_right_request(), .reset_sdram_request(),
    .over_rate_sample(1'b0),
    .locked(locked), .lock_fall(lock_fall),
    .led(), .flag_clock_loss(), .flag_over_rate()
  );

  int errors = 0;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] wanted);
    if (got !== wanted) begin
      $display("FAIL %s read %h, expected %h", name, got, wanted);
      errors++;
    end else begin
      $display("PASS %s read %h", name, got);
    end
  endtask

  task automatic reg_read(input logic [15:0] where, output logic [31:0] data);
    address = where;
    write = 1'b0;
    strobe = 1'b1;
    @(negedge clk);
    strobe = 1'b0;
    if (!hit) begin
      $display("FAIL no hit at %h", where);
      errors++;
    end
    data = rdata;
  endtask

  // A write, with lock_fall in the same cycle when fall is set
  task automatic reg_write(input logic [15:0] where, input logic [31:0] value, input logic fall = 1'b0);
    address = where;
    wdata = value;
    write = 1'b1;
    strobe = 1'b1;
    lock_fall = fall;
    @(negedge clk);
    strobe = 1'b0;
    write = 1'b0;
    lock_fall = 1'b0;
    @(negedge clk);
  endtask

  task automatic falls(input int count);
    repeat (count) begin
      lock_fall = 1'b1;
      @(negedge clk);
      lock_fall = 1'b0;
      @(negedge clk);
    end
  endtask

  logic [31:0] value;

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // STATUS.locked follows the gate
    locked = 1'b1;
    @(negedge clk);
    reg_read(REG_STATUS, value);
    check("STATUS.locked while locked", 32'(value[STATUS_LOCKED_LSB]), 32'd1);
    locked = 1'b0;
    @(negedge clk);
    reg_read(REG_STATUS, value);
    check("STATUS.locked after the fall", 32'(value[STATUS_LOCKED_LSB]), 32'd0);

    // A fall sets the flag and counts
    falls(1);
    reg_read(REG_FLAGS, value);
    check("FLAGS.lock_lost after a fall", 32'(value[FLAGS_LOCK_LOST_LSB]), 32'd1);
    reg_read(REG_LOCK_LOSS_COUNT, value);
    check("LOCK_LOSS_COUNT after a fall", value, 32'd1);

    // Write 1 clears the flag, write 0 keeps it, and the count stays
    reg_write(REG_FLAGS, 32'd0);
    reg_read(REG_FLAGS, value);
    check("FLAGS.lock_lost after writing 0", 32'(value[FLAGS_LOCK_LOST_LSB]), 32'd1);
    reg_write(REG_FLAGS, 32'(1 << FLAGS_LOCK_LOST_LSB));
    reg_read(REG_FLAGS, value);
    check("FLAGS.lock_lost after writing 1", 32'(value[FLAGS_LOCK_LOST_LSB]), 32'd0);
    reg_read(REG_LOCK_LOSS_COUNT, value);
    check("LOCK_LOSS_COUNT after clearing the flag", value, 32'd1);

    // A fall and a clearing write in one cycle leave the flag set
    reg_write(REG_FLAGS, 32'(1 << FLAGS_LOCK_LOST_LSB), 1'b1);
    reg_read(REG_FLAGS, value);
    check("FLAGS.lock_lost after a fall and a clear in one cycle", 32'(value[FLAGS_LOCK_LOST_LSB]), 32'd1);
    reg_read(REG_LOCK_LOSS_COUNT, value);
    check("LOCK_LOSS_COUNT after the fall with the clear", value, 32'd2);

    // The count stops at 2^32 - 1. It has no preset port, so the testbench writes it.
    u_reg.lock_loss_count = 32'hFFFF_FFFD;
    falls(5);
    reg_read(REG_LOCK_LOSS_COUNT, value);
    check("LOCK_LOSS_COUNT after 5 falls from fffffffd", value, 32'hFFFF_FFFF);
    reg_write(REG_LOCK_LOSS_COUNT, 32'd0);
    reg_read(REG_LOCK_LOSS_COUNT, value);
    check("LOCK_LOSS_COUNT after a write", value, 32'hFFFF_FFFF);

    // A clk_reg reset clears both, and a read in the first cycle after it answers
    locked = 1'b1;
    falls(1);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reg_read(REG_LOCK_LOSS_COUNT, value);
    check("LOCK_LOSS_COUNT in the first cycle after the reset", value, 32'd0);
    reg_read(REG_FLAGS, value);
    check("FLAGS.lock_lost after the reset", 32'(value[FLAGS_LOCK_LOST_LSB]), 32'd0);

    $display("DONE %0d errors", errors);
    $finish;
  end
endmodule
