// Lock detector. We sum every set's detector error, crossings, misses, kept NCO boundaries,
// outer symbols, adjacent crossings, slips, holds and clamp hits over windows of LOCK_WINDOW
// sets, judge each window against the LOCK_* limits, and count good windows to declare lock
// and bad ones to declare a loss. A set passes an input register, the window sums, the verdict and the state
// update, so a lock or loss shows four cycles after the set that closed its window. A cleared
// run or a clock-loss request takes the same stages, so it acts after every window closed
// before it.
module lock_detector
  import lawu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_strobe,
  input  logic        reg_cancel,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_hit,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  // LOOP_CONTROL.run, and one set at the phase detector's output
  input  logic        run,
  input  logic        set_strobe,
  input  logic [17:0] set_error,
  input  logic [5:0]  set_weight,
  input  logic        set_hold,
  input  logic [2:0]  set_cross,
  input  logic [2:0]  set_miss,
  input  logic        set_slip,
  input  logic [2:0]  set_kept,
  input  logic [2:0]  set_outer,
  input  logic [3:0]  set_slot_cross,
  input  logic [3:0]  set_slot_valid,
  input  logic        set_clamp,
  input  logic [63:0] set_bsn,

  // clock-loss handshake with clk_reg
  input  logic        unlock_request,
  output logic        unlock_ack,

  output logic        locked,
  output logic        locked_held,
  output logic        lock_loss
);

  localparam logic [1:0] CAUSE_RELEASE     = 2'd1;
  localparam logic [1:0] CAUSE_RUN_CLEARED = 2'd2;
  localparam logic [1:0] CAUSE_CLOCK       = 2'd3;
  localparam int         WINDOW_MIN        = 16;

  // Settings
  // A write is registered on its strobe and takes effect in the next edge, the one in which
  // the sample register block answers the host. While reg_cancel is high it is dropped.
  logic [15:0] window_length;
  logic [17:0] min_cross, max_miss, max_kept;
  logic [31:0] max_error;
  logic [7:0]  acquire_count, release_count;
  logic        setting_pending, setting_write;
  logic [15:0] setting_address;
  logic [31:0] setting_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) setting_pending <= 1'b0;
    else        setting_pending <= reg_strobe && reg_write && reg_hit && !reg_cancel;
  end

  always_ff @(posedge clk) begin
    setting_address <= reg_address;
    setting_data    <= reg_wdata;
  end

  assign setting_write = setting_pending && !reg_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length <= RST_LOCK_WINDOW[15:0];
      min_cross     <= RST_LOCK_MIN_CROSS[17:0];
      max_error     <= RST_LOCK_MAX_ERROR;
      max_miss      <= RST_LOCK_MAX_MISS[17:0];
      max_kept      <= RST_LOCK_MAX_KEPT[17:0];
      acquire_count <= RST_LOCK_COUNTS[LOCK_COUNTS_ACQUIRE_LSB +: 8];
      release_count <= RST_LOCK_COUNTS[LOCK_COUNTS_RELEASE_LSB +: 8];
    end else if (setting_write) begin
      case (setting_address)
        REG_LOCK_WINDOW:    window_length <= setting_data[15:0] < 16'(WINDOW_MIN) ?
                                             16'(WINDOW_MIN) : setting_data[15:0];
        REG_LOCK_MIN_CROSS: min_cross     <= setting_data[17:0] == '0 ? 18'd1 : setting_data[17:0];
        REG_LOCK_MAX_ERROR: max_error     <= setting_data;
        REG_LOCK_MAX_MISS:  max_miss      <= setting_data[17:0];
        REG_LOCK_MAX_KEPT:  max_kept      <= setting_data[17:0];
        REG_LOCK_COUNTS: begin
          acquire_count <= setting_data[LOCK_COUNTS_ACQUIRE_LSB +: 8];
          release_count <= setting_data[LOCK_COUNTS_RELEASE_LSB +: 8];
        end
        default: ;
      endcase
    end
  end

  // Clock-loss request
  logic request_seen;

  sync2 u_request_sync (.clk(clk), .rst_n(rst_n), .d(unlock_request), .q(request_seen));

  // Window end at the input
  // The count holds the sets already in the window, so a LOCK_WINDOW written at or below it
  // ends the window at the next set.
  logic        input_clear, input_take, input_end;
  logic [15:0] window_count;

  assign input_clear = !run || request_seen;
  assign input_take  = set_strobe && !input_clear;
  assign input_end   = input_take && 17'(window_count) + 17'd1 >= 17'(window_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                     window_count <= '0;
    else if (input_clear)           window_count <= '0;
    else if (input_end)             window_count <= '0;
    else if (input_take)            window_count <= window_count + 16'd1;
  end

  // Adjacent crossings
  // Slot 0 pairs with the last valid slot of the latest taken set that had one, so a set
  // without valid slots passes the bit on. A clear drops it, as at set 0 of a run.
  logic [3:0] slot_crossed, slot_chain;
  logic [2:0] set_adjacent;
  logic       last_crossed, crossed_before;

  assign slot_crossed = set_slot_cross & set_slot_valid;
  assign slot_chain   = slot_crossed & {slot_crossed[2:0], crossed_before};
  assign set_adjacent = 3'(slot_chain[0]) + 3'(slot_chain[1]) + 3'(slot_chain[2]) +
                        3'(slot_chain[3]);

  always_comb begin
    last_crossed = slot_crossed[0];
    for (int k = 1; k < 4; k++)
      if (set_slot_valid[k]) last_crossed = slot_crossed[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                                  crossed_before <= 1'b0;
    else if (input_clear)                        crossed_before <= 1'b0;
    else if (input_take && set_slot_valid != '0) crossed_before <= last_crossed;
  end

  // Stage A: the set registered, with the settings it is judged against
  logic        a_take, a_end, a_clear, a_request, a_run;
  logic [2:0]  a_outer, a_adjacent;
  logic        a_clamp;
  logic [17:0] a_error;
  logic [2:0]  a_cross, a_miss, a_kept;
  logic        a_slip, a_hold;
  logic [63:0] a_bsn;
  logic [17:0] a_min_cross, a_max_miss, a_max_kept;
  logic [31:0] a_max_error;
  logic [7:0]  a_acquire, a_release;
  logic [17:0] error_magnitude;

  assign error_magnitude = set_error[17] ? 18'(-set_error) : set_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_take    <= 1'b0;
      a_end     <= 1'b0;
      a_clear   <= 1'b0;
      a_request <= 1'b0;
      a_run     <= 1'b0;
    end else begin
      a_take    <= input_take;
      a_end     <= input_end;
      a_clear   <= input_clear;
      a_request <= request_seen;
      a_run     <= run;
    end
  end

  always_ff @(posedge clk) begin
    a_error     <= (set_weight != '0 && !set_hold) ? error_magnitude : '0;
    a_cross     <= set_cross;
    a_miss      <= set_miss;
    a_kept      <= set_kept;
    a_outer     <= set_outer;
    a_adjacent  <= set_adjacent;
    a_clamp     <= set_clamp;
    a_slip      <= set_slip;
    a_hold      <= set_hold;
    a_bsn       <= set_bsn;
    a_min_cross <= min_cross;
    a_max_miss  <= max_miss;
    a_max_kept  <= max_kept;
    a_max_error <= max_error;
    a_acquire   <= acquire_count;
    a_release   <= release_count;
  end

  // Window sums
  logic [31:0] error_sum, error_next;
  logic [17:0] cross_sum, miss_sum, kept_sum, outer_sum, adjacent_sum;
  logic [17:0] cross_next, miss_next, kept_next, outer_next, adjacent_next;
  logic        clamp_seen, clamp_next;
  logic [7:0]  slip_sum, slip_next;
  logic        hold_seen, hold_next;
  logic [32:0] error_wide;
  logic [8:0]  slip_wide;

  assign error_wide = 33'(error_sum) + 33'(a_error);
  assign error_next = error_wide[32] ? '1 : error_wide[31:0];
  assign cross_next = cross_sum + 18'(a_cross);
  assign miss_next  = miss_sum + 18'(a_miss);
  assign kept_next  = kept_sum + 18'(a_kept);
  assign outer_next = outer_sum + 18'(a_outer);
  assign adjacent_next = adjacent_sum + 18'(a_adjacent);
  assign clamp_next = clamp_seen || a_clamp;
  assign slip_wide  = 9'(slip_sum) + 9'(a_slip);
  assign slip_next  = slip_wide[8] ? '1 : slip_wide[7:0];
  assign hold_next  = hold_seen || a_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
      cross_sum <= '0;
      miss_sum  <= '0;
      kept_sum  <= '0;
      outer_sum <= '0;
      adjacent_sum <= '0;
      clamp_seen <= 1'b0;
      slip_sum  <= '0;
      hold_seen <= 1'b0;
    end else if (a_clear || a_end) begin
      error_sum <= '0;
      cross_sum <= '0;
      miss_sum  <= '0;
      kept_sum  <= '0;
      outer_sum <= '0;
      adjacent_sum <= '0;
      clamp_seen <= 1'b0;
      slip_sum  <= '0;
      hold_seen <= 1'b0;
    end else if (a_take) begin
      error_sum <= error_next;
      cross_sum <= cross_next;
      miss_sum  <= miss_next;
      kept_sum  <= kept_next;
      outer_sum <= outer_next;
      adjacent_sum <= adjacent_next;
      clamp_seen <= clamp_next;
      slip_sum  <= slip_next;
      hold_seen <= hold_next;
    end
  end

  // A loss from a run clear or a request keeps the BSN of the last set taken before it
  logic [63:0] taken_bsn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)      taken_bsn <= '0;
    else if (a_take) taken_bsn <= a_bsn;
  end

  // Stage B: a closed window or a clear, with the settings of its last set
  logic        b_end, b_clear, b_request, b_run;
  logic [31:0] b_error;
  logic [17:0] b_cross, b_miss, b_kept, b_outer, b_adjacent;
  logic        b_clamp;
  logic        b_slip, b_hold;
  logic [63:0] b_bsn;
  logic [17:0] b_min_cross, b_max_miss, b_max_kept;
  logic [31:0] b_max_error;
  logic [7:0]  b_acquire, b_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_end     <= 1'b0;
      b_clear   <= 1'b0;
      b_request <= 1'b0;
      b_run     <= 1'b0;
    end else begin
      b_end     <= a_end;
      b_clear   <= a_clear;
      b_request <= a_request;
      b_run     <= a_run;
    end
  end

  always_ff @(posedge clk) begin
    if (a_end)   b_bsn <= a_bsn;
    if (a_clear) b_bsn <= taken_bsn;
    if (a_end) begin
      b_error     <= error_next;
      b_cross     <= cross_next;
      b_miss      <= miss_next;
      b_kept      <= kept_next;
      b_outer     <= outer_next;
      b_adjacent  <= adjacent_next;
      b_clamp     <= clamp_next;
      b_slip      <= slip_next != '0;
      b_hold      <= hold_next;
      b_min_cross <= a_min_cross;
      b_max_miss  <= a_max_miss;
      b_max_kept  <= a_max_kept;
      b_max_error <= a_max_error;
      b_acquire   <= a_acquire;
      b_release   <= a_release;
    end
  end

  // Stage C: the verdict
  logic        c_end, c_clear, c_request, c_run, c_good;
  logic [31:0] c_error;
  logic [17:0] c_cross;
  logic [13:0] c_miss;
  logic        c_slip, c_hold, c_clamp, c_inner, c_paired, c_kept;
  logic        inner, paired, kept_over;

  // Fewer outer symbols, or adjacent crossings, than an eighth of the crossings
  assign inner     = {b_outer, 3'b000} < 21'(b_cross);
  assign paired    = {b_adjacent, 3'b000} < 21'(b_cross);
  assign kept_over = b_kept > b_max_kept;
  logic [63:0] c_bsn;
  logic [7:0]  c_acquire, c_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_end     <= 1'b0;
      c_clear   <= 1'b0;
      c_request <= 1'b0;
      c_run     <= 1'b0;
    end else begin
      c_end     <= b_end;
      c_clear   <= b_clear;
      c_request <= b_request;
      c_run     <= b_run;
    end
  end

  always_ff @(posedge clk) begin
    c_good    <= !b_hold && !b_slip && !b_clamp && !inner && !paired && !kept_over &&
                 b_cross >= b_min_cross && b_miss <= b_max_miss && b_error <= b_max_error;
    c_error   <= b_error;
    c_cross   <= b_cross;
    c_miss    <= b_miss[17:14] != '0 ? '1 : b_miss[13:0];
    c_slip    <= b_slip;
    c_hold    <= b_hold;
    c_clamp   <= b_clamp;
    c_inner   <= inner;
    c_paired  <= paired;
    c_kept    <= kept_over;
    c_bsn     <= b_bsn;
    c_acquire <= b_acquire == '0 ? 8'd1 : b_acquire;
    c_release <= b_release == '0 ? 8'd1 : b_release;
  end

  // Lock state
  logic [7:0]  good_run, bad_run;
  logic        last_good, last_hold, last_slip, last_clamp, last_inner, last_paired, last_kept;
  logic [1:0]  loss_cause;
  logic [31:0] last_error, peak_error;
  logic [17:0] last_cross;
  logic [13:0] last_miss;
  logic [63:0] lock_bsn, loss_bsn;
  logic        declare_lock, declare_release, declare_clear;

  assign declare_lock    = c_end && !c_clear && c_good && !locked && good_run + 8'd1 >= c_acquire;
  assign declare_release = c_end && !c_clear && !c_good && locked && bad_run + 8'd1 >= c_release;
  assign declare_clear   = c_clear && locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      good_run   <= '0;
      bad_run    <= '0;
      lock_loss  <= 1'b0;
      unlock_ack <= 1'b0;
      loss_cause <= '0;
      lock_bsn   <= '0;
      loss_bsn   <= '0;
    end else begin
      lock_loss  <= declare_release || (declare_clear && !c_run);
      unlock_ack <= c_request && !locked;

      if (c_clear) begin
        locked   <= 1'b0;
        good_run <= '0;
        bad_run  <= '0;
      end else if (c_end) begin
        if (c_good && !locked) good_run <= declare_lock ? '0 : good_run + 8'd1;
        if (!c_good && !locked) good_run <= '0;
        if (c_good && locked) bad_run <= '0;
        if (!c_good && locked) bad_run <= declare_release ? '0 : bad_run + 8'd1;
        if (declare_lock) locked <= 1'b1;
        if (declare_release) locked <= 1'b0;
      end

      if (declare_lock) lock_bsn <= c_bsn;
      if (declare_release || declare_clear) loss_bsn <= c_bsn;
      if (declare_release) loss_cause <= CAUSE_RELEASE;
      if (declare_clear) loss_cause <= c_run ? CAUSE_CLOCK : CAUSE_RUN_CLEARED;
    end
  end

  // Lock level for clk_reg
  // A clear in the cycle after a declared lock leaves L set for a single cycle, shorter than
  // a clk_reg period, so the copy that crosses holds every rise for three cycles.
  rise_stretch u_locked_stretch (.clk(clk), .rst_n(rst_n), .d(locked), .q(locked_held));

  // Last window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_good  <= 1'b0;
      last_hold  <= 1'b0;
      last_slip  <= 1'b0;
      last_clamp <= 1'b0;
      last_inner <= 1'b0;
      last_paired <= 1'b0;
      last_kept  <= 1'b0;
      last_error <= '0;
      last_cross <= '0;
      last_miss  <= '0;
      peak_error <= '0;
    end else if (c_end && !c_clear) begin
      last_good  <= c_good;
      last_hold  <= c_hold;
      last_slip  <= c_slip;
      last_clamp <= c_clamp;
      last_inner <= c_inner;
      last_paired <= c_paired;
      last_kept  <= c_kept;
      last_error <= c_error;
      last_cross <= c_cross;
      last_miss  <= c_miss;
      if (declare_lock)              peak_error <= '0;
      else if (c_error > peak_error) peak_error <= c_error;
    end
  end

  // Register reads
  // A read of a low BSN half latches its high half, so both belong to one event. The half
  // is kept aside until the edge in which the sample register block answers the read, a
  // cycle after the unit, and dropped while reg_cancel is high. A high read strobed in that
  // cycle already returns it.
  logic [31:0] read_word, lock_bsn_high, loss_bsn_high, bsn_high_next;
  logic        read_strobe;
  logic [1:0]  lock_latch, loss_latch;

  assign read_strobe = reg_strobe && !reg_write && !reg_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_bsn_high <= '0;
      loss_bsn_high <= '0;
      bsn_high_next <= '0;
      lock_latch    <= '0;
      loss_latch    <= '0;
    end else begin
      lock_latch <= {lock_latch[0] && !reg_cancel, read_strobe && reg_address == REG_LOCK_BSN_LOW};
      loss_latch <= {loss_latch[0] && !reg_cancel, read_strobe && reg_address == REG_LOSS_BSN_LOW};
      if (read_strobe && reg_address == REG_LOCK_BSN_LOW) bsn_high_next <= lock_bsn[63:32];
      if (read_strobe && reg_address == REG_LOSS_BSN_LOW) bsn_high_next <= loss_bsn[63:32];
      if (lock_latch[1] && !reg_cancel) lock_bsn_high <= bsn_high_next;
      if (loss_latch[1] && !reg_cancel) loss_bsn_high <= bsn_high_next;
    end
  end

  always_comb begin
    reg_hit   = 1'b1;
    read_word = '0;
    case (reg_address)
      REG_LOCK_WINDOW:     read_word = 32'(window_length);
      REG_LOCK_MIN_CROSS:  read_word = 32'(min_cross);
      REG_LOCK_MAX_ERROR:  read_word = max_error;
      REG_LOCK_MAX_MISS:   read_word = 32'(max_miss);
      REG_LOCK_COUNTS:     read_word = {16'd0, release_count, acquire_count};
      REG_LOCK_STATUS:     read_word = {22'd0, last_kept, last_paired, last_inner, last_clamp,
                                        loss_cause, last_slip, last_hold, last_good, locked};
      REG_LOCK_LAST_ERROR: read_word = last_error;
      REG_LOCK_LAST_COUNTS: read_word = {last_miss, last_cross};
      REG_LOCK_PEAK_ERROR: read_word = peak_error;
      REG_LOCK_MAX_KEPT:   read_word = 32'(max_kept);
      REG_LOCK_BSN_LOW:    read_word = lock_bsn[31:0];
      REG_LOCK_BSN_HIGH:   read_word = lock_latch[1] ? bsn_high_next : lock_bsn_high;
      REG_LOSS_BSN_LOW:    read_word = loss_bsn[31:0];
      REG_LOSS_BSN_HIGH:   read_word = loss_latch[1] ? bsn_high_next : loss_bsn_high;
      default:             reg_hit = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= reg_strobe && reg_hit && !reg_cancel;
      reg_rdata <= (reg_strobe && reg_hit && !reg_write) ? read_word : '0;
    end
  end

endmodule
