// SSC profile estimator. Each set's UI length is taken against a centre that is updated
// once per 65,536 sets, and the smoothed deviation gives the rising crossings whose spacing
// is the modulation period. While consecutive periods agree, every set is folded into one
// of 1,024 bins of the accumulating buffer. After PROFILE_PERIODS periods that buffer
// freezes, is scanned for the results and waits for the host, while the other one fills.
module ssc_profile
  import lawu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  reg_strobe,
  input  logic                  reg_cancel,
  input  logic                  reg_write,
  input  logic [15:0]           reg_address,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_hit,
  output logic                  reg_ready,
  output logic [31:0]           reg_rdata,

  input  logic                  bnd_run,
  input  logic [15:0]           bnd_tag,
  input  logic [NCO_P_W-1:0]    nco_p,
  input  logic                  holding,

  input  logic                  pd_strobe,
  input  logic [15:0]           pd_tag,
  input  logic                  pd_hold,
  input  logic [5:0]            pd_weight,
  input  logic [PD_ERROR_W-1:0] pd_error
);

  localparam int DEV_W = 20;
  localparam int SMOOTH_W = DEV_W + PROFILE_FILTER_SHIFT + 2;
  localparam int BLOCK_W = DEV_W + PROFILE_CENTER_SHIFT;

  // Registers
  logic        control_enable;
  logic [7:0]  periods_value;
  logic [18:0] hyst_value;
  logic [10:0] read_pointer;
  logic [3:0]  data_high, data_high_next;
  logic [31:0] period_result, center_result, depth_result, power_result, peak_result;
  logic [9:0]  max_bin_result, min_bin_result;

  logic       locked, ready, held, frozen;
  logic       accumulating;
  logic [1:0] clear_active;

  // Requests are registered before they act, so the decode stays off the state logic.
  logic        request, writing, release_request;
  logic        request_q, write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;

  assign reg_hit = reg_address[15:4] == REG_PROFILE_CONTROL[15:4]
                   && reg_address[3:0] <= REG_PROFILE_DATA_HIGH[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
      address_q <= '0;
      wdata_q   <= '0;
    end else begin
      request_q <= reg_strobe && reg_hit && !reg_cancel;
      write_q   <= reg_write;
      address_q <= reg_address;
      wdata_q   <= reg_wdata;
    end
  end

  assign request = request_q && !reg_cancel;
  assign writing = request && write_q;

  // A write takes effect in the edge that ends the answer cycle, the edge in which the
  // sample register block answers the host, so a clock stop can't split the two. The block
  // answers a read a cycle after the unit, so the address step of a PROFILE_DATA_HIGH read
  // waits one cycle more. While reg_cancel is high every stage of the request in progress
  // is dropped.
  logic        apply_write, step_pending, apply_step;
  logic [15:0] apply_address;
  logic [31:0] apply_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_write   <= 1'b0;
      step_pending  <= 1'b0;
      apply_step    <= 1'b0;
      apply_address <= '0;
      apply_data    <= '0;
    end else begin
      apply_write   <= writing;
      step_pending  <= request && !write_q && address_q == REG_PROFILE_DATA_HIGH;
      apply_step    <= step_pending && !reg_cancel;
      apply_address <= address_q;
      apply_data    <= wdata_q;
    end
  end

  assign release_request = apply_write && !reg_cancel && apply_address == REG_PROFILE_STATUS
                           && apply_data[PROFILE_STATUS_READY_LSB] && ready;

  // Input stage
  // The detector entry that loop_nco applies after set n is on the detector output two
  // cycles before set n reaches these ports, so it is delayed by two cycles here.
  logic                  entry_strobe [2];
  logic [15:0]           entry_tag [2];
  logic                  entry_hold [2];
  logic [5:0]            entry_weight [2];
  logic [PD_ERROR_W-1:0] entry_error [2];
  logic                  active_in, active_prev;
  logic [PD_ERROR_W-1:0] applied_error;

  assign active_in = bnd_run && control_enable;
  assign applied_error =
    (entry_strobe[1] && !entry_hold[1] && entry_weight[1] != '0
     && entry_tag[1] == bnd_tag + 16'(1 - LOOP_DELAY)) ? entry_error[1] : '0;

  logic                  valid_1, first_1, hold_1;
  logic [NCO_P_W-1:0]    p_1;
  logic [PD_ERROR_W-1:0] e_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        entry_strobe[i] <= 1'b0;
        entry_tag[i]    <= '0;
        entry_hold[i]   <= 1'b0;
        entry_weight[i] <= '0;
        entry_error[i]  <= '0;
      end
      active_prev <= 1'b0;
      valid_1     <= 1'b0;
      first_1     <= 1'b0;
      hold_1      <= 1'b0;
      p_1         <= '0;
      e_1         <= '0;
    end else begin
      entry_strobe[0] <= pd_strobe;
      entry_tag[0]    <= pd_tag;
      entry_hold[0]   <= pd_hold;
      entry_weight[0] <= pd_weight;
      entry_error[0]  <= pd_error;
      entry_strobe[1] <= entry_strobe[0];
      entry_tag[1]    <= entry_tag[0];
      entry_hold[1]   <= entry_hold[0];
      entry_weight[1] <= entry_weight[0];
      entry_error[1]  <= entry_error[0];
      active_prev     <= active_in;
      valid_1         <= active_in;
      first_1         <= active_in && !active_prev;
      hold_1          <= holding;
      p_1             <= nco_p;
      e_1             <= applied_error;
    end
  end

  // Deviation
  logic [NCO_P_W-1:0]        center, center_used, center_next;
  logic                      block_end;
  // The low byte of the difference lies below the resolution of d.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [NCO_P_W:0]   difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [NCO_P_W-8:0] coarse;
  logic signed [DEV_W-1:0]   deviation;

  always_comb begin
    center_used = first_1 ? p_1 : center;
    difference  = signed'({1'b0, p_1}) - signed'({1'b0, center_used});
    coarse      = difference[NCO_P_W:8];
    if (coarse > (NCO_P_W-7)'((1 << (DEV_W - 1)) - 1))
      deviation = DEV_W'((1 << (DEV_W - 1)) - 1);
    else if (coarse < -(NCO_P_W-7)'(1 << (DEV_W - 1)))
      deviation = DEV_W'(-(1 << (DEV_W - 1)));
    else
      deviation = coarse[DEV_W-1:0];
  end

  logic                    valid_2, first_2, hold_2;
  logic signed [DEV_W-1:0] d_2;
  logic [PD_ERROR_W-1:0]   e_2;
  logic [NCO_P_W-1:0]      c_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      hold_2  <= 1'b0;
      d_2     <= '0;
      e_2     <= '0;
      c_2     <= '0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      hold_2  <= hold_1;
      d_2     <= deviation;
      e_2     <= e_1;
      c_2     <= center_used;
    end
  end

  // Centre blocks and smoothing
  // The centre changes at the end of the cycle in which the last set of a block is summed,
  // while the next set is already past the deviation, so the new centre applies from the
  // set after that.
  logic [PROFILE_CENTER_SHIFT-1:0]  block_count;
  logic signed [BLOCK_W-1:0]        block_sum, block_total;
  logic signed [SMOOTH_W-1:0]       smooth, smooth_next;
  logic signed [SMOOTH_W-PROFILE_FILTER_SHIFT-1:0] filtered, limit;
  logic                             above, under;
  logic                             valid_3, first_3, hold_3;
  logic signed [DEV_W-1:0]          d_3;
  logic [PD_ERROR_W-1:0]            e_3;
  logic [NCO_P_W-1:0]               c_3;

  assign block_total = (first_2 ? BLOCK_W'(0) : block_sum) + BLOCK_W'(d_2);
  assign center_next = center + (NCO_P_W'(block_total >>> PROFILE_CENTER_SHIFT) << 8);
  assign block_end   = valid_2 && !first_2 && block_count == '1;

  // The thresholds are compared here on the new value, so that the crossing is a register
  // by the time the period logic needs it.
  assign smooth_next = first_2 ? SMOOTH_W'(d_2)
                               : smooth + SMOOTH_W'(d_2) - (smooth >>> PROFILE_FILTER_SHIFT);
  assign filtered    = smooth_next[SMOOTH_W-1:PROFILE_FILTER_SHIFT];
  assign limit       = (SMOOTH_W-PROFILE_FILTER_SHIFT)'(hyst_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                  center <= '0;
    else if (valid_1 && first_1) center <= p_1;
    else if (block_end)          center <= center_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count   <= '0;
      block_sum     <= '0;
      smooth        <= '0;
      above         <= 1'b0;
      under         <= 1'b0;
      valid_3       <= 1'b0;
      first_3       <= 1'b0;
      hold_3        <= 1'b0;
      d_3           <= '0;
      e_3           <= '0;
      c_3           <= '0;
    end else begin
      if (valid_2) begin
        block_sum   <= block_end ? '0 : block_total;
        block_count <= first_2 ? PROFILE_CENTER_SHIFT'(1) : block_count + 1'b1;
        smooth      <= smooth_next;
        above       <= filtered > limit;
        under       <= filtered < -limit;
      end
      valid_3 <= valid_2;
      first_3 <= first_2;
      hold_3  <= hold_2;
      d_3     <= d_2;
      e_3     <= e_2;
      c_3     <= c_2;
    end
  end

  // Crossings and periods
  logic rising;
  logic below;

  assign rising = (!first_3 && below) && above;

  logic [16:0] since_new, since_step, step_gap;
  logic        fits_q, accepted_q, step_fits, full;
  logic        crossed, last_fits;
  logic [15:0] last_period;
  logic [7:0]  period_count;
  logic [23:0] period_sum;
  logic [22:0] increment, increment_next;
  logic [7:0]  periods_wanted;

  logic        fits, accepted, counting, freeze, reject;
  logic [7:0]  count_new, count_plus;
  logic [23:0] sum_new, sum_plus;

  // The sums are formed from registers alone and only selected by the crossing, which comes
  // late in the cycle.
  assign count_plus = period_count + 8'd1;
  assign sum_plus   = period_sum + 24'(since_new);
  logic        locked_prev, crossed_prev, ends_period;

  // The period checks of a set are formed one cycle ahead from the count of the set before,
  // since a crossing restarts the count and can only make the next set's checks fail.
  always_comb begin
    since_step = since_new[16] ? since_new : since_new + 17'd1;
    step_fits  = since_step >= 17'(PROFILE_PERIOD_MIN) && since_step <= 17'(PROFILE_PERIOD_MAX);
    step_gap   = since_step >= {1'b0, last_period} ? since_step - {1'b0, last_period}
                                                   : {1'b0, last_period} - since_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_new  <= '0;
      fits_q     <= 1'b0;
      accepted_q <= 1'b0;
    end else if (valid_2 && first_2) begin
      since_new  <= 17'd1;
      fits_q     <= 1'b0;
      accepted_q <= 1'b0;
    end else if (valid_3) begin
      since_new  <= rising ? 17'd1 : since_step;
      fits_q     <= !rising && step_fits;
      accepted_q <= !rising && step_fits && last_fits
                    && step_gap <= 17'(last_period >> PROFILE_ACCEPT_SHIFT);
    end
  end

  always_comb begin
    locked_prev    = !first_3 && locked;
    crossed_prev   = !first_3 && crossed;
    fits           = fits_q;
    accepted       = accepted_q;
    ends_period    = valid_3 && rising && crossed_prev;
    counting       = ends_period && accepted && locked_prev && period_count != 8'(PROFILE_COUNT_MAX);
    count_new      = counting ? count_plus : period_count;
    sum_new        = counting ? sum_plus : period_sum;
    periods_wanted = periods_value == '0 ? 8'd1 : periods_value;
    full           = period_count == 8'(PROFILE_COUNT_MAX) || period_count + 8'd1 >= periods_wanted;
    freeze         = ends_period && accepted && locked_prev && full
                     && !held && !clear_active[!accumulating];
    reject         = ends_period && !accepted;
  end

  // Divider jobs: the increment of each fitting period, and the mean period at a freeze
  logic        divide_start, divide_busy, divide_done;
  logic [32:0] divide_dividend;
  logic [31:0] divide_quotient;
  logic [15:0] divide_divisor;
  logic        increment_job, increment_running, period_waiting, period_running;
  logic [7:0]  freeze_count;
  logic [23:0] freeze_sum;
  logic        period_ready;
  logic [31:0] period_value;

  profile_divider divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .busy     (divide_busy),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  assign divide_start    = increment_job || (period_waiting && !divide_busy && !divide_done);
  assign divide_dividend = increment_job ? 33'h1_0000_0000 : {1'b0, freeze_sum, 8'd0};
  assign divide_divisor  = increment_job ? last_period : {8'd0, freeze_count};

  // Folding stage registers
  logic                    valid_4, rising_4, fold_4, hold_4, buffer_4;
  logic signed [DEV_W-1:0] d_4;
  logic [PD_ERROR_W-1:0]   e_4;
  logic                    freeze_pulse, scan_buffer;
  logic [NCO_P_W-1:0]      freeze_center;
  logic [1:0]              clear_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below             <= 1'b0;
      crossed           <= 1'b0;
      last_fits         <= 1'b0;
      last_period       <= '0;
      period_count      <= '0;
      period_sum        <= '0;
      increment         <= '0;
      increment_next    <= '0;
      locked            <= 1'b0;
      accumulating      <= 1'b0;
      held              <= 1'b0;
      frozen            <= 1'b0;
      increment_job     <= 1'b0;
      increment_running <= 1'b0;
      period_waiting    <= 1'b0;
      period_running    <= 1'b0;
      period_ready      <= 1'b0;
      period_value      <= '0;
      freeze_count      <= '0;
      freeze_sum        <= '0;
      freeze_center     <= '0;
      freeze_pulse      <= 1'b0;
      scan_buffer       <= 1'b0;
      valid_4           <= 1'b0;
      rising_4          <= 1'b0;
      fold_4            <= 1'b0;
      hold_4            <= 1'b0;
      buffer_4          <= 1'b0;
      d_4               <= '0;
      e_4               <= '0;
    end else begin
      increment_job <= 1'b0;
      freeze_pulse  <= 1'b0;

      if (valid_3) begin
        below <= under || (!above && !first_3 && below);
        if (first_3) begin
          crossed      <= 1'b0;
          last_fits    <= 1'b0;
          locked       <= 1'b0;
          period_count <= '0;
          period_sum   <= '0;
        end
        if (rising) crossed <= 1'b1;
        if (ends_period) begin
          last_period   <= since_new[15:0];
          last_fits     <= fits;
          increment_job <= fits;
          if (accepted) begin
            locked    <= 1'b1;
            increment <= increment_next;
            if (freeze) begin
              period_count  <= '0;
              period_sum    <= '0;
              freeze_count  <= count_new;
              freeze_sum    <= sum_new;
              freeze_center <= c_3;
              freeze_pulse  <= 1'b1;
              scan_buffer   <= accumulating;
              frozen        <= accumulating;
              accumulating  <= !accumulating;
              held          <= 1'b1;
            end else begin
              period_count <= count_new;
              period_sum   <= sum_new;
            end
          end else begin
            locked       <= 1'b0;
            period_count <= '0;
            period_sum   <= '0;
          end
        end
      end

      // divider jobs
      if (increment_job) increment_running <= 1'b1;
      if (freeze) begin
        period_waiting <= 1'b1;
        period_ready   <= 1'b0;
      end
      if (divide_start && !increment_job) begin
        period_waiting <= 1'b0;
        period_running <= 1'b1;
      end
      if (divide_done) begin
        if (increment_running) begin
          increment_running <= 1'b0;
          increment_next    <= divide_quotient[22:0];
        end else if (period_running) begin
          period_running <= 1'b0;
          period_ready   <= 1'b1;
          period_value   <= divide_quotient;
        end
      end

      if (release_request) held <= 1'b0;

      valid_4  <= valid_3;
      rising_4 <= rising;
      fold_4   <= valid_3 && (ends_period ? accepted : locked_prev);
      hold_4   <= hold_3;
      buffer_4 <= freeze ? !accumulating : accumulating;
      d_4      <= d_3;
      e_4      <= e_3;
    end
  end

  // Clears: both buffers after a reset, the accumulating one at a rejected period or a new
  // activation, the frozen one at its release
  always_comb begin
    clear_start = '0;
    if (valid_3 && (first_3 || reject)) clear_start[accumulating] = 1'b1;
    if (release_request) clear_start[frozen] = 1'b1;
  end

  logic [1:0][9:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active  <= 2'b11;
      clear_address <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (clear_start[b]) begin
          clear_active[b]  <= 1'b1;
          clear_address[b] <= '0;
        end else if (clear_active[b]) begin
          clear_address[b] <= clear_address[b] + 10'd1;
          if (clear_address[b] == 10'd1023) clear_active[b] <= 1'b0;
        end
      end
    end
  end

  // Phase and bin
  logic [31:0]             phase;
  logic [32:0]             phase_sum;
  logic [31:0]             phase_next;
  logic [9:0]              last_bin;
  logic                    write_5, buffer_5;
  logic [9:0]              bin_5;
  logic signed [DEV_W-1:0] d_5;
  logic [PD_ERROR_W-1:0]   e_5;

  assign phase_sum  = {1'b0, phase} + 33'(increment);
  assign phase_next = rising_4 ? '0 : (phase_sum[32] ? '1 : phase_sum[31:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= '0;
      last_bin <= '0;
      write_5  <= 1'b0;
      buffer_5 <= 1'b0;
      bin_5    <= '0;
      d_5      <= '0;
      e_5      <= '0;
    end else begin
      write_5 <= 1'b0;
      if (valid_4 && fold_4) begin
        phase    <= phase_next;
        last_bin <= phase_next[31:22];
        write_5  <= !hold_4 && (rising_4 || phase_next[31:22] != last_bin);
      end
      buffer_5 <= buffer_4;
      bin_5    <= phase_next[31:22];
      d_5      <= d_4;
      e_5      <= e_4;
    end
  end

  // Read, then add and write back
  logic [1:0][9:0]         read_address;
  logic [1:0][71:0]        read_data;
  logic [1:0]              write_enable;
  logic [1:0][9:0]         write_address;
  logic [1:0][71:0]        write_data;

  logic                    write_6, buffer_6, write_7, buffer_7;
  logic [9:0]              bin_6, bin_7;
  logic signed [DEV_W-1:0] d_6, d_7;
  logic [PD_ERROR_W-1:0]   e_6, e_7;
  logic [71:0]             word_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_6  <= 1'b0;
      buffer_6 <= 1'b0;
      bin_6    <= '0;
      d_6      <= '0;
      e_6      <= '0;
      write_7  <= 1'b0;
      buffer_7 <= 1'b0;
      bin_7    <= '0;
      d_7      <= '0;
      e_7      <= '0;
      word_7   <= '0;
    end else begin
      write_6  <= write_5;
      buffer_6 <= buffer_5;
      bin_6    <= bin_5;
      d_6      <= d_5;
      e_6      <= e_5;
      write_7  <= write_6;
      buffer_7 <= buffer_6;
      bin_7    <= bin_6;
      d_7      <= d_6;
      e_7      <= e_6;
      word_7   <= read_data[buffer_6];
    end
  end

  logic        fold_write;
  logic [7:0]  fold_count;
  logic [71:0] fold_word;

  assign fold_count = word_7[35:28];
  assign fold_write = write_7 && fold_count != 8'(PROFILE_COUNT_MAX);
  assign fold_word  = {word_7[71:36] + 36'(signed'(e_7)),
                       fold_count + 8'd1,
                       word_7[27:0] + 28'(d_7)};

  // Scan
  logic       scan_start, scan_reading, scan_done;
  logic [9:0] scan_address;
  logic [31:0] scan_depth, scan_power, scan_peak;
  logic [9:0]  scan_max_bin, scan_min_bin;
  logic [1:0]  scan_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scan_delay <= '0;
    else        scan_delay <= {scan_delay[0], freeze_pulse};
  end

  assign scan_start = scan_delay[1];

  logic [63:0] scan_data;

  assign scan_data = scan_buffer ? read_data[1][63:0] : read_data[0][63:0];

  profile_scan scan (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (scan_start),
    .read_address   (scan_address),
    .reading        (scan_reading),
    .read_data      (scan_data),
    .done           (scan_done),
    .depth          (scan_depth),
    .max_bin        (scan_max_bin),
    .min_bin        (scan_min_bin),
    .residual_power (scan_power),
    .residual_peak  (scan_peak)
  );

  // Host reads of a word
  logic       data_read_1, data_read_2;
  logic [1:0] data_latch;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (scan_reading && scan_buffer == 1'(b))
        read_address[b] = scan_address;
      else if (write_5 && buffer_5 == 1'(b))
        read_address[b] = bin_5;
      else
        read_address[b] = read_pointer[9:0];

      write_enable[b]  = clear_active[b] || (fold_write && buffer_7 == 1'(b));
      write_address[b] = clear_active[b] ? clear_address[b] : bin_7;
      write_data[b]    = clear_active[b] ? '0 : fold_word;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : buffers
    profile_buffer buffer (
      .clk           (clk),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b])
    );
  end

  // Results and status
  logic scan_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_finished  <= 1'b0;
      ready          <= 1'b0;
      period_result  <= '0;
      center_result  <= '0;
      depth_result   <= '0;
      max_bin_result <= '0;
      min_bin_result <= '0;
      power_result   <= '0;
      peak_result    <= '0;
    end else begin
      if (freeze_pulse) scan_finished <= 1'b0;
      else if (scan_done) scan_finished <= 1'b1;
      if (held && !ready && scan_finished && period_ready && !freeze_pulse) begin
        ready          <= 1'b1;
        period_result  <= period_value;
        center_result  <= freeze_center;
        depth_result   <= scan_depth;
        max_bin_result <= scan_max_bin;
        min_bin_result <= scan_min_bin;
        power_result   <= scan_power;
        peak_result    <= scan_peak;
      end
      if (release_request) ready <= 1'b0;
    end
  end

  // Register port
  logic [31:0] read_value;

  always_comb begin
    case (address_q)
      REG_PROFILE_CONTROL:         read_value = {31'd0, control_enable};
      REG_PROFILE_PERIODS:         read_value = {24'd0, periods_value};
      REG_PROFILE_HYST:            read_value = {13'd0, hyst_value};
      REG_PROFILE_STATUS:          read_value = {28'd0, clear_active[!accumulating], frozen,
                                                 ready, locked};
      REG_PROFILE_PERIOD:          read_value = period_result;
      REG_PROFILE_CENTER:          read_value = center_result;
      REG_PROFILE_DEPTH:           read_value = depth_result;
      REG_PROFILE_EXTREMES:        read_value = {6'd0, min_bin_result, 6'd0, max_bin_result};
      REG_PROFILE_RESIDUAL_POWER:  read_value = power_result;
      REG_PROFILE_RESIDUAL_PEAK:   read_value = peak_result;
      REG_PROFILE_ADDR:            read_value = {21'd0, read_pointer};
      REG_PROFILE_DATA_HIGH:       read_value = {28'd0, data_latch[1] ? data_high_next : data_high};
      default:                     read_value = '0;
    endcase
  end

  logic [71:0] host_word;
  logic [35:0] host_value;

  assign host_word  = read_data[frozen];
  assign host_value = read_pointer[10] ? host_word[71:36] : host_word[35:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= RST_PROFILE_CONTROL[0];
      periods_value  <= RST_PROFILE_PERIODS[7:0];
      hyst_value     <= RST_PROFILE_HYST[18:0];
      read_pointer   <= RST_PROFILE_ADDR[10:0];
      data_high      <= '0;
      data_high_next <= '0;
      data_latch     <= '0;
      data_read_1    <= 1'b0;
      data_read_2    <= 1'b0;
      reg_ready      <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_ready   <= 1'b0;
      reg_rdata   <= '0;
      data_read_1 <= request && !write_q && address_q == REG_PROFILE_DATA_LOW;
      data_read_2 <= data_read_1 && !reg_cancel;

      // The bits 35:32 that a PROFILE_DATA_LOW read latches take effect in the edge in which
      // the sample register block answers it, a cycle after the unit. A PROFILE_DATA_HIGH
      // read strobed in that cycle already returns them.
      data_latch <= {data_latch[0] && !reg_cancel, data_read_2 && !reg_cancel};
      if (data_latch[1] && !reg_cancel) data_high <= data_high_next;

      if (apply_write && !reg_cancel) begin
        case (apply_address)
          REG_PROFILE_CONTROL: control_enable <= apply_data[PROFILE_CONTROL_ENABLE_LSB];
          REG_PROFILE_PERIODS: periods_value  <= apply_data[7:0];
          REG_PROFILE_HYST:    hyst_value     <= apply_data[18:0];
          REG_PROFILE_ADDR:    read_pointer   <= apply_data[10:0];
          default: ;
        endcase
      end
      if (apply_step && !reg_cancel) read_pointer <= read_pointer + 11'd1;

      if (writing) begin
        reg_ready <= 1'b1;
      end else if (request && address_q != REG_PROFILE_DATA_LOW) begin
        reg_ready <= 1'b1;
        reg_rdata <= read_value;
      end

      if (data_read_2) begin
        reg_ready <= 1'b1;
        reg_rdata      <= ready ? host_value[31:0] : '0;
        data_high_next <= ready ? host_value[35:32] : '0;
      end
    end
  end

endmodule
