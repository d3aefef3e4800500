// Lock state as the host and led[1] see it, formed in clk_reg
module lock_gate (
  input  logic clk,
  input  logic rst_n,

  // from clk_sample, not synchronized
  input  logic sample_locked,
  input  logic unlock_ack,

  input  logic clock_present,
  output logic unlock_request,
  output logic locked,
  output logic lock_fall
);

  logic locked_seen, ack_seen, pending, locked_next;

  sync2 u_locked_sync (.clk(clk), .rst_n(rst_n), .d(sample_locked), .q(locked_seen));
  sync2 u_ack_sync (.clk(clk), .rst_n(rst_n), .d(unlock_ack), .q(ack_seen));

  // Clock-loss handshake
  // A clock loss or a reset leaves a clear pending, so the sample side can never show a lock
  // from before the stop. A new request waits until the last acknowledge has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= 1'b1;
      unlock_request <= 1'b0;
    end else begin
      if (!clock_present) begin
        pending <= 1'b1;
      end

      if (pending && !unlock_request && !ack_seen) begin
        unlock_request <= 1'b1;
      end else if (unlock_request && ack_seen && clock_present && !locked_seen) begin
        unlock_request <= 1'b0;
        pending        <= 1'b0;
      end
    end
  end

  // STATUS.locked and its falls
  assign locked_next = locked_seen && clock_present && !pending && !unlock_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      lock_fall <= 1'b0;
    end else begin
      locked    <= locked_next;
      lock_fall <= locked && !locked_next;
    end
  end

endmodule
