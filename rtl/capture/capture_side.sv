// The training engine of one side runs the sweep, the word alignment and the
// all-pairs check for its pairs on commands from clk_reg. A command arrives as
// a toggle with a code and ends with a toggle of done_toggle, and the results
// stay still until the next command. The stability and all-pairs checks run in
// every pair at once, while the eye tracker, the centering, the marker search
// and the word delay choice visit one pair at a time through a probe.
module capture_side
  import lawu_pkg::*;
#(
  parameter int DATA_PAIRS = 16,
  parameter bit HAS_FRAME = 1'b0,
  parameter int EYE_MIN_TAPS = 8,
  parameter int SETTLE_CYCLES = 8,
  parameter int WINDOW_CYCLES = 64,
  parameter int PATTERN_CYCLES = 64
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      eclk,
  input  logic                                      ddr_reset,
  input  logic [DATA_PAIRS+int'(HAS_FRAME)-1:0]     pads,

  input  logic                                      command_toggle,
  input  logic [1:0]                                command_code,
  output logic                                      done_toggle,

  output logic [DATA_PAIRS-1:0][3:0]                words,
  output wire  [DATA_PAIRS+int'(HAS_FRAME)-1:0]     lock,
  output logic                                      phase_ok,

  // read by clk_reg after done_toggle, while the engine is idle
  // A side without the frame pair uses only four index bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                                result_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                               result
);

  localparam int TOTAL = DATA_PAIRS + int'(HAS_FRAME);
  localparam int INDEX_W = $clog2(TOTAL + 1);
  localparam int ADDRESS_W = $clog2(TOTAL);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(TOTAL - 1);
  localparam logic [INDEX_W-1:0] END_INDEX = INDEX_W'(TOTAL);
  localparam logic [INDEX_W-1:0] FRAME_INDEX = INDEX_W'(DATA_PAIRS);

  localparam logic [1:0] COMMAND_SWEEP = 2'd1;
  localparam logic [1:0] COMMAND_ALIGN = 2'd2;
  localparam logic [1:0] COMMAND_CHECK = 2'd3;

  // command handshake
  logic command_sync;
  logic command_last;
  logic command_start;

  sync2 command_synchronizer (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (command_toggle),
    .q    (command_sync)
  );

  assign command_start = command_sync != command_last;

  // sequencing
  typedef enum logic [4:0] {
    IDLE, LOAD, SETTLE, MEASURE, COMMIT, STEP,
    CENTER_LOAD, CENTER_READ, CENTER_STEP, CENTER_NEXT,
    ALIGN_SETTLE, SEARCH_FILL, SEARCH, SEARCH_STORE, DECIDE, APPLY,
    CHECK_SETTLE, CHECK, DONE
  } state_t;

  // Kept as written, so that the crossing check can name the registers that take a command
  (* fsm_encoding = "none" *) state_t state;
  logic [9:0]         count;
  logic [6:0]         tap_index;
  logic [INDEX_W-1:0] probe_index;
  logic [TOTAL-1:0]   probe_select;
  logic [2:0]         cycle_phase;
  logic [6:0]         center_count;
  logic               pulse_phase;
  logic [6:0]         center_value;
  logic               search_last;
  logic               decision_ok;

  assign search_last = probe_index == LAST_INDEX;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= '0;
      tap_index    <= '0;
      probe_index  <= '0;
      probe_select <= '0;
      center_count <= '0;
      pulse_phase  <= 1'b0;
      command_last <= 1'b0;
      done_toggle  <= 1'b0;
      phase_ok     <= 1'b0;
      cycle_phase  <= '0;
    end else begin
      cycle_phase <= cycle_phase + 3'd1;
      if (count != 0) count <= count - 10'd1;

      case (state)
        IDLE: if (command_start) begin
          command_last <= command_sync;
          case (command_code)
            COMMAND_SWEEP: begin
              state <= LOAD;
              count <= 10'd3;
            end
            // the marker pattern gets the same wait as tap 0
            COMMAND_ALIGN: begin
              state <= ALIGN_SETTLE;
              count <= 10'(PATTERN_CYCLES + SETTLE_CYCLES - 1);
            end
            COMMAND_CHECK: begin
              state <= CHECK_SETTLE;
              count <= 10'(SETTLE_CYCLES - 1);
            end
            default: state <= DONE;
          endcase
        end

        // The deskew pattern was written just before the sweep and the ADC may apply
        // it up to PATTERN_CYCLES late, so tap 0 settles for that much longer.
        LOAD: if (count == 0) begin
          state     <= SETTLE;
          count     <= 10'(PATTERN_CYCLES + SETTLE_CYCLES - 1);
          tap_index <= '0;
        end

        SETTLE: if (count == 0) begin
          state <= MEASURE;
          count <= 10'(WINDOW_CYCLES - 1);
        end

        MEASURE: if (count == 0) begin
          state        <= COMMIT;
          probe_index  <= '0;
          probe_select <= TOTAL'(1);
        end

        // The tracker takes one pair per cycle and needs one more to drain.
        COMMIT: begin
          probe_index  <= probe_index + 1'b1;
          probe_select <= probe_select << 1;
          if (probe_index == END_INDEX) begin
            if (tap_index == 7'd127) begin
              state <= CENTER_LOAD;
              count <= 10'd3;
            end else begin
              state <= STEP;
            end
          end
        end

        STEP: begin
          state     <= SETTLE;
          count     <= 10'(SETTLE_CYCLES - 1);
          tap_index <= tap_index + 7'd1;
        end

        // Every delay line goes back to tap 0 and is stepped to its center
        // alone, two cycles per tap.
        CENTER_LOAD: if (count == 0) begin
          state        <= CENTER_READ;
          probe_index  <= '0;
          probe_select <= TOTAL'(1);
        end

        CENTER_READ: begin
          center_count <= center_value;
          pulse_phase  <= 1'b0;
          state        <= CENTER_STEP;
        end

        CENTER_STEP: begin
          pulse_phase <= !pulse_phase;
          if (center_count == 0) state <= CENTER_NEXT;
          else if (pulse_phase) center_count <= center_count - 7'd1;
        end

        CENTER_NEXT: begin
          probe_index  <= probe_index + 1'b1;
          probe_select <= probe_select << 1;
          if (search_last) state <= DONE;
          else             state <= CENTER_READ;
        end

        ALIGN_SETTLE: if (count == 0) begin
          state        <= SEARCH_FILL;
          count        <= 10'd1;
          probe_index  <= '0;
          probe_select <= TOTAL'(1);
        end

        // The probe takes two cycles to hold seven bits of the new pair
        SEARCH_FILL: if (count == 0) begin
          state <= SEARCH;
          count <= 10'(WINDOW_CYCLES - 1);
        end

        SEARCH: if (count == 0) state <= SEARCH_STORE;

        SEARCH_STORE: begin
          if (search_last) begin
            state <= DECIDE;
          end else begin
            state        <= SEARCH_FILL;
            count        <= 10'd1;
            probe_index  <= probe_index + 1'b1;
            probe_select <= probe_select << 1;
          end
        end

        DECIDE: begin
          phase_ok     <= decision_ok;
          state        <= APPLY;
          probe_index  <= '0;
          probe_select <= TOTAL'(1);
        end

        APPLY: begin
          probe_index  <= probe_index + 1'b1;
          probe_select <= probe_select << 1;
          if (search_last) state <= DONE;
        end

        CHECK_SETTLE: if (count == 0) begin
          state <= CHECK;
          count <= 10'(WINDOW_CYCLES - 1);
        end

        CHECK: if (count == 0) state <= DONE;

        default: begin
          done_toggle <= ~done_toggle;
          state       <= IDLE;
        end
      endcase
    end
  end

  // pair controls
  logic delay_load;
  logic sweep_step;
  logic center_pulse;
  logic measure_clear;
  logic measure_enable;
  logic check_clear;
  logic check_enable;
  logic marker_seen;
  logic [1:0] apply_slip;
  logic apply_word_delay;
  logic apply_trained;

  assign delay_load     = state == LOAD || state == CENTER_LOAD;
  assign sweep_step     = state == STEP;
  assign center_pulse   = state == CENTER_STEP && center_count != 0 && !pulse_phase;
  assign measure_clear  = state == SETTLE && count == 0;
  assign measure_enable = state == MEASURE || state == COMMIT;
  assign check_clear    = state == CHECK_SETTLE && count == 0;
  assign check_enable   = state == CHECK;

  // The frame word is only checked inside the frame pair.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOTAL-1:0][3:0] pair_word;
  logic [TOTAL-1:0]      pair_marker;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TOTAL-1:0][3:0] pair_raw;
  logic [TOTAL-1:0]      pair_pass;
  logic [TOTAL-1:0]      pair_check;

  assign marker_seen = |pair_marker[DATA_PAIRS-1:0];

  // Every port of a pair goes through a wire local to it, because Icarus loses
  // the genvar after it has been used in an instance's port expression.
  for (genvar p = 0; p < TOTAL; p++) begin : pair
    wire        lane_pad;
    wire        lane_move;
    wire        lane_apply;
    logic       lane_pass;
    logic [3:0] lane_raw;
    logic [3:0] lane_word;
    logic       lane_marker;
    logic       lane_check;

    assign lane_pad   = pads[p];
    assign lane_move  = sweep_step || (center_pulse && probe_select[p]);
    assign lane_apply = state == APPLY && probe_select[p];

    capture_pair #(
      .FRAME(p >= DATA_PAIRS)
    ) lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .eclk            (eclk),
      .ddr_reset       (ddr_reset),
      .pad             (lane_pad),
      .delay_load      (delay_load),
      .delay_move      (lane_move),
      .measure_clear   (measure_clear),
      .measure_enable  (measure_enable),
      .apply           (lane_apply),
      .slip_value      (apply_slip),
      .word_delay_value(apply_word_delay),
      .trained_value   (apply_trained),
      .check_clear     (check_clear),
      .check_enable    (check_enable),
      .marker_seen     (marker_seen),
      .pass            (lane_pass),
      .raw             (lane_raw),
      .word            (lane_word),
      .word_is_marker  (lane_marker),
      .check_pass      (lane_check)
    );

    assign pair_pass[p]   = lane_pass;
    assign pair_raw[p]    = lane_raw;
    assign pair_word[p]   = lane_word;
    assign pair_marker[p] = lane_marker;
    assign pair_check[p]  = lane_check;
  end

  assign words = pair_word[DATA_PAIRS-1:0];

  // probe
  logic       probe_pass;
  logic [3:0] probe_raw;
  logic [3:1] probe_previous;
  logic       picked_pass;
  logic [3:0] picked_raw;

  always_comb begin
    picked_pass = 1'b0;
    picked_raw  = '0;
    for (int p = 0; p < TOTAL; p++) begin
      picked_pass = picked_pass | (pair_pass[p] & probe_select[p]);
      picked_raw  = picked_raw | (pair_raw[p] & {4{probe_select[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_pass     <= 1'b0;
      probe_raw      <= '0;
      probe_previous <= '0;
    end else begin
      probe_pass     <= picked_pass;
      probe_raw      <= picked_raw;
      probe_previous <= probe_raw[3:1];
    end
  end

  // Pair memories, addressed by the probe, and by clk_reg while idle. Each
  // tracker entry is read into a register and written back a cycle later.
  logic [ADDRESS_W-1:0] memory_index;
  logic [18:0] run_memory [TOTAL];
  logic [14:0] best_memory [TOTAL];
  logic [6:0]  align_memory [TOTAL];
  logic [14:0] best_entry;
  logic [5:0]  align_entry;

  // The engine reads through its own probe index only, so that the sequencer's clk_reg
  // address reaches nothing but the result port.
  assign memory_index = probe_index[ADDRESS_W-1:0];
  assign best_entry   = best_memory[memory_index];
  assign align_entry  = align_memory[memory_index][5:0];
  assign center_value = best_entry[6:0] + best_entry[14:8];

  // Eye tracker. After every tap it updates the longest run of passing taps
  // of one pair per cycle. The entries read as empty at tap 0.
  logic               stage_valid;
  logic [ADDRESS_W-1:0] stage_index;
  logic [18:0]        stage_run;
  logic [14:0]        stage_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
      stage_run   <= '0;
      stage_best  <= '0;
    end else begin
      stage_valid <= state == COMMIT && probe_index <= LAST_INDEX;
      stage_index <= probe_index[ADDRESS_W-1:0];
      stage_run   <= tap_index == 7'd0 ? 19'd0 : run_memory[memory_index];
      stage_best  <= tap_index == 7'd0 ? 15'd0 : best_entry;
    end
  end

  logic [7:0]  run_length;
  logic [6:0]  run_start;
  logic [3:0]  run_word;
  logic [7:0]  best_length;
  logic [6:0]  best_start;
  logic        continuing;
  logic [7:0]  candidate_length;
  logic [6:0]  candidate_start;
  logic [18:0] run_next;
  logic [14:0] best_next;

  assign {run_length, run_start, run_word} = stage_run;
  assign {best_length, best_start} = stage_best;

  assign continuing = run_length != 0 && probe_raw == run_word;
  assign candidate_length = continuing ? run_length + 8'd1 : 8'd1;
  assign candidate_start = continuing ? run_start : tap_index;
  assign run_next = probe_pass ? {candidate_length, candidate_start, probe_raw}
                               : {8'd0, run_start, run_word};
  assign best_next = probe_pass && candidate_length > best_length ? {candidate_length, candidate_start}
                                                                   : {best_length, best_start};

  always_ff @(posedge clk) begin
    if (state == COMMIT && stage_valid) begin
      run_memory[stage_index]  <= run_next;
      best_memory[stage_index] <= best_next;
    end
  end

  // Marker or frame search on the probed pair. The data pairs see one 1111
  // word in 8 cycles, the frame 1100 in every cycle, and the first of the four
  // windows that matches gives the bit slip.
  logic       search_frame;
  logic [6:0] recent;
  logic       hit;
  logic [1:0] hit_slip;
  logic       found;
  logic       consistent;
  logic [6:0] hits;
  logic [1:0] found_slip;
  logic [2:0] found_phase;
  logic       search_ok;

  assign search_frame = HAS_FRAME && probe_index == FRAME_INDEX;
  assign recent = {probe_raw, probe_previous};

  function automatic logic [3:0] window(input logic [6:0] bits, input logic [1:0] delay);
    case (delay)
      2'd0:    return bits[6:3];
      2'd1:    return bits[5:2];
      2'd2:    return bits[4:1];
      default: return bits[3:0];
    endcase
  endfunction

  always_comb begin
    hit = 1'b0;
    hit_slip = '0;
    for (int s = 3; s >= 0; s--) begin
      if (window(recent, 2'(s)) == (search_frame ? 4'b0011 : 4'b1111)) begin
        hit = 1'b1;
        hit_slip = 2'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found       <= 1'b0;
      consistent  <= 1'b0;
      hits        <= '0;
      found_slip  <= '0;
      found_phase <= '0;
    end else if (state == SEARCH_FILL) begin
      found      <= 1'b0;
      consistent <= 1'b1;
      hits       <= '0;
    end else if (state == SEARCH && hit) begin
      hits <= hits + 7'd1;
      if (!found) begin
        found       <= 1'b1;
        found_slip  <= hit_slip;
        found_phase <= cycle_phase;
      end else if (hit_slip != found_slip || (!search_frame && cycle_phase != found_phase)) begin
        consistent <= 1'b0;
      end
    end
  end

  assign search_ok = found && consistent &&
                     hits == (search_frame ? 7'(WINDOW_CYCLES) : 7'(WINDOW_CYCLES / 8));

  // One-word delay choice. The marker phases of the side may span at most two
  // adjacent values (mod 8), and the pairs on the earlier one are delayed.
  logic [7:0] present;
  logic [7:0] cluster_start;
  logic [2:0] late_phase;
  logic [3:0] start_count;
  logic       cluster_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else if (state == ALIGN_SETTLE) begin
      present <= '0;
    end else if (state == SEARCH_STORE && search_ok && !search_frame) begin
      present[found_phase] <= 1'b1;
    end
  end

  always_comb begin
    cluster_start = present & ~{present[6:0], present[7]};
    start_count = '0;
    late_phase = '0;
    cluster_wide = 1'b0;
    for (int v = 0; v < 8; v++) begin
      if (cluster_start[v]) begin
        start_count = start_count + 4'd1;
        late_phase = present[(v + 1) % 8] ? 3'((v + 1) % 8) : 3'(v);
        if (present[(v + 1) % 8] && present[(v + 2) % 8]) cluster_wide = 1'b1;
      end
    end
    decision_ok = start_count == 4'd1 && !cluster_wide;
  end

  logic [2:0] late_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)               late_held <= '0;
    else if (state == DECIDE) late_held <= late_phase;
  end

  // Alignment entries: word delay, slip, search result and marker phase. They
  // are cleared at tap 0 of the sweep, set by the search and completed by the
  // word delay when the result is applied to the pair.
  logic       align_write;
  logic [6:0] align_next;

  assign apply_slip       = align_entry[5:4];
  assign apply_word_delay = probe_index != FRAME_INDEX && align_entry[2:0] != late_held;
  assign apply_trained    = align_entry[3] && best_entry[14:7] >= 8'(EYE_MIN_TAPS);

  always_comb begin
    align_write = 1'b0;
    align_next  = '0;
    if (state == COMMIT && tap_index == 7'd0 && probe_index <= LAST_INDEX) begin
      align_write = 1'b1;
    end else if (state == SEARCH_STORE) begin
      align_write = 1'b1;
      align_next  = {1'b0, found_slip, search_ok, found_phase};
    end else if (state == APPLY) begin
      align_write = 1'b1;
      align_next  = {apply_word_delay, align_entry[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (align_write) align_memory[probe_index[ADDRESS_W-1:0]] <= align_next;
  end

  // all-pairs check, every data pair must have seen exactly 8 markers
  logic [3:0] marker_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                          marker_count <= '0;
    else if (check_clear)                marker_count <= '0;
    else if (check_enable && marker_seen && marker_count != 4'hF) marker_count <= marker_count + 4'd1;
  end

  for (genvar p = 0; p < TOTAL; p++) begin : locked
    assign lock[p] = pair_check[p] && (p >= DATA_PAIRS || marker_count == 4'(WINDOW_CYCLES / 8));
  end

  // PAIR_TAP entry: word delay, slip, eye width and tap
  logic [14:0] result_best;
  logic [2:0]  result_align;

  assign result_best  = best_memory[result_index[ADDRESS_W-1:0]];
  assign result_align = align_memory[result_index[ADDRESS_W-1:0]][6:4];
  assign result = {13'd0, result_align, result_best[14:7], 1'b0,
                   7'(result_best[6:0] + result_best[14:8])};

endmodule
