// Ring mode of the SDRAM writer, with FIFO entries written by the testbench
`timescale 1ps/1ps
// Stimulus runs in sequences on the clock edges and drives the design 1 ps after them.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PINCONNECTEMPTY */

module tb_ring_writer;
  import lawu_pkg::*;

  localparam int K = RECORD_MAX_BLOCKS;
  localparam int BLOCK = RECORD_BLOCK_WORDS;

  localparam int KIND_DATA    = 0;
  localparam int KIND_HEADER  = 1;
  localparam int KIND_TRAILER = 2;
  localparam int KIND_TRIGGER = 3;

  localparam int END_STOP       = 1;
  localparam int END_INVALID    = 3;
  localparam int END_CLOCK_LOSS = 8;
  localparam int END_TRIGGER    = 10;

  localparam int SOURCE_CLOCK_LOSS = 3;
  localparam int SOURCE_HOST       = 4;
  localparam int SOURCE_INVALID    = 5;

  // Clocks with unrelated phases
  logic clk_sample = 1'b0;
  logic clk_sdram = 1'b0;

  initial begin
    #3_100;
    forever #6_250 clk_sample = !clk_sample;
  end

  initial begin
    #1_300;
    forever #3_750 clk_sdram = !clk_sdram;
  end

  logic reset_request = 1'b1;
  logic rst_sample_n, rst_sdram_n;

  reset_sync u_rst_sample (.clk(clk_sample), .arst_n(!reset_request), .rst_n(rst_sample_n));
  reset_sync u_rst_sdram (.clk(clk_sdram), .arst_n(!reset_request), .rst_n(rst_sdram_n));

  // FIFO write side, driven here in place of the packer
  logic        fifo_write = 1'b0;
  logic [35:0] fifo_entry = '0;
  logic        fifo_ready_wr, fifo_full, fifo_read, fifo_ready_rd;
  logic [35:0] fifo_rd_data;
  logic [9:0]  fifo_used;
  logic        writer_halt;
  logic [3:0]  writer_reason;
  logic        clock_lost = 1'b0;

  record_fifo u_fifo (
    .wr_clk(clk_sample), .wr_rst_n(rst_sample_n), .wr_en(fifo_write),
    .wr_data(fifo_entry), .wr_ready(fifo_ready_wr), .wr_full(fifo_full),
    .rd_clk(clk_sdram), .rd_rst_n(rst_sdram_n), .rd_en(fifo_read),
    .rd_data(fifo_rd_data), .rd_ready(fifo_ready_rd), .rd_used(fifo_used)
  );

  // SDRAM register port
  logic        sd_strobe = 1'b0;
  logic [15:0] sd_address = '0;
  logic        sd_wait, sd_hit;
  logic [31:0] sd_rdata;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller u_controller (
    .clk(clk_sdram), .rst_n(rst_sdram_n),
    .strobe(sd_strobe), .write(1'b0), .address(sd_address), .wdata(32'd0),
    .wait_request(sd_wait), .hit(sd_hit), .rdata(sd_rdata),
    .fifo_read(fifo_read), .fifo_data(fifo_rd_data), .fifo_ready(fifo_ready_rd),
    .fifo_used(fifo_used),
    .writer_halt(writer_halt), .writer_reason(writer_reason), .packer_clear(1'b0),
    .clock_lost(clock_lost),
    .readout_active(1'b0), .read_request(1'b0), .read_address(24'd0),
    .read_grant(), .read_valid(), .read_data(),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  sdram_model model (
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // ------------------------------------------------------------------------------------------
  // Checks

  int    failures = 0;
  int    scenario_failures = 0;
  string scenario = "";
  logic  inject_fault = 1'b0;

  task automatic fail(input string text);
    $display("ERROR %s: %s", scenario, text);
    failures++;
    scenario_failures++;
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    scenario_failures = 0;
  endtask

  task automatic end_scenario(input string detail);
    if (scenario_failures == 0) $display("ok   %-30s %s", scenario, detail);
    else $display("FAIL %-30s %0d errors", scenario, scenario_failures);
  endtask

  task automatic after_sample_edge();
    @(posedge clk_sample);
    #1;
  endtask

  task automatic after_sdram_edge();
    @(posedge clk_sdram);
    #1;
  endtask

  task automatic sdram_read(input logic [15:0] address, output logic [31:0] rdata);
    after_sdram_edge();
    sd_strobe <= 1'b1;
    sd_address <= address;
    after_sdram_edge();
    sd_strobe <= 1'b0;
    after_sdram_edge();
    if (!sd_hit) fail($sformatf("no hit at %h", address));
    rdata = sd_rdata;
  endtask

  // Entries
  task automatic push(input int kind, input logic block_start, input logic flag, input logic [31:0] word);
    after_sample_edge();
    while (fifo_full || !fifo_ready_wr) after_sample_edge();
    fifo_write <= 1'b1;
    fifo_entry <= {flag, 2'(kind), block_start, word};
    after_sample_edge();
    fifo_write <= 1'b0;
  endtask

  // Data words at one entry per cycle while the FIFO has room, for the whole lap
  task automatic stream(input int record, input longint first, input longint count);
    longint w;
    w = first;
    after_sample_edge();
    while (w < first + count) begin
      fifo_write <= !fifo_full;
      fifo_entry <= {1'b0, 2'(KIND_DATA), w % BLOCK == 0, data_word(record, w)};
      if (!fifo_full) w++;
      after_sample_edge();
    end
    fifo_write <= 1'b0;
  endtask

  // Data word w of record r, unique across the records of this testbench
  function automatic logic [31:0] data_word(input int record, input longint w);
    return {4'(record), 28'(w * 32'h9E37 + 32'h1234)};
  endfunction

  localparam logic [63:0] START_BSN = 64'h0000_0012_FFFF_FFF0;
  localparam logic [31:0] START_P   = 32'h0400_0000;

  task automatic header(input logic ring, input logic loss_mask);
    push(KIND_HEADER, 1'b0, ring, START_BSN[31:0]);
    push(KIND_HEADER, 1'b0, loss_mask, START_BSN[63:32]);
    push(KIND_HEADER, 1'b0, 1'b0, START_P);
  endtask

  task automatic data(input int record, input longint first, input longint count);
    for (longint w = first; w < first + count; w++)
      push(KIND_DATA, w % BLOCK == 0, 1'b0, data_word(record, w));
  endtask

  // The block first and the source second
  task automatic trigger(input int source, input logic [31:0] block);
    push(KIND_TRIGGER, 1'b0, 1'b0, block);
    push(KIND_TRIGGER, 1'b0, 1'b0, 32'(source));
  endtask

  // Nine trailer entries, the reason first; the slip BSN pair is 0xA5A5_000n
  function automatic logic [31:0] trailer_word(input int index);
    return 32'hA5A5_0000 + 32'(index);
  endfunction

  task automatic trailer(input int reason);
    push(KIND_TRAILER, 1'b0, 1'b0, 32'(reason));
    for (int index = 1; index < 9; index++) push(KIND_TRAILER, 1'b0, 1'b0, trailer_word(index));
  endtask

  task automatic wait_writer_idle(input int limit_cycles);
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      repeat (20) @(posedge clk_sdram);
      waited += 23;
      sdram_read(REG_SDRAM_STATUS, status);
    end while (status[SDRAM_STATUS_WRITING_LSB] && waited < limit_cycles);
    if (status[SDRAM_STATUS_WRITING_LSB]) fail("descriptor never completed");
  endtask

  task automatic wait_halt(input logic level);
    int waited;
    waited = 0;
    while (writer_halt !== level && waited < 20_000) begin
      after_sdram_edge();
      waited++;
    end
    if (writer_halt !== level) fail($sformatf("writer_halt never went to %0d", level));
  endtask

  task automatic clear_area();
    for (int word = 0; word < 16 + BLOCK * 8; word++) model.memory[word] = 32'hC0DE_0000 ^ word;
    for (int word = (1 << 24) - BLOCK * 4; word < (1 << 24); word++) model.memory[word] = 32'hC0DE_0000 ^ word;
  endtask

  // Data word w of the record lies at 16 + (w mod 48 K)
  function automatic int ring_address(input longint w);
    return 16 + int'(w % (longint'(BLOCK) * K));
  endfunction

  task automatic check_data(input int record, input longint first, input longint count);
    int bad;
    bad = 0;
    if (inject_fault) model.memory[ring_address(first + count / 2)] ^= 32'h0000_0100;
    for (longint w = first; w < first + count; w++) begin
      if (model.memory[ring_address(w)] !== data_word(record, w)) begin
        if (bad < 4)
          fail($sformatf("data word %0d at %h is %h, expected %h", w, ring_address(w),
                         model.memory[ring_address(w)], data_word(record, w)));
        bad++;
      end
    end
    if (bad > 4) fail($sformatf("%0d data words differ", bad));
  endtask

  // expected[word] of the descriptor, X where the word is not checked
  task automatic check_descriptor(input logic [31:0] expected [16]);
    logic [31:0] value;
    for (int word = 0; word < 16; word++) begin
      if (expected[word] !== 32'hxxxx_xxxx && model.memory[word] !== expected[word])
        fail($sformatf("descriptor word %0d is %h, expected %h", word, model.memory[word], expected[word]));
    end
    repeat (20) @(posedge clk_sdram);
    for (int word = 0; word < 16; word++) begin
      sdram_read(16'(REG_RECORD_DESCRIPTOR + word), value);
      if (value !== model.memory[word])
        fail($sformatf("RECORD_DESCRIPTOR word %0d reads %h, the SDRAM holds %h", word, value, model.memory[word]));
    end
    if (model.errors != 0) fail($sformatf("%0d SDRAM timing errors", model.errors));
  endtask

  function automatic void expect_common(output logic [31:0] expected [16], input logic ring,
                                        input int reason, input int source, input logic wrap,
                                        input logic own_end);
    for (int word = 0; word < 16; word++) expected[word] = 'x;
    expected[0] = 32'h4C52_4543;
    expected[1] = ring ? 32'h0000_0101 : 32'h0000_0100;
    expected[2] = 32'(reason) | (32'(source) << 8) | (32'(ring) << 16) | (32'(wrap) << 17);
    expected[3] = START_BSN[31:0];
    expected[4] = START_BSN[63:32];
    expected[13] = START_P;
    for (int word = 7; word < 16; word++) begin
      if (word == 13 || (ring && (word == 10 || word == 11))) continue;
      expected[word] = own_end ? 32'hFFFF_FFFF : trailer_word(word < 13 ? word - 6 : word - 7);
    end
  endfunction

  // A clock loss once the data are written, then the trailer that the packer sends when the
  // clock is back, which lets the writer leave its halt
  task automatic lose_clock();
    repeat (300) @(posedge clk_sdram);
    clock_lost = 1'b1;
    wait_halt(1'b1);
    wait_writer_idle(20_000);
    clock_lost = 1'b0;
    trailer(END_CLOCK_LOSS);
    wait_halt(1'b0);
  endtask

  // Jump the writer to block j of the record, as if j blocks had been written, so that a
  // short run reaches the wrap. Only done between the header and the first data word, when
  // no burst is staged or running.
  task automatic jump_to_block(input int j);
    @(negedge clk_sdram);
    u_controller.u_engine.burst_address = 21'(2 + 6 * j);
    u_controller.u_engine.block_start = 21'(2 + 6 * j);
    u_controller.u_engine.following_block = 21'(2 + 6 * ((j + 1) % K));
    u_controller.u_engine.words_written = 24'(BLOCK * j);
    u_controller.u_engine.blocks_written = 32'(j);
    u_controller.u_engine.writer_block = 32'(j - 1);
    u_controller.u_engine.block_seen = 1'b1;
    u_controller.u_engine.newest_bsn = START_BSN + 64'(j - 1);
    u_controller.u_engine.block_touched = 1'b1;
  endtask

  // ------------------------------------------------------------------------------------------

  logic [31:0] expected [16];
  logic [31:0] value;
  longint      written;

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    model.quiet = 0;

    #200_000;
    reset_request = 1'b0;

    begin_scenario("power-up");
    do begin
      repeat (500) @(posedge clk_sdram);
      sdram_read(REG_SDRAM_STATUS, value);
    end while (!value[SDRAM_STATUS_INITIALIZED_LSB] && $time < 200_000_000);
    if (!value[SDRAM_STATUS_INITIALIZED_LSB]) fail("SDRAM never initialized");
    end_scenario($sformatf("initialized after %0t ps", $time));

    // A host trigger in block 2, the record ended by its count three blocks later
    begin_scenario("ring, host trigger");
    clear_area();
    header(1'b1, 1'b0);
    data(1, 0, 2 * BLOCK + 5);
    push(KIND_TRIGGER, 1'b0, 1'b0, 32'd2);
    data(1, 2 * BLOCK + 5, 3);
    push(KIND_TRIGGER, 1'b0, 1'b0, 32'(SOURCE_HOST));
    data(1, 2 * BLOCK + 8, 3 * BLOCK - 8);
    trailer(END_TRIGGER);
    wait_writer_idle(20_000);
    expect_common(expected, 1'b1, END_TRIGGER, SOURCE_HOST, 1'b0, 1'b0);
    expected[5] = 32'd5;
    expected[6] = 32'(5 * BLOCK);
    expected[10] = 32'd2;
    expected[11] = 32'd16;
    check_descriptor(expected);
    check_data(1, 0, 5 * BLOCK);
    end_scenario("5 blocks, trigger block 2 with data words inside the pair, oldest at 16");

    // Trigger entries in a linear record are dropped and never staged
    begin_scenario("linear, trigger entries");
    clear_area();
    header(1'b0, 1'b1);
    data(2, 0, BLOCK + 8);
    trigger(SOURCE_HOST, 32'd1);
    data(2, BLOCK + 8, BLOCK - 8);
    trailer(END_STOP);
    wait_writer_idle(20_000);
    expect_common(expected, 1'b0, END_STOP, 0, 1'b0, 1'b0);
    expected[5] = 32'd2;
    expected[6] = 32'(2 * BLOCK);
    check_descriptor(expected);
    check_data(2, 0, 2 * BLOCK);
    end_scenario("2 blocks, linear descriptor");

    // Over the top of the space and on into the head of the ring, cut inside a block by an
    // invalid set. The row change at the last burst shows the ring before the wrap.
    begin_scenario("ring wrap, cut in a block");
    clear_area();
    header(1'b1, 1'b1);
    repeat (100) @(posedge clk_sdram);
    jump_to_block(K - 2);
    data(3, longint'(BLOCK) * (K - 2), 2 * BLOCK);
    repeat (200) @(posedge clk_sdram);
    if (model.memory[6] !== 32'(BLOCK * K) || model.memory[2] !== 32'h0001_0000)
      fail($sformatf("row change at the top wrote words 2 and 6 as %h and %0d", model.memory[2], model.memory[6]));
    data(3, longint'(BLOCK) * K, BLOCK + 24);
    trigger(SOURCE_INVALID, 32'(K + 1));
    trailer(END_INVALID);
    wait_writer_idle(20_000);
    expect_common(expected, 1'b1, END_INVALID, SOURCE_INVALID, 1'b1, 1'b0);
    expected[5] = 32'(K + 1);
    expected[6] = 32'(BLOCK * (K - 1) + 24);
    expected[10] = 32'(K + 1);
    expected[11] = 32'(16 + 2 * BLOCK);
    check_descriptor(expected);
    written = longint'(BLOCK) * K + BLOCK + 24;
    check_data(3, written - (BLOCK * 3 + 24), BLOCK * 3 + 24);
    end_scenario($sformatf("%0d words written, %0d kept from %0d", written, BLOCK * (K - 1) + 24, 16 + 2 * BLOCK));

    // Whole blocks past the wrap, ended by the writer's own clock loss trigger
    begin_scenario("ring wrap, clock loss");
    clear_area();
    header(1'b1, 1'b1);
    repeat (100) @(posedge clk_sdram);
    jump_to_block(K - 1);
    data(4, longint'(BLOCK) * (K - 1), 3 * BLOCK);
    lose_clock();
    expect_common(expected, 1'b1, END_CLOCK_LOSS, SOURCE_CLOCK_LOSS, 1'b1, 1'b1);
    expected[5] = 32'(K + 2);
    expected[6] = 32'(BLOCK * K);
    expected[10] = 32'(K + 1);
    expected[11] = 32'(16 + 2 * BLOCK);
    {expected[15], expected[14]} = START_BSN + 64'(K + 1);
    check_descriptor(expected);
    check_data(4, longint'(BLOCK) * (K - 1), 3 * BLOCK);
    end_scenario($sformatf("writer_reason %0d, trigger block %0d, oldest at %0d", writer_reason, K + 1, 16 + 2 * BLOCK));

    // The clock loss takes no trigger when mask bit 6 is clear, and the block entry of a pair
    // cut by the end leaves no trigger either
    begin_scenario("ring, clock loss unmasked");
    clear_area();
    header(1'b1, 1'b0);
    data(5, 0, 2 * BLOCK + 16);
    push(KIND_TRIGGER, 1'b0, 1'b0, 32'd2);
    lose_clock();
    expect_common(expected, 1'b1, END_CLOCK_LOSS, 0, 1'b0, 1'b1);
    expected[5] = 32'd2;
    expected[6] = 32'(2 * BLOCK + 16);
    expected[10] = 32'hFFFF_FFFF;
    expected[11] = 32'd16;
    {expected[15], expected[14]} = START_BSN + 64'd2;
    check_descriptor(expected);
    check_data(5, 0, 2 * BLOCK + 16);
    end_scenario("no trigger after half a pair, 112 words from 16, end BSN of block 2");

    // A whole lap and a part block more without the jump, outside CI (+lap)
    if ($test$plusargs("lap")) begin
      begin_scenario("ring lap");
      clear_area();
      header(1'b1, 1'b0);
      written = longint'(BLOCK) * (K + 1) + 24;
      stream(6, 0, written);
      trigger(SOURCE_INVALID, 32'(K + 1));
      trailer(END_INVALID);
      wait_writer_idle(100_000);
      expect_common(expected, 1'b1, END_INVALID, SOURCE_INVALID, 1'b1, 1'b0);
      expected[5] = 32'(K + 1);
      expected[6] = 32'(BLOCK * (K - 1) + 24);
      expected[10] = 32'(K + 1);
      expected[11] = 32'(16 + 2 * BLOCK);
      check_descriptor(expected);
      check_data(6, written - (longint'(BLOCK) * (K - 1) + 24), longint'(BLOCK) * (K - 1) + 24);
      end_scenario($sformatf("%0d words written, %0d kept from %0d", written, BLOCK * (K - 1) + 24, 16 + 2 * BLOCK));
    end

    if (failures == 0) $display("PASS tb_ring_writer");
    else $display("FAIL tb_ring_writer: %0d errors", failures);
    $finish;
  end

  initial begin
    #2_000_000_000;
    if ($test$plusargs("lap")) #1_000_000_000_000;
    $display("FAIL tb_ring_writer: time-out");
    $finish;
  end

endmodule
