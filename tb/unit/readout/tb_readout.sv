// Readout testbench: readout commands at the bridge pins, through the bridge, the readout
// FIFO and the SDRAM controller to the SDRAM model, with stalls and domain resets
`timescale 1ps/1ps
// Stimulus runs in sequences on the clock edges and drives the design with non-blocking
// assignments from them. The design's outputs that no check uses are left open.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PINCONNECTEMPTY */
/* verilator lint_off UNUSEDSIGNAL */

module tb_readout;
  import lawu_pkg::*;
  import host_pkg::*;

  // Clocks, with unrelated phases
  logic ref_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic clk_sample = 1'b0;
  logic reset_n = 1'b0;

  always #20000 ref_clk = !ref_clk;

  initial begin
    #1700;
    forever #5000 usb_clk = !usb_clk;
  end

  initial begin
    #3100;
    forever #6250 clk_sample = !clk_sample;
  end

  // Clocks and resets; the testbench can also reset clk_sdram and clk_usb on its own
  logic clk_sdram, clk_reg, clk_usb;
  logic rst_reg_n, rst_sdram_n, rst_usb_n, rst_sample_n, rst_capture_right_n, rst_board_reg_n;
  logic rst_link_reg_n, rst_link_usb_n, rst_handshake_reg_n, rst_handshake_sample_n;
  logic rst_record_sample_n, rst_record_sdram_n;
  logic pll_locked, usb_pll_locked;
  logic sample_in_reset, capture_right_in_reset, sdram_in_reset, usb_in_reset;
  logic reset_reg_request, reset_usb_request, reset_sdram_request;
  logic reset_sample_request, reset_capture_right_request, abort_request;
  logic force_sdram_reset = 1'b0;
  logic force_usb_reset = 1'b0;

  clock_reset u_clock_reset (
    .ref_clk(ref_clk), .usb_clk(usb_clk), .reset_n(reset_n),
    .clk_sample(clk_sample), .clk_capture_right(clk_sample),
    .clk_sdram(clk_sdram), .clk_reg(clk_reg), .clk_usb(clk_usb),
    .reset_reg_request(reset_reg_request),
    .reset_usb_request(reset_usb_request || force_usb_reset),
    .reset_sdram_request(reset_sdram_request || force_sdram_reset),
    .reset_sample_request(reset_sample_request),
    .reset_capture_right_request(reset_capture_right_request),
    .abort_request(abort_request),
    .rst_reg_n(rst_reg_n), .rst_sdram_n(rst_sdram_n), .rst_usb_n(rst_usb_n),
    .rst_sample_n(rst_sample_n), .rst_capture_right_n(rst_capture_right_n),
    .rst_board_reg_n(rst_board_reg_n),
    .rst_link_reg_n(rst_link_reg_n), .rst_link_usb_n(rst_link_usb_n),
    .rst_handshake_reg_n(rst_handshake_reg_n), .rst_handshake_sample_n(rst_handshake_sample_n),
    .rst_record_sample_n(rst_record_sample_n), .rst_record_sdram_n(rst_record_sdram_n),
    .pll_locked_reg(pll_locked), .usb_pll_locked_reg(usb_pll_locked),
    .sample_in_reset(sample_in_reset), .capture_right_in_reset(capture_right_in_reset),
    .sdram_in_reset(sdram_in_reset), .usb_in_reset(usb_in_reset)
  );

  // Capture status and loop state, constant
  logic              train_start, auto_retrain, spi_host_start;
  logic [15:0]       spi_host_frame;
  logic [33:0][31:0] pair_tap = '0;
  logic [3:0]        led;
  logic              flag_clock_loss, flag_over_rate;
  logic              sample_request_valid;
  logic [BUS_REQUEST_W-1:0] sample_request;

  // SDRAM controller register port and read port
  logic        sdram_strobe, sdram_write, sdram_wait_request, sdram_hit;
  logic [15:0] sdram_address;
  logic [31:0] sdram_wdata, sdram_rdata;
  logic        readout_active, read_request, read_grant, read_valid;
  logic [23:0] read_address;
  logic [31:0] read_data;

  // Bridge pins
  wire  [15:0] usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_drive;
  logic [15:0] usb_data_out;
  logic [1:0]  usb_be_out;

  host_bridge u_host (
    .clk_usb(clk_usb), .clk_reg(clk_reg), .clk_sample(clk_sample), .clk_sdram(clk_sdram),
    .rst_usb_n(rst_usb_n), .rst_reg_n(rst_reg_n), .rst_sdram_n(rst_sdram_n),
    .rst_link_usb_n(rst_link_usb_n), .rst_link_reg_n(rst_link_reg_n),
    .rst_handshake_reg_n(rst_handshake_reg_n), .rst_handshake_sample_n(rst_handshake_sample_n),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_data_in(usb_data),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_drive(usb_drive), .usb_data_out(usb_data_out), .usb_be_out(usb_be_out),
    .sample_request_valid(sample_request_valid), .sample_request(sample_request),
    .sample_answer(1'b0), .sample_response('0),
    .ext_strobe(), .ext_write(), .ext_address(), .ext_wdata(),
    .ext_wait_request(1'b0), .ext_hit(1'b0), .ext_rdata(32'd0),
    .sdram_strobe(sdram_strobe), .sdram_write(sdram_write), .sdram_address(sdram_address),
    .sdram_wdata(sdram_wdata), .sdram_wait_request(sdram_wait_request),
    .sdram_hit(sdram_hit), .sdram_rdata(sdram_rdata),
    .readout_active(readout_active), .read_request(read_request),
    .read_address(read_address), .read_grant(read_grant), .read_valid(read_valid),
    .read_data(read_data),
    .train_start(train_start), .auto_retrain(auto_retrain),
    .spi_host_start(spi_host_start), .spi_host_frame(spi_host_frame),
    .spi_busy(1'b0), .spi_rx_frame(16'd0),
    .capture_valid(1'b1), .clock_present(1'b1),
    .training_busy(1'b0), .clock_loss_event(1'b0),
    .training_failed_event(1'b0), .train_done_event(1'b0),
    .train_cycles(32'd9321), .pair_lock(32'hFFFF_FFFF), .fifo_offset(4'd2),
    .pair_tap(pair_tap),
    .sample_in_reset(sample_in_reset), .capture_right_in_reset(capture_right_in_reset),
    .sdram_in_reset(sdram_in_reset), .usb_in_reset(usb_in_reset),
    .pll_locked(pll_locked), .usb_pll_locked(usb_pll_locked),
    .reset_reg_request(reset_reg_request), .reset_usb_request(reset_usb_request),
    .reset_sdram_request(reset_sdram_request), .reset_sample_request(reset_sample_request),
    .reset_capture_right_request(reset_capture_right_request),
    .abort_request(abort_request),
    .over_rate(1'b0), .locked(1'b0), .lock_fall(1'b0),
    .led(led), .flag_clock_loss(flag_clock_loss), .flag_over_rate(flag_over_rate)
  );

  assign usb_data = usb_drive ? usb_data_out : 16'hzzzz;

  // Set stream for the record packer: block n / 64, a sync every fourth block
  localparam logic [63:0] FIRST_BSN = 64'h0000_0001_0000_0000;

  function automatic logic [31:0] mix(input int n, input int field);
    logic [63:0] x;
    x = (64'(n) * 4 + 64'(field)) * 64'h9E37_79B9_7F4A_7C15 + 64'h0123_4567_89AB_CDEF;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic logic [NCO_B_W-1:0] b_of(input int n);
    return NCO_B_W'(signed'(64'(mix(n, 0) % 32'd2308964352) - 64'd134217728));
  endfunction

  function automatic logic [3:0] valid_of(input int n);
    return 4'((1 << (int'(mix(n, 2) % 5))) - 1);
  endfunction

  function automatic logic [23:0] entry(input int n);
    logic [NCO_B_W-1:0] b;
    logic [7:0] symbols;
    b = b_of(n);
    symbols = '0;
    for (int slot = 0; slot < 4; slot++)
      if (valid_of(n)[slot]) symbols[slot * 2 +: 2] = mix(n, 2)[8 + slot * 2 +: 2];
    return {b[17 +: RECORD_PHASE_W], symbols};
  endfunction

  function automatic logic [31:0] record_word(input int first, input int w);
    logic [95:0] group;
    int base;
    base = first + (w / 3) * 4;
    group = {entry(base + 3), entry(base + 2), entry(base + 1), entry(base)};
    return group[(w % 3) * 32 +: 32];
  endfunction

  int                    set_number = 0;
  logic                  set_strobe = 1'b0;
  logic [15:0]           set_tag = '0;
  logic [SLOTS-1:0]      slot_valid = '0;
  logic [SLOTS-1:0][1:0] slot_symbol = '0;
  logic                  set_block_start = 1'b0;
  logic                  set_sync = 1'b0;
  logic [63:0]           set_bsn = '0;
  logic [15:0]           bnd_tag = '0;
  logic [NCO_B_W-1:0]    nco_b = '0;
  logic [NCO_P_W-1:0]    nco_p = '0;

  always @(posedge clk_sample) begin
    automatic int s = set_number - SLOT_LATENCY;
    bnd_tag <= 16'(set_number);
    nco_b <= b_of(set_number);
    nco_p <= 32'h2000_0000 + 32'(mix(set_number, 1)[15:0]);
    if (s >= 0) begin
      set_strobe <= 1'b1;
      set_tag <= 16'(s);
      slot_valid <= valid_of(s);
      for (int slot = 0; slot < 4; slot++) slot_symbol[slot] <= mix(s, 2)[8 + slot * 2 +: 2];
      set_block_start <= s % 64 == 0;
      set_sync <= s % 256 == 0;
      set_bsn <= FIRST_BSN + 64'(s / 64);
    end
    set_number <= set_number + 1;
  end

  // Packer register port, driven directly
  logic        reg_strobe = 1'b0;
  logic        reg_write = 1'b1;
  logic [15:0] reg_address = REG_RECORD_CONTROL;
  logic [31:0] reg_wdata = 32'(1 << RECORD_CONTROL_START_LSB);
  logic        reg_hit, reg_ready;
  logic [31:0] reg_rdata;

  // Record packer and FIFO
  logic        fifo_write, fifo_ready_wr, fifo_full, fifo_read, fifo_ready_rd;
  logic [35:0] fifo_wr_data, fifo_rd_data;
  logic [9:0]  fifo_used;
  logic        writer_halt, readout_clear;
  logic [3:0]  writer_reason;

  record_packer u_packer (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .reg_strobe(reg_strobe), .reg_cancel(1'b0), .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_hit(reg_hit), .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .set_strobe(set_strobe), .set_tag(set_tag), .set_ok(1'b1), .slot_valid(slot_valid),
    .slot_symbol(slot_symbol), .set_block_start(set_block_start), .set_sync(set_sync),
    .set_bsn(set_bsn), .bnd_tag(bnd_tag), .nco_b(nco_b), .nco_p(nco_p),
    .slip_count(32'd0), .defer_count(32'd0),
    .fifo_write(fifo_write), .fifo_data(fifo_wr_data), .fifo_ready(fifo_ready_wr),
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
    .strobe(sdram_strobe), .write(sdram_write), .address(sdram_address), .wdata(sdram_wdata),
    .wait_request(sdram_wait_request), .hit(sdram_hit), .rdata(sdram_rdata),
    .fifo_read(fifo_read), .fifo_data(fifo_rd_data), .fifo_ready(fifo_ready_rd),
    .fifo_used(fifo_used),
    .writer_halt(writer_halt), .writer_reason(writer_reason), .packer_clear(readout_clear),
    .clock_lost(1'b0),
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
  // Host side of the bridge chip. Outputs change 1.5 ns after the rising edge. Every word the
  // FPGA gives is logged with its cycle and the running count of cycles with txe_n low.

  logic [15:0] to_fpga [$];
  logic [15:0] from_fpga [$];
  longint      from_cycle [$];
  longint      from_ready [$];
  logic        host_drive = 1'b0;
  logic [15:0] host_data = '0;
  int          tx_stall = 0;
  logic        tx_hold = 1'b0;
  longint      usb_cycle = 0;
  longint      ready_cycles = 0;
  int          failures = 0;
  int          scenario_failures = 0;
  string       scenario = "";
  logic [31:0] noise = 32'h2468_ACE1;
  logic        inject_fault = 1'b0;
  longint      fault_word = -1;

  assign usb_data = host_drive ? host_data : 16'hzzzz;

  function automatic int permille();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return int'(noise % 1000);
  endfunction

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  task automatic fail(input string text);
    $display("ERROR %s at %0t: %s", scenario, $time, text);
    failures++;
    scenario_failures++;
  endtask

  longint words_taken = 0;

  always @(posedge usb_clk) begin
    logic [15:0] word;
    usb_cycle++;
    if (host_drive && usb_drive) fail("both ends drive the bridge data bus");
    if (!usb_txe_n) ready_cycles++;
    if (!usb_rxf_n && !usb_oe_n && !usb_rd_n && to_fpga.size() > 0) void'(to_fpga.pop_front());
    if (!usb_txe_n && !usb_wr_n) begin
      word = usb_data;
      if (words_taken == fault_word) word = word ^ 16'h0010;
      words_taken++;
      from_fpga.push_back(word);
      from_cycle.push_back(usb_cycle);
      from_ready.push_back(ready_cycles);
    end
    usb_rxf_n  <= #1500 (to_fpga.size() == 0) || !rst_board_reg_n;
    usb_txe_n  <= #1500 tx_hold || (permille() < tx_stall) || !rst_board_reg_n;
    host_drive <= #1500 !usb_oe_n;
    host_data  <= #1500 (to_fpga.size() > 0) ? to_fpga[0] : 16'h0000;
  end

  task automatic send(input logic [3:0] opcode, input logic [7:0] tag, input logic [15:0] w1,
                      input logic [15:0] w2, input logic [15:0] w3);
    to_fpga.push_back({opcode, 4'b0000, tag});
    to_fpga.push_back(w1);
    to_fpga.push_back(w2);
    to_fpga.push_back(w3);
  endtask

  task automatic take_words(input int count, input longint limit_cycles, output logic ok);
    longint waited;
    waited = 0;
    while (from_fpga.size() < count && waited < limit_cycles) begin
      @(posedge usb_clk);
      waited++;
    end
    ok = from_fpga.size() >= count;
    if (!ok) fail($sformatf("%0d of %0d words after %0d cycles", from_fpga.size(), count, waited));
  endtask

  task automatic pop_word(output logic [15:0] word, output longint cycle, output longint ready);
    word = from_fpga.pop_front();
    cycle = from_cycle.pop_front();
    ready = from_ready.pop_front();
  endtask

  // The next word as it arrives
  task automatic next_word(output logic [15:0] word, output longint cycle, output longint ready,
                           output logic ok);
    longint waited;
    waited = 0;
    while (from_fpga.size() == 0 && waited < 200_000) begin
      @(posedge usb_clk);
      waited++;
    end
    ok = from_fpga.size() != 0;
    word = '0;
    cycle = 0;
    ready = 0;
    if (ok) pop_word(word, cycle, ready);
  endtask

  task automatic register_read(input logic [7:0] tag, input logic [15:0] address,
                               output logic [3:0] status, output logic [31:0] rdata);
    logic [15:0] words [4];
    logic ok;
    longint cycle, ready;
    send(OP_READ, tag, address, 16'd0, 16'd0);
    take_words(4, 200_000, ok);
    status = 4'hF;
    rdata = '0;
    if (!ok) return;
    for (int w = 0; w < 4; w++) pop_word(words[w], cycle, ready);
    if (words[0][15:12] !== OP_READ || words[0][7:0] !== tag || words[1] !== address)
      fail($sformatf("read response %h %h %h %h for tag %h", words[0], words[1], words[2], words[3], tag));
    status = words[0][11:8];
    rdata = {words[3], words[2]};
  endtask

  // SDRAM contents: a pattern with no zero half-word
  function automatic logic [31:0] pattern(input int address);
    logic [31:0] value;
    value = 32'(address) * 32'h9E37_79B1 + 32'h1357_2468;
    if (value[15:0] == 16'd0) value[15:0] = 16'h0001;
    if (value[31:16] == 16'd0) value[31:16] = 16'h0001;
    return value;
  endfunction

  task automatic preload(input int first, input int count);
    for (int word = 0; word < count; word++)
      model.memory[(first + word) & 32'h00FF_FFFF] = pattern((first + word) & 32'h00FF_FFFF);
  endtask

  // ------------------------------------------------------------------------------------------
  // One readout at the pins: header, data and trailer, checked against the SDRAM model.
  // cut_at: data word (16-bit) from which the testbench expects the reset to have zeroed them,
  // -1 for a readout that must complete.

  int     last_intact;
  logic   last_reset;
  logic   either_end = 1'b0;
  longint last_data_first_cycle, last_data_last_cycle, last_data_ready;
  longint last_latency;
  longint last_span;

  // ignored goes to bits 15:8 of w3
  task automatic readout(input logic [7:0] tag, input int address, input int pages,
                         input logic expect_reset, input logic header_only,
                         input logic [7:0] ignored = 8'd0);
    logic [15:0] header [4];
    logic [15:0] trailer [4];
    logic [15:0] word;
    logic [15:0] expected;
    logic ok;
    longint cycle, ready, first_ready;
    longint sent_at;
    int data_words;
    int intact;
    int zero_from;
    int bad;
    int start_word;
    longint header_cycle;

    start_word = address & 32'h00FF_FFF8;
    send(OP_READOUT, tag, 16'(pages - 1), 16'(address), {ignored, 8'(address >> 16)});
    sent_at = usb_cycle;
    take_words(4, 400_000, ok);
    if (!ok) return;
    for (int w = 0; w < 4; w++) begin
      pop_word(header[w], cycle, ready);
      if (w == 0) header_cycle = cycle;
    end
    if (header[0] !== {OP_READOUT, header_only ? ST_RESET : ST_OK, tag} ||
        header[1] !== 16'(pages - 1) || header[2] !== 16'd0 || header[3] !== 16'd0)
      fail($sformatf("header %h %h %h %h", header[0], header[1], header[2], header[3]));
    if (header_only || header[0][11:8] != ST_OK) return;

    data_words = 512 * pages;

    // Data: intact words, then zeros after a reset of clk_sdram
    bad = 0;
    zero_from = -1;
    for (int w = 0; w < data_words; w++) begin
      next_word(word, cycle, ready, ok);
      if (!ok) begin
        fail($sformatf("data stopped after %0d of %0d words", w, data_words));
        return;
      end
      if (w == 0) begin
        last_data_first_cycle = cycle;
        first_ready = ready;
        last_latency = cycle - sent_at;
      end
      if (w == data_words - 1) begin
        last_data_last_cycle = cycle;
        last_data_ready = ready - first_ready + 1;
      end
      begin
        automatic logic [31:0] sdram_word = model.memory[(start_word + w / 2) & 32'h00FF_FFFF];
        expected = (w % 2 == 0) ? sdram_word[15:0] : sdram_word[31:16];
      end
      if (zero_from < 0 && (expect_reset || either_end) && word === 16'd0 && w % 2 == 0) zero_from = w;
      if (zero_from >= 0) expected = 16'd0;
      if (word !== expected) begin
        if (bad < 5) fail($sformatf("data word %0d (SDRAM word %h) is %h, expected %h", w,
                                    (start_word + w / 2) & 32'h00FF_FFFF, word, expected));
        bad++;
      end
    end
    if (bad > 5) fail($sformatf("%0d data words differ", bad));

    for (int w = 0; w < 4; w++) begin
      next_word(trailer[w], cycle, ready, ok);
      if (!ok) begin
        fail("no trailer");
        return;
      end
    end
    last_span = cycle - header_cycle + 1;
    intact = int'({trailer[3][8:0], trailer[2]});
    last_intact = intact;
    if (either_end) expect_reset = trailer[0][11:8] == ST_RESET;
    last_reset = expect_reset;
    if (trailer[0] !== {OP_READOUT, expect_reset ? ST_RESET : ST_OK, tag} || trailer[1] !== 16'(pages - 1)
        || trailer[3][15:9] !== 7'd0)
      fail($sformatf("trailer %h %h %h %h", trailer[0], trailer[1], trailer[2], trailer[3]));
    if (!expect_reset && intact != 256 * pages)
      fail($sformatf("intact count %0d of %0d", intact, 256 * pages));
    if (expect_reset) begin
      if (zero_from < 0) fail("no zero data after the reset");
      else if (intact != zero_from / 2)
        fail($sformatf("intact count %0d, the zeros begin at SDRAM word %0d", intact, zero_from / 2));
    end
  endtask

  int model_errors_before = 0;

  task automatic begin_scenario(input string name);
    scenario = name;
    scenario_failures = 0;
    model_errors_before = model.errors;
  endtask

  task automatic end_scenario(input string detail);
    if (model.errors != model_errors_before)
      fail($sformatf("%0d SDRAM timing errors", model.errors - model_errors_before));
    if (from_fpga.size() != 0) begin
      fail($sformatf("%0d words left over", from_fpga.size()));
      from_fpga.delete();
      from_cycle.delete();
      from_ready.delete();
    end
    if (scenario_failures == 0) $display("ok   %-28s %s", scenario, detail);
    else $display("FAIL %-28s %0d errors", scenario, scenario_failures);
  endtask

  task automatic wait_ns(input int count);
    repeat (count) #1000;
  endtask

  task automatic wait_initialized(input logic [7:0] tag);
    logic [3:0] status;
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      wait_ns(5000);
      register_read(tag, REG_SDRAM_STATUS, status, value);
      tries++;
    end while ((status != ST_OK || !value[SDRAM_STATUS_INITIALIZED_LSB]) && tries < 60);
    if (status != ST_OK || !value[SDRAM_STATUS_INITIALIZED_LSB])
      fail($sformatf("SDRAM not initialized: status %0d SDRAM_STATUS %h", status, value));
  endtask

  // Reset requests, one clk_reg cycle like the register file's
  task automatic pulse_sdram_reset();
    @(posedge clk_reg);
    force_sdram_reset <= 1'b1;
    @(posedge clk_reg);
    force_sdram_reset <= 1'b0;
  endtask

  task automatic pulse_usb_reset();
    @(posedge clk_reg);
    force_usb_reset <= 1'b1;
    @(posedge clk_reg);
    force_usb_reset <= 1'b0;
  endtask

  // Packer register access, 1 ps after the edge
  task automatic packer_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    int waited;
    @(posedge clk_sample);
    #1;
    reg_strobe = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = wdata;
    @(posedge clk_sample);
    #1;
    if (!reg_hit) fail($sformatf("no packer hit at %h", address));
    reg_strobe = 1'b0;
    waited = 0;
    rdata = '0;
    while (!reg_ready && waited < 20) begin
      @(posedge clk_sample);
      #1;
      waited++;
    end
    if (!reg_ready) fail($sformatf("no packer ready at %h", address));
    else rdata = reg_rdata;
  endtask

  logic [31:0] packer_answer;

  task automatic packer_write(input logic [15:0] address, input logic [31:0] wdata);
    packer_access(1'b1, address, wdata, packer_answer);
  endtask

  task automatic packer_read(input logic [15:0] address, output logic [31:0] rdata);
    packer_access(1'b0, address, 32'd0, rdata);
  endtask

  // A few sets into the next sync block
  task automatic after_sync(input int sets);
    do @(posedge clk_sample); while (!(set_sync && set_block_start));
    repeat (sets) @(posedge clk_sample);
  endtask

  // Record registers of both domains
  task automatic read_record_registers(input logic [7:0] tag, output logic [31:0] values [24]);
    logic [3:0] status;
    for (int index = 0; index < 7; index++) packer_read(16'(REG_RECORD_STATUS + index), values[index]);
    register_read(tag, REG_RECORD_WORDS, status, values[7]);
    if (status != ST_OK) fail($sformatf("RECORD_WORDS answered %0d", status));
    for (int word = 0; word < 16; word++) begin
      register_read(tag, 16'(REG_RECORD_DESCRIPTOR + word), status, values[8 + word]);
      if (status != ST_OK) fail($sformatf("RECORD_DESCRIPTOR answered %0d", status));
    end
  endtask

  longint grants = 0;

  always @(posedge clk_sdram) if (read_grant) grants++;

  // Read port: a grant only for a request, and eight words from 6 cycles after each grant
  longint sdram_cycle = 0;
  longint valid_due [$];
  int     grant_latency = 6;

  initial void'($value$plusargs("grant_latency=%d", grant_latency));

  // A reset of the readout path can withdraw the request just after the edge that raised
  // the grant, and that one grant goes to an engine held in reset
  logic request_before = 1'b0;
  int   grants_into_reset = 0;

  always @(posedge clk_sdram) begin
    logic due;
    sdram_cycle++;
    if (!rst_sdram_n) begin
      valid_due.delete();
    end else begin
      if (read_grant && !read_request) begin
        if (request_before && !u_host.rst_readout_sdram_n) grants_into_reset++;
        else fail($sformatf("grant without a request, address %h", read_address));
      end
      if (read_grant)
        for (int word = 0; word < 8; word++) valid_due.push_back(sdram_cycle + longint'(grant_latency + word));
      due = valid_due.size() > 0 && valid_due[0] == sdram_cycle;
      if (due) void'(valid_due.pop_front());
      if (read_valid != due) begin
        fail($sformatf("read_valid %b where the grant timing gives %b", read_valid, due));
        valid_due.delete();
      end
    end
    request_before = read_request;
  end

  // Read port trace
  logic debug = 1'b0;
  initial debug = $test$plusargs("debug");

  always @(posedge clk_sdram) begin
    if (debug && (read_grant || readout_active != $past(readout_active) || rst_sdram_n != $past(rst_sdram_n)))
      $display("read port %0t: active %b request %b address %h grant %b reset %b",
               $time, readout_active, read_request, read_address, read_grant, rst_sdram_n);
  end

  // ------------------------------------------------------------------------------------------

  logic        ok;
  int          long_pages = 16;
  int          received;
  longint      base;
  real         rate;
  logic [15:0] word;
  longint      cycle, ready;
  logic [3:0]  status;
  logic [31:0] value;
  logic [31:0] kept_registers [24];
  logic [31:0] now_registers [24];
  logic [31:0] kept_memory [16];
  longint      hold_grants, grants_before_hold;

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    if ($test$plusargs("long")) long_pages = 65536;
    preload(0, 256 * long_pages + 4096);
    preload(32'h00FF_FF00, 256);
    model.quiet = 0;

    #100_000;
    reset_n = 1'b1;
    wait (usb_in_reset == 1'b0 && sdram_in_reset == 1'b0);
    wait_ns(500);

    begin_scenario("power-up");
    wait_initialized(8'h01);
    end_scenario($sformatf("SDRAM initialized at %0t ps", $time));

    // Full rate with txe_n always low
    begin_scenario("full rate");
    if (inject_fault) fault_word = words_taken + 4 + 1000;
    readout(8'h10, 0, long_pages, 1'b0, 1'b0);
    rate = real'(512 * long_pages) / real'(last_data_last_cycle - last_data_first_cycle + 1);
    if (last_data_last_cycle - last_data_first_cycle + 1 != 512 * long_pages)
      fail($sformatf("%0d data words took %0d cycles", 512 * long_pages,
                     last_data_last_cycle - last_data_first_cycle + 1));
    if (last_span > 512 * long_pages + 60)
      fail($sformatf("%0d pages took %0d cycles from header to trailer", long_pages, last_span));
    end_scenario($sformatf("%0d pages, %0d words in %0d cycles, %.0f MB/s, first word %0d cycles after the command, %0d cycles header to trailer",
                           long_pages, 512 * long_pages, last_data_last_cycle - last_data_first_cycle + 1,
                           rate * 200.0, last_latency, last_span));

    // Random refusals by the bridge chip
    begin_scenario("txe_n stalls");
    tx_stall = 300;
    if (inject_fault) fault_word = words_taken + 4 + 777;
    readout(8'h11, 32'h0000_0800, 8, 1'b0, 1'b0);
    if (last_data_ready != 512 * 8)
      fail($sformatf("%0d cycles with txe_n low for %0d words", last_data_ready, 512 * 8));
    end_scenario($sformatf("30%% refusals, %0d words in %0d cycles with txe_n low",
                           512 * 8, last_data_ready));
    tx_stall = 0;

    // Wrap past the last word to word 16, then a register read queued behind the readout
    begin_scenario("wrap and order");
    if (inject_fault) fault_word = words_taken + 4 + 600;
    send(OP_READOUT, 8'h12, 16'd1, 16'hFF00, 16'h00FF);
    send(OP_READ, 8'h13, REG_SDRAM_STATUS, 16'd0, 16'd0);
    take_words(4 + 1024 + 4 + 4, 400_000, ok);
    if (ok) begin
      pop_word(word, cycle, ready);
      if (word !== {OP_READOUT, ST_OK, 8'h12}) fail($sformatf("header %h", word));
      for (int w = 1; w < 4; w++) pop_word(word, cycle, ready);
      for (int w = 0; w < 1024; w++) begin
        automatic int address = 32'h00FF_FF00 + w / 2;
        automatic logic [31:0] sdram_word = model.memory[address > 32'h00FF_FFFF ? address - 32'h00FF_FFF0 : address];
        pop_word(word, cycle, ready);
        if (word !== ((w % 2 == 0) ? sdram_word[15:0] : sdram_word[31:16]))
          fail($sformatf("wrapped data word %0d is %h", w, word));
      end
      begin
        logic [15:0] trailer [4];
        for (int w = 0; w < 4; w++) pop_word(trailer[w], cycle, ready);
        if (trailer[0] !== {OP_READOUT, ST_OK, 8'h12} || trailer[1] !== 16'd1 ||
            trailer[2] !== 16'd512 || trailer[3] !== 16'd0)
          fail($sformatf("trailer %h %h %h %h", trailer[0], trailer[1], trailer[2], trailer[3]));
      end
      pop_word(word, cycle, ready);
      if (word !== {OP_READ, ST_OK, 8'h13}) fail($sformatf("response %h after the readout", word));
      for (int w = 0; w < 3; w++) pop_word(word, cycle, ready);
    end
    end_scenario("512 words from 0xFFFF00, 512 from 16, then the queued read");

    // Unaligned start and w3 bits 15:8
    begin_scenario("unaligned and high bits");
    if (inject_fault) fault_word = words_taken + 4 + 333;
    readout(8'h30, 32'h0000_0403, 1, 1'b0, 1'b0);
    if (last_span > 512 + 60) fail($sformatf("one page took %0d cycles from header to trailer", last_span));
    received = int'(last_span);
    preload(32'h0012_0A00, 256);
    readout(8'h31, 32'h0012_0A05, 1, 1'b0, 1'b0, 8'hA5);
    if (last_span > 512 + 60) fail($sformatf("one page took %0d cycles from header to trailer", last_span));
    end_scenario($sformatf("0x000403 read from 0x000400, 0xA512 in w3 from 0x120A00, %0d and %0d cycles",
                           received, last_span));

    // clk_sdram reset while data flow: zeros, a RESET trailer and the intact count
    begin_scenario("clk_sdram reset in data");
    if (inject_fault) fault_word = words_taken + 4 + 300;
    base = words_taken;
    fork
      readout(8'h14, 32'h0000_0400, 16, 1'b1, 1'b0);
      begin
        wait (words_taken > base + 4 + 2000);
        received = int'(words_taken - base - 4);
        pulse_sdram_reset();
      end
    join
    if (last_intact * 2 < received - 2 * 512 || last_intact * 2 > received + 2 * 512)
      fail($sformatf("intact count %0d, the reset came after %0d words", last_intact, received));
    wait_initialized(8'h20);
    end_scenario($sformatf("%0d SDRAM words intact before the reset", last_intact));

    begin_scenario("readout in clk_sdram reset");
    force_sdram_reset = 1'b1;
    wait (sdram_in_reset);
    readout(8'h15, 0, 1, 1'b0, 1'b1);
    force_sdram_reset = 1'b0;
    end_scenario("header with RESET only");

    begin_scenario("readout after clk_sdram reset");
    wait (!sdram_in_reset);
    if (inject_fault) fault_word = words_taken + 4 + 1;
    readout(8'h16, 32'h0000_0400, 2, 1'b0, 1'b0);
    if (model.initializations != 3)
      fail($sformatf("%0d SDRAM initializations, expected 3", model.initializations));
    end_scenario($sformatf("data kept, first word %0d cycles after the command", last_latency));

    // clk_usb reset during a readout, with a command waiting in the bridge chip. The reset
    // is stepped one data word at a time, because a late grant meets the withdrawn request
    // only at a few positions of the burst cycle.
    begin_scenario("clk_usb reset in readout");
    for (int offset = 0; offset < 24; offset++) begin
      send(OP_READOUT, 8'h17, 16'd15, 16'h0000, 16'h0000);
      base = words_taken;
      wait (words_taken > base + 4 + 1500 + offset);
      pulse_usb_reset();
      wait (usb_in_reset);
      send(OP_READ, 8'h18, REG_SDRAM_STATUS, 16'd0, 16'd0);
      wait (!usb_in_reset);
      wait_ns(200);
      from_fpga.delete();
      from_cycle.delete();
      from_ready.delete();
      take_words(4, 200_000, ok);
      if (ok) begin
        logic [15:0] response [4];
        for (int w = 0; w < 4; w++) pop_word(response[w], cycle, ready);
        if (response[0] !== {OP_READ, ST_OK, 8'h18} || response[1] !== REG_SDRAM_STATUS)
          fail($sformatf("first response after the reset %h %h %h %h", response[0], response[1],
                         response[2], response[3]));
        else if (response[2][SDRAM_STATUS_READING_LSB])
          fail($sformatf("SDRAM_STATUS %h still reading after the reset", {response[3], response[2]}));
      end
      wait_ns(2000);
      if (inject_fault) fault_word = words_taken + 4 + 10;
      readout(8'h19, 32'h0000_0100, 4, 1'b0, 1'b0);
    end
    end_scenario($sformatf("the waiting command answered first, then a whole readout, at 24 reset positions, %0d grants into the reset", grants_into_reset));

    // A readout command while a record runs: STOP at the next block, then the data
    begin_scenario("readout during a record");
    @(posedge clk_sample);
    reg_strobe <= 1'b1;
    @(posedge clk_sample);
    reg_strobe <= 1'b0;
    wait_ns(30_000);
    if (inject_fault) fault_word = words_taken + 4 + 40;
    readout(8'h1A, 0, 4, 1'b0, 1'b0);
    begin
      automatic logic [63:0] start_bsn = {model.memory[4], model.memory[3]};
      automatic int first = int'(start_bsn - FIRST_BSN) * 64;
      automatic int words = int'(model.memory[6]);
      if (model.memory[0] !== 32'h4C52_4543 || model.memory[2] !== 32'd1)
        fail($sformatf("descriptor magic %h end reason %0d, expected STOP", model.memory[0], model.memory[2]));
      if (words == 0 || words % 48 != 0 || model.memory[5] !== 32'(words / 48))
        fail($sformatf("%0d words in %0d blocks", words, model.memory[5]));
      for (int w = 0; w < words && w < 1008; w++)
        if (model.memory[16 + w] !== record_word(first, w))
          fail($sformatf("record word %0d is %h, expected %h", w, model.memory[16 + w], record_word(first, w)));
      end_scenario($sformatf("record of %0d blocks stopped, descriptor and data read at the pins", words / 48));
    end

    // A page past the record
    begin_scenario("readout past the record");
    register_read(8'h32, REG_RECORD_WORDS, status, value);
    if (status != ST_OK || value == 0 || value !== model.memory[6])
      fail($sformatf("RECORD_WORDS %0d status %0d, descriptor word 6 %0d", value, status, model.memory[6]));
    base = 16 + longint'(value);
    for (int word = 0; word < 256; word++)
      if (model.memory[int'(base) + word] !== pattern(int'(base) + word))
        fail($sformatf("SDRAM word %h past the record no longer holds the preload", int'(base) + word));
    if (inject_fault) fault_word = words_taken + 4 + 77;
    readout(8'h33, int'(base), 1, 1'b0, 1'b0);
    if (last_span > 512 + 60) fail($sformatf("one page took %0d cycles from header to trailer", last_span));
    end_scenario($sformatf("one page from SDRAM word %0d, status OK", base));

    // Start after the trailer
    begin_scenario("start after the trailer");
    if (inject_fault) fault_word = words_taken + 4 + 5;
    readout(8'h34, 32'h0000_1000, 1, 1'b0, 1'b0);

    // The strobe meets the packer at the fourth clk_sample edge after the last trailer word
    repeat (2) @(posedge clk_sample);
    packer_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    packer_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1) fail($sformatf("RECORD_STATUS %h after the start", value));
    after_sync(20);
    packer_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd2) fail($sformatf("RECORD_STATUS %h after the next sync", value));
    packer_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_STOP_LSB));
    wait_ns(2000);
    packer_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd3 || value[11:8] !== 4'd1) fail($sformatf("RECORD_STATUS %h after the stop", value));
    do register_read(8'h35, REG_SDRAM_STATUS, status, value);
    while (status == ST_OK && value[SDRAM_STATUS_WRITING_LSB]);
    end_scenario("armed, started at the next sync and stopped");

    // Readout while armed
    begin_scenario("readout while armed");
    read_record_registers(8'h36, kept_registers);
    for (int word = 0; word < 16; word++) kept_memory[word] = model.memory[word];
    after_sync(10);
    packer_write(REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB));
    packer_read(REG_RECORD_STATUS, value);
    if (value[1:0] !== 2'd1) fail($sformatf("RECORD_STATUS %h after the start", value));
    if (inject_fault) fault_word = words_taken + 4 + 123;
    base = words_taken;
    fork
      readout(8'h37, 0, 1, 1'b0, 1'b0);
      begin
        wait (words_taken > base + 4);
        packer_read(REG_RECORD_STATUS, value);
        if (value !== {kept_registers[0][31:2], 2'd0})
          fail($sformatf("RECORD_STATUS %h at the first data word, expected idle with the last reason", value));
      end
    join
    if (last_span > 512 + 60) fail($sformatf("one page took %0d cycles from header to trailer", last_span));
    received = int'(last_span);
    wait_ns(7000);
    read_record_registers(8'h38, now_registers);
    if (now_registers[0] !== {kept_registers[0][31:2], 2'd0})
      fail($sformatf("RECORD_STATUS %h two syncs after the readout", now_registers[0]));
    for (int index = 1; index < 24; index++)
      if (now_registers[index] !== kept_registers[index])
        fail($sformatf("record register %0d reads %h after the readout, was %h", index, now_registers[index],
                       kept_registers[index]));
    for (int word = 0; word < 16; word++)
      if (model.memory[word] !== kept_memory[word])
        fail($sformatf("descriptor word %0d in the SDRAM changed to %h", word, model.memory[word]));
    end_scenario($sformatf("idle at the first data word, one page in %0d cycles", received));

    // RESET_CONTROL.sdram queued behind a readout: the order of the two is the bus master's
    begin_scenario("RESET_CONTROL behind a readout");
    wait_initialized(8'h21);
    if (inject_fault) fault_word = words_taken + 4 + 99;
    either_end = 1'b1;
    fork
      readout(8'h1B, 32'h0000_0400, 16, 1'b0, 1'b0);
      send(OP_WRITE, 8'h1C, REG_RESET_CONTROL, 16'(1 << RESET_CONTROL_SDRAM_LSB), 16'd0);
    join
    either_end = 1'b0;
    take_words(4, 200_000, ok);
    if (ok) begin
      logic [15:0] response [4];
      for (int w = 0; w < 4; w++) pop_word(response[w], cycle, ready);
      if (response[0] !== {OP_WRITE, ST_OK, 8'h1C} || response[1] !== REG_RESET_CONTROL)
        fail($sformatf("write response %h %h %h %h", response[0], response[1], response[2], response[3]));
    end
    wait_initialized(8'h22);
    end_scenario(last_reset ? $sformatf("the reset met the data, %0d SDRAM words intact", last_intact)
                            : "the reset came after the data");

    // Long usb_txe_n hold with a read queued
    begin_scenario("long txe_n hold");
    if (inject_fault) fault_word = words_taken + 4 + 900;
    base = words_taken;
    fork
      readout(8'h39, 32'h0000_0800, 4, 1'b0, 1'b0);
      begin
        wait (words_taken > base + 4 + 300);
        tx_hold = 1'b1;
        grants_before_hold = grants;
        wait_ns(20);
        send(OP_READ, 8'h3A, REG_SDRAM_STATUS, 16'd0, 16'd0);
        received = int'(words_taken);
        wait_ns(50_000);
        hold_grants = grants;
        wait_ns(200_000);
        if (words_taken != longint'(received)) fail($sformatf("%0d words taken while txe_n was high", words_taken - received));
        if (grants != hold_grants) fail($sformatf("%0d grants in the last 200 us of the hold", grants - hold_grants));
        if (to_fpga.size() != 4) fail($sformatf("%0d command words left in the bridge chip, expected 4", to_fpga.size()));
        tx_hold = 1'b0;
      end
    join
    take_words(4, 200_000, ok);
    if (ok) begin
      logic [15:0] response [4];
      for (int w = 0; w < 4; w++) pop_word(response[w], cycle, ready);
      if (response[0] !== {OP_READ, ST_OK, 8'h3A} || response[1] !== REG_SDRAM_STATUS)
        fail($sformatf("response %h %h after the readout", response[0], response[1]));
    end
    end_scenario($sformatf("held after %0d words, %0d grants in the first 50 us, then the rest and the read",
                           received - int'(base), hold_grants - grants_before_hold));

    if (failures == 0) $display("PASS tb_readout");
    else $display("FAIL tb_readout: %0d errors", failures);
    $finish;
  end

  // Time-out, chosen at run time
  /* verilator lint_off ZERODLY */
  initial begin
    #($test$plusargs("long") ? 64'd2_000_000_000_000 : 64'd5_000_000_000);
    $display("ERROR time-out at %0t", $time);
    $display("FAIL tb_readout");
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
