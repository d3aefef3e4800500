// Top-level testbench of lawu_cdr_top on its pins, driven by a case script
`timescale 1ps/1ps
// Testbench processes sequence with blocking assignments and power-up values, and script
// fields are read into words wider than some of their uses.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
`include "trace_paths.svh"

module tb_top;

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
  // The ADC and bridge models react to these on any edge, as the parts do.
  /* verilator lint_off SYNCASYNCNET */
  logic        adc_spi_cs_n;
  /* verilator lint_on SYNCASYNCNET */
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
  /* verilator lint_off SYNCASYNCNET */
  logic        usb_oe_n;
  /* verilator lint_on SYNCASYNCNET */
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
  wire  flash_sclk = `TB_TOP.u_flash.u_usrmclk.mclk;

  // Busy times shortened from the part's to keep the cases short
  flash_model #(
    .PAGE_PROGRAM_TIME (10_000_000),
    .SECTOR_ERASE_TIME (20_000_000)
  ) u_flash_chip (
    .sclk (flash_sclk),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_model_miso)
  );

  // The board pulls the released data line high
  assign flash_miso = (flash_model_miso === 1'b0) ? 1'b0 : 1'b1;

  logic [3:0]  led;
  logic        flag_clock_loss;
  logic        flag_over_rate;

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

  trace_monitor u_trace ();

  // Pins with no model behind them
  logic unused_pins;
  assign unused_pins = ^{usb_wakeup_n, led};

  // Logs
  int    log_file;
  string script_name;
  string trace_name;
  string log_name;
  string stimulus_name;
  int    stimulus_length;
  int    timeout_us;

  always @(flag_clock_loss) if (log_file != 0) $fwrite(log_file, "%0t pin flag_clock_loss %b\n", $time, flag_clock_loss);
  always @(flag_over_rate)  if (log_file != 0) $fwrite(log_file, "%0t pin flag_over_rate %b\n", $time, flag_over_rate);
  always @(led[1])         if (log_file != 0) $fwrite(log_file, "%0t pin led1 %b\n", $time, led[1]);

  // Domain resets and capture valid as the DUT sees them
  always @(`TB_TOP.rst_reg_n)           if (log_file != 0) $fwrite(log_file, "%0t domain reg %b\n", $time, `TB_TOP.rst_reg_n);
  always @(`TB_TOP.rst_usb_n)           if (log_file != 0) $fwrite(log_file, "%0t domain usb %b\n", $time, `TB_TOP.rst_usb_n);
  always @(`TB_TOP.rst_sdram_n)         if (log_file != 0) $fwrite(log_file, "%0t domain sdram %b\n", $time, `TB_TOP.rst_sdram_n);
  always @(`TB_TOP.rst_sample_n)        if (log_file != 0) $fwrite(log_file, "%0t domain sample %b\n", $time, `TB_TOP.rst_sample_n);
  always @(`TB_TOP.rst_capture_right_n) if (log_file != 0) $fwrite(log_file, "%0t domain capture_right %b\n", $time, `TB_TOP.rst_capture_right_n);
  always @(`TB_CAPTURE.sample_valid)    if (log_file != 0) $fwrite(log_file, "%0t sample_valid %b\n", $time, `TB_CAPTURE.sample_valid);

  always @(u_adc.spi_frames) if (log_file != 0) $fwrite(log_file, "%0t adc_spi %h\n", $time, u_adc.spi_last_frame);

  // Pattern frames as adc_spi_cs_n rises, and each held pattern as the ADC applies it
  always @(u_adc.pattern_frame_count)
    if (log_file != 0 && u_adc.pattern_frame_count != 0)
      $fwrite(log_file, "%0t adc_frame %h\n", $time, u_adc.pattern_frame_value);
  always @(u_adc.delayed_patterns)
    if (log_file != 0 && u_adc.delayed_patterns != 0)
      $fwrite(log_file, "%0t adc_pattern %h %0d\n", $time, u_adc.delayed_value, u_adc.delayed_after_ps);

  // The stream starts when the loop's run input rises, so that the case's B_INIT holds
  bit stream_armed = 1'b0;
  always @(posedge `TB_NCO.run[0]) begin
    if (stream_armed) begin
      stream_armed = 1'b0;
      u_adc.stream_on = 1'b1;
      $fwrite(log_file, "%0t stream_on %0d\n", $time, u_adc.stream_pointer);
    end
  end

  task automatic finish_run(input string reason);
    $fwrite(log_file, "%0t sdram errors %0d violations", $time, u_sdram.errors);
    for (int check = 0; check < $size(u_sdram.violations); check++)
      $fwrite(log_file, " %0d", u_sdram.violations[check]);
    $fwrite(log_file, " writes %0d reads %0d refreshes %0d initializations %0d longest_gap_ps %0d\n",
            u_sdram.write_beats, u_sdram.read_beats, u_sdram.refreshes, u_sdram.initializations,
            u_sdram.longest_refresh_gap_ps);
    $fwrite(log_file, "%0t flash errors %0d programs %0d erases %0d\n", $time, u_flash_chip.errors,
            u_flash_chip.programs, u_flash_chip.erases);
    $fwrite(log_file, "%0t end %s issued %0d answered %0d stream %0d\n", $time, reason,
            u_host.issued, u_host.answered, u_adc.stream_pointer);
    $fflush(log_file);
    if (u_trace.trace_file != 0) $fclose(u_trace.trace_file);
    $fclose(log_file);
    $finish;
  endtask

  // Watchdog
  initial begin
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 5000;
    #(longint'(timeout_us) * 1000000);
    finish_run("timeout");
  end

  function automatic logic [7:0] flash_pattern(input logic [31:0] where);
    logic [31:0] mixed = where * 32'h9E37_79B1;
    return mixed[31:24];
  endfunction

  int pattern_base [4] = '{0, 0, 0, 0};

  // Host access helpers
  logic [7:0] next_tag = 8'h00;
  int         step = 0;

  task automatic issue(input logic [3:0] opcode, input logic [15:0] address, input logic [31:0] wdata,
                       output logic [7:0] tag);
    tag = next_tag;
    next_tag++;
    u_host.send(opcode, tag, address, wdata, step);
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
      #10000;
    end
  endtask

  // Case script
  initial begin : script
    int    script_file;
    string word;
    int    code;
    int    a, b, c;
    logic [31:0] hex_a, hex_b, hex_c;
    logic [7:0]  tag;
    bit          ok;

    if (!$value$plusargs("script=%s", script_name)) script_name = "script.txt";
    if (!$value$plusargs("log=%s", log_name)) log_name = "events.log";
    if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "";
    if (!$value$plusargs("length=%d", stimulus_length)) stimulus_length = 0;
    log_file = $fopen(log_name, "w");
    // A shorter refresh limit gives the SDRAM checks a failure to show
    if ($value$plusargs("sdram_refresh_gap_ps=%d", a)) u_sdram.refresh_gap_ps = longint'(a);
    u_host.log_file = log_file;
    if ($value$plusargs("trace=%s", trace_name)) u_trace.trace_file = $fopen(trace_name, "w");
    script_file = $fopen(script_name, "r");
    if (script_file == 0) finish_run("no_script");

    while (!$feof(script_file)) begin
      code = $fscanf(script_file, "%s", word);
      if (code != 1) break;
      step++;
      case (word)
        "skew": begin
          code = $fscanf(script_file, "%d %d", a, b);
          u_adc.skew_ps[a] = b;
        end
        "jitter": begin
          code = $fscanf(script_file, "%d", a);
          u_adc.jitter_ps = a;
        end
        "drift": begin
          code = $fscanf(script_file, "%s %d %d %d", word, a, b, c);
          case (word)
            "adc": begin
              u_adc.ppm_offset = a / 100.0;
              u_adc.ppm_wander = b / 100.0;
              u_adc.wander_period_ps = c * 1.0e6;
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
        "load_stimulus": begin
          u_adc.load(stimulus_name, stimulus_length);
          $fwrite(log_file, "%0t stimulus %0d\n", $time, stimulus_length);
        end
        "reset_pin": begin
          code = $fscanf(script_file, "%d", a);
          reset_n = 1'b0;
          $fwrite(log_file, "%0t reset_pin low\n", $time);
          #(longint'(a) * 1000);
          reset_n = 1'b1;
          $fwrite(log_file, "%0t reset_pin high\n", $time);
        end
        "delay": begin
          code = $fscanf(script_file, "%d", a);
          #(longint'(a) * 1000);
        end
        "adc_start": begin
          code = $fscanf(script_file, "%d", a);
          u_adc.start_clock(a);
          $fwrite(log_file, "%0t adc_start %0d\n", $time, a);
        end
        "adc_stop": begin
          u_adc.stop_clock();
          $fwrite(log_file, "%0t adc_stop\n", $time);
        end
        "arm_stream": begin
          stream_armed = 1'b1;
        end
        "pause_at": begin
          code = $fscanf(script_file, "%d", a);
          u_adc.pause_line = a;
        end
        "stop_at": begin
          code = $fscanf(script_file, "%d %d %d", a, b, c);
          u_adc.stop_length_ps = b * 1000;
          u_adc.resume_line = c;
          u_adc.stop_line = a;
        end
        "clock_delay": begin
          code = $fscanf(script_file, "%d", a);
          u_adc.clock_delay_ps = a;
        end
        "bridge": begin
          code = $fscanf(script_file, "%d", a);
          `TB_BRIDGE.bridge_delay_ps = a;
          $fwrite(log_file, "%0t bridge %0d\n", $time, a);
        end
        "wait_stream": begin
          code = $fscanf(script_file, "%d %d", a, b);
          fork
            wait (u_adc.stream_pointer >= a);
            #(longint'(b) * 1000000);
          join_any
          disable fork;
          if (u_adc.stream_pointer < a) $fwrite(log_file, "%0t error wait_stream %0d\n", $time, a);
          else $fwrite(log_file, "%0t stream_at %0d\n", $time, u_adc.stream_pointer);
        end
        "write": begin
          code = $fscanf(script_file, "%h %h", hex_a, hex_b);
          issue(4'd2, hex_a[15:0], hex_b, tag);
        end
        "read": begin
          code = $fscanf(script_file, "%h", hex_a);
          issue(4'd1, hex_a[15:0], 32'h0, tag);
        end
        "op": begin
          code = $fscanf(script_file, "%h %h %h", hex_c, hex_a, hex_b);
          issue(hex_c[3:0], hex_a[15:0], hex_b, tag);
        end
        "sync": begin
          code = $fscanf(script_file, "%d", a);
          wait_all(a, ok);
          if (!ok) $fwrite(log_file, "%0t error sync\n", $time);
        end
        "poll": begin
          longint deadline;
          logic [31:0] value;
          code = $fscanf(script_file, "%h %h %h %d", hex_a, hex_b, hex_c, a);
          deadline = $time + longint'(a) * 1000000;
          ok = 1'b0;
          while (!ok && $time < deadline) begin
            int seen;
            issue(4'd1, hex_a[15:0], 32'h0, tag);
            seen = u_host.response_seen[tag];
            while (u_host.response_seen[tag] == seen && $time < deadline) #10000;
            value = {u_host.last_response[tag][3], u_host.last_response[tag][2]};
            if (u_host.response_seen[tag] != seen && u_host.last_response[tag][0][11:8] == 4'd0
                && (value & hex_b) == hex_c)
              ok = 1'b1;
            else
              #2000000;
          end
          if (ok) $fwrite(log_file, "%0t poll_done %04h\n", $time, hex_a[15:0]);
          else $fwrite(log_file, "%0t error poll %04h\n", $time, hex_a[15:0]);
        end
        "flash_fill": begin
          // Flash bytes from a fixed pattern of their address, as the case scripts expect
          code = $fscanf(script_file, "%h %d", hex_a, a);
          for (int index = 0; index < a; index++)
            u_flash_chip.memory[hex_a + 32'(index)] = flash_pattern(hex_a + 32'(index));
          $fwrite(log_file, "%0t flash_fill %h %0d\n", $time, hex_a, a);
        end
        "trace_stop": begin
          if (u_trace.trace_file != 0) $fclose(u_trace.trace_file);
          u_trace.trace_file = 0;
          $fwrite(log_file, "%0t trace_stop\n", $time);
        end
        "mark": begin
          code = $fscanf(script_file, "%s", word);
          $fwrite(log_file, "%0t mark %s\n", $time, word);
        end
        "pattern_delay": begin
          code = $fscanf(script_file, "%h %d", hex_a, a);
          u_adc.pattern_delay_ps[hex_a[1:0]] = a < 0 ? -1 : a * 1000;
        end
        "pattern_base": begin
          for (int value = 0; value < 4; value++) pattern_base[value] = u_adc.pattern_frames[value];
        end
        "after_pattern": begin
          // Waits for the first frame of this pattern since pattern_base, then until delay_ns
          // after its adc_spi_cs_n rise
          longint due;
          code = $fscanf(script_file, "%h %d %d", hex_a, a, b);
          fork
            wait (u_adc.pattern_frames[hex_a[1:0]] > pattern_base[hex_a[1:0]]);
            #(longint'(b) * 1000000);
          join_any
          disable fork;
          if (u_adc.pattern_frames[hex_a[1:0]] <= pattern_base[hex_a[1:0]]) begin
            $fwrite(log_file, "%0t error after_pattern %02h no frame\n", $time, hex_a[7:0]);
          end else begin
            due = u_adc.pattern_frame_time[hex_a[1:0]] + longint'(a) * 1000;
            if (due < $time) $fwrite(log_file, "%0t error after_pattern %02h late\n", $time, hex_a[7:0]);
            else #(due - $time);
            $fwrite(log_file, "%0t after_pattern %02h %0d\n", $time, hex_a[7:0],
                    $time - u_adc.pattern_frame_time[hex_a[1:0]]);
          end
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
