// Unit testbench of adc_capture with its register file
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

  int          failures;

  logic        register_train_start;
  logic        start_pulse;
  logic        auto_retrain;
  logic        spi_host_start;
  logic [15:0] spi_host_frame;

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
    .train_start          (register_train_start || start_pulse),
    .auto_retrain         (auto_retrain),
    .spi_host_start       (spi_host_start),
    .spi_host_frame       (spi_host_frame),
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

  // register file
  logic        bus_strobe;
  logic        bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata;
  logic        bus_wait_request;
  logic        bus_hit;
  logic [31:0] bus_rdata;
  logic [3:0]  led;
  logic        flag_clock_loss;
  logic        flag_over_rate;

  reg_file registers (
    .clk                        (clk_reg),
    .rst_n                      (rst_reg_n),
    .strobe                     (bus_strobe),
    .write                      (bus_write),
    .address                    (bus_address),
    .wdata                      (bus_wdata),
    .wait_request               (bus_wait_request),
    .hit                        (bus_hit),
    .rdata                      (bus_rdata),
    .train_start                (register_train_start),
    .auto_retrain               (auto_retrain),
    .spi_host_start             (spi_host_start),
    .spi_host_frame             (spi_host_frame),
    .spi_busy                   (spi_busy),
    .spi_rx_frame               (spi_rx_frame),
    .capture_valid              (capture_valid),
    .clock_present              (clock_present),
    .training_busy              (training_busy),
    .clock_loss_event           (clock_loss_event),
    .training_failed_event      (training_failed_event),
    .train_done_event           (train_done_event),
    .train_cycles               (train_cycles),
    .pair_lock                  (pair_lock),
    .fifo_offset                (fifo_offset),
    .pair_tap                   (pair_tap),
    .sample_in_reset            (!rst_sample_n),
    .capture_right_in_reset     (!rst_capture_right_n),
    .sdram_in_reset             (1'b0),
    .usb_in_reset               (1'b0),
    .pll_locked                 (1'b1),
    .usb_pll_locked             (1'b1),
    .reset_sample_request       (),
    .reset_capture_right_request(),
    .reset_sdram_request        (),
    .over_rate_sample           (1'b0),
    .locked                     (1'b0),
    .lock_fall                  (1'b0),
    .led                        (led),
    .flag_clock_loss            (flag_clock_loss),
    .flag_over_rate             (flag_over_rate)
  );

  initial begin
    bus_strobe = 1'b0;
    bus_write = 1'b0;
    bus_address = '0;
    bus_wdata = '0;
    start_pulse = 1'b0;
  end

  // The master sets up an access after a falling edge, strobes once the wait request is
  // low and takes hit and data after the next falling edge.
  longint bus_strobe_time;

  task automatic bus_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(negedge clk_reg);
    bus_write = write;
    bus_address = address;
    bus_wdata = data;
    while (bus_wait_request) @(negedge clk_reg);
    bus_strobe = 1'b1;
    @(posedge clk_reg);
    bus_strobe_time = $time;
    @(negedge clk_reg);
    bus_strobe = 1'b0;
    value = bus_rdata;
    if (!bus_hit) begin
      failures = failures + 1;
      $display("%0t FAIL register 0x%04h not answered by the register file", $time, address);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bus_access(1'b0, address, 32'd0, value);
  endtask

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

  always @(posedge spi_sclk) begin
    if (!spi_cs_n) begin
      spi_shift = {spi_shift[14:0], spi_mosi};
      spi_bits = spi_bits + 1;
    end
  end

  // SPI frame timing and the answer on adc_spi_miso. Each answer bit is driven only from
  // 35 to 45 ns after its falling edge and inverted outside, so that a frame reads back
  // right only when the bit is taken 40 ns after the edge.
  localparam longint SPI_HALF_PS = 80_000;

  logic        spi_in_frame;
  logic        spi_mosi_moved;
  longint      spi_cs_fall_time;
  longint      spi_cs_rise_time;
  longint      spi_rise_time;
  longint      spi_fall_time;
  longint      spi_mosi_time;
  int          spi_rises;
  int          spi_falls;
  int          spi_frames;
  int          spi_errors;
  logic [15:0] spi_answer;
  logic [15:0] spi_sent [$];
  logic [15:0] spi_answered [$];
  longint      spi_started [$];

  initial begin
    spi_in_frame = 1'b0;
    spi_mosi_moved = 1'b0;
    spi_frames = 0;
    spi_errors = 0;
    spi_cs_rise_time = 0;
    spi_answer = '0;
  end

  function automatic void spi_error(input string reason);
    spi_errors = spi_errors + 1;
    if (spi_errors < 10) $display("%0t ERROR adc_spi %s", $time, reason);
  endfunction

  task automatic drive_miso(input logic value);
    spi_miso = !value;
    #35000;
    spi_miso = value;
    #10000;
    spi_miso = !value;
  endtask

  always @(negedge spi_cs_n) begin
    if (rst_reg_n) begin
      if (spi_frames > 0 && $time - spi_cs_rise_time < 20000)
        spi_error($sformatf("frame starts %0d ps after the last one", $time - spi_cs_rise_time));
      if (spi_sclk) spi_error("sclk high as cs_n falls");
      spi_in_frame = 1'b1;
      spi_cs_fall_time = $time;
      spi_rises = 0;
      spi_falls = 0;
      spi_bits = 0;
      spi_mosi_moved = 1'b0;
      spi_answer = 16'hA500 + 16'(spi_frames % 256) + 16'd1;
      fork drive_miso(spi_answer[15]); join_none
    end
  end

  always @(posedge spi_mosi or negedge spi_mosi) begin
    spi_mosi_time = $time;
    spi_mosi_moved = 1'b1;
  end

  always @(posedge spi_sclk) begin
    if (spi_in_frame) begin
      spi_rises = spi_rises + 1;
      if (spi_rises == 1 && $time - spi_cs_fall_time != SPI_HALF_PS)
        spi_error($sformatf("first rising edge %0d ps after cs_n falls", $time - spi_cs_fall_time));
      if (spi_rises > 1 && $time - spi_rise_time != 2 * SPI_HALF_PS)
        spi_error($sformatf("rising edges %0d ps apart", $time - spi_rise_time));
      if (spi_mosi_moved && spi_mosi_time != spi_fall_time && spi_mosi_time != spi_cs_fall_time)
        spi_error("mosi moved away from a falling edge");
      spi_mosi_moved = 1'b0;
      spi_rise_time = $time;
    end
  end

  always @(negedge spi_sclk) begin
    if (spi_in_frame) begin
      spi_falls = spi_falls + 1;
      spi_fall_time = $time;
      if ($time - spi_rise_time != SPI_HALF_PS)
        spi_error($sformatf("falling edge %0d ps after the rising edge", $time - spi_rise_time));
      if (spi_falls < 16) fork drive_miso(spi_answer[15 - spi_falls]); join_none
    end
  end

  // The ADC applies a new pattern pattern_delay_ps[value] after cs_n rises, and the stream
  // takes it up at the next cycle boundary.
  longint      pattern_delay_ps [4];
  longint      pattern_write_time [4];
  event        pattern_written;

  initial for (int v = 0; v < 4; v++) begin
    pattern_delay_ps[v] = 0;
    pattern_write_time[v] = 0;
  end

  task automatic apply_pattern(input logic [7:0] value, input longint delay_ps);
    #(delay_ps);
    pattern_request = value;
  endtask

  always @(posedge spi_cs_n) begin
    if (spi_in_frame) begin
      spi_cs_rise_time = $time;
      if (spi_bits == 16 && !spi_shift[15] && spi_shift[14:8] == 7'h0D) begin
        if (spi_shift[7:2] == 6'd0) begin
          pattern_write_time[spi_shift[1:0]] = $time;
          -> pattern_written;
        end
        if (spi_shift[7:2] == 6'd0 && pattern_delay_ps[spi_shift[1:0]] > 0)
          fork apply_pattern(spi_shift[7:0], pattern_delay_ps[spi_shift[1:0]]); join_none
        else
          pattern_request = spi_shift[7:0];
      end
      #1;
      spi_in_frame = 1'b0;
      spi_frames = spi_frames + 1;
      if (spi_rises != 16 || spi_falls != 16)
        spi_error($sformatf("frame of %0d rising and %0d falling edges", spi_rises, spi_falls));
      if (spi_fall_time != spi_cs_rise_time) spi_error("cs_n does not rise with the last falling edge");
      if (spi_cs_rise_time - spi_rise_time != SPI_HALF_PS)
        spi_error($sformatf("cs_n rises %0d ps after the last rising edge", spi_cs_rise_time - spi_rise_time));
      spi_sent.push_back(spi_shift);
      spi_answered.push_back(spi_answer);
      spi_started.push_back(spi_cs_fall_time);
    end
  end

  // The outputs take their reset levels at the first clk_reg edge, since the reset is
  // already low at time zero and gives no edge.
  always @(posedge clk_reg) begin
    if ($time > 20000 && !spi_in_frame && (spi_sclk || spi_mosi || !spi_cs_n)) spi_error("pins not idle between frames");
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

  // Time at which a pattern has reached every pin, and how long after its SPI write
  longint pattern_on_pins [4];
  int     late_patterns;

  initial begin
    late_patterns = 0;
    for (int v = 0; v < 4; v++) pattern_on_pins[v] = 0;
  end

  function automatic void pattern_pin_time(input logic [7:0] value);
    int widest;
    longint after_write;
    widest = 0;
    for (int p = 0; p < 33; p++) if (skew_ps[p] > widest) widest = skew_ps[p];
    if (value > 8'h03) return;
    pattern_on_pins[value] = $time + BASE_PS + widest + JITTER_PS;
    after_write = pattern_on_pins[value] - pattern_write_time[value];
    if (pattern_delay_ps[value] > 0) begin
      $display("%0t pattern %0h on every pin %0d ns after adc_spi_cs_n rose", $time, value, after_write / 1000);
      if (after_write > 800_000) late_patterns = late_patterns + 1;
    end
  endfunction

  // +corrupt_pair inverts pair 20 after the first training, to see the checker fail
  logic corrupt;

  // pin faults of the failing runs
  typedef enum int {FRAME_GOOD, FRAME_ABSENT, FRAME_BROKEN_IN_MARKER} frame_mode_t;
  frame_mode_t frame_mode;
  int          stuck_pair;

  function automatic logic pin_value(int pair, longint t);
    logic [7:0] code;
    if (pair == 32) begin
      if (frame_mode == FRAME_ABSENT) return 1'b0;
      if (frame_mode == FRAME_BROKEN_IN_MARKER && pattern == 8'h02) return (t % 4) < 3;
      return (t % 4) < 2;
    end
    if (pair == stuck_pair) return 1'b0;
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
        if (pattern != pattern_request) pattern_pin_time(pattern_request);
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


  // First look of each engine after a pattern change. The side engines must not take a
  // word from pins that had not yet changed two cycles (the gearbox and the raw register)
  // plus a delay line earlier, and the cross-side step must see the ramp in both halves.
  logic look_checks;
  int   look_errors;

  initial begin
    look_checks = 1'b0;
    look_errors = 0;
  end

  function automatic void check_look(input string label, input logic [1:0] value, input longint depth_ps);
    if (!look_checks) return;
    if (pattern_on_pins[value] < pattern_write_time[value] || $time - pattern_on_pins[value] < depth_ps) begin
      look_errors = look_errors + 1;
      if (pattern_on_pins[value] < pattern_write_time[value])
        $display("%0t ERROR %s looks at the words before pattern %0h reached the pins", $time, label, value);
      else
        $display("%0t ERROR %s looks at the words %0d ns after pattern %0h reached the pins", $time, label,
                 ($time - pattern_on_pins[value]) / 1000, value);
    end else begin
      $display("%s: first look %0d ns after pattern %0h reached the pins", label,
               ($time - pattern_on_pins[value]) / 1000, value);
    end
  endfunction

  // The state name is asked for only in the first cycle of a search window.
  function automatic void side_looks(input string side, input logic measure_clear, input logic [6:0] tap_index,
                                     input string search_state);
    if (measure_clear && tap_index == 7'd0) check_look({side, " sweep"}, 2'd1, 2 * 12_500 + 3_200);
    if (search_state == "SEARCH") check_look({side, " word alignment"}, 2'd2, 4 * 12_500 + 3_200);
  endfunction

  always @(posedge clk_sample) begin
    if (look_checks)
      side_looks("left", dut.left_side.measure_clear, dut.left_side.tap_index,
                 dut.left_side.count == 10'd63 && dut.left_side.probe_index == '0 ? dut.left_side.state.name() : "");
  end

  always @(posedge clk_capture_right) begin
    if (look_checks)
      side_looks("right", dut.right_side.measure_clear, dut.right_side.tap_index,
                 dut.right_side.count == 10'd63 && dut.right_side.probe_index == '0 ? dut.right_side.state.name() : "");
  end

  function automatic logic ramp_halves();
    for (int n = 0; n < 16; n++) begin
      if (n % 4 < 2 && sample_code[n] != sample_code[0] + 8'(n)) return 1'b0;
      if (n % 4 >= 2 && sample_code[n] != sample_code[2] + 8'(n - 2)) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk_sample) begin
    if (look_checks && dut.merge.command_sync != dut.merge.command_last && dut.merge.command_code == 2'd2 &&
        dut.merge.state.name() == "IDLE") begin
      if (!ramp_halves()) begin
        look_errors = look_errors + 1;
        $display("%0t ERROR cross-side step measures on samples that are not the ramp in both halves", $time);
      end else begin
        $display("cross-side step: first look %0d ns after the ramp reached the pins",
                 ($time - pattern_on_pins[3]) / 1000);
      end
    end
  end

  // clk_sample view
  int   sample_valid_falls;
  logic sample_valid_last;

  initial begin
    sample_valid_falls = 0;
    sample_valid_last = 1'b0;
  end

  always @(posedge clk_sample) begin
    if (sample_valid_last && !sample_valid) sample_valid_falls = sample_valid_falls + 1;
    sample_valid_last = sample_valid;
  end

  // adc_dco edges
  longint last_dco_edge;
  longint longest_dco_gap;

  initial begin
    last_dco_edge = 0;
    longest_dco_gap = 0;
  end

  always @(adc_dco) begin
    if ($time - last_dco_edge > longest_dco_gap) longest_dco_gap = $time - last_dco_edge;
    last_dco_edge = $time;
  end

  // clock_present and capture_valid edges
  longint present_fall_delay;
  longint valid_edge_time;
  longint busy_fall_time;
  int     present_falls;

  initial begin
    present_falls = 0;
    present_fall_delay = 0;
    valid_edge_time = 0;
    busy_fall_time = 0;
  end

  always @(negedge clock_present) begin
    if (rst_reg_n) begin
      present_falls = present_falls + 1;
      present_fall_delay = $time - last_dco_edge;
    end
  end

  always @(posedge capture_valid) valid_edge_time = $time;
  always @(negedge training_busy) busy_fall_time = $time;

  // event log, one entry per clk_reg cycle
  int          wrap_runs;
  int          trainings;
  int          training_failures;
  int          losses;
  int          run_starts;
  int          capture_valid_falls;
  int          valid_length;
  int          valid_high;
  int          lock_not_cleared;
  int          spare_tap_errors;
  int          tap_changes;
  logic        slips_cleared_seen;
  logic        busy_after_valid;
  logic        busy_last;
  logic        valid_last;
  logic        present_last;
  longint      reg_cycle;
  longint      busy_rise_cycle;
  longint      valid_rise_cycle;
  longint      present_rise_cycle;
  longint      loss_time;
  longint      done_time;
  longint      reset_release_time;
  longint      first_valid_time;
  logic [33:0][31:0] tap_at_start;
  logic [33:0][31:0] tap_last;

  initial begin
    trainings = 0;
    training_failures = 0;
    losses = 0;
    run_starts = 0;
    capture_valid_falls = 0;
    valid_length = 0;
    valid_high = 0;
    lock_not_cleared = 0;
    spare_tap_errors = 0;
    tap_changes = 0;
    slips_cleared_seen = 1'b0;
    busy_after_valid = 1'b0;
    busy_last = 1'b0;
    valid_last = 1'b0;
    present_last = 1'b0;
    reg_cycle = 0;
    busy_rise_cycle = -10;
    valid_rise_cycle = -10;
    present_rise_cycle = -10;
    loss_time = 0;
    done_time = 0;
    reset_release_time = 0;
    first_valid_time = 0;
    tap_at_start = '0;
    tap_last = '0;
  end

  function automatic logic word_offsets_clear(input logic [33:0][31:0] taps);
    for (int p = 0; p < 33; p++) if (taps[p][18:16] != 3'd0) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    if (train_done_event) begin
      trainings = trainings + 1;
      done_time = $time;
    end
    if (training_failed_event) training_failures = training_failures + 1;
    if (clock_loss_event) begin
      losses = losses + 1;
      loss_time = $time;
    end

    if (training_busy && !busy_last) begin
      run_starts = run_starts + 1;
      busy_rise_cycle = reg_cycle;
      tap_at_start = pair_tap;
      tap_changes = 0;
      slips_cleared_seen = 1'b0;
    end
    if (training_busy && reg_cycle == busy_rise_cycle + 1 && pair_lock != 32'd0) begin
      lock_not_cleared = lock_not_cleared + 1;
      $display("%0t ERROR PAIR_LOCK reads %h in the second cycle of a run", $time, pair_lock);
    end
    if (training_busy && pair_tap != tap_last) tap_changes = tap_changes + 1;
    if (training_busy && pair_tap != tap_at_start && word_offsets_clear(pair_tap)) slips_cleared_seen = 1'b1;

    if (clock_present && !present_last) present_rise_cycle = reg_cycle;
    if (capture_valid && !valid_last) begin
      valid_rise_cycle = reg_cycle;
      valid_high = 0;
      if (first_valid_time == 0) first_valid_time = $time;
    end
    if (capture_valid) valid_high = valid_high + 1;
    if (valid_last && !capture_valid) begin
      capture_valid_falls = capture_valid_falls + 1;
      valid_length = valid_high;
    end
    if (reg_cycle == valid_rise_cycle + 1) busy_after_valid = training_busy;
    if (pair_tap[33] != 32'd0) spare_tap_errors = spare_tap_errors + 1;

    busy_last = training_busy;
    valid_last = capture_valid;
    present_last = clock_present;
    tap_last = pair_tap;
  end

  task automatic fail(input string reason);
    failures = failures + 1;
    $display("%0t FAIL %s", $time, reason);
  endtask

  task automatic wait_trained(input longint limit_ps, input string label);
    longint start;
    int trainings_before;
    int failures_before;
    start = $time;
    trainings_before = trainings;
    failures_before = training_failures;
    while (trainings == trainings_before && $time - start < limit_ps && training_failures == failures_before) #100000;
    if (trainings == trainings_before) fail({label, ": training did not finish"});
  endtask

  task automatic wait_failed(input longint limit_ps, input string label);
    longint start;
    int trainings_before;
    int failures_before;
    start = $time;
    trainings_before = trainings;
    failures_before = training_failures;
    while (trainings == trainings_before && $time - start < limit_ps && training_failures == failures_before) #100000;
    if (trainings != trainings_before) fail({label, ": the run passed"});
    else if (training_failures == failures_before) fail({label, ": the run did not end"});
    else $display("%s: run failed %0.1f us after it started", label, real'($time - start) / 1.0e6);
  endtask

  task automatic wait_run_start(input int limit_cycles, input string label);
    int starts_before;
    starts_before = run_starts;
    for (int c = 0; c < limit_cycles && run_starts == starts_before; c++) @(posedge clk_reg);
    if (run_starts == starts_before) fail({label, ": no run started"});
  endtask

  task automatic wait_present(input logic level, input string label);
    for (int c = 0; c < 200 && clock_present != level; c++) @(posedge clk_reg);
    if (clock_present != level) fail($sformatf("%s: clock_present not %0d within 4 us", label, level));
  endtask

  task automatic stop_clock();
    clock_running = 1'b0;
    adc_dco = 1'b0;
  endtask

  task automatic start_clock();
    clock_running = 1'b1;
  endtask

  task automatic expect_field(input logic [31:0] value, input int lsb, input int width, input logic [31:0] expected,
                              input string label);
    logic [31:0] field;
    field = (value >> lsb) & ((64'd1 << width) - 1);
    if (field != expected) fail($sformatf("%s reads %0h, not %0h", label, field, expected));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s reads %h, not %h", label, value, expected));
  endtask

  // Reads one register in every clk_reg cycle. Entry m holds the register and the pins of
  // the same cycle.
  logic [31:0] watched [$];
  logic        watched_present [$];
  logic        watched_pin [$];
  logic        watched_lamp [$];

  task automatic watch_register(input logic [15:0] address, input int cycles);
    watched.delete();
    watched_present.delete();
    watched_pin.delete();
    watched_lamp.delete();
    @(negedge clk_reg);
    bus_write = 1'b0;
    bus_address = address;
    bus_strobe = 1'b1;
    for (int m = 0; m < cycles; m++) begin
      watched_present.push_back(clock_present);
      watched_pin.push_back(flag_clock_loss);
      watched_lamp.push_back(led[2]);
      @(negedge clk_reg);
      watched.push_back(bus_rdata);
    end
    bus_strobe = 1'b0;
  endtask

  function automatic int first_cycle(input int kind, input logic [31:0] reference);
    for (int m = 0; m < watched.size(); m++) begin
      case (kind)
        0: if (!watched_present[m]) return m;
        1: if (watched[m] != reference) return m;
        2: if (watched_pin[m]) return m;
        3: if (watched_lamp[m]) return m;
        default: ;
      endcase
    end
    return -1;
  endfunction

  // A stop with the clock watched cycle by cycle: the register changes one clk_reg cycle
  // after clock_present falls, and flag_clock_loss and led[2] one cycle later still.
  task automatic watched_stop(input logic [15:0] address, input longint return_ps, input string label);
    int fall;
    int changed;
    int pin_set;
    int lamp_set;
    logic [31:0] initial_value;
    reg_read(address, initial_value);
    fork
      begin
        repeat (2) @(negedge clk_reg);
        stop_clock();
        if (return_ps > 0) begin
          #(return_ps);
          start_clock();
        end
      end
    join_none
    watch_register(address, 100);
    fall = first_cycle(0, 0);
    changed = first_cycle(1, initial_value);
    pin_set = first_cycle(2, 0);
    lamp_set = first_cycle(3, 0);
    $display("%s: clock_present falls in watched cycle %0d, register %h to %h in %0d, flag_clock_loss in %0d, led[2] in %0d",
             label, fall, initial_value, changed < 0 ? initial_value : watched[changed], changed, pin_set, lamp_set);
    if (fall < 0) begin
      fail({label, ": clock_present did not fall"});
    end else begin
      if (changed != fall + 1) fail($sformatf("%s: register changed %0d cycles after clock_present fell, not 1", label, changed - fall));
      if (pin_set != fall + 2) fail($sformatf("%s: flag_clock_loss set %0d cycles after clock_present fell, not 2", label, pin_set - fall));
      if (lamp_set != fall + 2) fail($sformatf("%s: led[2] set %0d cycles after clock_present fell, not 2", label, lamp_set - fall));
    end
  endtask

  task automatic check_loss_window(input string label);
    $display("%s: clock_present fell %0d ns after the last adc_dco edge", label, present_fall_delay / 1000);
    if (present_fall_delay < 750_000 || present_fall_delay > 880_000)
      fail($sformatf("%s: clock_present fell %0d ns after the last adc_dco edge, outside 750 to 880 ns",
                     label, present_fall_delay / 1000));
  endtask

  // A gap below 0.7 us must pass unseen, so nothing may change.
  task automatic short_gap(input longint gap_ps, input string label);
    int losses_before;
    int present_falls_before;
    int starts_before;
    int valid_falls_before;
    int sample_falls_before;
    logic [31:0] loss_count_before;
    longint gap;
    reg_read(REG_LOSS_COUNT, loss_count_before);
    losses_before = losses;
    present_falls_before = present_falls;
    starts_before = run_starts;
    valid_falls_before = capture_valid_falls;
    sample_falls_before = sample_valid_falls;

    @(adc_dco);
    clock_running = 1'b0;
    #1;
    longest_dco_gap = 0;
    #(gap_ps);
    clock_running = 1'b1;
    @(adc_dco);
    #1;
    gap = longest_dco_gap;
    repeat (150) @(posedge clk_reg);

    $display("%s: adc_dco gap of %0d ns", label, gap / 1000);
    if (gap >= 700_000) fail($sformatf("%s: the gap came out at %0d ns, not below 700 ns", label, gap / 1000));
    if (present_falls != present_falls_before) fail({label, ": clock_present fell"});
    if (losses != losses_before) fail({label, ": the loss was seen"});
    if (run_starts != starts_before) fail({label, ": a training run started"});
    if (capture_valid_falls != valid_falls_before) fail({label, ": capture_valid fell"});
    if (sample_valid_falls != sample_falls_before) fail({label, ": sample_valid fell"});
    if (flag_clock_loss) fail({label, ": flag_clock_loss set"});
    expect_register(REG_FLAGS, 32'd0, {label, ": FLAGS"});
    expect_register(REG_LOSS_COUNT, loss_count_before, {label, ": LOSS_COUNT"});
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

  // After a failed run: no data, the failure in STATUS and FLAGS, no pass counted
  task automatic check_failed(input logic [31:0] train_count, input logic [31:0] train_cycles_kept, input string label);
    logic [31:0] value;
    if (capture_valid) fail({label, ": capture_valid high after a failed run"});
    if (sample_valid) fail({label, ": sample_valid high after a failed run"});
    reg_read(REG_STATUS, value);
    expect_field(value, STATUS_CAPTURE_VALID_LSB, 1, 0, {label, ": STATUS.capture_valid"});
    expect_field(value, STATUS_TRAINING_BUSY_LSB, 1, 0, {label, ": STATUS.training_busy"});
    expect_field(value, STATUS_TRAINING_FAILED_LSB, 1, 1, {label, ": STATUS.training_failed"});
    reg_read(REG_FLAGS, value);
    expect_field(value, FLAGS_TRAINING_FAILED_LSB, 1, 1, {label, ": FLAGS.training_failed"});
    expect_register(REG_TRAIN_COUNT, train_count, {label, ": TRAIN_COUNT"});
    expect_register(REG_TRAIN_CYCLES, train_cycles_kept, {label, ": TRAIN_CYCLES"});
  endtask

  task automatic stop_and_restart(input int stop_ps, input int phase_ps, input string label);
    longint stop_time;
    longint return_time;
    longint valid_time;
    stop_time = $time;
    stop_clock();
    #(stop_ps);
    if (clock_present) fail({label, ": clock_present still high during the stop"});
    if (loss_time <= stop_time || loss_time - stop_time > 1_000_000) fail({label, ": loss not seen within 1 us"});
    if (capture_valid) fail({label, ": capture_valid high during the stop"});
    #(phase_ps);
    return_time = $time + BASE_PS + BIT_PS / 2;
    start_clock();
    wait_trained(2 * RETRAIN_LIMIT_PS, label);
    valid_time = done_time;
    $display("%s: loss seen %0d ns after the stop, capture valid %0d ns after the first returning edge",
             label, (loss_time - stop_time) / 1000, (valid_time - return_time) / 1000);
    if (valid_time - return_time > RETRAIN_LIMIT_PS) fail({label, ": retrain took longer than 1 ms"});
  endtask

  task automatic reset_domain(input int which, input string label);
    if (which == 0) sample_reset_request = 1'b1;
    else            right_reset_request = 1'b1;
    repeat (16) @(posedge clk_reg);
    if (capture_valid) fail({label, ": capture_valid high while a capture domain is in reset"});
    if (which == 0) sample_reset_request = 1'b0;
    else            right_reset_request = 1'b0;
    wait_trained(2 * RETRAIN_LIMIT_PS, label);
  endtask

  task automatic no_further_run(input string label);
    int starts_before;
    starts_before = run_starts;
    repeat (250) @(posedge clk_reg);
    if (run_starts != starts_before) fail({label, ": another run started"});
  endtask

  // Power-up, TRAIN_CYCLES at its end, short gaps, the loss window and the clock returns
  // with auto_retrain clear
  task automatic main_flow();
    int phases [6];
    logic [31:0] value;
    logic [31:0] train_count;
    int starts_before;

    wait_trained(2 * RETRAIN_LIMIT_PS, "power_up");
    report_training("power_up");
    $display("valid_after_reset: capture_valid %0.1f us after reset_n rose",
             real'(first_valid_time - 20_000 - reset_release_time) / 1.0e6);
    if (first_valid_time - 20_000 - reset_release_time > 237_000_000)
      fail("valid_after_reset: capture_valid later than 237 us after reset_n rose");
    if (pair_tap[3][6:0] > 7'd60 || pair_tap[4][6:0] < 7'd68) fail("pair_skew_wrap: pairs 3 and 4 did not train at opposite ends");
    if ($test$plusargs("corrupt_pair")) corrupt = 1'b1;
    check_data(2000, "power_up");

    expect_register(REG_PAIR_TAP + 16'd33, 32'd0, "pair_tap_33: PAIR_TAP at 0x0031");

    // TRAIN_CYCLES stops at its end. A run takes far fewer than 2^32 cycles, so the
    // testbench moves the sequencer's count near its end once the start has cleared it.
    reg_write(REG_CONTROL, 32'h3);
    wait_run_start(10, "train_cycles_end");
    @(negedge clk_reg);
    dut.sequencer.elapsed = 32'hFFFF_FF00;
    wait_trained(2 * RETRAIN_LIMIT_PS, "train_cycles_end");
    if (train_cycles != 32'hFFFF_FFFF)
      fail($sformatf("train_cycles_end: TRAIN_CYCLES reads %h, not its end", train_cycles));
    else
      $display("train_cycles_end: TRAIN_CYCLES stops at %h", train_cycles);
    check_data(1000, "train_cycles_end");

    // gaps below the loss window
    short_gap(200_000, "gap_200ns");
    short_gap(680_000, "gap_680ns");

    // loss window and flag lag, auto_retrain clear
    reg_read(REG_TRAIN_COUNT, train_count);
    reg_write(REG_CONTROL, 32'h0);
    starts_before = run_starts;
    reg_write(REG_FLAGS, 32'h7);
    watched_stop(REG_FLAGS, 2_000_000, "loss_flags");
    check_loss_window("loss_flags");
    wait_present(1'b1, "loss_flags");
    reg_write(REG_FLAGS, 32'h7);
    longest_dco_gap = 0;
    watched_stop(REG_LOSS_COUNT, 815_000, "gap_820ns");
    wait_present(1'b1, "gap_820ns");
    $display("gap_820ns: adc_dco gap of %0d ns", longest_dco_gap / 1000);
    if (longest_dco_gap <= 800_000) fail("gap_820ns: the gap came out at 0.8 us or less");

    // clock back with auto_retrain clear
    repeat (1000) @(posedge clk_reg);
    if (run_starts != starts_before) fail("auto_retrain_clear: a run started after the clock returned");
    if (capture_valid || sample_valid) fail("auto_retrain_clear: capture valid without a run");
    expect_register(REG_TRAIN_COUNT, train_count, "auto_retrain_clear: TRAIN_COUNT");
    reg_write(REG_CONTROL, 32'h2);
    wait_run_start(4, "auto_retrain_clear: setting auto_retrain again");
    wait_trained(2 * RETRAIN_LIMIT_PS, "auto_retrain_clear");
    report_training("auto_retrain_clear");
    check_data(500, "auto_retrain_clear");

    // train_start held while the clock is absent
    reg_write(REG_CONTROL, 32'h0);
    stop_clock();
    wait_present(1'b0, "start_while_absent");
    check_loss_window("start_while_absent");
    reg_write(REG_CONTROL, 32'h1);
    repeat (100) @(posedge clk_reg);
    if (training_busy) fail("start_while_absent: the run started without the clock");
    start_clock();
    wait_present(1'b1, "start_while_absent");
    wait_run_start(10, "start_while_absent");
    $display("start_while_absent: run started %0d cycles after clock_present rose", busy_rise_cycle - present_rise_cycle);
    if (busy_rise_cycle - present_rise_cycle > 2) fail("start_while_absent: the run started late");
    wait_trained(2 * RETRAIN_LIMIT_PS, "start_while_absent");
    report_training("start_while_absent");
    no_further_run("start_while_absent");
    reg_write(REG_CONTROL, 32'h2);
    check_data(500, "start_while_absent");

    // auto_retrain cleared while an automatic run is in progress
    reg_read(REG_TRAIN_COUNT, train_count);
    stop_clock();
    wait_present(1'b0, "auto_retrain_cleared");
    start_clock();
    wait_run_start(100, "auto_retrain_cleared: clock return");
    repeat (200) @(posedge clk_reg);
    reg_write(REG_CONTROL, 32'h0);
    if (!training_busy) fail("auto_retrain_cleared: the run ended when auto_retrain was cleared");
    wait_trained(2 * RETRAIN_LIMIT_PS, "auto_retrain_cleared");
    expect_register(REG_TRAIN_COUNT, train_count + 1, "auto_retrain_cleared: TRAIN_COUNT");
    check_data(500, "auto_retrain_cleared");

    // later clock returns and capture resets start no run
    starts_before = run_starts;
    stop_clock();
    wait_present(1'b0, "auto_retrain_cleared: second stop");
    start_clock();
    wait_present(1'b1, "auto_retrain_cleared: second return");
    right_reset_request = 1'b1;
    repeat (16) @(posedge clk_reg);
    right_reset_request = 1'b0;
    repeat (1000) @(posedge clk_reg);
    if (run_starts != starts_before) fail("auto_retrain_cleared: a clock return or reset started a run");
    if (capture_valid) fail("auto_retrain_cleared: capture valid without a run");
    reg_write(REG_CONTROL, 32'h2);
    wait_run_start(4, "auto_retrain_cleared: setting auto_retrain again");
    wait_trained(2 * RETRAIN_LIMIT_PS, "auto_retrain_cleared: pending run");
    report_training("auto_retrain_cleared");
    check_data(500, "auto_retrain_cleared: pending run");

    if ($test$plusargs("short")) return;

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
  endtask

  // Failing runs: no frame at power-up, a pair without an eye after a clock return, a pair
  // two words late after train_start, then a start held by a capture-domain reset
  task automatic failure_flow();
    logic [31:0] value;
    logic [31:0] train_cycles_passed;
    logic [33:0][31:0] taps;
    int kb;
    int early;
    int late;
    longint release_cycle;

    wait_failed(2 * RETRAIN_LIMIT_PS, "frame_absent");
    check_failed(32'd0, 32'd0, "frame_absent");
    repeat (500) @(posedge clk_reg);
    if (training_busy || run_starts != 1) fail("frame_absent: a run started again by itself");

    // pair 21 held low, run started by a clock return
    frame_mode = FRAME_GOOD;
    stuck_pair = 21;
    stop_clock();
    wait_present(1'b0, "pair_no_eye");
    repeat (50) @(posedge clk_reg);
    fork
      begin
        repeat (5) @(negedge clk_reg);
        start_clock();
      end
    join_none
    watch_register(REG_STATUS, 100);
    kb = -1;
    early = 0;
    late = 0;
    for (int m = 0; m < watched.size() && kb < 0; m++) if (watched[m][STATUS_TRAINING_BUSY_LSB]) kb = m;
    if (kb < 0) begin
      fail("status_failed_clear: no run started within 2 us of the clock return");
    end else begin
      $display("status_failed_clear: run starts in watched cycle %0d, STATUS %h then %h", kb,
               watched[0], watched[kb]);
      for (int m = 0; m < kb; m++) if (!watched[m][STATUS_TRAINING_FAILED_LSB]) early = early + 1;
      for (int m = kb + 1; m < watched.size(); m++) if (watched[m][STATUS_TRAINING_FAILED_LSB]) late = late + 1;
      if (early != 0) fail($sformatf("status_failed_clear: clear in %0d cycles before the run started", early));
      if (late != 0) fail($sformatf("status_failed_clear: still set in %0d cycles of the run", late));
    end
    reg_write(REG_FLAGS, 32'h4);
    reg_read(REG_FLAGS, value);
    expect_field(value, FLAGS_TRAINING_FAILED_LSB, 1, 0, "flags_failed_auto: FLAGS.training_failed cleared in the run");
    wait_failed(2 * RETRAIN_LIMIT_PS, "pair_no_eye");
    check_failed(32'd0, 32'd0, "pair_no_eye");
    if (pair_lock[21]) fail("pair_no_eye: PAIR_LOCK bit 21 set");
    $display("pair_no_eye: PAIR_TAP 21 %h, PAIR_LOCK %h", pair_tap[21], pair_lock);
    reg_read(REG_PAIR_TAP + 16'd21, value);
    if (value[15:8] >= 8'd8) fail($sformatf("pair_no_eye: PAIR_TAP 21 shows an eye of %0d taps", value[15:8]));
    taps = pair_tap;
    repeat (500) @(posedge clk_reg);
    if (pair_tap != taps) fail("pair_no_eye: PAIR_TAP changed after the failed run");

    // a passing run
    stuck_pair = -1;
    reg_write(REG_CONTROL, 32'h3);
    wait_run_start(10, "pass_after_failures");
    repeat (2) @(posedge clk_reg);
    reg_read(REG_STATUS, value);
    expect_field(value, STATUS_TRAINING_FAILED_LSB, 1, 0, "status_failed_clear: STATUS.training_failed after train_start");
    wait_trained(2 * RETRAIN_LIMIT_PS, "pass_after_failures");
    report_training("pass_after_failures");
    expect_register(REG_TRAIN_COUNT, 32'd1, "failed_not_counted: TRAIN_COUNT after one pass");
    reg_read(REG_TRAIN_CYCLES, train_cycles_passed);
    reg_read(REG_STATUS, value);
    expect_field(value, STATUS_TRAINING_FAILED_LSB, 1, 0, "pass_after_failures: STATUS.training_failed");
    check_data(500, "pass_after_failures");

    // the frame is checked only in training
    frame_mode = FRAME_ABSENT;
    check_data(400, "frame_break_after_training");
    if (!capture_valid || training_failures != 2) fail("frame_break_after_training: the broken frame was noticed");
    frame_mode = FRAME_GOOD;

    // pair 10 two words behind the rest of the left side
    skew_ps[10] = skew_ps[10] + 8 * BIT_PS;
    reg_write(REG_CONTROL, 32'h3);
    wait_failed(2 * RETRAIN_LIMIT_PS, "pair_two_words");
    check_failed(32'd1, train_cycles_passed, "pair_two_words");
    expect_register(REG_PAIR_LOCK, 32'd0, "pair_lock_cleared: PAIR_LOCK after a run failed before its check");

    // train_start held while clk_capture_right is in reset, auto_retrain clear
    skew_ps[10] = skew_ps[10] - 8 * BIT_PS;
    reg_write(REG_CONTROL, 32'h0);
    right_reset_request = 1'b1;
    repeat (16) @(posedge clk_reg);
    reg_write(REG_CONTROL, 32'h1);
    repeat (100) @(posedge clk_reg);
    if (training_busy || run_starts != 4) fail("start_during_reset: a run started while clk_capture_right was in reset");
    @(negedge clk_reg);
    right_reset_request = 1'b0;
    release_cycle = reg_cycle;
    wait_run_start(20, "start_during_reset");
    $display("start_during_reset: run started %0d clk_reg cycles after the reset request fell", busy_rise_cycle - release_cycle);
    wait_trained(2 * RETRAIN_LIMIT_PS, "start_during_reset");
    report_training("start_during_reset");
    expect_register(REG_TRAIN_COUNT, 32'd2, "start_during_reset: TRAIN_COUNT");
    check_data(500, "start_during_reset");
  endtask

  // A clock return with auto_retrain set, and a start pulse at the unit's port in the
  // cycle in which clock_present rises (0), in the first cycle with training_busy high (1)
  // or in the second (2). A start no later than the run's first cycle is served by that run.
  task automatic check_cycles_from(input longint command_time, input string label);
    longint expected;
    expected = (valid_edge_time - command_time) / 20_000;
    $display("%s: TRAIN_CYCLES %0d, %0d cycles from the start command", label, train_cycles, expected);
    if (train_cycles > expected + 3 || train_cycles + 3 < expected) fail({label, ": TRAIN_CYCLES not counted from the start command"});
  endtask

  task automatic start_at_return(input int timing, input string label);
    longint pulse_time;
    int trainings_before;
    int starts_before;
    int expected_runs;
    expected_runs = timing == 0 ? 1 : 2;
    trainings_before = trainings;
    stop_clock();
    wait_present(1'b0, label);
    repeat (50) @(posedge clk_reg);
    starts_before = run_starts;
    start_clock();
    if (timing == 0) begin
      for (int c = 0; c < 200 && !clock_present; c++) @(negedge clk_reg);
      $display("%s: start pulse in the cycle clock_present rises, training_busy %0d", label, training_busy);
    end else begin
      for (int c = 0; c < 200 && !training_busy; c++) @(negedge clk_reg);
      if (timing == 2) @(negedge clk_reg);
      $display("%s: start pulse in cycle %0d with training_busy high", label, timing);
    end
    if (!clock_present) fail({label, ": the clock did not return"});
    start_pulse = 1'b1;
    @(posedge clk_reg);
    pulse_time = $time;
    @(negedge clk_reg);
    start_pulse = 1'b0;

    wait_trained(2 * RETRAIN_LIMIT_PS, label);
    repeat (2) @(posedge clk_reg);
    if (expected_runs == 2) begin
      $display("%s: capture_valid high for %0d cycles, training_busy %0d in the cycle after", label, valid_length, busy_after_valid);
      if (valid_length != 1 || !busy_after_valid) fail({label, ": the second run did not follow in the next cycle"});
      check_cycles_from(pulse_time, {label, " first run"});
      wait_trained(2 * RETRAIN_LIMIT_PS, {label, " second run"});
      check_cycles_from(pulse_time, {label, " second run"});
    end else if (training_busy) begin
      fail($sformatf("%s: a second run followed, capture_valid high for %0d cycles", label, valid_length));
      wait_trained(2 * RETRAIN_LIMIT_PS, {label, " second run"});
    end
    report_training(label);
    no_further_run(label);
    $display("%s: %0d runs started, %0d passed", label, run_starts - starts_before, trainings - trainings_before);
    if (trainings - trainings_before != expected_runs)
      fail($sformatf("%s: %0d runs passed, not %0d", label, trainings - trainings_before, expected_runs));
    check_data(500, label);
  endtask

  // A frame that breaks only in marker mode, then starts at a clock return
  task automatic restart_flow();
    wait_failed(2 * RETRAIN_LIMIT_PS, "frame_broken_in_marker");
    check_failed(32'd0, 32'd0, "frame_broken_in_marker");
    $display("frame_broken_in_marker: PAIR_TAP 32 %h", pair_tap[32]);
    if (pair_tap[32][15:8] < 8'd8) fail("frame_broken_in_marker: the frame did not pass its eye, so the break was not what failed the run");
    frame_mode = FRAME_GOOD;

    start_at_return(0, "start_at_clock_return");
    start_at_return(1, "start_in_first_cycle");
  endtask

  // An ADC_SPI write during training, train_start during a run and in its second cycle
  localparam logic [15:0] HOST_FRAME = 16'h0A55;

  task automatic request_flow();
    logic [31:0] value;
    longint write_time;
    longint first_write;
    longint second_write;
    longint expected;
    int frame;
    int frames_before;

    wait_run_start(100_000, "spi_during_training");
    repeat (1000) @(posedge clk_reg);
    expect_register(REG_ADC_SPI, 32'd0, "spi_during_training: ADC_SPI before the host frame");
    frames_before = spi_frames;
    write_time = $time;
    reg_write(REG_ADC_SPI, {16'd0, HOST_FRAME});
    if (bus_strobe_time - write_time > 60_000) fail("spi_during_training: the write was not answered at once");
    reg_read(REG_ADC_SPI, value);
    expect_field(value, 31, 1, 1, "spi_during_training: ADC_SPI.busy after the write");
    expect_field(value, 0, 16, 0, "spi_during_training: ADC_SPI bits 15:0 during the wait");
    wait_trained(2 * RETRAIN_LIMIT_PS, "spi_during_training");
    reg_read(REG_ADC_SPI, value);
    expect_field(value, 31, 1, 1, "spi_during_training: ADC_SPI.busy at the end of the run");
    for (int c = 0; c < 500 && spi_busy; c++) @(posedge clk_reg);
    reg_read(REG_ADC_SPI, value);
    frame = -1;
    for (int f = frames_before; f < spi_frames; f++) if (spi_sent[f] == HOST_FRAME) frame = f;
    if (frame < 0) begin
      fail("spi_during_training: the host frame was not sent");
    end else begin
      $display("spi_during_training: host frame %h sent %0d ns after training_busy fell, answer %h, ADC_SPI reads %h",
               spi_sent[frame], (spi_started[frame] - busy_fall_time) / 1000, spi_answered[frame], value);
      if (spi_started[frame] < busy_fall_time) fail("spi_during_training: the host frame went out during the run");
      expect_field(value, 31, 1, 0, "spi_during_training: ADC_SPI.busy after the frame");
      expect_field(value, 0, 16, spi_answered[frame], "spi_during_training: ADC_SPI bits 15:0");
    end
    report_training("spi_during_training");
    check_data(500, "spi_during_training");

    // train_start while a host run is in progress
    reg_write(REG_CONTROL, 32'h3);
    first_write = bus_strobe_time;
    wait_run_start(10, "start_during_training");
    repeat (5000) @(posedge clk_reg);
    reg_read(REG_PAIR_LOCK, value);
    if (value != 32'd0) fail($sformatf("pair_lock_cleared: PAIR_LOCK reads %h during the run", value));
    reg_write(REG_CONTROL, 32'h3);
    second_write = bus_strobe_time;

    // PAIR_TAP after the sweep, while the run goes on
    while (training_busy && !slips_cleared_seen) @(posedge clk_reg);
    if (!slips_cleared_seen) begin
      fail("pair_tap_live: PAIR_TAP did not show the sweep with slips and word delays cleared");
    end else begin
      reg_read(REG_PAIR_TAP + 16'd3, value);
      $display("pair_tap_live: PAIR_TAP 3 reads %h during the run, %h before it, %0d cycles of change so far",
               value, tap_at_start[3], tap_changes);
      if (!training_busy) fail("pair_tap_live: the run ended before PAIR_TAP was read");
      if (value[18:16] != 3'd0 || value[15:8] < 8'd8) fail("pair_tap_live: PAIR_TAP 3 not the sweep result during the run");
    end

    wait_trained(2 * RETRAIN_LIMIT_PS, "start_during_training");
    expected = (valid_edge_time - second_write) / 20_000;
    repeat (2) @(posedge clk_reg);
    $display("start_during_training: capture_valid high for %0d cycles, training_busy %0d in the cycle after",
             valid_length, busy_after_valid);
    if (valid_length != 1 || !busy_after_valid) fail("start_during_training: the second run did not follow in the next cycle");
    repeat (1000) @(posedge clk_reg);
    reg_read(REG_TRAIN_CYCLES, value);
    $display("start_during_training: TRAIN_CYCLES of the first run %0d, %0d cycles from the start command during it, %0d from its own",
             value, expected, (valid_edge_time - first_write) / 20_000);
    if (value > expected + 3 || value + 3 < expected) fail("start_during_training: TRAIN_CYCLES of the first run not counted from the start command");
    wait_trained(2 * RETRAIN_LIMIT_PS, "start_during_training second run");
    expected = (valid_edge_time - second_write) / 20_000;
    reg_read(REG_TRAIN_CYCLES, value);
    $display("start_during_training: TRAIN_CYCLES of the second run %0d, %0d cycles from the start command", value, expected);
    if (value > expected + 3 || value + 3 < expected) fail("start_during_training: TRAIN_CYCLES of the second run not counted from the start command");
    report_training("start_during_training");
    no_further_run("start_during_training");
    check_data(500, "start_during_training");

    start_at_return(2, "start_in_second_cycle");
  endtask

  // Every pattern applied 780 ns after its SPI write, so that the last pin moves just
  // before 800 ns, then host runs with the ramp alone late by 220 and 500 ns
  task automatic late_pattern_flow();
    logic [31:0] train_count;
    longint ramp_delays [2];

    wait_trained(2 * RETRAIN_LIMIT_PS, "late_patterns");
    report_training("late_patterns");
    check_data(1000, "late_patterns");

    ramp_delays[0] = 220_000;
    ramp_delays[1] = 500_000;
    for (int r = 0; r < 2; r++) begin
      for (int v = 0; v < 3; v++) pattern_delay_ps[v] = 20_000;
      pattern_delay_ps[3] = ramp_delays[r];
      reg_read(REG_TRAIN_COUNT, train_count);
      reg_write(REG_CONTROL, 32'h3);
      wait_trained(2 * RETRAIN_LIMIT_PS, $sformatf("late_ramp_%0d", ramp_delays[r] / 1000));
      report_training($sformatf("late_ramp_%0d", ramp_delays[r] / 1000));
      expect_register(REG_TRAIN_COUNT, train_count + 1, $sformatf("late_ramp_%0d: TRAIN_COUNT", ramp_delays[r] / 1000));
      check_data(1000, $sformatf("late_ramp_%0d", ramp_delays[r] / 1000));
    end

    if (late_patterns != 0) fail($sformatf("late_patterns: %0d patterns reached the pins later than 800 ns", late_patterns));
    if (look_errors != 0) fail($sformatf("late_patterns: %0d engine steps looked at the words too early", look_errors));
    if (training_failures != 0) fail($sformatf("late_patterns: %0d training runs failed", training_failures));
  endtask

  // A host run cut off by a clock stop or a capture-domain reset some time after the
  // pattern write, with auto_retrain set. The next run must pass within the limit.
  localparam longint ABANDONED_LIMIT_PS = 64'd437_000_000;

  task automatic abandon_run(input int kind, input logic [1:0] value, input longint after_ps, input longint stop_ps,
                             input string label);
    longint return_time;
    int failures_before;
    int trainings_before;
    failures_before = training_failures;
    trainings_before = trainings;
    reg_write(REG_CONTROL, 32'h3);
    @(pattern_written);
    while (pattern_write_time[value] != $time) @(pattern_written);
    #(after_ps);
    if (!training_busy) fail({label, ": the run was not in progress"});
    case (kind)
      0: begin
        stop_clock();
        #(stop_ps);
        return_time = $time + BASE_PS + BIT_PS / 2;
        start_clock();
      end
      1: begin
        right_reset_request = 1'b1;
        repeat (16) @(posedge clk_reg);
        right_reset_request = 1'b0;
        return_time = $time;
      end
      default: begin
        sample_reset_request = 1'b1;
        repeat (16) @(posedge clk_reg);
        sample_reset_request = 1'b0;
        return_time = $time;
      end
    endcase
    while (trainings == trainings_before && training_failures == failures_before &&
           $time < return_time + 2 * RETRAIN_LIMIT_PS) #100000;
    if (training_failures != failures_before) fail({label, ": the run after the interruption failed"});
    else if (trainings == trainings_before) fail({label, ": no run passed after the interruption"});
    else begin
      $display("%s: capture valid %0d ns after the %0s, TRAIN_CYCLES %0d", label, (done_time - return_time) / 1000,
               kind == 0 ? "first returning edge" : "reset request fell", train_cycles);
      if (done_time - return_time > ABANDONED_LIMIT_PS)
        fail($sformatf("%s: capture valid later than %0d us", label, ABANDONED_LIMIT_PS / 1_000_000));
    end
    report_training(label);
    if (trainings != trainings_before) check_data(1000, label);
  endtask

  task automatic abandon_flow();
    int left_sum;
    int right_sum;
    wait_trained(2 * RETRAIN_LIMIT_PS, "power_up");
    report_training("power_up");
    left_sum = 0;
    right_sum = 0;
    for (int p = 0; p < 33; p++) begin
      if (p < 16 || p == 32) left_sum += int'(pair_tap[p][6:0]);
      else                   right_sum += int'(pair_tap[p][6:0]);
    end
    $display("power_up: centers summed %0d on the left and %0d on the right", left_sum, right_sum);
    abandon_run(0, 2'd1, 1_000_000, 3_000_000, "stop_early_in_sweep");
    abandon_run(0, 2'd1, 40_000_000, 6_000_000, "stop_in_sweep");
    abandon_run(0, 2'd2, 5_000_000, 2_000_000, "stop_after_marker");
    abandon_run(1, 2'd1, 3_000_000, 0, "right_reset_early_in_sweep");
    abandon_run(1, 2'd1, 10_000_000, 0, "right_reset_in_sweep");
    abandon_run(2, 2'd1, 10_000_000, 0, "sample_reset_in_sweep");
    if (training_failures != 0) fail($sformatf("abandoned_runs: %0d training runs failed", training_failures));
  endtask

  initial begin
    string scenario;
    board_rst_n = 1'b0;
    reg_reset_request = 1'b0;
    sample_reset_request = 1'b0;
    right_reset_request = 1'b0;
    corrupt = 1'b0;
    frame_mode = FRAME_GOOD;
    stuck_pair = -1;
    failures = 0;
    wrap_runs = 0;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "main";

    // Skews spread over about a third of a bit. Pair 3 has its eye center at
    // tap 2 and pair 4, a tenth of a nanosecond later, just below tap 0, which
    // wraps to the next bit near the top tap, so the two train a bit apart.
    // Both lag one more bit than the others, so that the bit slip of pair 4
    // wraps from 0 to 3 whenever the dividers start on the even phase.
    for (int p = 0; p < 33; p++) skew_ps[p] = $urandom_range(900) - 450;
    skew_ps[3] = BIT_PS - 50;
    skew_ps[4] = BIT_PS + 50;
    if ($test$plusargs("bad_skew")) skew_ps[7] = 20000;
    if (scenario == "failures") frame_mode = FRAME_ABSENT;
    if (scenario == "restarts") frame_mode = FRAME_BROKEN_IN_MARKER;
    // The left pairs train near tap 92 and the right ones near tap 40, so that the left
    // centering takes about 23 us longer than the right one.
    if (scenario == "abandoned_runs") begin
      for (int p = 0; p < 33; p++) skew_ps[p] = (p < 16 || p == 32 ? 200 : 3550) + $urandom_range(200) - 100;
    end
    if (scenario == "late_patterns") begin
      for (int v = 0; v < 4; v++) pattern_delay_ps[v] = 780_000;
      look_checks = 1'b1;
    end

    #200000;
    board_rst_n = 1'b1;
    reset_release_time = $time;
    #100000;
    clock_running = 1'b1;

    case (scenario)
      "main":     main_flow();
      "failures": failure_flow();
      "restarts": restart_flow();
      "requests": request_flow();
      "late_patterns": late_pattern_flow();
      "abandoned_runs": abandon_flow();
      default:    fail({"unknown scenario ", scenario});
    endcase

    // checks of every scenario
    if (spi_frames < 4) fail($sformatf("adc_spi_timing: only %0d frames seen", spi_frames));
    if (spi_errors != 0) fail($sformatf("adc_spi_timing: %0d timing errors in %0d frames", spi_errors, spi_frames));
    if (lock_not_cleared != 0) fail($sformatf("pair_lock_cleared: PAIR_LOCK not zero at the start of %0d runs", lock_not_cleared));
    if (spare_tap_errors != 0) fail($sformatf("pair_tap_33: entry 33 nonzero in %0d cycles", spare_tap_errors));

    $display("%s: %0d trainings passed, %0d failed, %0d SPI frames, %0d valid cycles checked, %0d data errors",
             scenario, trainings, training_failures, spi_frames, valid_cycles, data_errors);
    if (failures == 0) $display("PASS tb_capture %s", scenario);
    else               $display("FAIL tb_capture %s (%0d)", scenario, failures);
    $finish;
  end

  initial begin
    #(64'd40_000_000_000);
    $display("FAIL tb_capture (time-out)");
    $finish;
  end

endmodule
