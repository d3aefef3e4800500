// Third-order loop and NCO. A gain stage turns each phase detector entry into phase,
// frequency and ramp steps, and the next cycle applies them to B, P and R. Each of the
// three closes in one cycle, because the candidates B + mP - 16 + dB for every m, with
// and without the slip, come from registered multiples of P and cost one add and a select.
// A run start or a long hold restarts P at the middle of the spread and R at 0, and the
// ramp path then waits until the loop has pulled in as a second-order loop.
module loop_nco
  import lawu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [2:0]                        run,
  input  logic [NCO_P_W-1:0]                p_init,
  input  logic [31:0]                       b_init,
  input  logic [LOOP_GAIN_W-1:0]            phase_gain,
  input  logic [LOOP_GAIN_W-1:0]            freq_gain,
  input  logic [LOOP_GAIN_W-1:0]            ramp_gain,

  input  logic                              pd_strobe,
  input  logic [15:0]                       pd_tag,
  input  logic                              pd_hold,
  input  logic [5:0]                        pd_weight,
  input  logic [PD_ERROR_W-1:0]             pd_error,

  output logic                              bnd_run,
  output logic [15:0]                       bnd_tag,
  output logic [SLOTS-1:0]                  bnd_keep,
  output logic [SLOTS-1:0][BND_POS_W-1:0]   bnd_pos,
  output logic [HALF_P_W-1:0]               bnd_half_p,
  output logic [INV_P_W-1:0]                bnd_inv_p,

  output logic [NCO_B_W-1:0]                nco_b,
  output logic [NCO_P_W-1:0]                nco_p,
  output logic [NCO_R_W-1:0]                nco_r,
  output logic [31:0]                       slip_count,
  output logic [31:0]                       defer_count,
  output logic                              over_rate,
  output logic                              over_rate_held,
  output logic                              holding
);

  localparam int WIDE = 38;
  localparam int SIXTEEN_EXP = 31;
  localparam int ONE_EXP = 27;

  localparam logic signed [WIDE-1:0] PMIN = WIDE'(P_MIN);
  localparam logic signed [WIDE-1:0] PMAX = WIDE'(P_MAX);

  // Three-operand sums are written as one carry-save level and one carry chain, since
  // Yosys otherwise maps them to two levels of logic ahead of the chain.
  function automatic logic [WIDE-1:0] add3(logic [WIDE-1:0] a, logic [WIDE-1:0] b,
                                           logic [WIDE-1:0] c);
    logic [WIDE-1:0] partial, carry;
    partial = a ^ b ^ c;
    carry   = ((a & b) | (a & c) | (b & c)) << 1;
    return partial + carry;
  endfunction

  // Copies of one run register: the set numbering and gain stage, the NCO state, and the rest
  logic run_count, run_state, run_other;

  assign {run_other, run_state, run_count} = run;

  // Set numbering
  logic [15:0] set_count;
  logic [15:0] expect_tag;
  logic        warm;
  logic        past_first_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count        <= '0;
      expect_tag       <= 16'(-(LOOP_DELAY - 2));
      warm             <= 1'b0;
      past_first_block <= 1'b0;
    end else if (!run_count) begin
      set_count        <= '0;
      expect_tag       <= 16'(-(LOOP_DELAY - 2));
      warm             <= 1'b0;
      past_first_block <= 1'b0;
    end else begin
      set_count        <= set_count + 16'd1;
      expect_tag       <= expect_tag + 16'd1;
      warm             <= warm || set_count == 16'(LOOP_DELAY - 3);
      past_first_block <= past_first_block || set_count == 16'(INV_P_PERIOD - 1);
    end
  end

  // Gain stage
  // The entry read in this cycle drives the update applied in the next one, which
  // forms set set_count + 2. It must therefore belong to set set_count + 2 - LOOP_DELAY.
  logic entry_ok, full_step, ramp_only;

  assign entry_ok  = run_count && warm && pd_strobe && !pd_hold && pd_tag == expect_tag;
  assign full_step = entry_ok && pd_weight != '0;
  assign ramp_only = entry_ok && pd_weight == '0;

  logic signed [PD_ERROR_W-1:0] error;
  logic signed [33:0] phase_product, freq_product, ramp_product;

  assign error         = signed'(pd_error);
  assign phase_product = signed'({1'b0, phase_gain}) * error;
  assign freq_product  = signed'({1'b0, freq_gain}) * error;
  assign ramp_product  = signed'({1'b0, ramp_gain}) * error;

  logic signed [33-FREQ_SHIFT:0] freq_step;
  logic signed [33-RAMP_SHIFT:0] ramp_step;
  logic signed [36-FREQ_SHIFT:0] freq_step3, freq_step5;

  assign freq_step  = (34-FREQ_SHIFT)'(freq_product >>> FREQ_SHIFT);
  assign ramp_step  = (34-RAMP_SHIFT)'(ramp_product >>> RAMP_SHIFT);
  assign freq_step3 = (37-FREQ_SHIFT)'(freq_step) + ((37-FREQ_SHIFT)'(freq_step) <<< 1);
  assign freq_step5 = (37-FREQ_SHIFT)'(freq_step) + ((37-FREQ_SHIFT)'(freq_step) <<< 2);

  // The -16 of the recursion and the slip threshold are folded into two copies of dB
  // here, off the recursion path: dB - 2^31 forms the candidates and dB - 15 * 2^27
  // tests them against -1.
  logic signed [NCO_B_W-1:0] phase_step;
  logic signed [NCO_B_W-1:0] step_b;
  logic signed [WIDE-1:0]    step_u;

  assign phase_step = phase_product[NCO_B_W-1:0];

  logic hold_q, use_ramp_q, restart, ramp_on;
  logic signed [NCO_B_W-1:0]    step_b_q;
  logic signed [WIDE-1:0]       step_u_q;
  logic signed [33-FREQ_SHIFT:0] freq_q;
  logic signed [36-FREQ_SHIFT:0] freq3_q, freq5_q;
  logic signed [33-RAMP_SHIFT:0] ramp_q;

  logic signed [WIDE-ONE_EXP-1:0] step_u_top;

  // The offsets are added to the raw product and the hold is applied afterwards, since
  // the entry checks settle late.
  always_comb begin
    step_u_top = (WIDE-ONE_EXP)'(signed'(phase_step[NCO_B_W-1:ONE_EXP])) - (WIDE-ONE_EXP)'(15);
    if (full_step) begin
      step_b = {phase_step[NCO_B_W-1:SIXTEEN_EXP] - 3'd1, phase_step[SIXTEEN_EXP-1:0]};
      step_u = {step_u_top, phase_step[ONE_EXP-1:0]};
    end else begin
      step_b = -(NCO_B_W'(1) <<< SIXTEEN_EXP);
      step_u = -(WIDE'(15) <<< ONE_EXP);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q     <= 1'b1;
      use_ramp_q <= 1'b0;
      step_b_q   <= '0;
      step_u_q   <= '0;
      freq_q     <= '0;
      freq3_q    <= '0;
      freq5_q    <= '0;
      ramp_q     <= '0;
    end else begin
      hold_q     <= !(full_step || ramp_only);
      use_ramp_q <= full_step || ramp_only;
      step_b_q   <= step_b;
      step_u_q   <= step_u;
      freq_q     <= full_step ? freq_step  : '0;
      freq3_q    <= full_step ? freq_step3 : '0;
      freq5_q    <= full_step ? freq_step5 : '0;
      ramp_q     <= full_step && ramp_on ? ramp_step : '0;
    end
  end

  // NCO state
  logic signed [NCO_B_W-1:0] b;
  logic        [NCO_P_W-1:0] p;
  logic        [NCO_P_W+1:0] p3;
  logic        [NCO_P_W+2:0] p5;
  logic signed [NCO_P_W+1:0] p_low, p_high;
  logic signed [NCO_R_W-1:0] r;
  logic        [NCO_P_W-1:0] restart_p;

  // Boundaries and their tests
  // b_below is B - 16, formed on the top bits only because its top bits are the last
  // ones the carry chains need.
  logic signed [WIDE-1:0] b_below;
  logic signed [WIDE-SIXTEEN_EXP-1:0] b_below_top;
  logic signed [WIDE-1:0] multiple [6];

  always_comb begin
    b_below_top = (WIDE-SIXTEEN_EXP)'(signed'(b[NCO_B_W-1:SIXTEEN_EXP])) - (WIDE-SIXTEEN_EXP)'(1);
    b_below     = {b_below_top, b[SIXTEEN_EXP-1:0]};
    multiple[0] = '0;
    multiple[1] = WIDE'(p);
    multiple[2] = WIDE'(p) <<< 1;
    multiple[3] = WIDE'(p3);
    multiple[4] = WIDE'(p) <<< 2;
    multiple[5] = WIDE'(p5);
  end

  logic signed [WIDE-1:0]    edge_sum [5];
  logic signed [NCO_B_W-1:0] candidate [6];
  logic signed [WIDE-1:0]    slip_sum [6];
  logic [4:0] before_end;
  logic [5:0] below_one;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      edge_sum[k]   = b_below + multiple[k];
      before_end[k] = edge_sum[k][WIDE-1];
    end
    for (int m = 0; m < 6; m++) begin
      candidate[m] = NCO_B_W'(add3(WIDE'(b), multiple[m], WIDE'(step_b_q)));
      slip_sum[m]  = add3(WIDE'(b), multiple[m], step_u_q);
      below_one[m] = slip_sum[m][WIDE-1];
    end
  end

  // Select m and the slip
  // Each m first picks its own candidate or the slipped one, and the one-hot m then
  // picks among those.
  logic [4:0] is_m;
  logic signed [NCO_B_W-1:0] choice [5];
  logic signed [NCO_B_W-1:0] b_next;
  logic slip, defer;

  always_comb begin
    is_m[0] = !before_end[0];
    for (int j = 1; j < 4; j++) is_m[j] = before_end[j-1] && !before_end[j];
    is_m[4] = before_end[3];

    b_next = '0;
    for (int j = 0; j < 5; j++) begin
      choice[j] = below_one[j] ? candidate[j+1] : candidate[j];
      b_next    = b_next | (is_m[j] ? choice[j] : '0);
    end

    slip  = |(is_m & below_one[4:0]);
    defer = before_end[3] && before_end[4];
  end

  // P recursion
  logic signed [WIDE-1:0] ramp_to_p;
  logic        [NCO_P_W-1:0] p_sum;
  logic        [NCO_P_W+1:0] p3_sum;
  logic        [NCO_P_W+2:0] p5_sum;
  logic signed [WIDE-1:0]    low_sum, high_sum;
  logic clamp_low, clamp_high;

  always_comb begin
    ramp_to_p  = use_ramp_q ? WIDE'(r >>> RAMP_TO_P_SHIFT) : '0;
    p_sum      = NCO_P_W'(add3(WIDE'(p), ramp_to_p, WIDE'(freq_q)));
    p3_sum     = (NCO_P_W+2)'(WIDE'(p3) + ramp_to_p + (ramp_to_p <<< 1) + WIDE'(freq3_q));
    p5_sum     = (NCO_P_W+3)'(WIDE'(p5) + ramp_to_p + (ramp_to_p <<< 2) + WIDE'(freq5_q));
    low_sum    = add3(WIDE'(p_low), ramp_to_p, WIDE'(freq_q));
    high_sum   = add3(WIDE'(p_high), ramp_to_p, WIDE'(freq_q));
    clamp_low  = low_sum[WIDE-1];
    clamp_high = !high_sum[WIDE-1];
  end

  // R recursion
  logic signed [NCO_R_W:0]   r_sum;
  logic signed [NCO_R_W-1:0] r_next;

  always_comb begin
    r_sum = (NCO_R_W+1)'(r) + (NCO_R_W+1)'(ramp_q);
    if (r_sum[NCO_R_W] != r_sum[NCO_R_W-1])
      r_next = r_sum[NCO_R_W] ? {1'b1, {(NCO_R_W-1){1'b0}}} : {1'b0, {(NCO_R_W-1){1'b1}}};
    else
      r_next = r_sum[NCO_R_W-1:0];
  end

  // Start state: P_INIT while run is clear, also the value held then, and the restart
  // value while run is set
  logic        [NCO_P_W-1:0] start_p;
  logic        [NCO_P_W+1:0] start_p3;
  logic        [NCO_P_W+2:0] start_p5;
  logic signed [NCO_P_W+1:0] start_low, start_high;

  always_comb begin
    start_p    = run_state ? restart_p : p_init;
    start_p3   = (NCO_P_W+2)'(start_p) + ((NCO_P_W+2)'(start_p) << 1);
    start_p5   = (NCO_P_W+3)'(start_p) + ((NCO_P_W+3)'(start_p) << 2);
    start_low  = (NCO_P_W+2)'(start_p) - (NCO_P_W+2)'(P_MIN);
    start_high = (NCO_P_W+2)'(start_p) - (NCO_P_W+2)'(P_MAX) - (NCO_P_W+2)'(1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b          <= '0;
      p          <= '0;
      p3         <= '0;
      p5         <= '0;
      p_low      <= '0;
      p_high     <= '0;
      r          <= '0;
    end else if (!run_state) begin
      b          <= NCO_B_W'(signed'(b_init));
      p          <= p_init;
      p3         <= start_p3;
      p5         <= start_p5;
      p_low      <= start_low;
      p_high     <= start_high;
      r          <= '0;
    end else begin
      b          <= b_next;
      r          <= restart ? '0 : r_next;

      // A hold keeps P as it is and a restart sets it, both even outside the clamp range.
      if (restart) begin
        p      <= start_p;
        p3     <= start_p3;
        p5     <= start_p5;
        p_low  <= start_low;
        p_high <= start_high;
      end else if (hold_q) begin
        p      <= p;
      end else if (clamp_low) begin
        p      <= NCO_P_W'(P_MIN);
        p3     <= (NCO_P_W+2)'(3 * PMIN);
        p5     <= (NCO_P_W+3)'(5 * PMIN);
        p_low  <= '0;
        p_high <= (NCO_P_W+2)'(PMIN - PMAX - 1);
      end else if (clamp_high) begin
        p      <= NCO_P_W'(P_MAX);
        p3     <= (NCO_P_W+2)'(3 * PMAX);
        p5     <= (NCO_P_W+3)'(5 * PMAX);
        p_low  <= (NCO_P_W+2)'(PMAX - PMIN);
        p_high <= '1;
      end else begin
        p      <= p_sum;
        p3     <= p3_sum;
        p5     <= p5_sum;
        p_low  <= low_sum[NCO_P_W+1:0];
        p_high <= high_sum[NCO_P_W+1:0];
      end
    end
  end

  // Reciprocal of P
  logic                divider_start, divider_busy, divider_done;
  logic [INV_P_W-1:0]  divider_quotient;
  logic [NCO_P_W-1:0]  divider_source;
  logic                run_q;
  logic [INV_P_W-1:0]  inv_current, inv_next, inv_selected;
  logic                block_start;

  assign block_start = run_other && set_count[4:0] == '0;

  // While run is clear the divider keeps recomputing the reciprocal of P_INIT, so that
  // sets 0 to 31 have it from the first broadcast.
  always_comb begin
    if (run_other) divider_start = block_start;
    else           divider_start = run_q || (!divider_busy && divider_source != p_init);
  end

  inv_p_divider divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divider_start),
    .divisor_in (run_other ? p[NCO_P_W-1:11] : p_init[NCO_P_W-1:11]),
    .busy       (divider_busy),
    .done       (divider_done),
    .quotient   (divider_quotient)
  );

  assign inv_selected = (block_start && past_first_block) ? inv_next : inv_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q          <= 1'b0;
      divider_source <= '0;
      inv_current    <= '1;
      inv_next       <= '1;
    end else begin
      run_q <= run_other;
      if (divider_start) divider_source <= run_other ? p : p_init;

      if (run_other) begin
        inv_current <= inv_selected;
        if (divider_done) inv_next <= divider_quotient;
      end else if (divider_done && !run_q) begin
        inv_current <= divider_quotient;
      end
    end
  end

  // Over-rate grace
  // calm counts the updates in a row without a hold entry and stops at OVER_RATE_GRACE,
  // so its top bit arms the flag. Slips while the loop holds or re-acquires still count.
  localparam int CALM_W = $clog2(OVER_RATE_GRACE) + 1;

  logic [CALM_W-1:0] calm;
  logic              armed;

  assign armed = !hold_q && calm[CALM_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          calm <= '0;
    else if (!run_other) calm <= '0;
    else if (hold_q)     calm <= '0;
    else                 calm <= calm + CALM_W'(!calm[CALM_W-1]);
  end

  // Hold count
  // held counts the hold entries in a row, the one in hold_q included, up to RESTART_HOLDS.
  // It is full while run is clear, so the holds that open a run restart the loop as well.
  localparam int HELD_W = $clog2(RESTART_HOLDS) + 1;

  logic [HELD_W-1:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                      held <= HELD_W'(RESTART_HOLDS);
    else if (!run_count)             held <= HELD_W'(RESTART_HOLDS);
    else if (full_step || ramp_only) held <= '0;
    else                             held <= held + HELD_W'(!held[HELD_W-1]);
  end

  assign restart = hold_q && held[HELD_W-1];

  // Acquisition count
  // acquired counts the entries without a hold since the last restart, up to
  // ACQUIRE_UPDATES, and the ramp path stays off until it is full. A loop that slips cycles
  // while it acquires winds R up with every slip and runs off, where the second-order loop
  // pulls in. The restart in hold_q belongs to the entry before the one in the gain stage.
  localparam int ACQUIRED_W = $clog2(ACQUIRE_UPDATES) + 1;

  logic [ACQUIRED_W-1:0] acquired;

  assign ramp_on = acquired[ACQUIRED_W-1] && !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          acquired <= '0;
    else if (!run_count) acquired <= '0;
    else if (restart)    acquired <= ACQUIRED_W'(full_step || ramp_only);
    else                 acquired <= acquired + ACQUIRED_W'((full_step || ramp_only) && !acquired[ACQUIRED_W-1]);
  end

  // Restart value
  // A long hold restarts P from the middle of a 0.5% down-spread and R from 0, because the
  // held values can then be a whole spread depth off. The restart value follows P_INIT only
  // while run is clear, so a P_INIT written during a run waits for the next run, as P does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restart_p <= '0;
    else if (!run_state)
      restart_p <= NCO_P_W'(add3(WIDE'(p_init), WIDE'(p_init >> RESTART_P_SHIFT),
                                 WIDE'(p_init >> (RESTART_P_SHIFT + 2))));
  end

  // Event counters
  // The slip and deferral decisions come late in the cycle, so they are registered
  // before they reach the counters and the sticky flag, one cycle after the broadcast
  // registers.
  logic slip_q, defer_q, armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_q      <= 1'b0;
      defer_q     <= 1'b0;
      armed_q     <= 1'b0;
      slip_count  <= '0;
      defer_count <= '0;
      over_rate   <= 1'b0;
    end else begin
      slip_q      <= run_other && slip;
      defer_q     <= run_other && defer;
      armed_q     <= armed;
      slip_count  <= run_q ? slip_count + 32'(slip_q) : '0;
      defer_count <= run_q ? defer_count + 32'(defer_q) : '0;
      over_rate   <= run_q && (over_rate || (slip_q && armed_q));
    end
  end

  // Over-rate level for clk_reg
  // A run clear in the edge after the slip leaves over_rate set for a single cycle, shorter
  // than a clk_reg period, so the copy that crosses holds every rise for three cycles.
  rise_stretch u_over_rate_stretch (.clk(clk), .rst_n(rst_n), .d(over_rate), .q(over_rate_held));

  // Broadcast and status registers
  logic [SLOTS-1:0][BND_POS_W-1:0] position;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      position[k] = before_end[k] ?
        {edge_sum[k][BND_POS_W+14:SIXTEEN_EXP] + 2'd1, edge_sum[k][SIXTEEN_EXP-1:15]} : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bnd_run     <= 1'b0;
      bnd_tag     <= '0;
      bnd_keep    <= '0;
      bnd_pos     <= '0;
      bnd_half_p  <= '0;
      bnd_inv_p   <= '0;
      nco_b       <= '0;
      nco_p       <= '0;
      nco_r       <= '0;
      holding     <= 1'b0;
    end else begin
      bnd_run     <= run_other;
      bnd_tag     <= set_count;
      bnd_keep    <= run_other ? before_end[SLOTS-1:0] : '0;
      bnd_pos     <= position;
      bnd_half_p  <= p[NCO_P_W-1:16];
      bnd_inv_p   <= inv_selected;
      nco_b       <= b;
      nco_p       <= p;
      nco_r       <= r;
      holding     <= run_other && hold_q;
    end
  end

endmodule
