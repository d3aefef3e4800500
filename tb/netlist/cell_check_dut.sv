// Block RAM and multiplier forms that the design infers, for checking the cell models
module cell_check_dut (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] stimulus,
  output logic [268:0] result
);

  // Fields of the stimulus, some addresses narrowed so that ports meet on one word
  logic [9:0]  address_a, address_b;
  logic [10:0] address_9a, address_9b;
  logic [17:0] data_a;
  logic        write_a, write_b, read_b;
  logic [1:0]  byte_enable;

  assign address_a   = stimulus[0] ? {6'd0, stimulus[4:1]} : stimulus[10:1];
  assign address_b   = stimulus[0] ? {6'd0, stimulus[14:11]} : stimulus[20:11];
  assign address_9a  = {stimulus[30:21], stimulus[31]};
  assign address_9b  = stimulus[32] ? address_9a : {stimulus[42:33], stimulus[43]};
  assign data_a      = stimulus[61:44];
  assign write_a     = stimulus[62];
  assign write_b     = stimulus[63];
  assign read_b      = stimulus[64] | stimulus[65];
  assign byte_enable = stimulus[67:66];

  // Simple dual port, 1024 x 18
  logic [17:0] simple_memory [1024];
  logic [17:0] simple_read;

  always_ff @(posedge clk) if (write_a) simple_memory[address_a] <= data_a;
  always_ff @(posedge clk) if (read_b) simple_read <= simple_memory[address_b];

  // Simple dual port, 2048 x 9, with a synchronous reset of the read register
  logic [8:0] narrow_memory [2048];
  logic [8:0] narrow_read;

  always_ff @(posedge clk) if (write_a) narrow_memory[address_9a] <= data_a[8:0];
  always_ff @(posedge clk) begin
    if (rst) narrow_read <= '0;
    else if (read_b) narrow_read <= narrow_memory[address_9b];
  end

  // Single port, new data on a write
  logic [17:0] first_memory [1024];
  logic [17:0] first_read;

  always_ff @(posedge clk) begin
    if (write_b) begin
      first_memory[address_b] <= data_a;
      first_read <= data_a;
    end else begin
      first_read <= first_memory[address_b];
    end
  end

  // Single port, old data on a write
  logic [17:0] old_memory [1024];
  logic [17:0] old_read;

  always_ff @(posedge clk) begin
    if (write_b) old_memory[address_a] <= data_a;
    old_read <= old_memory[address_a];
  end

  // Byte enables on 18-bit words
  logic [17:0] byte_memory [1024];
  logic [17:0] byte_read;

  always_ff @(posedge clk) begin
    if (write_a && byte_enable[0]) byte_memory[address_a][8:0] <= data_a[8:0];
    if (write_a && byte_enable[1]) byte_memory[address_a][17:9] <= data_a[17:9];
  end
  always_ff @(posedge clk) byte_read <= byte_memory[address_b];

  // Table with initial contents
  logic [15:0] table_memory [1024];
  logic [15:0] table_read;

  initial for (int index = 0; index < 1024; index++) table_memory[index] = 16'(index * 40503 + 7);
  always_ff @(posedge clk) table_read <= table_memory[address_b];

  // Read-modify-write of 36-bit counters, 512 deep
  logic [35:0] count_memory [512];
  logic [35:0] count_read;
  logic [8:0]  count_address;
  logic        count_valid;

  always_ff @(posedge clk) begin
    count_read    <= count_memory[address_a[8:0]];
    count_address <= address_a[8:0];
    count_valid   <= write_a;
    if (count_valid) count_memory[count_address] <= count_read + 36'd1;
  end

  // Multiplies: signed, unsigned, mixed and one wider than a single block
  logic signed [35:0] product_signed;
  logic [33:0]        product_unsigned;
  logic signed [22:0] product_mixed;
  logic signed [42:0] product_wide;

  always_ff @(posedge clk) begin
    product_signed   <= $signed(stimulus[85:68]) * $signed(stimulus[103:86]);
    product_unsigned <= stimulus[84:68] * stimulus[102:86];
    product_mixed    <= $signed(stimulus[115:104]) * $signed({1'b0, stimulus[125:116]});
    product_wide     <= $signed(stimulus[92:68]) * $signed(stimulus[127:110]);
  end

  assign result = {product_wide, product_mixed, product_unsigned, product_signed, count_read, table_read,
                   byte_read, old_read, first_read, narrow_read, simple_read};

endmodule
