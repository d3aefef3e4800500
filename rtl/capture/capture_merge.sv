// The merge engine joins the left words and the far-side FIFO output into the
// 16 samples of a cycle. On commands from clk_reg it starts the FIFO, measures
// and corrects the whole-cycle shift of the right half on the ramp and verifies
// the result.
module capture_merge
  import lawu_pkg::*;
#(
  parameter int MEASURE_CYCLES = 16,
  parameter int SETTLE_CYCLES = 16,
  parameter int PATTERN_CYCLES = 64,
  parameter int VERIFY_CYCLES = 64,
  parameter logic [3:0] LEFT_DELAY = 4'd7
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  valid_enable,

  input  logic [15:0][3:0]      left_words,
  input  logic [15:0][3:0]      right_words,

  output logic                  fifo_restart,
  output logic                  fifo_adjust,
  output logic [3:0]            fifo_adjust_by,
  input  logic                  fifo_adjust_ok,
  input  logic                  fifo_running,
  input  logic                  fifo_drift,

  input  logic                  command_toggle,
  input  logic [1:0]            command_code,
  output logic                  done_toggle,
  output logic                  result_ok,

  output logic [15:0][7:0]      sample_code,
  output logic                  sample_valid
);

  localparam logic [1:0] COMMAND_START  = 2'd1;
  localparam logic [1:0] COMMAND_CROSS  = 2'd2;
  localparam logic [1:0] COMMAND_VERIFY = 2'd3;

  // The left words wait in a delay line that matches the FIFO latency at its
  // nominal offset, so the training only corrects a cycle or two.
  logic [15:0][3:0] left_memory [16];
  logic [15:0][3:0] left_delayed;
  logic [3:0]       left_count;

  always_ff @(posedge clk) left_memory[left_count] <= left_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_count   <= '0;
      left_delayed <= '0;
    end else begin
      left_count   <= left_count + 4'd1;
      left_delayed <= left_memory[left_count - LEFT_DELAY];
    end
  end

  // Sample n of the cycle is bit floor(n/4) of sub-bus n mod 4, and pair
  // 8 * subbus + b carries bit b. Sub-buses 0 and 1 are on the left.
  logic [15:0][7:0] assembled;

  for (genvar n = 0; n < 16; n++) begin : sample
    for (genvar b = 0; b < 8; b++) begin : code_bit
      if (n % 4 < 2) begin : left
        assign assembled[n][b] = left_delayed[8 * (n % 4) + b][n / 4];
      end else begin : right
        assign assembled[n][b] = right_words[8 * (n % 4 - 2) + b][n / 4];
      end
    end
  end

  logic [3:0] last_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_code  <= '0;
      sample_valid <= 1'b0;
      last_high    <= '0;
    end else begin
      sample_code  <= assembled;
      sample_valid <= valid_enable && fifo_running && !fifo_drift;
      last_high    <= sample_code[15][7:4];
    end
  end

  // Ramp checks on the registered samples. An aligned ramp cycle holds the
  // codes 16 c to 16 c + 15, so each sample's low nibble is its position and
  // the high nibble is shared by the cycle and one above the previous one.
  logic [7:0] cross_difference;
  logic       ramp_ok;

  assign cross_difference = sample_code[2] - sample_code[1] - 8'd1;

  always_comb begin
    ramp_ok = sample_code[0][7:4] == last_high + 4'd1;
    for (int n = 0; n < 16; n++) begin
      if (sample_code[n] != {sample_code[0][7:4], 4'(n)}) ramp_ok = 1'b0;
    end
  end

  // command handshake
  logic command_sync;
  logic command_last;

  sync2 command_synchronizer (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (command_toggle),
    .q    (command_sync)
  );

  typedef enum logic [2:0] {IDLE, START_WAIT, MEASURE, ADJUST, ADJUST_WAIT, VERIFY_SETTLE, VERIFY, DONE} state_t;

  // Kept as written, so that the crossing check can name the registers that take a command
  (* fsm_encoding = "none" *) state_t state;
  logic [6:0] count;
  logic [7:0] first_difference;
  logic       consistent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      count            <= '0;
      command_last     <= 1'b0;
      done_toggle      <= 1'b0;
      result_ok        <= 1'b0;
      first_difference <= '0;
      consistent       <= 1'b0;
      fifo_restart     <= 1'b0;
      fifo_adjust      <= 1'b0;
      fifo_adjust_by   <= '0;
    end else begin
      fifo_restart <= 1'b0;
      fifo_adjust  <= 1'b0;
      if (count != 0) count <= count - 7'd1;

      case (state)
        IDLE: if (command_sync != command_last) begin
          command_last <= command_sync;
          result_ok    <= 1'b0;
          case (command_code)
            // The ramp was written just before this command and may reach the pins
            // PATTERN_CYCLES late. The cross-side step measures as soon as it
            // arrives, so the start also waits for the ramp to pass the FIFO and the
            // left delay line.
            COMMAND_START: begin
              fifo_restart <= 1'b1;
              state        <= START_WAIT;
              count        <= 7'(PATTERN_CYCLES + SETTLE_CYCLES - 1);
            end
            COMMAND_CROSS: begin
              state      <= MEASURE;
              count      <= 7'(MEASURE_CYCLES - 1);
              consistent <= 1'b1;
              first_difference <= cross_difference;
            end
            COMMAND_VERIFY: begin
              state <= VERIFY_SETTLE;
              count <= 7'(SETTLE_CYCLES - 1);
            end
            default: state <= DONE;
          endcase
        end

        START_WAIT: if (count == 0) begin
          result_ok <= fifo_running;
          state     <= DONE;
        end

        MEASURE: begin
          if (cross_difference != first_difference) consistent <= 1'b0;
          if (count == 0) state <= ADJUST;
        end

        // The ramp repeats every 16 cycles, so the difference tells the shift
        // of the right half in whole cycles as a signed 4-bit number.
        ADJUST: begin
          if (consistent && first_difference[3:0] == 4'd0) begin
            fifo_adjust    <= 1'b1;
            fifo_adjust_by <= first_difference[7:4];
            state          <= ADJUST_WAIT;
            count          <= 7'd2;
          end else begin
            state <= DONE;
          end
        end

        ADJUST_WAIT: if (count == 0) begin
          result_ok <= fifo_adjust_ok;
          state     <= DONE;
        end

        VERIFY_SETTLE: if (count == 0) begin
          state      <= VERIFY;
          count      <= 7'(VERIFY_CYCLES - 1);
          consistent <= 1'b1;
        end

        VERIFY: begin
          if (!ramp_ok || fifo_drift) consistent <= 1'b0;
          if (count == 0) begin
            result_ok <= consistent && ramp_ok && !fifo_drift;
            state     <= DONE;
          end
        end

        default: begin
          done_toggle <= ~done_toggle;
          state       <= IDLE;
        end
      endcase
    end
  end

endmodule
