// STATUS read in every clk_reg cycle across the end of a training run
/* verilator lint_off PINCONNECTEMPTY */
`timescale 1ns / 1ps
module tb_training_status;
  import lawu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // The sequencer's outputs: training_busy comes from its state, and the end of a run sets
  // capture_valid or pulses training_failed_event in the edge that leaves the run.
  logic        training_busy = 1'b0;
  logic        capture_valid = 1'b0;
  logic        training_failed_event = 1'b0;
  logic        train_done_event = 1'b0;
  logic        strobe = 1'b0;
  logic [31:0] rdata;

  reg_file u_reg (
    .clk(clk), .rst_n(rst_n),
    .strobe(strobe), .write(1'b0), .address(REG_STATUS), .wdata('0),
    .wait_request(), .hit(), .rdata(rdata),
    .train_start(), .auto_retrain(), .spi_host_start(), .spi_host_frame(),
    .spi_busy(1'b0), .spi_rx_frame('0), .capture_valid(capture_valid), .clock_present(1'b1),
    .training_busy(training_busy), .clock_loss_event(1'b0),
    .training_failed_event(training_failed_event), .train_done_event(train_done_event),
    .train_cycles('0), .pair_lock('0), .fifo_offset('0), .pair_tap('0),
    .sample_in_reset(1'b0), .capture_right_in_reset(1'b0), .sdram_in_reset(1'b0),
    .usb_in_reset(1'b0), .pll_locked(1'b1), .usb_pll_locked(1'b1),
    .reset_sample_request(), .reset_capture_right_request(), .reset_sdram_request(),
    .over_rate_sample(1'b0), .locked(1'b0), .lock_fall(1'b0),
    .led(), .flag_clock_loss(), .flag_over_rate()
  );

  localparam int BUSY = STATUS_TRAINING_BUSY_LSB;
  localparam int FAILED = STATUS_TRAINING_FAILED_LSB;
  localparam int VALID = STATUS_CAPTURE_VALID_LSB;

  int errors = 0;

  // A run of 20 cycles that ends with a pass or a failure, with STATUS read in every cycle
  // from its start until 10 cycles after its end
  task automatic run_and_read(logic pass, string name);
    int ended, busy_reads, result_reads;
    logic [31:0] status [40];
    @(posedge clk);
    training_busy <= 1'b1;
    capture_valid <= 1'b0;
    @(negedge clk);
    strobe = 1'b1;
    for (int n = 0; n < 32; n++) begin
      @(posedge clk);
      if (n == 20) begin
        training_busy <= 1'b0;
        if (pass) begin
          capture_valid    <= 1'b1;
          train_done_event <= 1'b1;
        end else begin
          training_failed_event <= 1'b1;
        end
      end else begin
        train_done_event      <= 1'b0;
        training_failed_event <= 1'b0;
      end
      #1;
      status[n] = rdata;
    end
    @(negedge clk);
    strobe = 1'b0;

    busy_reads = 0;
    result_reads = 0;
    ended = -1;
    for (int n = 1; n < 32; n++) begin
      if (status[n][BUSY]) busy_reads++;
      if (status[n][pass ? VALID : FAILED] && !status[n][pass ? FAILED : VALID]) result_reads++;
      if (!status[n][BUSY] && !status[n][pass ? VALID : FAILED] && ended < 0) ended = n;
    end
    if (ended >= 0) begin
      $display("FAIL %s: read %0d returned 0x%08x, neither busy nor the result", name, ended,
               status[ended]);
      errors++;
    end else if (busy_reads == 0 || result_reads == 0) begin
      $display("FAIL %s: %0d busy and %0d result reads", name, busy_reads, result_reads);
      errors++;
    end else begin
      $display("PASS %s: %0d busy reads, then %0d with the result", name, busy_reads,
               result_reads);
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    run_and_read(1'b0, "failed run");
    run_and_read(1'b1, "passed run after a failure");
    run_and_read(1'b0, "failed run after a pass");

    $display("DONE %0d errors", errors);
    $finish;
  end

endmodule
