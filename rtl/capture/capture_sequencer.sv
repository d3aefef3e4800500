// The training sequencer runs in clk_reg. Every run restarts both edge clock
// dividers, sweeps the delay lines in deskew mode, aligns each pair on the
// marker pattern and checks all pairs, then sets the far-side FIFO offset from
// the ramp and verifies it. The capture is released only after the ADC is back
// in normal mode, and a clock loss, a capture-domain reset or a FIFO drift
// drops it at once.
module capture_sequencer
  import lawu_pkg::*;
#(
  parameter int STEP_CYCLES = 8,
  parameter int READY_CYCLES = 64,
  parameter int RELEASE_CYCLES = 64,
  parameter int TIMEOUT_CYCLES = 20000
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             train_start,
  input  logic             auto_retrain,
  input  logic             clock_present,
  input  logic             clock_return,
  input  logic             left_ready,
  input  logic             right_ready,
  input  logic             merge_ready,
  input  logic             drift_error,

  output logic             ddr_reset,
  output logic             eclk_stop,

  output logic             spi_start,
  output logic [15:0]      spi_frame,
  input  logic             spi_done,

  output logic             left_toggle,
  output logic             right_toggle,
  output logic             merge_toggle,
  // Kept as written, so that the held command words keep their names in the netlist
  (* fsm_encoding = "none" *) output logic [1:0] side_code,
  (* fsm_encoding = "none" *) output logic [1:0] merge_code,
  input  logic             left_done,
  input  logic             right_done,
  input  logic             merge_done,
  input  logic [16:0]      left_lock,
  input  logic [15:0]      right_lock,
  input  logic             left_phase_ok,
  input  logic             right_phase_ok,
  output logic [4:0]       result_index,
  input  logic [31:0]      left_result,
  input  logic [31:0]      right_result,
  input  logic             merge_ok,
  input  logic [3:0]       merge_offset,

  output logic             capture_valid,
  output logic             training_busy,
  output logic             training_failed_event,
  output logic             train_done_event,
  output logic [31:0]      train_cycles,
  output logic [31:0]      pair_lock,
  output logic [3:0]       fifo_offset,
  output logic [33:0][31:0] pair_tap
);

  localparam logic [7:0] ADC_PATTERN_REGISTER = 8'h0D;
  localparam logic [7:0] PATTERN_NORMAL = 8'h00;
  localparam logic [7:0] PATTERN_DESKEW = 8'h01;
  localparam logic [7:0] PATTERN_MARKER = 8'h02;
  localparam logic [7:0] PATTERN_RAMP   = 8'h03;

  localparam logic [1:0] SIDE_SWEEP   = 2'd1;
  localparam logic [1:0] SIDE_ALIGN   = 2'd2;
  localparam logic [1:0] SIDE_CHECK   = 2'd3;
  localparam logic [1:0] MERGE_START  = 2'd1;
  localparam logic [1:0] MERGE_CROSS  = 2'd2;
  localparam logic [1:0] MERGE_VERIFY = 2'd3;

  typedef enum logic [4:0] {
    IDLE, CLOCK_RESET, CLOCK_STOP, CLOCK_RELEASE, WAIT_READY,
    SPI_DESKEW, SWEEP, SPI_MARKER, ALIGN, CHECK, SPI_RAMP,
    FIFO_START, CROSS, VERIFY, SPI_NORMAL, RELEASE, RUN, FAIL
  } state_t;

  state_t state;

  // done toggles from the capture domains
  logic left_done_sync;
  logic right_done_sync;
  logic merge_done_sync;

  sync2 #(.WIDTH(3)) done_synchronizer (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({merge_done, right_done, left_done}),
    .q    ({merge_done_sync, right_done_sync, left_done_sync})
  );

  logic sides_done;
  logic merge_finished;
  logic engines_idle;

  assign sides_done = left_done_sync == left_toggle && right_done_sync == right_toggle;
  assign merge_finished = merge_done_sync == merge_toggle;
  assign engines_idle = sides_done && merge_finished;

  // start requests
  logic engines_ready;
  logic start_pending;
  logic retrain_pending;
  logic run_wanted;
  logic abort;

  assign engines_ready = left_ready && right_ready && merge_ready;
  assign run_wanted = start_pending || (auto_retrain && retrain_pending);
  assign abort = state != IDLE && state != FAIL &&
                 (!clock_present || !engines_ready || (state == RUN && drift_error));

  // step timing
  logic [15:0] timer;
  logic        issued;
  logic [31:0] elapsed;
  logic        timed_out;
  logic        return_timing;
  logic        copying;

  assign timed_out = timer == 16'(TIMEOUT_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                 <= IDLE;
      timer                 <= '0;
      issued                <= 1'b0;
      elapsed               <= '0;
      return_timing         <= 1'b0;
      copying               <= 1'b0;
      result_index          <= '0;
      start_pending         <= 1'b0;
      retrain_pending       <= 1'b1;
      ddr_reset             <= 1'b0;
      eclk_stop             <= 1'b0;
      spi_start             <= 1'b0;
      spi_frame             <= '0;
      left_toggle           <= 1'b0;
      right_toggle          <= 1'b0;
      merge_toggle          <= 1'b0;
      side_code             <= '0;
      merge_code            <= '0;
      capture_valid         <= 1'b0;
      training_failed_event <= 1'b0;
      train_done_event      <= 1'b0;
      train_cycles          <= '0;
      pair_lock             <= '0;
      fifo_offset           <= '0;
      pair_tap              <= '0;
    end else begin
      spi_start             <= 1'b0;
      training_failed_event <= 1'b0;
      train_done_event      <= 1'b0;
      if (!timed_out) timer <= timer + 16'd1;
      if (elapsed != '1) elapsed <= elapsed + 32'd1;

      if (train_start) begin
        start_pending <= 1'b1;
        elapsed       <= '0;
      end
      if (clock_return) begin
        elapsed         <= '0;
        return_timing   <= 1'b1;
        retrain_pending <= 1'b1;
      end

      // Both ends of a handshake restart together, so the toggles of a
      // domain in reset are cleared here as well.
      if (!left_ready) begin
        left_toggle     <= 1'b0;
        pair_lock[15:0] <= '0;
      end
      if (!right_ready) begin
        right_toggle     <= 1'b0;
        pair_lock[31:16] <= '0;
      end
      if (!merge_ready) begin
        merge_toggle <= 1'b0;
        fifo_offset  <= '0;
      end

      if (abort) begin
        state           <= IDLE;
        copying         <= 1'b0;
        capture_valid   <= 1'b0;
        ddr_reset       <= 1'b0;
        eclk_stop       <= 1'b0;
        retrain_pending <= 1'b1;
      end else begin
        case (state)
          // An engine that was cut off by a clock loss or a reset of the other domain
          // finishes its command first. Its late done toggle would otherwise answer a
          // command of the new run.
          IDLE, RUN, FAIL: begin
            if ((train_start || run_wanted) && clock_present && engines_ready && engines_idle) begin
              state           <= CLOCK_RESET;
              timer           <= '0;
              start_pending   <= 1'b0;
              retrain_pending <= 1'b0;
              capture_valid   <= 1'b0;
              pair_lock       <= '0;
              ddr_reset       <= 1'b1;
              if (!return_timing && !start_pending) elapsed <= '0;
            end
          end

          // divider restart: reset, stop, release reset, start
          CLOCK_RESET: if (timer == 16'(STEP_CYCLES)) begin
            eclk_stop <= 1'b1;
            state     <= CLOCK_STOP;
            timer     <= '0;
          end

          CLOCK_STOP: if (timer == 16'(STEP_CYCLES)) begin
            ddr_reset <= 1'b0;
            state     <= CLOCK_RELEASE;
            timer     <= '0;
          end

          CLOCK_RELEASE: if (timer == 16'(STEP_CYCLES)) begin
            eclk_stop <= 1'b0;
            state     <= WAIT_READY;
            timer     <= '0;
          end

          WAIT_READY: if (timer == 16'(READY_CYCLES)) begin
            state  <= SPI_DESKEW;
            timer  <= '0;
            issued <= 1'b0;
          end

          SPI_DESKEW, SPI_MARKER, SPI_RAMP, SPI_NORMAL: begin
            if (!issued) begin
              issued    <= 1'b1;
              spi_start <= 1'b1;
              spi_frame <= {1'b0, ADC_PATTERN_REGISTER[6:0],
                            state == SPI_DESKEW ? PATTERN_DESKEW :
                            state == SPI_MARKER ? PATTERN_MARKER :
                            state == SPI_RAMP   ? PATTERN_RAMP : PATTERN_NORMAL};
            end else if (spi_done) begin
              issued <= 1'b0;
              timer  <= '0;
              case (state)
                SPI_DESKEW: state <= SWEEP;
                SPI_MARKER: state <= ALIGN;
                SPI_RAMP:   state <= FIFO_START;
                default:    state <= RELEASE;
              endcase
            end else if (timed_out) begin
              state <= FAIL;
              training_failed_event <= 1'b1;
            end
          end

          SWEEP, ALIGN, CHECK: begin
            if (!issued) begin
              issued       <= 1'b1;
              side_code    <= state == SWEEP ? SIDE_SWEEP : state == ALIGN ? SIDE_ALIGN : SIDE_CHECK;
              left_toggle  <= ~left_toggle;
              right_toggle <= ~right_toggle;
            end else if (sides_done && timer > 16'd4 && !copying) begin
              copying      <= 1'b1;
              result_index <= '0;
            end else if (copying) begin
              // The side results come one pair per cycle and are shifted into
              // PAIR_TAP, the left frame pair last.
              result_index <= result_index + 5'd1;
              for (int p = 0; p < 15; p++) pair_tap[p] <= pair_tap[p + 1];
              pair_tap[15] <= pair_tap[32];
              pair_tap[32] <= left_result;
              if (result_index < 5'd16) begin
                for (int p = 16; p < 31; p++) pair_tap[p] <= pair_tap[p + 1];
                pair_tap[31] <= right_result;
              end
            end
            if (copying && result_index == 5'd16) begin
              copying <= 1'b0;
              issued  <= 1'b0;
              timer   <= '0;
              case (state)
                SWEEP: state <= SPI_MARKER;
                ALIGN: begin
                  if (left_phase_ok && right_phase_ok) begin
                    state <= CHECK;
                  end else begin
                    state <= FAIL;
                    training_failed_event <= 1'b1;
                  end
                end
                default: begin
                  pair_lock <= {right_lock, left_lock[15:0]};
                  if (&left_lock && &right_lock) begin
                    state <= SPI_RAMP;
                  end else begin
                    state <= FAIL;
                    training_failed_event <= 1'b1;
                  end
                end
              endcase
            end else if (timed_out) begin
              state <= FAIL;
              training_failed_event <= 1'b1;
            end
          end

          FIFO_START, CROSS, VERIFY: begin
            if (!issued) begin
              issued       <= 1'b1;
              merge_code   <= state == FIFO_START ? MERGE_START : state == CROSS ? MERGE_CROSS : MERGE_VERIFY;
              merge_toggle <= ~merge_toggle;
            end else if (merge_finished && timer > 16'd4) begin
              issued <= 1'b0;
              timer  <= '0;
              if (state == CROSS) fifo_offset <= merge_offset;
              if (!merge_ok) begin
                state <= FAIL;
                training_failed_event <= 1'b1;
              end else begin
                case (state)
                  FIFO_START: state <= CROSS;
                  CROSS:      state <= VERIFY;
                  default:    state <= SPI_NORMAL;
                endcase
              end
            end else if (timed_out) begin
              state <= FAIL;
              training_failed_event <= 1'b1;
            end
          end

          // The ADC takes a few cycles to leave the ramp, so the release waits.
          RELEASE: if (timer == 16'(RELEASE_CYCLES)) begin
            state            <= RUN;
            capture_valid    <= 1'b1;
            train_done_event <= 1'b1;
            train_cycles     <= elapsed;
            return_timing    <= 1'b0;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  assign training_busy = state != IDLE && state != RUN && state != FAIL;

endmodule
