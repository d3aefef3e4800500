// Host path: bridge pins, the two command FIFOs, bus master, clk_reg registers, the
// handshakes to clk_sample and clk_sdram and the SDRAM readout
module host_bridge
  import lawu_pkg::*, host_pkg::*;
(
  input  logic                      clk_usb,
  input  logic                      clk_reg,
  input  logic                      clk_sample,
  input  logic                      clk_sdram,
  input  logic                      rst_usb_n,
  input  logic                      rst_reg_n,
  input  logic                      rst_sdram_n,
  // Each end of a crossing also samples the other end's reset, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_link_usb_n,
  input  logic                      rst_link_reg_n,
  input  logic                      rst_handshake_reg_n,
  input  logic                      rst_handshake_sample_n,
  /* verilator lint_on SYNCASYNCNET */

  // bridge pins
  input  logic                      usb_rxf_n,
  input  logic                      usb_txe_n,
  input  logic [15:0]               usb_data_in,
  output logic                      usb_rd_n,
  output logic                      usb_wr_n,
  output logic                      usb_oe_n,
  output logic                      usb_drive,
  output logic [15:0]               usb_data_out,
  output logic [1:0]                usb_be_out,

  // sample-domain register block
  output logic                      sample_request_valid,
  output logic [BUS_REQUEST_W-1:0]  sample_request,
  input  logic                      sample_answer,
  input  logic [BUS_RESPONSE_W-1:0] sample_response,

  // further clk_reg register units, ORed by the top
  output logic                      ext_strobe,
  output logic                      ext_write,
  output logic [15:0]               ext_address,
  output logic [31:0]               ext_wdata,
  input  logic                      ext_wait_request,
  input  logic                      ext_hit,
  input  logic [31:0]               ext_rdata,

  // SDRAM controller register port, clk_reg kind, in clk_sdram
  output logic                      sdram_strobe,
  output logic                      sdram_write,
  output logic [15:0]               sdram_address,
  output logic [31:0]               sdram_wdata,
  input  logic                      sdram_wait_request,
  input  logic                      sdram_hit,
  input  logic [31:0]               sdram_rdata,

  // SDRAM controller read port, in clk_sdram
  output logic                      readout_active,
  output logic                      read_request,
  output logic [23:0]               read_address,
  input  logic                      read_grant,
  input  logic                      read_valid,
  input  logic [31:0]               read_data,

  // capture, in clk_reg
  output logic                      train_start,
  output logic                      auto_retrain,
  output logic                      spi_host_start,
  output logic [15:0]               spi_host_frame,
  input  logic                      spi_busy,
  input  logic [15:0]               spi_rx_frame,
  input  logic                      capture_valid,
  input  logic                      clock_present,
  input  logic                      training_busy,
  input  logic                      clock_loss_event,
  input  logic                      training_failed_event,
  input  logic                      train_done_event,
  input  logic [31:0]               train_cycles,
  input  logic [31:0]               pair_lock,
  input  logic [3:0]                fifo_offset,
  input  logic [33:0][31:0]         pair_tap,

  // resets
  input  logic                      sample_in_reset,
  input  logic                      capture_right_in_reset,
  input  logic                      sdram_in_reset,
  input  logic                      usb_in_reset,
  input  logic                      pll_locked,
  input  logic                      usb_pll_locked,
  output logic                      reset_reg_request,
  output logic                      reset_usb_request,
  output logic                      reset_sdram_request,
  output logic                      reset_sample_request,
  output logic                      reset_capture_right_request,
  output logic                      abort_request,

  // loop state, in clk_sample
  input  logic                      over_rate,

  // lock state, in clk_reg
  input  logic                      locked,
  input  logic                      lock_fall,

  // indicators
  output logic [3:0]                led,
  output logic                      flag_clock_loss,
  output logic                      flag_over_rate
);

  localparam int FIFO_ADDR_BITS = 3;

  // Each FIFO leaves the flags it does not need open
  /* verilator lint_off PINCONNECTEMPTY */

  // Command FIFO, clk_usb to clk_reg
  logic                    command_push, command_ready, command_pop, command_empty;
  logic [63:0]             command_word_usb, command_word_reg;
  logic [FIFO_ADDR_BITS:0] command_used;

  gray_fifo #(.WIDTH(64), .ADDR_BITS(FIFO_ADDR_BITS)) u_command_fifo (
    .wr_clk(clk_usb), .wr_rst_n(rst_link_usb_n),
    .wr_en(command_push), .wr_data(command_word_usb),
    .wr_ready(command_ready), .wr_full(), .wr_used(command_used), .wr_drained(),
    .rd_clk(clk_reg), .rd_rst_n(rst_link_reg_n),
    .rd_en(command_pop), .rd_data(command_word_reg),
    .rd_ready(), .rd_empty(command_empty)
  );

  // Response FIFO, clk_reg to clk_usb
  logic        response_push, response_ready, response_full, response_drained;
  logic        response_pop, response_ready_usb, response_empty;
  logic [63:0] response_word_reg, response_word_usb;

  gray_fifo #(.WIDTH(64), .ADDR_BITS(FIFO_ADDR_BITS)) u_response_fifo (
    .wr_clk(clk_reg), .wr_rst_n(rst_link_reg_n),
    .wr_en(response_push), .wr_data(response_word_reg),
    .wr_ready(response_ready), .wr_full(response_full), .wr_used(),
    .wr_drained(response_drained),
    .rd_clk(clk_usb), .rd_rst_n(rst_link_usb_n),
    .rd_en(response_pop), .rd_data(response_word_usb),
    .rd_ready(response_ready_usb), .rd_empty(response_empty)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Reset pairs of the clk_sdram crossings
  // Each pair is asserted as soon as either domain's reset is, and each end is released on
  // its own clock.
  logic rst_sdram_handshake_reg_n, rst_sdram_handshake_sdram_n;
  logic rst_readout_usb_n, rst_readout_sdram_n;

  reset_sync u_sdram_handshake_reg (
    .clk(clk_reg), .arst_n(rst_reg_n && rst_sdram_n), .rst_n(rst_sdram_handshake_reg_n)
  );
  reset_sync u_sdram_handshake_sdram (
    .clk(clk_sdram), .arst_n(rst_reg_n && rst_sdram_n), .rst_n(rst_sdram_handshake_sdram_n)
  );
  reset_sync u_readout_usb (
    .clk(clk_usb), .arst_n(rst_usb_n && rst_sdram_n), .rst_n(rst_readout_usb_n)
  );
  reset_sync u_readout_sdram (
    .clk(clk_sdram), .arst_n(rst_usb_n && rst_sdram_n), .rst_n(rst_readout_sdram_n)
  );

  // Pins
  logic        stream_begin, stream_drop, stream_take, stream_sent;
  logic        stream_valid, stream_last, streaming;
  logic [15:0] stream_word;

  usb_bridge #(.FIFO_ADDR_BITS(FIFO_ADDR_BITS)) u_usb_bridge (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .rxf_n(usb_rxf_n), .txe_n(usb_txe_n), .data_in(usb_data_in),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n),
    .drive(usb_drive), .data_out(usb_data_out), .be_out(usb_be_out),
    .command_push(command_push), .command_word(command_word_usb),
    .command_ready(command_ready), .command_used(command_used),
    .response_ready(response_ready_usb), .response_empty(response_empty),
    .stream_begin(stream_begin), .stream_drop(stream_drop), .stream_take(stream_take),
    .stream_sent(stream_sent), .stream_valid(stream_valid), .stream_word(stream_word),
    .stream_last(stream_last), .streaming(streaming)
  );

  // Response words and the pin side of the readout
  logic        readout_start, readout_ready, readout_busy, readout_done;
  logic [23:0] readout_address;
  logic [15:0] readout_pages;
  logic        entry_valid, entry_take, readout_fifo_ready;
  logic [31:0] entry_data;

  response_stream u_response_stream (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .response_word(response_word_usb), .response_pop(response_pop),
    .begin_response(stream_begin), .drop(stream_drop), .word_take(stream_take),
    .word_sent(stream_sent), .word_valid(stream_valid), .word(stream_word),
    .word_last(stream_last), .streaming(streaming),
    .readout_start(readout_start), .readout_address(readout_address),
    .readout_pages(readout_pages), .readout_ready(readout_ready), .readout_busy(readout_busy),
    .readout_done(readout_done),
    .entry_valid(entry_valid), .entry_data(entry_data), .entry_take(entry_take),
    .fifo_ready(readout_fifo_ready)
  );

  readout u_readout (
    .clk_usb(clk_usb), .clk_sdram(clk_sdram),
    .rst_usb_n(rst_readout_usb_n), .rst_sdram_n(rst_readout_sdram_n),
    .start(readout_start), .start_address(readout_address), .start_pages(readout_pages),
    .start_ready(readout_ready), .start_busy(readout_busy), .start_done(readout_done),
    .entry_valid(entry_valid), .entry_data(entry_data), .entry_take(entry_take),
    .fifo_ready(readout_fifo_ready),
    .readout_active(readout_active), .read_request(read_request), .read_address(read_address),
    .read_grant(read_grant), .read_valid(read_valid), .read_data(read_data)
  );

  // Sample-domain handshake
  logic                      sample_start, sample_ready, sample_busy, sample_done;
  logic [BUS_REQUEST_W-1:0]  sample_request_reg;
  logic [BUS_RESPONSE_W-1:0] sample_response_reg;

  req_ack #(.REQUEST_WIDTH(BUS_REQUEST_W), .RESPONSE_WIDTH(BUS_RESPONSE_W)) u_sample_handshake (
    .src_clk(clk_reg), .src_rst_n(rst_handshake_reg_n),
    .src_start(sample_start), .src_request(sample_request_reg),
    .src_ready(sample_ready), .src_busy(sample_busy), .src_done(sample_done),
    .src_response(sample_response_reg),
    .dst_clk(clk_sample), .dst_rst_n(rst_handshake_sample_n),
    .dst_valid(sample_request_valid), .dst_request(sample_request),
    .dst_answer(sample_answer), .dst_response(sample_response)
  );

  // clk_sdram handshake
  logic                      sdram_start, sdram_ready, sdram_busy, sdram_done;
  logic                      sdram_request_valid, sdram_answer;
  logic [BUS_REQUEST_W-1:0]  sdram_request_reg, sdram_request;
  logic [BUS_RESPONSE_W-1:0] sdram_response_reg, sdram_response;

  req_ack #(.REQUEST_WIDTH(BUS_REQUEST_W), .RESPONSE_WIDTH(BUS_RESPONSE_W)) u_sdram_handshake (
    .src_clk(clk_reg), .src_rst_n(rst_sdram_handshake_reg_n),
    .src_start(sdram_start), .src_request(sdram_request_reg),
    .src_ready(sdram_ready), .src_busy(sdram_busy), .src_done(sdram_done),
    .src_response(sdram_response_reg),
    .dst_clk(clk_sdram), .dst_rst_n(rst_sdram_handshake_sdram_n),
    .dst_valid(sdram_request_valid), .dst_request(sdram_request),
    .dst_answer(sdram_answer), .dst_response(sdram_response)
  );

  handshake_reg_port u_sdram_port (
    .clk(clk_sdram), .rst_n(rst_sdram_handshake_sdram_n),
    .request_valid(sdram_request_valid), .request(sdram_request),
    .answer(sdram_answer), .response(sdram_response),
    .strobe(sdram_strobe), .write(sdram_write), .address(sdram_address), .wdata(sdram_wdata),
    .wait_request(sdram_wait_request), .hit(sdram_hit), .rdata(sdram_rdata)
  );

  // Bus master
  // The register file and the further clk_reg units share the bus. Each unit returns zero
  // read data on a strobe that it does not hit, so their words can be ORed.
  logic        reg_strobe, reg_write, reg_wait, reg_hit;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic        file_wait, file_hit;
  logic [31:0] file_rdata;

  assign ext_strobe  = reg_strobe;
  assign ext_write   = reg_write;
  assign ext_address = reg_address;
  assign ext_wdata   = reg_wdata;
  assign reg_wait    = file_wait || ext_wait_request;
  assign reg_hit     = file_hit || ext_hit;
  assign reg_rdata   = file_rdata | ext_rdata;

  bus_master u_bus_master (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .command_empty(command_empty), .command_word(command_word_reg), .command_pop(command_pop),
    .response_ready(response_ready), .response_full(response_full),
    .response_drained(response_drained),
    .response_push(response_push), .response_word(response_word_reg),
    .reg_strobe(reg_strobe), .reg_write(reg_write), .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_wait(reg_wait), .reg_hit(reg_hit), .reg_rdata(reg_rdata),
    .clock_present(clock_present),
    .sample_ready(sample_ready), .sample_busy(sample_busy), .sample_done(sample_done),
    .sample_response(sample_response_reg),
    .sample_start(sample_start), .sample_request(sample_request_reg),
    .sdram_ready(sdram_ready), .sdram_busy(sdram_busy), .sdram_done(sdram_done),
    .sdram_response(sdram_response_reg),
    .sdram_start(sdram_start), .sdram_request(sdram_request_reg),
    .reset_reg_request(reset_reg_request), .reset_usb_request(reset_usb_request),
    .abort_request(abort_request)
  );

  // clk_reg registers
  reg_file u_reg_file (
    .clk(clk_reg), .rst_n(rst_reg_n),
    .strobe(reg_strobe), .write(reg_write), .address(reg_address), .wdata(reg_wdata),
    .wait_request(file_wait), .hit(file_hit), .rdata(file_rdata),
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
    .reset_sample_request(reset_sample_request),
    .reset_capture_right_request(reset_capture_right_request),
    .reset_sdram_request(reset_sdram_request),
    .over_rate_sample(over_rate), .locked(locked), .lock_fall(lock_fall),
    .led(led), .flag_clock_loss(flag_clock_loss), .flag_over_rate(flag_over_rate)
  );

endmodule
