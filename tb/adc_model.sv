// ADC pin model: 16 samples per 80 MHz cycle on 32 LVDS pairs with frame, forwarded clock and SPI
`timescale 1ps/1ps
// Blocking assignments in timed processes are how this model sequences the pins.
/* verilator lint_off BLKSEQ */

module adc_model #(
  parameter int MAX_CYCLES = 65536
) (
  output logic        dco,
  output logic        fco,
  output logic [31:0] data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  localparam real BIT_PS = 3125.0;

  // Stimulus and settings
  logic [127:0] stimulus [MAX_CYCLES];
  int           stimulus_length = 0;
  int           skew_ps [33];
  int           jitter_ps = 15;
  real          ppm_offset = 0.0;
  real          ppm_wander = 0.0;
  real          wander_period_ps = 200.0e6;
  logic [31:0]  noise_state = 32'h1234_5678;

  // Stream state
  bit           running = 1'b0;
  bit           stream_on;
  int           stream_pointer = 0;
  longint       sample_count = 0;
  longint       cycle_count = 0;
  int           stop_count = 0;

  // ADC registers
  logic [7:0]   registers [128];
  logic [7:0]   pattern;
  logic         power_down;
  assign pattern    = registers[7'h0D];
  assign power_down = registers[7'h08][0];

  logic [31:0]  bits_ideal = '0;
  logic         frame_ideal = 1'b0;
  logic         clock_ideal = 1'b0;

  function automatic int jitter();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    if (jitter_ps == 0) return 0;
    return int'(noise_state % (2 * jitter_ps + 1)) - jitter_ps;
  endfunction

  // Every pin is delayed by clock_delay_ps + jitter_ps on top of its skew so that no delay is
  // negative, and the forwarded clock gets the same offset.
  int           clock_delay_ps = 0;

  function automatic int pin_delay(int skew);
    return clock_delay_ps + skew + jitter_ps + jitter();
  endfunction

  function automatic logic [7:0] pattern_code(longint n);
    case (pattern)
      8'h01:   return ((n / 4) % 2 == 0) ? 8'h55 : 8'hAA;
      8'h02:   return ((n % 128) < 16) ? 8'hFF : 8'h00;
      8'h03:   return 8'(n % 256);
      default: return 8'h80;
    endcase
  endfunction

  // Scenario steps at stimulus lines
  int           pause_line = -1;
  int           stop_line = -1;
  int           stop_length_ps = 0;
  int           resume_line = 0;

  // Mode and first sample of the word on the pins, for the pin self-test
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   word_mode = 8'h00;
  longint       word_sample = 0;
  int           word_line = -1;
  /* verilator lint_on UNUSEDSIGNAL */

  // Cycle words
  function automatic logic [127:0] next_word();
    logic [127:0] word;
    word_mode = pattern;
    word_sample = sample_count;
    word_line = -1;
    if (pattern == 8'h00) begin
      if (stream_on && stream_pointer == pause_line) begin
        stream_on = 1'b0;
        pause_line = -1;
      end
      if (stream_on && stream_pointer < stimulus_length) begin
        word = stimulus[stream_pointer];
        word_line = stream_pointer;
        stream_pointer++;
      end else begin
        word = {16{8'h80}};
      end
    end else begin
      for (int i = 0; i < 16; i++) word[8*i +: 8] = pattern_code(sample_count + longint'(i));
    end
    return word;
  endfunction

  // Pair order on the pins
  function automatic logic [31:0] pair_bits(logic [127:0] word, int bit_time);
    logic [31:0] bits;
    for (int p = 0; p < 32; p++) bits[p] = word[8 * (4 * bit_time + p / 8) + p % 8];
    return bits;
  endfunction

  function automatic real bit_period();
    real ppm;
    ppm = ppm_offset + ppm_wander * $sin(6.283185307 * $realtime / wander_period_ps);
    return BIT_PS / (1.0 + 1.0e-6 * ppm);
  endfunction

  // Serializer
  real edge_time;
  initial begin
    stream_on = 1'b0;
    for (int a = 0; a < 128; a++) registers[a] = 8'h00;
    for (int p = 0; p < 33; p++) skew_ps[p] = 0;
    forever begin
      if (!running || power_down) begin
        clock_ideal = 1'b0;
        frame_ideal = 1'b0;
        wait (running && !power_down);
        edge_time = $realtime;
      end
      if (stream_on && pattern == 8'h00 && stream_pointer == stop_line) begin
        stop_line = -1;
        stream_pointer = resume_line;
        running = 1'b0;
        stop_count++;
        fork
          begin
            #(stop_length_ps);
            running = 1'b1;
          end
        join_none
        continue;
      end
      begin
        logic [127:0] word;
        real period;
        word = next_word();
        for (int t = 0; t < 4; t++) begin
          period = bit_period();
          bits_ideal  = pair_bits(word, t);
          frame_ideal = (t < 2);
          edge_time += period / 2.0;
          #(edge_time - $realtime);
          clock_ideal = ~clock_ideal;
          edge_time += period / 2.0;
          #(edge_time - $realtime);
        end
        sample_count += 16;
        cycle_count++;
      end
    end
  end

  // Static skew per pair
  for (genvar g = 0; g < 32; g++) begin : g_pair
    always @(bits_ideal[g]) data[g] <= #(pin_delay(skew_ps[g])) bits_ideal[g];
  end
  always @(frame_ideal) fco <= #(pin_delay(skew_ps[32])) frame_ideal;
  always @(clock_ideal) dco <= #(pin_delay(0)) clock_ideal;

  initial begin
    data = '0;
    fco = 1'b0;
    dco = 1'b0;
  end

  // Control from the testbench
  task automatic load(input string file, input int length);
    $readmemh(file, stimulus, 0, length - 1);
    stimulus_length = length;
  endtask

  task automatic start_clock(input int delay_ps);
    #(delay_ps);
    running = 1'b1;
  endtask

  // The clock stops at the end of the cycle in progress
  task automatic stop_clock();
    running = 1'b0;
    stop_count++;
  endtask

  // SPI slave, mode 0, 16-bit frames
  logic [15:0] spi_shift;
  int          spi_bits;
  logic [7:0]  spi_read_data;
  int          spi_frames;
  logic [15:0] spi_last_frame;

  initial spi_frames = 0;

  always @(negedge spi_cs_n) begin
    spi_bits = 0;
    spi_shift = '0;
  end

  always @(posedge spi_sclk) begin
    if (!spi_cs_n) begin
      spi_shift = {spi_shift[14:0], spi_mosi};
      spi_bits++;
      if (spi_bits == 8) spi_read_data = registers[spi_shift[6:0]];
      if (spi_bits == 16) begin
        spi_frames++;
        spi_last_frame = spi_shift;
        if (!spi_shift[15] && !pattern_held(spi_shift[14:0])) registers[spi_shift[14:8]] = spi_shift[7:0];
      end
    end
  end

  always @(negedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) spi_miso <= 1'b0;
    else if (spi_bits >= 8 && spi_bits < 16) spi_miso <= spi_read_data[15 - spi_bits];
  end

  // Pattern timing
  // A pattern write whose delay is set (in ps, negative for none) is held until that long after
  // adc_spi_cs_n rises, which the interface allows up to 800 ns. Without a delay the pattern
  // changes at the last rising SCLK edge, 80 ns before adc_spi_cs_n rises.
  int          pattern_delay_ps [4];
  bit          pattern_waiting;
  logic [7:0]  pattern_next;

  // Read by the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  int          pattern_frames [4];
  longint      pattern_frame_time [4];
  int          pattern_frame_count;
  logic [7:0]  pattern_frame_value;
  int          delayed_patterns;
  logic [7:0]  delayed_value;
  longint      delayed_after_ps;
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    for (int value = 0; value < 4; value++) begin
      pattern_delay_ps[value] = -1;
      pattern_frames[value] = 0;
      pattern_frame_time[value] = 0;
    end
    pattern_frame_count = 0;
    pattern_frame_value = 8'h00;
    delayed_patterns = 0;
    delayed_value = 8'h00;
    delayed_after_ps = 0;
    pattern_waiting = 1'b0;
  end

  function automatic bit pattern_held(logic [14:0] frame);
    if (frame[14:8] != 7'h0D || frame[7:2] != 6'd0 || pattern_delay_ps[frame[1:0]] < 0) return 1'b0;
    pattern_waiting = 1'b1;
    pattern_next = frame[7:0];
    return 1'b1;
  endfunction

  always @(posedge spi_cs_n) begin
    if (spi_bits == 16 && !spi_last_frame[15] && spi_last_frame[14:8] == 7'h0D && spi_last_frame[7:2] == 6'd0) begin
      pattern_frame_time[spi_last_frame[1:0]] = $time;
      pattern_frames[spi_last_frame[1:0]]++;
      pattern_frame_value = spi_last_frame[7:0];
      pattern_frame_count++;
    end
    if (pattern_waiting) begin
      pattern_waiting = 1'b0;
      apply_pattern_later(pattern_next, $time);
    end
  end

  task automatic apply_pattern_later(input logic [7:0] value, input longint rise);
    fork
      begin
        #(pattern_delay_ps[value[1:0]]);
        registers[7'h0D] = value;
        delayed_value = value;
        delayed_after_ps = $time - rise;
        delayed_patterns++;
      end
    join_none
  endtask

endmodule
