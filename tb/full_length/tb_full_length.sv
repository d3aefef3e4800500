// Full-length record bench: the top on its pins, the table generator as the signal
`timescale 1ps/1ps
// Testbench processes sequence with blocking assignments and power-up values, and script
// fields are read into words wider than some of their uses.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */

module tb_full_length;

  // Board clocks and the forwarded ADC clock. The data and frame pairs stay idle, because
  // the table generator replaces the ADC codes ahead of all processing.
  logic ref_clk;
  logic usb_clk;
  logic adc_dco;
  logic reset_n = 1'b0;

  drift_clock #(.PERIOD_PS(40000.0)) u_ref_clock (.clk(ref_clk));
  drift_clock #(.PERIOD_PS(10000.0)) u_usb_clock (.clk(usb_clk));
  drift_clock #(.PERIOD_PS(6250.0))  u_adc_clock (.clk(adc_dco));

  // ADC control SPI, with nothing behind it
  logic adc_spi_sclk;
  logic adc_spi_cs_n;
  logic adc_spi_mosi;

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

  stream_host u_host (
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

  logic       flash_cs_n;
  logic       flash_mosi;
  logic [3:0] led;
  logic       flag_clock_loss;
  logic       flag_over_rate;

  lawu_cdr_top dut (
    .adc_dco         (adc_dco),
    .adc_fco         (1'b0),
    .adc_data        (32'h0000_0000),
    .adc_spi_sclk    (adc_spi_sclk),
    .adc_spi_cs_n    (adc_spi_cs_n),
    .adc_spi_mosi    (adc_spi_mosi),
    .adc_spi_miso    (1'b0),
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
    .flash_miso      (1'b1),
    .led             (led),
    .flag_clock_loss (flag_clock_loss),
    .flag_over_rate  (flag_over_rate)
  );

  // Ring run: a period number in the table
  // The bench rewrites a few table samples in every period, so that the symbols of each
  // period carry its own number and no two blocks of a ring record look alike. The samples
  // are written while the generator reads the other half of the table.
  localparam int DIGITS = 10;
  localparam int DIGIT_SAMPLES = 16;
  localparam int PATCH_POINTER = 40;

  int         digit_length [DIGITS];
  int         digit_entry [DIGITS][4][DIGIT_SAMPLES];
  logic [7:0] digit_code [DIGITS][4][DIGIT_SAMPLES];
  bit         digits_on = 1'b0;
  longint     table_periods = 0;

  initial begin
    string digit_name;
    int    digit_file, k, v, entry, value;
    for (int d = 0; d < DIGITS; d++) digit_length[d] = 0;
    if ($value$plusargs("ring_digits=%s", digit_name)) begin
      digit_file = $fopen(digit_name, "r");
      if (digit_file == 0) $fatal(1, "no digit file %s", digit_name);
      while ($fscanf(digit_file, "%d %d %d %h", k, v, entry, value) == 4) begin
        digit_entry[k][v][digit_length[k] % DIGIT_SAMPLES] = entry;
        digit_code[k][v][digit_length[k] % DIGIT_SAMPLES] = value[7:0];
        if (v == 3) digit_length[k]++;
      end
      $fclose(digit_file);
      digits_on = 1'b1;
    end
  end

  logic patch_now;

  assign patch_now = digits_on && dut.u_conditioning.generator.table_enable &&
                     dut.u_conditioning.generator.pointer == 6'(PATCH_POINTER);

  always @(posedge dut.u_conditioning.generator.clk) if (patch_now) table_periods <= table_periods + 1;

  // Entry 16 j + i of the table is half i % 2 of word j in bank i / 2
  for (genvar bank = 0; bank < 8; bank++) begin : g_patch
    always @(posedge dut.u_conditioning.generator.clk) begin
      if (patch_now) begin
        for (int d = 0; d < DIGITS; d++) begin
          int v;
          v = int'((table_periods >> (2 * d)) & 3);
          for (int i = 0; i < digit_length[d]; i++) begin
            int entry;
            entry = digit_entry[d][v][i];
            if ((entry % 16) / 2 == bank && entry % 2 == 1)
              dut.u_conditioning.generator.g_bank[bank].bank_memory.memory[entry / 16][17:9] <= {1'b0, digit_code[d][v][i]};
            else if ((entry % 16) / 2 == bank)
              dut.u_conditioning.generator.g_bank[bank].bank_memory.memory[entry / 16][8:0] <= {1'b0, digit_code[d][v][i]};
          end
        end
      end
    end
  end

  // ADC clock edges, the bench's own time base for the record
  longint adc_edges = 0;
  always @(posedge adc_dco) adc_edges++;

  always @(flag_clock_loss) if (log_file != 0) $fwrite(log_file, "%0t pin flag_clock_loss %b\n", $time, flag_clock_loss);
  always @(flag_over_rate)  if (log_file != 0) $fwrite(log_file, "%0t pin flag_over_rate %b\n", $time, flag_over_rate);

  // Logs
  int    log_file;
  string script_name;
  string log_name;
  string dump_name;
  int    timeout_ms;
  int    progress_us;

  task automatic finish_run(input string reason);
    $fwrite(log_file, "%0t end %s issued %0d answered %0d\n", $time, reason, u_host.issued,
            u_host.answered);
    $fwrite(log_file, "%0t sdram errors %0d edges %0d busy %0d write_beats %0d read_beats %0d refreshes %0d activates %0d longest_refresh_gap_ps %0d initializations %0d\n",
            $time, u_sdram.errors, u_sdram.edges, u_sdram.busy_cycles, u_sdram.write_beats,
            u_sdram.read_beats, u_sdram.refreshes, u_sdram.activates,
            u_sdram.longest_refresh_gap_ps, u_sdram.initializations);
    $fwrite(log_file, "%0t readout words %0d halves_taken %0d halves_offered %0d first_edge %0d last_edge %0d\n",
            $time, u_host.data_words, u_host.halves_taken, u_host.halves_offered,
            u_host.readout_first_edge, u_host.readout_last_edge);
    $fflush(log_file);
    if (u_host.dump_file != 0) $fclose(u_host.dump_file);
    $fclose(log_file);
    $display("%0t end %s", $time, reason);
    $finish;
  endtask

  // Watchdog and progress
  initial begin
    if (!$value$plusargs("timeout_ms=%d", timeout_ms)) timeout_ms = 2000;
    #(longint'(timeout_ms) * 1000000000);
    finish_run("timeout");
  end

  initial begin
    if (!$value$plusargs("progress_us=%d", progress_us)) progress_us = 1000;
    forever begin
      #(longint'(progress_us) * 1000000);
      $display("%0t progress adc_edges %0d sdram_write_beats %0d readout_words %0d", $time,
               adc_edges, u_sdram.write_beats, u_host.data_words);
      $fflush();
    end
  end

  // Host access
  logic [7:0] next_tag = 8'h00;
  int         step = 0;

  task automatic issue(input logic [3:0] opcode, input logic [15:0] word1, input logic [31:0] data,
                       output logic [7:0] tag);
    tag = next_tag;
    next_tag++;
    u_host.send(opcode, tag, word1, data[15:0], data[31:16], step);
  endtask

  task automatic wait_all(input int limit_us, output bit ok);
    longint deadline;
    deadline = $time + longint'(limit_us) * 1000000;
    ok = 1'b1;
    while (u_host.answered < u_host.issued) begin
      if ($time >= deadline) begin
        ok = 1'b0;
        break;
      end
      #100000;
    end
  endtask

  // Script
  initial begin : script
    int          script_file;
    string       word;
    int          code;
    int          a, b, c;
    logic [31:0] hex_a, hex_b, hex_c;
    logic [7:0]  tag;
    bit          ok;

    if (!$value$plusargs("script=%s", script_name)) script_name = "script.txt";
    if (!$value$plusargs("log=%s", log_name)) log_name = "events.log";
    if (!$value$plusargs("dump=%s", dump_name)) dump_name = "readout.bin";
    log_file = $fopen(log_name, "w");
    u_host.log_file = log_file;
    u_host.dump_file = $fopen(dump_name, "wb");
    script_file = $fopen(script_name, "r");
    if (script_file == 0) finish_run("no_script");

    while (!$feof(script_file)) begin
      code = $fscanf(script_file, "%s", word);
      if (code != 1) break;
      step++;
      case (word)
        "drift": begin
          code = $fscanf(script_file, "%s %d %d %d", word, a, b, c);
          case (word)
            "adc": begin
              u_adc_clock.ppm_offset = a / 100.0;
              u_adc_clock.ppm_wander = b / 100.0;
              u_adc_clock.wander_period_ps = c * 1.0e6;
            end
            "ref": begin
              u_ref_clock.ppm_offset = a / 100.0;
              u_ref_clock.ppm_wander = b / 100.0;
              u_ref_clock.wander_period_ps = c * 1.0e6;
            end
            default: begin
              u_usb_clock.ppm_offset = a / 100.0;
              u_usb_clock.ppm_wander = b / 100.0;
              u_usb_clock.wander_period_ps = c * 1.0e6;
            end
          endcase
        end
        "stall": begin
          code = $fscanf(script_file, "%d %d", a, b);
          u_host.rx_stall = a;
          u_host.tx_stall = b;
        end
        "reset_pin": begin
          code = $fscanf(script_file, "%d", a);
          reset_n = 1'b0;
          #(longint'(a) * 1000);
          reset_n = 1'b1;
          $fwrite(log_file, "%0t reset_pin high\n", $time);
        end
        "delay_us": begin
          code = $fscanf(script_file, "%d", a);
          #(longint'(a) * 1000000);
        end
        "write": begin
          code = $fscanf(script_file, "%h %h", hex_a, hex_b);
          issue(4'd2, hex_a[15:0], hex_b, tag);
        end
        "read": begin
          code = $fscanf(script_file, "%h", hex_a);
          issue(4'd1, hex_a[15:0], 32'h0, tag);
        end
        // readout <first word address> <pages>
        "readout": begin
          code = $fscanf(script_file, "%h %d", hex_a, a);
          issue(4'd4, 16'(a - 1), {8'h00, hex_a[23:0]}, tag);
        end
        // readout_from <register> <offset> <pages>: a readout from the register's value
        // plus offset
        "readout_from": begin
          int          seen;
          logic [31:0] start;
          code = $fscanf(script_file, "%h %d %d", hex_a, a, b);
          issue(4'd1, hex_a[15:0], 32'h0, tag);
          seen = u_host.response_seen[tag];
          while (u_host.response_seen[tag] == seen) #100000;
          start = {u_host.last_response[tag][3], u_host.last_response[tag][2]} + 32'(a);
          $fwrite(log_file, "%0t mark readout_start address %0d table_periods %0d\n", $time, start,
                  table_periods);
          issue(4'd4, 16'(b - 1), {8'h00, start[23:0]}, tag);
        end
        "sync": begin
          code = $fscanf(script_file, "%d", a);
          wait_all(a, ok);
          if (!ok) $fwrite(log_file, "%0t error sync\n", $time);
        end
        // poll <address> <mask> <value> <limit in us> <period in us>
        "poll": begin
          longint      deadline;
          logic [31:0] value;
          code = $fscanf(script_file, "%h %h %h %d %d", hex_a, hex_b, hex_c, a, b);
          deadline = $time + longint'(a) * 1000000;
          ok = 1'b0;
          while (!ok && $time < deadline) begin
            int seen;
            issue(4'd1, hex_a[15:0], 32'h0, tag);
            seen = u_host.response_seen[tag];
            while (u_host.response_seen[tag] == seen && $time < deadline) #100000;
            value = {u_host.last_response[tag][3], u_host.last_response[tag][2]};
            if (u_host.response_seen[tag] != seen && u_host.last_response[tag][0][11:8] == 4'd0
                && (value & hex_b) == hex_c)
              ok = 1'b1;
            else
              #(longint'(b) * 1000000);
          end
          if (ok) $fwrite(log_file, "%0t poll_done %04h %08h adc_edges %0d\n", $time, hex_a[15:0],
                          value, adc_edges);
          else $fwrite(log_file, "%0t error poll %04h %08h\n", $time, hex_a[15:0], value);
          $fflush(log_file);
        end
        "mark": begin
          code = $fscanf(script_file, "%s", word);
          $fwrite(log_file, "%0t mark %s adc_edges %0d sdram_edges %0d sdram_busy %0d write_beats %0d table_periods %0d\n",
                  $time, word, adc_edges, u_sdram.edges, u_sdram.busy_cycles, u_sdram.write_beats,
                  table_periods);
          $display("%0t mark %s", $time, word);
          $fflush(log_file);
          $fflush();
        end
        "finish": begin
          finish_run("done");
        end
        default: begin
          $fwrite(log_file, "%0t error script %s\n", $time, word);
          finish_run("bad_script");
        end
      endcase
    end
    finish_run("done");
  end

endmodule
