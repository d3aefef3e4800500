// PAM4 acquisition and CDR emulation module, top level
module lawu_cdr_top
  import lawu_pkg::*, host_pkg::*;
(
  // ADC
  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [31:0] adc_data,
  output logic        adc_spi_sclk,
  output logic        adc_spi_cs_n,
  output logic        adc_spi_mosi,
  input  logic        adc_spi_miso,

  // board
  input  logic        ref_clk,
  input  logic        reset_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // USB FIFO bridge
  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n,
  output logic        usb_wakeup_n,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // indicators
  output logic [3:0]  led,
  output logic        flag_clock_loss,
  output logic        flag_over_rate
);

  // Clocks and resets
  logic clk_sample, clk_capture_right, clk_sdram, clk_reg, clk_usb;
  logic rst_reg_n, rst_sdram_n, rst_usb_n, rst_sample_n, rst_capture_right_n, rst_board_reg_n;
  // Each end of a crossing also samples the other end's reset, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic rst_link_reg_n, rst_link_usb_n, rst_handshake_reg_n, rst_handshake_sample_n;
  logic rst_record_sample_n, rst_record_sdram_n;
  /* verilator lint_on SYNCASYNCNET */
  logic pll_locked, usb_pll_locked;
  logic sample_in_reset, capture_right_in_reset, sdram_in_reset, usb_in_reset;
  logic reset_reg_request, reset_usb_request, reset_sdram_request;
  logic reset_sample_request, reset_capture_right_request, abort_request;

  clock_reset u_clock_reset (
    .ref_clk(ref_clk), .usb_clk(usb_clk), .reset_n(reset_n),
    .clk_sample(clk_sample), .clk_capture_right(clk_capture_right),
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
    .rst_record_sample_n(rst_record_sample_n), .rst_record_sdram_n(rst_record_sdram_n),
    .pll_locked_reg(pll_locked), .usb_pll_locked_reg(usb_pll_locked),
    .sample_in_reset(sample_in_reset), .capture_right_in_reset(capture_right_in_reset),
    .sdram_in_reset(sdram_in_reset), .usb_in_reset(usb_in_reset)
  );

  // Capture
  logic [15:0][7:0]  sample_code;
  logic              sample_valid;
  logic              train_start, auto_retrain, spi_host_start, spi_busy;
  logic [15:0]       spi_host_frame, spi_rx_frame;
  logic              capture_valid, clock_present, training_busy;
  logic              clock_loss_event, training_failed_event, train_done_event;
  logic [31:0]       train_cycles, pair_lock;
  logic [3:0]        fifo_offset;
  logic [33:0][31:0] pair_tap;

  adc_capture u_capture (
    .adc_dco(adc_dco), .adc_fco(adc_fco), .adc_data(adc_data),
    .adc_spi_sclk(adc_spi_sclk), .adc_spi_cs_n(adc_spi_cs_n),
    .adc_spi_mosi(adc_spi_mosi), .adc_spi_miso(adc_spi_miso),
    .clk_sample(clk_sample), .clk_capture_right(clk_capture_right),
    .rst_sample_n(rst_sample_n), .rst_capture_right_n(rst_capture_right_n),
    .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .sample_code(sample_code), .sample_valid(sample_valid),
    .train_start(train_start), .auto_retrain(auto_retrain),
    .spi_host_start(spi_host_start), .spi_host_frame(spi_host_frame),
    .spi_busy(spi_busy), .spi_rx_frame(spi_rx_frame),
    .capture_valid(capture_valid), .clock_present(clock_present),
    .training_busy(training_busy), .clock_loss_event(clock_loss_event),
    .training_failed_event(training_failed_event), .train_done_event(train_done_event),
    .train_cycles(train_cycles), .pair_lock(pair_lock), .fifo_offset(fifo_offset),
    .pair_tap(pair_tap)
  );

  // Sample-domain registers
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
  logic                      table_enable, table_enable_next, table_write;
  logic [9:0]                table_addr;
  logic [7:0]                table_wdata, table_rdata;
  logic                      sum_start, sum_done;
  logic [15:0]               sum_interval;
  logic [15:0][31:0]         mean_sum;
  logic [15:0][47:0]         power_sum;

  // Conditioning
  logic [15:0][9:0] cond_sample;
  logic             cond_valid;
  logic [15:0][7:0] source_code;
  logic             source_valid;

  conditioning u_conditioning (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .sample_code(sample_code), .sample_valid(sample_valid),
    .table_enable(table_enable), .table_enable_next(table_enable_next),
    .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_rdata(table_rdata),
    .lane_offset(lane_offset), .lane_gain(lane_gain),
    .sum_start(sum_start), .sum_interval(sum_interval), .sum_done(sum_done),
    .mean_sum(mean_sum), .power_sum(power_sum),
    .source_code(source_code), .source_valid(source_valid),
    .cond_sample(cond_sample), .cond_valid(cond_valid)
  );

  // Lanes
  logic                   bnd_run;
  logic [15:0]            bnd_tag;
  logic [3:0]             bnd_keep;
  logic [3:0][17:0]       bnd_pos;
  logic [15:0]            bnd_half_p;
  logic [17:0]            bnd_inv_p;
  logic                   set_strobe, set_ok;
  logic [15:0]            set_tag;
  logic [3:0]             slot_valid, slot_cross, slot_miss;
  logic [3:0][1:0]        slot_symbol;
  logic [3:0][3:0]        slot_class;
  logic [3:0][17:0]       slot_resid_s;
  logic [3:0][15:0]       slot_resid_ui;
  logic [15:0][3:0][15:0] level;
  logic                   det_strobe, det_ok;
  logic [15:0]            det_tag;
  // unused here, the detector takes class and crossing flag from the early pair
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]             det_cross;
  logic [3:0][3:0]        det_class;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][17:0]       det_resid_s;
  logic [3:0]             det_cross_early;
  logic [3:0][3:0]        det_class_early;

  lane_array u_lanes (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .cond_sample(cond_sample), .cond_valid(cond_valid),
    .bnd_run(bnd_run), .bnd_tag(bnd_tag), .bnd_keep(bnd_keep), .bnd_pos(bnd_pos),
    .bnd_half_p(bnd_half_p), .bnd_inv_p(bnd_inv_p),
    .level_shift(level_shift), .level_init(level_init),
    .det_strobe(det_strobe), .det_tag(det_tag), .det_ok(det_ok), .det_cross(det_cross),
    .det_class(det_class), .det_resid_s(det_resid_s), .det_cross_early(det_cross_early),
    .det_class_early(det_class_early),
    .set_strobe(set_strobe), .set_tag(set_tag), .set_ok(set_ok),
    .slot_valid(slot_valid), .slot_symbol(slot_symbol), .slot_cross(slot_cross),
    .slot_class(slot_class), .slot_resid_s(slot_resid_s), .slot_resid_ui(slot_resid_ui),
    .slot_miss(slot_miss), .level(level)
  );

  // Phase detector
  logic        pd_strobe, pd_hold;
  logic [15:0] pd_tag;
  logic [5:0]  pd_weight;
  logic [17:0] pd_error;

  phase_detector u_phase_detector (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .slot_cross_early(det_cross_early), .slot_class_early(det_class_early),
    .class_weight(class_weight),
    .set_strobe(det_strobe), .set_tag(det_tag), .set_ok(det_ok), .slot_resid_s(det_resid_s),
    .pd_strobe(pd_strobe), .pd_tag(pd_tag), .pd_hold(pd_hold), .pd_weight(pd_weight),
    .pd_error(pd_error)
  );

  // Loop and NCO
  logic [33:0] nco_b;
  logic [31:0] nco_p, nco_r, slip_count, defer_count;
  logic        over_rate, over_rate_held, holding;

  loop_nco u_loop (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .run(run), .p_init(p_init), .b_init(b_init),
    .phase_gain(phase_gain), .freq_gain(freq_gain), .ramp_gain(ramp_gain),
    .pd_strobe(pd_strobe), .pd_tag(pd_tag), .pd_hold(pd_hold), .pd_weight(pd_weight),
    .pd_error(pd_error),
    .bnd_run(bnd_run), .bnd_tag(bnd_tag), .bnd_keep(bnd_keep), .bnd_pos(bnd_pos),
    .bnd_half_p(bnd_half_p), .bnd_inv_p(bnd_inv_p),
    .nco_b(nco_b), .nco_p(nco_p), .nco_r(nco_r),
    .slip_count(slip_count), .defer_count(defer_count),
    .over_rate(over_rate), .over_rate_held(over_rate_held), .holding(holding)
  );

  // Block numbers
  logic        unit_strobe, unit_cancel, unit_write;
  logic [15:0] unit_address;
  logic [31:0] unit_wdata;
  logic        bsn_hit, bsn_ready, hist_hit, hist_ready, record_hit, record_ready;
  logic [31:0] bsn_rdata, hist_rdata, record_rdata;
  logic        bsn_enabled, cond_block_start, cond_sync, set_block_start, set_sync;
  logic [63:0] cond_bsn, set_bsn;

  bsn_source u_bsn (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(bsn_hit), .reg_ready(bsn_ready), .reg_rdata(bsn_rdata),
    .over_rate(over_rate),
    .bsn_enabled(bsn_enabled), .cond_block_start(cond_block_start), .cond_sync(cond_sync),
    .cond_bsn(cond_bsn), .set_block_start(set_block_start), .set_sync(set_sync),
    .set_bsn(set_bsn)
  );

  // Residual histograms
  residual_hist u_hist (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(hist_hit), .reg_ready(hist_ready), .reg_rdata(hist_rdata),
    .set_strobe(set_strobe), .set_ok(set_ok), .slot_valid(slot_valid), .slot_symbol(slot_symbol),
    .slot_cross(slot_cross), .slot_class(slot_class), .slot_resid_ui(slot_resid_ui),
    .set_block_start(set_block_start), .set_sync(set_sync), .set_bsn(set_bsn),
    .slip_lsb(slip_count[0])
  );

  // Record packer and FIFO
  logic        record_fifo_write, record_fifo_ready, record_fifo_full;
  logic [35:0] record_fifo_data, sdram_fifo_data;
  logic        sdram_fifo_read, sdram_fifo_ready;
  logic [9:0]  sdram_fifo_used;
  logic        writer_halt, readout_active, readout_clear;
  logic [3:0]  writer_reason;

  // A declared loss of lock, from the lock detector below
  logic lock_loss;

  record_packer u_record (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(record_hit), .reg_ready(record_ready),
    .reg_rdata(record_rdata),
    .set_strobe(set_strobe), .set_tag(set_tag), .set_ok(set_ok),
    .slot_valid(slot_valid), .slot_symbol(slot_symbol),
    .set_block_start(set_block_start), .set_sync(set_sync), .set_bsn(set_bsn),
    .bnd_tag(bnd_tag), .nco_b(nco_b), .nco_p(nco_p),
    .slip_count(slip_count), .defer_count(defer_count), .lock_loss(lock_loss),
    .fifo_write(record_fifo_write), .fifo_data(record_fifo_data),
    .fifo_ready(record_fifo_ready), .fifo_full(record_fifo_full),
    .writer_halt(writer_halt), .writer_reason(writer_reason),
    .readout_active(readout_active), .readout_clear(readout_clear)
  );

  record_fifo u_record_fifo (
    .wr_clk(clk_sample), .wr_rst_n(rst_record_sample_n),
    .wr_en(record_fifo_write), .wr_data(record_fifo_data),
    .wr_ready(record_fifo_ready), .wr_full(record_fifo_full),
    .rd_clk(clk_sdram), .rd_rst_n(rst_record_sdram_n),
    .rd_en(sdram_fifo_read), .rd_data(sdram_fifo_data),
    .rd_ready(sdram_fifo_ready), .rd_used(sdram_fifo_used)
  );

  // SSC profile estimator
  logic        profile_hit, profile_ready;
  logic [31:0] profile_rdata;

  ssc_profile u_profile (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(profile_hit), .reg_ready(profile_ready),
    .reg_rdata(profile_rdata),
    .bnd_run(bnd_run), .bnd_tag(bnd_tag), .nco_p(nco_p), .holding(holding),
    .pd_strobe(pd_strobe), .pd_tag(pd_tag), .pd_hold(pd_hold), .pd_weight(pd_weight),
    .pd_error(pd_error)
  );

  // Lock detector
  // The lane counts, kept boundaries, clamp hit, slip and BSN of a set are delayed to meet its
  // detector output. A slip shows in the count one cycle after the broadcast.
  localparam int KEPT_DELAY = LANE_LATENCY + PD_LATENCY;
  localparam int SLIP_DELAY = KEPT_DELAY - 1;

  logic                       lock_hit, lock_ready, sample_locked, locked_held;
  logic                       unlock_request, unlock_ack;
  logic [31:0]                lock_rdata;
  logic [2:0]                 lock_cross, lock_miss, lock_outer;
  logic [SLOTS-1:0]           lock_slot_cross, lock_slot_valid;
  logic [KEPT_DELAY-1:0][2:0] kept_line;
  logic [KEPT_DELAY-1:0]      clamp_line;
  logic [63:0]                lock_bsn;
  logic                       slip_lsb;
  logic [SLIP_DELAY-1:0]      slip_line;
  logic [SLOTS-1:0]           slot_outer;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      slot_outer[k] = slot_valid[k] && (slot_symbol[k] == 2'd0 || slot_symbol[k] == 2'd3);
  end

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      lock_cross <= '0;
      lock_miss  <= '0;
      lock_outer <= '0;
      lock_slot_cross <= '0;
      lock_slot_valid <= '0;
      kept_line  <= '0;
      clamp_line <= '0;
      slip_lsb   <= 1'b0;
      slip_line  <= '0;
    end else begin
      lock_cross <= set_strobe ? 3'(slot_cross[0]) + 3'(slot_cross[1]) + 3'(slot_cross[2]) +
                                 3'(slot_cross[3]) : '0;
      lock_miss  <= set_strobe ? 3'(slot_miss[0]) + 3'(slot_miss[1]) + 3'(slot_miss[2]) +
                                 3'(slot_miss[3]) : '0;
      lock_outer <= set_strobe ? 3'(slot_outer[0]) + 3'(slot_outer[1]) + 3'(slot_outer[2]) +
                                 3'(slot_outer[3]) : '0;
      lock_slot_cross <= set_strobe ? slot_cross & slot_valid : '0;
      lock_slot_valid <= set_strobe ? slot_valid : '0;
      kept_line  <= {kept_line[KEPT_DELAY-2:0], 3'(bnd_keep[0]) + 3'(bnd_keep[1]) +
                                                3'(bnd_keep[2]) + 3'(bnd_keep[3])};
      clamp_line <= {clamp_line[KEPT_DELAY-2:0],
                     nco_p == NCO_P_W'(P_MIN) || nco_p == NCO_P_W'(P_MAX)};
      slip_lsb   <= slip_count[0];
      slip_line  <= {slip_line[SLIP_DELAY-2:0], slip_count[0] ^ slip_lsb};
    end
  end

  always_ff @(posedge clk_sample) lock_bsn <= set_bsn;

  lock_detector u_lock (
    .clk(clk_sample), .rst_n(rst_sample_n), .reg_cancel(unit_cancel),
    .reg_strobe(unit_strobe), .reg_write(unit_write), .reg_address(unit_address),
    .reg_wdata(unit_wdata), .reg_hit(lock_hit), .reg_ready(lock_ready), .reg_rdata(lock_rdata),
    .run(run[2]), .set_strobe(pd_strobe), .set_error(pd_error), .set_weight(pd_weight),
    .set_hold(pd_hold), .set_cross(lock_cross), .set_miss(lock_miss),
    .set_slip(slip_line[SLIP_DELAY-1]), .set_kept(kept_line[KEPT_DELAY-1]),
    .set_outer(lock_outer), .set_slot_cross(lock_slot_cross), .set_slot_valid(lock_slot_valid),
    .set_clamp(clamp_line[KEPT_DELAY-1]), .set_bsn(lock_bsn),
    .unlock_request(unlock_request), .unlock_ack(unlock_ack),
    .locked(sample_locked), .locked_held(locked_held), .lock_loss(lock_loss)
  );

  // Every clk_sample unit drives zero outside its answer
  logic        unit_hit, unit_ready;
  logic [31:0] unit_rdata;

  assign unit_hit   = bsn_hit || hist_hit || record_hit || profile_hit || lock_hit;
  assign unit_ready = bsn_ready || hist_ready || record_ready || profile_ready || lock_ready;
  assign unit_rdata = bsn_rdata | hist_rdata | record_rdata | profile_rdata | lock_rdata;

  sample_regs u_sample_regs (
    .clk(clk_sample), .rst_n(rst_sample_n),
    .request_enable(rst_handshake_sample_n),
    .request_valid(sample_request_valid), .request(sample_request),
    .answer(sample_answer), .response(sample_response), .unit_cancel(unit_cancel),
    .unit_strobe(unit_strobe), .unit_write(unit_write), .unit_address(unit_address),
    .unit_wdata(unit_wdata), .unit_hit(unit_hit), .unit_ready(unit_ready),
    .unit_rdata(unit_rdata),
    .run(run), .p_init(p_init), .b_init(b_init),
    .phase_gain(phase_gain), .freq_gain(freq_gain), .ramp_gain(ramp_gain),
    .nco_b(nco_b), .nco_p(nco_p), .nco_r(nco_r),
    .slip_count(slip_count), .defer_count(defer_count),
    .over_rate(over_rate), .holding(holding), .bnd_run(bnd_run),
    .level_shift(level_shift), .level_init(level_init),
    .set_strobe(set_strobe), .slot_cross(slot_cross), .slot_miss(slot_miss), .level(level),
    .class_weight(class_weight),
    .lane_offset(lane_offset), .lane_gain(lane_gain),
    .table_enable(table_enable), .table_enable_next(table_enable_next),
    .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_rdata(table_rdata),
    .sum_start(sum_start), .sum_interval(sum_interval), .sum_done(sum_done),
    .mean_sum(mean_sum), .power_sum(power_sum)
  );

  // SDRAM controller
  logic        sdram_strobe, sdram_write, sdram_wait, sdram_hit;
  logic [15:0] sdram_address;
  logic [31:0] sdram_wdata, sdram_rdata;
  logic        read_request, read_grant, read_valid;
  logic [23:0] read_address;
  logic [31:0] read_data;

  sdram_controller u_sdram (
    .clk(clk_sdram), .rst_n(rst_sdram_n),
    .strobe(sdram_strobe), .write(sdram_write), .address(sdram_address), .wdata(sdram_wdata),
    .wait_request(sdram_wait), .hit(sdram_hit), .rdata(sdram_rdata),
    .fifo_read(sdram_fifo_read), .fifo_data(sdram_fifo_data), .fifo_ready(sdram_fifo_ready),
    .fifo_used(sdram_fifo_used),
    .writer_halt(writer_halt), .writer_reason(writer_reason),
    .packer_clear(readout_clear), .clock_lost(!clock_present),
    .readout_active(readout_active),
    .read_request(read_request), .read_address(read_address), .read_grant(read_grant),
    .read_valid(read_valid), .read_data(read_data),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_addr(sdram_addr), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  // clk_reg units: snapshot and flash port
  logic        ext_strobe, ext_write;
  logic [15:0] ext_address;
  logic [31:0] ext_wdata;
  logic        snapshot_wait, snapshot_hit, flash_wait, flash_hit;
  logic [31:0] snapshot_rdata, flash_rdata;

  snapshot u_snapshot (
    .clk_sample(clk_sample), .rst_sample_n(rst_sample_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .strobe(ext_strobe), .write(ext_write), .address(ext_address), .wdata(ext_wdata),
    .wait_request(snapshot_wait), .hit(snapshot_hit), .rdata(snapshot_rdata),
    .source_code(source_code), .source_valid(source_valid),
    .cond_sync(cond_sync), .cond_bsn(cond_bsn)
  );

  flash_port u_flash (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .strobe(ext_strobe), .write(ext_write), .address(ext_address), .wdata(ext_wdata),
    .wait_request(flash_wait), .hit(flash_hit), .rdata(flash_rdata),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
  );

  // Lock state in clk_reg
  logic locked, lock_fall;

  lock_gate u_lock_gate (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .sample_locked(locked_held), .unlock_ack(unlock_ack), .clock_present(clock_present),
    .unlock_request(unlock_request), .locked(locked), .lock_fall(lock_fall)
  );

  // Host path
  logic        usb_drive;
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
    .sample_answer(sample_answer), .sample_response(sample_response),
    .ext_strobe(ext_strobe), .ext_write(ext_write), .ext_address(ext_address),
    .ext_wdata(ext_wdata), .ext_wait_request(snapshot_wait || flash_wait),
    .ext_hit(snapshot_hit || flash_hit), .ext_rdata(snapshot_rdata | flash_rdata),
    .sdram_strobe(sdram_strobe), .sdram_write(sdram_write), .sdram_address(sdram_address),
    .sdram_wdata(sdram_wdata), .sdram_wait_request(sdram_wait), .sdram_hit(sdram_hit),
    .sdram_rdata(sdram_rdata),
    .readout_active(readout_active), .read_request(read_request), .read_address(read_address),
    .read_grant(read_grant), .read_valid(read_valid), .read_data(read_data),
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
    .over_rate(over_rate_held), .locked(locked), .lock_fall(lock_fall),
    .led(led), .flag_clock_loss(flag_clock_loss), .flag_over_rate(flag_over_rate)
  );

  // Bridge data bus; synth_ecp5 turns these into BB cells
  assign usb_data = usb_drive ? usb_data_out : 16'hzzzz;
  assign usb_be   = usb_drive ? usb_be_out : 2'bzz;

  // The bridge chip is held in reset only by the board reset, never by a domain reset.
  always_ff @(posedge clk_reg or negedge rst_board_reg_n) begin
    if (!rst_board_reg_n) usb_reset_n <= 1'b0;
    else                  usb_reset_n <= 1'b1;
  end

  assign usb_wakeup_n = 1'b1;

  logic unused;
  assign unused = ^{usb_be, bsn_enabled, cond_block_start, slot_resid_s, sample_locked};

endmodule
