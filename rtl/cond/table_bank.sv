// One table block: the entries of two lanes, read by the generator on port A and by the
// register block on port B
module table_bank
  import lawu_pkg::*;
#(
  parameter int WORDS = TABLE_DEPTH / SAMPLES_PER_CYCLE
) (
  input  logic                     clk,
  input  logic [$clog2(WORDS)-1:0] read_word,
  output logic [1:0][7:0]          read_data,
  input  logic                     host_write,
  input  logic [$clog2(WORDS)-1:0] host_word,
  input  logic                     host_half,
  input  logic [7:0]               host_wdata,
  output logic [1:0][7:0]          host_rdata
);

  // Each word holds two 9-bit bytes so that the byte enables of the 1K x 18 mode line up.
  (* ram_style = "block" *) logic [17:0] memory [WORDS];
  // the ninth bit of each byte is padding
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] word_a, word_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [$clog2(WORDS)-1:0] read_word_q;

  // Port A reads through a registered address, so a register write on port B at the same
  // edge is seen by the generator. Yosys adds the bypass that the block lacks.
  always_ff @(posedge clk) begin
    read_word_q <= read_word;
  end

  assign word_a = memory[read_word_q];

  // Output register beside the block, which keeps the block's slow clock-to-output off the
  // conditioning adders. A write in the cycle of the register is merged in, so the data
  // still show every write up to the edge before the cycle that uses them.
  logic [1:0][7:0] read_q;

  always_ff @(posedge clk) begin
    read_q <= {word_a[16:9], word_a[7:0]};
    if (host_write && host_word == read_word_q) read_q[host_half] <= host_wdata;
  end

  always_ff @(posedge clk) begin
    if (host_write && !host_half) memory[host_word][8:0]  <= {1'b0, host_wdata};
    if (host_write &&  host_half) memory[host_word][17:9] <= {1'b0, host_wdata};
    word_b <= memory[host_word];
  end

  assign read_data  = read_q;
  assign host_rdata = {word_b[16:9], word_b[7:0]};

endmodule
