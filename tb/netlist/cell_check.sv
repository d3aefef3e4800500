// RTL of cell_check_dut against its synthesized netlist, cycle by cycle on random stimulus
`timescale 1ps/1ps

module cell_check;

  logic         clk;
  logic         rst;
  logic [127:0] stimulus;
  wire  [268:0] from_rtl;
  wire  [268:0] from_netlist;
  int           cycles;
  int           mismatches = 0;

  cell_check_dut rtl (.clk(clk), .rst(rst), .stimulus(stimulus), .result(from_rtl));
  cell_check_netlist netlist (.clk(clk), .rst(rst), .stimulus(stimulus), .result(from_netlist));

  always #5000 clk = ~clk;

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    stimulus = '0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (from_rtl !== from_netlist) begin
        mismatches++;
        if (mismatches <= 5)
          $display("mismatch in cycle %0d: rtl %h netlist %h diff %h", cycle, from_rtl, from_netlist,
                   from_rtl ^ from_netlist);
      end
      stimulus = {$urandom, $urandom, $urandom, $urandom};
      rst = ($urandom % 64) == 0;
    end
    $display("cell_check cycles %0d mismatches %0d", cycles, mismatches);
    $finish;
  end

endmodule
