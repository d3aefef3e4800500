// Ring mode of the record path: packer, record FIFO, SDRAM controller, readout engine and the
// SDRAM model
`timescale 1ps/1ps
// Stimulus runs in sequences on the clock edges and drives the design 1 ps after them.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PINCONNECTEMPTY */

module tb_ring;
  import lawu_pkg::*;

  // Clocks with unrelated phases
  logic clk_sample = 1'b0;
  logic clk_sdram = 1'b0;

  logic sample_clock_on = 1'b1;

  initial begin
    #3_100;
    forever begin
      #6_250;
      if (sample_clock_on || clk_sample) clk_sample = !clk_sample;
    end
  end

  initial begin
    #1_300;
    forever #3_750 clk_sdram = !clk_sdram;
  end

  // Resets, each domain alone, and the record FIFO pair that follows both
  logic sample_request = 1'b1;
  logic sdram_request = 1'b1;
  logic rst_sample_n, rst_sdram_n, rst_record_sample_n, rst_record_sdram_n;
  wire  record_up = !sample_request && !sdram_request;

  reset_sync u_rst_sample (.clk(clk_sample), .arst_n(!sample_request), .rst_n(rst_sample_n));
  reset_sync u_rst_sdram (.clk(clk_sdram), .arst_n(!sdram_request), .rst_n(rst_sdram_n));
  reset_sync u_rst_record_sample (.clk(clk_sample), .arst_n(record_up), .rst_n(rst_record_sample_n));
  reset_sync u_rst_record_sdram (.clk(clk_sdram), .arst_n(record_up), .rst_n(rst_record_sdram_n));

  // Sample register port
  logic        reg_strobe = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_hit, reg_ready;
  logic [31:0] reg_rdata;

  // SDRAM register port
  logic        sd_strobe = 1'b0;
  logic        sd_write = 1'b0;
  logic [15:0] sd_address = '0;
  logic [31:0] sd_wdata = '0;
  logic        sd_wait, sd_hit;
  logic [31:0] sd_rdata;

  // Set stream
  logic                   set_strobe = 1'b0;
  logic [15:0]            set_tag = '0;
  logic                   set_ok = 1'b0;
  logic [SLOTS-1:0]       slot_valid = '0;
  logic [SLOTS-1:0][1:0]  slot_symbol = '0;
  logic                   set_block_start = 1'b0;
  logic                   set_sync = 1'b0;
  logic [63:0]            set_bsn = '0;
  logic [15:0]            bnd_tag = '0;
  logic [NCO_B_W-1:0]     nco_b = '0;
  logic [NCO_P_W-1:0]     nco_p = '0;
  logic [31:0]            slip_count = '0;
  logic [31:0]            defer_count = '0;

  // Between the units
  logic        fifo_write, fifo_ready_wr, fifo_full, fifo_read, fifo_ready_rd;
  logic [35:0] packer_data, fifo_rd_data;
  logic [9:0]  fifo_used;
  logic        writer_halt, readout_clear;
  logic [3:0]  writer_reason;
  logic        readout_active;
  logic        clock_lost = 1'b0;
  logic        lock_loss = 1'b0;

  // Readout engine on the controller's read port, with a sink that takes every word
  logic        command_valid = 1'b0;
  logic [23:0] command_address = '0;
  logic [15:0] command_pages = '0;
  logic        command_answer, readout_write;
  logic [31:0] readout_word;
  logic        read_request, read_grant, read_valid;
  logic [23:0] read_address;
  logic [31:0] read_data;

  readout_engine u_readout (
    .clk(clk_sdram), .rst_n(rst_sdram_n),
    .command_valid(command_valid), .command_address(command_address),
    .command_pages(command_pages), .command_answer(command_answer),
    .fifo_write(readout_write), .fifo_data(readout_word), .fifo_ready(1'b1), .fifo_used('0),
    .readout_active(readout_active), .read_request(read_request), .read_address(read_address),
    .read_grant(read_grant), .read_valid(read_valid), .read_data(read_data)
  );

  logic [31:0] readout_words [$];

  always @(posedge clk_sdram) if (readout_write) readout_words.push_back(readout_word);

  record_packer u_packer (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .reg_strobe(reg_strobe), .reg_cancel(1'b0), .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_hit(reg_hit), .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .set_strobe(set_strobe), .set_tag(set_tag), .set_ok(set_ok), .slot_valid(slot_valid),
    .slot_symbol(slot_symbol), .set_block_start(set_block_start), .set_sync(set_sync),
    .set_bsn(set_bsn), .bnd_tag(bnd_tag), .nco_b(nco_b), .nco_p(nco_p),
    .slip_count(slip_count), .defer_count(defer_count),
    .fifo_write(fifo_write), .fifo_data(packer_data), .fifo_ready(fifo_ready_wr),
    .fifo_full(fifo_full), .lock_loss(lock_loss),
    .writer_halt(writer_halt), .writer_reason(writer_reason),
    .readout_active(readout_active), .readout_clear(readout_clear)
  );

  record_fifo u_fifo (
    .wr_clk(clk_sample), .wr_rst_n(rst_record_sample_n), .wr_en(fifo_write),
    .wr_data(packer_data), .wr_ready(fifo_ready_wr), .wr_full(fifo_full),
    .rd_clk(clk_sdram), .rd_rst_n(rst_record_sdram_n), .rd_en(fifo_read),
    .rd_data(fifo_rd_data), .rd_ready(fifo_ready_rd), .rd_used(fifo_used)
  );

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller u_controller (
    .clk(clk_sdram), .rst_n(rst_sdram_n),
    .strobe(sd_strobe), .write(sd_write), .address(sd_address), .wdata(sd_wdata),
    .wait_request(sd_wait), .hit(sd_hit), .rdata(sd_rdata),
    .fifo_read(fifo_read), .fifo_data(fifo_rd_data), .fifo_ready(fifo_ready_rd),
    .fifo_used(fifo_used),
    .writer_halt(writer_halt), .writer_reason(writer_reason), .packer_clear(readout_clear),
    .clock_lost(clock_lost),
    .readout_active(readout_active), .read_request(read_request), .read_address(read_address),
    .read_grant(read_grant), .read_valid(read_valid), .read_data(read_data),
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
  // Set stream and its reference

  localparam int MAX_SETS = 1 << 20;
  localparam int SYNC_PERIOD = 4;
  localparam logic [63:0] FIRST_BSN = 64'h0000_0012_FFFF_FFF0;

  logic [63:0]        ref_bsn [MAX_SETS];
  logic               ref_block_start [MAX_SETS];
  logic               ref_sync [MAX_SETS];
  logic               ref_ok [MAX_SETS];
  logic               ref_strobe [MAX_SETS];

  // Events planned by the scenarios, by set number
  int          plan_invalid = -1;
  int          plan_strobe_low = -1;
  int          plan_lock_loss = -1;

  int          set_number = 0;
  int          block_position = 0;
  longint      block_count = 0;
  logic [63:0] bsn = FIRST_BSN;
  int          slips_total = 0;
  int          defers_total = 0;
  logic        stream_on = 1'b0;

  // Block numbers and faults are kept for the last MAX_SETS sets, everything else of a set
  // follows from its number, so a record of any length can be checked
  function automatic int ring(input int n);
    return n & (MAX_SETS - 1);
  endfunction

  function automatic logic [31:0] mix(input int n, input int field);
    logic [63:0] x;
    x = (64'(n) * 4 + 64'(field)) * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    return x[31:0] ^ x[63:32];
  endfunction

  // B in [-1, 17.2) samples, P between 3.98 and 16.2 samples
  function automatic logic [NCO_B_W-1:0] b_of(input int n);
    return NCO_B_W'(signed'(64'(mix(n, 0) % 32'd2308964352) - 64'd134217728));
  endfunction

  function automatic logic [NCO_P_W-1:0] p_of(input int n);
    return 32'd534186557 + (mix(n, 1) % 32'd1640140637);
  endfunction

  function automatic logic [3:0] valid_of(input int n);
    return 4'((1 << (int'(mix(n, 2) % 5))) - 1);
  endfunction

  // Symbols as driven, invalid slots included
  function automatic logic [7:0] raw_of(input int n);
    return mix(n, 2)[15:8];
  endfunction

  function automatic logic [7:0] symbols_of(input int n);
    logic [7:0] symbols;
    symbols = '0;
    for (int slot = 0; slot < 4; slot++)
      if (valid_of(n)[slot]) symbols[slot * 2 +: 2] = raw_of(n)[slot * 2 +: 2];
    return symbols;
  endfunction

  // Events only in the middle of a block, away from every record edge
  function automatic logic slip_of(input int n);
    return (n % 64) >= 16 && (n % 64) < 48 && mix(n, 3)[11:0] < 12'd40;
  endfunction

  function automatic logic defer_of(input int n);
    return (n % 64) >= 16 && (n % 64) < 48 && mix(n, 3)[27:16] < 12'd100;
  endfunction

  // Set n is broadcast in stream cycle n, its slot outputs stand SLOT_LATENCY cycles later
  // and its slip and deferral show in the counts one cycle after the broadcast.
  task automatic make_set(input int n);
    logic block_start;

    ref_ok[ring(n)] = n != plan_invalid;
    ref_strobe[ring(n)] = n != plan_strobe_low;
    block_start = block_position == 0;
    if (block_start) begin
      if (block_count > 0) bsn = bsn + 1;
      block_count++;
    end
    ref_block_start[ring(n)] = block_start;
    ref_sync[ring(n)] = block_start && ((block_count - 1) % longint'(SYNC_PERIOD) == 0);
    ref_bsn[ring(n)] = bsn;
    block_position++;
    if (block_position == 64) block_position = 0;
  endtask

  // Stream signals for cycle n
  always @(posedge clk_sample) begin
    if (stream_on) begin
      automatic int n = set_number;
      automatic int s = n - SLOT_LATENCY;
      make_set(n);
      bnd_tag <= 16'(n);
      nco_b <= b_of(n);
      nco_p <= p_of(n);
      if (n > 0) begin
        if (slip_of(n - 1)) slips_total++;
        if (defer_of(n - 1)) defers_total++;
      end
      slip_count <= 32'(slips_total);
      defer_count <= 32'(defers_total);
      if (s >= 0) begin
        set_strobe <= ref_strobe[ring(s)];
        set_tag <= 16'(s);
        set_ok <= ref_ok[ring(s)];
        slot_valid <= valid_of(s);
        for (int slot = 0; slot < 4; slot++)
          slot_symbol[slot] <= raw_of(s)[slot * 2 +: 2];
        set_block_start <= ref_block_start[ring(s)];
        set_sync <= ref_sync[ring(s)];
        set_bsn <= ref_bsn[ring(s)];
        lock_loss <= s == plan_lock_loss;
      end
      set_number <= n + 1;
    end
  end

  // Most recent sync block at the slot outputs
  int last_sync_set = -1;

  always @(posedge clk_sample) begin
    if (stream_on && slot_set() >= 0 && ref_block_start[ring(slot_set())] && ref_sync[ring(slot_set())])
      last_sync_set = slot_set();
  end

  // The set now at the slot outputs
  function automatic int slot_set();
    return set_number - 1 - SLOT_LATENCY;
  endfunction

  // Entry and words of a record that starts at set first
  // The recorded phase keeps bits 32:17 of B, and B stays inside them
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [23:0] entry(input int n);
    logic [NCO_B_W-1:0] b;
    b = b_of(n);
    return {b[17 +: RECORD_PHASE_W], symbols_of(n)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] record_word(input int first, input int w);
    logic [95:0] group;
    int base;
    base = first + (w / 3) * 4;
    group = {entry(base + 3), entry(base + 2), entry(base + 1), entry(base)};
    return group[(w % 3) * 32 +: 32];
  endfunction

  // ------------------------------------------------------------------------------------------
  // Register access

  int failures = 0;
  int scenario_failures = 0;
  string scenario = "";
  logic inject_fault = 1'b0;

  task automatic fail(input string text);
    $display("ERROR %s: %s", scenario, text);
    failures++;
    scenario_failures++;
  endtask

  // Drive and sample 1 ps after the edge. Verilator 5.046 can let a flop see a testbench
  // assignment made at its own edge, and the coverage build did so for reg_strobe while
  // the read mux still held the previous address, so every read returned the one before.
  task automatic after_sample_edge();
    @(posedge clk_sample);
    #1;
  endtask

  task automatic after_sdram_edge();
    @(posedge clk_sdram);
    #1;
  endtask

  // With at_set the strobe meets that set at the slot outputs
  task automatic sample_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, input int at_set = -1);
    int waited;
    after_sample_edge();
    while (at_set >= 0 && slot_set() < at_set) after_sample_edge();
    if (at_set >= 0 && slot_set() != at_set) fail($sformatf("set %0d passed before the write", at_set));
    reg_strobe <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_wdata <= wdata;
    after_sample_edge();
    if (!reg_hit) fail($sformatf("no hit at %h", address));
    reg_strobe <= 1'b0;
    waited = 0;
    rdata = '0;
    while (!reg_ready && waited < 20) begin
      after_sample_edge();
      waited++;
    end
    if (!reg_ready) fail($sformatf("no ready at %h", address));
    else rdata = reg_rdata;
  endtask

  task automatic sample_read(input logic [15:0] address, output logic [31:0] rdata);
    sample_access(1'b0, address, '0, rdata);
  endtask

  logic [31:0] write_answer;

  task automatic sample_write(input logic [15:0] address, input logic [31:0] wdata, input int at_set = -1);
    sample_access(1'b1, address, wdata, write_answer, at_set);
    if (write_answer !== 32'd0) fail($sformatf("write answered with data %h", write_answer));
  endtask

  task automatic sdram_read(input logic [15:0] address, output logic [31:0] rdata);
    after_sdram_edge();
    if (sd_wait) fail("wait_request high");
    sd_strobe <= 1'b1;
    sd_write <= 1'b0;
    sd_address <= address;
    after_sdram_edge();
    sd_strobe <= 1'b0;
    after_sdram_edge();
    if (!sd_hit) fail($sformatf("no hit at %h", address));
    rdata = sd_rdata;
  endtask

  task automatic wait_sample(input int cycles);
    repeat (cycles) @(posedge clk_sample);
  endtask

  // Wait until the set at the slot outputs is n
  task automatic wait_slot_set(input int n);
    while (slot_set() < n) @(posedge clk_sample);
  endtask

  // Next block start with a sync after set n
  function automatic int next_sync_after(input int n);
    int candidate;
    candidate = n + 1;
    while (!(ref_block_start[ring(candidate)] && ref_sync[ring(candidate)])) candidate++;
    return candidate;
  endfunction

  // ------------------------------------------------------------------------------------------
  // Ring checks

  localparam int K = RECORD_MAX_BLOCKS;
  localparam int RING_WORDS = RECORD_BLOCK_WORDS * RECORD_MAX_BLOCKS;

  localparam int END_STOP        = 1;
  localparam int END_INVALID     = 3;
  localparam int END_RUN_CLEARED = 4;
  localparam int END_OVERFLOW    = 6;
  localparam int END_CLOCK_LOSS  = 8;
  localparam int END_RESET       = 9;
  localparam int END_TRIGGER     = 10;

  localparam int SOURCE_NONE        = 0;
  localparam int SOURCE_LOCK_LOSS   = 1;
  localparam int SOURCE_SLIP        = 2;
  localparam int SOURCE_CLOCK_LOSS  = 3;
  localparam int SOURCE_HOST        = 4;
  localparam int SOURCE_INVALID     = 5;
  localparam int SOURCE_RUN_CLEARED = 6;

  localparam int MASK_LOCK_LOSS  = 1 << 4;
  localparam int MASK_SLIP       = 1 << 5;
  localparam int MASK_CLOCK_LOSS = 1 << 6;
  localparam int MASK_HOST       = 1 << 7;

  localparam logic [31:0] NO_TRIGGER = 32'hFFFF_FFFF;
  localparam longint WRITER_BLOCK = -2;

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

  // The stream has no gap in its block numbers, so the BSN of any set follows from its number
  function automatic logic [63:0] bsn_of(input int n);
    return FIRST_BSN + 64'(n / 64);
  endfunction

  // SDRAM address of data word w of a ring record
  function automatic int ring_address(input longint w);
    return 16 + int'(w % longint'(RING_WORDS));
  endfunction

  // Words kept and oldest block address after W data words written (Space)
  function automatic longint kept_of(input longint written);
    if (written <= longint'(RING_WORDS)) return written;
    if (written % 48 == 0) return longint'(RING_WORDS);
    return 48 * longint'(K - 1) + written % 48;
  endfunction

  function automatic int oldest_of(input longint written);
    if (written <= longint'(RING_WORDS)) return 16;
    if (written % 48 == 0) return 16 + 48 * int'((written / 48) % longint'(K));
    return 16 + 48 * int'(((written + 47) / 48) % longint'(K));
  endfunction

  // The record word that the writer left at an address after W words
  function automatic longint last_word_at(input int address, input longint written);
    longint w;
    w = longint'(address - 16);
    return w + longint'(RING_WORDS) * ((written - 1 - w) / longint'(RING_WORDS));
  endfunction

  // The kept words in the SDRAM, oldest first, against the record's words
  task automatic check_kept(input int first, input longint written);
    longint kept, start;
    int bad;
    kept = kept_of(written);
    start = written - kept;
    bad = 0;
    if (inject_fault) begin
      automatic int address = ring_address(start + 29);
      model.memory[address] = model.memory[address] ^ 32'h0000_0400;
    end
    for (longint w = start; w < written; w++) begin
      if (model.memory[ring_address(w)] !== record_word(first, int'(w))) begin
        if (bad < 5)
          fail($sformatf("data word %0d at %0d is %h, expected %h", w, ring_address(w),
                         model.memory[ring_address(w)], record_word(first, int'(w))));
        bad++;
      end
    end
    if (bad > 5) fail($sformatf("%0d data words differ", bad));
  endtask

  // The written count W follows from the end: whole bursts of the sets recorded
  function automatic longint written_of(input int first, input int end_set);
    return longint'(((end_set - first) * 3) / 4) / 8 * 8;
  endfunction

  // Descriptor and registers of an ended ring record.
  // end_set: the set that ended it, or -1 when the writer ended it at a point of its own;
  // trigger: T, or -1 with source 0; packer_source: what RECORD_TRIGGER reads.
  task automatic check_ring(input int first, input int end_set, input int reason, input int source,
                            input longint trigger, input int packer_source,
                            input logic writer_ended, input logic registers = 1'b1);
    logic [31:0] descriptor [16];
    logic [31:0] value;
    longint written, kept, touched;
    logic wrapped;
    logic [63:0] start_bsn, newest_bsn;
    int slips, defers;

    for (int word = 0; word < 16; word++) descriptor[word] = model.memory[word];
    start_bsn = bsn_of(first);
    kept = longint'(descriptor[6]);
    wrapped = descriptor[2][17];
    // W from the kept count: unwrapped W = kept, wrapped W is known only through the blocks
    written = wrapped ? 48 * longint'(descriptor[5]) + kept % 48 : kept;
    if (end_set >= 0 && !writer_ended && written != written_of(first, end_set))
      fail($sformatf("%0d data words written for sets %0d to %0d, expected %0d", written, first,
                     end_set, written_of(first, end_set)));
    if (wrapped != (written > longint'(RING_WORDS)))
      fail($sformatf("wrap bit %0d with %0d words written", wrapped, written));

    if (descriptor[0] !== 32'h4C52_4543) fail($sformatf("magic %h", descriptor[0]));
    if (descriptor[1] !== 32'h0000_0101) fail($sformatf("version %h, expected 0x101", descriptor[1]));
    if (descriptor[2] !== (32'(reason) | 32'(source) << 8 | 32'h0001_0000 | 32'(wrapped) << 17))
      fail($sformatf("end_reason word %h, expected reason %0d, source %0d, ring and wrap %0d", descriptor[2],
                     reason, source, wrapped));
    if ({descriptor[4], descriptor[3]} !== start_bsn)
      fail($sformatf("start BSN %h, expected %h", {descriptor[4], descriptor[3]}, start_bsn));
    if (descriptor[13] !== p_of(first)) fail($sformatf("start_p %h", descriptor[13]));
    if (kept % 8 != 0) fail($sformatf("words kept %0d not whole bursts", kept));
    if (descriptor[5] !== 32'(written / 48)) fail($sformatf("block count %0d for %0d words written", descriptor[5], written));
    if (kept != kept_of(written)) fail($sformatf("words kept %0d, expected %0d", kept, kept_of(written)));
    if (descriptor[11] !== 32'(oldest_of(written)))
      fail($sformatf("oldest_address %0d, expected %0d", descriptor[11], oldest_of(written)));
    touched = written / 48 + longint'(written % 48 != 0);
    // A writer's own CLOCK_LOSS trigger counts the block starts it took, one block more than
    // touched when the last block start came without a whole burst
    if (trigger == WRITER_BLOCK) trigger = longint'(descriptor[10]);
    if (source == SOURCE_CLOCK_LOSS && (trigger < touched - 1 || trigger > touched))
      fail($sformatf("trigger_block %0d of the writer with %0d blocks touched", trigger, touched));
    if (source != SOURCE_NONE && descriptor[10] !== 32'(trigger))
      fail($sformatf("trigger_block %0d, expected %0d", descriptor[10], trigger));
    if (source == SOURCE_NONE && reason == END_STOP && descriptor[10] !== NO_TRIGGER)
      fail($sformatf("trigger_block %h after a stop with no trigger", descriptor[10]));
    check_kept(first, written);

    // An end before the first burst leaves start_bsn
    newest_bsn = touched == 0 ? start_bsn : start_bsn + 64'(touched) - 64'd1;
    if (writer_ended) begin
      foreach (descriptor[word])
        if ((word == 7 || word == 8 || word == 9 || word == 12) && descriptor[word] !== 32'hFFFF_FFFF)
          fail($sformatf("trailer word %0d is %h after the writer ended the ring", word, descriptor[word]));
      if ({descriptor[15], descriptor[14]} !== newest_bsn)
        fail($sformatf("end BSN %h, expected the newest block with data %h", {descriptor[15], descriptor[14]}, newest_bsn));
    end else if (end_set >= 0) begin
      slips = 0;
      defers = 0;
      for (int n = first; n < end_set; n++) begin
        slips += int'(slip_of(n));
        defers += int'(defer_of(n));
      end
      if (descriptor[7] !== 32'(signed'(16'(NCO_B_W'($signed(b_of(end_set)) >>> 17)))))
        fail($sformatf("end_phase %h", descriptor[7]));
      if (descriptor[8] !== 32'(slips)) fail($sformatf("slip_count %0d, expected %0d", descriptor[8], slips));
      if (descriptor[9] !== 32'(defers)) fail($sformatf("defer_count %0d, expected %0d", descriptor[9], defers));
      if (descriptor[12] !== 32'd0) fail($sformatf("bsn_monitor %h", descriptor[12]));
      if ({descriptor[15], descriptor[14]} !== bsn_of(end_set))
        fail($sformatf("end BSN %h, expected %h", {descriptor[15], descriptor[14]}, bsn_of(end_set)));
    end

    if (!registers) return;

    // Registers
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd3 || value[11:8] !== 4'(reason))
      fail($sformatf("RECORD_STATUS %h, expected ended with reason %0d", value, reason));
    sample_read(REG_RECORD_TRIGGER, value);
    if (value !== (32'(packer_source) | 32'h100))
      fail($sformatf("RECORD_TRIGGER %h, expected source %0d in a ring", value, packer_source));
    sample_read(REG_RECORD_TRIGGER_BLOCK, value);
    if (value !== (packer_source == SOURCE_NONE ? NO_TRIGGER : 32'(trigger)))
      fail($sformatf("RECORD_TRIGGER_BLOCK %h, expected %0d", value, packer_source == SOURCE_NONE ? -1 : trigger));
    if (packer_source != SOURCE_NONE) begin
      sample_read(REG_RECORD_TRIGGER_BSN_LOW, value);
      if (value !== 32'(start_bsn + 64'(trigger))) fail($sformatf("RECORD_TRIGGER_BSN_LOW %h", value));
      sample_read(REG_RECORD_TRIGGER_BSN_HIGH, value);
      if (value !== (start_bsn + 64'(trigger)) >> 32) fail($sformatf("RECORD_TRIGGER_BSN_HIGH %h", value));
    end
    // RECORD_WORDS counts the words written modulo 2^24 in ring mode
    sdram_read(REG_RECORD_WORDS, value);
    if (value !== 32'(written % (1 << 24)))
      fail($sformatf("RECORD_WORDS %0d, %0d data words written", value, written));
    for (int word = 0; word < 16; word++) begin
      sdram_read(16'(REG_RECORD_DESCRIPTOR + word), value);
      if (value !== descriptor[word])
        fail($sformatf("RECORD_DESCRIPTOR word %0d reads %h, the SDRAM holds %h", word, value, descriptor[word]));
    end
    if (model.errors != 0) fail($sformatf("%0d SDRAM timing errors", model.errors));
  endtask

  // A readout of pages + 1 pages from address, in 32-bit words
  task automatic readout(input int address, input int pages);
    readout_words.delete();
    after_sdram_edge();
    command_valid <= 1'b1;
    command_address <= 24'(address);
    command_pages <= 16'(pages);
    after_sdram_edge();
    command_valid <= 1'b0;
    wait (readout_active);
    wait (!readout_active);
    repeat (10) after_sdram_edge();
    if (readout_words.size() != 256 * (pages + 1))
      fail($sformatf("readout of %0d pages gave %0d words", pages + 1, readout_words.size()));
  endtask

  // The host's readout of a ring: kept words from oldest_address, in record order
  task automatic read_ring(input int first);
    longint written, kept, start;
    int bad;
    written = model.memory[2][17] ? 48 * longint'(model.memory[5]) + longint'(model.memory[6]) % 48
                                  : longint'(model.memory[6]);
    kept = longint'(model.memory[6]);
    start = written - kept;
    if (kept == 0) return;
    readout(int'(model.memory[11]), int'((kept + 255) / 256) - 1);
    bad = 0;
    for (int index = 0; index < int'(kept) && index < readout_words.size(); index++) begin
      automatic logic [31:0] got = readout_words[index];
      automatic logic [31:0] expected = record_word(first, int'(start) + index);
      if (got !== expected) begin
        if (bad < 3)
          fail($sformatf("readout word %0d of the ring is %h, record word %0d is %h", index, got,
                         int'(start) + index, expected));
        bad++;
      end
    end
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    scenario_failures = 0;
  endtask

  task automatic end_scenario(input string detail);
    if (scenario_failures == 0) $display("ok   %-34s %s", scenario, detail);
    else $display("FAIL %-34s %0d errors", scenario, scenario_failures);
  endtask

  task automatic set_mode(input logic ring_mode, input int mask, input int post);
    sample_write(REG_RECORD_MODE, 32'(ring_mode) | 32'(mask));
    sample_write(REG_RECORD_POST_BLOCKS, 32'(post));
  endtask

  // Arm just after a sync block has passed, so the record starts with the next one
  task automatic arm(output int first);
    int sync_set;
    while (!(ref_block_start[ring(slot_set())] && ref_sync[ring(slot_set())])) @(posedge clk_sample);
    sync_set = slot_set();
    wait_sample(10);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    first = sync_set + SYNC_PERIOD * 64;
  endtask

  task automatic clear_record_area(input int blocks = 40);
    for (int word = 0; word < 16 + 48 * blocks; word++) model.memory[word] = 32'hC0DE_0000 ^ word;
  endtask

  task automatic host_trigger(input int at_set);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_TRIGGER_LSB), at_set);
  endtask

  task automatic host_stop(input int at_set = -1);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_STOP_LSB), at_set);
  endtask

  // First slip of a record from set first on
  function automatic int first_slip_from(input int first);
    int n = first;
    while (!slip_of(n)) n++;
    return n;
  endfunction

  // A set in the middle of block j of a record, away from the slips
  function automatic int quiet_set(input int first, input int j);
    return first + 64 * j + 52;
  endfunction

  // ------------------------------------------------------------------------------------------

  int          first, end_set, slip_set, loss_set, reset_set, expected_source, blocks;
  longint      trigger;
  logic [31:0] value, before_trigger, before_block;
  longint      refreshes_then;
  longint      time_at_start;

  // One ring ended by TRIGGER after a host trigger in block j, and its readout
  task automatic host_ring(input int j, input int post, input string detail);
    clear_record_area();
    set_mode(1'b1, MASK_HOST, post);
    arm(first);
    host_trigger(quiet_set(first, j));
    end_set = first + (j + post + 1) * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_HOST, j, SOURCE_HOST, 1'b0);
  endtask

  // Ring scenarios that reach the top of the space, outside CI
  task automatic wrap_scenarios();
    begin_scenario("wrap at a block boundary");
    set_mode(1'b1, MASK_LOCK_LOSS, 3);
    arm(first);
    plan_lock_loss = first + 64 * K;
    end_set = first + (K + 4) * 64;
    time_at_start = $time;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_LOCK_LOSS, K, SOURCE_LOCK_LOSS, 1'b0);
    readout((1 << 24) - 256, 1);
    for (int index = 0; index < 512 && index < readout_words.size(); index++) begin
      automatic int address = index < 256 ? (1 << 24) - 256 + index : 16 + index - 256;
      automatic longint word = last_word_at(address, longint'(48 * (K + 4)));
      if (readout_words[index] !== record_word(first, int'(word)))
        fail($sformatf("readout word %0d from address %0d is %h, record word %0d is %h", index, address,
                       readout_words[index], word, record_word(first, int'(word))));
    end
    readout(int'(model.memory[11]), 0);
    for (int index = 0; index < 256 && index < readout_words.size(); index++)
      if (readout_words[index] !== record_word(first, 48 * 4 + index))
        fail($sformatf("readout word %0d from the oldest block is %h", index, readout_words[index]));
    end_scenario($sformatf("%0d words kept from %0d, trigger block %0d at 16, %.1f ms simulated",
                           model.memory[6], model.memory[11], model.memory[10],
                           real'($time - time_at_start) / 1.0e9));

    begin_scenario("wrap with a cut block");
    plan_lock_loss = -1;
    set_mode(1'b1, 0, 1);
    arm(first);
    plan_invalid = first + (K + 2) * 64 + 30;
    wait_slot_set(plan_invalid + 100);
    wait_writer_idle(20_000);
    check_ring(first, plan_invalid, END_INVALID, SOURCE_INVALID, K + 2, SOURCE_INVALID, 1'b0);
    read_ring(first);
    plan_invalid = -1;
    end_scenario($sformatf("%0d words kept from %0d, %0d words in the cut block",
                           model.memory[6], model.memory[11], model.memory[6] % 48));

    // The largest post count still keeps the trigger's block
    begin_scenario("RECORD_POST_MAX after block 0");
    set_mode(1'b1, MASK_HOST, RECORD_POST_MAX);
    arm(first);
    host_trigger(quiet_set(first, 0));
    end_set = first + (RECORD_POST_MAX + 1) * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_HOST, 0, SOURCE_HOST, 1'b0);
    if (model.memory[16] !== record_word(first, 0)) fail("the trigger's block 0 was overwritten");
    end_scenario($sformatf("%0d words kept from %0d", model.memory[6], model.memory[11]));
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    for (int n = 0; n < MAX_SETS; n++) begin
      ref_block_start[ring(n)] = 1'b0;
      ref_sync[ring(n)] = 1'b0;
    end
    model.quiet = 0;

    #200_000;
    sample_request = 1'b0;
    sdram_request = 1'b0;
    @(posedge clk_sample);
    stream_on = 1'b1;

    begin_scenario("power-up");
    wait (u_controller.rst_n);
    do begin
      repeat (500) @(posedge clk_sdram);
      sdram_read(REG_SDRAM_STATUS, value);
    end while (!value[SDRAM_STATUS_INITIALIZED_LSB] && $time < 200_000_000);
    if (!value[SDRAM_STATUS_INITIALIZED_LSB]) fail("SDRAM never initialized");
    sample_read(REG_RECORD_TRIGGER_BLOCK, value);
    if (value !== NO_TRIGGER) fail($sformatf("RECORD_TRIGGER_BLOCK %h after reset", value));
    sample_read(REG_RECORD_POST_BLOCKS, value);
    if (value !== 32'd1024) fail($sformatf("RECORD_POST_BLOCKS %h after reset", value));
    end_scenario($sformatf("initialized after %0t ps", $time));

    if ($test$plusargs("wrap")) begin
      wrap_scenarios();
      if (failures == 0) $display("PASS tb_ring");
      else $display("FAIL tb_ring: %0d errors", failures);
      $finish;
    end

    // Each source, and the post count
    begin_scenario("host trigger");
    host_ring(3, 2, "");
    read_ring(first);
    end_scenario($sformatf("T 3, P 2: %0d words from %0d", model.memory[6], model.memory[11]));

    begin_scenario("lock loss trigger");
    clear_record_area();
    set_mode(1'b1, MASK_LOCK_LOSS, 1);
    arm(first);
    plan_lock_loss = first + 2 * 64 + 5;
    end_set = first + 4 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_LOCK_LOSS, 2, SOURCE_LOCK_LOSS, 1'b0);
    plan_lock_loss = -1;
    end_scenario($sformatf("lock_loss in set 5 of block 2, %0d words", model.memory[6]));

    begin_scenario("slip trigger");
    clear_record_area();
    set_mode(1'b1, MASK_SLIP, 0);
    arm(first);
    slip_set = first_slip_from(first);
    trigger = (slip_set - first) / 64;
    end_set = first + int'(trigger + 1) * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_SLIP, trigger, SOURCE_SLIP, 1'b0);
    end_scenario($sformatf("first slip in set %0d of the record, P 0", slip_set - first));

    // The mask: sources with their bit clear are ignored
    begin_scenario("mask");
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 1);
    arm(first);
    plan_lock_loss = first + 64 + 5;
    host_trigger(quiet_set(first, 3));
    end_set = first + 5 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_HOST, 3, SOURCE_HOST, 1'b0);
    clear_record_area();
    set_mode(1'b1, MASK_LOCK_LOSS | MASK_SLIP | MASK_CLOCK_LOSS, 1);
    arm(first);
    host_trigger(quiet_set(first, 0));
    plan_lock_loss = first + 2 * 64 + 5;
    slip_set = first_slip_from(first);
    trigger = (slip_set < plan_lock_loss ? slip_set - first : plan_lock_loss - first) / 64;
    expected_source = slip_set < plan_lock_loss ? SOURCE_SLIP : SOURCE_LOCK_LOSS;
    end_set = first + int'(trigger + 2) * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, expected_source, trigger, expected_source, 1'b0);
    plan_lock_loss = -1;
    end_scenario($sformatf("lock loss and slips ignored under bit 7, host ignored under bits 4 to 6 (source %0d)",
                           expected_source));

    begin_scenario("two sources in one set");
    clear_record_area();
    set_mode(1'b1, MASK_LOCK_LOSS | MASK_SLIP | MASK_HOST, 1);
    arm(first);
    slip_set = first_slip_from(first);
    plan_lock_loss = slip_set;
    trigger = (slip_set - first) / 64;
    end_set = first + int'(trigger + 2) * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_LOCK_LOSS, trigger, SOURCE_LOCK_LOSS, 1'b0);
    plan_lock_loss = -1;
    end_scenario($sformatf("slip and lock loss in set %0d", slip_set - first));

    begin_scenario("later trigger ignored");
    clear_record_area();
    set_mode(1'b1, MASK_HOST | MASK_LOCK_LOSS, 2);
    arm(first);
    host_trigger(quiet_set(first, 1));
    plan_lock_loss = first + 2 * 64 + 5;
    host_trigger(quiet_set(first, 3));
    end_set = first + 4 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_HOST, 1, SOURCE_HOST, 1'b0);
    plan_lock_loss = -1;
    end_scenario("host in block 1, lock loss in block 2 and host in block 3 ignored");

    // The count takes RECORD_POST_BLOCKS as it is at the trigger
    begin_scenario("post count written");
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 5);
    arm(first);
    sample_write(REG_RECORD_POST_BLOCKS, 32'd1, first + 20);
    host_trigger(quiet_set(first, 1));
    sample_write(REG_RECORD_POST_BLOCKS, 32'd20, quiet_set(first, 2));
    end_set = first + 3 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_HOST, 1, SOURCE_HOST, 1'b0);
    end_scenario("P 5 at the start, 1 at the trigger, 20 after it");

    begin_scenario("post maximum");
    foreach (post_writes[index]) begin
      sample_write(REG_RECORD_POST_BLOCKS, post_writes[index]);
      sample_read(REG_RECORD_POST_BLOCKS, value);
      if (value !== post_reads[index])
        fail($sformatf("RECORD_POST_BLOCKS %0d read as %0d, expected %0d", post_writes[index], value, post_reads[index]));
    end
    if (RECORD_POST_MAX != K - 1) fail($sformatf("RECORD_POST_MAX %0d", RECORD_POST_MAX));
    end_scenario("349,523 and 349,524 kept, larger values stored as 349,524");

    // Ends at once
    begin_scenario("invalid");
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 1);
    arm(first);
    plan_invalid = first + 2 * 64 + 30;
    wait_slot_set(plan_invalid + 100);
    wait_writer_idle(20_000);
    check_ring(first, plan_invalid, END_INVALID, SOURCE_INVALID, 2, SOURCE_INVALID, 1'b0);
    plan_invalid = -1;
    end_scenario($sformatf("cut in block 2 with %0d words", model.memory[6]));

    begin_scenario("run cleared");
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 1);
    arm(first);
    plan_strobe_low = first + 64 + 40;
    wait_slot_set(plan_strobe_low + 100);
    wait_writer_idle(20_000);
    check_ring(first, plan_strobe_low, END_RUN_CLEARED, SOURCE_RUN_CLEARED, 1, SOURCE_RUN_CLEARED, 1'b0);
    plan_strobe_low = -1;
    end_scenario($sformatf("cut in block 1 with %0d words", model.memory[6]));

    begin_scenario("invalid after a trigger");
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 10);
    arm(first);
    host_trigger(quiet_set(first, 1));
    plan_invalid = first + 3 * 64 + 10;
    wait_slot_set(plan_invalid + 100);
    wait_writer_idle(20_000);
    check_ring(first, plan_invalid, END_INVALID, SOURCE_HOST, 1, SOURCE_HOST, 1'b0);
    plan_invalid = -1;
    end_scenario("the host trigger's fields kept");

    begin_scenario("clock loss, mask bit 6 set");
    clock_loss_ring(MASK_CLOCK_LOSS | MASK_HOST, 3, -1, 1'b1);
    end_scenario($sformatf("T %0d from the writer's block starts", model.memory[10]));

    begin_scenario("clock loss, mask bit 6 clear");
    clock_loss_ring(MASK_HOST, 3, -1, 1'b1);
    end_scenario("source 0");

    begin_scenario("clock loss after a trigger");
    clock_loss_ring(MASK_CLOCK_LOSS | MASK_HOST, 3, 1, 1'b1);
    end_scenario("the host trigger's fields kept");

    begin_scenario("clock loss, clk_sample running");
    clock_loss_ring(MASK_CLOCK_LOSS | MASK_HOST, 2, -1, 1'b0);
    end_scenario("as a clk_reg reset ends a ring");

    // Requests that meet
    begin_scenario("host stop before any trigger");
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 1);
    arm(first);
    host_stop(first + 4 * 64 + 40);
    end_set = first + 5 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_STOP, SOURCE_NONE, -1, SOURCE_NONE, 1'b0);
    end_scenario($sformatf("%0d words from 16", model.memory[6]));

    begin_scenario("trigger at a stop's block start");
    clear_record_area();
    set_mode(1'b1, MASK_LOCK_LOSS, 0);
    arm(first);
    host_stop(first + 2 * 64 + 40);
    plan_lock_loss = first + 3 * 64;
    end_set = first + 3 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_STOP, SOURCE_NONE, -1, SOURCE_NONE, 1'b0);
    plan_lock_loss = -1;
    end_scenario("lock loss in the set that the stop ends at, not taken");

    begin_scenario("trigger and stop in one set");
    for (int post = 0; post < 3; post += 2) begin
      clear_record_area();
      set_mode(1'b1, MASK_HOST, post);
      arm(first);
      sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_TRIGGER_LSB | 1 << RECORD_CONTROL_STOP_LSB),
                   quiet_set(first, 2));
      end_set = first + 3 * 64;
      wait_slot_set(end_set + 100);
      wait_writer_idle(20_000);
      check_ring(first, end_set, post == 0 ? END_TRIGGER : END_STOP, SOURCE_HOST, 2, SOURCE_HOST, 1'b0);
    end
    end_scenario("TRIGGER with P 0, STOP with P 2, both at the next block start");

    begin_scenario("trigger during a refresh");
    clear_record_area();
    set_mode(1'b1, MASK_LOCK_LOSS, 1);
    arm(first);
    wait_slot_set(first + 64);
    refreshes_then = model.refreshes;
    while (model.refreshes == refreshes_then) @(posedge clk_sdram);
    loss_set = slot_set() + 2;
    plan_lock_loss = loss_set;
    trigger = (loss_set - first) / 64;
    end_set = first + int'(trigger + 2) * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_TRIGGER, SOURCE_LOCK_LOSS, trigger, SOURCE_LOCK_LOSS, 1'b0);
    plan_lock_loss = -1;
    end_scenario($sformatf("lock loss two sets after the refresh command, set %0d of the record", loss_set - first));

    begin_scenario("host trigger not allowed");
    sample_read(REG_RECORD_TRIGGER, before_trigger);
    sample_read(REG_RECORD_TRIGGER_BLOCK, before_block);
    host_trigger(-1);
    wait_sample(20);
    sample_read(REG_RECORD_TRIGGER, value);
    if (value !== before_trigger) fail($sformatf("RECORD_TRIGGER %h after a trigger while ended, was %h", value, before_trigger));
    sample_read(REG_RECORD_TRIGGER_BLOCK, value);
    if (value !== before_block) fail($sformatf("RECORD_TRIGGER_BLOCK %h after a trigger while ended", value));
    // Armed
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 0);
    arm(first);
    host_trigger(-1);
    host_stop(first + 2 * 64 + 40);
    end_set = first + 3 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_STOP, SOURCE_NONE, -1, SOURCE_NONE, 1'b0);
    // Mask bit 7 clear
    clear_record_area();
    set_mode(1'b1, MASK_LOCK_LOSS | MASK_SLIP | MASK_CLOCK_LOSS, 0);
    arm(first);
    host_trigger(first + 6);
    host_stop(first + 40);
    end_set = first + 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    check_ring(first, end_set, END_STOP, SOURCE_NONE, -1, SOURCE_NONE, 1'b0);
    // Linear record: no trigger entries reach the data, and the descriptor stays linear
    clear_record_area();
    set_mode(1'b0, MASK_HOST | MASK_LOCK_LOSS, 0);
    arm(first);
    host_trigger(quiet_set(first, 0));
    plan_lock_loss = first + 64 + 5;
    host_stop(first + 2 * 64 + 40);
    end_set = first + 3 * 64;
    wait_slot_set(end_set + 100);
    wait_writer_idle(20_000);
    plan_lock_loss = -1;
    if (model.memory[1] !== 32'h100 || model.memory[2] !== 32'(END_STOP))
      fail($sformatf("linear record with triggers: version %h, end reason %h", model.memory[1], model.memory[2]));
    if (model.memory[6] !== 32'(written_of(first, end_set)))
      fail($sformatf("linear record with triggers holds %0d words, expected %0d", model.memory[6], written_of(first, end_set)));
    check_kept(first, written_of(first, end_set));
    sample_read(REG_RECORD_TRIGGER, value);
    if (value !== 32'd0) fail($sformatf("RECORD_TRIGGER %h after a linear record", value));
    sample_read(REG_RECORD_TRIGGER_BLOCK, value);
    if (value !== NO_TRIGGER) fail($sformatf("RECORD_TRIGGER_BLOCK %h after a linear record", value));
    end_scenario("while ended, while armed, with mask bit 7 clear and in a linear record");

    // Resets of each domain alone
    begin_scenario("clk_sample reset");
    clear_record_area();
    set_mode(1'b1, MASK_HOST, 10);
    arm(first);
    host_trigger(quiet_set(first, 1));
    wait_slot_set(first + 3 * 64 + 30);
    sample_request = 1'b1;
    #320_000;
    sample_request = 1'b0;
    wait (rst_sample_n);
    reg_strobe = 1'b1;
    reg_write = 1'b1;
    reg_address = REG_RECORD_MODE;
    reg_wdata = 32'(1 | MASK_SLIP);
    @(posedge clk_sample);
    if (!reg_hit) fail("no hit in the first cycle after the reset");
    #1;
    reg_strobe = 1'b0;
    wait_sample(20);
    wait_writer_idle(20_000);
    check_ring(first, -1, END_RESET, SOURCE_HOST, 1, SOURCE_HOST, 1'b1, 1'b0);
    sample_read(REG_RECORD_MODE, value);
    if (value !== 32'(1 | MASK_SLIP)) fail($sformatf("RECORD_MODE %h after a write in the first cycle", value));
    sample_read(REG_RECORD_TRIGGER, value);
    if (value !== 32'd0) fail($sformatf("RECORD_TRIGGER %h after the reset", value));
    sample_read(REG_RECORD_TRIGGER_BLOCK, value);
    if (value !== NO_TRIGGER) fail($sformatf("RECORD_TRIGGER_BLOCK %h after the reset", value));
    sample_read(REG_RECORD_POST_BLOCKS, value);
    if (value !== 32'd1024) fail($sformatf("RECORD_POST_BLOCKS %h after the reset", value));
    end_scenario($sformatf("RESET with the host trigger's fields, %0d words", model.memory[6]));

    begin_scenario("clk_sdram reset");
    clear_record_area(60);
    set_mode(1'b1, MASK_HOST, 100);
    arm(first);
    host_trigger(quiet_set(first, 1));
    wait_slot_set(first + 25 * 64 + 30);
    reset_set = slot_set();
    sdram_request = 1'b1;
    #320_000;
    sdram_request = 1'b0;
    wait (rst_sdram_n);
    sd_strobe = 1'b1;
    sd_write = 1'b0;
    sd_address = REG_SDRAM_STATUS;
    @(posedge clk_sdram);
    #1;
    sd_strobe = 1'b0;
    @(posedge clk_sdram);
    if (!sd_hit || sd_rdata[SDRAM_STATUS_INITIALIZED_LSB] !== 1'b0)
      fail($sformatf("first read after the reset: hit %b SDRAM_STATUS %h", sd_hit, sd_rdata));
    wait_sample(100);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd3 || value[11:8] !== 4'(END_RESET))
      fail($sformatf("RECORD_STATUS %h, expected ended by RESET", value));
    if (model.memory[2] !== 32'(SOURCE_HOST << 8 | 1 << 16) || model.memory[1] !== 32'h101)
      fail($sformatf("descriptor words 1 and 2 %h %h, expected a running ring with the host trigger",
                     model.memory[1], model.memory[2]));
    if (model.memory[6] % 512 != 496) fail($sformatf("descriptor word count %0d is not a row end", model.memory[6]));
    if (model.memory[10] !== NO_TRIGGER || model.memory[11] !== NO_TRIGGER)
      fail($sformatf("descriptor words 10 and 11 %h %h while running", model.memory[10], model.memory[11]));
    check_kept(first, longint'(model.memory[6]));
    end_scenario($sformatf("RUNNING with %0d words at the last row change", model.memory[6]));

    begin_scenario("arm after clk_sdram reset");
    sdram_request = 1'b1;
    #320_000;
    sdram_request = 1'b0;
    wait (rst_sdram_n);
    wait (rst_record_sample_n);
    set_mode(1'b1, MASK_HOST, 1);
    clear_record_area();
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    time_at_start = $time;
    do begin
      repeat (500) @(posedge clk_sdram);
      sdram_read(REG_SDRAM_STATUS, value);
    end while (!value[SDRAM_STATUS_INITIALIZED_LSB] && $time < time_at_start + 200_000_000);
    wait_writer_idle(40_000);
    sample_read(REG_RECORD_STATUS, value);
    if (value[11:8] !== 4'(END_OVERFLOW)) fail($sformatf("RECORD_STATUS %h, expected ended by OVERFLOW", value));
    if (model.memory[1] !== 32'h101 || model.memory[2][15:0] !== 16'(END_OVERFLOW) || model.memory[2][16] !== 1'b1)
      fail($sformatf("descriptor words 1 and 2 %h %h, expected a ring ended by OVERFLOW", model.memory[1], model.memory[2]));
    sample_read(REG_RECORD_TRIGGER, value);
    if (value !== 32'h100) fail($sformatf("RECORD_TRIGGER %h, expected a ring with no trigger", value));
    host_ring(2, 1, "");
    end_scenario($sformatf("OVERFLOW before SDRAM init, then a ring of %0d words", model.memory[6]));

    // Readout past the last word wraps to word 16
    begin_scenario("readout wrap");
    for (int address = (1 << 24) - 256; address < (1 << 24); address++) model.memory[address] = 32'h7A00_0000 ^ address;
    for (int address = 0; address < 16 + 256; address++) model.memory[address] = 32'h5B00_0000 ^ address;
    readout((1 << 24) - 256, 1);
    if (inject_fault) readout_words[300] ^= 32'h1;
    for (int index = 0; index < 512 && index < readout_words.size(); index++) begin
      automatic int address = index < 256 ? (1 << 24) - 256 + index : 16 + index - 256;
      if (readout_words[index] !== model.memory[address])
        fail($sformatf("readout word %0d is %h, SDRAM word %0d holds %h", index, readout_words[index], address,
                       model.memory[address]));
    end
    end_scenario("256 words to the top, then 256 from word 16");

    if (model.errors != 0) fail($sformatf("%0d SDRAM timing errors", model.errors));
    if (failures == 0) $display("PASS tb_ring");
    else $display("FAIL tb_ring: %0d errors", failures);
    $finish;
  end

  // A ring cut by a clock loss in block j, after a host trigger in block host_block when that
  // is not negative; clk_sample stops unless stop_clock is clear
  task automatic clock_loss_ring(input int mask, input int j, input int host_block, input logic stop_clock);
    int source, packer_source;
    clear_record_area();
    set_mode(1'b1, mask, 10);
    arm(first);
    if (host_block >= 0) host_trigger(quiet_set(first, host_block));
    wait_slot_set(first + j * 64 + 20);
    if (stop_clock) sample_clock_on = 1'b0;
    #2_000_000;
    after_sdram_edge();
    clock_lost <= 1'b1;
    wait_writer_idle(20_000);
    sample_clock_on = 1'b1;
    repeat (200) after_sdram_edge();
    clock_lost <= 1'b0;
    wait_sample(200);
    packer_source = host_block >= 0 ? SOURCE_HOST : SOURCE_NONE;
    source = host_block >= 0 ? SOURCE_HOST : (mask & MASK_CLOCK_LOSS) != 0 ? SOURCE_CLOCK_LOSS : SOURCE_NONE;
    check_ring(first, -1, END_CLOCK_LOSS, source,
               host_block >= 0 ? longint'(host_block) : stop_clock ? longint'(j) : WRITER_BLOCK,
               packer_source, 1'b1);
  endtask

  int unsigned post_writes [5] = '{349523, 349524, 349525, 32'h0007_FFFF, 32'hFFFF_FFFF};
  int unsigned post_reads [5] = '{349523, 349524, 349524, 349524, 349524};

  // Watchdog, with a delay chosen at run time
  /* verilator lint_off ZERODLY */
  initial begin
    #($test$plusargs("wrap") ? 64'd2_000_000_000_000 : 64'd2_000_000_000);
    $display("ERROR watchdog at %0t", $time);
    $display("FAIL tb_ring");
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
