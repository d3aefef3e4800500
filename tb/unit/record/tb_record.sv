// Record path testbench: packer, record FIFO, SDRAM controller and the SDRAM model
`timescale 1ps/1ps
// Stimulus runs in sequences on the clock edges and drives the design 1 ps after them.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
// The read port is left open here, the readout testbench covers it.
/* verilator lint_off PINCONNECTEMPTY */

module tb_record;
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
  logic [35:0] packer_data, fifo_wr_data, fifo_rd_data;
  logic [9:0]  fifo_used;
  logic        writer_halt, readout_clear;
  logic [3:0]  writer_reason;
  logic        readout_active = 1'b0;
  logic        clock_lost = 1'b0;

  // Fault injection between the packer and the FIFO: the block-start bit of one data entry
  logic        spacing_fault_armed = 1'b0;
  int          spacing_fault_entry = 0;
  int          data_entries = 0;
  logic        spacing_fault_hit = 1'b0;

  always_comb begin
    fifo_wr_data = packer_data;
    if (spacing_fault_armed && packer_data[34:33] == 2'd0 && data_entries == spacing_fault_entry)
      fifo_wr_data[32] = 1'b1;
  end

  always @(posedge clk_sample) begin
    if (fifo_write && fifo_ready_wr && packer_data[34:33] == 2'd1) data_entries <= 0;
    else if (fifo_write && packer_data[34:33] == 2'd0) begin
      data_entries <= data_entries + 1;
      if (spacing_fault_armed && data_entries == spacing_fault_entry) spacing_fault_hit <= 1'b1;
    end
  end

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
    .fifo_full(fifo_full), .writer_halt(writer_halt), .writer_reason(writer_reason),
    .readout_active(readout_active), .readout_clear(readout_clear)
  );

  record_fifo u_fifo (
    .wr_clk(clk_sample), .wr_rst_n(rst_record_sample_n), .wr_en(fifo_write),
    .wr_data(fifo_wr_data), .wr_ready(fifo_ready_wr), .wr_full(fifo_full),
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
    .readout_active(readout_active), .read_request(1'b0), .read_address(24'd0),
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
  // Set stream and its reference

  localparam int MAX_SETS = 1 << 20;
  localparam int SYNC_PERIOD = 4;
  localparam logic [63:0] FIRST_BSN = 64'h0000_0012_FFFF_FFF0;

  logic [63:0]        ref_bsn [MAX_SETS];
  logic               ref_block_start [MAX_SETS];
  logic               ref_sync [MAX_SETS];
  logic               ref_ok [MAX_SETS];
  logic               ref_strobe [MAX_SETS];

  // Faults planned by the scenarios, by set number
  int          plan_invalid = -1;
  int          plan_strobe_low = -1;
  int          plan_skip_block = -1;
  int          plan_repeat_block = -1;
  int          plan_short_block = -1;
  int          plan_strobe_low_from = -1;
  int          plan_strobe_low_to = -1;
  int          plan_invalid_from = -1;
  int          plan_invalid_to = -1;

  // BSN source disable and restart
  int          plan_disable = -1;
  int          plan_enable = -1;
  logic [63:0] plan_enable_bsn = '0;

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
  function automatic logic in_range(input int n, input int from, input int to);
    return from >= 0 && n >= from && (to < 0 || n < to);
  endfunction

  task automatic make_set(input int n);
    logic block_start;

    ref_ok[ring(n)] = n != plan_invalid && !in_range(n, plan_invalid_from, plan_invalid_to);
    ref_strobe[ring(n)] = n != plan_strobe_low && !in_range(n, plan_strobe_low_from, plan_strobe_low_to);

    // Restart with a sync block
    if (n == plan_enable) begin
      block_position = 0;
      block_count = 0;
      bsn = plan_enable_bsn;
    end

    // Disabled, no block start or sync
    if (in_range(n, plan_disable, plan_enable)) begin
      ref_block_start[ring(n)] = 1'b0;
      ref_sync[ring(n)] = 1'b0;
      ref_bsn[ring(n)] = bsn;
      return;
    end

    block_start = block_position == 0;
    if (block_start) begin
      if (block_count > 0) begin
        if (n == plan_skip_block) bsn = bsn + 4;
        else if (n == plan_repeat_block) bsn = bsn;
        else bsn = bsn + 1;
      end
      block_count++;
    end
    ref_block_start[ring(n)] = block_start;
    ref_sync[ring(n)] = block_start && ((block_count - 1) % longint'(SYNC_PERIOD) == 0);
    ref_bsn[ring(n)] = bsn;
    block_position++;
    if (block_position == 64 || (n + 1 == plan_short_block)) block_position = 0;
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
      end
      set_number <= n + 1;
    end
  end

  // Most recent sync block at the slot outputs, and the FIFO's fill
  int last_sync_set = -1;
  int fifo_peak = 0;

  always @(posedge clk_sample) begin
    if (stream_on && slot_set() >= 0 && ref_block_start[ring(slot_set())] && ref_sync[ring(slot_set())])
      last_sync_set = slot_set();
  end

  always @(posedge clk_sdram) begin
    if (int'(fifo_used) > fifo_peak) fifo_peak = int'(fifo_used);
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
  logic inject_descriptor = 1'b0;
  logic long_run = 1'b0;
  logic full_run = 1'b0;
  logic [63:0] full_start_bsn;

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
  // Record checks

  localparam int END_STOP        = 1;
  localparam int END_INVALID     = 3;
  localparam int END_RUN_CLEARED = 4;
  localparam int END_BSN_ERROR   = 5;
  localparam int END_OVERFLOW    = 6;
  localparam int END_SPACING     = 7;
  localparam int END_CLOCK_LOSS  = 8;
  localparam int END_RESET       = 9;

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

  // Data words against the reference, from the first up to count
  task automatic check_data(input int first, input int count);
    int bad;
    bad = 0;
    if (inject_fault) model.memory[16 + 37] = model.memory[16 + 37] ^ 32'h0000_0100;
    for (int w = 0; w < count; w++) begin
      if (model.memory[16 + w] !== record_word(first, w)) begin
        if (bad < 5)
          fail($sformatf("data word %0d is %h, expected %h", w, model.memory[16 + w],
                         record_word(first, w)));
        bad++;
      end
    end
    if (bad > 5) fail($sformatf("%0d data words differ", bad));
  endtask

  // first: the first recorded set; end_set: the set that ended the record, or -1 when the
  // SDRAM writer ended it at a point the testbench doesn't fix
  task automatic check_record(input int first, input int end_set, input int reason,
                              input logic [31:0] monitor, input logic writer_ended,
                              input logic registers = 1'b1);
    logic [31:0] descriptor [16];
    logic [31:0] value;
    int sets;
    int words_low;
    int words_high;
    int words;
    int slips;
    int defers;
    int first_slip;
    logic [63:0] end_bsn;

    if (inject_descriptor) model.memory[9] = model.memory[9] ^ 32'h0000_0001;
    for (int word = 0; word < 16; word++) descriptor[word] = model.memory[word];
    words = int'(descriptor[6]);

    if (descriptor[0] !== 32'h4C52_4543) fail($sformatf("magic %h", descriptor[0]));
    if (descriptor[1] !== 32'h0000_0100) fail($sformatf("version %h", descriptor[1]));
    if (descriptor[2] !== 32'(reason)) fail($sformatf("end reason %0d, expected %0d", descriptor[2], reason));
    if ({descriptor[4], descriptor[3]} !== ref_bsn[ring(first)])
      fail($sformatf("start BSN %h, expected %h", {descriptor[4], descriptor[3]}, ref_bsn[ring(first)]));
    if (descriptor[13] !== p_of(first)) fail($sformatf("start_p %h, expected %h", descriptor[13], p_of(first)));
    if (words % 8 != 0) fail($sformatf("word count %0d not whole bursts", words));
    if (descriptor[5] !== 32'(words / 48))
      fail($sformatf("block count %0d for %0d words", descriptor[5], words));

    if (end_set >= 0) begin
      sets = end_set - first;
      words_low = ((sets * 3) / 4) / 8 * 8;
      words_high = ((sets * 3 + 3) / 4) / 8 * 8;
      if (words < words_low || words > words_high)
        fail($sformatf("%0d words for %0d sets, expected %0d to %0d", words, sets, words_low, words_high));
    end
    check_data(first, words);

    if (writer_ended) begin
      for (int word = 7; word < 16; word++)
        if (word != 13 && descriptor[word] !== 32'hFFFF_FFFF)
          fail($sformatf("trailer word %0d is %h after the writer ended the record", word, descriptor[word]));
    end else if (end_set >= 0) begin
      slips = 0;
      defers = 0;
      first_slip = -1;
      for (int n = first; n < end_set; n++) begin
        if (slip_of(n)) begin
          slips++;
          if (first_slip < 0) first_slip = n;
        end
        if (defer_of(n)) defers++;
      end
      value = 32'(signed'(16'(NCO_B_W'($signed(b_of(end_set)) >>> 17))));
      if (descriptor[7] !== value) fail($sformatf("end_phase %h, expected %h", descriptor[7], value));
      if (descriptor[8] !== 32'(slips)) fail($sformatf("slip_count %0d, expected %0d", descriptor[8], slips));
      if (descriptor[9] !== 32'(defers)) fail($sformatf("defer_count %0d, expected %0d", descriptor[9], defers));
      if (first_slip >= 0) begin
        if ({descriptor[11], descriptor[10]} !== ref_bsn[ring(first_slip)])
          fail($sformatf("slip BSN %h, expected %h", {descriptor[11], descriptor[10]}, ref_bsn[ring(first_slip)]));
      end else if (descriptor[10] !== 32'hFFFF_FFFF || descriptor[11] !== 32'hFFFF_FFFF) begin
        fail("slip BSN set without a slip");
      end
      if (descriptor[12] !== monitor) fail($sformatf("bsn_monitor %h, expected %h", descriptor[12], monitor));
      end_bsn = ref_bsn[ring(end_set)];
      if ({descriptor[15], descriptor[14]} !== end_bsn)
        fail($sformatf("end BSN %h, expected %h", {descriptor[15], descriptor[14]}, end_bsn));
    end

    if (!registers) return;

    // Registers on both sides
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd3 || value[11:8] !== 4'(reason))
      fail($sformatf("RECORD_STATUS %h, expected ended with reason %0d", value, reason));
    sample_read(REG_RECORD_START_BSN_LOW, value);
    if (value !== ref_bsn[ring(first)][31:0]) fail($sformatf("RECORD_START_BSN_LOW %h", value));
    sample_read(REG_RECORD_START_BSN_HIGH, value);
    if (value !== ref_bsn[ring(first)][63:32]) fail($sformatf("RECORD_START_BSN_HIGH %h", value));
    sample_read(REG_BSN_MONITOR, value);
    if (value !== monitor) fail($sformatf("BSN_MONITOR %h, expected %h", value, monitor));
    if (end_set >= 0) begin
      sample_read(REG_RECORD_END_BSN_LOW, value);
      if (value !== ref_bsn[ring(end_set)][31:0]) fail($sformatf("RECORD_END_BSN_LOW %h, expected %h", value, ref_bsn[ring(end_set)][31:0]));
      sample_read(REG_RECORD_END_BSN_HIGH, value);
      if (value !== ref_bsn[ring(end_set)][63:32]) fail($sformatf("RECORD_END_BSN_HIGH %h", value));
    end
    sample_read(REG_RECORD_BLOCKS, value);
    if (value < descriptor[5]) fail($sformatf("RECORD_BLOCKS %0d below the descriptor's %0d", value, descriptor[5]));
    if (reason == END_STOP && value !== descriptor[5])
      fail($sformatf("RECORD_BLOCKS %0d, descriptor %0d", value, descriptor[5]));

    sdram_read(REG_SDRAM_STATUS, value);
    if (value[SDRAM_STATUS_INITIALIZED_LSB] !== 1'b1 || value[SDRAM_STATUS_WRITING_LSB] !== 1'b0 ||
        value[SDRAM_STATUS_SPACING_ERROR_LSB] !== (reason == END_SPACING))
      fail($sformatf("SDRAM_STATUS %h", value));
    sdram_read(REG_RECORD_WORDS, value);
    if (value !== 32'(words)) fail($sformatf("RECORD_WORDS %0d, descriptor %0d", value, words));
    repeat (20) @(posedge clk_sdram);
    for (int word = 0; word < 16; word++) begin
      sdram_read(16'(REG_RECORD_DESCRIPTOR + word), value);
      if (value !== descriptor[word])
        fail($sformatf("RECORD_DESCRIPTOR word %0d reads %h, the SDRAM holds %h", word, value, descriptor[word]));
    end
    if (model.errors != 0) fail($sformatf("%0d SDRAM timing errors", model.errors));
  endtask

  task automatic begin_scenario(input string name);
    scenario = name;
    scenario_failures = 0;
  endtask

  task automatic end_scenario(input string detail);
    if (scenario_failures == 0) $display("ok   %-26s %s", scenario, detail);
    else $display("FAIL %-26s %0d errors", scenario, scenario_failures);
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

  // Stop in the middle of a block, the record ends at the next block start
  task automatic stop_after(input int first, input int blocks, output int end_set);
    wait_slot_set(first + blocks * 64 - 40);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_STOP_LSB));
    end_set = first + blocks * 64;
  endtask

  task automatic clear_record_area();
    for (int word = 0; word < 16 + 48 * (long_blocks + 20); word++) model.memory[word] = 32'hC0DE_0000 ^ word;
  endtask

  // RECORD_STATUS to RECORD_BLOCKS, then RECORD_WORDS
  task automatic read_record_registers(output logic [31:0] values [8]);
    for (int index = 0; index < 7; index++) sample_read(16'(REG_RECORD_STATUS + index), values[index]);
    sdram_read(REG_RECORD_WORDS, values[7]);
  endtask

  task automatic read_descriptor_registers(output logic [31:0] words [16]);
    for (int word = 0; word < 16; word++) sdram_read(16'(REG_RECORD_DESCRIPTOR + word), words[word]);
  endtask

  // Registers kept, no new header
  // A stop while ended has no stated outcome, so ended may also read idle
  task automatic expect_no_record(input logic [31:0] earlier [8], input logic [31:0] descriptor_before [16],
                                  input logic [1:0] state, input string when);
    logic [31:0] after [8];
    logic [31:0] descriptor_now [16];
    read_record_registers(after);
    if (after[0] !== {earlier[0][31:2], state} && !(state == 2'd3 && after[0] === {earlier[0][31:2], 2'd0}))
      fail($sformatf("RECORD_STATUS %h %s, expected state %0d and the last reason %0d", after[0], when,
                     state, earlier[0][11:8]));
    for (int index = 1; index < 8; index++)
      if (after[index] !== earlier[index])
        fail($sformatf("record register %0d reads %h %s, the last record left %h", index, after[index],
                       when, earlier[index]));
    if (model.memory[0] !== 32'hC0DE_0000) fail($sformatf("a descriptor was written %s", when));
    read_descriptor_registers(descriptor_now);
    for (int word = 0; word < 16; word++)
      if (descriptor_now[word] !== descriptor_before[word])
        fail($sformatf("RECORD_DESCRIPTOR word %0d changed to %h %s", word, descriptor_now[word], when));
  endtask

  // Next sync block at the slot outputs
  task automatic wait_sync(output int sync_set);
    after_sample_edge();
    while (!(ref_block_start[ring(slot_set())] && ref_sync[ring(slot_set())])) after_sample_edge();
    sync_set = slot_set();
  endtask

  // ------------------------------------------------------------------------------------------

  int first, end_set, mark, reset_set, saved_words, kept;
  int sync_set, sample_position, blocks_now, row_changes, offset;
  logic [31:0] previous [8];
  logic [31:0] current [8];
  logic [31:0] previous_descriptor [16];
  logic [31:0] live [16];
  logic [31:0] words_before, words_after, last_row_words, status_value;
  string outcomes;
  int stop_offsets [3] = '{-16, 16, 0};
  int long_blocks = 200;
  logic [31:0] descriptor_copy [16];
  longint refreshes_at_start;
  logic [31:0] value;
  longint edges_at_start, busy_at_start, beats_at_start;
  longint time_at_start;
  real share, data_share, rate;

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    inject_descriptor = $test$plusargs("inject_descriptor");
    long_run = $test$plusargs("long");
    if (long_run) long_blocks = 3000;
    full_run = $test$plusargs("full");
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

    // Power-up
    begin_scenario("power-up");
    wait (u_controller.rst_n);
    do begin
      repeat (500) @(posedge clk_sdram);
      sdram_read(REG_SDRAM_STATUS, value);
    end while (!value[SDRAM_STATUS_INITIALIZED_LSB] && $time < 200_000_000);
    if (!value[SDRAM_STATUS_INITIALIZED_LSB]) fail("SDRAM never initialized");
    for (int word = 0; word < 16; word++) begin
      sdram_read(16'(REG_RECORD_DESCRIPTOR + word), value);
      if (value !== 32'd0) fail($sformatf("RECORD_DESCRIPTOR word %0d reads %h before any record", word, value));
    end
    end_scenario($sformatf("initialized after %0t ps", $time));

    // Whole SDRAM, outside CI: the record ends with FULL at 16,777,200 data words
    if (full_run) begin
      begin_scenario("full");
      arm(first);
      wait_slot_set(first);
      full_start_bsn = ref_bsn[ring(first)];
      edges_at_start = model.edges;
      busy_at_start = model.busy_cycles;
      fifo_peak = 0;
      model.longest_refresh_gap_ps = 0;
      wait_slot_set(first + RECORD_MAX_BLOCKS * 64 + 256);
      wait_writer_idle(100_000);
      share = real'(model.busy_cycles - busy_at_start) / real'(model.edges - edges_at_start);
      for (int word = 0; word < 16; word++) descriptor_copy[word] = model.memory[word];
      if (descriptor_copy[2] !== 32'd2) fail($sformatf("end reason %0d, expected FULL", descriptor_copy[2]));
      if ({descriptor_copy[4], descriptor_copy[3]} !== full_start_bsn) fail("start BSN");
      if (descriptor_copy[13] !== p_of(first)) fail("start_p");
      if (descriptor_copy[5] !== 32'(RECORD_MAX_BLOCKS)) fail($sformatf("%0d blocks", descriptor_copy[5]));
      if (descriptor_copy[6] !== 32'd16_777_200) fail($sformatf("%0d words", descriptor_copy[6]));
      for (int word = 7; word < 16; word++)
        if (word != 13 && descriptor_copy[word] !== 32'hFFFF_FFFF)
          fail($sformatf("trailer word %0d is %h", word, descriptor_copy[word]));
      check_data(first, 16_777_200);
      sample_read(REG_RECORD_STATUS, value);
      if (value[1:0] !== 2'd3 || value[11:8] !== 4'd2) fail($sformatf("RECORD_STATUS %h", value));
      sdram_read(REG_RECORD_WORDS, value);
      if (value !== 32'd16_777_200) fail($sformatf("RECORD_WORDS %0d", value));
      if (model.errors != 0) fail($sformatf("%0d SDRAM timing errors", model.errors));
      $display("measured full record: bus busy %.1f%%, %0d refreshes in all, longest refresh interval %.3f us, FIFO peak %0d",
               share * 100.0, model.refreshes, real'(model.longest_refresh_gap_ps) / 1.0e6, fifo_peak);
      end_scenario($sformatf("%0d blocks, %0d words", descriptor_copy[5], descriptor_copy[6]));
      if (failures == 0) $display("PASS tb_record");
      else $display("FAIL tb_record: %0d errors", failures);
      $finish;
    end

    // Stop
    begin_scenario("stop");
    clear_record_area();
    arm(first);
    stop_after(first, 12, end_set);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    end_scenario($sformatf("12 blocks, %0d words, %0d slips, %0d deferrals", model.memory[6],
                           model.memory[8], model.memory[9]));

    // Run cleared
    begin_scenario("run cleared");
    clear_record_area();
    arm(first);
    plan_strobe_low = first + 3 * 64 + 5;
    wait_slot_set(plan_strobe_low + 10);
    wait_writer_idle(20_000);
    check_record(first, plan_strobe_low, END_RUN_CLEARED, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Invalid set
    begin_scenario("invalid set");
    clear_record_area();
    arm(first);
    plan_invalid = first + 2 * 64 + 13;
    wait_slot_set(plan_invalid + 10);
    wait_writer_idle(20_000);
    check_record(first, plan_invalid, END_INVALID, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Missing block number
    begin_scenario("missing BSN");
    clear_record_area();
    arm(first);
    plan_skip_block = first + 4 * 64;
    wait_slot_set(plan_skip_block + 10);
    wait_writer_idle(20_000);
    check_record(first, plan_skip_block, END_BSN_ERROR, 32'h0000_0003, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Registers while armed and running
    begin_scenario("registers during a record");
    read_record_registers(previous);
    read_descriptor_registers(previous_descriptor);
    clear_record_area();
    arm(first);
    read_record_registers(current);
    if (current[0] !== {previous[0][31:2], 2'd1})
      fail($sformatf("RECORD_STATUS %h while armed, the last record left %h", current[0], previous[0]));
    for (int index = 1; index < 8; index++)
      if (current[index] !== previous[index])
        fail($sformatf("record register %0d reads %h while armed, the last record left %h", index,
                       current[index], previous[index]));
    read_descriptor_registers(live);
    for (int word = 0; word < 16; word++)
      if (live[word] !== previous_descriptor[word])
        fail($sformatf("RECORD_DESCRIPTOR word %0d reads %h while armed, was %h", word, live[word],
                       previous_descriptor[word]));
    last_row_words = 0;
    row_changes = 0;
    for (int block = 1; block < 24; block += 2) begin
      wait_slot_set(first + block * 64 + 20);
      sample_position = slot_set();
      read_record_registers(current);
      if (current[0] !== {previous[0][31:2], 2'd2})
        fail($sformatf("RECORD_STATUS %h in block %0d, expected running with the last reason", current[0], block));
      if ({current[2], current[1]} !== ref_bsn[ring(first)])
        fail($sformatf("RECORD_START_BSN %h in block %0d, expected %h", {current[2], current[1]}, block,
                       ref_bsn[ring(first)]));
      if (current[3] !== previous[3] || current[4] !== previous[4])
        fail($sformatf("RECORD_END_BSN %h in block %0d, the last record left %h", {current[4], current[3]},
                       block, {previous[4], previous[3]}));
      if (current[5] !== 32'd0) fail($sformatf("BSN_MONITOR %h in block %0d", current[5], block));
      blocks_now = (slot_set() - first) / 64;
      if (int'(current[6]) < (sample_position - first) / 64 - 1 || int'(current[6]) > blocks_now)
        fail($sformatf("RECORD_BLOCKS %0d in block %0d", current[6], block));
      sdram_read(REG_SDRAM_STATUS, status_value);
      if (!status_value[SDRAM_STATUS_WRITING_LSB]) fail($sformatf("SDRAM_STATUS %h in block %0d", status_value, block));
      words_before = current[7];
      read_descriptor_registers(live);
      sdram_read(REG_RECORD_WORDS, words_after);
      if (words_before % 8 != 0 || words_after < words_before ||
          int'(words_after) > (slot_set() - first + 1) * 3 / 4)
        fail($sformatf("RECORD_WORDS %0d then %0d at set %0d of the record", words_before, words_after,
                       slot_set() - first));
      if (live[0] !== 32'h4C52_4543 || live[1] !== 32'h0000_0100 || live[2] !== 32'd0)
        fail($sformatf("RECORD_DESCRIPTOR words 0 to 2 %h %h %h in block %0d", live[0], live[1], live[2], block));
      if ({live[4], live[3]} !== ref_bsn[ring(first)] || live[13] !== p_of(first))
        fail($sformatf("RECORD_DESCRIPTOR start BSN %h start_p %h in block %0d", {live[4], live[3]}, live[13], block));
      for (int word = 7; word < 16; word++)
        if (word != 13 && live[word] !== 32'hFFFF_FFFF)
          fail($sformatf("RECORD_DESCRIPTOR word %0d reads %h in block %0d", word, live[word], block));
      if (live[5] !== live[6] / 48 || live[6] > words_after || int'(words_before) - int'(live[6]) > 512 + 16)
        fail($sformatf("RECORD_DESCRIPTOR words 5 and 6 %0d %0d, RECORD_WORDS %0d then %0d", live[5], live[6],
                       words_before, words_after));
      if (live[6] != last_row_words) begin
        if (last_row_words == 0 ? live[6] > 512 : live[6] != last_row_words + 512)
          fail($sformatf("descriptor word 6 went from %0d to %0d", last_row_words, live[6]));
        last_row_words = live[6];
        row_changes++;
      end
    end
    if (row_changes != 2) fail($sformatf("descriptor word 6 changed %0d times in 23 blocks", row_changes));
    stop_after(first, 26, end_set);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    end_scenario($sformatf("12 samples, word 6 at %0d after %0d row changes", last_row_words, row_changes));

    // Repeated block number
    begin_scenario("repeated BSN");
    clear_record_area();
    arm(first);
    plan_repeat_block = first + 3 * 64;
    wait_slot_set(plan_repeat_block + 10);
    wait_writer_idle(20_000);
    check_record(first, plan_repeat_block, END_BSN_ERROR, 32'h0001_0000, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Block start after 63 sets
    begin_scenario("short block");
    clear_record_area();
    arm(first);
    plan_short_block = first + 2 * 64 + 63;
    wait_slot_set(plan_short_block + 10);
    wait_writer_idle(20_000);
    check_record(first, plan_short_block, END_BSN_ERROR, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Spacing: the block-start bit set on data word 100 behind the packer
    begin_scenario("spacing");
    clear_record_area();
    arm(first);
    spacing_fault_entry = 100;
    spacing_fault_armed = 1'b1;
    wait_slot_set(first + 4 * 64);
    spacing_fault_armed = 1'b0;
    if (!spacing_fault_hit) fail("the block-start bit was never set on word 100");
    wait_writer_idle(20_000);
    if (model.memory[6] !== 32'd96) fail($sformatf("%0d words, expected the 96 before word 100", model.memory[6]));
    check_record(first, -1, END_SPACING, 32'd0, 1'b1);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // BSN source disabled in block 3
    begin_scenario("BSN disabled");
    clear_record_area();
    arm(first);
    plan_disable = first + 3 * 64 + 20;
    end_set = first + 4 * 64;
    wait_slot_set(end_set + 10);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_BSN_ERROR, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Armed while the BSN is disabled
    begin_scenario("armed while BSN disabled");
    clear_record_area();
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    wait_sample(3 * SYNC_PERIOD * 64);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1 || value[11:8] !== 4'(END_BSN_ERROR))
      fail($sformatf("RECORD_STATUS %h after three sync periods without a block", value));
    plan_enable_bsn = 64'h0000_0100_0000_0400;
    plan_enable = set_number + 100;
    first = plan_enable;
    stop_after(first, 3, end_set);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    sample_read(REG_RECORD_START_BSN_LOW, value);
    if (value !== plan_enable_bsn[31:0]) fail($sformatf("RECORD_START_BSN_LOW %h, BSN_INIT %h", value, plan_enable_bsn[31:0]));
    end_scenario($sformatf("started with BSN_INIT %h", plan_enable_bsn));

    // Armed over two syncs without sets
    begin_scenario("armed while run clear");
    clear_record_area();
    wait_sync(sync_set);
    plan_strobe_low_from = sync_set + 100;
    plan_strobe_low_to = sync_set + 2 * SYNC_PERIOD * 64 + 100;
    wait_slot_set(sync_set + 120);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    wait_slot_set(plan_strobe_low_to - 10);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1) fail($sformatf("RECORD_STATUS %h after two syncs without sets", value));
    first = sync_set + 3 * SYNC_PERIOD * 64;
    stop_after(first, 2, end_set);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Armed over two syncs whose sets are invalid
    begin_scenario("armed over invalid syncs");
    clear_record_area();
    wait_sync(sync_set);
    plan_invalid_from = sync_set + 100;
    plan_invalid_to = sync_set + 2 * SYNC_PERIOD * 64 + 100;
    wait_slot_set(sync_set + 120);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    wait_slot_set(plan_invalid_to - 10);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1) fail($sformatf("RECORD_STATUS %h after two invalid syncs", value));
    first = sync_set + 3 * SYNC_PERIOD * 64;
    stop_after(first, 2, end_set);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Start and stop in one write
    begin_scenario("start and stop together");
    read_record_registers(previous);
    read_descriptor_registers(previous_descriptor);
    clear_record_area();
    wait_sync(sync_set);
    wait_sample(10);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB | 1 << RECORD_CONTROL_STOP_LSB));
    wait_slot_set(sync_set + SYNC_PERIOD * 64 + 64);
    expect_no_record(previous, previous_descriptor, 2'd3, "after both bits while ended");
    arm(first);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB | 1 << RECORD_CONTROL_STOP_LSB));
    wait_slot_set(first + 64);
    expect_no_record(previous, previous_descriptor, 2'd0, "after both bits while armed");
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB | 1 << RECORD_CONTROL_STOP_LSB));
    wait_slot_set(first + SYNC_PERIOD * 64 + 64);
    expect_no_record(previous, previous_descriptor, 2'd0, "after both bits while idle");
    arm(first);
    wait_slot_set(first + 2 * 64 - 40);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB | 1 << RECORD_CONTROL_STOP_LSB));
    end_set = first + 2 * 64;
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words after both bits while running", model.memory[6]));

    // Start at the ending set, then repeated starts
    begin_scenario("start as a record ends");
    clear_record_area();
    arm(first);
    plan_invalid = first + 2 * 64 + 13;
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB), plan_invalid);
    mark = slot_set() - plan_invalid;
    do begin
      sample_read(REG_RECORD_STATUS, value);
      mark = slot_set() - plan_invalid;
    end while (value[1:0] == 2'd2 && mark < 200);
    wait_slot_set(plan_invalid + SYNC_PERIOD * 64 + 64);
    wait_writer_idle(20_000);
    check_record(first, plan_invalid, END_INVALID, 32'd0, 1'b0);
    clear_record_area();
    arm(first);
    plan_strobe_low = first + 64 + 7;
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB), plan_strobe_low);
    while (slot_set() < plan_strobe_low + 64) sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1 || value[11:8] !== 4'(END_RUN_CLEARED))
      fail($sformatf("RECORD_STATUS %h after starts in every cycle from the ending set on", value));
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_STOP_LSB));
    wait_writer_idle(20_000);
    check_record(first, plan_strobe_low, END_RUN_CLEARED, 32'd0, 1'b0, 1'b0);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd0 || value[11:8] !== 4'(END_RUN_CLEARED)) fail($sformatf("RECORD_STATUS %h after a stop while armed", value));
    end_scenario($sformatf("state 3 about %0d cycles after the ending set", mark));

    // Readout: ends the record with STOP, then a start is ignored while it lasts
    begin_scenario("readout stop");
    clear_record_area();
    arm(first);
    wait_slot_set(first + 5 * 64 - 40);
    after_sdram_edge();
    readout_active <= 1'b1;
    end_set = first + 5 * 64;
    wait_writer_idle(20_000);
    mark = 0;
    while (!readout_clear && mark < 1000) begin
      @(posedge clk_sample);
      mark++;
    end
    if (!readout_clear) fail("readout_clear never rose");
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    wait_sample(SYNC_PERIOD * 64 + 100);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd3) fail($sformatf("RECORD_STATUS %h after a start during the readout", value));
    sdram_read(REG_SDRAM_STATUS, value);
    if (!value[SDRAM_STATUS_READING_LSB]) fail($sformatf("SDRAM_STATUS %h during the readout", value));
    after_sdram_edge();
    readout_active <= 1'b0;
    wait_sample(20);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Clock loss: clk_sample stops, the writer completes the descriptor alone
    begin_scenario("clock loss");
    clear_record_area();
    arm(first);
    wait_slot_set(first + 3 * 64 + 20);
    sample_clock_on = 1'b0;
    after_sdram_edge();
    clock_lost <= 1'b1;
    wait_writer_idle(20_000);
    for (int word = 0; word < 16; word++) descriptor_copy[word] = model.memory[word];
    sample_clock_on = 1'b1;
    repeat (200) @(posedge clk_sdram);
    #1;
    clock_lost <= 1'b0;
    wait_sample(200);
    for (int word = 0; word < 16; word++)
      if (model.memory[word] !== descriptor_copy[word])
        fail($sformatf("descriptor word %0d changed after the clock returned", word));
    check_record(first, -1, END_CLOCK_LOSS, 32'd0, 1'b1);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Long record with refresh and row changes: bus share and sustained rate
    begin_scenario("long record");
    clear_record_area();
    arm(first);
    fifo_peak = 0;
    wait_slot_set(first);
    edges_at_start = model.edges;
    busy_at_start = model.busy_cycles;
    beats_at_start = model.write_beats;
    refreshes_at_start = model.refreshes;
    model.longest_refresh_gap_ps = 0;
    time_at_start = $time;
    stop_after(first, long_blocks, end_set);
    wait_slot_set(end_set);
    share = real'(model.busy_cycles - busy_at_start) / real'(model.edges - edges_at_start);
    data_share = real'(model.write_beats - beats_at_start) / real'(model.edges - edges_at_start);
    rate = real'(model.write_beats - beats_at_start) * 4.0 / (real'($time - time_at_start) * 1.0e-12) / 1.0e6;
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    $display("measured %0d blocks: bus busy %.1f%% of %0d cycles, write beats %.1f%% (%.0f MB/s), %0d refreshes, longest refresh interval %.3f us, FIFO peak %0d",
             long_blocks, share * 100.0, model.edges - edges_at_start, data_share * 100.0, rate,
             model.refreshes - refreshes_at_start, real'(model.longest_refresh_gap_ps) / 1.0e6, fifo_peak);
    if (share > 0.70) fail($sformatf("bus share %.1f%% above 70%%", share * 100.0));
    if (model.longest_refresh_gap_ps > 7_812_500) fail("refresh interval above 7.81 us");
    end_scenario($sformatf("%0d words", model.memory[6]));

    // clk_sample reset in mid-record, and a start in the first cycle after it
    begin_scenario("clk_sample reset");
    clear_record_area();
    arm(first);
    wait_slot_set(first + 6 * 64 + 30);
    sample_request = 1'b1;
    #320_000;
    sample_request = 1'b0;
    wait (rst_sample_n);
    reg_strobe = 1'b1;
    reg_write = 1'b1;
    reg_address = REG_RECORD_CONTROL;
    reg_wdata = 32'(1 << RECORD_CONTROL_START_LSB);
    @(posedge clk_sample);
    if (!reg_hit) fail("no hit in the first cycle after the reset");
    #1;
    reg_strobe = 1'b0;
    mark = 0;
    while (!reg_ready && mark < 20) begin
      @(posedge clk_sample);
      mark++;
    end
    if (!reg_ready) fail("no ready for the start in the first cycle after the reset");
    wait_writer_idle(20_000);
    if (slot_set() >= last_sync_set + SYNC_PERIOD * 64) fail("the next record began before the check");
    check_record(first, -1, END_RESET, 32'd0, 1'b1, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    begin_scenario("start after clk_sample reset");
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1) fail($sformatf("RECORD_STATUS %h, expected armed", value));
    first = last_sync_set + SYNC_PERIOD * 64;
    stop_after(first, 3, end_set);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    end_scenario($sformatf("%0d words", model.memory[6]));

    // clk_sdram reset in mid-record, a register read in the first cycle after it
    begin_scenario("clk_sdram reset");
    clear_record_area();
    arm(first);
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
    sdram_read(REG_RECORD_DESCRIPTOR, value);
    if (value !== 32'd0) fail($sformatf("RECORD_DESCRIPTOR reads %h after the reset", value));
    wait_sample(100);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd3 || value[11:8] !== 4'(END_RESET))
      fail($sformatf("RECORD_STATUS %h, expected ended by RESET", value));
    sample_read(REG_RECORD_END_BSN_LOW, value);
    if (value < ref_bsn[ring(reset_set)][31:0] || value > ref_bsn[ring(reset_set)][31:0] + 1)
      fail($sformatf("RECORD_END_BSN_LOW %h, the reset came in block %h", value, ref_bsn[ring(reset_set)][31:0]));
    if (model.memory[2] !== 32'd0) fail($sformatf("descriptor end reason %0d, expected RUNNING", model.memory[2]));
    if (model.memory[6] % 512 != 496) fail($sformatf("descriptor word count %0d is not a row end", model.memory[6]));
    saved_words = int'(model.memory[6]);
    check_data(first, saved_words);
    kept = 0;
    for (int w = saved_words; w < 48 * 26; w++) begin
      if (model.memory[16 + w] === record_word(first, w)) kept++;
      else if (model.memory[16 + w] !== (32'hC0DE_0000 ^ (16 + w)))
        fail($sformatf("data word %0d is %h, neither recorded nor untouched", w, model.memory[16 + w]));
    end
    end_scenario($sformatf("descriptor counts %0d words, %0d more written and kept", saved_words, kept));

    // A record armed while the SDRAM initializes again outruns the FIFO
    begin_scenario("record during SDRAM init");
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    first = last_sync_set + SYNC_PERIOD * 64;
    time_at_start = $time;
    wait_slot_set(first + 16 * 64);
    do begin
      repeat (500) @(posedge clk_sdram);
      sdram_read(REG_SDRAM_STATUS, value);
    end while (!value[SDRAM_STATUS_INITIALIZED_LSB] && $time < time_at_start + 200_000_000);
    wait_writer_idle(40_000);
    sample_read(REG_RECORD_STATUS, value);
    if (value[11:8] !== 4'(END_OVERFLOW))
      fail($sformatf("RECORD_STATUS %h, expected ended by OVERFLOW", value));
    if (model.memory[2] !== 32'(END_OVERFLOW)) fail($sformatf("descriptor end reason %0d", model.memory[2]));
    check_record(first, -1, END_OVERFLOW, 32'd0, 1'b0);

    // Complete descriptor and cut last block
    if (model.memory[8] === 32'hFFFF_FFFF || model.memory[9] === 32'hFFFF_FFFF || model.memory[12] !== 32'd0)
      fail($sformatf("trailer words 8, 9 and 12 %h %h %h", model.memory[8], model.memory[9], model.memory[12]));
    sample_read(REG_RECORD_BLOCKS, value);
    sdram_read(REG_RECORD_WORDS, words_after);
    if ({model.memory[15], model.memory[14]} < ref_bsn[ring(first)] ||
        {model.memory[15], model.memory[14]} > ref_bsn[ring(first)] + 64'(value) + 1)
      fail($sformatf("end BSN %h for a record from %h of %0d blocks", {model.memory[15], model.memory[14]},
                     ref_bsn[ring(first)], value));
    if (words_after < 48 * value || words_after >= 48 * (value + 1))
      fail($sformatf("RECORD_WORDS %0d for %0d blocks", words_after, value));
    if (model.errors != 0) fail($sformatf("%0d SDRAM timing errors", model.errors));
    end_scenario($sformatf("%0d words kept, %0d blocks", model.memory[6], value));

    begin_scenario("record after SDRAM init");
    clear_record_area();
    arm(first);
    stop_after(first, 3, end_set);
    wait_writer_idle(20_000);
    check_record(first, end_set, END_STOP, 32'd0, 1'b0);
    if (model.initializations != 2)
      fail($sformatf("the SDRAM saw %0d initializations, expected 2", model.initializations));
    end_scenario($sformatf("%0d words", model.memory[6]));

    // Stop 16 cycles before the sync, 16 after, and in it
    // The order-free case runs last, and a clk_sdram reset follows, so that a wrong outcome
    // can't spoil another scenario.
    begin_scenario("stop at the sync");
    outcomes = "";
    foreach (stop_offsets[trial]) begin
      offset = stop_offsets[trial];
      read_record_registers(previous);
      read_descriptor_registers(previous_descriptor);
      clear_record_area();
      arm(first);
      sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_STOP_LSB), first + offset);
      wait_slot_set(first + 64 + 40);
      wait_writer_idle(20_000);
      sample_read(REG_RECORD_STATUS, value);
      if (value[1:0] == 2'd0 && offset <= 0) begin
        expect_no_record(previous, previous_descriptor, 2'd0, $sformatf("after a stop at offset %0d", offset));
        outcomes = {outcomes, $sformatf(" %0d idle", offset)};
      end else if (value[1:0] == 2'd3 && offset >= 0) begin
        check_record(first, first + 64, END_STOP, 32'd0, 1'b0);
        outcomes = {outcomes, $sformatf(" %0d one block", offset)};
      end else begin
        fail($sformatf("RECORD_STATUS %h after a stop %0d cycles from the sync", value, offset));
      end
    end
    end_scenario($sformatf("outcome by offset:%s", outcomes));

    // Armed in a clk_sdram reset
    begin_scenario("armed in clk_sdram reset");
    sdram_request = 1'b1;
    wait (!rst_sdram_n);
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    wait_sample(3 * SYNC_PERIOD * 64);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1) fail($sformatf("RECORD_STATUS %h after three syncs in the reset", value));
    sample_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_STOP_LSB));
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd0) fail($sformatf("RECORD_STATUS %h after a stop in the reset", value));
    sdram_request = 1'b0;
    wait (rst_sdram_n);
    wait_sample(2 * SYNC_PERIOD * 64);
    sample_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd0) fail($sformatf("RECORD_STATUS %h after the reset", value));
    end_scenario("armed for three syncs, idle after the stop");

    if (model.errors != 0) fail($sformatf("%0d SDRAM timing errors", model.errors));
    if (failures == 0) $display("PASS tb_record");
    else $display("FAIL tb_record: %0d errors", failures);
    $finish;
  end

  // Watchdog, with a delay chosen at run time
  /* verilator lint_off ZERODLY */
  initial begin
    #($test$plusargs("full") ? 64'd400_000_000_000 : $test$plusargs("long") ? 64'd20_000_000_000 : 64'd1_500_000_000);
    $display("ERROR watchdog at %0t", $time);
    $display("FAIL tb_record");
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
