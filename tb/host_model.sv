// Host side of the 16-bit synchronous FIFO bridge (FT600 245 mode) with command and response logs
`timescale 1ps/1ps
// The bridge model sequences with blocking assignments and power-up initial values.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module host_model #(
  parameter int OUTPUT_DELAY_PS = 6000
) (
  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  output logic        usb_rxf_n,
  output logic        usb_txe_n,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n,
  input  logic        usb_reset_n
);

  // Words for the FPGA
  logic [15:0] to_fpga [$];
  // Stall rates in parts per thousand of usb_clk cycles
  int          rx_stall = 0;
  int          tx_stall = 0;
  logic [31:0] noise_state = 32'h0BAD_F00D;

  // Commands and responses
  int          log_file = 0;
  int          issued = 0;
  int          answered = 0;
  logic [15:0] response_words [4];
  int          response_fill = 0;
  logic [15:0] last_response [256][4];
  int          readout_left = 0;
  logic        readout_trailer = 1'b0;
  logic [15:0] readout_line [16];
  int          readout_fill = 0;
  int          response_seen [256];

  logic        drive_data = 1'b0;
  logic [15:0] data_out = '0;
  assign usb_data = drive_data ? data_out : 16'hzzzz;
  assign usb_be   = drive_data ? 2'b11 : 2'bzz;

  function automatic int random_permille();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state % 1000);
  endfunction

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    for (int t = 0; t < 256; t++) response_seen[t] = 0;
  end

  // Outputs change OUTPUT_DELAY_PS after their cause. Each change is a process of its own
  // because an intra-assignment delay in Verilator can swallow a change that follows closely.
  always @(usb_oe_n) drive_later(!usb_oe_n);

  task automatic drive_later(input logic drive);
    fork
      begin
        #(OUTPUT_DELAY_PS);
        drive_data = drive;
      end
    join_none
  endtask

  always @(posedge usb_clk) begin
    logic        read_word;
    logic        write_word;
    logic        rxf_next;
    logic        txe_next;
    logic [15:0] data_next;
    read_word  = !usb_rxf_n && !usb_rd_n && !usb_oe_n;
    write_word = !usb_txe_n && !usb_wr_n;

    // Bridge to FPGA
    if (read_word && to_fpga.size() > 0) void'(to_fpga.pop_front());

    // FPGA to bridge
    if (write_word) take_word(usb_data);

    rxf_next  = (to_fpga.size() == 0) || (random_permille() < rx_stall);
    txe_next  = (random_permille() < tx_stall) || !usb_reset_n;
    data_next = (to_fpga.size() > 0) ? to_fpga[0] : 16'h0000;
    outputs_later(rxf_next, txe_next, data_next);
  end

  task automatic outputs_later(input logic rxf_next, input logic txe_next, input logic [15:0] data_next);
    fork
      begin
        #(OUTPUT_DELAY_PS);
        usb_rxf_n = rxf_next;
        usb_txe_n = txe_next;
        data_out  = data_next;
      end
    join_none
  endtask

  // A readout response with status OK is a header, 512 words per page and a trailer.
  task automatic take_word(input logic [15:0] word);
    if (readout_left > 0) begin
      readout_line[readout_fill] = word;
      readout_fill++;
      readout_left--;
      if (readout_fill == 16 || readout_left == 0) begin
        if (log_file != 0) begin
          $fwrite(log_file, "%0t rdd", $time);
          for (int w = 0; w < readout_fill; w++) $fwrite(log_file, " %h", readout_line[w]);
          $fwrite(log_file, "\n");
        end
        readout_fill = 0;
      end
      return;
    end
    response_words[response_fill] = word;
    response_fill++;
    if (response_fill < 4) return;
    response_fill = 0;
    if (readout_trailer) begin
      readout_trailer = 1'b0;
      if (log_file != 0)
        $fwrite(log_file, "%0t rdt %h %h %h %h\n", $time,
                response_words[0], response_words[1], response_words[2], response_words[3]);
      finish_response();
    end else if (response_words[0][15:12] == 4'h4 && response_words[0][11:8] == 4'h0) begin
      if (log_file != 0)
        $fwrite(log_file, "%0t rsp %h %h %h %h\n", $time,
                response_words[0], response_words[1], response_words[2], response_words[3]);
      readout_left = 512 * (int'(response_words[1]) + 1);
      readout_fill = 0;
      readout_trailer = 1'b1;
    end else begin
      take_response();
    end
  endtask

  task automatic finish_response();
    logic [7:0] tag;
    tag = response_words[0][7:0];
    for (int w = 0; w < 4; w++) last_response[tag][w] = response_words[w];
    response_seen[tag]++;
    answered++;
  endtask

  task automatic take_response();
    logic [7:0] tag;
    tag = response_words[0][7:0];
    for (int w = 0; w < 4; w++) last_response[tag][w] = response_words[w];
    response_seen[tag]++;
    answered++;
    if (log_file != 0)
      $fwrite(log_file, "%0t rsp %h %h %h %h\n", $time,
              response_words[0], response_words[1], response_words[2], response_words[3]);
  endtask

  task automatic send(input logic [3:0] opcode, input logic [7:0] tag, input logic [15:0] address,
                      input logic [31:0] wdata, input int step);
    if (log_file != 0)
      $fwrite(log_file, "%0t cmd %h %02h %04h %08h %0d\n", $time, opcode, tag, address, wdata, step);
    to_fpga.push_back({opcode, 4'b0000, tag});
    to_fpga.push_back(address);
    to_fpga.push_back(wdata[15:0]);
    to_fpga.push_back(wdata[31:16]);
    issued++;
  endtask

endmodule
