// SDRAM pin registers and the forwarded clock
//
// Every output, the data output enables and the data inputs pass one register placed in
// the I/O cell, so that the interface timing does not depend on fabric routing. The clock
// leaves inverted through an output DDR register, which puts the SDRAM's rising edge in
// the middle of each command and data word.
module sdram_io (
  input  logic        clk,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // Output and input registers
  (* syn_useioff = 1 *) logic        cs_n_q, ras_n_q, cas_n_q, we_n_q;
  logic        cke_q;
  (* syn_useioff = 1 *) logic [1:0]  ba_q;
  (* syn_useioff = 1 *) logic [12:0] addr_q;
  logic [3:0]  dqm_q;
  (* syn_useioff = 1 *) logic [31:0] dq_out_q;
  logic [31:0] dq_off_q;
  (* syn_useioff = 1 *) logic [31:0] dq_in_q;
  logic [31:0] dq_pad;

  always_ff @(posedge clk) begin
    cs_n_q   <= cs_n;
    ras_n_q  <= ras_n;
    cas_n_q  <= cas_n;
    we_n_q   <= we_n;
    ba_q     <= ba;
    addr_q   <= addr;
    dq_out_q <= dq_out;
    dq_in_q  <= dq_pad;
  end

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cs_n_q;
  assign sdram_ras_n = ras_n_q;
  assign sdram_cas_n = cas_n_q;
  assign sdram_we_n  = we_n_q;
  assign sdram_ba    = ba_q;
  assign sdram_addr  = addr_q;
  assign sdram_dqm   = dqm_q;
  assign dq_in       = dq_in_q;

  // Clock, low in the first half of each clk cycle and high in the second
  ODDRX1F u_clock (.D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(1'b0), .Q(sdram_clk));

  // Byte masks
  // The controller drives all four masks alike, so inferred registers would be merged into
  // one that can't sit in four I/O cells; each is instantiated.
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_dqm
    OFS1P3DX u_dqm (.D(dqm[byte_index]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(dqm_q[byte_index]));
  end

  // Clock enable
  // The controller holds CKE high, so an inferred register would become a constant in the
  // fabric. The instance keeps it in the I/O cell, low from configuration to the first edge.
  OFS1P3DX u_cke (.D(cke), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(cke_q));

  // Output enables
  // Synthesis would merge 32 inferred enable registers with the same input into one, which
  // can't sit in 32 I/O cells, so each is instantiated.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq_off
    OFS1P3DX u_off (.D(!dq_oe), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(dq_off_q[bit_index]));
  end

  // Data pins
`ifdef SYNTHESIS
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
    BB u_dq (.I(dq_out_q[bit_index]), .T(dq_off_q[bit_index]), .O(dq_pad[bit_index]),
             .B(sdram_dq[bit_index]));
  end
`else
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
    assign sdram_dq[bit_index] = dq_off_q[bit_index] ? 1'bz : dq_out_q[bit_index];
  end
  assign dq_pad = sdram_dq;
`endif

endmodule
