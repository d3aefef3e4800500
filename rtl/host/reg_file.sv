// clk_reg register file, LEDs and flag pins
module reg_file
  import lawu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // bus
  input  logic               strobe,
  input  logic               write,
  input  logic [15:0]        address,
  input  logic [31:0]        wdata,
  output logic               wait_request,
  output logic               hit,
  output logic [31:0]        rdata,

  // capture control and status
  output logic               train_start,
  output logic               auto_retrain,
  output logic               spi_host_start,
  output logic [15:0]        spi_host_frame,
  input  logic               spi_busy,
  input  logic [15:0]        spi_rx_frame,
  input  logic               capture_valid,
  input  logic               clock_present,
  input  logic               training_busy,
  input  logic               clock_loss_event,
  input  logic               training_failed_event,
  input  logic               train_done_event,
  input  logic [31:0]        train_cycles,
  input  logic [31:0]        pair_lock,
  input  logic [3:0]         fifo_offset,
  input  logic [33:0][31:0]  pair_tap,

  // reset state, already in clk_reg
  input  logic               sample_in_reset,
  input  logic               capture_right_in_reset,
  input  logic               sdram_in_reset,
  input  logic               usb_in_reset,
  input  logic               pll_locked,
  input  logic               usb_pll_locked,
  output logic               reset_sample_request,
  output logic               reset_capture_right_request,
  output logic               reset_sdram_request,

  // loop state from clk_sample, lock state already in clk_reg
  input  logic               over_rate_sample,
  input  logic               locked,
  input  logic               lock_fall,

  // indicators
  output logic [3:0]         led,
  output logic               flag_clock_loss,
  output logic               flag_over_rate
);

  logic        over_rate;
  logic        training_failed_last, training_busy_last;
  logic [3:0]  flags;
  logic [31:0] loss_count, train_count, lock_loss_count;
  logic [24:0] heartbeat;
  logic [31:0] status_word;
  logic        do_write;

  sync2 u_loop_sync (.clk(clk), .rst_n(rst_n), .d(over_rate_sample), .q(over_rate));

  assign do_write     = strobe && write;
  assign wait_request = write && (address == REG_ADC_SPI) && spi_busy;

  // training_busy falls in the cycle of the failure event, a cycle before training_failed_last
  // is set, so the event itself shows as training_failed in that cycle.
  always_comb begin
    status_word = '0;
    status_word[STATUS_CAPTURE_VALID_LSB]          = capture_valid;
    status_word[STATUS_CLOCK_PRESENT_LSB]          = clock_present;
    status_word[STATUS_TRAINING_BUSY_LSB]          = training_busy;
    status_word[STATUS_TRAINING_FAILED_LSB]        = training_failed_last || training_failed_event;
    status_word[STATUS_SAMPLE_IN_RESET_LSB]        = sample_in_reset;
    status_word[STATUS_CAPTURE_RIGHT_IN_RESET_LSB] = capture_right_in_reset;
    status_word[STATUS_SDRAM_IN_RESET_LSB]         = sdram_in_reset;
    status_word[STATUS_USB_IN_RESET_LSB]           = usb_in_reset;
    status_word[STATUS_PLL_LOCKED_LSB]             = pll_locked;
    status_word[STATUS_USB_PLL_LOCKED_LSB]         = usb_pll_locked;
    status_word[STATUS_LOCKED_LSB]                 = locked;
  end

  // Writes, events and counters
  // A flag that is set in the cycle of a write-one-to-clear stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_retrain                <= RST_CONTROL[CONTROL_AUTO_RETRAIN_LSB];
      train_start                 <= 1'b0;
      spi_host_start              <= 1'b0;
      spi_host_frame              <= '0;
      flags                       <= '0;
      loss_count                  <= '0;
      train_count                 <= '0;
      lock_loss_count             <= '0;
      training_failed_last        <= 1'b0;
      training_busy_last          <= 1'b0;
      reset_sample_request        <= 1'b0;
      reset_capture_right_request <= 1'b0;
      reset_sdram_request         <= 1'b0;
    end else begin
      train_start                 <= 1'b0;
      spi_host_start              <= 1'b0;
      reset_sample_request        <= 1'b0;
      reset_capture_right_request <= 1'b0;
      reset_sdram_request         <= 1'b0;

      if (do_write) begin
        case (address)
          REG_FLAGS: flags <= flags & ~wdata[3:0];
          REG_CONTROL: begin
            train_start  <= wdata[CONTROL_TRAIN_START_LSB];
            auto_retrain <= wdata[CONTROL_AUTO_RETRAIN_LSB];
          end
          REG_RESET_CONTROL: begin
            reset_sample_request        <= wdata[RESET_CONTROL_SAMPLE_LSB];
            reset_capture_right_request <= wdata[RESET_CONTROL_CAPTURE_RIGHT_LSB];
            reset_sdram_request         <= wdata[RESET_CONTROL_SDRAM_LSB];
          end
          REG_ADC_SPI: begin
            spi_host_start <= 1'b1;
            spi_host_frame <= wdata[15:0];
          end
          default: ;
        endcase
      end

      if (clock_loss_event)      flags[FLAGS_CLOCK_LOSS_LSB]      <= 1'b1;
      if (over_rate)             flags[FLAGS_OVER_RATE_LSB]       <= 1'b1;
      if (training_failed_event) flags[FLAGS_TRAINING_FAILED_LSB] <= 1'b1;
      if (lock_fall)             flags[FLAGS_LOCK_LOST_LSB]       <= 1'b1;

      if (clock_loss_event) loss_count  <= loss_count + 1'b1;
      if (train_done_event) train_count <= train_count + 1'b1;
      if (lock_fall && lock_loss_count != '1) lock_loss_count <= lock_loss_count + 1'b1;

      training_busy_last <= training_busy;
      if (training_failed_event)                   training_failed_last <= 1'b1;
      else if (training_busy && !training_busy_last) training_failed_last <= 1'b0;
    end
  end

  // Reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit   <= 1'b0;
      rdata <= '0;
    end else if (strobe) begin
      hit   <= 1'b1;
      rdata <= '0;
      case (address)
        REG_ID:            rdata <= RST_ID;
        REG_VERSION:       rdata <= RST_VERSION;
        REG_STATUS:        rdata <= status_word;
        REG_FLAGS:         rdata <= {28'd0, flags};
        REG_CONTROL:       rdata[CONTROL_AUTO_RETRAIN_LSB] <= auto_retrain;
        REG_RESET_CONTROL: rdata <= '0;
        REG_LOSS_COUNT:    rdata <= loss_count;
        REG_LOCK_LOSS_COUNT: rdata <= lock_loss_count;
        REG_TRAIN_COUNT:   rdata <= train_count;
        REG_TRAIN_CYCLES:  rdata <= train_cycles;
        REG_PAIR_LOCK:     rdata <= pair_lock;
        REG_FIFO_OFFSET:   rdata <= {28'd0, fifo_offset};
        REG_ADC_SPI:       rdata <= {spi_busy, 15'd0, spi_rx_frame};
        default: begin
          if (address >= REG_PAIR_TAP && address < REG_PAIR_TAP + 16'(REG_PAIR_TAP_COUNT))
            rdata <= pair_tap[6'(address - REG_PAIR_TAP)];
          else
            hit <= 1'b0;
        end
      endcase
    end
  end

  // Indicators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heartbeat       <= '0;
      led             <= '0;
      flag_clock_loss <= 1'b0;
      flag_over_rate  <= 1'b0;
    end else begin
      heartbeat       <= heartbeat + 1'b1;
      led             <= {heartbeat[24], flags[FLAGS_CLOCK_LOSS_LSB], locked, capture_valid};
      flag_clock_loss <= flags[FLAGS_CLOCK_LOSS_LSB];
      flag_over_rate  <= flags[FLAGS_OVER_RATE_LSB];
    end
  end

endmodule
