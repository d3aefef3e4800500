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

  logic locked_seen, ack_seen, clock_present_last, locked_next;

  sync2 u_locked_sync (.clk(clk), .rst_n(rst_n), .d(sample_locked), .q(locked_seen));
  sync2 u_ack_sync (.clk(clk), .rst_n(rst_n), .d(unlock_ack), .q(ack_seen));

  // The request is held until the sample side has cleared its lock and answered, so the
  // detector cannot show a lock from before the clock stopped.
  assign locked_next = locked_seen && clock_present && !unlock_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_present_last <= 1'b0;
      unlock_request     <= 1'b0;
      locked             <= 1'b0;
      lock_fall          <= 1'b0;
    end else begin
      clock_present_last <= clock_present;
      if (clock_present_last && !clock_present) unlock_request <= 1'b1;
      else if (ack_seen && !locked_seen)        unlock_request <= 1'b0;
      locked    <= locked_next;
      lock_fall <= locked && !locked_next;
    end
  end

endmodule
