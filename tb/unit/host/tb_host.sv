// Host path testbench: bridge pins to the clk_reg and clk_sample registers, with resets
`timescale 1ps/1ps

module tb_host;
  import lawu_pkg::*;
  import host_pkg::*;

  // Clocks, with unrelated phases
  logic ref_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic clk_sample = 1'b0;
  logic sample_clock_on = 1'b1;
  logic reset_n = 1'b0;

  always #20000 ref_clk = !ref_clk;

  logic usb_clock_on = 1'b1;

  initial begin
    #1700;
    forever begin
      #5000;
      if (usb_clock_on) usb_clk = !usb_clk;
    end
  end

  initial begin
    #3100;
    forever begin
      #6250;
      if (sample_clock_on) clk_sample = !clk_sample;
    end
  end

  // Clocks and resets
  logic clk_sdram, clk_reg, clk_usb;
  logic rst_reg_n, rst_sdram_n, rst_usb_n, rst_sample_n, rst_capture_right_n, rst_board_reg_n;
  logic rst_link_reg_n, rst_link_usb_n, rst_handshake_reg_n, rst_handshake_sample_n;
  logic pll_locked, usb_pll_locked;
  logic sample_in_reset, capture_right_in_reset, sdram_in_reset, usb_in_reset;
  logic reset_reg_request, reset_usb_request, reset_sdram_request;
  logic reset_sample_request, reset_capture_right_request, abort_request;

  clock_reset u_clock_reset (
    .ref_clk(ref_clk), .usb_clk(usb_clk), .reset_n(reset_n),
    .clk_sample(clk_sample), .clk_capture_right(clk_sample),
    .clk_sdram(clk_sdram), .clk_reg(clk_reg), .clk_usb(clk_usb),
    .reset_reg_request(reset_reg_request), .reset_usb_request(reset_usb_request),
    .reset_sdram_request(reset_sdram_request), .reset_sample_request(reset_sample_request),
    .reset_capture_right_request(reset_capture_right_request),
    .abort_request(abort_request),
    .rst_reg_n(rst_reg_n), .rst_sdram_n(rst_sdram_n), .rst_usb_n(rst_usb_n),
    .rst_sample_n(rst_sample_n), .rst_capture_right_n(rst_capture_right_n),
    .rst_board_reg_n(rst_board_reg_n),
    .rst_link_reg_n(rst_link_reg_n), .rst_link_usb_n(rst_link_usb_n),
    .rst_handshake_reg_n(rst_handshake_reg_n), .rst_handshake_sample_n(rst_handshake_sample_n),
    .pll_locked_reg(pll_locked), .usb_pll_locked_reg(usb_pll_locked),
    .sample_in_reset(sample_in_reset), .capture_right_in_reset(capture_right_in_reset),
    .sdram_in_reset(sdram_in_reset), .usb_in_reset(usb_in_reset)
  );

  // Capture status, driven by the test in clk_reg
  logic              train_start, auto_retrain, spi_host_start;
  logic [15:0]       spi_host_frame;
  logic              spi_busy;
  logic [15:0]       spi_rx_frame;
  logic              capture_valid = 1'b1;
  logic              clock_present = 1'b1;
  logic              training_busy = 1'b0;
  logic              clock_loss_event = 1'b0;
  logic              training_failed_event = 1'b0;
  logic              train_done_event = 1'b0;
  logic [31:0]       train_cycles = 32'd9321;
  logic [31:0]       pair_lock = 32'hFFFF_FFFE;
  logic [3:0]        fifo_offset = 4'd2;
  logic [33:0][31:0] pair_tap;

  initial begin
    for (int pair = 0; pair < 34; pair++) pair_tap[pair] = 32'h0005_2000 + 32'(pair);
  end

  // Sample-domain environment
  logic                      sample_request_valid, sample_answer;
  logic [BUS_REQUEST_W-1:0]  sample_request;
  logic [BUS_RESPONSE_W-1:0] sample_response;
  logic [2:0]                run;
  logic [31:0]               p_init, b_init;
  logic [15:0]               phase_gain, freq_gain, ramp_gain;
  logic [3:0]                level_shift;
  logic [3:0][15:0]          level_init;
  logic [11:0][3:0]          class_weight;
  logic [15:0][7:0]          lane_offset;
  logic [15:0][15:0]         lane_gain;
  logic                      table_enable, table_write, sum_start;
  logic [9:0]                table_addr;
  logic [7:0]                table_wdata, table_rdata;
  logic [15:0]               sum_interval;
  logic                      sum_done = 1'b1;
  logic [15:0][31:0]         mean_sum;
  logic [15:0][47:0]         power_sum;
  logic [15:0][3:0][15:0]    level;
  logic                      bnd_run = 1'b0;
  logic                      set_strobe = 1'b0;
  logic [3:0]                slot_cross = 4'b0101;
  logic [3:0]                slot_miss = 4'b0001;
  logic                      over_rate = 1'b0;
  logic                      holding = 1'b0;
  logic [7:0]                table_memory [1024];

  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      mean_sum[lane]  = 32'h1000_0000 + 32'(lane);
      power_sum[lane] = 48'h0ABC_0000_0000 + 48'(lane);
      level[lane] = {16'(-(lane * 4 + 3)), 16'(-(lane * 4 + 2)), 16'(-(lane * 4 + 1)),
                     16'(-(lane * 4))};
    end
    for (int index = 0; index < 1024; index++) table_memory[index] = 8'(index * 7);
  end

  // Table port, two cycles of read latency unless a case sets more
  int         table_latency = 2;
  logic [7:0] table_pipe [8];

  always @(posedge clk_sample) begin
    if (table_write) table_memory[table_addr] <= table_wdata;
    table_pipe[0] <= table_memory[table_addr];
    for (int stage = 1; stage < 8; stage++) table_pipe[stage] <= table_pipe[stage - 1];
  end

  assign table_rdata = table_pipe[table_latency - 1];

  always @(posedge clk_sample) bnd_run <= run[0];

  // The clk_sample units on the unit port, with their data inputs quiet. Only their registers
  // are used, and the BSN source gives the histograms and the record their block numbers.
  logic        unit_strobe, unit_cancel, unit_write, unit_hit, unit_ready;
  logic [15:0] unit_address;
  logic [31:0] unit_wdata, unit_rdata;
  logic        bsn_hit, hist_hit, record_hit, profile_hit, lock_hit;
  logic        bsn_ready, hist_ready, record_ready, profile_ready, lock_ready;
  logic [31:0] bsn_rdata, hist_rdata, record_rdata, profile_rdata, lock_rdata;
  logic        unit_block_start, unit_sync;
  logic [63:0] unit_bsn;

  assign unit_hit   = bsn_hit || hist_hit || record_hit || profile_hit || lock_hit;
  assign unit_ready = bsn_ready || hist_ready || record_ready || profile_ready || lock_ready;
  assign unit_rdata = bsn_rdata | hist_rdata | record_rdata | profile_rdata | lock_rdata;

  /* verilator lint_off PINCONNECTEMPTY */
  bsn_source u_bsn (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(bsn_hit), .reg_ready(bsn_ready), .reg_rdata(bsn_rdata),
    .over_rate(1'b0), .bsn_enabled(), .cond_block_start(), .cond_sync(), .cond_bsn(),
    .set_block_start(unit_block_start), .set_sync(unit_sync), .set_bsn(unit_bsn)
  );

  residual_hist u_hist (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(hist_hit), .reg_ready(hist_ready), .reg_rdata(hist_rdata),
    .set_strobe(1'b0), .set_ok(1'b0), .slot_valid('0), .slot_symbol('0), .slot_cross('0),
    .slot_class('0), .slot_resid_ui('0), .set_block_start(unit_block_start),
    .set_sync(unit_sync), .set_bsn(unit_bsn), .slip_lsb(1'b0)
  );

  record_packer u_record (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(record_hit), .reg_ready(record_ready),
    .reg_rdata(record_rdata),
    .set_strobe(1'b0), .set_tag('0), .set_ok(1'b0), .slot_valid('0), .slot_symbol('0),
    .set_block_start(unit_block_start), .set_sync(unit_sync), .set_bsn(unit_bsn),
    .bnd_tag('0), .nco_b('0), .nco_p('0), .slip_count('0), .defer_count('0),
    .lock_loss(1'b0), .fifo_write(), .fifo_data(), .fifo_ready(1'b1), .fifo_full(1'b0),
    .writer_halt(1'b0), .writer_reason('0), .readout_active(1'b0), .readout_clear()
  );

  ssc_profile u_profile (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(profile_hit), .reg_ready(profile_ready),
    .reg_rdata(profile_rdata),
    .bnd_run(1'b0), .bnd_tag('0), .nco_p('0), .holding(1'b0),
    .pd_strobe(1'b0), .pd_tag('0), .pd_hold(1'b0), .pd_weight('0), .pd_error('0)
  );

  lock_detector u_lock (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(lock_hit), .reg_ready(lock_ready), .reg_rdata(lock_rdata),
    .run(1'b0), .set_strobe(1'b0), .set_error('0), .set_weight('0), .set_hold(1'b0),
    .set_cross('0), .set_miss('0), .set_slip(1'b0), .set_kept('0), .set_outer('0),
    .set_slot_cross('0), .set_slot_valid('0), .set_clamp(1'b0), .set_bsn('0),
    .unlock_request(1'b0), .unlock_ack(), .locked(), .lock_loss()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sample_regs u_sample_regs (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .request_enable(rst_handshake_sample_n),
    .request_valid(sample_request_valid), .request(sample_request),
    .answer(sample_answer), .response(sample_response),
    .unit_strobe(unit_strobe), .unit_cancel(unit_cancel), .unit_write(unit_write),
    .unit_address(unit_address), .unit_wdata(unit_wdata), .unit_hit(unit_hit),
    .unit_ready(unit_ready), .unit_rdata(unit_rdata),
    .run(run), .p_init(p_init), .b_init(b_init),
    .phase_gain(phase_gain), .freq_gain(freq_gain), .ramp_gain(ramp_gain),
    .nco_b(34'h2_8765_4321), .nco_p(32'h2000_0001), .nco_r(32'hFFFF_FF00),
    .slip_count(32'd3), .defer_count(32'd77),
    .over_rate(over_rate), .holding(holding), .bnd_run(bnd_run),
    .level_shift(level_shift), .level_init(level_init),
    .set_strobe(set_strobe), .slot_cross(slot_cross), .slot_miss(slot_miss), .level(level),
    .class_weight(class_weight),
    .lane_offset(lane_offset), .lane_gain(lane_gain),
    .table_enable(table_enable), .table_enable_next(), .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata), .table_rdata(table_rdata),
    .sum_start(sum_start), .sum_interval(sum_interval), .sum_done(sum_done),
    .mean_sum(mean_sum), .power_sum(power_sum)
  );

  // clk_reg units on the ext port: the flash port, and a snapshot stand-in that answers
  // SNAPSHOT_STATUS with a fixed word
  logic        ext_strobe, ext_write;
  logic [15:0] ext_address;
  logic [31:0] ext_wdata;
  logic        flash_wait, flash_hit, flash_cs_n, flash_mosi;
  logic [31:0] flash_rdata;
  logic        snapshot_hit = 1'b0;
  logic [31:0] snapshot_rdata = '0;
  localparam logic [31:0] SNAPSHOT_STAND_IN = 32'h0000_0005;

  flash_port u_flash (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .strobe(ext_strobe), .write(ext_write), .address(ext_address), .wdata(ext_wdata),
    .wait_request(flash_wait), .hit(flash_hit), .rdata(flash_rdata),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(1'b1)
  );

  wire flash_clock = u_flash.u_usrmclk.mclk;

  always @(posedge clk_reg) begin
    snapshot_hit   <= ext_strobe && ext_address == REG_SNAPSHOT_STATUS;
    snapshot_rdata <= (ext_strobe && !ext_write && ext_address == REG_SNAPSHOT_STATUS)
                      ? SNAPSHOT_STAND_IN : 32'd0;
  end

  // SDRAM read port stand-in: grants a burst when idle and returns word address a as
  // 0x5D000000 + a
  logic        readout_active, read_request;
  logic [23:0] read_address, burst_address;
  logic        read_grant = 1'b0;
  logic        read_valid = 1'b0;
  logic [31:0] read_data = '0;
  int          burst_left = 0;

  always @(posedge clk_sdram) begin
    read_grant <= 1'b0;
    read_valid <= 1'b0;
    if (burst_left > 0) begin
      read_valid    <= 1'b1;
      read_data     <= 32'h5D00_0000 | 32'(burst_address);
      burst_address <= burst_address + 24'd1;
      burst_left    <= burst_left - 1;
    end else if (read_request && !read_grant) begin
      read_grant    <= 1'b1;
      burst_address <= read_address;
      burst_left    <= 8;
    end
  end

  // Device under test
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_drive;
  logic [15:0] usb_data_out;
  logic [1:0]  usb_be_out;
  logic [3:0]  led;
  logic        flag_clock_loss, flag_over_rate;

  host_bridge u_host (
    .clk_usb(clk_usb), .clk_reg(clk_reg), .clk_sample(clk_sample),
    .clk_sdram(clk_sdram), .rst_sdram_n(rst_sdram_n),
    .ext_strobe(ext_strobe), .ext_write(ext_write), .ext_address(ext_address),
    .ext_wdata(ext_wdata), .ext_wait_request(flash_wait), .ext_hit(flash_hit || snapshot_hit),
    .ext_rdata(flash_rdata | snapshot_rdata),
    .sdram_strobe(), .sdram_write(), .sdram_address(), .sdram_wdata(),
    .sdram_wait_request(1'b0), .sdram_hit(1'b0), .sdram_rdata(32'd0),
    .readout_active(readout_active), .read_request(read_request), .read_address(read_address),
    .read_grant(read_grant), .read_valid(read_valid), .read_data(read_data),
    .rst_usb_n(rst_usb_n), .rst_reg_n(rst_reg_n),
    .rst_link_usb_n(rst_link_usb_n), .rst_link_reg_n(rst_link_reg_n),
    .rst_handshake_reg_n(rst_handshake_reg_n), .rst_handshake_sample_n(rst_handshake_sample_n),
    .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n), .usb_data_in(usb_data),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_drive(usb_drive), .usb_data_out(usb_data_out), .usb_be_out(usb_be_out),
    .sample_request_valid(sample_request_valid), .sample_request(sample_request),
    .sample_answer(sample_answer), .sample_response(sample_response),
    .train_start(train_start), .auto_retrain(auto_retrain),
    .spi_host_start(spi_host_start), .spi_host_frame(spi_host_frame),
    .spi_busy(spi_busy), .spi_rx_frame(spi_rx_frame),
    .capture_valid(capture_valid), .clock_present(clock_present),
    .training_busy(training_busy), .clock_loss_event(clock_loss_event),
    .training_failed_event(training_failed_event), .train_done_event(train_done_event),
    .train_cycles(train_cycles), .pair_lock(pair_lock), .fifo_offset(fifo_offset),
    .pair_tap(pair_tap),
    .sample_in_reset(sample_in_reset), .capture_right_in_reset(capture_right_in_reset),
    .sdram_in_reset(sdram_in_reset), .usb_in_reset(usb_in_reset),
    .pll_locked(pll_locked), .usb_pll_locked(usb_pll_locked),
    .reset_reg_request(reset_reg_request), .reset_usb_request(reset_usb_request),
    .reset_sdram_request(reset_sdram_request), .reset_sample_request(reset_sample_request),
    .reset_capture_right_request(reset_capture_right_request),
    .abort_request(abort_request),
    .over_rate(over_rate), .locked(1'b0), .lock_fall(1'b0),
    .led(led), .flag_clock_loss(flag_clock_loss), .flag_over_rate(flag_over_rate)
  );

  assign usb_data = usb_drive ? usb_data_out : 16'hzzzz;
  assign usb_be   = usb_drive ? usb_be_out : 2'bzz;

  // Host side of the bridge
  // Words are taken on rising edges and the host's outputs change 1.5 ns later. The bridge
  // chip is held in reset with the board, as usb_reset_n does in the top.
  logic [15:0] to_fpga [$];
  logic [15:0] from_fpga [$];
  logic        host_drive = 1'b0;
  logic [15:0] host_data = '0;
  int          rx_stall = 0;
  int          tx_stall = 0;
  int          errors = 0;
  int          words_back = 0;
  int          inject_fault = 0;
  int          commands = 0;
  logic [31:0] noise = 32'h1357_9BDF;
  logic [1:0]  host_be = 2'b11;

  assign usb_data = host_drive ? host_data : 16'hzzzz;
  assign usb_be   = host_drive ? host_be : 2'bzz;

  // Floating bus: with float_noise set, random words sit on the bus while neither side
  // drives it, and the host drives random words in every cycle in which no word is taken
  logic        float_noise = 1'b0;
  logic [15:0] float_word = '0;

  assign usb_data = (float_noise && !host_drive && !usb_drive) ? float_word : 16'hzzzz;

  always @(posedge usb_clk) begin
    #1600;
    float_word = 16'($urandom);
    if (float_noise && (usb_rd_n || usb_oe_n || usb_rxf_n)) host_data = 16'($urandom);
  end

  // Pin times and usb_clk edge numbers of every word taken, both ways
  int      usb_edges = 0;
  realtime command_word_times [$];
  int      command_word_edges [$];
  realtime response_word_times [$];
  int      response_word_edges [$];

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

  always @(posedge usb_clk) begin
    logic [15:0] word;
    if (host_drive && usb_drive) begin
      $display("ERROR %0t: both ends drive the bridge data bus", $time);
      errors++;
    end
    usb_edges++;
    if (!usb_rxf_n && !usb_oe_n && !usb_rd_n && to_fpga.size() > 0) begin
      void'(to_fpga.pop_front());
      command_word_times.push_back($realtime);
      command_word_edges.push_back(usb_edges);
    end
    if (!usb_txe_n && !usb_wr_n) begin
      response_word_times.push_back($realtime);
      response_word_edges.push_back(usb_edges);
      if (usb_be !== 2'b11) begin
        $display("ERROR %0t: usb_be %b on a word to the bridge", $time, usb_be);
        errors++;
      end
      word = usb_data;
      words_back++;
      if (inject_fault != 0 && words_back == 4 * 5 + 3) word[0] = !word[0];
      from_fpga.push_back(word);
    end
    usb_rxf_n  <= #1500 (to_fpga.size() == 0) || (permille() < rx_stall) || !rst_board_reg_n;
    usb_txe_n  <= #1500 (permille() < tx_stall) || !rst_board_reg_n;
    host_drive <= #1500 !usb_oe_n;
    host_data  <= #1500 (to_fpga.size() > 0) ? to_fpga[0] : 16'h0000;
  end

  // Commands and responses
  task automatic send(input logic [3:0] opcode, input logic [7:0] tag, input logic [15:0] address,
                      input logic [31:0] wdata);
    commands++;
    to_fpga.push_back({opcode, 4'b0000, tag});
    to_fpga.push_back(address);
    to_fpga.push_back(wdata[15:0]);
    to_fpga.push_back(wdata[31:16]);
  endtask

  task automatic expect_response(input logic [3:0] opcode, input logic [7:0] tag,
                                 input logic [15:0] address, input logic [3:0] status,
                                 input logic [31:0] rdata, input string what);
    logic [15:0] words [4];
    int waited;
    waited = 0;
    while (from_fpga.size() < 4 && waited < 40000) begin
      @(posedge usb_clk);
      waited++;
    end
    if (from_fpga.size() < 4) begin
      $display("ERROR %0t: %s: no response", $time, what);
      errors++;
      return;
    end
    for (int index = 0; index < 4; index++) words[index] = from_fpga.pop_front();
    if (words[0] !== {opcode, status, tag} || words[1] !== address
        || words[2] !== rdata[15:0] || words[3] !== rdata[31:16]) begin
      $display("ERROR %0t: %s: got %h %h %h %h, expected %h %h %h %h", $time, what,
               words[0], words[1], words[2], words[3],
               {opcode, status, tag}, address, rdata[15:0], rdata[31:16]);
      errors++;
    end
  endtask

  task automatic read_check(input logic [7:0] tag, input logic [15:0] address,
                            input logic [3:0] status, input logic [31:0] rdata,
                            input string what);
    send(OP_READ, tag, address, 32'd0);
    expect_response(OP_READ, tag, address, status, rdata, what);
  endtask

  task automatic write_check(input logic [7:0] tag, input logic [15:0] address,
                             input logic [31:0] wdata, input logic [3:0] status,
                             input string what);
    send(OP_WRITE, tag, address, wdata);
    expect_response(OP_WRITE, tag, address, status, 32'd0, what);
  endtask

  task automatic wait_ns(input int count);
    repeat (count) #1000;
  endtask

  task automatic pulse_clock_loss();
    @(posedge clk_reg);
    clock_loss_event <= 1'b1;
    @(posedge clk_reg);
    clock_loss_event <= 1'b0;
  endtask

  task automatic pulse_train_done();
    @(posedge clk_reg);
    train_done_event <= 1'b1;
    @(posedge clk_reg);
    train_done_event <= 1'b0;
  endtask

  // ADC control SPI stand-in, busy for 200 clk_reg cycles per frame. With spi_real set the
  // register bus sees the SPI master of the capture instead, which sends every frame on the
  // adc_spi pins in both settings.
  logic        spi_real = 1'b0;
  logic        stand_in_busy = 1'b0;
  logic [15:0] stand_in_frame = '0;
  logic        adc_spi_busy;
  logic [15:0] adc_spi_frame;

  always @(posedge clk_reg) begin
    if (spi_host_start && !spi_real) begin
      if (stand_in_busy) begin
        $display("ERROR %0t: ADC SPI started while busy", $time);
        errors++;
      end
      stand_in_busy <= 1'b1;
      fork
        begin
          repeat (200) @(posedge clk_reg);
          stand_in_frame <= ~spi_host_frame;
          stand_in_busy <= 1'b0;
        end
      join_none
    end
  end

  assign spi_busy     = spi_real ? adc_spi_busy : stand_in_busy;
  assign spi_rx_frame = spi_real ? adc_spi_frame : stand_in_frame;

  logic adc_spi_sclk, adc_spi_cs_n, adc_spi_mosi;
  logic adc_spi_miso = 1'b0;

  adc_spi u_adc_spi (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .train_start(1'b0), .train_frame(16'd0), .train_done(), .training(training_busy),
    .host_start(spi_host_start), .host_frame(spi_host_frame),
    .host_busy(adc_spi_busy), .host_rx_frame(adc_spi_frame),
    .sclk(adc_spi_sclk), .cs_n(adc_spi_cs_n), .mosi(adc_spi_mosi), .miso(adc_spi_miso)
  );

  // ADC side of the SPI: answers frame n with 0xA500 + n, each bit 20 ns after the falling
  // edge that asks for it
  int          spi_frames = 0;
  logic [15:0] spi_reply = 16'hA500;
  int          spi_reply_bit = 0;

  always @(negedge adc_spi_cs_n) begin
    spi_reply = 16'hA500 + 16'(spi_frames);
    spi_reply_bit = 15;
    adc_spi_miso <= #20000 spi_reply[15];
  end

  always @(negedge adc_spi_sclk) begin
    if (!adc_spi_cs_n && spi_reply_bit > 0) begin
      spi_reply_bit--;
      adc_spi_miso <= #20000 spi_reply[spi_reply_bit];
    end
  end

  // SPI pin timing (Interface, ADC control SPI): 160 ns per bit, the first rising edge
  // 80 ns after cs_n falls, cs_n rising with the sixteenth falling edge, idle levels
  // outside a frame, frames at least 20 ns apart. A frame cut by a clk_reg reset is counted
  // apart.
  realtime     spi_start = 0;
  realtime     spi_end = 0;
  int          spi_rises = 0;
  int          spi_falls = 0;
  logic [15:0] spi_sent = '0;
  logic [15:0] spi_last_sent = '0;
  int          spi_cut = 0;
  int          spi_errors = 0;

  task automatic spi_error(input string text);
    $display("ERROR %0t: ADC SPI pins: %s", $time, text);
    errors++;
    spi_errors++;
  endtask

  function automatic logic near(input realtime actual, input realtime expected);
    return actual >= expected - 1000 && actual <= expected + 1000;
  endfunction

  always @(negedge adc_spi_cs_n) begin
    if (spi_frames + spi_cut > 0 && $realtime - spi_end < 20000)
      spi_error($sformatf("cs_n high for only %0.0f ps", $realtime - spi_end));
    spi_start = $realtime;
    spi_rises = 0;
    spi_falls = 0;
  end

  always @(posedge adc_spi_sclk) begin
    if (adc_spi_cs_n) spi_error("sclk rose outside a frame");
    else if (!near($realtime, spi_start + 80000 + 160000 * spi_rises))
      spi_error($sformatf("rising edge %0d at %0.0f ps into the frame", spi_rises,
                          $realtime - spi_start));
    spi_sent = {spi_sent[14:0], adc_spi_mosi};
    spi_rises++;
  end

  always @(negedge adc_spi_sclk) begin
    spi_falls++;
    if (!near($realtime, spi_start + 160000 * spi_falls))
      spi_error($sformatf("falling edge %0d at %0.0f ps into the frame", spi_falls,
                          $realtime - spi_start));
  end

  always @(posedge adc_spi_cs_n) begin
    #1;
    spi_end = $realtime;
    if (!rst_reg_n) spi_cut++;
    else begin
      if (spi_rises != 16 || spi_falls != 16 || !near($realtime, spi_start + 2560000))
        spi_error($sformatf("frame of %0d rising and %0d falling edges, %0.0f ps long",
                            spi_rises, spi_falls, $realtime - spi_start));
      spi_last_sent = spi_sent;
      spi_frames++;
    end
  end

  always @(adc_spi_cs_n or adc_spi_sclk or adc_spi_mosi) begin
    #1;
    if (adc_spi_cs_n && (adc_spi_sclk || adc_spi_mosi)) spi_error("sclk or mosi high at idle");
  end

  // Lane array strobes after the loop starts
  int strobes_to_send = 0;

  always @(posedge clk_sample) begin
    set_strobe <= 1'b0;
    if (bnd_run && strobes_to_send > 0) begin
      set_strobe <= 1'b1;
      strobes_to_send <= strobes_to_send - 1;
    end
  end

  // Cases
  logic [7:0] tag = 8'd0;
  int         usb_resets = 0;
  logic       started = 1'b0;

  always @(negedge rst_usb_n) if (started) usb_resets++;

  // Domain reset edges
  int      domain_resets = 0;
  int      sample_reset_falls = 0;
  realtime sample_reset_fall = 0;
  realtime sample_reset_rise = 0;
  realtime capture_right_reset_fall = 0;
  realtime sdram_reset_fall = 0;
  realtime usb_reset_fall = 0;
  realtime reg_reset_fall = 0;
  realtime reg_reset_rise = 0;

  always @(negedge rst_sample_n or negedge rst_capture_right_n or negedge rst_sdram_n
           or negedge rst_usb_n or negedge rst_reg_n)
    if (started) domain_resets++;

  always @(negedge rst_sample_n) begin
    sample_reset_falls++;
    sample_reset_fall = $realtime;
  end

  always @(posedge rst_sample_n) sample_reset_rise = $realtime;
  always @(negedge rst_capture_right_n) capture_right_reset_fall = $realtime;
  always @(negedge rst_sdram_n) sdram_reset_fall = $realtime;
  always @(negedge rst_usb_n) usb_reset_fall = $realtime;
  always @(negedge rst_reg_n) reg_reset_fall = $realtime;
  always @(posedge rst_reg_n) reg_reset_rise = $realtime;

  // Strobes of RESET_CONTROL writes on the register bus
  realtime reset_strobe_times [$];

  always @(posedge clk_reg)
    if (ext_strobe && ext_write && ext_address == REG_RESET_CONTROL)
      reset_strobe_times.push_back($realtime);

  // Bridge pins while clk_usb is in reset (Host protocol, Word transfers): strobes high and
  // usb_data and usb_be released from the moment the reset is asserted
  int usb_reset_samples = 0;

  task automatic check_usb_pins_in_reset();
    if (!started || rst_usb_n) return;
    usb_reset_samples++;
    if (usb_rd_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_drive !== 1'b0) begin
      $display("ERROR %0t: bridge pins in a clk_usb reset: rd_n %b oe_n %b wr_n %b drive %b",
               $time, usb_rd_n, usb_oe_n, usb_wr_n, usb_drive);
      errors++;
    end
  endtask

  always @(negedge rst_usb_n) #1 check_usb_pins_in_reset();
  always @(usb_rd_n or usb_oe_n or usb_wr_n or usb_drive) #1 check_usb_pins_in_reset();

  // Pins while clk_reg is in reset (Interface, Resets, opcode 3 row): the ADC SPI and the
  // flash port idle with chip select high, every LED and flag low
  int reg_reset_samples = 0;

  task automatic check_reg_pins_in_reset();
    if (!started || rst_reg_n) return;
    reg_reset_samples++;
    if (!adc_spi_cs_n || adc_spi_sclk || adc_spi_mosi || !flash_cs_n || flash_clock === 1'b1
        || flash_mosi || led !== 4'd0 || flag_clock_loss || flag_over_rate) begin
      $display("ERROR %0t: pins in a clk_reg reset: spi cs_n %b sclk %b mosi %b, flash cs_n %b clock %b mosi %b, led %b, flags %b %b",
               $time, adc_spi_cs_n, adc_spi_sclk, adc_spi_mosi, flash_cs_n, flash_clock,
               flash_mosi, led, flag_clock_loss, flag_over_rate);
      errors++;
    end
  endtask

  always @(negedge rst_reg_n) #1 check_reg_pins_in_reset();
  always @(adc_spi_cs_n or adc_spi_sclk or adc_spi_mosi or flash_cs_n or flash_clock
           or flash_mosi or led or flag_clock_loss or flag_over_rate)
    #1 check_reg_pins_in_reset();

  // Flash clock edges and the ADC SPI frames as they end
  int          flash_rises = 0;
  realtime     flash_last_edge = 0;
  realtime     flash_select_rise = 0;
  realtime     spi_select_rise = 0;
  realtime     spi_frame_starts [$];
  realtime     spi_frame_ends [$];
  logic [15:0] spi_frame_words [$];

  always @(posedge flash_clock) begin
    flash_rises++;
    flash_last_edge = $realtime;
  end

  always @(negedge flash_clock) flash_last_edge = $realtime;
  always @(posedge flash_cs_n) flash_select_rise = $realtime;
  always @(posedge adc_spi_cs_n) spi_select_rise = $realtime;

  always @(spi_frames) begin
    spi_frame_starts.push_back(spi_start);
    spi_frame_ends.push_back(spi_end);
    spi_frame_words.push_back(spi_last_sent);
  end

  // Sample side of the handshake: clk_sample cycles from a request to its answer
  int   sample_cycles = 0;
  int   sample_request_cycle = 0;
  int   sample_latency = 0;
  logic sample_request_before = 1'b0;

  always @(posedge clk_sample) begin
    sample_cycles++;
    if (sample_request_valid && !sample_request_before) sample_request_cycle = sample_cycles;
    if (sample_answer) sample_latency = sample_cycles - sample_request_cycle;
    sample_request_before = sample_request_valid;
  end

  function automatic logic [7:0] next_tag();
    tag = tag + 8'd1;
    return tag;
  endfunction

  task automatic case_registers();
    read_check(next_tag(), REG_ID, ST_OK, RST_ID, "ID");
    read_check(next_tag(), REG_VERSION, ST_OK, RST_VERSION, "VERSION");
    read_check(next_tag(), REG_CONTROL, ST_OK, RST_CONTROL, "CONTROL reset value");
    read_check(next_tag(), REG_TRAIN_CYCLES, ST_OK, 32'd9321, "TRAIN_CYCLES");
    read_check(next_tag(), REG_PAIR_LOCK, ST_OK, 32'hFFFF_FFFE, "PAIR_LOCK");
    read_check(next_tag(), REG_FIFO_OFFSET, ST_OK, 32'd2, "FIFO_OFFSET");
    read_check(next_tag(), REG_PAIR_TAP + 16'd33, ST_OK, 32'h0005_2021, "PAIR_TAP[33]");
    read_check(next_tag(), REG_PAIR_TAP + 16'd34, ST_NO_UNIT, 32'd0, "past PAIR_TAP");
    read_check(next_tag(), 16'h000D, ST_NO_UNIT, 32'd0, "reg gap");
    read_check(next_tag(), 16'h2000, ST_NO_UNIT, 32'd0, "clk_sdram region");
    read_check(next_tag(), 16'hF000, ST_NO_UNIT, 32'd0, "unmapped region");
    write_check(next_tag(), REG_ID, 32'h1234_5678, ST_OK, "write to read-only");
    read_check(next_tag(), REG_ID, ST_OK, RST_ID, "ID after write");
    send(4'd0, next_tag(), REG_ID, 32'd0);
    expect_response(4'd0, tag, REG_ID, ST_BAD_OPCODE, 32'd0, "opcode 0");
    send(4'd9, next_tag(), 16'h1001, 32'hFFFF_FFFF);
    expect_response(4'd9, tag, 16'h1001, ST_BAD_OPCODE, 32'd0, "opcode 9");
    write_check(next_tag(), REG_CONTROL, 32'h0000_0001, ST_OK, "train start");
    read_check(next_tag(), REG_CONTROL, ST_OK, 32'd0, "CONTROL after start");
    read_check(next_tag(), REG_STATUS, ST_OK, 32'h0000_0303, "STATUS");
  endtask

  // Time from the first command word on the bus to the last response word
  task automatic timed_read(input logic [15:0] address, input logic [31:0] rdata,
                            input string what);
    realtime start;
    start = $realtime;
    read_check(next_tag(), address, ST_OK, rdata, what);
    $display("latency %s: %0.0f ns", what, ($realtime - start) / 1000.0);
  endtask

  task automatic case_sample_registers();
    timed_read(REG_ID, RST_ID, "clk_reg read");
    timed_read(REG_NCO_P, 32'h2000_0001, "clk_sample read");
    write_check(next_tag(), REG_P_INIT, 32'h2100_0000, ST_OK, "P_INIT write");
    read_check(next_tag(), REG_P_INIT, ST_OK, 32'h2100_0000, "P_INIT read");
    write_check(next_tag(), REG_LEVEL_INIT + 16'd2, 32'h0000_8001, ST_OK, "LEVEL_INIT[2] write");
    read_check(next_tag(), REG_LEVEL_INIT + 16'd2, ST_OK, 32'hFFFF_8001, "LEVEL_INIT[2] sign");
    read_check(next_tag(), REG_LEVEL_INIT + 16'd0, ST_OK, RST_LEVEL_INIT[31:0], "LEVEL_INIT[0]");
    write_check(next_tag(), REG_LANE_OFFSET + 16'd15, 32'h0000_00F0, ST_OK, "LANE_OFFSET write");
    read_check(next_tag(), REG_LANE_OFFSET + 16'd15, ST_OK, 32'hFFFF_FFF0, "LANE_OFFSET sign");
    read_check(next_tag(), REG_CLASS_WEIGHT + 16'd4, ST_OK, RST_CLASS_WEIGHT[32 * 4 +: 32], "CLASS_WEIGHT[4]");
    read_check(next_tag(), REG_LANE_GAIN + 16'd7, ST_OK, RST_LANE_GAIN, "LANE_GAIN[7]");
    read_check(next_tag(), REG_NCO_B, ST_OK, 32'hA1D9_50C8, "NCO_B");
    read_check(next_tag(), REG_NCO_R, ST_OK, 32'hFFFF_FF00, "NCO_R");
    read_check(next_tag(), REG_DEFER_COUNT, ST_OK, 32'd77, "DEFER_COUNT");
    read_check(next_tag(), REG_MEAN_SUM + 16'd9, ST_OK, 32'h1000_0009, "MEAN_SUM[9]");
    read_check(next_tag(), REG_POWER_SUM_LOW + 16'd3, ST_OK, 32'h0000_0003, "POWER_SUM_LOW[3]");
    read_check(next_tag(), REG_POWER_SUM_HIGH + 16'd3, ST_OK, 32'h0000_0ABC, "POWER_SUM_HIGH[3]");
    read_check(next_tag(), REG_LEVEL + 16'd6, ST_OK, 32'hFFFF_FFFA, "LEVEL[6]");
    read_check(next_tag(), REG_SUM_CONTROL, ST_OK, 32'h0000_0002, "SUM_CONTROL done");
    read_check(next_tag(), REG_TABLE + 16'd1000, ST_OK, 32'(8'(1000 * 7)), "TABLE[1000]");
    write_check(next_tag(), REG_TABLE + 16'd5, 32'h0000_01A5, ST_OK, "TABLE[5] write");
    read_check(next_tag(), REG_TABLE + 16'd5, ST_OK, 32'h0000_00A5, "TABLE[5] read");
    read_check(next_tag(), 16'h1007, ST_NO_UNIT, 32'd0, "sample gap");
    read_check(next_tag(), 16'h1FFF, ST_NO_UNIT, 32'd0, "sample end");
  endtask

  task automatic case_counters();
    strobes_to_send = 25;
    write_check(next_tag(), REG_LOOP_CONTROL, 32'd1, ST_OK, "run");
    wait_ns(2000);
    read_check(next_tag(), REG_CROSS_COUNT, ST_OK, 32'd50, "CROSS_COUNT");
    read_check(next_tag(), REG_MISS_COUNT, ST_OK, 32'd25, "MISS_COUNT");
    read_check(next_tag(), REG_NCO_STATUS, ST_OK, 32'd1, "NCO_STATUS running");
    read_check(next_tag(), REG_LOOP_CONTROL, ST_OK, 32'd1, "LOOP_CONTROL");
    write_check(next_tag(), REG_LOOP_CONTROL, 32'd0, ST_OK, "stop");
  endtask

  task automatic case_flags();
    pulse_clock_loss();
    pulse_clock_loss();
    pulse_train_done();
    over_rate = 1'b1;
    wait_ns(200);
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd3, "FLAGS set");
    read_check(next_tag(), REG_LOSS_COUNT, ST_OK, 32'd2, "LOSS_COUNT");
    read_check(next_tag(), REG_TRAIN_COUNT, ST_OK, 32'd1, "TRAIN_COUNT");
    if (!flag_clock_loss || !flag_over_rate || !led[2]) begin
      $display("ERROR %0t: flag pins %b %b led %b", $time, flag_clock_loss, flag_over_rate, led);
      errors++;
    end
    write_check(next_tag(), REG_FLAGS, 32'd3, ST_OK, "FLAGS clear");
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd2, "over-rate stays while the loop holds it");
    release_over_rate();
  endtask

  task automatic release_over_rate();
    over_rate = 1'b0;
    wait_ns(200);
    write_check(next_tag(), REG_FLAGS, 32'd2, ST_OK, "FLAGS clear again");
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd0, "FLAGS clear");
  endtask

  task automatic case_spi();
    write_check(next_tag(), REG_ADC_SPI, 32'h0000_8D01, ST_OK, "SPI first frame");
    write_check(next_tag(), REG_ADC_SPI, 32'h0000_0D02, ST_OK, "SPI second frame waits");
    read_check(next_tag(), REG_ADC_SPI, ST_OK, 32'h8000_72FE, "SPI busy, first frame back");
    wait_ns(5000);
    read_check(next_tag(), REG_ADC_SPI, ST_OK, 32'h0000_F2FD, "SPI idle, second frame back");
  endtask

  // Every address of the two register regions answers OK exactly where the map has a register
  function automatic logic in_map(input logic [15:0] address);
    logic [15:0] bases [42];
    int          counts [42];
    bases = '{REG_ID, REG_VERSION, REG_STATUS, REG_FLAGS, REG_CONTROL, REG_RESET_CONTROL,
              REG_LOSS_COUNT, REG_LOCK_LOSS_COUNT, REG_TRAIN_COUNT, REG_TRAIN_CYCLES, REG_PAIR_LOCK, REG_FIFO_OFFSET,
              REG_ADC_SPI, REG_PAIR_TAP, REG_LOOP_CONTROL, REG_P_INIT, REG_B_INIT,
              REG_PHASE_GAIN, REG_FREQ_GAIN, REG_RAMP_GAIN, REG_LEVEL_SHIFT, REG_LEVEL_INIT,
              REG_CLASS_WEIGHT, REG_NCO_P, REG_NCO_B, REG_NCO_R, REG_SLIP_COUNT,
              REG_DEFER_COUNT, REG_CROSS_COUNT, REG_MISS_COUNT, REG_NCO_STATUS,
              REG_LANE_OFFSET, REG_LANE_GAIN, REG_TABLE_CONTROL, REG_SUM_INTERVAL,
              REG_SUM_CONTROL, REG_MEAN_SUM, REG_POWER_SUM_LOW, REG_POWER_SUM_HIGH, REG_LEVEL,
              REG_TABLE, 16'hFFFF};
    counts = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, REG_PAIR_TAP_COUNT, 1, 1, 1, 1, 1, 1, 1,
               REG_LEVEL_INIT_COUNT, REG_CLASS_WEIGHT_COUNT, 1, 1, 1, 1, 1, 1, 1, 1,
               REG_LANE_OFFSET_COUNT, REG_LANE_GAIN_COUNT, 1, 1, 1, REG_MEAN_SUM_COUNT,
               REG_POWER_SUM_LOW_COUNT, REG_POWER_SUM_HIGH_COUNT, REG_LEVEL_COUNT,
               REG_TABLE_COUNT, 0};
    for (int index = 0; index < 42; index++)
      if (address >= bases[index] && 32'(address) < 32'(bases[index]) + counts[index]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic case_address_sweep();
    int mapped;
    mapped = 0;
    for (int address = 0; address < 16'h0040; address++) sweep_one(16'(address), mapped);
    for (int address = 16'h1000; address < 16'h1140; address++) sweep_one(16'(address), mapped);
    for (int address = 16'h13FE; address < 16'h1402; address++) sweep_one(16'(address), mapped);
    for (int address = 16'h17FE; address < 16'h1802; address++) sweep_one(16'(address), mapped);
    $display("address sweep: %0d mapped addresses answered OK", mapped);
  endtask

  task automatic sweep_one(input logic [15:0] address, inout int mapped);
    logic [15:0] words [4];
    logic [3:0]  status;
    send(OP_READ, next_tag(), address, 32'd0);
    while (from_fpga.size() < 4) @(posedge usb_clk);
    for (int index = 0; index < 4; index++) words[index] = from_fpga.pop_front();
    status = in_map(address) ? ST_OK : ST_NO_UNIT;
    if (words[0] !== {OP_READ, status, tag} || words[1] !== address) begin
      $display("ERROR %0t: sweep %h: got %h %h, expected status %0d", $time, address,
               words[0], words[1], status);
      errors++;
    end
    if (status == ST_OK) mapped++;
  endtask

  // Writes and read-back of the remaining sample registers
  int sum_starts = 0;

  always @(posedge clk_sample) if (sum_start) sum_starts++;

  task automatic case_write_readback();
    write_check(next_tag(), REG_PHASE_GAIN, 32'hABCD_1234, ST_OK, "PHASE_GAIN write");
    read_check(next_tag(), REG_PHASE_GAIN, ST_OK, 32'h0000_1234, "PHASE_GAIN read");
    write_check(next_tag(), REG_FREQ_GAIN, 32'h0000_5678, ST_OK, "FREQ_GAIN write");
    read_check(next_tag(), REG_FREQ_GAIN, ST_OK, 32'h0000_5678, "FREQ_GAIN read");
    write_check(next_tag(), REG_RAMP_GAIN, 32'h0001_9ABC, ST_OK, "RAMP_GAIN write");
    read_check(next_tag(), REG_RAMP_GAIN, ST_OK, 32'h0000_9ABC, "RAMP_GAIN read");
    write_check(next_tag(), REG_LEVEL_SHIFT, 32'h0000_001F, ST_OK, "LEVEL_SHIFT write");
    read_check(next_tag(), REG_LEVEL_SHIFT, ST_OK, 32'h0000_000F, "LEVEL_SHIFT read");
    write_check(next_tag(), REG_TABLE_CONTROL, 32'd1, ST_OK, "TABLE_CONTROL write");
    read_check(next_tag(), REG_TABLE_CONTROL, ST_OK, 32'd1, "TABLE_CONTROL read");
    if (table_enable !== 1'b1) begin
      $display("ERROR %0t: table_enable not set", $time);
      errors++;
    end
    write_check(next_tag(), REG_TABLE_CONTROL, 32'd0, ST_OK, "TABLE_CONTROL clear");
    write_check(next_tag(), REG_SUM_INTERVAL, 32'h0001_2345, ST_OK, "SUM_INTERVAL write");
    read_check(next_tag(), REG_SUM_INTERVAL, ST_OK, 32'h0000_2345, "SUM_INTERVAL read");
    write_check(next_tag(), REG_SUM_CONTROL, 32'd1, ST_OK, "SUM_CONTROL start");
    read_check(next_tag(), REG_SUM_CONTROL, ST_OK, 32'd2, "start reads as zero");
    if (sum_starts != 1) begin
      $display("ERROR %0t: %0d sum_start pulses", $time, sum_starts);
      errors++;
    end
    write_check(next_tag(), REG_CLASS_WEIGHT + 16'd11, 32'h0000_001F, ST_OK, "CLASS_WEIGHT[11] write");
    read_check(next_tag(), REG_CLASS_WEIGHT + 16'd11, ST_OK, 32'h0000_000F, "CLASS_WEIGHT[11] read");
    write_check(next_tag(), REG_LANE_GAIN + 16'd15, 32'h0001_2345, ST_OK, "LANE_GAIN[15] write");
    read_check(next_tag(), REG_LANE_GAIN + 16'd15, ST_OK, 32'h0000_2345, "LANE_GAIN[15] read");
    write_check(next_tag(), REG_NCO_P, 32'h1111_1111, ST_OK, "write to read-only NCO_P");
    read_check(next_tag(), REG_NCO_P, ST_OK, 32'h2000_0001, "NCO_P unchanged");
    write_check(next_tag(), 16'h1007, 32'h1111_1111, ST_NO_UNIT, "write to sample gap");
    write_check(next_tag(), 16'h2001, 32'h1111_1111, ST_NO_UNIT, "write to clk_sdram region");
  endtask

  task automatic case_training_flags();
    @(posedge clk_reg);
    training_failed_event <= 1'b1;
    @(posedge clk_reg);
    training_failed_event <= 1'b0;
    read_check(next_tag(), REG_STATUS, ST_OK, 32'h0000_030B, "STATUS training failed");
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd4, "FLAGS training failed");
    training_busy = 1'b1;
    wait_ns(200);
    read_check(next_tag(), REG_STATUS, ST_OK, 32'h0000_0307, "STATUS next training");
    training_busy = 1'b0;
    write_check(next_tag(), REG_FLAGS, 32'd4, ST_OK, "FLAGS clear training failed");
  endtask

  // Many commands in flight with stalls on both directions
  task automatic case_stalls();
    logic [7:0] first;
    rx_stall = 300;
    tx_stall = 400;
    first = tag + 8'd1;
    for (int index = 0; index < 40; index++) begin
      if (index % 2 == 0) send(OP_READ, next_tag(), REG_ID, 32'd0);
      else send(OP_READ, next_tag(), REG_LEVEL + 16'(index), 32'd0);
    end
    for (int index = 0; index < 40; index++) begin
      if (index % 2 == 0)
        expect_response(OP_READ, first + 8'(index), REG_ID, ST_OK, RST_ID, "burst ID");
      else
        expect_response(OP_READ, first + 8'(index), REG_LEVEL + 16'(index), ST_OK,
                        32'(signed'(16'(-index))), "burst LEVEL");
    end
    rx_stall = 0;
    tx_stall = 0;
  endtask

  // The ADC clock stops under a raised request, then is reported absent
  task automatic case_clock_stop();
    write_check(next_tag(), REG_B_INIT, 32'h0000_1234, ST_OK, "B_INIT before stop");
    @(negedge clk_sample);
    sample_clock_on = 1'b0;
    send(OP_WRITE, next_tag(), REG_B_INIT, 32'hDEAD_BEEF);
    wait_ns(3000);
    if (from_fpga.size() != 0) begin
      $display("ERROR %0t: request answered while the clock was stopped", $time);
      errors++;
    end
    clock_present = 1'b0;
    expect_response(OP_WRITE, tag, REG_B_INIT, ST_CLOCK_ABSENT, 32'd0, "write under stop");
    read_check(next_tag(), REG_B_INIT, ST_CLOCK_ABSENT, 32'd0, "read while absent");
    read_check(next_tag(), REG_ID, ST_OK, RST_ID, "clk_reg read while absent");
    sample_clock_on = 1'b1;
    wait_ns(1000);
    clock_present = 1'b1;
    read_check(next_tag(), REG_B_INIT, ST_OK, 32'h0000_1234, "B_INIT after return");
    read_check(next_tag(), REG_P_INIT, ST_OK, 32'h2100_0000, "P_INIT after return");
  endtask

  // The ADC clock stops in the cycle after the sample side took a write
  logic stop_after_accept = 1'b0;

  always @(posedge clk_sample) begin
    if (stop_after_accept && sample_request_valid) begin
      stop_after_accept = 1'b0;
      #1000 sample_clock_on = 1'b0;
    end
  end

  task automatic case_stop_after_accept();
    write_check(next_tag(), REG_B_INIT, 32'h0000_7777, ST_OK, "B_INIT before late stop");
    stop_after_accept = 1'b1;
    send(OP_WRITE, next_tag(), REG_B_INIT, 32'hBAD0_0001);
    wait (sample_clock_on == 1'b0);
    wait_ns(3000);
    if (from_fpga.size() != 0) begin
      $display("ERROR %0t: accepted request answered while the clock was stopped", $time);
      errors++;
    end
    clock_present = 1'b0;
    expect_response(OP_WRITE, tag, REG_B_INIT, ST_CLOCK_ABSENT, 32'd0, "write taken, then stop");
    sample_clock_on = 1'b1;
    wait_ns(1000);
    clock_present = 1'b1;
    read_check(next_tag(), REG_B_INIT, ST_OK, 32'h0000_7777, "refused write left no trace");
  endtask

  // The ADC clock stops and is reported absent just after the sample side answered
  logic stop_after_answer = 1'b0;

  always @(posedge clk_sample) begin
    if (stop_after_answer && sample_answer) begin
      stop_after_answer = 1'b0;
      #1000;
      sample_clock_on = 1'b0;
      clock_present = 1'b0;
    end
  end

  task automatic case_stop_after_answer();
    stop_after_answer = 1'b1;
    write_check(next_tag(), REG_B_INIT, 32'h0000_4242, ST_OK, "write answered, then stop");
    sample_clock_on = 1'b1;
    wait_ns(1000);
    clock_present = 1'b1;
    read_check(next_tag(), REG_B_INIT, ST_OK, 32'h0000_4242, "answered write took effect");
  endtask

  // The ADC clock stops a given number of clk_sample edges after the sample side took a
  // request, and is reported absent 1 us later. Whatever state the request was left in, it
  // must have acted exactly when its answer is OK, in the register block and in every unit.
  localparam int SWEEP_FLIP = 0;
  localparam int SWEEP_STEP = 1;
  localparam int SWEEP_ARM  = 2;
  localparam int SWEEP_LATCH = 3;

  int stop_absent = 0;
  int stop_ok = 0;

  task automatic stop_after_taken(input int edges);
    @(negedge clk_sample iff sample_request_valid);
    repeat (edges + 1) @(posedge clk_sample);
    #1000 sample_clock_on = 1'b0;
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    logic [15:0] words [4];
    send(OP_READ, next_tag(), address, 32'd0);
    while (from_fpga.size() < 4) @(posedge usb_clk);
    for (int index = 0; index < 4; index++) words[index] = from_fpga.pop_front();
    if (words[0] !== {OP_READ, ST_OK, tag} || words[1] !== address)
      fail($sformatf("read of %h answered %h %h", address, words[0], words[1]));
    value = {words[3], words[2]};
  endtask

  // The quiet units latch zero for every high half, so the testbench presets the latched
  // half with the mask first
  task automatic preset_latch(input logic [15:0] low_address, input logic [31:0] value);
    case (low_address)
      REG_BSN_LOW:                u_bsn.bsn_high_latched = value;
      REG_HIST_COUNT_LOW:         u_hist.count_high = value[5:0];
      REG_PDJ_SUM:                u_hist.pdj_count_latched = (PDJ_COUNT_W + 2)'(value);
      REG_RECORD_TRIGGER_BSN_LOW: u_record.trigger_bsn_high = value;
      REG_PROFILE_DATA_LOW:       u_profile.data_high = value[3:0];
      REG_LOCK_BSN_LOW:           u_lock.lock_bsn_high = value;
      REG_LOSS_BSN_LOW:           u_lock.loss_bsn_high = value;
      default: fail($sformatf("no latch behind %h", low_address));
    endcase
  endtask

  // kind FLIP writes the observed value with the mask's bits inverted, STEP reads and
  // expects the observed address to step by one within the mask, ARM writes the mask and
  // expects it in the observed status, after which a clk_sample reset disarms the unit, and
  // LATCH reads a low half and expects the high half at the observed address to be latched
  task automatic stop_one(input logic [3:0] opcode, input logic [15:0] address,
                          input logic [15:0] observed, input logic [31:0] mask,
                          input int kind, input int edges, input string what);
    logic [31:0] old_value, new_value, wdata, expected;
    logic [15:0] words [4];
    logic [3:0]  status;
    if (kind == SWEEP_LATCH) begin
      @(negedge clk_sample);
      preset_latch(address, mask);
      old_value = mask;
    end else begin
      read_value(observed, old_value);
    end
    wdata = kind == SWEEP_FLIP ? old_value ^ mask : kind == SWEEP_ARM ? mask : 32'd0;
    fork
      stop_after_taken(edges);
    join_none
    send(opcode, next_tag(), address, wdata);
    wait (sample_clock_on == 1'b0);
    wait_ns(1000);
    clock_present = 1'b0;
    while (from_fpga.size() < 4) @(posedge usb_clk);
    for (int index = 0; index < 4; index++) words[index] = from_fpga.pop_front();
    status = words[0][11:8];
    if (words[0] !== {opcode, status, tag} || (status != ST_OK && status != ST_CLOCK_ABSENT))
      fail($sformatf("%s, stop %0d edges after: answered %h", what, edges, words[0]));
    sample_clock_on = 1'b1;
    wait_ns(1000);
    clock_present = 1'b1;
    read_value(observed, new_value);
    if (status != ST_OK) begin
      expected = old_value;
      stop_absent++;
    end else begin
      stop_ok++;
      case (kind)
        SWEEP_FLIP, SWEEP_LATCH: expected = old_value ^ mask;
        SWEEP_STEP: expected = (old_value & ~mask) | ((old_value + 32'd1) & mask);
        default:    expected = old_value | mask;
      endcase
    end
    if (new_value !== expected)
      fail($sformatf("%s answered %s after a stop %0d edges after it was taken: %h reads %h, expected %h",
                     what, status == ST_OK ? "OK" : "CLOCK_ABSENT", edges, observed, new_value, expected));
    if (kind == SWEEP_ARM && status == ST_OK) begin
      write_check(next_tag(), REG_RESET_CONTROL, 32'(1 << RESET_CONTROL_SAMPLE_LSB), ST_OK,
                  "sample reset after an arm");
      wait_ns(8000);
    end
  endtask

  typedef struct {
    logic [3:0]  opcode;
    logic [15:0] address;
    logic [15:0] observed;
    logic [31:0] mask;
    int          kind;
    string       what;
  } stop_probe_t;

  stop_probe_t stop_probes [24] = '{
    '{OP_WRITE, REG_B_INIT, REG_B_INIT, 32'hFFFF_FFFF, SWEEP_FLIP, "B_INIT write"},
    '{OP_WRITE, REG_PHASE_GAIN, REG_PHASE_GAIN, 32'h0000_FFFF, SWEEP_FLIP, "PHASE_GAIN write"},
    '{OP_WRITE, REG_CLASS_WEIGHT + 16'd2, REG_CLASS_WEIGHT + 16'd2, 32'h0000_000F, SWEEP_FLIP,
      "CLASS_WEIGHT[2] write"},
    '{OP_WRITE, REG_TABLE + 16'd7, REG_TABLE + 16'd7, 32'h0000_00FF, SWEEP_FLIP, "TABLE[7] write"},
    '{OP_WRITE, REG_TABLE_CONTROL, REG_TABLE_CONTROL, 32'd1, SWEEP_FLIP, "TABLE_CONTROL write"},
    '{OP_WRITE, REG_LOOP_CONTROL, REG_LOOP_CONTROL, 32'd1, SWEEP_FLIP, "LOOP_CONTROL write"},
    '{OP_WRITE, REG_BSN_INIT_LOW, REG_BSN_INIT_LOW, 32'hFFFF_FFFF, SWEEP_FLIP, "BSN_INIT_LOW write"},
    '{OP_WRITE, REG_HIST_BLOCKS, REG_HIST_BLOCKS, 32'hFFFF_FFFF, SWEEP_FLIP, "HIST_BLOCKS write"},
    '{OP_READ, REG_HIST_COUNT_HIGH, REG_HIST_ADDR, 32'h0000_1FFF, SWEEP_STEP, "HIST_COUNT_HIGH read"},
    '{OP_READ, REG_PDJ_COUNT, REG_PDJ_ADDR, 32'h0000_00FF, SWEEP_STEP, "PDJ_COUNT read"},
    '{OP_WRITE, REG_RECORD_MODE, REG_RECORD_MODE, 32'h0000_00F1, SWEEP_FLIP, "RECORD_MODE write"},
    '{OP_WRITE, REG_RECORD_POST_BLOCKS, REG_RECORD_POST_BLOCKS, 32'h0000_00FF, SWEEP_FLIP,
      "RECORD_POST_BLOCKS write"},
    '{OP_WRITE, REG_PROFILE_ADDR, REG_PROFILE_ADDR, 32'h0000_07FF, SWEEP_FLIP, "PROFILE_ADDR write"},
    '{OP_READ, REG_PROFILE_DATA_HIGH, REG_PROFILE_ADDR, 32'h0000_07FF, SWEEP_STEP,
      "PROFILE_DATA_HIGH read"},
    '{OP_WRITE, REG_LOCK_WINDOW, REG_LOCK_WINDOW, 32'h0000_FF00, SWEEP_FLIP, "LOCK_WINDOW write"},
    '{OP_WRITE, REG_RECORD_CONTROL, REG_RECORD_STATUS, 32'(1 << RECORD_CONTROL_START_LSB), SWEEP_ARM,
      "RECORD_CONTROL start"},
    '{OP_WRITE, REG_HIST_CONTROL, REG_HIST_STATUS, 32'(1 << HIST_CONTROL_ARM_LSB), SWEEP_ARM,
      "HIST_CONTROL arm"},
    '{OP_READ, REG_BSN_LOW, REG_BSN_HIGH, 32'hA5A5_5A5A, SWEEP_LATCH, "BSN_LOW read"},
    '{OP_READ, REG_HIST_COUNT_LOW, REG_HIST_COUNT_HIGH, 32'h0000_002A, SWEEP_LATCH,
      "HIST_COUNT_LOW read"},
    '{OP_READ, REG_PDJ_SUM, REG_PDJ_COUNT, 32'h0000_0155, SWEEP_LATCH, "PDJ_SUM read"},
    '{OP_READ, REG_RECORD_TRIGGER_BSN_LOW, REG_RECORD_TRIGGER_BSN_HIGH, 32'h5A5A_A5A5,
      SWEEP_LATCH, "RECORD_TRIGGER_BSN_LOW read"},
    '{OP_READ, REG_PROFILE_DATA_LOW, REG_PROFILE_DATA_HIGH, 32'h0000_000A, SWEEP_LATCH,
      "PROFILE_DATA_LOW read"},
    '{OP_READ, REG_LOCK_BSN_LOW, REG_LOCK_BSN_HIGH, 32'h1234_5678, SWEEP_LATCH,
      "LOCK_BSN_LOW read"},
    '{OP_READ, REG_LOSS_BSN_LOW, REG_LOSS_BSN_HIGH, 32'h8765_4321, SWEEP_LATCH,
      "LOSS_BSN_LOW read"}
  };

  // Ten stop points cover every state from the take to the answer of the slowest probe
  task automatic case_stop_sweep();
    for (int edges = 0; edges < 10; edges++)
      foreach (stop_probes[index])
        stop_one(stop_probes[index].opcode, stop_probes[index].address,
                 stop_probes[index].observed, stop_probes[index].mask, stop_probes[index].kind,
                 edges, stop_probes[index].what);
    $display("stop sweep: %0d answers OK, %0d CLOCK_ABSENT", stop_ok, stop_absent);
    if (stop_ok == 0 || stop_absent == 0) fail("the stop sweep did not see both answers");
  endtask

  // Domain resets
  task automatic case_sample_reset();
    int resets_seen;
    int answered;
    logic [7:0] reset_tag;
    resets_seen = 0;
    answered = 0;
    reset_tag = next_tag();
    send(OP_WRITE, reset_tag, REG_RESET_CONTROL, 32'd1);
    send(OP_READ, next_tag(), REG_P_INIT, 32'd0);
    expect_response(OP_WRITE, reset_tag, REG_RESET_CONTROL, ST_OK, 32'd0, "reset clk_sample");
    expect_response(OP_READ, tag, REG_P_INIT, ST_RESET, 32'd0, "read queued behind the reset");

    // Poll until the domain answers, accepting only RESET or the reset value
    for (int attempt = 0; attempt < 50 && answered == 0; attempt++) begin
      logic [15:0] words [4];
      send(OP_READ, next_tag(), REG_P_INIT, 32'd0);
      while (from_fpga.size() < 4) @(posedge usb_clk);
      for (int index = 0; index < 4; index++) words[index] = from_fpga.pop_front();
      if (words[0] == {OP_READ, ST_RESET, tag} && words[2] == 16'd0 && words[3] == 16'd0) begin
        resets_seen++;
      end else if (words[0] == {OP_READ, ST_OK, tag}) begin
        answered = 1;
        if ({words[3], words[2]} != RST_P_INIT) begin
          $display("ERROR %0t: P_INIT after reset %h%h", $time, words[3], words[2]);
          errors++;
        end
      end else begin
        $display("ERROR %0t: unexpected answer during reset %h %h %h %h", $time,
                 words[0], words[1], words[2], words[3]);
        errors++;
      end
    end
    if (answered == 0) begin
      $display("ERROR %0t: clk_sample never came out of reset", $time);
      errors++;
    end
    $display("clk_sample reset: %0d more RESET answers before OK", resets_seen);
    read_check(next_tag(), REG_B_INIT, ST_OK, RST_B_INIT, "B_INIT back to its reset value");
  endtask

  task automatic case_reg_reset();
    write_check(next_tag(), REG_B_INIT, 32'h0000_5555, ST_OK, "B_INIT before reg reset");
    pulse_clock_loss();
    wait_ns(100);
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd1, "FLAGS before reg reset");
    send(OP_RESET_REG, next_tag(), 16'h0000, 32'd0);
    expect_response(OP_RESET_REG, tag, 16'h0000, ST_OK, 32'd0, "reg reset answered");
    wait_ns(2000);
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd0, "FLAGS after reg reset");
    read_check(next_tag(), REG_B_INIT, ST_OK, 32'h0000_5555, "clk_sample kept its registers");
  endtask

  task automatic case_usb_reset();
    logic [7:0] reset_tag;
    write_check(next_tag(), REG_RESET_CONTROL, 32'd8, ST_OK, "reset clk_usb answered");
    wait_ns(2000);
    read_check(next_tag(), REG_ID, ST_OK, RST_ID, "after clk_usb reset");
    if (usb_resets != 1) begin
      $display("ERROR %0t: %0d clk_usb resets seen", $time, usb_resets);
      errors++;
    end

    reset_tag = next_tag();
    send(OP_WRITE, reset_tag, REG_RESET_CONTROL, 32'd6);
    send(OP_READ, next_tag(), REG_STATUS, 32'd0);
    expect_response(OP_WRITE, reset_tag, REG_RESET_CONTROL, ST_OK, 32'd0,
                    "reset clk_capture_right and clk_sdram");
    expect_response(OP_READ, tag, REG_STATUS, ST_OK, 32'h0000_0363, "STATUS in reset");
    wait_ns(2000);
    read_check(next_tag(), REG_STATUS, ST_OK, 32'h0000_0303, "STATUS after reset");
  endtask

  // The bridge clock stops while a command executes, so its response meets the FIFO reset
  task automatic case_usb_clock_loss();
    write_check(next_tag(), REG_ADC_SPI, 32'h0000_0D03, ST_OK, "SPI frame before bridge clock loss");
    send(OP_WRITE, next_tag(), REG_ADC_SPI, 32'h0000_0D04);
    wait_ns(1000);
    stop_bridge_clock(5000);
    read_check(next_tag(), REG_ADC_SPI, ST_OK, 32'h0000_F2FB, "second SPI frame was still sent");
  endtask

  // Stop usb_clk long enough for the bridge PLL to lose lock, then expect no word back
  task automatic stop_bridge_clock(input int stopped_ns);
    usb_clock_on = 1'b0;
    wait_ns(stopped_ns);
    usb_clock_on = 1'b1;
    wait_ns(3000);
    if (from_fpga.size() != 0) begin
      $display("ERROR %0t: %0d words after the bridge clock loss", $time, from_fpga.size());
      errors++;
      from_fpga.delete();
    end
  endtask

  // Behind a command that the bus master holds, the FPGA reads whole commands until its
  // command FIFO of eight entries has fewer than two free ones, then none until one leaves
  task automatic case_fifo_entries();
    int          first, taken;
    logic [7:0]  held_tag, read_tags [12];
    wait_quiet();
    spi_real = 1'b1;
    training_busy = 1'b1;
    write_check(next_tag(), REG_ADC_SPI, 32'h0000_0D55, ST_OK, "ADC_SPI write during a training run");
    first = command_word_times.size();
    held_tag = next_tag();
    send(OP_WRITE, held_tag, REG_ADC_SPI, 32'h0000_0D66);
    for (int i = 0; i < 12; i++) begin
      read_tags[i] = next_tag();
      send(OP_READ, read_tags[i], REG_ID, 32'd0);
    end
    wait_ns(5000);
    taken = command_word_times.size() - first - 4;
    $display("fifo_entries: %0d command words taken behind the held write", taken);
    // Seven whole entries fill the FIFO to one free entry, and the eighth can never complete.
    // Words of it may already be on their way when reading stops.
    if (taken < 4 * 7 || taken >= 4 * 8)
      fail($sformatf("%0d words taken behind a held command, expected 7 entries and less than an eighth", taken));
    wait_ns(5000);
    if (command_word_times.size() - first - 4 != taken)
      fail("command words taken while the FIFO had fewer than two free entries");
    training_busy = 1'b0;
    expect_response(OP_WRITE, held_tag, REG_ADC_SPI, ST_OK, 32'd0, "ADC_SPI write held behind the run");
    for (int i = 0; i < 12; i++)
      expect_response(OP_READ, read_tags[i], REG_ID, ST_OK, RST_ID, "ID read behind the held write");
    wait_ns(6000);
    spi_real = 1'b0;
  endtask

  // Lane settings: cycles in which each lane's LANE_OFFSET and LANE_GAIN outputs change
  int                lane_changes [2][16];
  logic [15:0][7:0]  offset_before;
  logic [15:0][15:0] gain_before;

  always @(posedge clk_sample) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (u_sample_regs.lane_offset[lane] != offset_before[lane]) lane_changes[0][lane]++;
      if (u_sample_regs.lane_gain[lane] != gain_before[lane]) lane_changes[1][lane]++;
    end
    offset_before <= u_sample_regs.lane_offset;
    gain_before <= u_sample_regs.lane_gain;
  end

  // A lane setting changes its own lane only, every bit of it in one clk_sample cycle, so
  // the 16 lanes change in 16 writes
  task automatic case_lane_settings();
    logic [31:0] value;
    for (int kind = 0; kind < 2; kind++) begin
      for (int lane = 0; lane < 16; lane++) begin
        for (int k = 0; k < 2; k++)
          for (int l = 0; l < 16; l++) lane_changes[k][l] = 0;
        if (kind == 0) begin
          value = 32'(~u_sample_regs.lane_offset[lane]);
          write_check(next_tag(), REG_LANE_OFFSET + 16'(lane), value, ST_OK, "LANE_OFFSET write");
        end else begin
          value = 32'(~u_sample_regs.lane_gain[lane]);
          write_check(next_tag(), REG_LANE_GAIN + 16'(lane), value, ST_OK, "LANE_GAIN write");
        end
        repeat (4) @(posedge clk_sample);
        for (int k = 0; k < 2; k++)
          for (int l = 0; l < 16; l++) begin
            if (k == kind && l == lane && lane_changes[k][l] != 1)
              fail($sformatf("%s of lane %0d changed in %0d cycles, not in one", kind ? "LANE_GAIN" : "LANE_OFFSET",
                             lane, lane_changes[k][l]));
            if ((k != kind || l != lane) && lane_changes[k][l] != 0)
              fail($sformatf("a %s write to lane %0d changed %s of lane %0d", kind ? "LANE_GAIN" : "LANE_OFFSET",
                             lane, k ? "LANE_GAIN" : "LANE_OFFSET", l));
          end
        if (kind == 0 && u_sample_regs.lane_offset[lane] != value[7:0])
          fail($sformatf("LANE_OFFSET of lane %0d holds %h, written %h", lane, u_sample_regs.lane_offset[lane], value[7:0]));
        if (kind == 1 && u_sample_regs.lane_gain[lane] != value[15:0])
          fail($sformatf("LANE_GAIN of lane %0d holds %h, written %h", lane, u_sample_regs.lane_gain[lane], value[15:0]));
      end
    end
  endtask

  // Helpers for the protocol cases
  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  task automatic send_words(input logic [15:0] w0, input logic [15:0] w1,
                            input logic [15:0] w2, input logic [15:0] w3);
    commands++;
    to_fpga.push_back(w0);
    to_fpga.push_back(w1);
    to_fpga.push_back(w2);
    to_fpga.push_back(w3);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while ((to_fpga.size() != 0 || from_fpga.size() != 0) && waited < 40000) begin
      @(posedge usb_clk);
      waited++;
    end
    if (to_fpga.size() != 0 || from_fpga.size() != 0)
      fail($sformatf("bus not quiet, %0d words to send, %0d unread", to_fpga.size(),
                     from_fpga.size()));
  endtask

  task automatic wait_words_taken();
    int waited;
    waited = 0;
    while (to_fpga.size() != 0 && waited < 10000) begin
      @(posedge usb_clk);
      waited++;
    end
    if (to_fpga.size() != 0) fail("command words not taken");
  endtask

  // Time from the edge that takes the first command word to the edge that takes the last
  // response word, against a limit
  task automatic timed_check(input logic [3:0] opcode, input logic [15:0] address,
                             input logic [31:0] wdata, input logic [3:0] status,
                             input logic [31:0] rdata, input realtime limit,
                             input string what);
    int      first, last;
    realtime elapsed;
    wait_quiet();
    first = command_word_times.size();
    last = response_word_times.size() + 3;
    send(opcode, next_tag(), address, wdata);
    expect_response(opcode, tag, address, status, rdata, what);
    if (response_word_times.size() <= last) begin
      fail($sformatf("%s: no timed response", what));
      return;
    end
    elapsed = response_word_times[last] - command_word_times[first];
    $display("latency %s: %0.0f ns (limit %0.0f ns)", what, elapsed / 1000.0, limit / 1000.0);
    if (elapsed > limit)
      fail($sformatf("%s took %0.0f ns, limit %0.0f ns", what, elapsed / 1000.0, limit / 1000.0));
  endtask

  // Host protocol, Word transfers: usb_be is not looked at on reads, so every word taken is
  // a whole command word. The host block checks usb_be 11 on every word to the bridge.
  task automatic case_byte_enables();
    host_be = 2'b01;
    write_check(next_tag(), REG_P_INIT, 32'h2468_ACE1, ST_OK, "P_INIT write with usb_be 01");
    host_be = 2'b10;
    read_check(next_tag(), REG_P_INIT, ST_OK, 32'h2468_ACE1, "P_INIT read with usb_be 10");
    write_check(next_tag(), REG_B_INIT, 32'h8642_1357, ST_OK, "B_INIT write with usb_be 10");
    host_be = 2'b01;
    read_check(next_tag(), REG_B_INIT, ST_OK, 32'h8642_1357, "B_INIT read with usb_be 01");
    host_be = 2'b11;
  endtask

  // Host protocol, Commands and responses: a command of which fewer than four words have
  // arrived waits as long as it takes, and the next words complete it
  task automatic case_partial_command();
    logic [7:0] broken_tag, read_tag;
    broken_tag = next_tag();
    to_fpga.push_back({OP_WRITE, 4'b0000, broken_tag});
    to_fpga.push_back(REG_P_INIT);
    wait_ns(20000);
    if (to_fpga.size() != 0) fail("the two words of a partial command were not taken");
    if (from_fpga.size() != 0) fail("a partial command was answered");

    // The read's first two words complete the write, its last two begin a command of opcode 0
    read_tag = next_tag();
    send(OP_READ, read_tag, REG_B_INIT, 32'd0);
    expect_response(OP_WRITE, broken_tag, REG_P_INIT, ST_OK, 32'd0,
                    "partial write completed by the next two words");
    wait_ns(5000);
    if (from_fpga.size() != 0) fail("the misframed command was answered before its last words");
    to_fpga.push_back(16'h0000);
    to_fpga.push_back(16'h0000);
    expect_response(4'd0, 8'd0, 16'h0000, ST_BAD_OPCODE, 32'd0,
                    "two more words complete the misframed command");
    read_check(next_tag(), REG_P_INIT, ST_OK, {REG_B_INIT, OP_READ, 4'b0000, read_tag},
               "P_INIT holds the two words that completed the write");
  endtask

  // Host protocol, Word transfers: with usb_rxf_n low the first word of the next command is
  // taken at the fourth rising edge after the one that took the response's last word
  task automatic case_turnaround();
    int response_start, command_start, gap;
    wait_quiet();
    send(OP_READ, next_tag(), REG_ID, 32'd0);
    for (int round = 0; round < 6; round++) begin
      response_start = response_word_edges.size();
      while (response_word_edges.size() == response_start) @(posedge usb_clk);
      command_start = command_word_edges.size();
      send(OP_READ, next_tag(), round % 2 == 0 ? REG_P_INIT : REG_ID, 32'd0);
      while (from_fpga.size() < 4) @(posedge usb_clk);
      repeat (4) void'(from_fpga.pop_front());
      while (command_word_edges.size() == command_start) @(posedge usb_clk);
      gap = command_word_edges[command_start] - response_word_edges[response_start + 3];
      if (gap != 4)
        fail($sformatf("next command word taken %0d edges after the last response word", gap));
    end
    while (from_fpga.size() < 4) @(posedge usb_clk);
    repeat (4) void'(from_fpga.pop_front());
  endtask

  // Host protocol, Word transfers: a floating or unknown bus is legal at every edge at
  // which no word is taken
  task automatic case_floating_bus();
    logic [7:0] first;
    wait_quiet();
    float_noise = 1'b1;
    rx_stall = 300;
    tx_stall = 300;
    first = tag + 8'd1;
    for (int lane = 0; lane < 16; lane++)
      send(OP_WRITE, next_tag(), REG_LANE_GAIN + 16'(lane), 32'h0000_1000 + 32'(lane * 16'h0111));
    for (int lane = 0; lane < 16; lane++)
      send(OP_READ, next_tag(), REG_LANE_GAIN + 16'(lane), 32'd0);
    for (int lane = 0; lane < 16; lane++)
      expect_response(OP_WRITE, first + 8'(lane), REG_LANE_GAIN + 16'(lane), ST_OK, 32'd0,
                      "LANE_GAIN write on a floating bus");
    for (int lane = 0; lane < 16; lane++)
      expect_response(OP_READ, first + 8'(16 + lane), REG_LANE_GAIN + 16'(lane), ST_OK,
                      32'h0000_1000 + 32'(lane * 16'h0111), "LANE_GAIN read on a floating bus");
    rx_stall = 0;
    tx_stall = 0;
    wait_quiet();
    float_noise = 1'b0;
  endtask

  // Host protocol, Commands and responses: reserved bits 11:8 are ignored and the response
  // carries the status there
  task automatic case_reserved_bits();
    send_words({OP_WRITE, 4'hF, next_tag()}, REG_P_INIT, 16'h5678, 16'h1234);
    expect_response(OP_WRITE, tag, REG_P_INIT, ST_OK, 32'd0, "write with reserved bits 1111");
    send_words({OP_READ, 4'h5, next_tag()}, REG_P_INIT, 16'hFFFF, 16'hFFFF);
    expect_response(OP_READ, tag, REG_P_INIT, ST_OK, 32'h1234_5678, "read with reserved bits 0101");
    send_words({OP_READ, 4'hA, next_tag()}, 16'h1007, 16'h0000, 16'h0000);
    expect_response(OP_READ, tag, 16'h1007, ST_NO_UNIT, 32'd0, "unmapped read with reserved bits 1010");
    send_words({OP_WRITE, 4'h1, next_tag()}, REG_ID, 16'h0000, 16'h0000);
    expect_response(OP_WRITE, tag, REG_ID, ST_OK, 32'd0, "write to ID with reserved bits 0001");
    send_words({4'd9, 4'hC, next_tag()}, REG_P_INIT, 16'h0000, 16'h0000);
    expect_response(4'd9, tag, REG_P_INIT, ST_BAD_OPCODE, 32'd0, "opcode 9 with reserved bits 1100");
    read_check(next_tag(), REG_P_INIT, ST_OK, 32'h1234_5678, "P_INIT after opcode 9");
  endtask

  // Host protocol, Addresses: a write of zero to RESET_CONTROL does nothing
  task automatic case_write_zero();
    int         resets_before;
    logic [7:0] write_tag;
    write_check(next_tag(), REG_B_INIT, 32'h0000_0B0B, ST_OK, "B_INIT before a write of zero");
    pulse_clock_loss();
    wait_ns(100);
    resets_before = domain_resets;
    write_tag = next_tag();
    send(OP_WRITE, write_tag, REG_RESET_CONTROL, 32'd0);
    send(OP_READ, next_tag(), REG_B_INIT, 32'd0);
    send(OP_READ, next_tag(), REG_STATUS, 32'd0);
    send(OP_READ, next_tag(), REG_FLAGS, 32'd0);
    expect_response(OP_WRITE, write_tag, REG_RESET_CONTROL, ST_OK, 32'd0, "RESET_CONTROL write of zero");
    expect_response(OP_READ, write_tag + 8'd1, REG_B_INIT, ST_OK, 32'h0000_0B0B,
                    "B_INIT right behind a RESET_CONTROL write of zero");
    expect_response(OP_READ, write_tag + 8'd2, REG_STATUS, ST_OK, 32'h0000_0303,
                    "STATUS right behind a RESET_CONTROL write of zero");
    expect_response(OP_READ, write_tag + 8'd3, REG_FLAGS, ST_OK, 32'd1,
                    "FLAGS kept behind a RESET_CONTROL write of zero");
    wait_ns(2000);
    if (domain_resets != resets_before)
      fail($sformatf("%0d domain resets after a RESET_CONTROL write of zero", domain_resets - resets_before));
    write_check(next_tag(), REG_FLAGS, 32'd1, ST_OK, "FLAGS clear");
  endtask

  // Register map, RESET_CONTROL: a write that finds the domain still in reset is answered
  // OK and counts the 16 cycles again from its own strobe
  task automatic case_reset_extended();
    realtime single, overlapped, gap;
    int      falls;
    logic [7:0] first_tag;
    wait_quiet();
    reset_strobe_times.delete();
    write_check(next_tag(), REG_RESET_CONTROL, 32'd1, ST_OK, "one RESET_CONTROL.sample write");
    wait_ns(2000);
    if (reset_strobe_times.size() != 1) begin
      fail($sformatf("%0d RESET_CONTROL strobes for one write", reset_strobe_times.size()));
      return;
    end
    single = sample_reset_rise - reset_strobe_times[0];
    if (single < 320000 || single > 450000)
      fail($sformatf("clk_sample back %0.0f ns after the strobe", single / 1000.0));

    reset_strobe_times.delete();
    falls = sample_reset_falls;
    first_tag = next_tag();
    send(OP_WRITE, first_tag, REG_RESET_CONTROL, 32'd1);
    send(OP_WRITE, next_tag(), REG_RESET_CONTROL, 32'd1);
    expect_response(OP_WRITE, first_tag, REG_RESET_CONTROL, ST_OK, 32'd0, "first RESET_CONTROL.sample write");
    expect_response(OP_WRITE, tag, REG_RESET_CONTROL, ST_OK, 32'd0,
                    "RESET_CONTROL.sample write while clk_sample is in reset");
    wait_ns(2000);
    if (reset_strobe_times.size() != 2) begin
      fail($sformatf("%0d RESET_CONTROL strobes for two writes", reset_strobe_times.size()));
      return;
    end
    gap = reset_strobe_times[1] - reset_strobe_times[0];
    overlapped = sample_reset_rise - reset_strobe_times[0];
    $display("RESET_CONTROL.sample: %0.0f ns alone, %0.0f ns with a second write %0.0f ns later",
             single / 1000.0, overlapped / 1000.0, gap / 1000.0);
    if (gap >= 320000) fail("second write after the reset had ended, the case did not run");
    if (sample_reset_falls != falls + 1)
      fail($sformatf("%0d clk_sample resets for two overlapping writes", sample_reset_falls - falls));
    if (overlapped - single - gap > 20000 || overlapped - single - gap < -20000)
      fail("the reset was not counted again from the second write");
  endtask

  // Host protocol, Resets: several bits reset the named domains from the strobe and
  // clk_usb after the response, and the fenced commands are answered OK
  task automatic several_resets(input logic [31:0] bits, input string what);
    int         first_word, command_end, resets_before;
    logic [7:0] reset_tag;
    realtime    fenced;
    write_check(next_tag(), REG_P_INIT, 32'h2222_0000, ST_OK, "P_INIT before several resets");
    wait_quiet();
    resets_before = usb_resets;
    first_word = response_word_times.size();
    command_end = command_word_times.size() + 3;
    reset_tag = next_tag();
    send(OP_WRITE, reset_tag, REG_RESET_CONTROL, bits);
    send(OP_READ, next_tag(), REG_P_INIT, 32'd0);
    send(OP_READ, next_tag(), REG_STATUS, 32'd0);
    send(OP_READ, next_tag(), 16'h2002, 32'd0);
    expect_response(OP_WRITE, reset_tag, REG_RESET_CONTROL, ST_OK, 32'd0, what);
    expect_response(OP_READ, reset_tag + 8'd1, REG_P_INIT, ST_OK, RST_P_INIT,
                    {"sample read fenced behind ", what});
    expect_response(OP_READ, reset_tag + 8'd2, REG_STATUS, ST_OK, 32'h0000_0303,
                    {"STATUS fenced behind ", what});
    expect_response(OP_READ, reset_tag + 8'd3, 16'h2002, ST_NO_UNIT, 32'd0,
                    {"clk_sdram read fenced behind ", what});
    if (usb_resets != resets_before + 1)
      fail($sformatf("%s: %0d clk_usb resets", what, usb_resets - resets_before));
    if (response_word_times.size() < first_word + 8) return;
    if (!(sample_reset_fall > command_word_times[command_end]
          && sample_reset_fall < response_word_times[first_word]))
      fail({what, ": clk_sample reset not between the write and its response"});
    if (bits[2] && !(sdram_reset_fall > command_word_times[command_end]
                     && sdram_reset_fall < response_word_times[first_word]))
      fail({what, ": clk_sdram reset not between the write and its response"});
    if (bits[1] && !(capture_right_reset_fall > command_word_times[command_end]
                     && capture_right_reset_fall < response_word_times[first_word]))
      fail({what, ": clk_capture_right reset not between the write and its response"});
    if (!(usb_reset_fall > response_word_times[first_word + 3]))
      fail({what, ": clk_usb reset before the response had left"});

    // Waits: the reset and the read fence, about 1 us on top of the 1 us answer
    fenced = response_word_times[first_word + 7] - command_word_times[command_end];
    $display("latency read fenced behind %s: %0.0f ns", what, fenced / 1000.0);
    if (fenced > 2000000) fail($sformatf("read fenced behind %s took %0.0f ns", what, fenced / 1000.0));
  endtask

  task automatic case_several_resets();
    several_resets(32'h0000_0009, "RESET_CONTROL usb and sample");
    several_resets(32'h0000_000F, "RESET_CONTROL all four bits");
  endtask

  // Host protocol, Commands and responses: status order. A 0x1xxx address gets
  // CLOCK_ABSENT, then RESET, then NO_UNIT, and a 0x2xxx address RESET before NO_UNIT. A
  // 0x0xxx address, the ext units included, never gets RESET or CLOCK_ABSENT.
  task automatic case_status_order();
    logic [7:0] reset_tag;
    logic [15:0] words [4];

    // clk_sample in reset
    write_check(next_tag(), REG_P_INIT, 32'h2333_0000, ST_OK, "P_INIT before the status order");
    wait_quiet();
    reset_tag = next_tag();
    send(OP_WRITE, reset_tag, REG_RESET_CONTROL, 32'd1);
    send(OP_READ, next_tag(), 16'h1007, 32'd0);
    expect_response(OP_WRITE, reset_tag, REG_RESET_CONTROL, ST_OK, 32'd0, "RESET_CONTROL.sample");
    expect_response(OP_READ, tag, 16'h1007, ST_RESET, 32'd0, "unmapped sample address in a clk_sample reset");
    wait_ns(1000);
    read_check(next_tag(), 16'h1007, ST_NO_UNIT, 32'd0, "unmapped sample address after the reset");

    reset_tag = next_tag();
    send(OP_WRITE, reset_tag, REG_RESET_CONTROL, 32'd1);
    send(OP_READ, next_tag(), REG_ID, 32'd0);
    send(OP_READ, next_tag(), REG_FLASH_CONTROL, 32'd0);
    send(OP_READ, next_tag(), REG_SNAPSHOT_STATUS, 32'd0);
    expect_response(OP_WRITE, reset_tag, REG_RESET_CONTROL, ST_OK, 32'd0, "RESET_CONTROL.sample");
    expect_response(OP_READ, reset_tag + 8'd1, REG_ID, ST_OK, RST_ID, "ID in a clk_sample reset");
    expect_response(OP_READ, reset_tag + 8'd2, REG_FLASH_CONTROL, ST_OK, 32'd0,
                    "FLASH_CONTROL in a clk_sample reset");
    expect_response(OP_READ, reset_tag + 8'd3, REG_SNAPSHOT_STATUS, ST_OK, SNAPSHOT_STAND_IN,
                    "SNAPSHOT_STATUS in a clk_sample reset");
    wait_ns(1000);

    // clk_sdram in reset
    reset_tag = next_tag();
    send(OP_WRITE, reset_tag, REG_RESET_CONTROL, 32'd4);
    send(OP_READ, next_tag(), 16'h2002, 32'd0);
    send(OP_READ, next_tag(), REG_ID, 32'd0);
    expect_response(OP_WRITE, reset_tag, REG_RESET_CONTROL, ST_OK, 32'd0, "RESET_CONTROL.sdram");
    expect_response(OP_READ, reset_tag + 8'd1, 16'h2002, ST_RESET, 32'd0,
                    "unmapped clk_sdram address in a clk_sdram reset");
    expect_response(OP_READ, reset_tag + 8'd2, REG_ID, ST_OK, RST_ID, "ID in a clk_sdram reset");
    wait_ns(1000);
    read_check(next_tag(), 16'h2002, ST_NO_UNIT, 32'd0, "unmapped clk_sdram address after the reset");

    // ADC clock absent
    @(negedge clk_sample);
    sample_clock_on = 1'b0;
    wait_ns(1000);
    clock_present = 1'b0;
    capture_valid = 1'b0;
    read_check(next_tag(), 16'h1007, ST_CLOCK_ABSENT, 32'd0, "unmapped sample read, clock absent");
    write_check(next_tag(), 16'h1007, 32'd1, ST_CLOCK_ABSENT, "unmapped sample write, clock absent");
    read_check(next_tag(), REG_ID, ST_OK, RST_ID, "ID, clock absent");
    read_check(next_tag(), REG_FLASH_CONTROL, ST_OK, 32'd0, "FLASH_CONTROL, clock absent");
    read_check(next_tag(), REG_SNAPSHOT_STATUS, ST_OK, SNAPSHOT_STAND_IN, "SNAPSHOT_STATUS, clock absent");

    // clk_sample reset written while the clock is absent
    reset_tag = next_tag();
    send(OP_WRITE, reset_tag, REG_RESET_CONTROL, 32'd1);
    send(OP_READ, next_tag(), 16'h1007, 32'd0);
    send(OP_READ, next_tag(), REG_P_INIT, 32'd0);
    expect_response(OP_WRITE, reset_tag, REG_RESET_CONTROL, ST_OK, 32'd0,
                    "RESET_CONTROL.sample, clock absent");
    expect_response(OP_READ, reset_tag + 8'd1, 16'h1007, ST_CLOCK_ABSENT, 32'd0,
                    "unmapped sample address, clock absent and clk_sample in reset");
    expect_response(OP_READ, reset_tag + 8'd2, REG_P_INIT, ST_CLOCK_ABSENT, 32'd0,
                    "P_INIT, clock absent and clk_sample in reset");
    write_check(next_tag(), REG_NCO_P, 32'h1111_1111, ST_CLOCK_ABSENT,
                "write to read-only NCO_P, clock absent");
    wait_ns(2000);
    send(OP_READ, next_tag(), REG_STATUS, 32'd0);
    while (from_fpga.size() < 4) @(posedge usb_clk);
    for (int index = 0; index < 4; index++) words[index] = from_fpga.pop_front();
    if (words[0] !== {OP_READ, ST_OK, tag} || words[2][4] !== 1'b1)
      fail($sformatf("STATUS %h %h %h during a reset written with the clock absent",
                     words[0], words[3], words[2]));
    read_check(next_tag(), REG_ID, ST_OK, RST_ID, "ID, clock absent and clk_sample in reset");

    sample_clock_on = 1'b1;
    wait_ns(1000);
    clock_present = 1'b1;
    capture_valid = 1'b1;
    read_check(next_tag(), REG_P_INIT, ST_OK, RST_P_INIT, "P_INIT after the clock returned");
  endtask

  // Host protocol, Where requests meet: FLAGS.training_failed cleared while a failing run
  // is in progress is set again when it fails, and a clearing write in the cycle in which
  // the flag is set again leaves it set
  task automatic case_training_failed();
    logic [7:0] clear_tag;
    int         waited;
    pulse_training_failed();
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd4, "FLAGS after a failed run");
    training_busy = 1'b1;
    write_check(next_tag(), REG_FLAGS, 32'd4, ST_OK, "FLAGS.training_failed cleared during a run");
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd0, "FLAGS during the run");
    training_busy = 1'b0;
    pulse_training_failed();
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd4, "FLAGS after that run failed");

    // The flag set again at the strobe of the clearing write
    clear_tag = next_tag();
    send(OP_WRITE, clear_tag, REG_FLAGS, 32'd4);
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!(ext_strobe && ext_write && ext_address == REG_FLAGS) && waited < 1000);
    if (waited >= 1000) fail("no strobe seen for the FLAGS write");
    training_failed_event <= 1'b1;
    @(negedge clk_reg);
    training_failed_event <= 1'b0;
    expect_response(OP_WRITE, clear_tag, REG_FLAGS, ST_OK, 32'd0, "FLAGS clear at the failure");
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd4, "flag set in the cycle of its clearing write");
    write_check(next_tag(), REG_FLAGS, 32'd4, ST_OK, "FLAGS clear");
  endtask

  task automatic pulse_training_failed();
    @(posedge clk_reg);
    training_failed_event <= 1'b1;
    @(posedge clk_reg);
    training_failed_event <= 1'b0;
    wait_ns(100);
  endtask

  // Interface, Resets, opcode 3 row: FLAGS cleared, over_rate set again while the loop's
  // flag is still set, every LED and flag low during the reset
  task automatic case_reg_reset_flags();
    int         samples, first_word, command_end;
    logic [7:0] reset_tag;
    realtime    fenced;
    over_rate = 1'b1;
    pulse_clock_loss();
    wait_ns(200);
    read_check(next_tag(), REG_FLAGS, ST_OK, 32'd3, "FLAGS before opcode 3");
    if (!flag_clock_loss || !flag_over_rate || !led[2]) fail("flag pins low before opcode 3");
    wait_quiet();
    samples = reg_reset_samples;
    first_word = response_word_times.size();
    command_end = command_word_times.size() + 3;
    reset_tag = next_tag();
    send(OP_RESET_REG, reset_tag, 16'h0000, 32'd0);
    send(OP_READ, next_tag(), REG_FLAGS, 32'd0);
    expect_response(OP_RESET_REG, reset_tag, 16'h0000, ST_OK, 32'd0, "opcode 3 with over_rate held");
    expect_response(OP_READ, reset_tag + 8'd1, REG_FLAGS, ST_OK, 32'd2,
                    "FLAGS.over_rate set again after opcode 3");
    if (reg_reset_samples == samples) fail("pins not seen during the clk_reg reset");
    if (!flag_over_rate || flag_clock_loss || led[2])
      fail($sformatf("after opcode 3: flag_over_rate %b flag_clock_loss %b led %b",
                     flag_over_rate, flag_clock_loss, led));
    if (response_word_times.size() >= first_word + 8) begin
      fenced = response_word_times[first_word + 7] - command_word_times[command_end];
      $display("latency read fenced behind opcode 3: %0.0f ns", fenced / 1000.0);
      if (fenced > 2000000) fail($sformatf("read fenced behind opcode 3 took %0.0f ns", fenced / 1000.0));
    end
    release_over_rate();
  endtask

  // Host protocol, Addresses: every read or write answered within 1 us of its first
  // command word. A TABLE read takes four clk_sample cycles longer than another sample
  // read, and conditioning may take up to six cycles to return the table data.
  task automatic case_bounds();
    int p_init_cycles, table_cycles;
    timed_check(OP_READ, REG_ID, 32'd0, ST_OK, RST_ID, 1000000, "clk_reg read");
    timed_check(OP_WRITE, REG_FLAGS, 32'd0, ST_OK, 32'd0, 1000000, "clk_reg write");
    timed_check(OP_READ, REG_SNAPSHOT_STATUS, 32'd0, ST_OK, SNAPSHOT_STAND_IN, 1000000, "ext unit read");
    timed_check(OP_WRITE, REG_P_INIT, 32'h2020_2020, ST_OK, 32'd0, 1000000, "sample write");
    timed_check(OP_READ, REG_P_INIT, 32'd0, ST_OK, 32'h2020_2020, 1000000, "sample read");
    p_init_cycles = sample_latency;
    timed_check(OP_READ, REG_TABLE + 16'd300, 32'd0, ST_OK, 32'(8'(300 * 7)), 1000000, "TABLE read");
    table_cycles = sample_latency;
    $display("sample side: P_INIT read %0d cycles, TABLE read %0d cycles", p_init_cycles, table_cycles);
    if (table_cycles - p_init_cycles != 4)
      fail($sformatf("TABLE read %0d clk_sample cycles longer than P_INIT", table_cycles - p_init_cycles));
    timed_check(OP_WRITE, REG_TABLE + 16'd300, 32'h0000_0077, ST_OK, 32'd0, 1000000, "TABLE write");
    timed_check(OP_READ, 16'h1007, 32'd0, ST_NO_UNIT, 32'd0, 1000000, "unmapped sample read");
    timed_check(OP_WRITE, 16'h2002, 32'd1, ST_NO_UNIT, 32'd0, 1000000, "unmapped clk_sdram write");
    timed_check(OP_READ, 16'hF000, 32'd0, ST_NO_UNIT, 32'd0, 1000000, "read outside every region");

    table_latency = 6;
    wait_ns(100);
    read_check(next_tag(), REG_TABLE + 16'd300, ST_OK, 32'h0000_0077, "TABLE read, data after six cycles");
    read_check(next_tag(), REG_TABLE + 16'd1001, ST_OK, 32'(8'(1001 * 7)), "TABLE read, data after six cycles");
    table_latency = 2;
  endtask

  // Host protocol, Clock absence: a command that meets a stop is answered CLOCK_ABSENT on
  // the pins at most about 1.15 us after the last adc_dco edge. clock_present falls here
  // 0.88 us after the last clk_sample edge, the latest that Interface, ADC inputs gives.
  task automatic case_clock_stop_bound();
    int      first_word;
    realtime stopped, answered;
    write_check(next_tag(), REG_B_INIT, 32'h0000_1111, ST_OK, "B_INIT before the timed stop");
    wait_quiet();
    @(negedge clk_sample);
    sample_clock_on = 1'b0;
    stopped = $realtime;
    first_word = response_word_times.size();
    send(OP_WRITE, next_tag(), REG_B_INIT, 32'hDEAD_0000);
    #880000;
    clock_present = 1'b0;
    capture_valid = 1'b0;
    expect_response(OP_WRITE, tag, REG_B_INIT, ST_CLOCK_ABSENT, 32'd0, "write meeting a timed stop");
    if (response_word_times.size() > first_word) begin
      answered = response_word_times[first_word] - stopped;
      $display("CLOCK_ABSENT w0 at the pins %0.0f ns after the last clk_sample edge, %0.0f ns after clock_present fell",
               answered / 1000.0, answered / 1000.0 - 880.0);
      if (answered > 1150000)
        fail($sformatf("CLOCK_ABSENT %0.0f ns after the last clk_sample edge", answered / 1000.0));
    end
    sample_clock_on = 1'b1;
    wait_ns(1000);
    clock_present = 1'b1;
    capture_valid = 1'b1;
    read_check(next_tag(), REG_B_INIT, ST_OK, 32'h0000_1111, "B_INIT after the timed stop");
  endtask

  // Host protocol, Addresses (wait table) with the capture's SPI master: an ADC_SPI write
  // while a frame runs waits at most one frame, and one behind a frame held by a training
  // run waits for the rest of the run and one frame
  task automatic case_spi_waits();
    int          frames, first, last;
    realtime     training_end, elapsed;
    logic [15:0] reply;
    wait_quiet();
    spi_real = 1'b1;
    frames = spi_frames;
    timed_check(OP_WRITE, REG_ADC_SPI, 32'h0000_8D11, ST_OK, 32'd0, 1000000, "ADC_SPI write, SPI idle");
    timed_check(OP_WRITE, REG_ADC_SPI, 32'h0000_0D22, ST_OK, 32'd0, 3620000,
                "ADC_SPI write while a frame runs");
    wait_ns(3000);
    reply = 16'hA500 + 16'(frames + 1);
    read_check(next_tag(), REG_ADC_SPI, ST_OK, {16'd0, reply}, "ADC_SPI after two frames");
    if (spi_frames != frames + 2 || spi_frame_words[$] != 16'h0D22)
      fail($sformatf("%0d frames, last %h", spi_frames - frames, spi_frame_words[$]));

    // A frame held by a training run, and a second write behind it
    training_busy = 1'b1;
    timed_check(OP_WRITE, REG_ADC_SPI, 32'h0000_0D33, ST_OK, 32'd0, 1000000,
                "ADC_SPI write during a training run");
    read_check(next_tag(), REG_ADC_SPI, ST_OK, {1'b1, 15'd0, reply}, "ADC_SPI busy behind the run");
    wait_quiet();
    first = command_word_times.size();
    last = response_word_times.size() + 3;
    send(OP_WRITE, next_tag(), REG_ADC_SPI, 32'h0000_0D44);
    wait_ns(10000);
    training_busy = 1'b0;
    training_end = $realtime;
    expect_response(OP_WRITE, tag, REG_ADC_SPI, ST_OK, 32'd0, "ADC_SPI write behind a held frame");
    if (response_word_times.size() > last) begin
      elapsed = response_word_times[last] - command_word_times[first];
      $display("latency ADC_SPI write behind a held frame: %0.0f ns, run ended after %0.0f ns",
               elapsed / 1000.0, (training_end - command_word_times[first]) / 1000.0);
      if (elapsed > 1000000 + (training_end - command_word_times[first]) + 2620000)
        fail("ADC_SPI write behind a held frame waited longer than the run and one frame");
    end
    wait_ns(3000);
    if (spi_frames != frames + 4 || spi_frame_words[$ - 1] != 16'h0D33 || spi_frame_words[$] != 16'h0D44)
      fail("frames held behind the training run not sent in order");
    else if (spi_frame_starts[$ - 1] < training_end)
      fail("a host frame started during the training run");
    read_check(next_tag(), REG_ADC_SPI, ST_OK, {16'd0, 16'hA500 + 16'(frames + 3)},
               "ADC_SPI after the held frames");
    spi_real = 1'b0;
  endtask

  // Interface, Resets, opcode 3 row: an ADC SPI frame and a flash transfer in progress are
  // cut, both chip selects rise at once and the registers read zero. Interface, Resets: the
  // sclk divider restarts with every frame, so the first frame after the reset has the
  // timing of ADC control SPI.
  task automatic case_spi_reset();
    int         cut, frames, rises;
    logic [7:0] first_tag;
    wait_quiet();
    spi_real = 1'b1;
    write_check(next_tag(), REG_FLASH_CONTROL, 32'h0000_0007, ST_OK, "flash select, four bytes");
    cut = spi_cut;
    rises = flash_rises;
    first_tag = next_tag();
    send(OP_WRITE, first_tag, REG_ADC_SPI, 32'h0000_8D55);
    send(OP_WRITE, next_tag(), REG_FLASH_DATA, 32'h0B00_0000);
    send(OP_RESET_REG, next_tag(), 16'h0000, 32'd0);
    send(OP_READ, next_tag(), REG_ADC_SPI, 32'd0);
    send(OP_READ, next_tag(), REG_FLASH_CONTROL, 32'd0);
    send(OP_READ, next_tag(), REG_FLASH_DATA, 32'd0);
    expect_response(OP_WRITE, first_tag, REG_ADC_SPI, ST_OK, 32'd0, "ADC_SPI frame before opcode 3");
    expect_response(OP_WRITE, first_tag + 8'd1, REG_FLASH_DATA, ST_OK, 32'd0, "flash transfer before opcode 3");
    expect_response(OP_RESET_REG, first_tag + 8'd2, 16'h0000, ST_OK, 32'd0, "opcode 3 during SPI and flash");
    expect_response(OP_READ, first_tag + 8'd3, REG_ADC_SPI, ST_OK, 32'd0, "ADC_SPI after opcode 3");
    expect_response(OP_READ, first_tag + 8'd4, REG_FLASH_CONTROL, ST_OK, 32'd0, "FLASH_CONTROL after opcode 3");
    expect_response(OP_READ, first_tag + 8'd5, REG_FLASH_DATA, ST_OK, 32'd0, "FLASH_DATA after opcode 3");
    if (spi_cut != cut + 1) fail("no ADC SPI frame was cut by opcode 3");
    else if (spi_select_rise != reg_reset_fall) fail("adc_spi_cs_n did not rise with the clk_reg reset");
    if (flash_rises == rises || flash_rises - rises >= 32) fail("no flash transfer was cut by opcode 3");
    else if (flash_select_rise != reg_reset_fall) fail("flash_cs_n did not rise with the clk_reg reset");

    frames = spi_frames;
    write_check(next_tag(), REG_ADC_SPI, 32'h0000_0D66, ST_OK, "first ADC_SPI frame after opcode 3");
    wait_ns(3000);
    if (spi_frames != frames + 1 || spi_frame_words[$] != 16'h0D66)
      fail("first frame after opcode 3 not sent whole");
    read_check(next_tag(), REG_ADC_SPI, ST_OK, {16'd0, 16'hA500 + 16'(frames)}, "ADC_SPI after the first frame");
    spi_real = 1'b0;
  endtask

  // Host protocol, Addresses (wait table): FLASH_CONTROL and FLASH_DATA accesses during a
  // transfer wait at most its rest, 64 clk_reg cycles
  task automatic case_flash_waits();
    write_check(next_tag(), REG_FLASH_CONTROL, 32'h0000_0007, ST_OK, "flash select, four bytes");
    write_check(next_tag(), REG_FLASH_DATA, 32'h0300_0000, ST_OK, "flash transfer");
    timed_check(OP_WRITE, REG_FLASH_DATA, 32'h0500_0000, ST_OK, 32'd0, 2280000,
                "FLASH_DATA write while a transfer runs");
    timed_check(OP_READ, REG_FLASH_DATA, 32'd0, ST_OK, 32'hFFFF_FFFF, 2280000,
                "FLASH_DATA read while a transfer runs");
    write_check(next_tag(), REG_FLASH_DATA, 32'h0600_0000, ST_OK, "flash transfer");
    timed_check(OP_WRITE, REG_FLASH_CONTROL, 32'd0, ST_OK, 32'd0, 2280000,
                "FLASH_CONTROL write while a transfer runs");
    read_check(next_tag(), REG_FLASH_DATA, ST_OK, 32'hFFFF_FFFF, "FLASH_DATA after the transfer");
  endtask

  // Host protocol, Where requests meet: a readout while an ADC_SPI frame and a flash
  // transfer run. Both end normally during the readout, and ADC_SPI and FLASH commands sent
  // during the readout wait in the bridge chip until its trailer has left.
  task automatic case_readout_meets_transfers();
    int          frames, first_word, command_start, trailer_word;
    logic [7:0]  readout_tag, spi_tag;
    logic [15:0] words [4];
    logic [15:0] data;
    realtime     header, trailer, elapsed;
    wait_quiet();
    spi_real = 1'b1;
    frames = spi_frames;
    write_check(next_tag(), REG_FLASH_CONTROL, 32'h0000_0007, ST_OK, "flash select, four bytes");
    first_word = response_word_times.size();
    send(OP_WRITE, next_tag(), REG_ADC_SPI, 32'h0000_0D77);
    send(OP_WRITE, next_tag(), REG_FLASH_DATA, 32'h0900_0000);
    readout_tag = next_tag();
    send_words({OP_READOUT, 4'b0000, readout_tag}, 16'd1, 16'h0100, 16'h0000);
    expect_response(OP_WRITE, readout_tag - 8'd2, REG_ADC_SPI, ST_OK, 32'd0, "ADC_SPI frame before a readout");
    expect_response(OP_WRITE, readout_tag - 8'd1, REG_FLASH_DATA, ST_OK, 32'd0, "flash transfer before a readout");

    // Header, then the two reads while the data words flow
    expect_response(OP_READOUT, readout_tag, 16'd1, ST_OK, 32'd0, "readout header");
    header = response_word_times[first_word + 8];
    command_start = command_word_times.size();
    spi_tag = next_tag();
    send(OP_READ, spi_tag, REG_ADC_SPI, 32'd0);
    send(OP_READ, next_tag(), REG_FLASH_DATA, 32'd0);
    for (int index = 0; index < 1024; index++) begin
      while (from_fpga.size() == 0) @(posedge usb_clk);
      data = from_fpga.pop_front();
      if (index < 4 && data !== (index % 2 == 0 ? 16'h0100 + 16'(index / 2) : 16'h5D00))
        fail($sformatf("readout data word %0d %h", index, data));
    end
    trailer_word = response_word_times.size() + 3;
    expect_response(OP_READOUT, readout_tag, 16'd1, ST_OK, 32'd512, "readout trailer");
    trailer = response_word_times[trailer_word];

    expect_response(OP_READ, spi_tag, REG_ADC_SPI, ST_OK, {16'd0, 16'hA500 + 16'(frames)},
                    "ADC_SPI read sent during the readout");
    expect_response(OP_READ, spi_tag + 8'd1, REG_FLASH_DATA, ST_OK, 32'hFFFF_FFFF,
                    "FLASH_DATA read sent during the readout");
    if (spi_frames != frames + 1 || spi_frame_words[$] != 16'h0D77) fail("ADC SPI frame not sent whole");
    else if (!(spi_frame_ends[$] > header && spi_frame_ends[$] < trailer))
      fail("the ADC SPI frame did not end during the readout");
    if (!(flash_last_edge > header && flash_last_edge < trailer))
      fail("the flash transfer did not end during the readout");
    if (command_word_times.size() < command_start + 8) fail("reads behind the readout not taken");
    else begin
      if (command_word_times[command_start] <= trailer)
        fail("a command sent during the readout was taken before its trailer");
      elapsed = response_word_times[trailer_word + 4] - command_word_times[command_start];
      $display("latency ADC_SPI read behind a readout: %0.0f ns from its first word", elapsed / 1000.0);
      if (elapsed > 1000000) fail("ADC_SPI read behind a readout not answered within 1 us");
    end
    write_check(next_tag(), REG_FLASH_CONTROL, 32'd0, ST_OK, "flash deselect");
    spi_real = 1'b0;
  endtask

  // Host protocol, Resets (bridge PLL row): the commands in the command FIFO and a partial
  // command are dropped without being executed, the executing command completes and its
  // response is dropped
  task automatic case_pll_loss_queue();
    write_check(next_tag(), REG_P_INIT, 32'h2525_0000, ST_OK, "P_INIT before the PLL loss");
    write_check(next_tag(), REG_B_INIT, 32'h0000_0525, ST_OK, "B_INIT before the PLL loss");
    write_check(next_tag(), REG_LEVEL_SHIFT, 32'd3, ST_OK, "LEVEL_SHIFT before the PLL loss");
    write_check(next_tag(), REG_ADC_SPI, 32'h0000_0D05, ST_OK, "SPI frame before the PLL loss");
    send(OP_WRITE, next_tag(), REG_ADC_SPI, 32'h0000_0D06);
    send(OP_WRITE, next_tag(), REG_P_INIT, 32'h2626_0000);
    send(OP_WRITE, next_tag(), REG_B_INIT, 32'h0000_0626);
    send(OP_READ, next_tag(), REG_ID, 32'd0);
    to_fpga.push_back({OP_WRITE, 4'b0000, next_tag()});
    to_fpga.push_back(REG_LEVEL_SHIFT);
    wait_words_taken();
    wait_ns(100);
    stop_bridge_clock(8000);
    read_check(next_tag(), REG_P_INIT, ST_OK, 32'h2525_0000, "queued P_INIT write dropped");
    read_check(next_tag(), REG_B_INIT, ST_OK, 32'h0000_0525, "queued B_INIT write dropped");
    read_check(next_tag(), REG_LEVEL_SHIFT, ST_OK, 32'd3, "partial LEVEL_SHIFT write dropped");
    read_check(next_tag(), REG_ADC_SPI, ST_OK, 32'h0000_F2F9, "executing ADC_SPI write completed");
  endtask

  // Host protocol, Readout and Word transfers: a bridge PLL loss in mid-readout releases the
  // pins at once and ends the response without a trailer
  task automatic case_pll_loss_readout();
    int samples;
    wait_quiet();
    samples = usb_reset_samples;
    send_words({OP_READOUT, 4'b0000, next_tag()}, 16'd3, 16'h0000, 16'h0000);
    while (from_fpga.size() < 200) @(posedge usb_clk);
    usb_clock_on = 1'b0;
    wait_ns(5000);
    usb_clock_on = 1'b1;
    wait_ns(3000);
    if (usb_reset_samples == samples) fail("bridge pins not seen in the clk_usb reset");
    check_cut_readout(tag, "bridge PLL loss");
  endtask

  // No word marks a cut readout: a header, data words, no trailer and then silence, after
  // which the next command is answered normally
  task automatic check_cut_readout(input logic [7:0] readout_tag, input string cause);
    int words;
    words = from_fpga.size();
    if (words >= 2048 + 8) fail({"readout not cut by the ", cause});
    if (from_fpga[0] != {OP_READOUT, ST_OK, readout_tag} || from_fpga[1] != 16'd3)
      fail({"readout cut by the ", cause, ": no OK header"});
    for (int k = 4; k + 1 < words; k++)
      if (from_fpga[k] == {OP_READOUT, ST_OK, readout_tag} && from_fpga[k + 1] == 16'd3)
        fail($sformatf("readout cut by the %s: a trailer at word %0d", cause, k));
    wait_ns(1000000);
    if (from_fpga.size() != words)
      fail($sformatf("readout cut by the %s: %0d words arrived in the next 1 ms", cause, from_fpga.size() - words));
    $display("cut readout, %s: %0d words before the cut, none in the next 1 ms", cause, words);
    from_fpga.delete();
    read_check(next_tag(), REG_ID, ST_OK, RST_ID, {"first command after the ", cause});
  endtask

  // A board reset in mid-readout ends the response without a trailer too, and the next
  // command after it is answered normally
  task automatic case_board_reset_readout();
    logic [7:0]  readout_tag;
    wait_quiet();
    readout_tag = next_tag();
    send_words({OP_READOUT, 4'b0000, readout_tag}, 16'd3, 16'h0000, 16'h0000);
    while (from_fpga.size() < 200) @(posedge usb_clk);
    reset_n = 1'b0;
    wait_ns(100);
    reset_n = 1'b1;
    wait (usb_in_reset == 1'b0 && sample_in_reset == 1'b0);
    wait_ns(1000);
    check_cut_readout(readout_tag, "board reset");
  endtask

  // Cases in order, each named in the closing line when it logged an error
  string failed_cases = "";

`define RUN_CASE(name) \
    begin \
      int errors_before; \
      errors_before = errors; \
      name(); \
      if (errors != errors_before) failed_cases = {failed_cases, " ", `"name`"}; \
    end

  initial begin
    if ($test$plusargs("inject_fault")) inject_fault = 1;
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_host.vcd");
      $dumpvars(0, tb_host);
    end
    #100000;
    reset_n = 1'b1;
    wait (usb_in_reset == 1'b0 && sample_in_reset == 1'b0);
    wait_ns(500);
    started = 1'b1;

    `RUN_CASE(case_registers)
    `RUN_CASE(case_sample_registers)
    `RUN_CASE(case_counters)
    `RUN_CASE(case_flags)
    `RUN_CASE(case_spi)
    `RUN_CASE(case_write_readback)
    `RUN_CASE(case_training_flags)
    `RUN_CASE(case_stalls)
    `RUN_CASE(case_address_sweep)
    `RUN_CASE(case_clock_stop)
    `RUN_CASE(case_stop_after_accept)
    `RUN_CASE(case_stop_after_answer)
    `RUN_CASE(case_stop_sweep)
    `RUN_CASE(case_sample_reset)
    `RUN_CASE(case_reg_reset)
    `RUN_CASE(case_usb_reset)
    `RUN_CASE(case_usb_clock_loss)
    `RUN_CASE(case_byte_enables)
    `RUN_CASE(case_partial_command)
    `RUN_CASE(case_turnaround)
    `RUN_CASE(case_floating_bus)
    `RUN_CASE(case_reserved_bits)
    `RUN_CASE(case_write_zero)
    `RUN_CASE(case_reset_extended)
    `RUN_CASE(case_several_resets)
    `RUN_CASE(case_status_order)
    `RUN_CASE(case_training_failed)
    `RUN_CASE(case_reg_reset_flags)
    `RUN_CASE(case_bounds)
    `RUN_CASE(case_lane_settings)
    `RUN_CASE(case_fifo_entries)
    `RUN_CASE(case_clock_stop_bound)
    `RUN_CASE(case_spi_waits)
    `RUN_CASE(case_spi_reset)
    `RUN_CASE(case_flash_waits)
    `RUN_CASE(case_readout_meets_transfers)
    `RUN_CASE(case_pll_loss_queue)
    `RUN_CASE(case_pll_loss_readout)
    `RUN_CASE(case_board_reset_readout)

    wait_ns(1000);
    if (from_fpga.size() != 0) begin
      $display("ERROR: %0d words left over", from_fpga.size());
      errors++;
    end
    $display("checked: %0d ADC SPI frames, %0d cut, %0d pin samples in clk_usb resets, %0d in clk_reg resets",
             spi_frames, spi_cut, usb_reset_samples, reg_reset_samples);
    if (errors == 0) $display("PASS tb_host, %0d commands", commands);
    else $display("FAIL tb_host, %0d errors in%s", errors, failed_cases);
    $finish;
  end

`undef RUN_CASE

  initial begin
    #20ms;
    $display("FAIL tb_host, time-out");
    $finish;
  end

endmodule
