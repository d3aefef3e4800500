// lock_detector and lock_gate on their own clocks, with clock stops and resets of each domain
`timescale 1ps/1ps
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
module tb_lock_gate;
  import lawu_pkg::*;

  // clk_sample stops with the ADC clock, clk_reg runs on
  logic clk_sample = 1'b0;
  logic clk_reg = 1'b0;
  logic sample_clock_on = 1'b1;

  initial begin
    #2_900;
    forever begin
      #6_250;
      if (sample_clock_on || clk_sample) clk_sample = !clk_sample;
    end
  end

  initial begin
    #1_100;
    forever #10_000 clk_reg = !clk_reg;
  end

  logic sample_request = 1'b1;
  logic reg_request = 1'b1;
  logic rst_sample_n, rst_reg_n;

  reset_sync u_rst_sample (.clk(clk_sample), .arst_n(!sample_request), .rst_n(rst_sample_n));
  reset_sync u_rst_reg (.clk(clk_reg), .arst_n(!reg_request), .rst_n(rst_reg_n));

  // Detector
  logic        reg_strobe = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_hit, reg_ready;
  logic [31:0] reg_rdata;

  logic        set_strobe = 1'b0;
  logic        run = 1'b0;
  logic [17:0] set_error = '0;
  logic [5:0]  set_weight = '0;
  logic        set_hold = 1'b0;
  logic [2:0]  set_cross = '0;
  logic [2:0]  set_miss = '0;
  logic        set_slip = 1'b0;
  logic        set_clamp = 1'b0;
  logic [2:0]  set_kept = 3'd4;
  logic [2:0]  set_outer = 3'd4;
  logic [3:0]  set_slot_cross = 4'hF;
  logic [3:0]  set_slot_valid = 4'hF;
  logic [63:0] set_bsn = '0;
  logic        unlock_request, unlock_ack, sample_locked, locked_held, lock_loss;

  lock_detector u_detector (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .reg_strobe(reg_strobe), .reg_cancel(1'b0), .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_hit(reg_hit), .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .set_strobe(set_strobe), .run(run), .set_error(set_error),
    .set_weight(set_weight), .set_hold(set_hold), .set_cross(set_cross),
    .set_miss(set_miss), .set_slip(set_slip), .set_kept(set_kept),
    .set_outer(set_outer), .set_clamp(set_clamp), .set_slot_cross(set_slot_cross),
    .set_slot_valid(set_slot_valid), .set_bsn(set_bsn),
    .unlock_request(unlock_request), .unlock_ack(unlock_ack),
    .locked(sample_locked), .locked_held(locked_held), .lock_loss(lock_loss)
  );

  // Gate
  logic clock_present = 1'b0;
  logic locked, lock_fall;

  lock_gate u_gate (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .sample_locked(locked_held), .unlock_ack(unlock_ack), .clock_present(clock_present),
    .unlock_request(unlock_request), .locked(locked), .lock_fall(lock_fall)
  );

  // ------------------------------------------------------------------------------------------
  // Set stream: every clk_sample cycle is a set, good (the table) or held

  localparam int WINDOW = 16;
  localparam int ACQUIRE = 3;
  localparam int RELEASE = 2;
  localparam logic [63:0] FIRST_BSN = 64'h0000_0007_0000_0000;

  // Observers: the set at which L rose last, pulses of each kind and the gate's rises
  int   l_rise_set = -1;
  int   loss_pulses = 0;
  int   fall_pulses = 0;
  int   locked_rises = 0;
  int   locked_falls = 0;
  logic sample_locked_last = 1'b0;
  logic locked_last = 1'b0;
  logic lock_fall_last = 1'b0;
  int   long_fall_pulses = 0;
  logic lock_loss_last = 1'b0;
  int   long_loss_pulses = 0;
  int   request_rises = 0;
  logic request_last = 1'b0;

  logic stream_on = 1'b0;
  logic stream_hold = 1'b0;
  logic clear_next = 1'b0;
  logic stop_next = 1'b0;
  int   set_number = 0;
  int   run_start = 0;
  int   stop_at_set = -1;

  // A run clear ends the run, so that the next set starts window 0
  always @(posedge clk_sample) begin
    #1;
    // observed before this edge's set is driven, so set_number counts the sets taken
    if (sample_locked && !sample_locked_last) l_rise_set = set_number;
    sample_locked_last = sample_locked;
    if (lock_loss) loss_pulses++;
    if (lock_loss && lock_loss_last) long_loss_pulses++;
    lock_loss_last = lock_loss;
    if (stop_next) begin
      sample_clock_on = 1'b0;
      stop_next = 1'b0;
    end
    set_strobe = stream_on;
    run = stream_on && !clear_next;
    set_error = stream_hold ? 18'd3000 : 18'd0;
    set_weight = 6'd8;
    set_hold = stream_hold;
    set_cross = 3'd4;
    set_miss = 3'd0;
    set_slip = 1'b0;
    set_bsn = FIRST_BSN + 64'(set_number / 64);
    if (stream_on) begin
      if (set_number == stop_at_set) stop_next = 1'b1;
      if (clear_next) run_start = set_number + 1;
      clear_next = 1'b0;
      set_number++;
    end
  end

  task automatic restart_run();
    @(posedge clk_sample);
    #2;
    clear_next = 1'b1;
    @(posedge clk_sample);
    #2;
  endtask

  always @(posedge clk_reg) begin
    if (lock_fall) fall_pulses++;
    if (lock_fall && lock_fall_last) long_fall_pulses++;
    lock_fall_last = lock_fall;
    if (unlock_request && !request_last) request_rises++;
    request_last = unlock_request;
    if (locked && !locked_last) locked_rises++;
    if (!locked && locked_last) locked_falls++;
    locked_last = locked;
  end

  // ------------------------------------------------------------------------------------------
  // Checks

  int errors = 0;
  string scenario = "";
  int scenario_errors = 0;

  task automatic fail(input string text);
    $display("FAIL %s: %s", scenario, text);
    errors++;
    scenario_errors++;
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    scenario_errors = 0;
  endtask

  task automatic end_scenario(input string detail);
    if (scenario_errors == 0) $display("PASS %s: %s", scenario, detail);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
    #1;
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
    #2;
  endtask

  // Detector register access on clk_sample
  task automatic sample_access(input logic write, input logic [15:0] address,
                               input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge clk_sample);
    #2;
    reg_strobe = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = wdata;
    #1;
    if (!reg_hit) fail($sformatf("no hit at %h", address));
    @(posedge clk_sample);
    #2;
    reg_strobe = 1'b0;
    waited = 0;
    rdata = '0;
    while (!reg_ready && waited < 16) begin
      @(posedge clk_sample);
      #2;
      waited++;
    end
    if (!reg_ready) fail($sformatf("no ready at %h", address));
    else rdata = reg_rdata;
  endtask

  logic [31:0] ignored;

  task automatic sample_write(input logic [15:0] address, input logic [31:0] wdata);
    sample_access(1'b1, address, wdata, ignored);
  endtask

  task automatic sample_read(input logic [15:0] address, output logic [31:0] rdata);
    sample_access(1'b0, address, '0, rdata);
  endtask

  task automatic configure();
    sample_write(REG_LOCK_WINDOW, WINDOW);
    sample_write(REG_LOCK_MIN_CROSS, 32'(4 * WINDOW));
    sample_write(REG_LOCK_MAX_ERROR, 32'd100);
    sample_write(REG_LOCK_MAX_MISS, 32'd0);
    sample_write(REG_LOCK_COUNTS, 32'(RELEASE << 8 | ACQUIRE));
    sample_write(REG_LOCK_MAX_KEPT, 32'(4 * WINDOW));
  endtask

  // Sets until the detector's L has the given value
  task automatic wait_sample_locked(input logic value, input int sets, input string what);
    int waited = 0;
    while (sample_locked !== value && waited < sets) begin
      sample_cycles(1);
      waited++;
    end
    if (sample_locked !== value) fail($sformatf("L not %0d after %0d sets (%s)", value, sets, what));
  endtask

  task automatic wait_gate_locked(input logic value, input int cycles, output int waited);
    waited = 0;
    while (locked !== value && waited < cycles) begin
      reg_cycles(1);
      waited++;
    end
    if (locked !== value) fail($sformatf("STATUS.locked not %0d after %0d clk_reg cycles", value, cycles));
  endtask

  // The monitor clears clock_present a while after the stop and sets it again after the return
  task automatic drop_clock_present(output logic fall_cycle_ok, input logic request_due = 1'b1);
    int falls_before;
    falls_before = fall_pulses;
    @(posedge clk_reg);
    #1;
    clock_present = 1'b0;
    @(posedge clk_reg);
    #1;
    fall_cycle_ok = !locked;
    reg_cycles(2);
    if (request_due && !unlock_request)
      fail("unlock_request not set within 3 clk_reg cycles of clock_present clearing");
    reg_cycles(1);
  endtask

  task automatic stop_sample_clock();
    @(posedge clk_sample);
    #1;
    sample_clock_on = 1'b0;
    #20_000;
  endtask

  task automatic start_sample_clock();
    sample_clock_on = 1'b1;
  endtask

  int          waited, return_set, stop_set, falls_before, losses_before, rises_before;
  int          requests_before;
  logic        fall_ok;
  logic [31:0] value;
  logic [63:0] stop_bsn;

  task automatic wait_request_clear(input int cycles, output int count);
    count = 0;
    while (unlock_request && count < cycles) begin
      reg_cycles(1);
      count++;
    end
    if (unlock_request) fail($sformatf("unlock_request not cleared within %0d clk_reg cycles", cycles));
  endtask

  task automatic expect_cause(input logic [1:0] cause, input logic l, input string what);
    sample_read(REG_LOCK_STATUS, value);
    if (value[0] !== l || value[5:4] !== cause)
      fail($sformatf("LOCK_STATUS %h %s, expected L %0d and cause %0d", value, what, l, cause));
  endtask

  initial begin
    // Power-up: the gate leaves reset with pending set, so the first handshake runs now
    #200_000;
    sample_request = 1'b0;
    reg_request = 1'b0;
    wait (rst_sample_n && rst_reg_n);
    reg_cycles(2);
    clock_present = 1'b1;
    begin_scenario("power-up handshake");
    if (request_rises != 1) fail($sformatf("%0d requests after the power-up reset, expected 1", request_rises));
    wait_request_clear(40, waited);
    if (locked) fail("STATUS.locked set after power-up");
    end_scenario($sformatf("request cleared %0d clk_reg cycles after clock_present", waited));
    configure();

    // Lock through both clocks
    begin_scenario("lock");
    set_number = 0;
    stream_on = 1'b1;
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 8, "first lock");
    if (l_rise_set < ACQUIRE * WINDOW || l_rise_set > ACQUIRE * WINDOW + 5)
      fail($sformatf("L rose after set %0d, expected %0d", l_rise_set, ACQUIRE * WINDOW));
    wait_gate_locked(1'b1, 5, waited);
    if (waited < 2) fail($sformatf("STATUS.locked followed L within %0d clk_reg cycles", waited));
    if (fall_pulses != 0) fail($sformatf("%0d lock_fall pulses", fall_pulses));
    end_scenario($sformatf("L after set %0d, STATUS.locked %0d clk_reg cycles later", l_rise_set, waited));

    // Loss declared by the detector
    begin_scenario("detector loss");
    requests_before = request_rises;
    stream_hold = 1'b1;
    wait_sample_locked(1'b0, RELEASE * WINDOW + WINDOW + 8, "release");
    wait_gate_locked(1'b0, 5, waited);
    reg_cycles(4);
    if (fall_pulses != 1 || loss_pulses != 1)
      fail($sformatf("%0d lock_fall and %0d lock_loss pulses, expected 1 and 1", fall_pulses, loss_pulses));
    if (request_rises != requests_before) fail("unlock_request set by a detector loss");
    expect_cause(2'd1, 1'b0, "after the release");
    end_scenario($sformatf("STATUS.locked fell %0d clk_reg cycles after L", waited));

    // Clock loss while locked, the clock returning with L still at 1
    begin_scenario("clock loss while locked");
    stream_hold = 1'b0;
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + WINDOW + 8, "lock again");
    wait_gate_locked(1'b1, 5, waited);
    sample_cycles(5);
    falls_before = fall_pulses;
    losses_before = loss_pulses;
    rises_before = locked_rises;
    stop_bsn = set_bsn;
    stop_sample_clock();
    if (!locked) fail("STATUS.locked fell before clock_present was cleared");
    drop_clock_present(fall_ok);
    if (!fall_ok) fail("STATUS.locked not 0 in the cycle after clock_present cleared");
    reg_cycles(50);
    if (fall_pulses != falls_before + 1)
      fail($sformatf("%0d lock_fall pulses at the clock loss, expected 1", fall_pulses - falls_before));
    if (!unlock_request || unlock_ack || !sample_locked)
      fail($sformatf("with clk_sample stopped: request %b ack %b L %b", unlock_request, unlock_ack, sample_locked));
    clock_present = 1'b1;
    reg_cycles(50);
    if (locked) fail("STATUS.locked rose with clock_present back and L still 1");
    if (!unlock_request) fail("unlock_request cleared before the sample side answered");
    return_set = set_number;
    start_sample_clock();
    wait_request_clear(40, waited);
    sample_cycles(8);
    if (unlock_ack) fail("unlock_ack still high after the request cleared");
    if (loss_pulses != losses_before)
      fail($sformatf("%0d lock_loss pulses for a clock loss, expected none", loss_pulses - losses_before));
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock after the return");
    if (l_rise_set - return_set < ACQUIRE * WINDOW || l_rise_set - return_set > ACQUIRE * WINDOW + 30)
      fail($sformatf("L rose %0d sets after the return, expected from new windows only (%0d to %0d)",
                     l_rise_set - return_set, ACQUIRE * WINDOW, ACQUIRE * WINDOW + 30));
    if (locked_rises != rises_before) fail("STATUS.locked rose before the detector locked again");
    wait_gate_locked(1'b1, 5, waited);
    expect_cause(2'd3, 1'b1, "after the return");
    sample_read(REG_LOSS_BSN_LOW, value);
    if (value !== stop_bsn[31:0] && value !== stop_bsn[31:0] + 1)
      fail($sformatf("LOSS_BSN_LOW %h, the clock stopped in block %h", value, stop_bsn[31:0]));
    sample_read(REG_LOSS_BSN_HIGH, value);
    if (value !== stop_bsn[63:32]) fail($sformatf("LOSS_BSN_HIGH %h", value));
    end_scenario($sformatf("L again %0d sets after the return", l_rise_set - return_set));

    // Clock loss while unlocked: two good windows are forgotten
    begin_scenario("clock loss while unlocked");
    stream_hold = 1'b1;
    wait_sample_locked(1'b0, RELEASE * WINDOW + WINDOW + 8, "release");
    stream_hold = 1'b0;
    restart_run();
    wait (set_number >= run_start + 2 * WINDOW + 5);
    falls_before = fall_pulses;
    losses_before = loss_pulses;
    stop_sample_clock();
    drop_clock_present(fall_ok);
    reg_cycles(30);
    clock_present = 1'b1;
    return_set = set_number;
    start_sample_clock();
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock after the return");
    if (l_rise_set - return_set < ACQUIRE * WINDOW)
      fail($sformatf("L rose %0d sets after the return, the windows before the stop were kept",
                     l_rise_set - return_set));
    if (fall_pulses != falls_before || loss_pulses != losses_before)
      fail($sformatf("%0d lock_fall and %0d lock_loss pulses for a loss while unlocked",
                     fall_pulses - falls_before, loss_pulses - losses_before));
    end_scenario($sformatf("L %0d sets after the return", l_rise_set - return_set));

    // The deciding window ends on the last edge before the stop
    begin_scenario("window ends at the stop");
    stream_hold = 1'b1;
    wait_sample_locked(1'b0, RELEASE * WINDOW + WINDOW + 8, "release");
    stream_hold = 1'b0;
    losses_before = loss_pulses;
    rises_before = locked_rises;
    restart_run();
    stop_set = run_start + ACQUIRE * WINDOW - 1;
    stop_at_set = stop_set;
    wait (!sample_clock_on);
    stop_at_set = -1;
    drop_clock_present(fall_ok);
    reg_cycles(20);
    clock_present = 1'b1;
    start_sample_clock();
    wait_request_clear(40, waited);
    sample_cycles(10);
    if (loss_pulses != losses_before) fail("lock_loss for the clock loss");
    expect_cause(2'd3, 1'b0, "after the return");
    sample_read(REG_LOCK_BSN_LOW, value);
    if (value !== 32'(FIRST_BSN + 64'(stop_set / 64)))
      fail($sformatf("LOCK_BSN_LOW %h, the deciding set %0d is in block %h", value, stop_set,
                     32'(FIRST_BSN + 64'(stop_set / 64))));
    if (locked_falls != locked_rises) fail($sformatf("STATUS.locked rose %0d times and fell %0d times", locked_rises, locked_falls));
    end_scenario($sformatf("last set before the stop %0d, STATUS.locked rose %0d times", stop_set,
                           locked_rises - rises_before));

    // The deciding window ends in the first cycle after the return
    begin_scenario("window ends after the return");
    stream_hold = 1'b1;
    wait_sample_locked(1'b0, 2 * RELEASE * WINDOW + WINDOW + 8, "release");
    stream_hold = 1'b0;
    losses_before = loss_pulses;
    rises_before = locked_rises;
    falls_before = fall_pulses;
    restart_run();
    stop_set = run_start + ACQUIRE * WINDOW - 2;
    stop_at_set = stop_set;
    wait (!sample_clock_on);
    stop_at_set = -1;
    drop_clock_present(fall_ok);
    reg_cycles(20);
    clock_present = 1'b1;
    start_sample_clock();
    wait_request_clear(40, waited);
    sample_cycles(10);
    expect_cause(2'd3, 1'b0, "after a lock in the first cycle after the return");
    sample_read(REG_LOCK_BSN_LOW, value);
    if (value !== 32'(FIRST_BSN + 64'(stop_set / 64 + 1)) && value !== 32'(FIRST_BSN + 64'((stop_set + 1) / 64)))
      fail($sformatf("LOCK_BSN_LOW %h, the deciding set %0d", value, stop_set + 1));
    if (locked_rises != rises_before || fall_pulses != falls_before || loss_pulses != losses_before)
      fail($sformatf("%0d rises of STATUS.locked, %0d lock_fall and %0d lock_loss pulses", locked_rises - rises_before,
                     fall_pulses - falls_before, loss_pulses - losses_before));
    end_scenario("the verdict counted and the request cleared it");

    // Two stops in short succession each clear the sample side after their own return
    begin_scenario("two stops");
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock");
    requests_before = request_rises;
    stop_sample_clock();
    drop_clock_present(fall_ok);
    reg_cycles(10);
    clock_present = 1'b1;
    start_sample_clock();
    wait_request_clear(40, waited);
    // Stopped before the sample side has seen the request fall, so its acknowledge stays up
    sample_clock_on = 1'b0;
    #20_000;
    if (!unlock_ack) fail("unlock_ack already low at the second stop");
    drop_clock_present(fall_ok, 1'b0);
    reg_cycles(10);
    if (unlock_request) fail("a second request raised while the first one's acknowledge was still up");
    clock_present = 1'b1;
    return_set = set_number;
    start_sample_clock();
    waited = 0;
    while (!unlock_request && waited < 20) begin
      reg_cycles(1);
      waited++;
    end
    if (!unlock_request) fail("no request after the second return");
    wait_request_clear(60, waited);
    if (request_rises != requests_before + 2)
      fail($sformatf("%0d requests for two stops", request_rises - requests_before));
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock after the second return");
    if (l_rise_set - return_set < ACQUIRE * WINDOW)
      fail($sformatf("L rose %0d sets after the second return", l_rise_set - return_set));
    end_scenario($sformatf("%0d requests", request_rises - requests_before));

    // clk_sample reset alone while locked, a read in its first cycle after
    begin_scenario("clk_sample reset");
    wait_gate_locked(1'b1, 20, waited);
    sample_write(REG_LOCK_WINDOW, 32'd40);
    falls_before = fall_pulses;
    requests_before = request_rises;
    @(posedge clk_sample);
    #1;
    sample_request = 1'b1;
    stream_on = 1'b0;
    #300_000;
    if (locked) fail("STATUS.locked still 1 in the clk_sample reset");
    sample_request = 1'b0;
    wait (rst_sample_n);
    #2;
    reg_strobe = 1'b1;
    reg_write = 1'b0;
    reg_address = REG_LOCK_WINDOW;
    #1;
    if (!reg_hit) fail("no hit in the first cycle after the reset");
    @(posedge clk_sample);
    #2;
    reg_strobe = 1'b0;
    waited = 0;
    while (!reg_ready && waited < 16) begin
      @(posedge clk_sample);
      #2;
      waited++;
    end
    value = reg_rdata;
    if (!reg_ready || value !== 32'd512)
      fail($sformatf("first read after the reset: ready %b LOCK_WINDOW %h", reg_ready, value));
    if (fall_pulses != falls_before + 1)
      fail($sformatf("%0d lock_fall pulses for the clk_sample reset, expected 1", fall_pulses - falls_before));
    if (request_rises != requests_before) fail("unlock_request for a clk_sample reset");
    configure();
    stream_on = 1'b1;
    end_scenario($sformatf("LOCK_WINDOW %h in the first read", value));

    // clk_sample reset while a request waits for its answer
    begin_scenario("clk_sample reset in the handshake");
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock");
    stop_sample_clock();
    drop_clock_present(fall_ok);
    sample_request = 1'b1;
    start_sample_clock();
    reg_cycles(40);
    if (!unlock_request) fail("request cleared while the sample side was in reset");
    clock_present = 1'b1;
    sample_request = 1'b0;
    wait (rst_sample_n);
    wait_request_clear(40, waited);
    configure();
    end_scenario($sformatf("answered %0d clk_reg cycles after the reset ended", waited));

    // clk_reg reset alone while locked: pending clears the sample side through the handshake
    begin_scenario("clk_reg reset");
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock");
    wait_gate_locked(1'b1, 5, waited);
    losses_before = loss_pulses;
    @(posedge clk_reg);
    #1;
    reg_request = 1'b1;
    clock_present = 1'b0;
    #300_000;
    if (locked || unlock_request || lock_fall)
      fail($sformatf("in the clk_reg reset: locked %b request %b lock_fall %b", locked, unlock_request, lock_fall));
    reg_request = 1'b0;
    wait (rst_reg_n);
    #1;
    clock_present = 1'b1;
    return_set = set_number;
    falls_before = fall_pulses;
    rises_before = locked_rises;
    reg_cycles(3);
    if (!unlock_request) fail("no unlock_request within 3 clk_reg cycles of the reset's end");
    wait_request_clear(40, waited);
    if (locked_rises != rises_before) fail("STATUS.locked rose before the sample side was cleared");
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock after the clk_reg reset");
    if (l_rise_set - return_set < ACQUIRE * WINDOW)
      fail($sformatf("L rose %0d sets after the reset's end, from windows before it", l_rise_set - return_set));
    wait_gate_locked(1'b1, 5, waited);
    if (fall_pulses != falls_before) fail("lock_fall after the clk_reg reset");
    if (loss_pulses != losses_before) fail("lock_loss for the clear after a clk_reg reset");
    expect_cause(2'd3, 1'b1, "after the clk_reg reset");
    end_scenario($sformatf("L again %0d sets after the reset ended", l_rise_set - return_set));

    // clk_reg reset with clock_present still clear after it: the request waits for it
    begin_scenario("clk_reg reset, clock absent after it");
    @(posedge clk_reg);
    #1;
    reg_request = 1'b1;
    clock_present = 1'b0;
    #300_000;
    reg_request = 1'b0;
    wait (rst_reg_n);
    reg_cycles(40);
    if (!unlock_request || sample_locked)
      fail($sformatf("40 cycles after the reset with clock_present clear: request %b L %b", unlock_request, sample_locked));
    if (locked) fail("STATUS.locked rose while clock_present was clear");
    clock_present = 1'b1;
    wait_request_clear(10, waited);
    wait_sample_locked(1'b1, ACQUIRE * WINDOW + 40, "lock");
    wait_gate_locked(1'b1, 5, waited);
    end_scenario("the request waited for clock_present");

    if (long_fall_pulses != 0 || long_loss_pulses != 0) begin
      scenario = "pulse width";
      fail($sformatf("%0d lock_fall and %0d lock_loss pulses longer than one cycle",
                     long_fall_pulses, long_loss_pulses));
    end
    $display("DONE %0d errors", errors);
    $finish;
  end

  initial begin
    #400_000_000;
    $display("FAIL watchdog at %0t", $time);
    $display("DONE 1 errors");
    $finish;
  end

endmodule
