// Residual histograms, one 512-bin count per class and slot, and beside them the
// pattern-dependent jitter bins, a residual sum and count per class and two earlier symbols.
// Every crossing of a valid set inside a gate counts in its histogram bin, and with a
// complete symbol history adds its rounded residual to its jitter bin until the first jitter
// count is full. A gate runs for HIST_BLOCKS blocks from the first sync after an arm, the
// banks are frozen for readout between gates, and a clear zeroes all of them in 512 cycles.
module residual_hist
  import lawu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  reg_strobe,
  input  logic                                  reg_cancel,
  input  logic                                  reg_write,
  input  logic [15:0]                           reg_address,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_hit,
  output logic                                  reg_ready,
  output logic [31:0]                           reg_rdata,

  input  logic                                  set_strobe,
  input  logic                                  set_ok,
  input  logic [SLOTS-1:0]                      slot_valid,
  input  logic [SLOTS-1:0][1:0]                 slot_symbol,
  input  logic [SLOTS-1:0]                      slot_cross,
  input  logic [SLOTS-1:0][3:0]                 slot_class,
  input  logic [SLOTS-1:0][RESID_UI_W-1:0]      slot_resid_ui,
  input  logic                                  set_block_start,
  input  logic                                  set_sync,
  input  logic [63:0]                           set_bsn,
  input  logic                                  slip_lsb
);

  // The last update of a gate is written five cycles after its set was registered here,
  // and busy is held until then so that a readout or clear never meets it.
  localparam int DRAIN_CYCLES = 6;
  // A count read is ready five cycles after its strobe: address into stage A, memory read,
  // class select into stage C, sum of the slots, register.
  localparam int READ_CYCLES = 5;

  typedef enum logic [2:0] {IDLE, ARMED, GATING, DRAIN, CLEAR} state_t;

  state_t      state;
  logic        done;
  logic [31:0] gate_blocks;
  logic [31:0] blocks_left;
  logic        last_block;
  logic [63:0] first_bsn, last_bsn;
  logic [8:0]  clear_address;
  logic [2:0]  drain_count;
  logic [12:0] read_address;
  logic        busy;
  logic        arm_request, clear_request;

  assign busy = state != IDLE;

  // Inputs, registered
  logic                             in_strobe, in_ok, in_block_start, in_sync;
  logic [SLOTS-1:0]                 in_valid;
  logic [SLOTS-1:0][1:0]            in_symbol;
  logic [SLOTS-1:0]                 in_cross;
  logic [SLOTS-1:0][3:0]            in_class;
  logic [SLOTS-1:0][RESID_UI_W-1:0] in_resid;
  logic [63:0]                      in_bsn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_strobe      <= 1'b0;
      in_ok          <= 1'b0;
      in_block_start <= 1'b0;
      in_sync        <= 1'b0;
      in_valid       <= '0;
      in_symbol      <= '0;
      in_cross       <= '0;
      in_class       <= '0;
      in_resid       <= '0;
      in_bsn         <= '0;
    end else begin
      in_strobe      <= set_strobe;
      in_ok          <= set_strobe && set_ok;
      in_block_start <= set_block_start;
      in_sync        <= set_sync;
      in_valid       <= slot_valid;
      in_symbol      <= slot_symbol;
      in_cross       <= slot_cross;
      in_class       <= slot_class;
      in_resid       <= slot_resid_ui;
      in_bsn         <= set_bsn;
    end
  end

  // Gate membership of the registered set
  logic member;
  logic gate_start, gate_end;

  assign gate_start = state == ARMED && in_sync;
  assign gate_end   = state == GATING && in_block_start && last_block;
  assign member     = gate_start || (state == GATING && !gate_end);

  // Bins, or the readout address between gates
  logic                   acquiring;
  logic [SLOTS-1:0][35:0] slot_read;

  assign acquiring = state == ARMED || state == GATING;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [RESID_UI_W-1:5] resid;
    logic [8:0]            bin;
    logic                  valid;

    // clamp((r >>> 5) + 256, 0, 511) is in range when bits 15:13 agree
    assign resid = in_resid[k][RESID_UI_W-1:5];
    assign bin   = resid[15:13] == 3'b000 || resid[15:13] == 3'b111 ? {~resid[13], resid[12:5]}
                 : resid[15] ? 9'd0 : 9'd511;
    assign valid = member && in_ok && in_cross[k] && in_class[k] < 4'(CLASSES);

    hist_slot u_slot (
      .clk           (clk),
      .rst_n         (rst_n),
      .next_valid    (valid),
      .next_class    (acquiring ? in_class[k] : read_address[12:9]),
      .next_bin      (acquiring ? bin : read_address[8:0]),
      .clearing      (state == CLEAR),
      .clear_address (clear_address),
      .read_data     (slot_read[k])
    );
  end

  // Slip beside the registered set
  // SLIP_COUNT moves in the cycle after the broadcast of the set that the slip follows, and
  // that set reaches the registered inputs SLOT_LATENCY cycles later.
  logic                    slip_previous;
  logic [SLOT_LATENCY-1:0] slip_line;
  logic                    slip_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_previous <= 1'b0;
      slip_line     <= '0;
    end else begin
      slip_previous <= slip_lsb;
      slip_line     <= {slip_line[SLOT_LATENCY-2:0], slip_lsb ^ slip_previous};
    end
  end

  assign slip_event = slip_line[SLOT_LATENCY-1];

  // Symbol history
  // The last three slot symbols, oldest first, and how many of them follow each other.
  // Slot k reads its two earlier symbols from places k and k + 1 of the history followed
  // by the set's own symbols. The valid slots are always slots 0 to m - 1.
  logic [2:0][1:0]         history;
  logic [1:0]              known;
  logic [6:0][1:0]         symbols;
  logic [2:0]              kept;

  assign symbols = {in_symbol, history};
  assign kept    = in_valid[3] ? 3'd4 : in_valid[2] ? 3'd3 : in_valid[1] ? 3'd2
                 : in_valid[0] ? 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      known   <= '0;
    end else if (!in_ok || slip_event) begin
      known <= '0;
    end else begin
      history <= {symbols[kept + 3'd2], symbols[kept + 3'd1], symbols[kept]};
      known   <= 3'(known) + kept >= 3'd3 ? 2'd3 : 2'(3'(known) + kept);
    end
  end

  // Jitter bins, or the readout bin between gates
  logic                   window_closed;
  logic [SLOTS-1:0]       count_full;
  logic [SLOTS-1:0][35:0] pdj_read;
  logic [7:0]             pdj_address;

  for (genvar k = 0; k < SLOTS; k++) begin : g_pdj
    logic [11:0] resid;
    logic [7:0]  bin;
    logic        complete;
    logic        valid;

    // min((r + 8) >>> 4, 2047)
    assign resid    = in_resid[k][15:4] == 12'h7FF ? 12'h7FF : in_resid[k][15:4] + 12'(in_resid[k][3]);
    assign bin      = {in_class[k], symbols[k], symbols[k + 1]};
    assign complete = 3'(known) + 3'(k) >= 3'd3;
    assign valid    = member && in_ok && in_valid[k] && in_cross[k] && in_class[k] < 4'(CLASSES)
                   && complete;

    pdj_slot u_pdj (
      .clk           (clk),
      .rst_n         (rst_n),
      .next_valid    (valid),
      .next_bin      (acquiring ? bin : pdj_address),
      .next_resid    (resid),
      .window_closed (window_closed),
      .count_full    (count_full[k]),
      .clearing      (state == CLEAR),
      .clear_address (clear_address),
      .read_data     (pdj_read[k])
    );
  end

  // Window and gate sets, both in stage C
  logic [2:0]  set_line;
  logic [31:0] pdj_sets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_line      <= '0;
      window_closed <= 1'b0;
      pdj_sets      <= '0;
    end else begin
      set_line <= {set_line[1:0], member && in_strobe};
      if (state == CLEAR || (state == IDLE && clear_request)) begin
        window_closed <= 1'b0;
        pdj_sets      <= '0;
      end else if (!window_closed) begin
        window_closed <= |count_full;
        if (set_line[2] && pdj_sets != '1) pdj_sets <= pdj_sets + 32'd1;
      end
    end
  end

  // Sum of the four banks
  logic [37:0] read_sum;
  logic [PDJ_SUM_W+1:0]   pdj_sum;
  logic [PDJ_COUNT_W+1:0] pdj_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdj_sum   <= '0;
      pdj_count <= '0;
    end else begin
      pdj_sum   <= (PDJ_SUM_W+2)'(signed'(pdj_read[0][PDJ_SUM_W-1:0]))
                 + (PDJ_SUM_W+2)'(signed'(pdj_read[1][PDJ_SUM_W-1:0]))
                 + (PDJ_SUM_W+2)'(signed'(pdj_read[2][PDJ_SUM_W-1:0]))
                 + (PDJ_SUM_W+2)'(signed'(pdj_read[3][PDJ_SUM_W-1:0]));
      pdj_count <= (PDJ_COUNT_W+2)'(pdj_read[0][35:PDJ_SUM_W])
                 + (PDJ_COUNT_W+2)'(pdj_read[1][35:PDJ_SUM_W])
                 + (PDJ_COUNT_W+2)'(pdj_read[2][35:PDJ_SUM_W])
                 + (PDJ_COUNT_W+2)'(pdj_read[3][35:PDJ_SUM_W]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_sum <= '0;
    else        read_sum <= 38'(slot_read[0]) + 38'(slot_read[1])
                          + 38'(slot_read[2]) + 38'(slot_read[3]);
  end

  // Register requests
  logic       hit_count_low, hit_pdj_sum, hit_control;
  logic [2:0] read_wait;
  logic       read_pdj;
  logic [5:0] count_high, count_high_next;
  logic [PDJ_COUNT_W+1:0] pdj_count_latched, pdj_count_next;
  logic [1:0] count_latch, pdj_latch;

  assign reg_hit        = reg_address >= REG_HIST_CONTROL && reg_address <= REG_PDJ_COUNT;
  // A write takes effect in the edge that ends its answer cycle, the edge in which the
  // sample register block answers the host, so a clock stop can't split the two. The block
  // answers a read a cycle after the unit, so an address step, and the latch of the high
  // bits that a low read makes, wait one cycle more, and a high read strobed in that cycle
  // already returns them. While reg_cancel is high every stage of the request in progress is
  // dropped.
  logic        request;
  logic        write_pending, step_pending, pdj_step_pending;
  logic        step_answer, pdj_step_answer;
  logic [15:0] write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      step_pending  <= 1'b0;
      pdj_step_pending <= 1'b0;
      step_answer   <= 1'b0;
      pdj_step_answer <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_pending <= request && reg_hit && reg_write;
      step_pending  <= request && !reg_write && reg_address == REG_HIST_COUNT_HIGH;
      pdj_step_pending <= request && !reg_write && reg_address == REG_PDJ_COUNT;
      step_answer   <= step_pending && !reg_cancel;
      pdj_step_answer <= pdj_step_pending && !reg_cancel;
      write_address <= reg_address;
      write_data    <= reg_wdata;
    end
  end

  assign request        = reg_strobe && !reg_cancel;
  assign hit_control    = write_pending && !reg_cancel && write_address == REG_HIST_CONTROL;
  assign arm_request    = hit_control && write_data[HIST_CONTROL_ARM_LSB];
  assign clear_request  = hit_control && write_data[HIST_CONTROL_CLEAR_LSB];
  assign hit_count_low  = request && !reg_write && reg_address == REG_HIST_COUNT_LOW;
  assign hit_pdj_sum    = request && !reg_write && reg_address == REG_PDJ_SUM;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_blocks  <= RST_HIST_BLOCKS;
      read_address <= RST_HIST_ADDR[12:0];
      pdj_address  <= RST_PDJ_ADDR[7:0];
      count_high   <= '0;
      count_high_next <= '0;
      count_latch  <= '0;
      pdj_count_latched <= '0;
      pdj_count_next <= '0;
      pdj_latch    <= '0;
      read_wait    <= '0;
      read_pdj     <= 1'b0;
      reg_ready    <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;

      count_latch <= {count_latch[0] && !reg_cancel, 1'b0};
      pdj_latch   <= {pdj_latch[0] && !reg_cancel, 1'b0};
      if (count_latch[1] && !reg_cancel) count_high <= count_high_next;
      if (pdj_latch[1] && !reg_cancel) pdj_count_latched <= pdj_count_next;

      if (reg_cancel) begin
        read_wait <= '0;
      end else if (read_wait != '0) begin
        read_wait <= read_wait - 3'd1;
        if (read_wait == 3'd1) begin
          reg_ready <= 1'b1;
          if (read_pdj) begin
            reg_rdata      <= 32'(signed'(pdj_sum));
            pdj_count_next <= pdj_count;
            pdj_latch[0]   <= 1'b1;
          end else begin
            reg_rdata       <= read_sum[31:0];
            count_high_next <= read_sum[37:32];
            count_latch[0]  <= 1'b1;
          end
        end
      end

      if (write_pending && !reg_cancel) begin
        case (write_address)
          REG_HIST_BLOCKS: gate_blocks  <= write_data;
          REG_HIST_ADDR:   read_address <= write_data[12:0];
          REG_PDJ_ADDR:    pdj_address  <= write_data[7:0];
          default: ;
        endcase
      end
      if (step_answer && !reg_cancel) read_address <= read_address + 13'd1;
      if (pdj_step_answer && !reg_cancel) pdj_address <= pdj_address + 8'd1;

      if (request && reg_hit && reg_write) begin
        reg_ready <= 1'b1;
      end else if (request && reg_hit) begin
        if ((hit_count_low || hit_pdj_sum) && !busy) begin
          read_wait <= 3'(READ_CYCLES - 1);
          read_pdj  <= hit_pdj_sum;
        end else begin
          reg_ready <= 1'b1;
          case (reg_address)
            REG_HIST_BLOCKS: reg_rdata <= gate_blocks;
            REG_HIST_STATUS: begin
              reg_rdata[HIST_STATUS_BUSY_LSB] <= busy;
              reg_rdata[HIST_STATUS_DONE_LSB] <= done;
            end
            REG_HIST_FIRST_BSN_LOW:  reg_rdata <= first_bsn[31:0];
            REG_HIST_FIRST_BSN_HIGH: reg_rdata <= first_bsn[63:32];
            REG_HIST_LAST_BSN_LOW:   reg_rdata <= last_bsn[31:0];
            REG_HIST_LAST_BSN_HIGH:  reg_rdata <= last_bsn[63:32];
            REG_HIST_ADDR:           reg_rdata <= 32'(read_address);
            REG_HIST_COUNT_LOW: begin
              count_high_next <= '0;
              count_latch[0]  <= 1'b1;
            end
            REG_HIST_COUNT_HIGH: begin
              reg_rdata    <= busy ? '0 : 32'(count_latch[1] ? count_high_next : count_high);
            end
            REG_PDJ_STATUS:          reg_rdata[PDJ_STATUS_FULL_LSB] <= window_closed;
            REG_PDJ_SETS:            reg_rdata <= pdj_sets;
            REG_PDJ_ADDR:            reg_rdata <= 32'(pdj_address);
            REG_PDJ_SUM: begin
              pdj_count_next <= '0;
              pdj_latch[0]   <= 1'b1;
            end
            REG_PDJ_COUNT:           reg_rdata <= busy ? '0 : 32'(pdj_latch[1] ? pdj_count_next
                                                                               : pdj_count_latched);
            default: ;
          endcase
        end
      end
    end
  end

  // Gate and clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CLEAR;
      done          <= 1'b0;
      blocks_left   <= '0;
      last_block    <= 1'b0;
      first_bsn     <= '0;
      last_bsn      <= '0;
      clear_address <= '0;
      drain_count   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (clear_request) begin
            state         <= CLEAR;
            done          <= 1'b0;
            clear_address <= '0;
          end else if (arm_request) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (gate_start) begin
            state       <= GATING;
            first_bsn   <= in_bsn;
            last_bsn    <= in_bsn;
            blocks_left <= gate_blocks == '0 ? '0 : gate_blocks - 32'd1;
            last_block  <= gate_blocks <= 32'd1;
          end
        end
        GATING: begin
          if (gate_end) begin
            state       <= DRAIN;
            done        <= 1'b1;
            drain_count <= 3'(DRAIN_CYCLES - 1);
          end else if (in_block_start) begin
            last_bsn    <= in_bsn;
            blocks_left <= blocks_left - 32'd1;
            last_block  <= blocks_left == 32'd1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == '0) state <= IDLE;
        end
        CLEAR: begin
          clear_address <= clear_address + 9'd1;
          if (clear_address == 9'd511) begin
            state       <= DRAIN;
            drain_count <= 3'(DRAIN_CYCLES - 1);
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
