// Hierarchy of the main path inside lawu_cdr_top
`ifndef TRACE_PATHS_SVH
`define TRACE_PATHS_SVH
`define TB_TOP      tb_top.dut
`define TB_CAPTURE  tb_top.dut.u_capture
`define TB_BRIDGE   tb_top.dut.u_capture.bridge
`define TB_COND     tb_top.dut.u_conditioning
`define TB_LANES    tb_top.dut.u_lanes
`define TB_PD       tb_top.dut.u_phase_detector
`define TB_NCO      tb_top.dut.u_loop
`define TB_BSN      tb_top.dut.u_bsn
`define TB_PROFILE  tb_top.dut.u_profile
`define TB_LOCK     tb_top.dut.u_lock
`endif
