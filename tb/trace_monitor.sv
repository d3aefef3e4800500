// Per-cycle trace of the main path at its unit boundaries
`timescale 1ps/1ps
/* verilator lint_off BLKSEQ */
`include "trace_paths.svh"

module trace_monitor;

  int     trace_file = 0;
  longint cycle;

  initial cycle = 0;

  always @(posedge `TB_CAPTURE.clk_sample) begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "%0t %0d %h %h %h %h %h ", $time, cycle,
              `TB_COND.rst_n, `TB_CAPTURE.sample_valid, `TB_CAPTURE.sample_code,
              `TB_COND.cond_valid, `TB_COND.cond_sample);
      $fwrite(trace_file, "%h %h %h %h %h %h %h ", `TB_COND.table_enable,
              `TB_NCO.bnd_run, `TB_NCO.bnd_tag, `TB_NCO.bnd_keep, `TB_NCO.bnd_pos,
              `TB_NCO.bnd_half_p, `TB_NCO.bnd_inv_p);
      $fwrite(trace_file, "%h %h %h %h %h %h %h %h %h %h ", `TB_LANES.set_strobe,
              `TB_LANES.set_tag, `TB_LANES.set_ok, `TB_LANES.slot_valid, `TB_LANES.slot_symbol,
              `TB_LANES.slot_cross, `TB_LANES.slot_class, `TB_LANES.slot_resid_s,
              `TB_LANES.slot_resid_ui, `TB_LANES.slot_miss);
      $fwrite(trace_file, "%h %h %h %h %h ", `TB_PD.pd_strobe, `TB_PD.pd_tag, `TB_PD.pd_hold,
              `TB_PD.pd_weight, `TB_PD.pd_error);
      $fwrite(trace_file, "%h %h %h %h %h %h %h %h ", `TB_NCO.run[0], `TB_NCO.nco_b, `TB_NCO.nco_p,
              `TB_NCO.nco_r, `TB_NCO.slip_count, `TB_NCO.defer_count, `TB_NCO.over_rate,
              `TB_NCO.holding);
      $fwrite(trace_file, "%h %h %h %h %h %h %h ", `TB_BSN.cond_block_start, `TB_BSN.cond_sync,
              `TB_BSN.cond_bsn, `TB_BSN.set_block_start, `TB_BSN.set_sync, `TB_BSN.set_bsn,
              `TB_PROFILE.control_enable);
      $fwrite(trace_file, "%h %h %h\n", `TB_LOCK.request_seen, `TB_LOCK.locked, `TB_LOCK.lock_loss);
    end
    cycle++;
  end

endmodule
