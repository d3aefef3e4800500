// SPI configuration flash with 3-byte addresses, mode 0, and program and erase busy times
`timescale 1ps/1ps
// The model works on SPI edges with blocking assignments and power-up initial values.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
// Addresses stay 24 bits wide and are wrapped to the size of the flash.
/* verilator lint_off UNUSEDSIGNAL */

module flash_model #(
  parameter int  SIZE_BYTES        = 4 * 1024 * 1024,
  parameter time OUTPUT_DELAY      = 8000,
  parameter time PAGE_PROGRAM_TIME = 20_000_000,
  parameter time SECTOR_ERASE_TIME = 60_000_000,
  parameter time BLOCK_ERASE_TIME  = 120_000_000
) (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output wire  miso
);

  localparam logic [7:0] WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] WRITE_DISABLE = 8'h04;
  localparam logic [7:0] READ_STATUS   = 8'h05;
  localparam logic [7:0] READ          = 8'h03;
  localparam logic [7:0] PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] SECTOR_ERASE  = 8'h20;
  localparam logic [7:0] BLOCK_ERASE   = 8'hD8;

  logic [7:0] memory [SIZE_BYTES];

  // Device state
  logic       write_enable_latch = 1'b0;
  time        busy_until = 0;
  int         errors = 0;
  int         programs = 0;
  int         erases = 0;

  // Command state, from chip select low to chip select high
  logic [7:0]  command = 8'h00;
  logic        ignore = 1'b0;
  int          bit_count = 0;
  logic [7:0]  in_byte = 8'h00;
  logic [23:0] address = '0;
  logic [7:0]  page [256];
  logic        page_written [256];
  int          page_bytes = 0;

  // Output shifter
  logic       sending = 1'b0;
  logic [7:0] out_byte = 8'h00;
  int         out_bit = 0;
  logic       out_value = 1'b0;

  assign miso = cs_n ? 1'bz : out_value;

  initial begin
    for (int i = 0; i < SIZE_BYTES; i++) memory[i] = 8'hFF;
  end

  function automatic logic busy();
    return $time < busy_until;
  endfunction

  function automatic logic [7:0] status();
    // Write enable reads as set until the operation it allowed has finished
    return {6'b0, write_enable_latch || busy(), busy()};
  endfunction

  // Addresses wrap at the end of the flash
  function automatic int wrap(logic [23:0] value);
    return int'(value) % SIZE_BYTES;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR flash_model at %0t ps: %s", $time, text);
  endtask

  // Start of a command
  always @(negedge cs_n) begin
    if (sclk) fail("chip select fell with the clock high, not SPI mode 0");
    command    = 8'h00;
    ignore     = 1'b0;
    bit_count  = 0;
    address    = '0;
    page_bytes = 0;
    sending    = 1'b0;
    out_bit    = 0;
    for (int i = 0; i < 256; i++) page_written[i] = 1'b0;
  end

  // Bits in on the rising edge
  always @(posedge sclk) begin
    if (!cs_n && !ignore) begin
      in_byte = {in_byte[6:0], mosi};
      bit_count++;
      if (bit_count % 8 == 0) take_byte(bit_count / 8 - 1, in_byte);
    end
  end

  task automatic take_byte(int index, logic [7:0] value);
    if (index == 0) begin
      command = value;
      if (busy() && command != READ_STATUS) begin
        fail($sformatf("command 0x%02x while a program or erase runs", command));
        ignore = 1'b1;
      end else if (command == READ_STATUS) begin
        start_output(status());
      end else if (!(command == WRITE_ENABLE || command == WRITE_DISABLE || command == READ
                     || command == PAGE_PROGRAM || command == SECTOR_ERASE
                     || command == BLOCK_ERASE)) begin
        fail($sformatf("unknown command 0x%02x", command));
        ignore = 1'b1;
      end
    end else if (index <= 3 && (command == READ || command == PAGE_PROGRAM
                                || command == SECTOR_ERASE || command == BLOCK_ERASE))
    begin
      address = {address[15:0], value};
      if (index == 3 && command == READ) begin
        start_output(memory[wrap(address)]);
        address++;
      end
    end else if (command == PAGE_PROGRAM) begin
      // The page buffer wraps, so a later byte for the same column replaces the earlier one
      page[8'(address[7:0] + 8'(page_bytes))] = value;
      page_written[8'(address[7:0] + 8'(page_bytes))] = 1'b1;
      page_bytes++;
    end
  endtask

  task automatic start_output(logic [7:0] value);
    sending  = 1'b1;
    out_byte = value;
    out_bit  = 0;
  endtask

  // Bits out after the falling edge
  always @(negedge sclk) begin
    if (!cs_n && sending) begin
      if (out_bit == 8) begin
        out_bit = 0;
        if (command == READ_STATUS) begin
          out_byte = status();
        end else begin
          out_byte = memory[wrap(address)];
          address++;
        end
      end
      out_value <= #OUTPUT_DELAY out_byte[7 - out_bit];
      out_bit++;
    end
  end

  // End of a command
  always @(posedge cs_n) begin
    if (!ignore && bit_count != 0) finish_command();
  end

  task automatic finish_command();
    if (bit_count % 8 != 0) begin
      // An incomplete last byte cancels a write enable, program or erase
    end else if (command == WRITE_ENABLE && bit_count == 8) begin
      write_enable_latch = 1'b1;
    end else if (command == WRITE_DISABLE && bit_count == 8) begin
      write_enable_latch = 1'b0;
    end else if (command == PAGE_PROGRAM && bit_count >= 40) begin
      if (!write_enable_latch) begin
        fail($sformatf("page program at 0x%06x without write enable", address));
      end else begin
        for (int i = 0; i < 256; i++) begin
          int target = wrap({address[23:8], 8'(i)});
          if (page_written[i]) memory[target] = memory[target] & page[i];
        end
        write_enable_latch = 1'b0;
        busy_until = $time + PAGE_PROGRAM_TIME;
        programs++;
      end
    end else if ((command == SECTOR_ERASE || command == BLOCK_ERASE) && bit_count == 32) begin
      if (!write_enable_latch) begin
        fail($sformatf("erase at 0x%06x without write enable", address));
      end else begin
        erase(address, command == SECTOR_ERASE ? 4096 : 65536);
        write_enable_latch = 1'b0;
        busy_until = $time + (command == SECTOR_ERASE ? SECTOR_ERASE_TIME : BLOCK_ERASE_TIME);
        erases++;
      end
    end
  endtask

  task automatic erase(logic [23:0] start, int length);
    int base = wrap(start) / length * length;
    for (int i = 0; i < length; i++) memory[base + i] = 8'hFF;
  endtask

endmodule
