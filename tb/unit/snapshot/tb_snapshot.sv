// Snapshot testbench: arm, fill from a sync, done, reads, parity and resets of each domain
`timescale 1ps/1ps
// Stimulus runs in one sequence of blocking steps on the clock edges.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module tb_snapshot;
  import lawu_pkg::*;

  localparam time SAMPLE_PERIOD = 12_500;
  localparam time REG_PERIOD = 20_000;
  localparam int CYCLES = 2048;
  localparam int WORDS = 4 * CYCLES;
  localparam logic [15:0] CONTROL = REG_SNAPSHOT_CONTROL;
  localparam logic [15:0] STATUS = REG_SNAPSHOT_STATUS;
  localparam logic [15:0] ADDR = REG_SNAPSHOT_ADDR;
  localparam logic [15:0] DATA = REG_SNAPSHOT_DATA;
  localparam logic [15:0] PARITY_ADDR = REG_SNAPSHOT_PARITY_ADDR;
  localparam logic [15:0] BSN_LOW = REG_SNAPSHOT_BSN_LOW;
  localparam logic [15:0] BSN_HIGH = REG_SNAPSHOT_BSN_HIGH;
  localparam logic [31:0] DONE = 32'(1) << SNAPSHOT_STATUS_DONE_LSB;
  localparam logic [31:0] PARITY = 32'(1) << SNAPSHOT_STATUS_PARITY_ERROR_LSB;
  localparam logic [31:0] INVALID = 32'(1) << SNAPSHOT_STATUS_INVALID_LSB;
  localparam logic [31:0] ARMED = 32'(1) << SNAPSHOT_STATUS_ARMED_LSB;

  // Clocks with unrelated phases
  logic clk_sample = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // An ADC clock stop holds clk_sample low until sample_stopped is cleared
  logic sample_stopped = 1'b0;

  initial begin
    #3_100;
    forever begin
      #(SAMPLE_PERIOD / 2);
      if (!sample_stopped || clk_sample) clk_sample = !clk_sample;
    end
  end

  always #(REG_PERIOD / 2) clk_reg = !clk_reg;

  logic        strobe = 1'b0;
  logic        write = 1'b0;
  logic [15:0] address = '0;
  logic [31:0] wdata = '0;
  logic        wait_request, hit;
  logic [31:0] rdata;
  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W-1:0] source_code = '0;
  logic        source_valid = 1'b0;
  logic        cond_sync = 1'b0;
  logic [63:0] cond_bsn = '0;

  snapshot dut (.*);

  // Conditioned stream. Cycle n stands at the conditioning output with its sync and BSN,
  // and its codes and valid bit come one cycle earlier. The BSN changes in every cycle, so
  // that the one kept names its cycle exactly.
  localparam logic [63:0] BSN_BASE = 64'h0000_00AB_FFFF_F000;

  int  cycle = 0;
  time cycle_start [int];
  int  sync_period = 0;
  int  forced_syncs [$];
  int  invalid_cycles [$];

  function automatic logic [7:0] code_of(int n, int lane);
    logic [31:0] mix;
    mix = 32'(n) * 32'd2654435761 + 32'(lane) * 32'd40503;
    return mix[31:24] ^ mix[23:16] ^ mix[15:8] ^ mix[7:0];
  endfunction

  function automatic logic is_sync(int n);
    return (sync_period != 0 && n % sync_period == 0) || (n inside {forced_syncs});
  endfunction

  always @(posedge clk_sample) begin
    cycle <= cycle + 1;
    cycle_start[cycle + 1] = $time;
    cond_sync <= is_sync(cycle + 1);
    cond_bsn <= BSN_BASE + 64'(cycle + 1);
    for (int lane = 0; lane < SAMPLES_PER_CYCLE; lane++)
      source_code[lane] <= code_of(cycle + 2, lane);
    source_valid <= !((cycle + 2) inside {invalid_cycles});
  end

  int errors = 0;

  task automatic check(logic condition, string text);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endtask

  // Bus master; the snapshot never raises wait_request
  time strobe_edge;

  task automatic request(logic is_write, logic [15:0] where, logic [31:0] value,
                         output logic [31:0] result);
    @(negedge clk_reg);
    address = where;
    write   = is_write;
    wdata   = value;
    #1;
    check(!wait_request, "wait_request high");
    strobe = 1'b1;
    @(posedge clk_reg);
    strobe_edge = $time;
    @(negedge clk_reg);
    strobe = 1'b0;
    result = rdata;
    check(hit == (where >= CONTROL && where <= BSN_HIGH),
          $sformatf("hit %0b for 0x%04x", hit, where));
    if (is_write) check(rdata == 0, "a write answers zero");
  endtask

  logic [31:0] word;

  task automatic read(logic [15:0] where, output logic [31:0] value);
    request(1'b0, where, 32'h0, value);
  endtask

  task automatic arm(output time taken_at);
    request(1'b1, CONTROL, 32'h1, word);
    taken_at = strobe_edge;
  endtask

  function automatic logic [31:0] expected_word(int first, int index);
    int n = first + index / 4;
    int lane = 4 * (index % 4);
    return {code_of(n, lane + 3), code_of(n, lane + 2), code_of(n, lane + 1), code_of(n, lane)};
  endfunction

  // Done is polled every other clk_reg cycle; returns the strobe edge of the first done
  task automatic wait_done(int limit, output time seen, output logic [31:0] status);
    seen = 0;
    for (int i = 0; i < limit; i++) begin
      read(STATUS, status);
      if ((status & DONE) != 0) begin
        seen = strobe_edge;
        return;
      end
    end
  endtask

  task automatic check_status(logic [31:0] value, logic [31:0] expected, string text);
    check(value == expected, $sformatf("%s: status 0x%x, expected 0x%x", text, value,
                                       expected));
  endtask

  // Whole snapshot against the codes of the fill, from SNAPSHOT_ADDR = 0
  task automatic check_contents(int first, int count);
    int bad = 0;
    request(1'b1, ADDR, 32'h0, word);
    for (int i = 0; i < count; i++) begin
      read(DATA, word);
      if (word != expected_word(first, i)) begin
        bad++;
        if (bad <= 5)
          check(0, $sformatf("word %0d is 0x%08x, cycle %0d gives 0x%08x", i, word,
                             first + i / 4, expected_word(first, i)));
      end
    end
    check(bad == 0, $sformatf("%0d bad words in the snapshot", bad));
  endtask

  function automatic int cycle_of_bsn(logic [63:0] bsn);
    return int'(bsn - BSN_BASE);
  endfunction

  task automatic read_bsn(output logic [63:0] bsn);
    logic [31:0] low, high;
    read(BSN_LOW, low);
    read(BSN_HIGH, high);
    bsn = {high, low};
  endtask

  // Requests in consecutive clk_reg cycles, each answer taken in the edge of its strobe
  task automatic burst(int count, logic is_write [], logic [15:0] where [],
                       logic [31:0] value [], output logic [31:0] result [8]);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_reg);
      address = where[i];
      write   = is_write[i];
      wdata   = value[i];
      strobe  = 1'b1;
      @(posedge clk_reg);
      #1;
      check(hit && !wait_request, $sformatf("burst request %0d not answered", i));
      result[i] = rdata;
    end
    @(negedge clk_reg);
    strobe = 1'b0;
  endtask

  // A fill from a regular sync, checked end to end; returns the sync cycle
  task automatic fill(logic expect_invalid, output int first);
    time armed_at, seen;
    logic [31:0] status;
    logic [63:0] bsn;
    arm(armed_at);
    read(STATUS, status);
    check_status(status, ARMED, "right after the arm");
    wait_done(4 * CYCLES, seen, status);
    check(seen != 0, "no done after the fill");
    check_status(status, DONE | (expect_invalid ? INVALID : 0), "at done");
    read_bsn(bsn);
    first = cycle_of_bsn(bsn);
    check(is_sync(first), $sformatf("snapshot BSN names cycle %0d, not a sync", first));
    check(cycle_start.exists(first) && cycle_start[first] >= armed_at + 40_000,
          $sformatf("fill from the sync of cycle %0d, earlier than the arm allows", first));
  endtask

  // Arm just after a regular sync, so that the next one is far beyond the crossing's window
  task automatic arm_after_sync(output time taken_at, output int sync_cycle);
    wait (cond_sync);
    arm(taken_at);
    sync_cycle = (cycle / sync_period + 1) * sync_period;
    check(cycle_start[sync_cycle - sync_period] < taken_at, "sync passed before the arm");
  endtask

  time armed_at, seen, last_end;
  int sync_cycle;
  logic [31:0] status;
  logic [63:0] bsn;
  int first;

  initial begin
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    repeat (6) @(negedge clk_reg);

    // Register port after reset
    for (logic [15:0] a = STATUS; a <= BSN_HIGH; a++) begin
      read(a, word);
      check(word == 0, $sformatf("0x%04x reads 0x%08x after reset", a, word));
    end
    read(16'h003F, word);
    read(16'h0047, word);
    read(16'h1041, word);
    read(ADDR, word);
    check(word == 1, $sformatf("SNAPSHOT_ADDR %0d after a read of SNAPSHOT_DATA while done is clear",
                               word));

    // Arm, the sync window, fill and done timing
    wait (cycle > 100);
    request(1'b1, ADDR, 32'd17, word);
    @(posedge clk_sample);
    forced_syncs = {cycle + 4, cycle + 6, cycle + 9, cycle + 14};
    arm(armed_at);
    read(STATUS, status);
    check_status(status, ARMED, "right after the arm");
    read(DATA, word);
    check(word == 0, "SNAPSHOT_DATA while done is clear");
    read(ADDR, word);
    check(word == 18, "SNAPSHOT_DATA read while done is clear steps SNAPSHOT_ADDR");
    wait_done(3 * CYCLES, seen, status);
    read_bsn(bsn);
    first = cycle_of_bsn(bsn);
    foreach (forced_syncs[i])
      if (cycle_start[forced_syncs[i]] < armed_at + 40_000)
        check(first != forced_syncs[i], $sformatf("sync %0d ps after the arm taken",
                                                  cycle_start[forced_syncs[i]] - armed_at));
    check(first inside {forced_syncs}, $sformatf("fill from cycle %0d, not a sync", first));
    for (int i = 0; i < forced_syncs.size(); i++)
      if (cycle_start[forced_syncs[i]] >= armed_at + 80_000) begin
        check(first <= forced_syncs[i], $sformatf("the sync %0d ps after the arm was missed",
                                                  cycle_start[forced_syncs[i]] - armed_at));
        break;
      end
    $display("arm to syncs: %0d %0d %0d %0d ns, taken cycle offset %0d",
             (cycle_start[forced_syncs[0]] - armed_at) / 1000,
             (cycle_start[forced_syncs[1]] - armed_at) / 1000,
             (cycle_start[forced_syncs[2]] - armed_at) / 1000,
             (cycle_start[forced_syncs[3]] - armed_at) / 1000, first - forced_syncs[0]);
    last_end = cycle_start[first + CYCLES];
    $display("done seen %0d ns after the last fill cycle, polled every 40 ns",
             (seen - last_end) / 1000);
    check(seen != 0 && seen >= last_end && seen <= last_end + 150_000 + 2 * REG_PERIOD,
          $sformatf("done seen %0d ns after the last fill cycle", (seen - last_end) / 1000));
    check_status(status, DONE, "at done");
    forced_syncs = {};
    check_contents(first, WORDS);
    read(ADDR, word);
    check(word == 0, $sformatf("SNAPSHOT_ADDR %0d after 8,192 reads", word));
    request(1'b1, ADDR, 32'd401, word);
    read(DATA, word);
    check(word == expected_word(first, 401), "word 401 holds samples 4 to 7 of cycle 100");
    read(ADDR, word);
    check(word == 402, "SNAPSHOT_ADDR after reading word 401");
    request(1'b1, ADDR, 32'hFFFF_FFFF, word);
    read(ADDR, word);
    check(word == 32'h1FFF, $sformatf("SNAPSHOT_ADDR keeps bits 12:0, reads 0x%x", word));
    read(DATA, word);
    check(word == expected_word(first, WORDS - 1), "last word");
    read(DATA, word);
    check(word == expected_word(first, 0), "SNAPSHOT_ADDR wraps from 8,191 to 0");

    // Parity: a corrupted word is returned as stored and flagged once with its address
    dut.lane_memory[5].memory[100][2] = !dut.lane_memory[5].memory[100][2];
    dut.lane_memory[0].memory[200][7] = !dut.lane_memory[0].memory[200][7];
    request(1'b1, ADDR, 32'h0, word);
    for (int i = 0; i <= 400; i++) read(DATA, word);
    read(STATUS, status);
    check_status(status, DONE, "after words 0 to 400");
    read(DATA, word);
    check(word == (expected_word(first, 401) ^ 32'h0000_0400),
          $sformatf("corrupted word 401 reads 0x%08x", word));
    read(STATUS, status);
    check_status(status, DONE | PARITY, "after the corrupted word");
    read(PARITY_ADDR, word);
    check(word == 401, $sformatf("SNAPSHOT_PARITY_ADDR %0d", word));
    request(1'b1, ADDR, 32'd800, word);
    read(DATA, word);
    check(word == (expected_word(first, 800) ^ 32'h0000_0080), "second corrupted word");
    read(PARITY_ADDR, word);
    check(word == 401, "SNAPSHOT_PARITY_ADDR keeps the first error");

    // Writes to read-only registers change nothing
    request(1'b1, STATUS, 32'hFFFF_FFFF, word);
    request(1'b1, PARITY_ADDR, 32'h0, word);
    request(1'b1, BSN_LOW, 32'h0, word);
    request(1'b1, DATA, 32'h0, word);
    read(STATUS, status);
    check_status(status, DONE | PARITY, "after writes to read-only registers");
    read(PARITY_ADDR, word);
    check(word == 401, "SNAPSHOT_PARITY_ADDR after a write");
    read_bsn(bsn);
    check(cycle_of_bsn(bsn) == first, "SNAPSHOT_BSN after a write");

    // Regular syncs, an invalid cycle inside the fill and a second arm while filling
    sync_period = 64;
    arm(armed_at);
    read(STATUS, status);
    check_status(status, ARMED, "a new arm clears done and the parity flag");
    read(PARITY_ADDR, word);
    check(word == 0, "a new arm clears SNAPSHOT_PARITY_ADDR");
    read_bsn(bsn);
    check(bsn == 0, "a new arm clears SNAPSHOT_BSN");
    wait_done(3 * CYCLES, seen, status);
    check_status(status, DONE, "fill from regular syncs");
    arm_after_sync(armed_at, sync_cycle);
    invalid_cycles = {sync_cycle - 1, sync_cycle + CYCLES};
    wait (cycle > sync_cycle + 200);
    request(1'b1, CONTROL, 32'h1, word);
    wait_done(3 * CYCLES, seen, status);
    check_status(status, DONE, "invalid cycles just outside the fill");
    read_bsn(bsn);
    check(cycle_of_bsn(bsn) == sync_cycle,
          $sformatf("fill from cycle %0d, the arm after cycle %0d", cycle_of_bsn(bsn),
                    sync_cycle - 64));
    check_contents(sync_cycle, 64);
    arm_after_sync(armed_at, sync_cycle);
    invalid_cycles = {sync_cycle + CYCLES - 1};
    wait_done(3 * CYCLES, seen, status);
    check_status(status, DONE | INVALID, "invalid last cycle of the fill");
    invalid_cycles = {};

    // STATUS read in every clk_reg cycle across the end of a fill reads armed and then done,
    // never neither (Interface of lawu-cdr, Snapshot)
    for (int train = 0; train < 4; train++) begin
      int reads, armed_reads, done_reads;
      reads = 0;
      armed_reads = 0;
      done_reads = 0;
      arm_after_sync(armed_at, sync_cycle);
      wait (cycle > sync_cycle + CYCLES - 4 + train);
      @(negedge clk_reg);
      address = STATUS;
      write   = 1'b0;
      strobe  = 1'b1;
      do begin
        @(posedge clk_reg);
        #1;
        reads++;
        if (rdata == ARMED) armed_reads++;
        else if (rdata == DONE) done_reads++;
        else check(0, $sformatf("status 0x%x in read %0d of a train across the end of a fill",
                                rdata, reads));
      end while (rdata != DONE && reads < 100);
      @(negedge clk_reg);
      strobe = 1'b0;
      check(armed_reads > 0 && done_reads == 1,
            $sformatf("train of %0d reads: %0d armed, %0d done", reads, armed_reads, done_reads));
    end
    $display("status trains across the end of a fill: every read armed or done");

    fill(1'b0, first);

    // Reset of clk_sample alone after a parity error: the clk_reg registers keep their values
    dut.lane_memory[3].memory[10][8] = !dut.lane_memory[3].memory[10][8];
    request(1'b1, ADDR, 32'd40, word);
    read(DATA, word);
    check(word == expected_word(first, 40), "word 40 is returned as stored");
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    repeat (5) @(negedge clk_sample);
    rst_sample_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    read(STATUS, status);
    check_status(status, PARITY, "after a clk_sample reset with a parity error");
    read(PARITY_ADDR, word);
    check(word == 40, "SNAPSHOT_PARITY_ADDR kept through the clk_sample reset");
    read(ADDR, word);
    check(word == 41, "SNAPSHOT_ADDR kept through the clk_sample reset");
    read_bsn(bsn);
    check(bsn == 0, "SNAPSHOT_BSN after the clk_sample reset");

    // Reset of clk_sample alone in mid-fill, with an arm during it
    request(1'b1, ADDR, 32'd77, word);
    arm_after_sync(armed_at, sync_cycle);
    wait (cycle > sync_cycle + 500);
    @(negedge clk_sample);
    rst_sample_n = 1'b0;
    repeat (4) @(negedge clk_reg);
    read(STATUS, status);
    check_status(status, 0, "during the clk_sample reset");
    read_bsn(bsn);
    check(bsn == 0, "SNAPSHOT_BSN during the clk_sample reset");
    read(ADDR, word);
    check(word == 77, "SNAPSHOT_ADDR kept through the clk_sample reset in mid-fill");
    read(DATA, word);
    check(word == 0, "SNAPSHOT_DATA during the clk_sample reset");
    read(ADDR, word);
    check(word == 78, "SNAPSHOT_ADDR steps on a read during the clk_sample reset");
    arm(armed_at);
    read(STATUS, status);
    check_status(status, ARMED, "an arm during the clk_sample reset");
    repeat (2) @(negedge clk_sample);
    // Access in the first clk_reg cycle after the reset ends
    address = STATUS;
    write   = 1'b0;
    rst_sample_n = 1'b1;
    strobe  = 1'b1;
    @(posedge clk_reg);
    @(negedge clk_reg);
    strobe = 1'b0;
    check(hit && rdata == ARMED, $sformatf("first access after the clk_sample reset: 0x%x",
                                           rdata));
    wait_done(4 * CYCLES, seen, status);
    check_status(status, DONE, "fill after the clk_sample reset");
    read_bsn(bsn);
    check(cycle_start[cycle_of_bsn(bsn)] > armed_at, "held arm filled from an old sync");
    check_contents(cycle_of_bsn(bsn), WORDS);

    // Reset of clk_reg alone in mid-fill
    request(1'b1, ADDR, 32'd99, word);
    arm_after_sync(armed_at, sync_cycle);
    wait (cycle > sync_cycle + 700);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    address = STATUS;
    write   = 1'b0;
    rst_reg_n = 1'b1;
    strobe  = 1'b1;
    @(negedge clk_reg);
    strobe = 1'b0;
    check(hit && rdata == 0, $sformatf("first access after the clk_reg reset: hit %0b, 0x%x",
                                       hit, rdata));
    read(ADDR, word);
    check(word == 0, "SNAPSHOT_ADDR after the clk_reg reset");
    repeat (CYCLES + 200) @(posedge clk_sample);
    read(STATUS, status);
    check_status(status, 0, "the abandoned fill after the clk_reg reset");
    read(DATA, word);
    check(word == 0, "SNAPSHOT_DATA after the clk_reg reset");
    arm_after_sync(armed_at, sync_cycle);
    invalid_cycles = {sync_cycle};
    wait_done(3 * CYCLES, seen, status);
    check_status(status, DONE | INVALID, "invalid first cycle of the fill");
    invalid_cycles = {};
    check_contents(sync_cycle, 256);

    // Reads in the cycles before an arm return the old fill and those after it zero, while
    // SNAPSHOT_ADDR steps on (Interface of lawu-cdr, Where requests meet)
    fill(1'b0, first);
    begin
      logic        kinds [] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      logic [15:0] places [] = '{ADDR, DATA, DATA, CONTROL, DATA, DATA, ADDR, STATUS};
      logic [31:0] values [] = '{32'd300, 32'd0, 32'd0, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0};
      logic [31:0] answers [8];
      burst(8, kinds, places, values, answers);
      check(answers[1] == expected_word(first, 300) && answers[2] == expected_word(first, 301),
            $sformatf("reads just before the arm: 0x%08x 0x%08x", answers[1], answers[2]));
      check(answers[4] == 0 && answers[5] == 0,
            $sformatf("reads just after the arm: 0x%08x 0x%08x", answers[4], answers[5]));
      check(answers[6] == 304, $sformatf("SNAPSHOT_ADDR %0d after four reads from 300",
                                         answers[6]));
      check_status(answers[7], ARMED, "after the arm between reads");
    end
    wait_done(3 * CYCLES, seen, status);
    check_status(status, DONE, "fill armed between reads");
    read_bsn(bsn);
    first = cycle_of_bsn(bsn);
    request(1'b1, ADDR, 32'd304, word);
    read(DATA, word);
    check(word == expected_word(first, 304), "word 304 of the fill armed between reads");
    $display("arm between reads: old fill before it, zero after it");

    // With clk_sample stopped every register answers from clk_reg at once, and an arm is
    // held with armed set until the clock returns (Interface of lawu-cdr, Snapshot)
    @(negedge clk_sample);
    sample_stopped = 1'b1;
    #2_000_000;
    read(STATUS, status);
    check_status(status, DONE, "with the ADC clock stopped");
    read_bsn(bsn);
    check(cycle_of_bsn(bsn) == first, "SNAPSHOT_BSN with the ADC clock stopped");
    read(PARITY_ADDR, word);
    check(word == 0, "SNAPSHOT_PARITY_ADDR with the ADC clock stopped");
    check_contents(first, 256);
    read(ADDR, word);
    check(word == 256, "SNAPSHOT_ADDR steps with the ADC clock stopped");
    arm(armed_at);
    read(STATUS, status);
    check_status(status, ARMED, "an arm with the ADC clock stopped");
    read(DATA, word);
    check(word == 0, "SNAPSHOT_DATA after an arm with the ADC clock stopped");
    #5_000_000;
    read(STATUS, status);
    check_status(status, ARMED, "5 us after an arm with the ADC clock stopped");
    last_end = $time;
    sample_stopped = 1'b0;
    wait_done(4 * CYCLES, seen, status);
    check_status(status, DONE, "fill of an arm held through a clock stop");
    read_bsn(bsn);
    first = cycle_of_bsn(bsn);
    check(is_sync(first) && cycle_start[first] > last_end,
          $sformatf("held arm filled from cycle %0d, before the clock returned", first));
    check_contents(first, 64);
    $display("clock stopped: registers answered, arm held until the return");

    // A clock stop in mid-fill pauses the fill, the retrain's invalid cycles after the
    // return are stored with invalid set, and done follows the 2,048th cycle (Interface of
    // lawu-cdr, Snapshot)
    arm_after_sync(armed_at, sync_cycle);
    wait (cycle > sync_cycle + 700);
    @(negedge clk_sample);
    sample_stopped = 1'b1;
    #3_000_000;
    read(STATUS, status);
    check_status(status, ARMED, "fill paused by the ADC clock stop");
    for (int n = 0; n < 100; n++) invalid_cycles.push_back(cycle + 2 + n);
    sample_stopped = 1'b0;
    wait_done(4 * CYCLES, seen, status);
    invalid_cycles = {};
    check_status(status, DONE | INVALID, "fill across an ADC clock stop and a retrain");
    read_bsn(bsn);
    check(cycle_of_bsn(bsn) == sync_cycle, "SNAPSHOT_BSN of the fill across the stop");
    last_end = cycle_start[sync_cycle + CYCLES];
    check(seen >= last_end && seen <= last_end + 150_000 + 2 * REG_PERIOD,
          $sformatf("done seen %0d ns after the 2,048th cycle of a fill across a stop",
                    (seen - last_end) / 1000));
    check_contents(sync_cycle, WORDS);
    $display("fill across a clock stop: done seen %0d ns after its 2,048th cycle",
             (seen - last_end) / 1000);

    // An arm without syncs stays armed, a second arm is ignored, and only a reset of
    // clk_sample or clk_reg disarms it (Interface of lawu-cdr, Snapshot)
    for (int domain = 0; domain < 2; domain++) begin
      sync_period = 0;
      arm(armed_at);
      repeat (4 * CYCLES) @(posedge clk_sample);
      read(STATUS, status);
      check_status(status, ARMED, "an arm with no sync after 4,096 cycles");
      arm(armed_at);
      read(STATUS, status);
      check_status(status, ARMED, "a second arm while armed");
      if (domain == 0) begin
        @(negedge clk_sample);
        rst_sample_n = 1'b0;
        repeat (4) @(negedge clk_sample);
        rst_sample_n = 1'b1;
      end else begin
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (3) @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
      repeat (8) @(negedge clk_reg);
      read(STATUS, status);
      check_status(status, 0, $sformatf("an arm waiting for a sync after a %s reset",
                                        domain == 0 ? string'("clk_sample")
                                                    : string'("clk_reg")));
      sync_period = 64;
      repeat (3 * CYCLES) @(posedge clk_sample);
      read(STATUS, status);
      check_status(status, 0, "syncs after the arm was cancelled by a reset");
    end
    fill(1'b0, first);
    $display("arm without syncs: armed until a reset of either domain");

    if (errors == 0) $display("PASS tb_snapshot");
    else $display("FAIL tb_snapshot: %0d errors", errors);
    $finish;
  end

  initial begin
    #100_000_000_000;
    $display("FAIL tb_snapshot: time-out");
    $finish;
  end

endmodule
