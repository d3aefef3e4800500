// Snapshot of 2,048 cycles of source codes, written in clk_sample and read in clk_reg
//
// An arm crosses to clk_sample as a toggle, the fill starts at the next sync and writes one
// 2K x 9 memory per lane, each code with even parity in its ninth bit. The end of the fill
// toggles back, and only then does clk_reg set done and read the memories, so the two
// clocks never use one memory at the same time. Both ends of the crossing are reset
// together when either domain is reset.
module snapshot
  import lawu_pkg::*;
(
  input  logic                                          clk_sample,
  input  logic                                          rst_sample_n,
  input  logic                                          clk_reg,
  input  logic                                          rst_reg_n,

  // register port, clk_reg
  input  logic                                          strobe,
  input  logic                                          write,
  input  logic [15:0]                                   address,
  input  logic [31:0]                                   wdata,
  output logic                                          wait_request,
  output logic                                          hit,
  output logic [31:0]                                   rdata,

  // codes after the table override, one cycle ahead of the conditioning output
  input  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W-1:0]  source_code,
  input  logic                                          source_valid,

  // block numbering at the conditioning output
  input  logic                                          cond_sync,
  input  logic [63:0]                                   cond_bsn
);

  localparam int CYCLES         = 2048;
  localparam int CYCLE_W        = $clog2(CYCLES);
  localparam int WORD_W         = CYCLE_W + 2;
  localparam int LANES_PER_WORD = 4;

  // Pair resets
  // Either domain's reset is asserted at both ends at once and released on each end's clock.
  logic reset_either_n, pair_sample_n, pair_reg_n;

  assign reset_either_n = rst_sample_n & rst_reg_n;

  reset_sync u_pair_sample (.clk(clk_sample), .arst_n(reset_either_n), .rst_n(pair_sample_n));
  reset_sync u_pair_reg    (.clk(clk_reg),    .arst_n(reset_either_n), .rst_n(pair_reg_n));

  // Crossing
  logic        arm_seq, done_seq;
  logic        arm_seq_at_sample, done_seq_at_reg;
  logic [63:0] first_bsn;
  logic        invalid_seen;

  sync2 u_arm_sync  (.clk(clk_sample), .rst_n(pair_sample_n), .d(arm_seq),  .q(arm_seq_at_sample));
  sync2 u_done_sync (.clk(clk_reg),    .rst_n(pair_reg_n),    .d(done_seq), .q(done_seq_at_reg));

  // Sample side: input alignment
  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W-1:0] code_aligned;
  logic                                         valid_aligned;

  always_ff @(posedge clk_sample) begin
    code_aligned  <= source_code;
    valid_aligned <= source_valid;
  end

  // Sample side: fill control
  logic               waiting, filling, start;
  logic [CYCLE_W-1:0] fill_count;
  logic               write_enable, write_last, finish;
  logic [CYCLE_W-1:0] write_cycle;
  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W:0] write_word;

  assign start = waiting && cond_sync;

  always_ff @(posedge clk_sample or negedge pair_sample_n) begin
    if (!pair_sample_n) begin
      waiting      <= 1'b0;
      filling      <= 1'b0;
      fill_count   <= '0;
      write_enable <= 1'b0;
      write_last   <= 1'b0;
      write_cycle  <= '0;
      finish       <= 1'b0;
      done_seq     <= 1'b0;
      first_bsn    <= '0;
      invalid_seen <= 1'b0;
    end else begin
      write_enable <= start || filling;
      write_last   <= filling && (fill_count == CYCLE_W'(CYCLES - 1));
      write_cycle  <= start ? '0 : fill_count;
      finish       <= write_last;

      if (!waiting && !filling && !finish && !write_last && arm_seq_at_sample != done_seq)
        waiting <= 1'b1;

      if (start) begin
        waiting      <= 1'b0;
        filling      <= 1'b1;
        fill_count   <= CYCLE_W'(1);
        first_bsn    <= cond_bsn;
        invalid_seen <= !valid_aligned;
      end else if (filling) begin
        fill_count <= fill_count + 1'b1;
        if (!valid_aligned) invalid_seen <= 1'b1;
        if (fill_count == CYCLE_W'(CYCLES - 1)) filling <= 1'b0;
      end

      // The toggle leaves one cycle after the last memory write.
      if (finish) done_seq <= arm_seq_at_sample;
    end
  end

  always_ff @(posedge clk_sample) begin
    for (int lane = 0; lane < SAMPLES_PER_CYCLE; lane++)
      write_word[lane] <= {^code_aligned[lane], code_aligned[lane]};
  end

  // Memories
  logic [WORD_W-1:0]                          read_word, read_word_next;
  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W:0] read_data;

  for (genvar lane = 0; lane < SAMPLES_PER_CYCLE; lane++) begin : lane_memory
    (* ram_style = "block" *) logic [ADC_CODE_W:0] memory [CYCLES];

    always_ff @(posedge clk_sample) begin
      if (write_enable) memory[write_cycle] <= write_word[lane];
    end

    // The read address is the next value of SNAPSHOT_ADDR, so the memory output always
    // belongs to the address register and a read is answered without a wait.
    always_ff @(posedge clk_reg) begin
      read_data[lane] <= memory[read_word_next[WORD_W-1:2]];
    end
  end

  // Register side
  logic        pending, pair_up, launch, in_flight, in_flight_last, armed;
  logic        done, invalid, parity_error;
  logic [63:0] snapshot_bsn;
  logic [WORD_W-1:0] parity_word;
  logic        arm_write, data_read, address_write;
  logic [LANES_PER_WORD-1:0][ADC_CODE_W:0] selected;
  logic [LANES_PER_WORD-1:0] parity_bad;
  logic [LANES_PER_WORD-1:0][ADC_CODE_W-1:0] data_word;
  logic [31:0] status_word;

  assign arm_write     = strobe && write && address == REG_SNAPSHOT_CONTROL
                         && wdata[SNAPSHOT_CONTROL_ARM_LSB];
  assign data_read     = strobe && !write && address == REG_SNAPSHOT_DATA;
  assign address_write = strobe && write && address == REG_SNAPSHOT_ADDR;
  assign in_flight     = arm_seq != done_seq_at_reg;
  assign launch        = pending && pair_up && !in_flight;
  assign wait_request  = 1'b0;

  // in_flight falls one cycle before done is set, so armed also takes in_flight_last, to
  // avoid a read across the end of a fill that shows neither bit.
  assign armed = pending || in_flight || in_flight_last;

  always_comb begin
    read_word_next = read_word;
    if (address_write)  read_word_next = wdata[WORD_W-1:0];
    else if (data_read) read_word_next = read_word + 1'b1;
  end

  for (genvar k = 0; k < LANES_PER_WORD; k++) begin : word_lane
    assign selected[k]   = read_data[LANES_PER_WORD * read_word[1:0] + k];
    assign parity_bad[k] = ^selected[k];
    assign data_word[k]  = selected[k][ADC_CODE_W-1:0];
  end

  // An arm that meets a reset of either domain waits here until the pair is out of reset.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      pending      <= 1'b0;
      read_word    <= '0;
      parity_error <= 1'b0;
      parity_word  <= '0;
    end else begin
      read_word <= read_word_next;

      if (arm_write && !armed) begin
        pending      <= 1'b1;
        parity_error <= 1'b0;
        parity_word  <= '0;
      end else if (launch) begin
        pending <= 1'b0;
      end

      if (data_read && done && |parity_bad && !parity_error) begin
        parity_error <= 1'b1;
        parity_word  <= read_word;
      end
    end
  end

  always_ff @(posedge clk_reg or negedge pair_reg_n) begin
    if (!pair_reg_n) begin
      pair_up        <= 1'b0;
      arm_seq        <= 1'b0;
      in_flight_last <= 1'b0;
      done           <= 1'b0;
      invalid        <= 1'b0;
      snapshot_bsn   <= '0;
    end else begin
      pair_up        <= 1'b1;
      in_flight_last <= in_flight;

      if (launch) arm_seq <= !arm_seq;

      // first_bsn and invalid_seen settled a cycle before the toggle left clk_sample
      if (in_flight_last && !in_flight) begin
        done         <= 1'b1;
        invalid      <= invalid_seen;
        snapshot_bsn <= first_bsn;
      end

      if (arm_write && !armed) begin
        done         <= 1'b0;
        invalid      <= 1'b0;
        snapshot_bsn <= '0;
      end
    end
  end

  always_comb begin
    status_word = '0;
    status_word[SNAPSHOT_STATUS_DONE_LSB]         = done;
    status_word[SNAPSHOT_STATUS_PARITY_ERROR_LSB] = parity_error;
    status_word[SNAPSHOT_STATUS_INVALID_LSB]      = invalid;
    status_word[SNAPSHOT_STATUS_ARMED_LSB]        = armed;
  end

  // Reads
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      hit   <= 1'b0;
      rdata <= '0;
    end else if (strobe) begin
      hit   <= address >= REG_SNAPSHOT_CONTROL && address <= REG_SNAPSHOT_BSN_HIGH;
      rdata <= '0;
      if (!write) begin
        case (address)
          REG_SNAPSHOT_STATUS:      rdata <= status_word;
          REG_SNAPSHOT_ADDR:        rdata <= 32'(read_word);
          REG_SNAPSHOT_DATA:        if (done) rdata <= data_word;
          REG_SNAPSHOT_PARITY_ADDR: rdata <= 32'(parity_word);
          REG_SNAPSHOT_BSN_LOW:     rdata <= snapshot_bsn[31:0];
          REG_SNAPSHOT_BSN_HIGH:    rdata <= snapshot_bsn[63:32];
          default: ;
        endcase
      end
    end
  end

endmodule
