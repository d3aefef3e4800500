// SLIP_COUNT and DEFER_COUNT of loop_nco carried across 2^32
module tb_loop_counters;
  import lawu_pkg::*;

  localparam logic [31:0] PRESET = 32'hFFFF_FFFD;
  localparam int CYCLES = 1200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [NCO_P_W-1:0] p_init;
  logic [31:0] b_init;
  logic [LOOP_GAIN_W-1:0] phase_gain, freq_gain, ramp_gain;
  logic pd_strobe, pd_hold;
  logic [15:0] pd_tag;
  logic [5:0] pd_weight;
  logic [PD_ERROR_W-1:0] pd_error;

  logic bnd_run;
  logic [15:0] bnd_tag;
  logic [SLOTS-1:0] bnd_keep;
  logic [SLOTS-1:0][BND_POS_W-1:0] bnd_pos;
  logic [HALF_P_W-1:0] bnd_half_p;
  logic [INV_P_W-1:0] bnd_inv_p;
  logic [NCO_B_W-1:0] nco_b;
  logic [NCO_P_W-1:0] nco_p;
  logic [NCO_R_W-1:0] nco_r;
  logic [31:0] slip_count, defer_count;
  logic over_rate, over_rate_held, holding;

  loop_nco dut (.*, .run({3{run}}));

  always #5 clk = ~clk;

  // Open loop at P = 3.98 (P_MIN) with no gain, so B falls by 0.08 samples a set and the
  // NCO both defers and slips at a steady rate.
  assign p_init     = NCO_P_W'(P_MIN);
  assign b_init     = 32'd0;
  assign phase_gain = '0;
  assign freq_gain  = '0;
  assign ramp_gain  = '0;
  assign pd_strobe  = 1'b0;
  assign pd_hold    = 1'b0;
  assign pd_tag     = '0;
  assign pd_weight  = '0;
  assign pd_error   = '0;

  logic [31:0] slip_before, defer_before;
  logic        slip_seen, defer_seen;
  logic [31:0] slip_events, defer_events;
  logic        slip_wrapped, defer_wrapped;
  int          errors = 0;

  task automatic follow(string name, logic [31:0] previous, logic [31:0] current, logic event_seen,
                        inout logic [31:0] events, inout logic wrapped);
    if (current != previous + 32'(event_seen)) begin
      $display("FAIL %s: %h after %h with event %0d", name, current, previous, event_seen);
      errors++;
    end
    events += 32'(event_seen);
    if (previous == 32'hFFFF_FFFF && event_seen) wrapped = 1'b1;
  endtask

  initial begin
    slip_events = '0;
    defer_events = '0;
    slip_wrapped = 1'b0;
    defer_wrapped = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    run = 1'b1;
    repeat (20) @(negedge clk);

    // Start both counters three events short of their end. The counters are plain
    // registers with no preset port, so the testbench writes them directly.
    dut.slip_count = PRESET;
    dut.defer_count = PRESET;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      slip_before = slip_count;
      defer_before = defer_count;
      slip_seen = dut.slip_q && dut.run_q;
      defer_seen = dut.defer_q && dut.run_q;
      @(negedge clk);
      follow("SLIP_COUNT", slip_before, slip_count, slip_seen, slip_events, slip_wrapped);
      follow("DEFER_COUNT", defer_before, defer_count, defer_seen, defer_events,
             defer_wrapped);
    end

    if (!slip_wrapped || slip_count != PRESET + slip_events || slip_count >= PRESET) begin
      $display("FAIL SLIP_COUNT did not wrap: %h after %0d slips", slip_count, slip_events);
      errors++;
    end else begin
      $display("PASS SLIP_COUNT %h + %0d slips wrapped to %h", PRESET, slip_events, slip_count);
    end
    if (!defer_wrapped || defer_count != PRESET + defer_events || defer_count >= PRESET) begin
      $display("FAIL DEFER_COUNT did not wrap: %h after %0d deferrals", defer_count,
               defer_events);
      errors++;
    end else begin
      $display("PASS DEFER_COUNT %h + %0d deferrals wrapped to %h", PRESET, defer_events,
               defer_count);
    end

    // Both clear while run is clear
    run = 1'b0;
    repeat (3) @(negedge clk);
    if (slip_count != 0 || defer_count != 0) begin
      $display("FAIL counts not cleared with run: %h %h", slip_count, defer_count);
      errors++;
    end else begin
      $display("PASS SLIP_COUNT and DEFER_COUNT clear with run");
    end

    $display("DONE %0d errors", errors);
    $finish;
  end
endmodule
