// Pin levels during resets and before the PLLs lock
`timescale 1ps/1ps

module pin_levels;

  // Checks and their counts
  typedef enum int {
    RESET_LEVELS, REG_RESET_LEVELS, WAKEUP_HIGH, USB_RESET_FALL, USB_RESET_RISE, LED_FOLLOW,
    SDRAM_BEFORE_CLOCK, SDRAM_INHIBIT, SDRAM_INIT, SDRAM_IDLE, DOMAINS_RESET, CHECK_COUNT
  } check_t;

  string names [CHECK_COUNT] = '{"reset_levels", "reg_reset_levels", "wakeup_high", "usb_reset_fall",
                                 "usb_reset_rise", "led_follow", "sdram_before_clock", "sdram_inhibit",
                                 "sdram_init", "sdram_idle", "domains_reset"};
  longint samples [CHECK_COUNT];
  longint failures [CHECK_COUNT];

  initial for (int c = 0; c < CHECK_COUNT; c++) begin
    samples[c] = 0;
    failures[c] = 0;
  end

  task automatic tally(input check_t check, input bit ok, input string detail);
    samples[check]++;
    if (!ok) begin
      failures[check]++;
      if (failures[check] <= 5) $display("pins: FAIL %s at %0t ps: %s", names[check], $time, detail);
    end
  endtask

  task automatic report();
    for (int c = 0; c < CHECK_COUNT; c++)
      $display("pins: check %s samples %0d failures %0d", names[c], samples[c], failures[c]);
  endtask

  // Board reset as the pins see it
  wire  reset_n     = fourstate_tb.reset_n;
  wire  pll_lock    = fourstate_tb.dut.u_clock_reset.pll_locked;
  wire  in_reset    = (reset_n !== 1'b1) || (pll_lock !== 1'b1);
  wire  flash_clock = fourstate_tb.dut.u_flash.u_usrmclk.mclk;

  longint reset_n_rise_ps = -1;
  longint lock_rise_ps = -1;
  bit     locked_at_release = 1'b0;

  function automatic string board_levels();
    string wrong = "";
    if (fourstate_tb.usb_reset_n !== 1'b0) wrong = {wrong, $sformatf(" usb_reset_n=%b", fourstate_tb.usb_reset_n)};
    if ({fourstate_tb.usb_rd_n, fourstate_tb.usb_oe_n, fourstate_tb.usb_wr_n} !== 3'b111)
      wrong = {wrong, $sformatf(" rd/oe/wr=%b%b%b", fourstate_tb.usb_rd_n, fourstate_tb.usb_oe_n,
                                fourstate_tb.usb_wr_n)};
    // The host model drives the bus for 6 ns after usb_oe_n rises
    if (!fourstate_tb.u_host.drive_data && {fourstate_tb.usb_data, fourstate_tb.usb_be} !== 18'bz)
      wrong = {wrong, $sformatf(" usb_data=%h usb_be=%b", fourstate_tb.usb_data, fourstate_tb.usb_be)};
    if (fourstate_tb.usb_wakeup_n !== 1'b1) wrong = {wrong, " usb_wakeup_n"};
    return {wrong, reg_levels()};
  endfunction

  function automatic string reg_levels();
    string wrong = "";
    if ({fourstate_tb.adc_spi_cs_n, fourstate_tb.adc_spi_sclk, fourstate_tb.adc_spi_mosi} !== 3'b100)
      wrong = {wrong, $sformatf(" adc_spi cs/sclk/mosi=%b%b%b", fourstate_tb.adc_spi_cs_n,
                                fourstate_tb.adc_spi_sclk, fourstate_tb.adc_spi_mosi)};
    if ({fourstate_tb.flash_cs_n, fourstate_tb.flash_mosi, flash_clock} !== 3'b100)
      wrong = {wrong, $sformatf(" flash cs/mosi/clock=%b%b%b", fourstate_tb.flash_cs_n,
                                fourstate_tb.flash_mosi, flash_clock)};
    if ({fourstate_tb.led, fourstate_tb.flag_clock_loss, fourstate_tb.flag_over_rate} !== 6'b0)
      wrong = {wrong, $sformatf(" led=%b flags=%b%b", fourstate_tb.led, fourstate_tb.flag_clock_loss,
                                fourstate_tb.flag_over_rate)};
    return wrong;
  endfunction

  function automatic string domain_resets();
    string wrong = "";
    if (fourstate_tb.dut.rst_reg_n !== 1'b0) wrong = {wrong, " reg"};
    if (fourstate_tb.dut.rst_usb_n !== 1'b0) wrong = {wrong, " usb"};
    if (fourstate_tb.dut.rst_sdram_n !== 1'b0) wrong = {wrong, " sdram"};
    if (fourstate_tb.dut.rst_sample_n !== 1'b0) wrong = {wrong, " sample"};
    if (fourstate_tb.dut.rst_capture_right_n !== 1'b0) wrong = {wrong, " capture_right"};
    return wrong;
  endfunction

  // Start and end of each board reset; the power-up reset starts when the testbench releases
  // the reset net at 1 ns
  task automatic reset_started();
    string wrong;
    wrong = board_levels();
    tally(RESET_LEVELS, wrong == "", {"100 ps after the reset started:", wrong});
    wrong = domain_resets();
    tally(DOMAINS_RESET, wrong == "", {"100 ps after the reset started, not in reset:", wrong});
  endtask

  initial begin
    #1100;
    if (in_reset) reset_started();
  end

  always @(in_reset) begin
    if (in_reset && $time > 1000) begin
      #100;
      if (in_reset) reset_started();
    end else if (!in_reset) begin
      locked_at_release = (lock_rise_ps < reset_n_rise_ps);
    end
  end

  always @(posedge reset_n) reset_n_rise_ps = $time;
  always @(posedge pll_lock) lock_rise_ps = $time;

  // Board levels on every bridge clock edge of a reset
  always @(posedge fourstate_tb.usb_clk) begin
    if (in_reset && $time > 1000) begin
      string wrong;
      wrong = board_levels();
      tally(RESET_LEVELS, wrong == "", {"during the reset:", wrong});
    end
  end

  // clk_reg reset alone
  always @(negedge fourstate_tb.dut.clk_reg or negedge fourstate_tb.dut.rst_reg_n) begin
    if (!in_reset && fourstate_tb.dut.rst_reg_n === 1'b0) begin
      string wrong;
      #100;
      wrong = reg_levels();
      tally(REG_RESET_LEVELS, wrong == "", {"clk_reg reset:", wrong});
    end
  end

  // usb_wakeup_n is a constant
  initial begin
    #1;
    tally(WAKEUP_HIGH, fourstate_tb.usb_wakeup_n === 1'b1, "at power-up");
  end
  always @(fourstate_tb.usb_wakeup_n)
    if ($time > 0) tally(WAKEUP_HIGH, fourstate_tb.usb_wakeup_n === 1'b1, "changed");

  // usb_reset_n falls only for a board reset and rises at the fourth clk_reg edge after it
  longint usb_reset_rise_ps = -1;
  int usb_reset_falls = 0;
  always @(negedge fourstate_tb.usb_reset_n)
    if ($time > 1000) begin
      usb_reset_falls++;
      tally(USB_RESET_FALL, in_reset, "fell outside a board reset");
    end

  logic usb_reset_last = 1'bx;
  always @(fourstate_tb.usb_reset_n) begin
    longint delay;
    if (usb_reset_last === 1'b0 && fourstate_tb.usb_reset_n === 1'b1) begin
      usb_reset_rise_ps = $time;
      delay = (reset_n_rise_ps > lock_rise_ps) ? $time - reset_n_rise_ps : $time - lock_rise_ps;
      if (locked_at_release)
        $display("pins: usb_reset_n rose %0d ps after reset_n rose with the PLL locked", delay);
      else
        $display("pins: usb_reset_n rose %0d ps after the PLL locked", delay);
      usb_rise();
    end
    usb_reset_last = fourstate_tb.usb_reset_n;
  end

  task automatic usb_rise();
    longint delay;
    delay = $time - reset_n_rise_ps;
    tally(USB_RESET_RISE, !in_reset && fourstate_tb.dut.clk_reg === 1'b1,
          "rose during a reset or away from a clk_reg edge");
    if (locked_at_release)
      tally(USB_RESET_RISE, delay > 60000 && delay <= 81000,
            $sformatf("rose %0d ps after reset_n, not at the fourth clk_reg edge (60 to 80 ns)", delay));
  endtask

  // LEDs and flags follow their sources one clk_reg cycle late
  logic [5:0] source_last;
  bit         source_known = 1'b0;

  function automatic logic [5:0] sources();
    return {fourstate_tb.dut.u_host.u_reg_file.flags[1], fourstate_tb.dut.u_host.u_reg_file.flags[0],
            fourstate_tb.dut.u_host.u_reg_file.heartbeat[24], fourstate_tb.dut.u_host.u_reg_file.flags[0],
            fourstate_tb.dut.u_host.u_reg_file.locked, fourstate_tb.dut.capture_valid};
  endfunction

  always @(negedge fourstate_tb.dut.clk_reg) begin
    logic [5:0] pins;
    pins = {fourstate_tb.flag_over_rate, fourstate_tb.flag_clock_loss, fourstate_tb.led[3],
            fourstate_tb.led[2], fourstate_tb.led[1], fourstate_tb.led[0]};
    if (in_reset || fourstate_tb.dut.rst_reg_n !== 1'b1) begin
      source_known = 1'b0;
    end else begin
      if (source_known)
        tally(LED_FOLLOW, pins === source_last,
               $sformatf("flag_over_rate flag_clock_loss led[3:0] = %b, sources a cycle earlier %b", pins,
                         source_last));
      source_last = sources();
      source_known = 1'b1;
    end
  end

  // SDRAM pins, sampled where the SDRAM takes them
  localparam int WAIT_CYCLES = 13334;
  localparam int MODE_CYCLES = 13356;
  localparam int PIPELINE_SLACK = 2;

  typedef enum int {BEFORE_CLOCK, WAITING, STARTING, INITIALIZED} sdram_phase_t;
  sdram_phase_t sdram_phase = BEFORE_CLOCK;
  bit     sdram_reset_pending = 1'b0;
  longint release_cycle = -1;
  longint sdram_cycle = 0;
  longint refresh_cycle [2];
  int     refreshes = 0;
  longint last_access_cycle = -100;
  bit     clk_sdram_seen = 1'b0;

  wire sdram_reset = in_reset || fourstate_tb.dut.rst_sdram_n !== 1'b1;

  always @(posedge fourstate_tb.sdram_clk)
    if (!clk_sdram_seen) tally(SDRAM_BEFORE_CLOCK, 1'b0, "sdram_clk toggled before clk_sdram ran");

  // Each reset takes effect at the pins from the next clk_sdram edge
  always @(posedge sdram_reset) sdram_reset_pending = 1'b1;

  always @(posedge fourstate_tb.dut.clk_sdram) begin
    if (!clk_sdram_seen) begin
      clk_sdram_seen = 1'b1;
      tally(SDRAM_BEFORE_CLOCK, 1'b1, "first clk_sdram edge");
    end
    sdram_cycle++;
    if (sdram_reset_pending || (sdram_phase == BEFORE_CLOCK && sdram_reset)) begin
      sdram_reset_pending = 1'b0;
      sdram_phase = WAITING;
      release_cycle = -1;
      refreshes = 0;
    end
    if (sdram_phase == WAITING && !sdram_reset && release_cycle < 0) release_cycle = sdram_cycle;
  end

  always @(posedge fourstate_tb.sdram_clk) begin
    logic [3:0] command;
    string      levels;
    command = {fourstate_tb.sdram_cs_n, fourstate_tb.sdram_ras_n, fourstate_tb.sdram_cas_n,
               fourstate_tb.sdram_we_n};
    levels = $sformatf("cke %b cs/ras/cas/we %b dqm %b ba %b addr %h dq %h", fourstate_tb.sdram_cke, command,
                       fourstate_tb.sdram_dqm, fourstate_tb.sdram_ba, fourstate_tb.sdram_addr,
                       fourstate_tb.sdram_dq);
    case (sdram_phase)
      WAITING: begin
        if (command[3] === 1'b0 && release_cycle >= 0) begin
          $display("pins: first SDRAM command %b addr %h %0d clk_sdram cycles after the reset ended",
                   command, fourstate_tb.sdram_addr, sdram_cycle - release_cycle);
          tally(SDRAM_INIT, command === 4'b0010 && fourstate_tb.sdram_addr[10] === 1'b1,
                 $sformatf("first command %b, not a precharge of all banks", command));
          tally(SDRAM_INIT, sdram_cycle - release_cycle >= WAIT_CYCLES
                             && sdram_cycle - release_cycle <= WAIT_CYCLES + PIPELINE_SLACK,
                 $sformatf("precharge %0d cycles after the reset, not %0d", sdram_cycle - release_cycle,
                           WAIT_CYCLES));
          sdram_phase = STARTING;
        end else begin
          tally(SDRAM_INHIBIT, fourstate_tb.sdram_cke === 1'b1 && command === 4'b1111
                                && fourstate_tb.sdram_dqm === 4'hF && fourstate_tb.sdram_ba === 2'b00
                                && fourstate_tb.sdram_addr === 13'h0 && fourstate_tb.sdram_dq === 32'bz,
                 {"in the reset or its wait: ", levels});
        end
      end
      STARTING: begin
        if (command === 4'b0001) begin
          if (refreshes < 2) refresh_cycle[refreshes] = sdram_cycle;
          refreshes++;
        end else if (command === 4'b0000) begin
          $display("pins: SDRAM mode register %h bank %b, %0d cycles after the reset ended, refreshes %0d",
                   fourstate_tb.sdram_addr, fourstate_tb.sdram_ba, sdram_cycle - release_cycle, refreshes);
          tally(SDRAM_INIT, refreshes == 2 && refresh_cycle[1] - refresh_cycle[0] == 9,
                 $sformatf("%0d refreshes before the mode register", refreshes));
          tally(SDRAM_INIT, fourstate_tb.sdram_addr === 13'h033 && fourstate_tb.sdram_ba === 2'b00,
                 {"mode register ", levels});
          tally(SDRAM_INIT, sdram_cycle - release_cycle >= MODE_CYCLES
                            && sdram_cycle - release_cycle <= MODE_CYCLES + PIPELINE_SLACK,
                 $sformatf("mode register %0d cycles after the reset, not %0d", sdram_cycle - release_cycle,
                           MODE_CYCLES));
          sdram_phase = INITIALIZED;
        end else if (command !== 4'b0111 && command !== 4'b1111) begin
          tally(SDRAM_INIT, 1'b0, {"unexpected command in the initialization: ", levels});
        end
      end
      INITIALIZED: begin
        if (command === 4'b0101 || command === 4'b0100) last_access_cycle = sdram_cycle;
        tally(SDRAM_IDLE, command[3] === 1'b0 && fourstate_tb.sdram_cke === 1'b1,
               {"command inhibit or cke low after the initialization: ", levels});
        if (command === 4'b0111 && sdram_cycle - last_access_cycle > 12)
          tally(SDRAM_IDLE, fourstate_tb.sdram_dqm === 4'h0, {"idle NOP without the masks low: ", levels});
      end
      default: ;
    endcase
  end

endmodule
