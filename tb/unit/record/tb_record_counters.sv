// BSN_MONITOR and RECORD_BLOCKS of the record packer at their ends, and a record across the
// BSN wrap
/* verilator lint_off PINCONNECTEMPTY */
module tb_record_counters;
  import lawu_pkg::*;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ENDED = 2'd3;
  localparam logic [3:0] END_STOP = 4'd1;
  localparam logic [3:0] END_BSN_ERROR = 4'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        reg_strobe = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_hit, reg_ready;
  logic [31:0] reg_rdata;
  logic        set_strobe = 1'b0;
  logic [15:0] bnd_tag = '0;
  logic [15:0] set_tag;
  logic        set_block_start = 1'b0;
  logic        set_sync = 1'b0;
  logic [63:0] set_bsn = '0;
  logic        fifo_write;
  logic [35:0] fifo_data;

  // The loop state of a set leads its slot outputs by SLOT_LATENCY cycles
  always @(posedge clk) bnd_tag <= bnd_tag + 16'd1;
  assign set_tag = bnd_tag - 16'(SLOT_LATENCY);

  record_packer dut (
    .clk(clk), .rst_n(rst_n),
    .reg_strobe(reg_strobe), .reg_cancel(1'b0), .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_hit(reg_hit), .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .set_strobe(set_strobe), .set_tag(set_tag), .set_ok(1'b1), .slot_valid('1),
    .slot_symbol('0),
    .set_block_start(set_block_start), .set_sync(set_sync), .set_bsn(set_bsn),
    .bnd_tag(bnd_tag), .nco_b('0), .nco_p(NCO_P_W'(RST_P_INIT)), .slip_count('0),
    .defer_count('0),
    .fifo_write(fifo_write), .fifo_data(fifo_data), .fifo_ready(1'b1), .fifo_full(1'b0),
    .writer_halt(1'b0), .writer_reason('0), .readout_active(1'b0), .readout_clear()
  );

  int errors = 0;

  task automatic access(input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    reg_address = address;
    reg_write = write;
    reg_wdata = data;
    reg_strobe = 1'b1;
    @(negedge clk);
    reg_strobe = 1'b0;
    if (!reg_ready) $fatal(1, "record_packer did not answer %h", address);
    read_data = reg_rdata;
  endtask

  // The first sets of a block, each block carrying a sync so that an armed record starts on
  // it. A block cut short stands for a restart of the source.
  task automatic partial_block(input logic [63:0] bsn, input int sets);
    for (int set = 0; set < sets; set++) begin
      set_strobe = 1'b1;
      set_block_start = set == 0;
      set_sync = set == 0;
      set_bsn = bsn;
      @(negedge clk);
    end
  endtask

  task automatic block(input logic [63:0] bsn);
    partial_block(bsn, CYCLES_PER_BLOCK);
  endtask

  task automatic expect_value(string name, logic [31:0] got, logic [31:0] wanted);
    if (got !== wanted) begin
      $display("FAIL %s read %h, expected %h", name, got, wanted);
      errors++;
    end
  endtask

  task automatic start_record();
    logic [31:0] status;
    access(1'b0, REG_RECORD_STATUS, '0, status);
    if (status[1:0] != IDLE && status[1:0] != ENDED) $fatal(1, "record not idle: %h", status);
    access(1'b1, REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_START_LSB), status);
  endtask

  // Drain and trailer, then the state must be ENDED with the reason given
  task automatic finish_record(string name, logic [3:0] reason);
    logic [31:0] status;
    set_strobe = 1'b1;
    repeat (40) @(negedge clk);
    access(1'b0, REG_RECORD_STATUS, '0, status);
    expect_value({name, " RECORD_STATUS"}, status, {20'd0, reason, 6'd0, ENDED});
  endtask

  logic [31:0] value, low, high;
  int errors_before;

  // Restarts with BSN_INIT at the first block, one and 1,000 blocks ahead of the number due,
  // and 2^40 ahead, with what BSN_MONITOR reads when the restart falls on a block boundary
  logic [63:0] restart_bsn [4] = '{64'd7000, 64'd7003, 64'd8002, 64'd7002 + (64'd1 << 40)};
  logic [31:0] placed_monitor [4] = '{32'h0001_0000, 32'h0000_0001, 32'h0000_03E8, 32'h0000_FFFF};

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // A step of 70,001 has 70,000 missing numbers, which the count holds as 65,535
    errors_before = errors;
    start_record();
    block(64'd1000);
    block(64'd1001);
    block(64'd1002);
    block(64'd1002 + 64'd70001);
    finish_record("missing", END_BSN_ERROR);
    access(1'b0, REG_BSN_MONITOR, '0, value);
    expect_value("BSN_MONITOR after a step of 70,001", value, 32'h0000_FFFF);
    access(1'b0, REG_RECORD_BLOCKS, '0, value);
    expect_value("RECORD_BLOCKS after three blocks", value, 32'd3);
    if (errors == errors_before) $display("PASS BSN_MONITOR missing count stops at 65535");

    // A step of 65,536 is the first that saturates, one of 65,536 - 1 is still exact
    errors_before = errors;
    start_record();
    block(64'd5000);
    block(64'd5000 + 64'd65536);
    finish_record("exact", END_BSN_ERROR);
    access(1'b0, REG_BSN_MONITOR, '0, value);
    expect_value("BSN_MONITOR after a step of 65,536", value, 32'h0000_FFFF);
    start_record();
    block(64'd9000);
    block(64'd9000 + 64'd65535);
    finish_record("exact", END_BSN_ERROR);
    access(1'b0, REG_BSN_MONITOR, '0, value);
    expect_value("BSN_MONITOR after a step of 65,535", value, 32'h0000_FFFE);
    if (errors == errors_before) $display("PASS BSN_MONITOR missing count exact up to 65534");

    // A repeated number
    errors_before = errors;
    start_record();
    block(64'd20);
    block(64'd21);
    block(64'd21);
    finish_record("repeat", END_BSN_ERROR);
    access(1'b0, REG_BSN_MONITOR, '0, value);
    expect_value("BSN_MONITOR after a repeated block", value, 32'h0001_0000);
    if (errors == errors_before) $display("PASS BSN_MONITOR repeated count");

    // A restart that lands inside a block ends the record without a count, whether its BSN
    // repeats the first, runs ahead of the number due or jumps by 2^40
    errors_before = errors;
    foreach (restart_bsn[index]) begin
      for (int sets = 1; sets <= 10; sets += 9) begin
        start_record();
        block(64'd7000);
        partial_block(64'd7001, sets);
        block(restart_bsn[index]);
        finish_record("misplaced", END_BSN_ERROR);
        access(1'b0, REG_BSN_MONITOR, '0, value);
        expect_value($sformatf("BSN_MONITOR after a restart to %0d, %0d sets into a block",
                               restart_bsn[index], sets), value, 32'd0);
      end
    end
    if (errors == errors_before) $display("PASS BSN_MONITOR misplaced block start not counted");

    // The same restarts exactly 64 sets after the last block start are counted
    errors_before = errors;
    foreach (restart_bsn[index]) begin
      start_record();
      block(64'd7000);
      block(64'd7001);
      block(restart_bsn[index]);
      finish_record("placed", END_BSN_ERROR);
      access(1'b0, REG_BSN_MONITOR, '0, value);
      expect_value($sformatf("BSN_MONITOR after a restart to %0d at its place", restart_bsn[index]),
                   value, placed_monitor[index]);
    end
    if (errors == errors_before) $display("PASS BSN_MONITOR restart at a block boundary counted");

    // The BSN wrap is a step of +1 and must not end the record
    errors_before = errors;
    start_record();
    block(64'hFFFF_FFFF_FFFF_FFFE);
    block(64'hFFFF_FFFF_FFFF_FFFF);
    block(64'd0);
    fork
      begin
        repeat (10) @(negedge clk);
        access(1'b1, REG_RECORD_CONTROL, 32'(1 << RECORD_CONTROL_STOP_LSB), value);
      end
    join_none
    block(64'd1);
    block(64'd2);
    block(64'd3);
    finish_record("wrap", END_STOP);
    access(1'b0, REG_RECORD_START_BSN_LOW, '0, low);
    access(1'b0, REG_RECORD_START_BSN_HIGH, '0, high);
    expect_value("RECORD_START_BSN_LOW", low, 32'hFFFF_FFFE);
    expect_value("RECORD_START_BSN_HIGH", high, 32'hFFFF_FFFF);
    access(1'b0, REG_RECORD_END_BSN_LOW, '0, low);
    access(1'b0, REG_RECORD_END_BSN_HIGH, '0, high);
    expect_value("RECORD_END_BSN_LOW", low, 32'd2);
    expect_value("RECORD_END_BSN_HIGH", high, 32'd0);
    access(1'b0, REG_BSN_MONITOR, '0, value);
    expect_value("BSN_MONITOR across the wrap", value, 32'd0);
    access(1'b0, REG_RECORD_BLOCKS, '0, value);
    expect_value("RECORD_BLOCKS across the wrap", value, 32'd4);
    if (errors == errors_before) $display("PASS record across the BSN wrap ends with STOP");

    // RECORD_BLOCKS started near its end. A record holds at most 349,525 blocks, so the
    // testbench writes the counter directly.
    errors_before = errors;
    start_record();
    block(64'd300);
    fork
      begin
        repeat (32) @(negedge clk);
        dut.record_blocks = 32'hFFFF_FFFE;
      end
    join_none
    block(64'd301);
    block(64'd302);
    block(64'd303);
    block(64'd303);
    finish_record("blocks", END_BSN_ERROR);
    access(1'b0, REG_RECORD_BLOCKS, '0, value);
    expect_value("RECORD_BLOCKS after the preset", value, 32'd1);
    if (errors == errors_before) $display("PASS RECORD_BLOCKS wraps to zero");

    $display("DONE %0d errors", errors);
    $finish;
  end
endmodule
