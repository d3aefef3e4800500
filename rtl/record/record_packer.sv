// Record packer with the BSN monitor. Once armed, it starts at the first set of a block
// that carries a sync, sends the header entries and then packs each set's symbols and
// recorded phase into 24-bit entries, four entries to three FIFO words. Data words pass a
// two-stage delay on their way to the FIFO, which leaves room for the header ahead of
// them. When the record ends it lets the delay drain and sends the trailer. In ring mode
// the first trigger is sent as two entries of its own, and the record ends
// RECORD_POST_BLOCKS blocks after the trigger's block.
module record_packer
  import lawu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // register port
  input  logic                     reg_strobe,
  input  logic                     reg_cancel,
  input  logic                     reg_write,
  input  logic [15:0]              reg_address,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_hit,
  output logic                     reg_ready,
  output logic [31:0]              reg_rdata,

  // slot outputs of the lane array
  input  logic                     set_strobe,
  input  logic [15:0]              set_tag,
  input  logic                     set_ok,
  input  logic [SLOTS-1:0]         slot_valid,
  input  logic [SLOTS-1:0][1:0]    slot_symbol,

  // block numbers aligned with the slot outputs
  input  logic                     set_block_start,
  input  logic                     set_sync,
  input  logic [63:0]              set_bsn,

  // loop state at the broadcast
  input  logic [15:0]              bnd_tag,
  input  logic [NCO_B_W-1:0]       nco_b,
  input  logic [NCO_P_W-1:0]       nco_p,
  input  logic [31:0]              slip_count,
  input  logic [31:0]              defer_count,

  // record FIFO write side
  output logic                     fifo_write,
  output logic [35:0]              fifo_data,
  input  logic                     fifo_ready,
  input  logic                     fifo_full,

  // one cycle at a declared loss of lock
  input  logic                     lock_loss,

  // SDRAM writer state and readout, from clk_sdram
  input  logic                     writer_halt,
  // held while writer_halt is set, so it is read only after writer_halt has crossed
  input  logic [3:0]               writer_reason,
  input  logic                     readout_active,
  output logic                     readout_clear
);

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_TRIGGER = 2'd3;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] ARMED   = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam logic [1:0] ENDED   = 2'd3;

  localparam logic [3:0] END_STOP        = 4'd1;
  localparam logic [3:0] END_INVALID     = 4'd3;
  localparam logic [3:0] END_RUN_CLEARED = 4'd4;
  localparam logic [3:0] END_BSN_ERROR   = 4'd5;
  localparam logic [3:0] END_OVERFLOW    = 4'd6;
  localparam logic [3:0] END_RESET       = 4'd9;
  localparam logic [3:0] END_TRIGGER     = 4'd10;

  localparam logic [3:0] SOURCE_LOCK_LOSS   = 4'd1;
  localparam logic [3:0] SOURCE_SLIP        = 4'd2;
  localparam logic [3:0] SOURCE_HOST        = 4'd4;
  localparam logic [3:0] SOURCE_INVALID     = 4'd5;
  localparam logic [3:0] SOURCE_RUN_CLEARED = 4'd6;

  localparam int POST_W = 19;

  // Crossings from clk_sdram
  logic halt_seen, readout_seen;

  sync2 #(.WIDTH(2)) u_sdram_sync (
    .clk(clk), .rst_n(rst_n), .d({writer_halt, readout_active}), .q({halt_seen, readout_seen})
  );

  // Loop state delayed to the registered slot outputs
  // B and P are registered at the broadcast, the counters one cycle later, and the slot
  // outputs take one register here.
  localparam int COUNT_LAG = 1;
  localparam int DELAY     = SLOT_LATENCY + 1;

  logic [DELAY-1:0][RECORD_PHASE_W-1:0] phase_line;
  logic [DELAY-1:0][NCO_P_W-1:0]        p_line;
  logic [DELAY-COUNT_LAG-1:0]           slip_line, defer_line;
  logic                                        slip_lsb, defer_lsb;

  always_ff @(posedge clk) begin
    phase_line <= {phase_line[DELAY-2:0], nco_b[RECORD_PHASE_W+16:17]};
    p_line     <= {p_line[DELAY-2:0], nco_p};
  end

  // A count moves by at most one per set, so a change of its low bit marks the event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_lsb   <= 1'b0;
      defer_lsb  <= 1'b0;
      slip_line  <= '0;
      defer_line <= '0;
    end else begin
      slip_lsb   <= slip_count[0];
      defer_lsb  <= defer_count[0];
      slip_line  <= {slip_line[DELAY-COUNT_LAG-2:0], slip_count[0] ^ slip_lsb};
      defer_line <= {defer_line[DELAY-COUNT_LAG-2:0], defer_count[0] ^ defer_lsb};
    end
  end

  logic [RECORD_PHASE_W-1:0] phase;
  logic [NCO_P_W-1:0]        set_p;
  logic                      slip_event, defer_event;

  assign phase       = phase_line[DELAY-1];
  assign set_p       = p_line[DELAY-1];
  assign slip_event  = slip_line[DELAY-COUNT_LAG-1];
  assign defer_event = defer_line[DELAY-COUNT_LAG-1];

  // B beyond the recorded range and the upper count bits are not needed
  logic unused_loop_bits;
  assign unused_loop_bits = ^{nco_b[NCO_B_W-1], nco_b[16:0], slip_count[31:1], defer_count[31:1]};

`ifndef SYNTHESIS
  logic [SLOT_LATENCY-1:0][15:0] tag_line;
  logic [SLOT_LATENCY-1:0]       tag_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) tag_filled <= '0;
    else        tag_filled <= {tag_filled[SLOT_LATENCY-2:0], 1'b1};
  end

  always @(posedge clk) begin
    tag_line <= {tag_line[SLOT_LATENCY-2:0], bnd_tag};
    if (tag_filled[SLOT_LATENCY-1] && set_strobe && tag_line[SLOT_LATENCY-1] != set_tag)
      $error("record_packer: loop state of set %0d arrives with set %0d",
             tag_line[SLOT_LATENCY-1], set_tag);
  end
`else
  logic unused_tags;
  assign unused_tags = ^{bnd_tag, set_tag};
`endif

  // Slot outputs and block numbers, registered
  // The BSN is compared on its way in, against the expectation set by the previous block
  // start 64 sets earlier.
  logic                  strobe_q, ok_q, block_start_q, sync_q, bsn_bad_q, lock_loss_q;
  logic [SLOTS-1:0]      valid_q;
  logic [SLOTS-1:0][1:0] symbol_q;
  logic [63:0]           bsn_q;
  logic [63:0]           expected_bsn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q      <= 1'b0;
      ok_q          <= 1'b0;
      block_start_q <= 1'b0;
      sync_q        <= 1'b0;
      bsn_bad_q     <= 1'b0;
      lock_loss_q   <= 1'b0;
      valid_q       <= '0;
      symbol_q      <= '0;
      bsn_q         <= '0;
    end else begin
      strobe_q      <= set_strobe;
      ok_q          <= set_ok;
      block_start_q <= set_block_start;
      sync_q        <= set_sync;
      bsn_bad_q     <= set_block_start && set_bsn != expected_bsn;
      lock_loss_q   <= lock_loss;
      valid_q       <= slot_valid;
      symbol_q      <= slot_symbol;
      bsn_q         <= set_bsn;
    end
  end

  // Set entry
  logic [23:0] entry;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) entry[2*k +: 2] = valid_q[k] ? symbol_q[k] : 2'd0;
    entry[23:8] = phase;
  end

  // Register writes
  // Every write is registered on its strobe and acts in the next cycle, its answer cycle, so
  // that it takes effect in the edge in which the sample register block answers the host.
  // While reg_cancel is high the write in progress is dropped.
  logic                          control_write, mode_write, post_write;
  logic                          start_written, stop_written, trigger_written;
  logic                          mode_written, post_written, ring_written;
  logic [RECORD_MODE_MASK_W-1:0] mask_written;
  logic [POST_W-1:0]             post_value;

  assign control_write = reg_strobe && reg_write && reg_address == REG_RECORD_CONTROL;
  assign mode_write    = reg_strobe && reg_write && reg_address == REG_RECORD_MODE;
  assign post_write    = reg_strobe && reg_write && reg_address == REG_RECORD_POST_BLOCKS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_written   <= 1'b0;
      stop_written    <= 1'b0;
      trigger_written <= 1'b0;
      mode_written    <= 1'b0;
      post_written    <= 1'b0;
      ring_written    <= 1'b0;
      mask_written    <= '0;
      post_value      <= '0;
    end else begin
      start_written   <= control_write && reg_wdata[RECORD_CONTROL_START_LSB] && !reg_cancel;
      stop_written    <= control_write && reg_wdata[RECORD_CONTROL_STOP_LSB] && !reg_cancel;
      trigger_written <= control_write && reg_wdata[RECORD_CONTROL_TRIGGER_LSB] && !reg_cancel;
      mode_written    <= mode_write && !reg_cancel;
      post_written    <= post_write && !reg_cancel;
      ring_written    <= reg_wdata[RECORD_MODE_RING_LSB];
      mask_written    <= reg_wdata[RECORD_MODE_MASK_LSB +: RECORD_MODE_MASK_W];
      post_value      <= reg_wdata > 32'(RECORD_POST_MAX) ? POST_W'(RECORD_POST_MAX)
                                                          : reg_wdata[POST_W-1:0];
    end
  end

  logic command_start, command_stop, command_trigger;

  assign command_start   = start_written && !reg_cancel;
  assign command_stop    = stop_written && !reg_cancel;
  assign command_trigger = trigger_written && !reg_cancel;

  // Ring settings
  // The mode is taken at the start and the post-block count at the trigger. A value written
  // in that very cycle counts, so both are bypassed from the write.
  logic              mode_ring, mode_ring_now;
  logic [3:0]        mode_mask, mode_mask_now;
  logic [POST_W-1:0] post_blocks, post_now;
  logic              mode_update, post_update;

  assign mode_update   = mode_written && !reg_cancel;
  assign post_update   = post_written && !reg_cancel;
  assign mode_ring_now = mode_update ? ring_written : mode_ring;
  assign mode_mask_now = mode_update ? mask_written : mode_mask;
  assign post_now      = post_update ? post_value : post_blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_ring   <= RST_RECORD_MODE[RECORD_MODE_RING_LSB];
      mode_mask   <= RST_RECORD_MODE[RECORD_MODE_MASK_LSB +: RECORD_MODE_MASK_W];
      post_blocks <= POST_W'(RST_RECORD_POST_BLOCKS);
    end else begin
      mode_ring   <= mode_ring_now;
      mode_mask   <= mode_mask_now;
      post_blocks <= post_now;
    end
  end

  // Record state
  logic [3:0]  mode_taken;
  logic [1:0]  state;
  logic        stop_pending;
  logic [1:0]  group_index;
  logic [5:0]  block_index;
  logic [3:0]  end_reason;
  logic        draining, trailer_busy;
  logic [3:0]  trailer_index;

  logic recording, start_now, record_set, set_end, end_now, overflow, lost_peer;
  logic ring, triggered, post_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring       <= 1'b0;
      mode_taken <= '0;
    end else if (start_now) begin
      ring       <= mode_ring_now;
      mode_taken <= mode_mask_now;
    end
  end
  logic bsn_step_bad, block_misplaced;
  logic [3:0] set_end_reason;

  assign start_now = state == ARMED && strobe_q && ok_q && sync_q && block_start_q &&
                     fifo_ready && !halt_seen && !readout_seen && !command_stop;

  assign block_misplaced = block_start_q != (block_index == '0);
  assign bsn_step_bad    = bsn_bad_q;

  // End conditions of a set, in order of precedence
  always_comb begin
    set_end        = 1'b1;
    set_end_reason = END_STOP;
    if (halt_seen)                              set_end_reason = writer_reason;
    else if (!strobe_q)                         set_end_reason = END_RUN_CLEARED;
    else if (!ok_q)                             set_end_reason = END_INVALID;
    else if (block_misplaced || bsn_step_bad)   set_end_reason = END_BSN_ERROR;
    else if (post_done && block_index == '0)    set_end_reason = END_TRIGGER;
    else if (stop_pending && block_index == '0) set_end_reason = END_STOP;
    else                                        set_end = 1'b0;
  end

  assign recording  = state == RUNNING && !draining && !trailer_busy;
  assign lost_peer  = recording && !fifo_ready;
  assign overflow   = recording && fifo_write && fifo_ready && fifo_full &&
                      fifo_data[34:33] != KIND_TRAILER;
  assign end_now    = recording && (set_end || overflow || lost_peer);
  assign record_set = recording && !end_now;

  // Packing
  logic [23:0] held_entry;
  logic        held_block;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_block;

  always_comb begin
    word_valid = 1'b0;
    word_data  = '0;
    word_block = 1'b0;
    if (record_set) begin
      case (group_index)
        2'd1:    begin word_valid = 1'b1; word_data = {entry[7:0], held_entry};
                       word_block = held_block; end
        2'd2:    begin word_valid = 1'b1; word_data = {entry[15:0], held_entry[15:0]}; end
        2'd3:    begin word_valid = 1'b1; word_data = {entry, held_entry[7:0]}; end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_now || (record_set && group_index == 2'd0)) begin
      held_entry <= entry;
      held_block <= block_start_q;
    end else if (record_set && group_index == 2'd1) begin
      held_entry <= {8'd0, entry[23:8]};
    end else if (record_set && group_index == 2'd2) begin
      held_entry <= {16'd0, entry[23:16]};
    end
  end

  // Data word delay, two stages ahead of the write register
  logic [1:0]       stage_valid;
  logic [1:0]       stage_block;
  logic [1:0][31:0] stage_data;
  logic             drop_words;

  assign drop_words = (end_now && (overflow || lost_peer)) || (draining && !fifo_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= drop_words ? 2'b00 : {stage_valid[0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_data  <= {stage_data[0], word_data};
    stage_block <= {stage_block[0], word_block};
  end

  // Status words of the record
  logic [63:0] start_bsn, end_bsn, slip_bsn;
  logic [31:0] start_p;
  logic [RECORD_PHASE_W-1:0] end_phase;
  logic [31:0] record_slips, record_defers;
  logic        slip_seen;
  logic [15:0] missing_count, repeated_count;
  logic [31:0] record_blocks;
  logic [5:0]  block_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_bsn      <= '0;
      end_bsn        <= '0;
      slip_bsn       <= '1;
      start_p        <= '0;
      end_phase      <= '0;
      record_slips   <= '0;
      record_defers  <= '0;
      slip_seen      <= 1'b0;
      expected_bsn   <= '0;
    end else if (start_now) begin
      start_bsn     <= bsn_q;
      expected_bsn  <= bsn_q + 64'd1;
      start_p       <= set_p;
      slip_seen     <= slip_event;
      slip_bsn      <= slip_event ? bsn_q : '1;
      record_slips  <= 32'(slip_event);
      record_defers <= 32'(defer_event);
    end else if (record_set) begin
      if (block_start_q) expected_bsn <= bsn_q + 64'd1;
      record_slips  <= record_slips + 32'(slip_event);
      record_defers <= record_defers + 32'(defer_event);
      if (slip_event && !slip_seen) begin
        slip_seen <= 1'b1;
        slip_bsn  <= bsn_q;
      end
    end else if (end_now) begin
      end_bsn   <= bsn_q;
      end_phase <= phase;
    end
  end

  // Trigger
  // A trigger is taken in a recorded set, the start set included. Its block and BSN are
  // those of the set, so at a block start they are the next block's.
  logic              ring_set, trigger_now, fill_now;
  logic [3:0]        trigger_code, fill_code;
  logic [31:0]       next_block, trigger_block, set_block;
  logic [63:0]       block_bsn, trigger_bsn, set_block_bsn;
  logic [3:0]        trigger_source;
  logic [POST_W-1:0] post_left;
  logic [1:0]        trigger_entries;
  logic              trigger_shown;

  assign ring_set = start_now ? mode_ring_now : ring && record_set && !triggered;

  always_comb begin
    trigger_code = '0;
    if (lock_loss_q && (start_now ? mode_mask_now[0] : mode_taken[0]))
      trigger_code = SOURCE_LOCK_LOSS;
    else if (slip_event && (start_now ? mode_mask_now[1] : mode_taken[1]))
      trigger_code = SOURCE_SLIP;
    else if (command_trigger && (start_now ? mode_mask_now[3] : mode_taken[3]))
      trigger_code = SOURCE_HOST;
  end

  assign trigger_now = ring_set && trigger_code != '0;

  // An invalid set and a cleared run end a ring record as its own trigger when none came
  assign fill_code = set_end_reason == END_INVALID ? SOURCE_INVALID : SOURCE_RUN_CLEARED;
  assign fill_now  = ring && !triggered && end_now && !overflow && !lost_peer && !halt_seen &&
                     (set_end_reason == END_INVALID || set_end_reason == END_RUN_CLEARED);

  assign set_block     = start_now ? '0 : next_block;
  assign set_block_bsn = start_now ? bsn_q : block_index == '0 ? expected_bsn : block_bsn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_block     <= '0;
      block_bsn      <= '0;
      triggered      <= 1'b0;
      trigger_source <= '0;
      trigger_block  <= RST_RECORD_TRIGGER_BLOCK;
      trigger_bsn    <= '0;
      post_left      <= '0;
      post_done      <= 1'b0;
    end else begin
      if (start_now) begin
        next_block     <= '0;
        block_bsn      <= bsn_q;
        triggered      <= 1'b0;
        post_done      <= 1'b0;
        trigger_source <= '0;
        trigger_block  <= '1;
        trigger_bsn    <= '0;
      end else if (record_set) begin
        if (block_index == 6'd63) next_block <= next_block + 32'd1;
        if (block_index == '0) block_bsn <= bsn_q;
        if (triggered && block_index == '0) begin
          post_left <= post_left - POST_W'(1);
          post_done <= post_left == POST_W'(1);
        end
      end

      if (trigger_now || fill_now) begin
        triggered      <= 1'b1;
        trigger_source <= trigger_now ? trigger_code : fill_code;
        trigger_block  <= set_block;
        trigger_bsn    <= set_block_bsn;
        post_left      <= post_now;
        post_done      <= post_now == '0;
      end
    end
  end

  // BSN monitor counts
  // The step of a bad block start is counted a cycle after the set, off the compare path.
  // A positive step beyond +1 counts its missing numbers, any other step one repetition. A
  // block start away from its place ends the record without a count, whatever its BSN.
  logic        step_pending;
  logic [63:0] step_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending   <= 1'b0;
      step_value     <= '0;
      missing_count  <= '0;
      repeated_count <= '0;
    end else begin
      step_pending <= end_now && !overflow && !lost_peer && bsn_step_bad && !block_misplaced &&
                      set_end_reason == END_BSN_ERROR;
      step_value   <= bsn_q - expected_bsn;
      if (start_now) begin
        missing_count  <= '0;
        repeated_count <= '0;
      end else if (step_pending) begin
        if (step_value[63])
          repeated_count <= repeated_count + 16'(repeated_count != '1);
        else if (step_value[63:16] != '0)
          missing_count <= '1;
        else
          missing_count <= step_value[15:0];
      end
    end
  end

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      stop_pending <= 1'b0;
      group_index  <= '0;
      block_index  <= '0;
      end_reason   <= '0;
      draining     <= 1'b0;
      trailer_busy <= 1'b0;
    end else begin
      case (state)
        IDLE, ENDED: begin
          if (command_start && !command_stop && !readout_seen) state <= ARMED;
        end

        ARMED: begin
          if (command_stop || readout_seen) begin
            state <= IDLE;
          end else if (start_now) begin
            state        <= RUNNING;
            stop_pending <= 1'b0;
            group_index  <= 2'd1;
            block_index  <= 6'd1;
          end
        end

        default: begin
          if (command_stop || readout_seen) stop_pending <= 1'b1;
          if (record_set) begin
            group_index <= group_index + 2'd1;
            block_index <= block_index + 6'd1;
          end
          if (end_now) begin
            draining   <= 1'b1;
            end_reason <= overflow ? END_OVERFLOW : lost_peer ? END_RESET : set_end_reason;
          end
          if (draining && stage_valid == '0 && !fifo_write) begin
            draining     <= 1'b0;
            trailer_busy <= 1'b1;
          end
          if (trailer_busy && (trailer_index == 4'd9 || !fifo_ready)) begin
            trailer_busy <= 1'b0;
            state        <= ENDED;
          end
        end
      endcase
    end
  end

  // Trailer words
  logic [31:0] trailer_word;

  always_comb begin
    case (trailer_index)
      4'd0:    trailer_word = {28'd0, end_reason};
      4'd1:    trailer_word = 32'(signed'(end_phase));
      4'd2:    trailer_word = record_slips;
      4'd3:    trailer_word = record_defers;
      4'd4:    trailer_word = slip_bsn[31:0];
      4'd5:    trailer_word = slip_bsn[63:32];
      4'd6:    trailer_word = {repeated_count, missing_count};
      4'd7:    trailer_word = end_bsn[31:0];
      default: trailer_word = end_bsn[63:32];
    endcase
  end

  // Trigger entries, the block first and then the source
  // The writer takes the trigger with the second entry, and the registers show it from then.
  logic [31:0] trigger_word;

  assign trigger_word = trigger_entries == 2'd2 ? trigger_block : {28'd0, trigger_source};

  // FIFO write register
  // Header entries take the three cycles after the start set, before the first data word
  // leaves the delay. Trailer entries go every other cycle, so that the registered full
  // flag has seen the previous one.
  logic [1:0] header_index;
  logic       header_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write    <= 1'b0;
      fifo_data     <= '0;
      header_busy   <= 1'b0;
      header_index  <= '0;
      trailer_index <= '0;
      trigger_entries <= '0;
      trigger_shown   <= 1'b0;
    end else begin
      fifo_write <= 1'b0;
      fifo_data  <= '0;

      if (start_now) begin
        header_busy  <= 1'b1;
        header_index <= 2'd1;
        fifo_write   <= 1'b1;
        fifo_data    <= {mode_ring_now, KIND_HEADER, 1'b0, bsn_q[31:0]};
      end else if (header_busy) begin
        header_index <= header_index + 2'd1;
        header_busy  <= header_index != 2'd2 && !end_now;
        fifo_write   <= !end_now;
        fifo_data    <= header_index == 2'd1 ? {mode_taken[2], KIND_HEADER, 1'b0, start_bsn[63:32]}
                                             : {1'b0, KIND_HEADER, 1'b0, start_p};
      end else if (stage_valid[1] && !drop_words) begin
        fifo_write <= 1'b1;
        fifo_data  <= {1'b0, KIND_DATA, stage_block[1], stage_data[1]};
      end else if (trigger_entries != '0 && ((recording && !end_now) ||
                   (trailer_busy && !fifo_write && !fifo_full && fifo_ready))) begin
        trigger_entries <= trigger_entries - 2'd1;
        trigger_shown   <= trigger_entries == 2'd1;
        fifo_write      <= 1'b1;
        fifo_data       <= {1'b0, KIND_TRIGGER, 1'b0, trigger_word};
      end else if (trailer_busy && trailer_index != 4'd9 && !fifo_write && !fifo_full &&
                   fifo_ready) begin
        trailer_index <= trailer_index + 4'd1;
        fifo_write    <= 1'b1;
        fifo_data     <= {1'b0, KIND_TRAILER, 1'b0, trailer_word};
      end

      if (start_now) begin
        trailer_index   <= '0;
        trigger_entries <= '0;
        trigger_shown   <= 1'b0;
      end
      if (trigger_now || fill_now) trigger_entries <= 2'd2;
    end
  end

  // Whole blocks taken by the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_blocks <= '0;
      block_words   <= '0;
    end else if (start_now) begin
      record_blocks <= '0;
      block_words   <= '0;
    end else if (fifo_write && fifo_ready && !fifo_full && fifo_data[34:33] == KIND_DATA) begin
      if (block_words == 6'(RECORD_BLOCK_WORDS - 1)) begin
        block_words   <= '0;
        record_blocks <= record_blocks + 32'd1;
      end else begin
        block_words <= block_words + 6'd1;
      end
    end
  end

  // Readout interlock
  // The clear is raised two cycles after the last trailer write, so that the FIFO pointer
  // reaches clk_sdram no later than the clear does.
  logic [1:0] clear_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_line <= '0;
    end else begin
      clear_line <= {clear_line[0],
                     readout_seen && (state == IDLE || state == ENDED) && !fifo_write};
    end
  end

  assign readout_clear = clear_line[1];

  // Register reads
  // A read of the low trigger BSN latches the high half, so the pair reads one value. The
  // half is kept aside until the edge in which the sample register block answers the read,
  // a cycle after the unit, and dropped while reg_cancel is high. A high read strobed in that
  // cycle already returns it.
  logic [31:0] read_word, trigger_bsn_high, trigger_high_next;
  logic [1:0]  high_latch;

  assign reg_hit = reg_address[15:4] == REG_RECORD_CONTROL[15:4] &&
                   reg_address[3:0] <= REG_RECORD_TRIGGER_BSN_HIGH[3:0];

  always_comb begin
    case (reg_address[3:0])
      4'h1:    read_word = {20'd0, end_reason, 6'd0, state};
      4'h2:    read_word = start_bsn[31:0];
      4'h3:    read_word = start_bsn[63:32];
      4'h4:    read_word = end_bsn[31:0];
      4'h5:    read_word = end_bsn[63:32];
      4'h6:    read_word = {repeated_count, missing_count};
      4'h7:    read_word = record_blocks;
      4'h8:    read_word = {24'd0, mode_mask, 3'd0, mode_ring};
      4'h9:    read_word = 32'(post_blocks);
      4'hA:    read_word = {23'd0, ring, 4'd0, trigger_shown ? trigger_source : 4'd0};
      4'hB:    read_word = trigger_shown ? trigger_block : RST_RECORD_TRIGGER_BLOCK;
      4'hC:    read_word = trigger_shown ? trigger_bsn[31:0] : '0;
      4'hD:    read_word = high_latch[1] ? trigger_high_next : trigger_bsn_high;
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready         <= 1'b0;
      reg_rdata         <= '0;
      trigger_bsn_high  <= '0;
      trigger_high_next <= '0;
      high_latch        <= '0;
    end else begin
      reg_ready  <= reg_strobe && reg_hit && !reg_cancel;
      reg_rdata  <= (reg_strobe && reg_hit && !reg_write) ? read_word : '0;
      high_latch <= {high_latch[0] && !reg_cancel,
                     reg_strobe && !reg_write && !reg_cancel &&
                     reg_address == REG_RECORD_TRIGGER_BSN_LOW};
      if (reg_strobe && !reg_write && reg_address == REG_RECORD_TRIGGER_BSN_LOW)
        trigger_high_next <= trigger_shown ? trigger_bsn[63:32] : '0;
      if (high_latch[1] && !reg_cancel) trigger_bsn_high <= trigger_high_next;
    end
  end

endmodule
