// Unit testbench of adc_capture: training from power-up on skewed pairs,
// clock stops with phase changes, and a reset of each capture domain alone
`timescale 1ps/1ps

module tb_capture;
  import lawu_pkg::*;

  localparam int BIT_PS = 3125;
  localparam int BASE_PS = 1200;
  localparam int JITTER_PS = 40;
  localparam longint RETRAIN_LIMIT_PS = 64'd1_000_000_000;

  // pins and clocks
  logic        adc_dco;
  logic        adc_fco;
  logic [31:0] adc_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        clk_reg;
  logic        clk_sample;
  logic        clk_capture_right;

  logic        board_rst_n;
  logic        reg_reset_request;
  logic        sample_reset_request;
  logic        right_reset_request;
  logic        rst_reg_n;
  logic        rst_sample_n;
  logic        rst_capture_right_n;

  logic [15:0][7:0] sample_code;
  logic        sample_valid;
  logic        train_start;
  logic        spi_busy;
  logic [15:0] spi_rx_frame;
  logic        capture_valid;
  logic        clock_present;
  logic        training_busy;
  logic        clock_loss_event;
  logic        training_failed_event;
  logic        train_done_event;
  logic [31:0] train_cycles;
  logic [31:0] pair_lock;
  logic [3:0]  fifo_offset;
  logic [33:0][31:0] pair_tap;

  initial begin
    clk_reg = 1'b0;
    forever #10000 clk_reg = ~clk_reg;
  end

  reset_sync reg_reset    (.clk(clk_reg),           .arst_n(board_rst_n && !reg_reset_request),    .rst_n(rst_reg_n));
  reset_sync sample_reset (.clk(clk_sample),        .arst_n(board_rst_n && !sample_reset_request), .rst_n(rst_sample_n));
  reset_sync right_reset  (.clk(clk_capture_right), .arst_n(board_rst_n && !right_reset_request),  .rst_n(rst_capture_right_n));

  adc_capture dut (
    .adc_dco              (adc_dco),
    .adc_fco              (adc_fco),
    .adc_data             (adc_data),
    .adc_spi_sclk         (spi_sclk),
    .adc_spi_cs_n         (spi_cs_n),
    .adc_spi_mosi         (spi_mosi),
    .adc_spi_miso         (spi_miso),
    .clk_sample           (clk_sample),
    .clk_capture_right    (clk_capture_right),
    .rst_sample_n         (rst_sample_n),
    .rst_capture_right_n  (rst_capture_right_n),
    .clk_reg              (clk_reg),
    .rst_reg_n            (rst_reg_n),
    .sample_code          (sample_code),
    .sample_valid         (sample_valid),
    .train_start          (train_start),
    .auto_retrain         (1'b1),
    .spi_host_start       (1'b0),
    .spi_host_frame       (16'h0000),
    .spi_busy             (spi_busy),
    .spi_rx_frame         (spi_rx_frame),
    .capture_valid        (capture_valid),
    .clock_present        (clock_present),
    .training_busy        (training_busy),
    .clock_loss_event     (clock_loss_event),
    .training_failed_event(training_failed_event),
    .train_done_event     (train_done_event),
    .train_cycles         (train_cycles),
    .pair_lock            (pair_lock),
    .fifo_offset          (fifo_offset),
    .pair_tap             (pair_tap)
  );

  // ADC registers over SPI
  logic [7:0]  pattern;
  logic [7:0]  pattern_request;
  logic [15:0] spi_shift;
  int          spi_bits;

  initial begin
    pattern = 8'h00;
    pattern_request = 8'h00;
    spi_miso = 1'b0;
    spi_bits = 0;
    spi_shift = '0;
  end

  always @(negedge spi_cs_n) spi_bits = 0;

  always @(posedge spi_sclk) begin
    if (!spi_cs_n) begin
      spi_shift = {spi_shift[14:0], spi_mosi};
      spi_bits = spi_bits + 1;
    end
  end

  always @(posedge spi_cs_n) begin
    if (spi_bits == 16 && !spi_shift[15] && spi_shift[14:8] == 7'h0D) pattern_request = spi_shift[7:0];
  end

  // ADC stream: sample n is code(n), pair 8 * subbus + b carries bit b of
  // sample 4t + subbus at bit time t
  longint      bit_time;
  longint      cycle_base;
  logic        clock_running;
  int          skew_ps [33];
  logic [7:0]  emitted [256][16];
  event        bit_start;

  function automatic logic [7:0] normal_code(longint n);
    longint h;
    h = n * 64'd2654435761;
    return h[20:13];
  endfunction

  function automatic logic [7:0] code_of(longint n, logic [7:0] mode);
    case (mode)
      8'h01:   return ((n / 4) % 2 == 0) ? 8'h55 : 8'hAA;
      8'h02:   return ((n % 128) < 16) ? 8'hFF : 8'h00;
      8'h03:   return 8'(n % 256);
      default: return normal_code(n);
    endcase
  endfunction

  // +corrupt_pair inverts pair 20 after the first training, to see the checker fail
  logic corrupt;

  function automatic logic pin_value(int pair, longint t);
    logic [7:0] code;
    if (pair == 32) return (t % 4) < 2;
    code = code_of(4 * t + pair / 8, pattern);
    return code[pair % 8] ^ (corrupt && pair == 20);
  endfunction

  // Each bit starts at bit_start, every pin moves BASE_PS plus its skew and
  // some jitter later, and the clock edge sits half a bit after BASE_PS.
  initial begin
    adc_dco = 1'b0;
    bit_time = 0;
    clock_running = 1'b0;
    forever begin
      wait (clock_running);
      if (bit_time % 4 == 0) begin
        pattern = pattern_request;
        for (int i = 0; i < 16; i++) emitted[(bit_time / 4) % 256][i] = code_of(4 * bit_time + i, pattern);
      end
      -> bit_start;
      #(BASE_PS + BIT_PS / 2);
      if (clock_running) adc_dco = (bit_time % 2 == 0);
      #(BIT_PS - BASE_PS - BIT_PS / 2);
      bit_time = bit_time + 1;
    end
  end

  // A skew of more than a bit is applied as whole bits of lag plus the rest.
  for (genvar p = 0; p < 33; p++) begin : pin
    logic   level;
    longint t;
    int     lag;
    int     wait_ps;
    initial level = 1'b0;
    always @(bit_start) begin
      t = bit_time;
      lag = (BASE_PS + skew_ps[p]) / BIT_PS;
      wait_ps = BASE_PS + skew_ps[p] - lag * BIT_PS + $urandom_range(2 * JITTER_PS) - JITTER_PS;
      if (wait_ps < 0) $fatal(1, "skew of pair %0d is below -BASE_PS", p);
      #(wait_ps);
      level = pin_value(p, t - lag);
    end
    if (p < 32) begin : data_pin
      assign adc_data[p] = level;
    end else begin : frame_pin
      assign adc_fco = level;
    end
  end

  // The sample index n advances 4 per bit time, so cycle c holds n = 16c to 16c + 15.
  // bit_time counts on across stops, which makes the stream restart at a new n.

  // data checker
  int          valid_cycles;
  int          data_errors;
  logic        tracking;
  longint      expected_cycle;
  logic [7:0]  last_codes [16];

  function automatic logic cycle_matches(longint c);
    for (int i = 0; i < 16; i++) if (emitted[c % 256][i] != sample_code[i]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    valid_cycles = 0;
    data_errors = 0;
    tracking = 1'b0;
    expected_cycle = 0;
  end

  always @(posedge clk_sample) begin
    if (!sample_valid) begin
      tracking = 1'b0;
    end else begin
      valid_cycles = valid_cycles + 1;
      if (!tracking) begin
        tracking = 1'b0;
        for (longint c = bit_time / 4; c > bit_time / 4 - 64 && c >= 0; c--) begin
          if (!tracking && cycle_matches(c)) begin
            tracking = 1'b1;
            expected_cycle = c + 1;
          end
        end
        if (!tracking) begin
          data_errors = data_errors + 1;
          if (data_errors < 10) $display("%0t ERROR valid samples match no recent ADC cycle", $time);
        end
      end else begin
        if (!cycle_matches(expected_cycle)) begin
          data_errors = data_errors + 1;
          if (data_errors < 10) $display("%0t ERROR cycle %0d does not match", $time, expected_cycle);
          tracking = 1'b0;
        end
        expected_cycle = expected_cycle + 1;
      end
    end
  end

  // event log
  int     failures;
  int     wrap_runs;
  int     trainings;
  int     training_failures;
  longint loss_time;
  longint done_time;

  initial begin
    trainings = 0;
    training_failures = 0;
    loss_time = 0;
    done_time = 0;
  end

  always @(posedge clk_reg) begin
    if (train_done_event) begin
      trainings = trainings + 1;
      done_time = $time;
    end
    if (training_failed_event) training_failures = training_failures + 1;
    if (clock_loss_event) loss_time = $time;
  end

  task automatic fail(input string reason);
    failures = failures + 1;
    $display("%0t FAIL %s", $time, reason);
  endtask

  task automatic wait_trained(input longint limit_ps, input string label);
    longint start;
    int trainings_before;
    start = $time;
    trainings_before = trainings;
    while (trainings == trainings_before && $time - start < limit_ps && training_failures == 0) #100000;
    if (trainings == trainings_before) fail({label, ": training did not finish"});
  endtask

  task automatic report_training(input string label);
    int slips [4];
    int delayed;
    int narrowest;
    logic [31:0] entry;
    for (int s = 0; s < 4; s++) slips[s] = 0;
    delayed = 0;
    narrowest = 255;
    for (int p = 0; p < 33; p++) begin
      entry = pair_tap[p];
      slips[entry[17:16]]++;
      if (entry[18]) delayed++;
      if (int'(entry[15:8]) < narrowest) narrowest = int'(entry[15:8]);
    end
    $display("%s: pair_lock %h fifo_offset %0d train_cycles %0d narrowest eye %0d taps, slips %0d/%0d/%0d/%0d, word delays %0d",
             label, pair_lock, fifo_offset, train_cycles, narrowest, slips[0], slips[1], slips[2], slips[3], delayed);
    $display("%s: pair 3 tap %0d slip %0d word delay %0d, pair 4 tap %0d slip %0d word delay %0d", label,
             pair_tap[3][6:0], pair_tap[3][17:16], pair_tap[3][18], pair_tap[4][6:0], pair_tap[4][17:16], pair_tap[4][18]);
    if (pair_tap[3][18] != pair_tap[4][18]) wrap_runs++;
    if (pair_lock != 32'hFFFF_FFFF) fail({label, ": not every pair locked"});
  endtask

  task automatic check_data(input int cycles, input string label);
    int errors_before;
    int valid_before;
    errors_before = data_errors;
    valid_before = valid_cycles;
    repeat (cycles) @(posedge clk_sample);
    if (data_errors != errors_before) fail({label, ": captured samples differ from the ADC stream"});
    if (valid_cycles - valid_before < cycles - 4) fail({label, ": sample_valid was low"});
  endtask

  task automatic stop_and_restart(input int stop_ps, input int phase_ps, input string label);
    longint stop_time;
    longint return_time;
    longint valid_time;
    stop_time = $time;
    clock_running = 1'b0;
    adc_dco = 1'b0;
    #(stop_ps);
    if (clock_present) fail({label, ": clock_present still high during the stop"});
    if (loss_time <= stop_time || loss_time - stop_time > 1_000_000) fail({label, ": loss not seen within 1 us"});
    if (capture_valid) fail({label, ": capture_valid high during the stop"});
    #(phase_ps);
    return_time = $time + BASE_PS + BIT_PS / 2;
    clock_running = 1'b1;
    wait_trained(2 * RETRAIN_LIMIT_PS, label);
    valid_time = done_time;
    $display("%s: loss seen %0d ns after the stop, capture valid %0d ns after the first returning edge",
             label, (loss_time - stop_time) / 1000, (valid_time - return_time) / 1000);
    if (valid_time - return_time > RETRAIN_LIMIT_PS) fail({label, ": retrain took longer than 1 ms"});
  endtask

  task automatic reset_domain(input int which, input string label);
    int trainings_before;
    trainings_before = trainings;
    if (which == 0) sample_reset_request = 1'b1;
    else            right_reset_request = 1'b1;
    repeat (16) @(posedge clk_reg);
    if (capture_valid) fail({label, ": capture_valid high while a capture domain is in reset"});
    if (which == 0) sample_reset_request = 1'b0;
    else            right_reset_request = 1'b0;
    wait_trained(2 * RETRAIN_LIMIT_PS, label);
  endtask

  initial begin
    int phases [6];
    failures = 0;
    wrap_runs = 0;
    board_rst_n = 1'b0;
    reg_reset_request = 1'b0;
    sample_reset_request = 1'b0;
    right_reset_request = 1'b0;
    train_start = 1'b0;
    corrupt = 1'b0;

    // Skews spread over about a third of a bit. Pair 3 has its eye center at
    // tap 2 and pair 4, a tenth of a nanosecond later, just below tap 0, which
    // wraps to the next bit near the top tap, so the two train a bit apart.
    // Both lag one more bit than the others, so that the bit slip of pair 4
    // wraps from 0 to 3 whenever the dividers start on the even phase.
    for (int p = 0; p < 33; p++) skew_ps[p] = $urandom_range(900) - 450;
    skew_ps[3] = BIT_PS - 50;
    skew_ps[4] = BIT_PS + 50;
    if ($test$plusargs("bad_skew")) skew_ps[7] = 20000;

    #200000;
    board_rst_n = 1'b1;
    #100000;
    clock_running = 1'b1;

    // power-up
    wait_trained(2 * RETRAIN_LIMIT_PS, "power_up");
    report_training("power_up");
    if (pair_tap[3][6:0] > 7'd60 || pair_tap[4][6:0] < 7'd68) fail("pair_skew_wrap: pairs 3 and 4 did not train at opposite ends");
    if ($test$plusargs("corrupt_pair")) corrupt = 1'b1;
    check_data(2000, "power_up");

    // TRAIN_CYCLES stops at its end. A run takes far fewer than 2^32 cycles, so the
    // testbench moves the sequencer's count near its end once the start has cleared it.
    @(negedge clk_reg);
    train_start = 1'b1;
    @(negedge clk_reg);
    train_start = 1'b0;
    @(negedge clk_reg);
    dut.sequencer.elapsed = 32'hFFFF_FF00;
    wait_trained(2 * RETRAIN_LIMIT_PS, "train_cycles_end");
    if (train_cycles != 32'hFFFF_FFFF)
      fail($sformatf("train_cycles_end: TRAIN_CYCLES reads %h, not its end", train_cycles));
    else
      $display("train_cycles_end: TRAIN_CYCLES stops at %h", train_cycles);
    check_data(1000, "train_cycles_end");

    if ($test$plusargs("short")) begin
      $display("%0d trainings, %0d valid cycles checked, %0d data errors", trainings, valid_cycles, data_errors);
      if (failures == 0) $display("PASS tb_capture");
      else               $display("FAIL tb_capture (%0d)", failures);
      $finish;
    end

    // clock stops with the edges restarting at new phases
    phases[0] = 1700;
    phases[1] = 3125;
    phases[2] = 4800;
    phases[3] = 6250;
    phases[4] = 900;
    phases[5] = 2300;
    for (int r = 0; r < 6; r++) begin
      dut.bridge.bridge_delay_ps = 600 + 700 * r;
      stop_and_restart(5_000_000, phases[r], $sformatf("clock_stop %0d", r));
      report_training($sformatf("clock_stop %0d", r));
      check_data(1000, $sformatf("clock_stop %0d", r));
    end

    // one capture domain reset alone
    reset_domain(1, "reset_right");
    report_training("reset_right");
    check_data(1000, "reset_right");
    reset_domain(0, "reset_sample");
    report_training("reset_sample");
    check_data(1000, "reset_sample");

    if (training_failures != 0) fail($sformatf("%0d training runs failed", training_failures));
    $display("pair_skew_wrap: pairs 3 and 4 one word apart after %0d of %0d trainings", wrap_runs, trainings);
    if (wrap_runs == 0) fail("pair_skew_wrap: the one-word delay was never needed between pairs 3 and 4");
    $display("%0d trainings, %0d valid cycles checked, %0d data errors", trainings, valid_cycles, data_errors);
    if (failures == 0) $display("PASS tb_capture");
    else               $display("FAIL tb_capture (%0d)", failures);
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("FAIL tb_capture (time-out)");
    $finish;
  end

endmodule
