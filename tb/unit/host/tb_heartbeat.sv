// Heartbeat LED over two whole periods and across a clk_reg reset
/* verilator lint_off PINCONNECTEMPTY */
`timescale 1ns / 1ps
module tb_heartbeat;
  import lawu_pkg::*;
  import host_pkg::*;

  // clk_reg at 50 MHz
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] led;

  always #10 clk = ~clk;

  reg_file u_reg (
    .clk(clk), .rst_n(rst_n),
    .strobe(1'b0), .write(1'b0), .address('0), .wdata('0),
    .wait_request(), .hit(), .rdata(),
    .train_start(), .auto_retrain(), .spi_host_start(), .spi_host_frame(),
    .spi_busy(1'b0), .spi_rx_frame('0), .capture_valid(1'b0), .clock_present(1'b1),
    .training_busy(1'b0), .clock_loss_event(1'b0), .training_failed_event(1'b0),
    .train_done_event(1'b0), .train_cycles('0), .pair_lock('0),
    .fifo_offset('0), .pair_tap('0),
    .sample_in_reset(1'b0), .capture_right_in_reset(1'b0), .sdram_in_reset(1'b0),
    .usb_in_reset(1'b0), .pll_locked(1'b1), .usb_pll_locked(1'b1),
    .reset_sample_request(), .reset_capture_right_request(), .reset_sdram_request(),
    .over_rate_sample(1'b0), .locked(1'b0), .lock_fall(1'b0),
    .led(led), .flag_clock_loss(), .flag_over_rate()
  );

  // A period of 0.671 s is 2^25 cycles of 20 ns, high for half of it
  localparam longint PERIOD_NS = 64'd33_554_432 * 20;
  localparam longint HIGH_NS = PERIOD_NS / 2;
  localparam longint LAG_NS = 20;

  int errors = 0;

  task automatic check(string name, longint got, longint low, longint high);
    if (got < low || got > high) begin
      $display("FAIL %s %0d ns, expected %0d to %0d ns", name, got, low, high);
      errors++;
    end else begin
      $display("PASS %s %0d ns", name, got);
    end
  endtask

  task automatic wait_led(logic level, longint limit_ns, output longint at);
    longint start = $time;
    while (led[3] != level && $time - start < limit_ns) @(posedge clk);
    at = $time;
  endtask

  initial begin
    longint released, rise, fall, second_rise, after_reset;

    // starts low after the reset and rises half a period later
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = $time;
    wait_led(1'b1, PERIOD_NS, rise);
    check("first rise after reset", rise - released, HIGH_NS, HIGH_NS + 2 * LAG_NS);
    wait_led(1'b0, PERIOD_NS, fall);
    check("high time", fall - rise, HIGH_NS, HIGH_NS);
    wait_led(1'b1, PERIOD_NS, second_rise);
    check("period", second_rise - rise, PERIOD_NS, PERIOD_NS);

    // a clk_reg reset while it is high: low at once, and low again after the release
    repeat (1000) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check("level in a clk_reg reset", led[3] ? 1 : 0, 0, 0);
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_led(1'b1, 64'd1_000_000, after_reset);
    check("low after a clk_reg reset", led[3] ? 1 : 0, 0, 0);
    $display("DONE %0d errors", errors);
    $finish;
  end
endmodule
