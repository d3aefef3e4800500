// Pin side of the 16-bit synchronous FIFO bridge, in clk_usb
//
// Reads collect four words into a command for the command FIFO, and writes send the words
// of each response as the response stream gives them. txe_n passes an input register, so
// whether a word was taken is known only in the cycle after. The word last offered is
// therefore kept beside the next one, and the registered txe_n chooses between them at the
// pins: the same word again after a refusal, the next one otherwise. That writes a word in
// every cycle and never loses, repeats or reorders one, whatever txe_n does. A command that
// resets this domain or the link (opcode 3, or a RESET_CONTROL write with the usb bit)
// fences the reads: no word after it leaves the bridge chip until the reset has happened.
module usb_bridge
  import lawu_pkg::*, host_pkg::*;
#(
  parameter int FIFO_ADDR_BITS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // pins
  input  logic                    rxf_n,
  input  logic                    txe_n,
  input  logic [15:0]             data_in,
  output logic                    rd_n,
  output logic                    wr_n,
  output logic                    oe_n,
  output logic                    drive,
  output logic [15:0]             data_out,
  output logic [1:0]              be_out,

  // command FIFO write side
  output logic                    command_push,
  output logic [63:0]             command_word,
  input  logic                    command_ready,
  input  logic [FIFO_ADDR_BITS:0] command_used,

  // response FIFO state
  input  logic                    response_ready,
  input  logic                    response_empty,

  // response stream
  output logic                    stream_begin,
  output logic                    stream_drop,
  output logic                    stream_take,
  output logic                    stream_sent,
  input  logic                    stream_valid,
  input  logic [15:0]             stream_word,
  input  logic                    stream_last,
  input  logic                    streaming
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    TURN,
    WRITE
  } state_t;

  state_t state;

  localparam int DEPTH = 1 << FIFO_ADDR_BITS;

  (* syn_useioff = 1 *) logic        rxf_q, txe_q;
  (* syn_useioff = 1 *) logic [15:0] data_q;
  logic        read_edge_q;
  logic        word_valid;
  logic [1:0]  read_index;
  logic [47:0] read_words;
  logic        room;
  logic        link_up;
  logic        offered;
  logic [15:0] offered_word;
  logic        offered_last;
  logic        next_valid;
  logic [15:0] next_word;
  logic        next_last;
  logic        writing, refused, taken, last, next_load;
  logic        fence_now;
  logic        fence_armed;
  logic        fence_blocked;
  logic        stop_reads;

  // Pin inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxf_q       <= 1'b1;
      txe_q       <= 1'b1;
      data_q      <= '0;
      read_edge_q <= 1'b0;
    end else begin
      rxf_q       <= rxf_n;
      txe_q       <= txe_n;
      data_q      <= data_in;
      read_edge_q <= !rd_n && !oe_n;
    end
  end

  // Command assembly
  // The fill count lags the pins by up to three words, at most one command, so reads stop
  // while two entries are still free.
  assign link_up      = command_ready && response_ready;
  assign word_valid   = read_edge_q && !rxf_q;
  assign room         = command_used <= (FIFO_ADDR_BITS + 1)'(DEPTH - 2);
  assign command_push = word_valid && (read_index == 2'd3) && command_ready;
  assign command_word = {data_q, read_words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      read_words <= '0;
    end else if (!link_up) begin
      read_index <= '0;
    end else if (word_valid) begin
      read_index <= read_index + 1'b1;
      if (read_index != 2'd3) read_words[16*read_index +: 16] <= data_q;
    end
  end

  // Read fence
  // One word is in flight when a word is seen, so the decision is taken as the third word
  // arrives, and the fourth is then fetched one transfer at a time. Once the command is in
  // the FIFO nothing more is read until this domain is reset or the link goes down, so the
  // commands behind it stay in the bridge chip instead of being lost in the reset.
  assign fence_now = word_valid && (read_index == 2'd2) &&
                     ((read_words[15:12] == OP_RESET_REG) ||
                      ((read_words[15:12] == OP_WRITE) && (read_words[31:16] == REG_RESET_CONTROL) &&
                       data_q[RESET_CONTROL_USB_LSB]));
  assign stop_reads = fence_now || fence_blocked || (fence_armed && !rd_n);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_armed   <= 1'b0;
      fence_blocked <= 1'b0;
    end else if (!link_up) begin
      fence_armed   <= 1'b0;
      fence_blocked <= 1'b0;
    end else if (fence_now) begin
      fence_armed   <= 1'b1;
    end else if (fence_armed && command_push) begin
      fence_armed   <= 1'b0;
      fence_blocked <= 1'b1;
    end
  end

  // Response words
  // The pins are driven from the two words through a multiplexer on the registered txe_n.
  // Each data bit is one LUT4 instance with txe_q on its fastest input, so the pin is one
  // LUT behind its registers. Left to synthesis, refused is formed once and shared by the
  // 16 bits, which puts a second LUT and route into the bridge output budget.
  assign writing  = (state == WRITE);
  assign refused  = offered && txe_q;
  assign taken    = offered && !txe_q;
  assign wr_n     = !(writing && (refused || next_valid));
  assign last     = refused ? offered_last : next_last;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_data_out
    // Z = (A && B) ? C : D
    (* keep *) LUT4 #(.INIT(16'hF780)) data_mux (
      .A(txe_q),
      .B(offered),
      .C(offered_word[bit_index]),
      .D(next_word[bit_index]),
      .Z(data_out[bit_index])
    );
  end

  assign next_load    = (state == TURN || writing) && (!next_valid || (writing && !refused));
  assign stream_take  = next_load && stream_valid;
  assign stream_sent  = writing && taken && offered_last;
  assign stream_drop = !link_up && !streaming;
  assign stream_begin = (state == IDLE) && link_up && !response_empty && !txe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered      <= 1'b0;
      offered_word <= '0;
      offered_last <= 1'b0;
      next_valid   <= 1'b0;
      next_word    <= '0;
      next_last    <= 1'b0;
    end else begin
      offered      <= !wr_n;
      offered_word <= data_out;
      offered_last <= last;
      if (state == IDLE) begin
        next_valid <= 1'b0;
      end else if (next_load) begin
        next_valid <= stream_valid;
        next_word  <= stream_word;
        next_last  <= stream_last;
      end
    end
  end

  // Every word is 16 bits wide. A register written only in its reset branch would become
  // an undefined constant in synthesis and leave the pins undriven.
  assign be_out = 2'b11;

  // Bus direction
  // A readout runs to its end across a link reset, because its own path is reset apart
  // from the link and would otherwise leave its words in the readout FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      rd_n   <= 1'b1;
      oe_n   <= 1'b1;
      drive  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (stream_begin) begin
            state <= TURN;
          end else if (link_up && !rxf_q && room && !fence_blocked) begin
            state <= READ;
            oe_n  <= 1'b0;
          end
        end

        READ: begin
          if (!link_up || rxf_q || !room || !response_empty || stop_reads) begin
            state <= IDLE;
            rd_n  <= 1'b1;
            oe_n  <= 1'b1;
          end else begin
            rd_n  <= 1'b0;
          end
        end

        // One idle cycle between oe_n rising and our drivers turning on
        TURN: begin
          state <= WRITE;
          drive <= 1'b1;
        end

        WRITE: begin
          if (stream_drop || stream_sent) begin
            state <= IDLE;
            drive <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
