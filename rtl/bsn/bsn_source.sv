// Block sequence number source. Counts blocks of CYCLES_PER_BLOCK conditioned cycles from
// BSN_INIT once enabled and marks a sync on the first block and every BSN_SYNC_PERIOD-th
// block after it. The numbering runs on clk_sample cycles whether the data are valid or
// not, and is given twice: at the conditioning output and delayed to the slot outputs of
// the same set.
module bsn_source
  import lawu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_strobe,
  input  logic        reg_cancel,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_hit,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  input  logic        over_rate,

  output logic        bsn_enabled,
  output logic        cond_block_start,
  output logic        cond_sync,
  output logic [63:0] cond_bsn,
  output logic        set_block_start,
  output logic        set_sync,
  output logic [63:0] set_bsn
);

  // A set's slot outputs leave SLOT_LATENCY + 1 cycles after its cycle at the conditioning
  // output. The loop's over-rate flag rises two cycles after the broadcast of the set whose
  // update slipped, which is three cycles after that set's cycle stood here.
  localparam int SET_DELAY  = SLOT_LATENCY + 1;
  localparam int SLIP_DELAY = 3;

  logic [63:0] bsn_init;
  logic [31:0] sync_period;
  logic        restart;

  // Block and sync counters
  logic [$clog2(CYCLES_PER_BLOCK)-1:0] cycle_count;
  logic [31:0]                         sync_count;
  logic [63:0]                         bsn;
  logic                                started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started          <= 1'b0;
      cycle_count      <= '0;
      sync_count       <= '0;
      bsn              <= '0;
      cond_block_start <= 1'b0;
      cond_sync        <= 1'b0;
      cond_bsn         <= '0;
    end else begin
      cond_block_start <= 1'b0;
      cond_sync        <= 1'b0;

      if (restart) begin
        started          <= 1'b1;
        cycle_count      <= 1;
        sync_count       <= 1;
        bsn              <= bsn_init;
        cond_block_start <= 1'b1;
        cond_sync        <= 1'b1;
        cond_bsn         <= bsn_init;
      end else if (!bsn_enabled) begin
        started <= 1'b0;
      end else if (started) begin
        cycle_count <= cycle_count + 1'b1;
        if (cycle_count == '0) begin
          bsn              <= bsn + 64'd1;
          cond_bsn         <= bsn + 64'd1;
          cond_block_start <= 1'b1;
          cond_sync        <= sync_count == sync_period;
          sync_count       <= sync_count == sync_period ? 32'd1 : sync_count + 32'd1;
        end
      end
    end
  end

  // Copies aligned with the slot outputs and with the loop's slip flag
  logic [SET_DELAY-1:0]        start_line, sync_line;
  logic [SET_DELAY-1:0][63:0]  bsn_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= '0;
      sync_line  <= '0;
      bsn_line   <= '0;
    end else begin
      start_line <= {start_line[SET_DELAY-2:0], cond_block_start};
      sync_line  <= {sync_line[SET_DELAY-2:0], cond_sync};
      bsn_line   <= {bsn_line[SET_DELAY-2:0], cond_bsn};
    end
  end

  assign set_block_start = start_line[SET_DELAY-1];
  assign set_sync        = sync_line[SET_DELAY-1];
  assign set_bsn         = bsn_line[SET_DELAY-1];

  logic        over_rate_last;
  logic [63:0] over_rate_bsn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_rate_last <= 1'b0;
      over_rate_bsn  <= '0;
    end else begin
      over_rate_last <= over_rate;
      if (over_rate && !over_rate_last) over_rate_bsn <= bsn_line[SLIP_DELAY-1];
    end
  end

  // Registers
  // A write takes effect in the edge that ends its answer cycle, the edge in which the
  // sample register block answers the host, so a clock stop can't split the two. The block
  // answers a read a cycle after the unit, so the high half that a BSN_LOW read latches is
  // kept aside until then, and a BSN_HIGH read strobed in that cycle already returns it.
  // While reg_cancel is high the request in progress is dropped.
  logic [31:0] bsn_high_latched, bsn_high_next;
  logic [1:0]  high_latch;
  logic        write_pending;
  logic [15:0] write_address;
  logic [31:0] write_data;

  assign reg_hit = reg_address >= REG_BSN_CONTROL && reg_address <= REG_OVER_RATE_BSN_HIGH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bsn_enabled      <= 1'b0;
      bsn_init         <= '0;
      sync_period      <= RST_BSN_SYNC_PERIOD;
      restart          <= 1'b0;
      bsn_high_latched <= '0;
      bsn_high_next    <= '0;
      high_latch       <= '0;
      write_pending    <= 1'b0;
      write_address    <= '0;
      write_data       <= '0;
      reg_ready        <= 1'b0;
      reg_rdata        <= '0;
    end else begin
      restart       <= 1'b0;
      reg_ready     <= reg_strobe && reg_hit && !reg_cancel;
      reg_rdata     <= '0;
      write_pending <= reg_strobe && reg_hit && reg_write && !reg_cancel;
      write_address <= reg_address;
      write_data    <= reg_wdata;
      high_latch    <= {high_latch[0] && !reg_cancel, 1'b0};
      if (high_latch[1] && !reg_cancel) bsn_high_latched <= bsn_high_next;

      if (write_pending && !reg_cancel) begin
        case (write_address)
          REG_BSN_CONTROL: begin
            bsn_enabled <= write_data[BSN_CONTROL_ENABLE_LSB];
            restart     <= write_data[BSN_CONTROL_ENABLE_LSB];
          end
          REG_BSN_INIT_LOW:    bsn_init[31:0]  <= write_data;
          REG_BSN_INIT_HIGH:   bsn_init[63:32] <= write_data;
          REG_BSN_SYNC_PERIOD: sync_period     <= write_data == '0 ? 32'd1 : write_data;
          default: ;
        endcase
      end

      if (reg_strobe && reg_hit && !reg_write && !reg_cancel) begin
        case (reg_address)
          REG_BSN_CONTROL:        reg_rdata[BSN_CONTROL_ENABLE_LSB] <= bsn_enabled;
          REG_BSN_INIT_LOW:       reg_rdata <= bsn_init[31:0];
          REG_BSN_INIT_HIGH:      reg_rdata <= bsn_init[63:32];
          REG_BSN_SYNC_PERIOD:    reg_rdata <= sync_period;
          REG_BSN_LOW: begin
            reg_rdata     <= cond_bsn[31:0];
            bsn_high_next <= cond_bsn[63:32];
            high_latch[0] <= 1'b1;
          end
          REG_BSN_HIGH:           reg_rdata <= high_latch[1] ? bsn_high_next : bsn_high_latched;
          REG_OVER_RATE_BSN_LOW:  reg_rdata <= over_rate_bsn[31:0];
          REG_OVER_RATE_BSN_HIGH: reg_rdata <= over_rate_bsn[63:32];
          default: ;
        endcase
      end
    end
  end

endmodule
