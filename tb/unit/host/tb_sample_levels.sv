// Over-rate and lock of a single clk_sample cycle, through their crossings into the register file
`timescale 1ps/1ps
/* verilator lint_off PINCONNECTEMPTY */
module tb_sample_levels;
  import lawu_pkg::*;

  // clk_reg runs slightly off 50 MHz, so that the events of successive trials fall at every
  // phase of it
  localparam int TRIALS = 40;

  logic clk_sample = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #6_250 clk_sample = !clk_sample;

  initial begin
    #3_700;
    forever #10_007 clk_reg = !clk_reg;
  end

  // Loop on a constant table: P_INIT 0x1FE80000 and B_INIT 0x04000000 slip in sets 184, 688
  // and 1,193, and the last one sets over-rate (Interface of lawu-cdr, Loop and NCO). The
  // holds that open the run restart P at 0x1FFBF100, and every later entry is taken with
  // weight 0, so no later update is a hold.
  logic [2:0]  loop_run = '0;
  logic        cut_at_slip = 1'b0;
  logic        over_rate, over_rate_held;

  loop_nco u_loop (
    .clk(clk_sample), .rst_n(rst_sample_n), .run(loop_run),
    .p_init(NCO_P_W'(32'h1FE8_0000)), .b_init(32'h0400_0000),
    .phase_gain('0), .freq_gain('0), .ramp_gain('0),
    .pd_strobe(1'b1), .pd_tag(u_loop.expect_tag), .pd_hold(1'b0), .pd_weight('0),
    .pd_error('0),
    .bnd_run(), .bnd_tag(), .bnd_keep(), .bnd_pos(), .bnd_half_p(), .bnd_inv_p(),
    .nco_b(), .nco_p(), .nco_r(), .slip_count(), .defer_count(),
    .over_rate(over_rate), .over_rate_held(over_rate_held), .holding()
  );

  // A clear in the edge that registers the slip leaves over_rate set for one cycle
  always @(posedge clk_sample)
    if (cut_at_slip && u_loop.run_other && u_loop.slip && u_loop.armed) loop_run <= '0;

  // Detector on good sets, with windows of 16 sets and one good window to declare lock
  logic        reg_strobe = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        lock_run = 1'b0;
  logic        cut_at_lock = 1'b0;
  logic        unlock_request, unlock_ack, sample_locked, locked_held;

  lock_detector u_detector (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .reg_strobe(reg_strobe), .reg_write(reg_write), .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_hit(), .reg_ready(), .reg_rdata(),
    .run(lock_run), .set_strobe(1'b1), .set_error('0), .set_weight(6'd8), .set_hold(1'b0),
    .set_cross(3'd4), .set_miss('0), .set_slip(1'b0), .set_kept(3'd4), .set_outer(3'd4),
    .set_slot_cross(4'hF), .set_slot_valid(4'hF), .set_clamp(1'b0), .set_bsn('0),
    .unlock_request(unlock_request), .unlock_ack(unlock_ack),
    .locked(sample_locked), .locked_held(locked_held), .lock_loss()
  );

  // A clear in the set after the window that declares lock takes L down one cycle later
  always @(posedge clk_sample)
    if (cut_at_lock && u_detector.input_end) lock_run <= 1'b0;

  int over_rate_cycles = 0;
  int locked_cycles = 0;

  always @(posedge clk_sample) begin
    if (over_rate) over_rate_cycles++;
    if (sample_locked) locked_cycles++;
  end

  // Gate and register file, as at the top level
  logic        locked, lock_fall, flag_over_rate;
  logic        strobe = 1'b0;
  logic        write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;

  lock_gate u_gate (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .sample_locked(locked_held), .unlock_ack(unlock_ack), .clock_present(1'b1),
    .unlock_request(unlock_request), .locked(locked), .lock_fall(lock_fall)
  );

  reg_file u_reg (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .strobe(strobe), .write(write), .address(address), .wdata(wdata),
    .wait_request(), .hit(), .rdata(rdata),
    .train_start(), .auto_retrain(), .spi_host_start(), .spi_host_frame(),
    .spi_busy(1'b0), .spi_rx_frame('0), .capture_valid(1'b0), .clock_present(1'b1),
    .training_busy(1'b0), .clock_loss_event(1'b0), .training_failed_event(1'b0),
    .train_done_event(1'b0), .train_cycles('0), .pair_lock('0),
    .fifo_offset('0), .pair_tap('0),
    .sample_in_reset(1'b0), .capture_right_in_reset(1'b0), .sdram_in_reset(1'b0),
    .usb_in_reset(1'b0), .pll_locked(1'b1), .usb_pll_locked(1'b1),
    .reset_sample_request(), .reset_capture_right_request(), .reset_sdram_request(),
    .over_rate_sample(over_rate_held), .locked(locked), .lock_fall(lock_fall),
    .led(), .flag_clock_loss(), .flag_over_rate(flag_over_rate)
  );

  int status_rises = 0;
  logic locked_last = 1'b0;

  always @(posedge clk_reg) begin
    if (locked && !locked_last) status_rises++;
    locked_last = locked;
  end

  task automatic sample_write(logic [15:0] where, logic [31:0] value);
    @(negedge clk_sample);
    reg_address = where;
    reg_wdata   = value;
    reg_write   = 1'b1;
    reg_strobe  = 1'b1;
    @(negedge clk_sample);
    reg_strobe = 1'b0;
    reg_write  = 1'b0;
  endtask

  task automatic access(logic is_write, logic [15:0] where, logic [31:0] value,
                        output logic [31:0] result);
    @(negedge clk_reg);
    address = where;
    write   = is_write;
    wdata   = value;
    strobe  = 1'b1;
    @(negedge clk_reg);
    strobe = 1'b0;
    result = rdata;
  endtask

  int errors = 0;

  task automatic check(logic condition, string name, string text);
    if (condition) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %s", name, text);
      errors++;
    end
  endtask

  // One loop run up to the over-rate slip, cut there or left running to set 1,300
  task automatic over_rate_trial(logic cut, output int pulse, output logic flag,
                                 output logic pin);
    logic [31:0] word;
    over_rate_cycles = 0;
    cut_at_slip = cut;
    @(posedge clk_sample);
    loop_run <= '1;
    @(posedge clk_sample);
    wait (loop_run == '0 || u_loop.set_count == 16'd1300);
    repeat (8) @(posedge clk_sample);
    cut_at_slip = 1'b0;
    loop_run <= '0;
    repeat (8) @(posedge clk_reg);
    pulse = over_rate_cycles;
    pin = flag_over_rate;
    access(1'b0, REG_FLAGS, '0, word);
    flag = word[FLAGS_OVER_RATE_LSB];
    access(1'b1, REG_FLAGS, 32'(1) << FLAGS_OVER_RATE_LSB, word);
    access(1'b0, REG_FLAGS, '0, word);
    if (word[FLAGS_OVER_RATE_LSB]) begin
      $display("FAIL clear: FLAGS.over_rate still set after run and the flag were cleared");
      errors++;
    end
    repeat (200) @(posedge clk_sample);
  endtask

  // One detector run up to its first declared lock, cut there or left running for 100 sets
  task automatic lock_trial(logic cut, output int pulse, output int rises, output logic lost,
                            output logic [31:0] losses);
    logic [31:0] word;
    locked_cycles = 0;
    status_rises = 0;
    cut_at_lock = cut;
    @(posedge clk_sample);
    lock_run <= 1'b1;
    @(posedge clk_sample);
    wait (lock_run == 1'b0 || locked_cycles == 100);
    repeat (4) @(posedge clk_sample);
    cut_at_lock = 1'b0;
    lock_run <= 1'b0;
    repeat (10) @(posedge clk_reg);
    pulse = locked_cycles;
    rises = status_rises;
    access(1'b0, REG_FLAGS, '0, word);
    lost = word[FLAGS_LOCK_LOST_LSB];
    access(1'b0, REG_LOCK_LOSS_COUNT, '0, losses);
    access(1'b1, REG_FLAGS, 32'(1) << FLAGS_LOCK_LOST_LSB, word);
    repeat (50) @(posedge clk_sample);
  endtask

  initial begin
    int pulse, rises, short_pulses, status_seen, flags_set, pins_set;
    logic flag, pin, lost;
    logic [31:0] losses, losses_before;

    repeat (4) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    sample_write(REG_LOCK_WINDOW, 32'd16);
    sample_write(REG_LOCK_MIN_CROSS, 32'd16);
    sample_write(REG_LOCK_COUNTS, 32'h0101);
    wait (!u_gate.pending && !unlock_request);
    repeat (100) @(posedge clk_sample);

    // Over-rate
    over_rate_trial(1'b0, pulse, flag, pin);
    check(pulse > 8 && flag && pin, "over-rate with run left set",
          $sformatf("over_rate %0d cycles, FLAGS.over_rate %0b, pin %0b", pulse, flag, pin));

    short_pulses = 0;
    flags_set = 0;
    pins_set = 0;
    // Each trial starts n clk_sample cycles later, so the slip meets clk_reg at many phases
    for (int n = 0; n < TRIALS; n++) begin
      repeat (n) @(posedge clk_sample);
      over_rate_trial(1'b1, pulse, flag, pin);
      if (pulse == 1) short_pulses++;
      if (flag) flags_set++;
      if (pin) pins_set++;
    end
    check(short_pulses == TRIALS, "one-cycle over_rate",
          $sformatf("%0d of %0d runs cut at the slip left over_rate set for one cycle",
                    short_pulses, TRIALS));
    check(flags_set == TRIALS && pins_set == TRIALS, "flag and pin after one-cycle over_rate",
          $sformatf("FLAGS.over_rate set in %0d and flag_over_rate in %0d of %0d runs",
                    flags_set, pins_set, TRIALS));

    // Lock
    lock_trial(1'b0, pulse, rises, lost, losses);
    check(pulse >= 100 && rises == 1 && lost && losses == 1, "lock with run left set",
          $sformatf("L %0d cycles, %0d rises of STATUS.locked, FLAGS.lock_lost %0b, count %0d",
                    pulse, rises, lost, losses));

    short_pulses = 0;
    status_seen = 0;
    flags_set = 0;
    losses_before = losses;
    for (int n = 0; n < TRIALS; n++) begin
      lock_trial(1'b1, pulse, rises, lost, losses);
      if (pulse == 1) short_pulses++;
      if (rises == 1) status_seen++;
      if (lost) flags_set++;
    end
    check(short_pulses == TRIALS, "one-cycle lock",
          $sformatf("%0d of %0d runs cut after the lock left L set for one cycle", short_pulses,
                    TRIALS));
    check(status_seen == TRIALS, "STATUS.locked after one-cycle lock",
          $sformatf("STATUS.locked rose once in %0d of %0d runs", status_seen, TRIALS));
    check(flags_set == TRIALS && losses == losses_before + TRIALS,
          "FLAGS.lock_lost and LOCK_LOSS_COUNT after one-cycle lock",
          $sformatf("FLAGS.lock_lost set in %0d of %0d runs, LOCK_LOSS_COUNT up by %0d",
                    flags_set, TRIALS, losses - losses_before));

    $display("DONE %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL time-out");
    $display("DONE 1 errors");
    $finish;
  end

endmodule
