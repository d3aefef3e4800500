// Command decoder and register bus master, in clk_reg
//
// Commands are taken one at a time from the command FIFO and each gets exactly one
// response. clk_reg addresses go to the register bus, clk_sample and clk_sdram addresses
// through a request and acknowledge handshake each, and everything else is answered at once.
// A raised sample request is only given up when the ADC clock has gone, and then by resetting
// both ends of the handshake, because the sample side cannot have acted without answering
// first. A readout is handed to the pin side as its response, and the next command waits
// until the pin side has begun it.
module bus_master
  import lawu_pkg::*, host_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // command FIFO read side
  input  logic                      command_empty,
  input  logic [63:0]               command_word,
  output logic                      command_pop,

  // response FIFO write side
  input  logic                      response_ready,
  input  logic                      response_full,
  input  logic                      response_drained,
  output logic                      response_push,
  output logic [63:0]               response_word,

  // register file
  output logic                      reg_strobe,
  output logic                      reg_write,
  output logic [15:0]               reg_address,
  output logic [31:0]               reg_wdata,
  input  logic                      reg_wait,
  input  logic                      reg_hit,
  input  logic [31:0]               reg_rdata,

  // sample-domain handshake, source end
  input  logic                      clock_present,
  input  logic                      sample_ready,
  input  logic                      sample_busy,
  input  logic                      sample_done,
  input  logic [BUS_RESPONSE_W-1:0] sample_response,
  output logic                      sample_start,
  output logic [BUS_REQUEST_W-1:0]  sample_request,

  // clk_sdram handshake, source end
  input  logic                      sdram_ready,
  input  logic                      sdram_busy,
  input  logic                      sdram_done,
  input  logic [BUS_RESPONSE_W-1:0] sdram_response,
  output logic                      sdram_start,
  output logic [BUS_REQUEST_W-1:0]  sdram_request,

  // reset requests, one-cycle pulses
  output logic                      reset_reg_request,
  output logic                      reset_usb_request,
  output logic                      abort_request
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REG_ACCESS,
    REG_RESULT,
    SAMPLE_WAIT,
    SDRAM_WAIT,
    RESPOND,
    DRAIN
  } state_t;

  typedef enum logic [1:0] {
    AFTER_NONE,
    AFTER_RESET_REG,
    AFTER_RESET_USB,
    AFTER_READOUT
  } after_t;

  state_t      state;
  after_t      after;
  logic [3:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] wdata;
  logic [3:0]  status;
  logic [31:0] rdata;
  logic [3:0]  grace;
  logic        is_write;
  logic        unused_reserved;

  // Command word 0 bits 11:8 are reserved and ignored
  assign unused_reserved = ^command_word[11:8];

  assign is_write    = (opcode == OP_WRITE);
  assign reg_write   = is_write;
  assign reg_address = address;
  assign reg_wdata   = wdata;

  assign sample_request = {is_write, address, wdata};
  assign sdram_request  = {is_write, address, wdata};
  assign response_word  = {rdata, address, opcode, status, tag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      after             <= AFTER_NONE;
      opcode            <= '0;
      tag               <= '0;
      address           <= '0;
      wdata             <= '0;
      status            <= ST_OK;
      rdata             <= '0;
      grace             <= '0;
      command_pop       <= 1'b0;
      reg_strobe        <= 1'b0;
      sample_start      <= 1'b0;
      sdram_start       <= 1'b0;
      response_push     <= 1'b0;
      reset_reg_request <= 1'b0;
      reset_usb_request <= 1'b0;
      abort_request     <= 1'b0;
    end else begin
      command_pop       <= 1'b0;
      reg_strobe        <= 1'b0;
      sample_start      <= 1'b0;
      sdram_start       <= 1'b0;
      response_push     <= 1'b0;
      reset_reg_request <= 1'b0;
      reset_usb_request <= 1'b0;
      abort_request     <= 1'b0;

      case (state)
        IDLE: begin
          if (!command_empty && !command_pop) begin
            command_pop <= 1'b1;
            opcode      <= command_word[15:12];
            tag         <= command_word[7:0];
            address     <= command_word[31:16];
            wdata       <= command_word[63:32];
            state       <= DECODE;
          end
        end

        // Answer at once what needs no access
        DECODE: begin
          status <= ST_OK;
          rdata  <= '0;
          after  <= AFTER_NONE;
          grace  <= '0;
          if (opcode == OP_RESET_REG) begin
            after <= AFTER_RESET_REG;
            state <= RESPOND;
          end else if (opcode == OP_READOUT) begin
            // The start address rides in the read data field, which the pin side sends as zero
            rdata <= {8'd0, wdata[23:0]};
            after <= AFTER_READOUT;
            state <= RESPOND;
          end else if (opcode != OP_READ && opcode != OP_WRITE) begin
            status <= ST_BAD_OPCODE;
            state  <= RESPOND;
          end else if (address[15:12] == REGION_REG) begin
            state <= REG_ACCESS;
          end else if (address[15:12] == REGION_SAMPLE) begin
            if (!clock_present) begin
              status <= ST_CLOCK_ABSENT;
              state  <= RESPOND;
            end else if (!sample_ready || sample_busy) begin
              status <= ST_RESET;
              state  <= RESPOND;
            end else begin
              sample_start <= 1'b1;
              state        <= SAMPLE_WAIT;
            end
          end else if (address[15:12] == REGION_SDRAM) begin
            if (!sdram_ready || sdram_busy) begin
              status <= ST_RESET;
              state  <= RESPOND;
            end else begin
              sdram_start <= 1'b1;
              state       <= SDRAM_WAIT;
            end
          end else begin
            status <= ST_NO_UNIT;
            state  <= RESPOND;
          end
        end

        // Register file, with a wait while the ADC control SPI is busy
        REG_ACCESS: begin
          if (!reg_wait) begin
            reg_strobe <= 1'b1;
            state      <= REG_RESULT;
            if (is_write && address == REG_RESET_CONTROL && wdata[RESET_CONTROL_USB_LSB])
              after <= AFTER_RESET_USB;
          end
        end

        REG_RESULT: begin
          if (!reg_strobe) begin
            status <= reg_hit ? ST_OK : ST_NO_UNIT;
            rdata  <= (reg_hit && !is_write) ? reg_rdata : '0;
            state  <= RESPOND;
          end
        end

        // The start pulse reaches the handshake one cycle after DECODE
        SAMPLE_WAIT: begin
          if (sample_start) begin
            state <= SAMPLE_WAIT;
          end else if (sample_done) begin
            status <= sample_response[32] ? ST_NO_UNIT : ST_OK;
            rdata  <= (!sample_response[32] && !is_write) ? sample_response[31:0] : '0;
            state  <= RESPOND;
          end else if (!sample_ready || !sample_busy) begin
            status <= ST_RESET;
            state  <= RESPOND;
          end else if (!clock_present) begin
            grace <= grace + 1'b1;
            if (grace == 4'(ABSENT_GRACE_CYCLES - 1)) begin
              abort_request <= 1'b1;
              status        <= ST_CLOCK_ABSENT;
              state         <= RESPOND;
            end
          end else begin
            grace <= '0;
          end
        end

        // clk_sdram never stops, so only a reset of the handshake ends a request unanswered
        SDRAM_WAIT: begin
          if (sdram_start) begin
            state <= SDRAM_WAIT;
          end else if (sdram_done) begin
            status <= sdram_response[32] ? ST_NO_UNIT : ST_OK;
            rdata  <= (!sdram_response[32] && !is_write) ? sdram_response[31:0] : '0;
            state  <= RESPOND;
          end else if (!sdram_ready || !sdram_busy) begin
            status <= ST_RESET;
            state  <= RESPOND;
          end
        end

        // A response that meets a reset of the response FIFO is dropped with it
        RESPOND: begin
          if (!response_ready) begin
            state <= IDLE;
          end else if (!response_full) begin
            response_push <= 1'b1;
            if (after == AFTER_NONE) state <= IDLE;
            else                     state <= DRAIN;
          end
        end

        // Resets that would cut off their own response wait until it has left. A readout
        // waits until the pin side has taken it from the FIFO, which it does as it begins.
        DRAIN: begin
          if (!response_push && (response_drained || !response_ready)) begin
            reset_reg_request <= (after == AFTER_RESET_REG);
            reset_usb_request <= (after == AFTER_RESET_USB);
            after             <= AFTER_NONE;
            state             <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
