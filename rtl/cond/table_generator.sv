// Table generator: 1,024 codes in eight blocks, each serving two lanes on port A and the
// register block on port B
module table_generator
  import lawu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  table_enable,
  input  logic                                  table_enable_next,
  input  logic                                  table_write,
  input  logic [9:0]                            table_addr,
  input  logic [7:0]                            table_wdata,
  output logic [7:0]                            table_rdata,
  output logic [SAMPLES_PER_CYCLE-1:0][7:0]     table_code
);

  localparam int BANKS = SAMPLES_PER_CYCLE / 2;
  localparam int WORDS = TABLE_DEPTH / SAMPLES_PER_CYCLE;
  localparam int WORD_W = $clog2(WORDS);

  // Entry 16 j + i always belongs to lane i, so lane i reads word j of bank i / 2. A word
  // is read two cycles ahead of the cycle that it replaces, one for the block and one for
  // its output register, so the address is the pointer two cycles on. That needs the
  // enable of the next cycle as well as the current one.
  logic [WORD_W-1:0] pointer, pointer_next, pointer_ahead;

  assign pointer_next  = table_enable ? pointer + 1'b1 : '0;
  assign pointer_ahead = table_enable_next ? pointer_next + 1'b1 : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pointer <= '0;
    else        pointer <= pointer_next;
  end

  logic [SAMPLES_PER_CYCLE-1:0][7:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    table_bank #(.WORDS(WORDS)) bank_memory (
      .clk        (clk),
      .read_word  (pointer_ahead),
      .read_data  (table_code[2*bank+1:2*bank]),
      .host_write (table_write && table_addr[3:1] == 3'(bank)),
      .host_word  (table_addr[9:4]),
      .host_half  (table_addr[0]),
      .host_wdata (table_wdata),
      .host_rdata (bank_rdata[2*bank+1:2*bank])
    );
  end

  // Read-back
  logic [3:0] rdata_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_select <= '0;
      table_rdata  <= '0;
    end else begin
      rdata_select <= table_addr[3:0];
      table_rdata  <= bank_rdata[rdata_select];
    end
  end

endmodule
