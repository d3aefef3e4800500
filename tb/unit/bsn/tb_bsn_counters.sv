// The 64-bit BSN across 2^64 and the 32-bit count of blocks since a sync across 2^32
module tb_bsn_counters;
  import lawu_pkg::*;

  localparam logic [63:0] START = 64'hFFFF_FFFF_FFFF_FFFE;
  localparam int BLOCKS = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        reg_strobe = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_hit, reg_ready;
  logic [31:0] reg_rdata;
  logic        bsn_enabled, cond_block_start, cond_sync, set_block_start, set_sync;
  logic [63:0] cond_bsn, set_bsn;

  bsn_source dut (
    .clk(clk), .rst_n(rst_n),
    .reg_strobe(reg_strobe), .reg_cancel(1'b0), .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata), .reg_hit(reg_hit), .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .over_rate(1'b0),
    .bsn_enabled(bsn_enabled), .cond_block_start(cond_block_start), .cond_sync(cond_sync),
    .cond_bsn(cond_bsn), .set_block_start(set_block_start), .set_sync(set_sync),
    .set_bsn(set_bsn)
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
    if (!reg_ready) $fatal(1, "bsn_source did not answer %h", address);
    read_data = reg_rdata;
    @(negedge clk);
  endtask

  logic [31:0] ignored, low, high;
  logic [63:0] wanted;
  int          blocks_seen = 0;
  int          set_blocks_seen = 0;

  // Block numbers and syncs at the conditioning output
  always @(posedge clk) begin
    if (cond_block_start && blocks_seen < BLOCKS) begin
      wanted = START + 64'(blocks_seen);
      if (cond_bsn !== wanted || cond_sync !== (blocks_seen % 2 == 0)) begin
        $display("FAIL block %0d: BSN %h sync %0d, expected %h sync %0d", blocks_seen,
                 cond_bsn, cond_sync, wanted, blocks_seen % 2 == 0);
        errors++;
      end
      blocks_seen++;
    end
    if (set_block_start && set_blocks_seen < BLOCKS) begin
      wanted = START + 64'(set_blocks_seen);
      if (set_bsn !== wanted) begin
        $display("FAIL set block %0d: BSN %h, expected %h", set_blocks_seen, set_bsn, wanted);
        errors++;
      end
      set_blocks_seen++;
    end
  end

  // Blocks after a restart, and those with a sync
  logic counting = 1'b0;
  int   restart_blocks = 0;
  int   syncs [$];

  always @(posedge clk) begin
    if (counting && cond_block_start) begin
      if (cond_sync) syncs.push_back(restart_blocks);
      restart_blocks <= restart_blocks + 1;
    end
  end

  task automatic mid_block(int block);
    while (restart_blocks <= block) @(negedge clk);
    repeat (CYCLES_PER_BLOCK / 2) @(negedge clk);
  endtask

  task automatic expect_syncs(int wanted [$], string text);
    string seen = "";
    foreach (syncs[i]) seen = {seen, $sformatf(" %0d", syncs[i])};
    if (syncs != wanted) begin
      $display("FAIL %s: syncs on blocks%s", text, seen);
      errors++;
    end else begin
      $display("PASS %s: syncs on blocks%s", text, seen);
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    access(1'b1, REG_BSN_INIT_LOW, START[31:0], ignored);
    access(1'b1, REG_BSN_INIT_HIGH, START[63:32], ignored);
    access(1'b1, REG_BSN_SYNC_PERIOD, 32'd2, ignored);
    access(1'b1, REG_BSN_CONTROL, 32'd1, ignored);

    // Third block, BSN 0 after the wrap
    while (blocks_seen < 3) @(negedge clk);
    access(1'b0, REG_BSN_LOW, '0, low);
    access(1'b0, REG_BSN_HIGH, '0, high);
    if ({high, low} !== 64'd0) begin
      $display("FAIL BSN read %h after the wrap, expected 0", {high, low});
      errors++;
    end else begin
      $display("PASS BSN read %h after the wrap", {high, low});
    end

    while (set_blocks_seen < BLOCKS) @(negedge clk);
    if (errors == 0)
      $display("PASS BSN %h to %h at both outputs, sync every second block", START,
               START + 64'(BLOCKS - 1));
    // BSN_SYNC_PERIOD written below the blocks since the last sync gives no sync until
    // their 32-bit count wraps (Interface of lawu-cdr, Block numbers). That takes 2^32
    // blocks, so we deposit the count near its end in mid-block, standing for the blocks in
    // between, on which nothing else depends.
    access(1'b1, REG_BSN_CONTROL, 32'd0, ignored);
    access(1'b1, REG_BSN_SYNC_PERIOD, 32'd6, ignored);
    counting = 1'b1;
    access(1'b1, REG_BSN_CONTROL, 32'd1, ignored);
    mid_block(9);
    access(1'b1, REG_BSN_SYNC_PERIOD, 32'd2, ignored);
    mid_block(30);
    expect_syncs('{0, 6}, "period 2 written three blocks after a sync");
    // 25 blocks since the sync, set to where they would be 2^32 - 28 blocks later
    dut.sync_count = 32'hFFFF_FFFD;
    mid_block(41);
    expect_syncs('{0, 6, 36, 38, 40}, "period 2 after the count wrapped");

    $display("DONE %0d errors", errors);
    $finish;
  end
endmodule
