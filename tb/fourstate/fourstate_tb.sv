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
  pin_levels      u_pins ();

  // Icarus starts every register at X and misses the reset net falling at time 0, where
  // configuration starts each register at its initial value. We hold the net high for the first
  // nanosecond so that every reset synchronizer sees it fall.
  initial begin
    force dut.u_clock_reset.board_arst_n = 1'b1;
    #1000;
    release dut.u_clock_reset.board_arst_n;
  end

  // The bridge chip empties its FIFOs while it is held in reset
  always @(negedge usb_reset_n) begin
    u_host.to_fpga.delete();
    u_host.response_fill = 0;
  end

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

  // Scenario steps
  int steps = 0;
  int steps_failed = 0;

  task automatic stop(input string reason);
    $display("fourstate: end %s at %0t ps, trained %0d, loop start %0t ps, sets %0d, host %0d/%0d",
             reason, $time, trained, loop_start_ps, sets_after_start, u_host.answered, u_host.issued);
    $display("fourstate: sdram errors %0d before the reset %0d, flash errors %0d", u_sdram.errors,
             sdram_errors_before, u_flash_chip.errors);
    u_check.report();
    u_pins.report();
    $display("fourstate: scenario steps %0d failed %0d", steps, steps_failed);
    $finish;
  endtask

  task automatic step(input string name, input bit ok, input string detail);
    steps++;
    if (ok) begin
      $display("pins: step %s ok at %0t ps: %s", name, $time, detail);
    end else begin
      steps_failed++;
      $display("pins: step %s FAIL at %0t ps: %s", name, $time, detail);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input int limit_us,
                                output bit ok, output logic [3:0] status);
    logic [7:0] tag;
    int         seen;
    longint     deadline;
    deadline = $time + longint'(limit_us) * 1000000;
    issue(4'd2, address, value, tag);
    seen = u_host.response_seen[tag];
    while (u_host.response_seen[tag] == seen && $time < deadline) #10000;
    ok = (u_host.response_seen[tag] != seen);
    status = u_host.last_response[tag][0][11:8];
  endtask

  task automatic expect_read(input string name, input logic [15:0] address, input logic [3:0] want_status,
                             input logic [31:0] want_value);
    bit          ok;
    logic [3:0]  status;
    logic [31:0] value;
    read_register(address, 20, ok, status, value);
    step(name, ok && status == want_status && (status != 4'd0 || value == want_value),
         $sformatf("read %04h answered %0d status %0d value %08h, expected status %0d value %08h", address, ok,
                   status, value, want_status, want_value));
  endtask

  // One presence of the ADC clock and its loss, which sets FLAGS.clock_loss
  task automatic clock_once();
    u_adc.start_clock(0);
    #2000000;
    u_adc.stop_clock();
    #2000000;
  endtask

  // Resets and lock losses with the ADC clock absent, without stalls on the bridge
  task automatic pins_scenario();
    bit          ok;
    logic [3:0]  status;
    logic [31:0] value;
    logic [7:0]  tag;
    int          seen;
    longint      release_ps;
    longint      answer_ps;
    int          falls;
    int          idle_edges;
    int          busy_edges;

    // Power-up with the reference clock late, a command waiting in the bridge during the reset
    wait (usb_reset_n === 1'b0);
    #200000;
    issue(4'd1, 16'h0002, 32'h0, tag);
    seen = u_host.response_seen[tag];
    #300000;
    reset_n = 1'b1;
    $display("pins: reset pin released at %0t ps, reference clock from %0.0f ps", $time, u_ref_clock.start_ps);
    while (u_host.response_seen[tag] == seen && $time < 20000000) #10000;
    step("power_up_command", u_host.response_seen[tag] != seen && u_host.last_response[tag][0][11:8] == 4'd0
         && {u_host.last_response[tag][3], u_host.last_response[tag][2]} == 32'h0000_0330,
         $sformatf("STATUS read sent during the reset answered %0d status %0d value %04h%04h, usb_reset_n rose %0d ps",
                   u_host.response_seen[tag] != seen, u_host.last_response[tag][0][11:8],
                   u_host.last_response[tag][3], u_host.last_response[tag][2], u_pins.usb_reset_rise_ps));
    expect_read("status_clock_absent", 16'h0002, 4'd0, 32'h0000_0330);
    expect_read("flags_clock_absent", 16'h0003, 4'd0, 32'h0);
    expect_read("loss_count_clock_absent", 16'h0006, 4'd0, 32'h0);
    expect_read("sample_read_clock_absent", 16'h1000, 4'd2, 32'h0);
    #3000000;
    expect_read("flags_still_clear", 16'h0003, 4'd0, 32'h0);
    expect_read("loss_count_still_zero", 16'h0006, 4'd0, 32'h0);

    // The clock present once, the loop run bit set, then the clock lost
    u_adc.start_clock(0);
    #2000000;
    read_register(16'h0002, 20, ok, status, value);
    step("clock_present", ok && status == 4'd0 && value[1], $sformatf("STATUS %08h", value));
    write_register(16'h1000, 32'h1, 20, ok, status);
    step("loop_run_written", ok && status == 4'd0, $sformatf("status %0d", status));
    #1000000;
    u_adc.stop_clock();
    #2000000;
    expect_read("flags_after_loss", 16'h0003, 4'd0, 32'h1);
    expect_read("loss_count_after_loss", 16'h0006, 4'd0, 32'h1);
    // led[1] shows STATUS.locked, which the absent clock holds low
    step("loss_pins_high", led[2] === 1'b1 && led[1] === 1'b0 && flag_clock_loss === 1'b1,
         $sformatf("led %b flag_clock_loss %b", led, flag_clock_loss));

    // clk_reg reset by opcode 3
    issue(4'd3, 16'h0000, 32'h0, tag);
    wait_answered(20, ok);
    #1000000;
    step("loss_pins_after_reg_reset", led[2] === 1'b0 && flag_clock_loss === 1'b0,
         $sformatf("led %b flag_clock_loss %b", led, flag_clock_loss));
    expect_read("flags_after_reg_reset", 16'h0003, 4'd0, 32'h0);
    expect_read("control_after_reg_reset", 16'h0004, 4'd0, 32'h2);

    // System PLL lock lost while a command is being read
    clock_once();
    step("loss_pins_before_lock_loss", led[2] === 1'b1 && flag_clock_loss === 1'b1,
         $sformatf("led %b flag_clock_loss %b", led, flag_clock_loss));
    issue(4'd1, 16'h0003, 32'h0, tag);
    seen = u_host.response_seen[tag];
    wait (usb_rd_n === 1'b0);
    #15000;
    force dut.u_clock_reset.u_system_pll.LOCK = 1'b0;
    $display("pins: system PLL lock forced low at %0t ps", $time);
    #1000000;
    release dut.u_clock_reset.u_system_pll.LOCK;
    $display("pins: system PLL lock released at %0t ps", $time);
    #2000000;
    step("lock_loss_command_dropped", u_host.response_seen[tag] == seen,
         $sformatf("FLAGS read in flight answered %0d times", u_host.response_seen[tag] - seen));
    expect_read("status_after_lock_loss", 16'h0002, 4'd0, 32'h0000_0330);
    expect_read("flags_after_lock_loss", 16'h0003, 4'd0, 32'h0);
    expect_read("loss_count_after_lock_loss", 16'h0006, 4'd0, 32'h0);

    // A 5 ns board reset pulse
    write_register(16'h0004, 32'h0, 20, ok, status);
    step("control_written", ok && status == 4'd0, $sformatf("status %0d", status));
    clock_once();
    step("loss_pins_before_pulse", led[2] === 1'b1 && flag_clock_loss === 1'b1,
         $sformatf("led %b flag_clock_loss %b", led, flag_clock_loss));
    #3333;
    reset_n = 1'b0;
    #5000;
    reset_n = 1'b1;
    release_ps = $time;
    issue(4'd1, 16'h0002, 32'h0, tag);
    seen = u_host.response_seen[tag];
    while (u_host.response_seen[tag] == seen && $time < release_ps + 20000000) #1000;
    answer_ps = $time - release_ps;
    step("first_answer_after_pulse", u_host.response_seen[tag] != seen && answer_ps <= 1000000
         && u_host.last_response[tag][0][11:8] == 4'd0
         && {u_host.last_response[tag][3], u_host.last_response[tag][2]} == 32'h0000_0330,
         $sformatf("STATUS sent as reset_n rose answered %0d ps later, status %0d value %04h%04h",
                   answer_ps, u_host.last_response[tag][0][11:8], u_host.last_response[tag][3],
                   u_host.last_response[tag][2]));
    expect_read("control_after_pulse", 16'h0004, 4'd0, 32'h2);
    expect_read("flags_after_pulse", 16'h0003, 4'd0, 32'h0);
    step("loss_pins_after_pulse", led[2] === 1'b0 && flag_clock_loss === 1'b0,
         $sformatf("led %b flag_clock_loss %b", led, flag_clock_loss));

    // The flag cleared by the host
    clock_once();
    step("loss_pins_before_clear", led[2] === 1'b1 && flag_clock_loss === 1'b1,
         $sformatf("led %b flag_clock_loss %b", led, flag_clock_loss));
    write_register(16'h0003, 32'h1, 20, ok, status);
    step("flag_clear_written", ok && status == 4'd0, $sformatf("status %0d", status));
    #100000;
    step("loss_pins_after_clear", led[2] === 1'b0 && flag_clock_loss === 1'b0,
         $sformatf("led %b flag_clock_loss %b", led, flag_clock_loss));
    expect_read("loss_count_after_clear", 16'h0006, 4'd0, 32'h1);

    // Domain resets and a bridge PLL loss leave usb_reset_n high
    falls = u_pins.usb_reset_falls;
    write_register(16'h0005, 32'hF, 20, ok, status);
    step("domain_resets_written", ok && status == 4'd0, $sformatf("status %0d", status));
    #2000000;
    force dut.u_clock_reset.u_usb_pll.LOCK = 1'b0;
    $display("pins: bridge PLL lock forced low at %0t ps", $time);
    idle_edges = 0;
    busy_edges = 0;
    repeat (100) begin
      @(posedge usb_clk);
      #1;
      if ({usb_rd_n, usb_oe_n, usb_wr_n} === 3'b111 && {usb_data, usb_be} === 18'bz) idle_edges++;
      else busy_edges++;
    end
    release dut.u_clock_reset.u_usb_pll.LOCK;
    step("bridge_pins_idle_in_usb_pll_loss", idle_edges > 0 && busy_edges == 0,
         $sformatf("%0d usb_clk edges idle, %0d not", idle_edges, busy_edges));
    #2000000;
    step("usb_reset_n_kept", u_pins.usb_reset_falls == falls && usb_reset_n === 1'b1,
         $sformatf("usb_reset_n %b, %0d falls", usb_reset_n, u_pins.usb_reset_falls - falls));
    expect_read("status_after_usb_pll_loss", 16'h0002, 4'd0, 32'h0000_0330);
    #1000000;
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

    if ($test$plusargs("pins")) begin
      u_ref_clock.start_ps = 1.5e6;
      pins_scenario();
      stop("done");
    end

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
