// Readout engine, in clk_sdram
//
// A readout command gives a start address and a page count. The engine raises
// readout_active, which stops any record and lets the SDRAM controller grant reads, and then
// asks for bursts of 8 words while the readout FIFO has room for the burst and everything
// already granted. Past the last SDRAM word the address wraps to word 16, so a ring record
// reads back in order without the descriptor. The words go into the FIFO in order, and
// readout_active falls once the last one is in.
module readout_engine
  import host_pkg::*;
#(
  parameter int FIFO_ADDR_BITS = 9,
  parameter int FREE_MIN = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // command, from the handshake sink end
  input  logic                    command_valid,
  input  logic [23:0]             command_address,
  input  logic [15:0]             command_pages,
  output logic                    command_answer,

  // readout FIFO write side
  output logic                    fifo_write,
  output logic [31:0]             fifo_data,
  input  logic                    fifo_ready,
  input  logic [FIFO_ADDR_BITS:0] fifo_used,

  // SDRAM controller read port
  output logic                    readout_active,
  output logic                    read_request,
  output logic [23:0]             read_address,
  input  logic                    read_grant,
  input  logic                    read_valid,
  input  logic [31:0]             read_data
);

  localparam int BURSTS_PER_PAGE = READOUT_PAGE_WORDS / READOUT_BURST_WORDS;
  localparam int BURST_BITS      = 16 + $clog2(BURSTS_PER_PAGE) + 1;
  localparam int FLIGHT_BITS     = 6;
  localparam int FILL_LIMIT      = (1 << FIFO_ADDR_BITS) - FREE_MIN;
  localparam logic [23:0] FIRST_DATA_WORD = 24'd16;

  logic                   waiting, accept, room, just_granted, last_burst;
  logic [FIFO_ADDR_BITS:0] fill;
  logic                   unused_offset;
  logic [BURST_BITS-1:0]  bursts_left;
  logic [FLIGHT_BITS-1:0] in_flight;

  // Bursts start at a multiple of 8 words
  assign unused_offset = ^command_address[2:0];

  // Granted words not yet in the FIFO count as used. The sum is registered, and a request is
  // never raised in the cycle after a grant, so it always includes the last burst granted.
  // The one cycle by which it trails the FIFO's own count is covered by the margin.
  assign room   = 32'(fill) <= FILL_LIMIT;
  assign accept = waiting && !readout_active;

  assign command_answer = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      readout_active <= 1'b0;
      read_request   <= 1'b0;
      read_address   <= '0;
      bursts_left    <= '0;
      in_flight      <= '0;
      fifo_write     <= 1'b0;
      fifo_data      <= '0;
      fill           <= '0;
      just_granted   <= 1'b0;
      last_burst     <= 1'b0;
    end else begin
      fill         <= fifo_used + (FIFO_ADDR_BITS + 1)'(in_flight);
      just_granted <= read_grant;
      // The compare is registered, and no grant follows a change of the address within a cycle
      last_burst   <= read_address[23:3] == '1;

      if (command_valid) waiting <= 1'b1;

      // Start
      if (accept) begin
        waiting        <= 1'b0;
        readout_active <= 1'b1;
        read_address   <= {command_address[23:3], 3'd0};
        bursts_left    <= BURST_BITS'((32'(command_pages) + 1) * BURSTS_PER_PAGE);
      end

      // Bursts
      if (read_grant) begin
        read_request <= 1'b0;
        read_address <= last_burst ? FIRST_DATA_WORD : read_address + 24'(READOUT_BURST_WORDS);
        bursts_left  <= bursts_left - 1'b1;
      end else if (readout_active && !read_request && !just_granted && bursts_left != '0 &&
                   fifo_ready && room) begin
        read_request <= 1'b1;
      end

      in_flight <= in_flight + (read_grant ? FLIGHT_BITS'(READOUT_BURST_WORDS) : '0)
                             - (fifo_write ? FLIGHT_BITS'(1) : '0);

      // Words, one register on their way to the FIFO
      fifo_write <= read_valid;
      fifo_data  <= read_data;

      // Done once the last granted word is in the FIFO
      if (readout_active && !accept && bursts_left == '0 && !read_request && in_flight == '0)
        readout_active <= 1'b0;
    end
  end

endmodule
