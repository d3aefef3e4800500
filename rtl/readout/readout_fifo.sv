// Readout FIFO, 512 words in one block RAM, clk_sdram to clk_usb
//
// The pointers cross in gray code through two-flop synchronizers and are turned back into
// binary in a register of their own, on the clk_sdram side in two stages. The RAM's output register is the head of the FIFO,
// refilled in the cycle in which the head is taken, so the reader sees the next word at once.
// Both ends take resets from one request and refuse transfers until they have seen the other
// end out of reset.
module readout_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  // The other end's reset is also sampled as data, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 wr_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic                 wr_ready,
  output logic [ADDR_BITS:0]   wr_used,

  input  logic                 rd_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rd_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                 rd_take,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic                 rd_ready
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_BITS:0] wr_bin, wr_gray, wr_gray_sync, wr_bin_at_rd;
  logic [ADDR_BITS:0] rd_bin, rd_gray, rd_gray_sync, rd_bin_at_wr, rd_groups_at_wr;
  logic               wr_peer_up, rd_peer_up;
  logic               write_ok, read_en, stored;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // Gray to binary in two stages of one LUT level each: the prefix within each group of four
  // bits, then the parities of the groups above. The one-chain form placed as seven LUTs in a
  // row on clk_sdram.
  function automatic logic [ADDR_BITS:0] gray_groups(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    for (int bit_index = ADDR_BITS; bit_index >= 0; bit_index--)
      if (bit_index == ADDR_BITS || bit_index % 4 == 3) result[bit_index] = value[bit_index];
      else result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  function automatic logic [ADDR_BITS:0] groups_to_binary(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    for (int bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin
      result[bit_index] = value[bit_index];
      for (int group_start = (bit_index / 4 + 1) * 4; group_start <= ADDR_BITS; group_start += 4)
        result[bit_index] = result[bit_index] ^ value[group_start];
    end
    return result;
  endfunction

  // Peer reset state
  sync2 u_wr_peer (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_rst_n), .q(wr_peer_up));
  sync2 u_rd_peer (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_rst_n), .q(rd_peer_up));

  // Pointer crossings
  sync2 #(.WIDTH(ADDR_BITS + 1)) u_rd_to_wr (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_sync)
  );
  sync2 #(.WIDTH(ADDR_BITS + 1)) u_wr_to_rd (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_sync)
  );

  // Write side
  assign wr_ready = wr_peer_up;
  assign wr_used  = wr_bin - rd_bin_at_wr;
  assign write_ok = wr_en && wr_ready && !wr_used[ADDR_BITS];

  always_ff @(posedge wr_clk) begin
    if (write_ok) memory[wr_bin[ADDR_BITS-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_groups_at_wr <= '0;
      rd_bin_at_wr    <= '0;
    end else begin
      rd_groups_at_wr <= gray_groups(rd_gray_sync);
      rd_bin_at_wr    <= groups_to_binary(rd_groups_at_wr);
      if (write_ok) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  // Read side
  assign stored   = wr_bin_at_rd != rd_bin;
  assign read_en  = rd_peer_up && stored && (!rd_valid || rd_take);
  assign rd_ready = rd_peer_up;

  always_ff @(posedge rd_clk) begin
    if (read_en) rd_data <= memory[rd_bin[ADDR_BITS-1:0]];
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin       <= '0;
      rd_gray      <= '0;
      wr_bin_at_rd <= '0;
      rd_valid     <= 1'b0;
    end else begin
      wr_bin_at_rd <= from_gray(wr_gray_sync);
      if (read_en) begin
        rd_bin   <= rd_bin + 1'b1;
        rd_gray  <= to_gray(rd_bin + 1'b1);
        rd_valid <= 1'b1;
      end else if (rd_take) begin
        rd_valid <= 1'b0;
      end
    end
  end

endmodule
