// Two-clock probe with one crossing of each kind, and a planted raw crossing under PLANT
module crossing_probe (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       reset_n,
  input  logic       write,
  input  logic [7:0] data,
  input  logic       read,
  output logic [7:0] fifo_word,
  output logic [7:0] handshake_word,
  output logic [8:0] ram_word,
  output logic       level
);

  logic rst_a_n, rst_b_n;

  reset_sync u_reset_a (.clk(clk_a), .arst_n(reset_n), .rst_n(rst_a_n));
  reset_sync u_reset_b (.clk(clk_b), .arst_n(reset_n), .rst_n(rst_b_n));

  // gray FIFO
  logic [7:0] fifo_data;

  /* verilator lint_off PINCONNECTEMPTY */
  gray_fifo #(.WIDTH(8), .ADDR_BITS(3)) u_fifo (
    .wr_clk(clk_a), .wr_rst_n(rst_a_n), .wr_en(write), .wr_data(data),
    .wr_ready(), .wr_full(), .wr_used(), .wr_drained(),
    .rd_clk(clk_b), .rd_rst_n(rst_b_n), .rd_en(read), .rd_data(fifo_data),
    .rd_ready(), .rd_empty()
  );

  // handshake, answered with its own request
  logic       dst_valid;
  logic [7:0] dst_request;

  req_ack #(.REQUEST_WIDTH(8), .RESPONSE_WIDTH(8)) u_handshake (
    .src_clk(clk_a), .src_rst_n(rst_a_n), .src_start(write), .src_request(data),
    .src_ready(), .src_busy(), .src_done(), .src_response(handshake_word),
    .dst_clk(clk_b), .dst_rst_n(rst_b_n), .dst_valid(dst_valid), .dst_request(dst_request),
    .dst_answer(dst_valid), .dst_response(dst_request)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_b) fifo_word <= fifo_data;

  // RAM written in clk_a, read in clk_b after a done toggle
  logic [8:0] memory [2048];
  logic [10:0] write_address, read_address;
  logic done_toggle, done_at_b;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      write_address <= '0;
      done_toggle   <= 1'b0;
    end else if (write) begin
      write_address <= write_address + 11'd1;
      if (&write_address) done_toggle <= !done_toggle;
    end
  end

  always_ff @(posedge clk_a) if (write) memory[write_address] <= {^data, data};

  sync2 u_done (.clk(clk_b), .rst_n(rst_b_n), .d(done_toggle), .q(done_at_b));

  always_ff @(posedge clk_b) begin
    if (done_at_b) read_address <= read_address + 11'd1;
    ram_word <= memory[read_address];
  end

  // level
`ifdef PLANT
  // A raw crossing, which the crossing check must reject
  logic level_a, raw_at_b;
  always_ff @(posedge clk_a) level_a <= ^data;
  always_ff @(posedge clk_b) raw_at_b <= level_a;
  assign level = raw_at_b;
`else
  logic level_a;
  always_ff @(posedge clk_a) level_a <= ^data;
  sync2 u_level (.clk(clk_b), .rst_n(rst_b_n), .d(level_a), .q(level));
`endif

endmodule
