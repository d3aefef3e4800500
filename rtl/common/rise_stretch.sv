// Copy of a level in which every rise lasts at least three cycles
module rise_stretch (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      q    <= 1'b0;
    end else begin
      line <= {line[0], d};
      q    <= d || line != '0;
    end
  end

endmodule
