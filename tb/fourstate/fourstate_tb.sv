// Four-state power-up run of lawu_cdr_top on its pins, for Icarus
`timescale 1ps/1ps

module fourstate_tb;

  // Board clocks
  logic ref_clk;
  logic usb_clk;
  logic reset_n = 1'b0;

  drift_clock #(.PERIOD_PS(40000.0)) u_ref_clock (.clk(ref_clk));
  drift_clock #(.PERIOD_PS(10000.0)) u_usb_clock (.clk(usb_clk));

  // ADC
  logic        adc_dco;
  logic        adc_fco;
  logic [31:0] adc_data;
  logic        adc_spi_sclk;
  logic        adc_spi_cs_n;
  logic        adc_spi_mosi;
  logic        adc_spi_miso;

  adc_model u_adc (
    .dco      (adc_dco),
    .fco      (adc_fco),
    .data     (adc_data),
    .spi_sclk (adc_spi_sclk),
    .spi_cs_n (adc_spi_cs_n),
    .spi_mosi (adc_spi_mosi),
    .spi_miso (adc_spi_miso)
  );

  // Bridge
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_reset_n;
  logic        usb_wakeup_n;

  host_model u_host (
    .usb_clk     (usb_clk),
    .usb_data    (usb_data),
    .usb_be      (usb_be),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_reset_n (usb_reset_n)
  );

  // SDRAM
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_addr;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_model u_sdram (
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // Configuration flash, clocked from the USRMCLK model net
  logic flash_cs_n;
  logic flash_mosi;
  wire  flash_model_miso;
  logic flash_miso;
  wire  flash_sclk = dut.u_flash.u_usrmclk.mclk;

  flash_model u_flash_chip (
    .sclk (flash_sclk),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_model_miso)
  );

  // The board pulls the released data line high
  assign flash_miso = (flash_model_miso === 1'b0) ? 1'b0 : 1'b1;

  logic [3:0] led;
  logic       flag_clock_loss;
  logic       flag_over_rate;

  lawu_cdr_top dut (
    .adc_dco         (adc_dco),
    .adc_fco         (adc_fco),
    .adc_data        (adc_data),
    .adc_spi_sclk    (adc_spi_sclk),
    .adc_spi_cs_n    (adc_spi_cs_n),
    .adc_spi_mosi    (adc_spi_mosi),
    .adc_spi_miso    (adc_spi_miso),
    .ref_clk         (ref_clk),
    .reset_n         (reset_n),
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_addr      (sdram_addr),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq),
    .usb_clk         (usb_clk),
    .usb_data        (usb_data),
    .usb_be          (usb_be),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_reset_n     (usb_reset_n),
    .usb_wakeup_n    (usb_wakeup_n),
    .flash_cs_n      (flash_cs_n),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso),
    .led             (led),
    .flag_clock_loss (flag_clock_loss),
    .flag_over_rate  (flag_over_rate)
  );

  fourstate_check u_check ();

  // Progress of the run
  bit     trained = 1'b0;
  bit     stream_armed = 1'b0;
  longint loop_start_ps = -1;
  int     sets_after_start = 0;

  always @(posedge dut.run) begin
    if (stream_armed) begin
      stream_armed = 1'b0;
      u_adc.stream_on = 1'b1;
      loop_start_ps = $time;
      $display("fourstate: loop start at %0t ps", $time);
    end
  end

  always @(posedge dut.clk_sample)
    if (loop_start_ps >= 0 && dut.set_strobe === 1'b1) sets_after_start++;

  // SDRAM model errors from before the first reset come from unknown pins and are left out
  int sdram_errors_before = -1;
  always @(u_check.releases_sdram)
    if (u_check.releases_sdram == 1) sdram_errors_before = u_sdram.errors;

  // Host access
  logic [7:0] next_tag = 8'h00;

  task automatic issue(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] wdata,
                       output logic [7:0] tag);
    tag = next_tag;
    next_tag++;
    u_host.send(opcode, tag, address, wdata, 0);
  endtask

  task automatic wait_answered(input int limit_us, output bit ok);
    longint deadline;
    deadline = $time + longint'(limit_us) * 1000000;
    while (u_host.answered < u_host.issued && $time < deadline) #10000;
    ok = (u_host.answered == u_host.issued);
  endtask

  task automatic read_register(input logic [15:0] address, input int limit_us, output bit ok,
                               output logic [3:0] status, output logic [31:0] value);
    logic [7:0] tag;
    int         seen;
    longint     deadline;
    deadline = $time + longint'(limit_us) * 1000000;
    issue(4'd1, address, 32'h0, tag);
    seen = u_host.response_seen[tag];
    while (u_host.response_seen[tag] == seen && $time < deadline) #10000;
    ok = (u_host.response_seen[tag] != seen);
    status = u_host.last_response[tag][0][11:8];
    value = {u_host.last_response[tag][3], u_host.last_response[tag][2]};
  endtask

  task automatic stop(input string reason);
    $display("fourstate: end %s at %0t ps, trained %0d, loop start %0t ps, sets %0d, host %0d/%0d",
             reason, $time, trained, loop_start_ps, sets_after_start, u_host.answered, u_host.issued);
    $display("fourstate: sdram errors %0d before the reset %0d, flash errors %0d", u_sdram.errors,
             sdram_errors_before, u_flash_chip.errors);
    u_check.report();
    $finish;
  endtask

  // Settings files from the run script
  string skew_file;
  string register_file;
  string stimulus_file;
  int    stimulus_length;
  int    register_count;
  int    set_target;
  int    timeout_us;

  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2500;
    #(longint'(timeout_us) * 1000000);
    stop("timeout");
  end

  // Power-up, training and loop start
  initial begin : power_up
    int          file;
    int          code;
    int          writes;
    int          pair;
    int          skew;
    int          lowest;
    logic [31:0] address;
    logic [31:0] value;
    logic [3:0]  status;
    logic [7:0]  tag;
    bit          ok;
    longint      deadline;

    if (!$value$plusargs("skews=%s", skew_file)) stop("no_skews");
    if (!$value$plusargs("registers=%s", register_file)) stop("no_registers");
    if (!$value$plusargs("stimulus=%s", stimulus_file)) stop("no_stimulus");
    if (!$value$plusargs("length=%d", stimulus_length)) stop("no_length");
    if (!$value$plusargs("register_count=%d", register_count)) stop("no_registers");
    if (!$value$plusargs("sets=%d", set_target)) set_target = 300;

    // Clock drift and host stalls as in the top-level cases
    u_ref_clock.ppm_offset = 20.0;
    u_ref_clock.ppm_wander = 15.0;
    u_ref_clock.wander_period_ps = 250.0e6;
    u_usb_clock.ppm_offset = -30.0;
    u_usb_clock.ppm_wander = 10.0;
    u_usb_clock.wander_period_ps = 170.0e6;
    u_adc.ppm_offset = 15.0;
    u_adc.ppm_wander = 20.0;
    u_adc.wander_period_ps = 310.0e6;
    u_adc.jitter_ps = 10;
    u_host.rx_stall = 30;
    u_host.tx_stall = 80;

    // Board skews; negative ones delay every pin instead
    file = $fopen(skew_file, "r");
    if (file == 0) stop("no_skews");
    lowest = 0;
    for (pair = 0; pair < 33; pair++) begin
      code = $fscanf(file, "%d", skew);
      if (code != 1) stop("bad_skews");
      u_adc.skew_ps[pair] = skew;
      if (skew < lowest) lowest = skew;
    end
    $fclose(file);
    u_adc.clock_delay_ps = -lowest;

    u_adc.load(stimulus_file, stimulus_length);
    u_adc.start_clock(0);
    #1000000;
    reset_n = 1'b1;
    $display("fourstate: reset pin released at %0t ps", $time);

    // Training on the board skews
    deadline = $time + 64'd1500 * 1000000;
    while (!trained && $time < deadline) begin
      read_register(16'h0002, 200, ok, status, value);
      if (ok && status == 4'd0 && value[0]) trained = 1'b1;
      else #2000000;
    end
    if (!trained) stop("not_trained");
    $display("fourstate: trained at %0t ps", $time);
    read_register(16'h0009, 200, ok, status, value);
    $display("fourstate: PAIR_LOCK %h status %0d", value, status);

    // Loop registers, then the run bit
    file = $fopen(register_file, "r");
    if (file == 0) stop("no_registers");
    writes = 0;
    while ($fscanf(file, "%h %h", address, value) == 2) begin
      issue(4'd2, address[15:0], value, tag);
      writes++;
    end
    $fclose(file);
    if (writes != register_count) stop("bad_registers");
    wait_answered(400, ok);
    if (!ok) stop("registers_unanswered");
    stream_armed = 1'b1;
    issue(4'd2, 16'h1000, 32'h1, tag);
    wait_answered(100, ok);
    if (!ok) stop("run_unanswered");

    deadline = $time + 64'd200 * 1000000;
    while (sets_after_start < set_target && $time < deadline) #100000;
    if (sets_after_start < set_target) stop("too_few_sets");
    stop("done");
  end

endmodule
