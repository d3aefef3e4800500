// SDRAM command engine and record writer, clk_sdram
//
// A mover takes record FIFO entries one by one, checks the block spacing and stages data
// words in a 16-word buffer, while header, trailer and trigger entries fill the descriptor.
// The command side picks one job at a time (refresh, a descriptor burst, a data burst or a
// readout burst), opens its row if needed and runs the burst. Data bursts in the same row
// follow each other without a gap. Only one row is ever open, and every row change
// precharges all banks. In ring mode the data address wraps to word 16 instead of ending
// the record, and the ring's own registers give the words kept and the oldest block.
module sdram_engine
  import lawu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port, clk_reg kind
  input  logic        strobe,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  output logic        wait_request,
  output logic        hit,
  output logic [31:0] rdata,

  // record FIFO read side
  output logic        fifo_read,
  input  logic [35:0] fifo_data,
  input  logic        fifo_ready,
  input  logic [9:0]  fifo_used,

  // packer and clock state
  output logic        writer_halt,
  output logic [3:0]  writer_reason,
  input  logic        packer_clear,
  input  logic        clock_lost,

  // readout port
  input  logic        readout_active,
  input  logic        read_request,
  input  logic [23:0] read_address,
  output logic        read_grant,
  output logic        read_valid,
  output logic [31:0] read_data,

  // towards the pin registers
  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] addr,
  output logic [3:0]  dqm,
  output logic [31:0] dq_out,
  output logic        dq_oe,
  input  logic [31:0] dq_in
);

  // Timing in clk_sdram cycles, from the assumed part figures
  localparam int POWER_UP_CYCLES  = 13334;
  localparam int REFRESH_INTERVAL = 1000;
  localparam int T_RP             = 3;
  localparam int T_RCD            = 3;
  localparam int T_RFC            = 9;
  localparam int T_MRD            = 2;
  // from a READ in the command register to its first word at dq_in: pin register,
  // CAS latency 3 and the capture register
  localparam int READ_DELAY       = 5;

  localparam logic [12:0] MODE_WORD = 13'h0033;  // burst of 8, sequential, CAS latency 3

  localparam logic [31:0] MAGIC   = 32'h4C524543;
  localparam logic [31:0] VERSION = 32'h00000100;
  localparam logic [23:0] MAX_WORDS = 24'(RECORD_MAX_BLOCKS * RECORD_BLOCK_WORDS);

  // Ring space in bursts of 8, from burst 2 (word 16) to the last burst of the SDRAM
  localparam logic [20:0] FIRST_BURST     = 21'd2;
  localparam logic [20:0] LAST_BURST      = '1;
  localparam logic [20:0] LAST_BLOCK      = LAST_BURST - 21'd5;
  localparam logic [23:0] RING_WORDS      = MAX_WORDS;
  localparam logic [23:0] RING_WORDS_OPEN = MAX_WORDS - 24'(RECORD_BLOCK_WORDS);

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_TRIGGER = 2'd3;

  localparam logic [3:0] END_FULL       = 4'd2;
  localparam logic [3:0] END_SPACING    = 4'd7;
  localparam logic [3:0] END_CLOCK_LOSS = 4'd8;
  localparam logic [3:0] END_RESET      = 4'd9;

  localparam logic [3:0] SOURCE_CLOCK_LOSS = 4'd3;

  // Crossings
  logic clear_seen, lost_seen;

  sync2 #(.WIDTH(2)) u_sync (
    .clk(clk), .rst_n(rst_n), .d({packer_clear, clock_lost}), .q({clear_seen, lost_seen})
  );

  typedef enum logic [3:0] {
    S_POWER, S_INIT, S_IDLE, S_ISSUE, S_PRECHARGE, S_ACTIVATE, S_REFRESH, S_COLUMN,
    S_WAIT, S_WRITE, S_READ
  } command_state_t;

  command_state_t state, wait_next;

  // ------------------------------------------------------------------------------------
  // Record state and mover

  typedef enum logic [2:0] {
    R_IDLE, R_HEADER, R_DATA, R_TRAILER, R_END, R_FINISH, R_HALT
  } record_state_t;

  record_state_t record_state;

  logic [2:0]  in_flight_line;
  logic [1:0]  in_flight;
  logic        pop;
  logic        arrive_data, arrive_header, arrive_trailer, arrive_trigger;
  logic        arrive_block, arrive_flag;
  logic [31:0] arrive_word;

  logic [4:0]  staged_count;
  logic [3:0]  stage_write_ptr, stage_read_ptr;
  logic [31:0] stage [16];
  logic        stage_take;

  logic [1:0]  header_count;
  logic [3:0]  trailer_count;
  logic [5:0]  block_position;
  logic        block_expected;
  logic        staging;
  logic [8:0]  trailer_slot;
  logic [2:0]  header_slot;
  logic        trailer_void;
  logic [23:0] room;
  logic        room_empty;
  logic        own_end;
  logic [3:0]  own_reason;
  logic        halt_after;
  logic        desc_final;

  assign in_flight = 2'(in_flight_line[0]) + 2'(in_flight_line[1]) + 2'(in_flight_line[2]);

  // Arrivals pass one more register with their kind decoded, so an entry arrives three
  // cycles after its pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_data    <= 1'b0;
      arrive_header  <= 1'b0;
      arrive_trailer <= 1'b0;
      arrive_trigger <= 1'b0;
      arrive_block   <= 1'b0;
      arrive_flag    <= 1'b0;
      arrive_word    <= '0;
    end else begin
      arrive_data    <= in_flight_line[1] && fifo_ready && fifo_data[34:33] == KIND_DATA;
      arrive_header  <= in_flight_line[1] && fifo_ready && fifo_data[34:33] == KIND_HEADER;
      arrive_trailer <= in_flight_line[1] && fifo_ready && fifo_data[34:33] == KIND_TRAILER;
      arrive_trigger <= in_flight_line[1] && fifo_ready && fifo_data[34:33] == KIND_TRIGGER;
      arrive_block   <= fifo_data[32];
      arrive_flag    <= fifo_data[35];
      arrive_word    <= fifo_data[31:0];
    end
  end

  // Pops are registered, and an entry arrives three cycles after its pop, so up to four
  // entries are on their way at any time. Data are popped ahead while the staging buffer
  // has room for all of them. Header and trailer entries are popped one at a time, so that
  // no entry of the next record is taken early.
  logic quiet, available, pop_next;

  assign quiet     = in_flight_line == '0 && !pop;
  assign available = fifo_used[9:1] != '0 || (fifo_used[0] && !pop);

  always_comb begin
    pop_next = 1'b0;
    if (fifo_ready && available) begin
      case (record_state)
        R_IDLE, R_HEADER: pop_next = quiet;
        R_DATA:           pop_next = staged_count < 5'd12;
        R_TRAILER:        pop_next = quiet && trailer_count != 4'd9;
        R_HALT:           pop_next = quiet && trailer_count != 4'd9;
        default:          pop_next = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pop <= 1'b0;
    else        pop <= pop_next;
  end

  assign fifo_read = pop;

  // Arrivals
  logic spacing_bad, data_accept;

  assign spacing_bad = arrive_block != block_expected;
  assign data_accept = arrive_data && staging && !spacing_bad && !room_empty;

  always_ff @(posedge clk) begin
    if (data_accept) stage[stage_write_ptr] <= arrive_word;
  end

  // Descriptor state
  logic [3:0]       desc_reason;
  logic [63:0]      desc_start_bsn;
  logic [31:0]      desc_start_p;
  logic [31:0]      desc_blocks;
  logic [23:0]      desc_words;
  logic             desc_wrap;
  logic [3:0]       desc_source;
  logic [7:0][31:0] desc_trailer;
  logic [3:0]       trailer_reason;
  logic [1:0]       desc_pending;
  logic             header_done, record_start;

  // Counts of the record, advanced by the data bursts
  logic [23:0] words_written;
  logic [31:0] blocks_written;
  logic [2:0]  block_bursts;
  logic [20:0] burst_address;
  logic        spacing_error;

  // Ring state, moved by the data bursts and read by the descriptor only
  logic        ring_mode, loss_trigger, ring_final;
  logic        burst_top, block_top, past_top, wrapped;
  logic [20:0] block_start, following_block;
  logic [23:0] words_kept;
  logic [20:0] oldest_burst;
  logic [63:0] newest_bsn;
  logic        block_touched;

  // Trigger fields, from kind 3 entries or the writer's own clock loss
  logic        trigger_taken, trigger_second, loss_fill;
  logic [3:0]  trigger_source;
  logic [31:0] trigger_block, trigger_first;
  logic [31:0] writer_block;
  logic        block_seen;

  logic [4:0]  staged_next;
  logic [4:0]  staged_up, staged_down;
  logic        drop_staged;

  assign header_done = record_state == R_HEADER && arrive_header &&
                       header_count == 2'd2;

  // A partial burst left at the end of a record is dropped. Both neighbours of the count are
  // formed from the register alone, so the accept and take only select.
  assign drop_staged = record_state == R_FINISH && staged_count < 5'd8;
  assign staged_up   = staged_count + 5'd1;
  assign staged_down = staged_count - 5'd1;

  always_comb begin
    if (drop_staged)                    staged_next = '0;
    else if (data_accept == stage_take) staged_next = staged_count;
    else if (data_accept)               staged_next = staged_up;
    else                                staged_next = staged_down;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state    <= R_IDLE;
      in_flight_line  <= '0;
      header_count    <= '0;
      trailer_count   <= '0;
      block_position  <= '0;
      block_expected  <= 1'b1;
      trailer_void    <= 1'b0;
      staging         <= 1'b0;
      trailer_slot    <= '0;
      room            <= '0;
      room_empty      <= 1'b1;
      staged_count    <= '0;
      stage_write_ptr <= '0;
      own_end         <= 1'b0;
      own_reason      <= '0;
      halt_after      <= 1'b0;
      writer_halt     <= 1'b0;
      writer_reason   <= '0;
      desc_final      <= 1'b0;
      desc_reason     <= '0;
      spacing_error   <= 1'b0;
      ring_mode       <= 1'b0;
      loss_trigger    <= 1'b0;
      trigger_taken   <= 1'b0;
      trigger_second  <= 1'b0;
      loss_fill       <= 1'b0;
      trigger_source  <= '0;
      trigger_first   <= '0;
      trigger_block   <= '1;
      writer_block    <= '0;
      block_seen      <= 1'b0;
    end else begin
      in_flight_line <= {in_flight_line[1:0], pop && fifo_ready};
      desc_final     <= 1'b0;
      loss_fill      <= 1'b0;
      staged_count   <= staged_next;

      if (data_accept) begin
        stage_write_ptr <= stage_write_ptr + 4'd1;
        block_position  <= block_position == 6'(RECORD_BLOCK_WORDS - 1) ? '0 : block_position + 6'd1;
        block_expected  <= block_position == 6'(RECORD_BLOCK_WORDS - 1);
        if (!ring_mode) begin
          room       <= room - 24'd1;
          room_empty <= room == 24'd1;
        end
      end

      // Ring flags ride in bit 35 of the first two header entries
      if (arrive_header && header_slot[0]) ring_mode    <= arrive_flag;
      if (arrive_header && header_slot[1]) loss_trigger <= arrive_flag;

      // Block starts taken, counted from 0 at the first one
      if (data_accept && arrive_block) begin
        block_seen <= 1'b1;
        if (block_seen) writer_block <= writer_block + 32'd1;
      end

      // Trailer entries are counted in every state of a record, including those that
      // arrive after an end of the writer's own
      if (arrive_trailer && record_state != R_IDLE && record_state != R_HEADER)
        trailer_count <= trailer_count + 4'd1;

      case (record_state)
        R_IDLE, R_HEADER: begin
          if (!fifo_ready) begin
            record_state <= R_IDLE;
            header_count <= '0;
          end else if (arrive_header) begin
            header_count <= header_count + 2'd1;
            record_state <= R_HEADER;
            if (header_count == 2'd2) begin
                header_count    <= '0;
                record_state    <= R_DATA;
                desc_reason     <= '0;
                trailer_count   <= '0;
                trailer_slot    <= 9'd1;
                block_position  <= '0;
                block_expected  <= 1'b1;
                trailer_void    <= 1'b1;
                staging         <= 1'b1;
                room            <= MAX_WORDS;
                room_empty      <= 1'b0;
                own_end         <= 1'b0;
                spacing_error   <= 1'b0;
                stage_write_ptr <= '0;
            end
          end
        end

        R_DATA, R_TRAILER: begin
          if (arrive_trailer) begin
            record_state  <= R_TRAILER;
            staging       <= 1'b0;
            trailer_slot  <= trailer_slot << 1;
            if (trailer_count == 4'd8) record_state <= R_END;
          end

          // Ends raised here, in order of precedence. The packer is told at once, so that
          // it stops sending.
          if (!fifo_ready) begin
            staging      <= 1'b0;
            trailer_slot <= '0;
            own_end      <= 1'b1;
            own_reason   <= END_RESET;
            halt_after   <= 1'b0;
            record_state <= R_END;
          end else if (lost_seen) begin
            staging       <= 1'b0;
            trailer_slot  <= '0;
            own_end       <= 1'b1;
            own_reason    <= END_CLOCK_LOSS;
            halt_after    <= 1'b1;
            writer_halt   <= 1'b1;
            writer_reason <= END_CLOCK_LOSS;
            record_state  <= R_END;
            loss_fill     <= ring_mode && loss_trigger;
          end else if (record_state == R_DATA && arrive_data &&
                       (spacing_bad || room_empty)) begin
            staging       <= 1'b0;
            trailer_slot  <= '0;
            own_end       <= 1'b1;
            own_reason    <= spacing_bad ? END_SPACING : END_FULL;
            halt_after    <= 1'b1;
            writer_halt   <= 1'b1;
            writer_reason <= spacing_bad ? END_SPACING : END_FULL;
            spacing_error <= spacing_bad;
            record_state  <= R_END;
          end
        end

        // Complete bursts are written first, and the descriptor is completed once the
        // command side is idle.
        R_END: begin
          if (staged_count < 5'd8 && desc_pending == '0) begin
            record_state <= R_FINISH;
            desc_final   <= 1'b1;
            desc_reason  <= own_end ? own_reason : trailer_reason;
            trailer_void <= own_end;
          end
        end

        R_FINISH: begin
          if (!desc_final && desc_pending == '0)
            record_state <= record_state_t'((own_end && halt_after) ? R_HALT : R_IDLE);
        end

        // Entries up to the end of the record's trailer are dropped. A FIFO reset also
        // ends the wait, because the packer was reset with it.
        default: begin
          if (!fifo_ready || trailer_count == 4'd9 || (arrive_trailer && trailer_count == 4'd8)) begin
            record_state <= R_IDLE;
            writer_halt  <= 1'b0;
          end
        end
      endcase

      // Ring fields of the new record, a cycle after its header and ahead of its first entry
      if (record_start) begin
        trigger_taken  <= 1'b0;
        trigger_second <= 1'b0;
        trigger_source <= '0;
        trigger_block  <= '1;
        writer_block   <= '0;
        block_seen     <= 1'b0;
      end

      // The writer's own clock-loss trigger is filled a cycle after the end, still at least a
      // cycle ahead of the descriptor completion
      if (loss_fill && !trigger_taken) begin
        trigger_taken  <= 1'b1;
        trigger_source <= SOURCE_CLOCK_LOSS;
        trigger_block  <= writer_block;
      end

      // Trigger entries come in pairs, the block and then the source, with data words
      // possibly between them. Only the first pair of a ring record is taken, and one that
      // completes with the clock loss's end wins, because the packer sent it earlier.
      if (arrive_trigger && staging && ring_mode) begin
        trigger_second <= !trigger_second;
        if (!trigger_second) begin
          trigger_first <= arrive_word;
        end else if (!trigger_taken) begin
          trigger_taken  <= 1'b1;
          trigger_source <= arrive_word[3:0];
          trigger_block  <= trigger_first;
        end
      end
    end
  end

  // The descriptor registers read zero until a record has started since the last reset
  logic desc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           desc_valid <= 1'b0;
    else if (header_done) desc_valid <= 1'b1;
  end

  // The counts and ring fields of a new record are cleared a cycle after its header, which
  // keeps the wide enable off the header decode. The first data or trigger entry arrives at
  // least four cycles after the header, and the first descriptor burst loads its words a
  // cycle after the clear at the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) record_start <= 1'b0;
    else        record_start <= header_done;
  end

  // Header and trailer words, each written by its own slot of the arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_slot <= 3'd1;
    end else if (!fifo_ready || header_done) begin
      header_slot <= 3'd1;
    end else if (arrive_header && (record_state == R_IDLE || record_state == R_HEADER)) begin
      header_slot <= header_slot << 1;
    end
  end

  // The slip BSN entries of a ring record's trailer are dropped, and their words take the
  // trigger block and the oldest address when the descriptor is completed. After an end of
  // the writer's own, the end BSN words of a ring take the newest block that holds data.
  always_ff @(posedge clk) begin
    if (arrive_header && header_slot[0]) desc_start_bsn[31:0]  <= arrive_word;
    if (arrive_header && header_slot[1]) desc_start_bsn[63:32] <= arrive_word;
    if (arrive_header && header_slot[2]) desc_start_p          <= arrive_word;
    if (arrive_trailer && trailer_slot[0]) trailer_reason <= arrive_word[3:0];
    for (int k = 0; k < 8; k++)
      if (arrive_trailer && trailer_slot[k+1] && !(ring_mode && (k == 3 || k == 4)))
        desc_trailer[k] <= arrive_word;
    if (desc_final && ring_mode) begin
      desc_trailer[3] <= trigger_block;
      desc_trailer[4] <= {8'd0, oldest_burst, 3'd0};
      if (own_end) begin
        desc_trailer[6] <= newest_bsn[31:0];
        desc_trailer[7] <= newest_bsn[63:32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)           ring_final <= 1'b0;
    else if (header_done) ring_final <= 1'b0;
    else if (desc_final)  ring_final <= ring_mode;
  end

  // Descriptor words, with the trailer's 0xFFFFFFFF applied apart so that the register
  // copy can add it one stage later
  function automatic logic [31:0] descriptor_raw(input logic [3:0] index);
    case (index)
      4'd0:    return MAGIC;
      4'd1:    return VERSION | 32'(ring_mode);
      4'd2:    return {14'd0, desc_wrap, ring_mode, 4'd0, desc_source, 4'd0, desc_reason};
      4'd3:    return desc_start_bsn[31:0];
      4'd4:    return desc_start_bsn[63:32];
      4'd5:    return desc_blocks;
      4'd6:    return {8'd0, desc_words};
      4'd13:   return desc_start_p;
      4'd14:   return desc_trailer[6];
      4'd15:   return desc_trailer[7];
      default: return desc_trailer[3'(index - 4'd7)];
    endcase
  endfunction

  function automatic logic descriptor_void(input logic [3:0] index);
    if (index < 4'd7 || index == 4'd13) return 1'b0;
    if (ring_final && (index == 4'd10 || index == 4'd11 || index >= 4'd14)) return 1'b0;
    return trailer_void;
  endfunction

  function automatic logic [31:0] descriptor_word(input logic [3:0] index);
    return descriptor_raw(index) | {32{descriptor_void(index)}};
  endfunction

  // ------------------------------------------------------------------------------------
  // Command side

  logic [13:0] power_count;
  logic [3:0]  wait_count;
  logic [2:0]  init_step;
  logic [9:0]  refresh_count;
  logic        refresh_due;
  logic        initialized;

  logic        open_valid;
  logic [14:0] open_row;

  // jobs, chosen in S_IDLE
  logic        job_refresh, job_desc, job_data, job_read;
  logic        job_hit;
  logic        job_half;
  logic [14:0] job_row;
  logic [5:0]  job_column;

  logic        reads_allowed, read_ready;
  logic        data_ready, desc_ready;
  logic        desc_hit, data_hit, read_hit;

  logic [2:0]  beat;
  logic [READ_DELAY+7:0] read_line;
  logic        continue_burst;
  logic        burst_beat, data_column, desc_load, row_done;

  // Descriptor bursts still to write, half 0 (words 0 to 7) and half 1
  logic [1:0] desc_pending_next;

  always_comb begin
    desc_pending_next = desc_pending;
    if (state == S_WRITE && beat == 3'd7 && job_desc) desc_pending_next[job_half] = 1'b0;
    if (data_column && burst_address[5:0] == '1) desc_pending_next[0] = 1'b1;
    if (desc_final || header_done) desc_pending_next = 2'b11;
  end

  // Eight or more staged words after this cycle, decided on the count before it so that the
  // staging adder stays off the path into data_ready. The 5-bit wrap of staged_next is kept.
  logic staged_eight;

  always_comb begin
    if (drop_staged)                     staged_eight = 1'b0;
    else if (data_accept == stage_take)  staged_eight = staged_count >= 5'd8;
    else if (data_accept)                staged_eight = staged_count >= 5'd7 && staged_count != 5'd31;
    else                                 staged_eight = staged_count >= 5'd9 || staged_count == 5'd0;
  end

  // Job flags, registered ahead of S_IDLE. Every flag that a burst changes is formed from
  // the values after the change, so S_IDLE never sees a stale one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_allowed <= 1'b0;
      read_ready    <= 1'b0;
      data_ready    <= 1'b0;
      desc_ready    <= 1'b0;
      desc_hit      <= 1'b0;
      data_hit      <= 1'b0;
      read_hit      <= 1'b0;
    end else begin
      reads_allowed <= (record_state == R_IDLE || record_state == R_HALT) && header_count == '0 &&
                       fifo_used == '0 && in_flight == '0 &&
                       (clear_seen || lost_seen || !fifo_ready);
      read_ready    <= read_request && reads_allowed && !read_grant;
      data_ready    <= staged_eight;
      desc_ready    <= desc_pending_next != '0;
      desc_hit      <= open_valid && open_row == '0;
      data_hit      <= open_valid && open_row == burst_address[20:6];
      read_hit      <= open_valid && open_row == read_address[23:9];
    end
  end

  // Refresh timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else begin
      refresh_count <= refresh_count == 10'(REFRESH_INTERVAL - 1) ? '0 : refresh_count + 10'd1;
      if (refresh_count == 10'(REFRESH_INTERVAL - 1) && initialized) refresh_due <= 1'b1;
      else if (state == S_ISSUE && job_refresh)                      refresh_due <= 1'b0;
    end
  end

  // A data burst runs straight into the next one when eight more words are staged, the
  // next burst stays in the row, and nothing else waits.
  assign continue_burst = state == S_WRITE && beat == 3'd7 && job_data && staged_count >= 5'd9 &&
                          burst_address[5:0] != '0 && !refresh_due && desc_pending == '0;

  // Command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_POWER;
      wait_next      <= S_IDLE;
      power_count    <= '0;
      wait_count     <= '0;
      init_step      <= '0;
      initialized    <= 1'b0;
      open_valid     <= 1'b0;
      open_row       <= '0;
      job_refresh    <= 1'b0;
      job_desc       <= 1'b0;
      job_data       <= 1'b0;
      job_read       <= 1'b0;
      job_hit        <= 1'b0;
      job_half       <= 1'b0;
      job_row        <= '0;
      job_column     <= '0;
      beat           <= '0;
      read_line      <= '0;
      read_grant     <= 1'b0;
      desc_pending   <= '0;
      desc_blocks    <= '0;
      desc_words     <= '0;
      desc_wrap      <= 1'b0;
      desc_source    <= '0;
      words_written  <= '0;
      blocks_written <= '0;
      block_bursts   <= '0;
      burst_address  <= '0;
      past_top       <= 1'b0;
      wrapped        <= 1'b0;
      block_start    <= FIRST_BURST;
      following_block <= FIRST_BURST + 21'd6;
      newest_bsn     <= '0;
      block_touched  <= 1'b0;
      stage_read_ptr <= '0;
      burst_beat     <= 1'b0;
      data_column    <= 1'b0;
      stage_take     <= 1'b0;
      desc_load      <= 1'b0;
      row_done       <= 1'b0;
      cke            <= 1'b1;
      {cs_n, ras_n, cas_n, we_n} <= 4'b1111;
      ba             <= '0;
      addr           <= '0;
      dqm            <= '1;
      dq_oe          <= 1'b0;
    end else begin
      cke        <= 1'b1;
      {cs_n, ras_n, cas_n, we_n} <= 4'b0111;  // NOP
      dqm        <= '0;
      dq_oe      <= 1'b0;
      read_grant <= 1'b0;
      read_line  <= {read_line[READ_DELAY+6:0], 1'b0};
      burst_beat  <= 1'b0;
      data_column <= 1'b0;
      stage_take  <= 1'b0;
      desc_load   <= 1'b0;
      row_done    <= 1'b0;

      case (state)
        S_POWER: begin
          {cs_n, ras_n, cas_n, we_n} <= 4'b1111;
          dqm         <= '1;
          power_count <= power_count + 14'd1;
          if (power_count == 14'(POWER_UP_CYCLES - 1)) state <= S_INIT;
        end

        // Precharge all, two refreshes, then the mode register
        S_INIT: begin
          dqm <= '1;
          case (init_step)
            3'd0: begin
              {cs_n, ras_n, cas_n, we_n} <= 4'b0010;
              addr[10]   <= 1'b1;
              wait_count <= 4'(T_RP - 1);
            end
            3'd1, 3'd2: begin
              {cs_n, ras_n, cas_n, we_n} <= 4'b0001;
              wait_count <= 4'(T_RFC - 1);
            end
            default: begin
              {cs_n, ras_n, cas_n, we_n} <= 4'b0000;
              ba         <= '0;
              addr       <= MODE_WORD;
              wait_count <= 4'(T_MRD - 1);
            end
          endcase
          init_step <= init_step + 3'd1;
          state     <= S_WAIT;
          wait_next <= command_state_t'(init_step == 3'd3 ? S_IDLE : S_INIT);
          if (init_step == 3'd3) initialized <= 1'b1;
        end

        S_WAIT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count <= 4'd1) begin
            state       <= wait_next;
            burst_beat  <= wait_next == S_COLUMN;
            data_column <= wait_next == S_COLUMN && job_data;
            stage_take  <= wait_next == S_COLUMN && job_data;
          end
        end

        // Choose the next job
        S_IDLE: begin
          job_refresh <= refresh_due;
          job_desc    <= !refresh_due && desc_ready;
          job_data    <= !refresh_due && !desc_ready && data_ready;
          // A requester reset between the registered ready and this cycle withdraws its
          // request, so the live request is checked as well.
          job_read    <= !refresh_due && !desc_ready && !data_ready && read_ready && read_request;
          job_half    <= !desc_pending[0];
          if (desc_ready) begin
            job_hit    <= desc_hit;
            job_row    <= '0;
            job_column <= {5'd0, !desc_pending[0]};
          end else if (data_ready) begin
            job_hit    <= data_hit;
            job_row    <= burst_address[20:6];
            job_column <= burst_address[5:0];
          end else begin
            job_hit    <= read_hit;
            job_row    <= read_address[23:9];
            job_column <= read_address[8:3];
          end
          if (refresh_due || desc_ready || data_ready || (read_ready && read_request)) begin
            state     <= S_ISSUE;
            desc_load <= 1'b1;
          end
        end

        S_ISSUE: begin
          if (job_refresh) begin
            state <= command_state_t'(open_valid ? S_PRECHARGE : S_REFRESH);
          end else if (job_hit) begin
            state       <= S_COLUMN;
            burst_beat  <= 1'b1;
            data_column <= job_data;
            stage_take  <= job_data;
          end else begin
            state <= command_state_t'(open_valid ? S_PRECHARGE : S_ACTIVATE);
          end
        end

        // Every precharge comes at least three cycles after the last write beat, which
        // covers the write recovery time.
        S_PRECHARGE: begin
          {cs_n, ras_n, cas_n, we_n} <= 4'b0010;
          addr[10]   <= 1'b1;
          open_valid <= 1'b0;
          wait_count <= 4'(T_RP - 1);
          state      <= S_WAIT;
          wait_next  <= command_state_t'(job_refresh ? S_REFRESH : S_ACTIVATE);
        end

        S_REFRESH: begin
          {cs_n, ras_n, cas_n, we_n} <= 4'b0001;
          wait_count <= 4'(T_RFC - 1);
          state      <= S_WAIT;
          wait_next  <= S_IDLE;
        end

        S_ACTIVATE: begin
          {cs_n, ras_n, cas_n, we_n} <= 4'b0011;
          ba         <= job_row[1:0];
          addr       <= job_row[14:2];
          open_valid <= 1'b1;
          open_row   <= job_row;
          wait_count <= 4'(T_RCD - 1);
          state      <= S_WAIT;
          wait_next  <= S_COLUMN;
        end

        // Column command and the first word of the burst
        S_COLUMN: begin
          ba   <= job_row[1:0];
          addr <= {4'd0, job_column, 3'd0};
          beat <= 3'd1;
          // A requester reset after S_IDLE withdraws the request while the row opens, so the
          // read is dropped here rather than granted to nobody.
          if (job_read && !read_request) begin
            state <= S_IDLE;
          end else if (job_read) begin
            {cs_n, ras_n, cas_n, we_n} <= 4'b0101;
            read_grant <= 1'b1;
            read_line  <= {read_line[READ_DELAY+6:0], 1'b1};
            state      <= S_READ;
          end else begin
            {cs_n, ras_n, cas_n, we_n} <= 4'b0100;
            dq_oe      <= 1'b1;
            state      <= S_WRITE;
            burst_beat <= 1'b1;
            stage_take <= job_data;
          end
        end

        S_WRITE: begin
          beat  <= beat + 3'd1;
          dq_oe <= 1'b1;
          if (beat == 3'd7) begin
            if (continue_burst) begin
              job_column  <= burst_address[5:0];
              state       <= S_COLUMN;
              burst_beat  <= 1'b1;
              data_column <= 1'b1;
              stage_take  <= 1'b1;
            end else begin
              state <= S_IDLE;
            end
          end else begin
            burst_beat <= 1'b1;
            stage_take <= job_data;
          end
        end

        S_READ: begin
          if (read_line[READ_DELAY+7]) state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      // Counts and ring pointers of a data burst, moved in its column cycle (data_column is
      // S_COLUMN of a data job, registered with the state)
      if (data_column) begin
        burst_address <= burst_top ? FIRST_BURST : burst_address + 21'd1;
        words_written <= words_written + 24'd8;
        block_bursts  <= block_bursts == 3'd5 ? '0 : block_bursts + 3'd1;
        if (block_bursts == 3'd5) begin
          blocks_written  <= blocks_written + 32'd1;
          block_start     <= following_block;
          following_block <= block_top ? FIRST_BURST : following_block + 21'd6;
        end

        // A burst written after the address came round overwrites the oldest data
        past_top <= past_top || burst_top;
        if (past_top) wrapped <= 1'b1;

        // BSN of the newest block that holds data, start_bsn until the first burst
        if (block_bursts == '0) begin
          block_touched <= 1'b1;
          if (block_touched) newest_bsn <= newest_bsn + 64'd1;
        end

        // The last burst of a row asks for the descriptor update that follows it
        row_done <= burst_address[5:0] == '1;
      end

      // Descriptor writes asked by the record side. The counts are taken a cycle after the
      // row's last burst, once the ring registers have moved with it.
      desc_pending <= desc_pending_next;
      if (desc_final || row_done) begin
        desc_blocks <= blocks_written;
        desc_words  <= words_kept;
        desc_wrap   <= wrapped;
        desc_source <= trigger_source;
      end
      if (record_start) begin
        desc_blocks     <= '0;
        desc_words      <= '0;
        desc_wrap       <= 1'b0;
        desc_source     <= '0;
        words_written   <= '0;
        blocks_written  <= '0;
        block_bursts    <= '0;
        burst_address   <= FIRST_BURST;
        past_top        <= 1'b0;
        wrapped         <= 1'b0;
        block_start     <= FIRST_BURST;
        following_block <= FIRST_BURST + 21'd6;
        newest_bsn      <= desc_start_bsn;
        block_touched   <= 1'b0;
        stage_read_ptr  <= '0;
      end

      if (stage_take) stage_read_ptr <= stage_read_ptr + 4'd1;
    end
  end

  // Ring words of the descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_top <= 1'b0;
      block_top <= 1'b0;
    end else begin
      burst_top <= burst_address == LAST_BURST;
      block_top <= following_block == LAST_BLOCK;
    end
  end

  always_comb begin
    if (!wrapped)                words_kept = words_written;
    else if (block_bursts == '0) words_kept = RING_WORDS;
    else                         words_kept = RING_WORDS_OPEN + {18'd0, block_bursts, 3'd0};
  end

  assign oldest_burst = !wrapped ? FIRST_BURST : block_bursts == '0 ? block_start : following_block;

  // Write data, registered with the command. A descriptor burst takes its eight words
  // into a shift register when the job is issued. desc_load marks S_ISSUE and burst_beat
  // S_COLUMN and S_WRITE, both registered with the state to keep the decode off the wide
  // enable.
  logic [7:0][31:0] desc_shift;

  always_ff @(posedge clk) begin
    if (desc_load) begin
      for (int i = 0; i < 8; i++) desc_shift[i] <= descriptor_word({job_half, 3'(i)});
    end else if (burst_beat) begin
      desc_shift <= {32'd0, desc_shift[7:1]};
    end
    dq_out <= job_data ? stage[stage_read_ptr] : desc_shift[0];
  end

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= |read_line[READ_DELAY+7:READ_DELAY];
      read_data  <= dq_in;
    end
  end

  // Registers
  // RECORD_DESCRIPTOR reads come from a copy in distributed RAM, refreshed one word per
  // cycle through a two-stage selection, so that a read does not go through the 16-way
  // one. A read can lag a change by up to 18 cycles.
  logic [31:0]      status_word;
  logic [3:0]       mirror_index, mirror_index_q, mirror_index_qq;
  logic [3:0][31:0] mirror_part;
  logic             mirror_void;
  logic [31:0]      mirror_word;
  logic [31:0]      mirror [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_index    <= '0;
      mirror_index_q  <= '0;
      mirror_index_qq <= '0;
    end else begin
      mirror_index    <= mirror_index + 4'd1;
      mirror_index_q  <= mirror_index;
      mirror_index_qq <= mirror_index_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++)
      mirror_part[part] <= descriptor_raw({2'(part), mirror_index[1:0]});
    mirror_void <= descriptor_void(mirror_index);
    mirror_word <= mirror_part[mirror_index_q[3:2]] | {32{mirror_void}};
    mirror[mirror_index_qq] <= mirror_word;
  end

  assign wait_request = 1'b0;

  always_comb begin
    status_word = '0;
    status_word[SDRAM_STATUS_INITIALIZED_LSB]   = initialized;
    status_word[SDRAM_STATUS_WRITING_LSB]       = record_state != R_IDLE && record_state != R_HALT;
    status_word[SDRAM_STATUS_READING_LSB]       = readout_active;
    status_word[SDRAM_STATUS_SPACING_ERROR_LSB] = spacing_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit   <= 1'b0;
      rdata <= '0;
    end else if (strobe) begin
      hit   <= 1'b1;
      rdata <= '0;
      if (address == REG_SDRAM_STATUS)
        rdata <= status_word;
      else if (address == REG_RECORD_WORDS)
        rdata <= {8'd0, words_written};
      else if (address[15:4] == REG_RECORD_DESCRIPTOR[15:4])
        rdata <= desc_valid ? mirror[address[3:0]] : '0;
      else
        hit <= 1'b0;
      if (write) rdata <= '0;
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{wdata, read_address[2:0]};

endmodule
