// Histogram bins and PDJ_SETS at the end of their count, and the latched 38-bit HIST_COUNT sum
module tb_hist_counters;
  import lawu_pkg::*;

  localparam logic [35:0] FULL = '1;
  localparam int CLASS = 3;
  localparam int BIN = 259;
  localparam logic [15:0] RESIDUAL = 16'd100;
  localparam int OTHER_CLASS = 5;
  localparam int OTHER_BIN = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        reg_strobe = 1'b0;
  logic        reg_cancel = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_hit, reg_ready;
  logic [31:0] reg_rdata;
  logic        set_strobe = 1'b0;
  logic        set_ok = 1'b0;
  logic [SLOTS-1:0] slot_cross = '0;
  logic [SLOTS-1:0][3:0] slot_class = '0;
  logic [SLOTS-1:0][RESID_UI_W-1:0] slot_resid_ui = '0;
  logic        set_block_start = 1'b0;
  logic        set_sync = 1'b0;
  logic [63:0] set_bsn = '0;
  logic [SLOTS-1:0] slot_valid = '0;
  logic [SLOTS-1:0][1:0] slot_symbol = '0;
  logic        slip_lsb = 1'b0;

  residual_hist dut (.*);

  int errors = 0;

  task automatic access(input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    reg_address = address;
    reg_write = write;
    reg_wdata = data;
    reg_strobe = 1'b1;
    @(negedge clk);
    reg_strobe = 1'b0;
    for (int wait_cycles = 0; !reg_ready; wait_cycles++) begin
      if (wait_cycles > 10) $fatal(1, "residual_hist did not answer %h", address);
      @(negedge clk);
    end
    read_data = reg_rdata;

    // The sample register block answers a read one cycle after the unit
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int polls = 0; polls < 2000; polls++) begin
      access(1'b0, REG_HIST_STATUS, '0, status);
      if (!status[HIST_STATUS_BUSY_LSB]) return;
    end
    $fatal(1, "histogram stays busy");
  endtask

  // Every bank of the class at the bin, read from the memories after the gate
  function automatic logic [35:0] bank_word(int slot);
    case (slot)
      0: return dut.g_slot[0].u_slot.g_bank[CLASS].u_bank.memory[BIN];
      1: return dut.g_slot[1].u_slot.g_bank[CLASS].u_bank.memory[BIN];
      2: return dut.g_slot[2].u_slot.g_bank[CLASS].u_bank.memory[BIN];
      default: return dut.g_slot[3].u_slot.g_bank[CLASS].u_bank.memory[BIN];
    endcase
  endfunction

  // One-block gate without a symbol history
  task automatic gate_of_one_block(input logic [63:0] first_block);
    logic [31:0] ignored;
    access(1'b1, REG_HIST_BLOCKS, 32'd1, ignored);
    access(1'b1, REG_HIST_CONTROL, 32'(1 << HIST_CONTROL_ARM_LSB), ignored);
    for (int set = 0; set < 3 * CYCLES_PER_BLOCK; set++) begin
      set_strobe = 1'b1;
      set_ok = set % 3 != 2;
      slot_cross = set % 3 == 0 ? '1 : '0;
      set_block_start = set % CYCLES_PER_BLOCK == 0;
      set_sync = set % CYCLES_PER_BLOCK == 0;
      set_bsn = first_block + 64'(set / CYCLES_PER_BLOCK);
      @(negedge clk);
    end
    {set_strobe, set_ok, set_block_start, set_sync, slot_cross} = '0;
    wait_idle();
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] wanted,
                                 input string text);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== wanted) begin
      $display("FAIL %s: %h, expected %h", text, value, wanted);
      errors++;
    end else begin
      $display("PASS %s: %h", text, value);
    end
  endtask

  logic [31:0] ignored, low, high;
  logic [12:0] step_from, address_at_answer;
  logic        ready_seen;
  logic [35:0] start_value [SLOTS];
  logic [35:0] wanted [SLOTS];
  logic [37:0] wanted_sum;

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wait_idle();

    // Start the four banks near their end: two reach it during the gate, one is already
    // there, and one stays below. The banks have no preset port, so the testbench writes
    // the memories directly.
    start_value[0] = FULL - 36'd3;
    start_value[1] = FULL;
    start_value[2] = FULL - 36'd100;
    start_value[3] = FULL - 36'd64;
    dut.g_slot[0].u_slot.g_bank[CLASS].u_bank.memory[BIN] = start_value[0];
    dut.g_slot[1].u_slot.g_bank[CLASS].u_bank.memory[BIN] = start_value[1];
    dut.g_slot[2].u_slot.g_bank[CLASS].u_bank.memory[BIN] = start_value[2];
    dut.g_slot[3].u_slot.g_bank[CLASS].u_bank.memory[BIN] = start_value[3];

    // One-block gate with every slot in the bin in every set
    access(1'b1, REG_HIST_BLOCKS, 32'd1, ignored);
    access(1'b1, REG_HIST_CONTROL, 32'(1 << HIST_CONTROL_ARM_LSB), ignored);
    slot_cross = '1;
    for (int k = 0; k < SLOTS; k++) begin
      slot_class[k] = 4'(CLASS);
      slot_resid_ui[k] = RESIDUAL;
    end
    set_ok = 1'b1;
    for (int set = 0; set < 3 * CYCLES_PER_BLOCK; set++) begin
      set_strobe = 1'b1;
      set_block_start = set % CYCLES_PER_BLOCK == 0;
      set_sync = set % CYCLES_PER_BLOCK == 0;
      set_bsn = 64'(set / CYCLES_PER_BLOCK);
      @(negedge clk);
    end
    {set_strobe, set_block_start, set_sync, slot_cross} = '0;
    wait_idle();

    wanted_sum = '0;
    for (int k = 0; k < SLOTS; k++) begin
      wanted[k] = FULL - start_value[k] < 36'(CYCLES_PER_BLOCK) ? FULL
                                                                 : start_value[k] + 36'(CYCLES_PER_BLOCK);
      wanted_sum += 38'(wanted[k]);
      if (bank_word(k) !== wanted[k]) begin
        $display("FAIL bank of slot %0d holds %h, expected %h", k, bank_word(k), wanted[k]);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS bins stop at %h (slots 0 and 1), slots 2 and 3 end at %h and %h", FULL,
               wanted[2], wanted[3]);

    access(1'b1, REG_HIST_ADDR, 32'(CLASS << HIST_ADDR_CLASS_LSB | BIN), ignored);
    access(1'b0, REG_HIST_COUNT_LOW, '0, low);
    access(1'b0, REG_HIST_COUNT_HIGH, '0, high);
    if ({high[5:0], low} !== wanted_sum || high[31:6] != '0) begin
      $display("FAIL HIST_COUNT read %h %h, expected %h", high, low, wanted_sum);
      errors++;
    end else begin
      $display("PASS HIST_COUNT read %h", {high[5:0], low});
    end

    // HIST_ADDR written between the LOW and the HIGH read
    for (int slot = 0; slot < SLOTS; slot++) start_value[slot] = 36'h1_0000_0005;
    dut.g_slot[0].u_slot.g_bank[OTHER_CLASS].u_bank.memory[OTHER_BIN] = start_value[0];
    dut.g_slot[1].u_slot.g_bank[OTHER_CLASS].u_bank.memory[OTHER_BIN] = start_value[1];
    dut.g_slot[2].u_slot.g_bank[OTHER_CLASS].u_bank.memory[OTHER_BIN] = start_value[2];
    dut.g_slot[3].u_slot.g_bank[OTHER_CLASS].u_bank.memory[OTHER_BIN] = start_value[3];
    access(1'b1, REG_HIST_ADDR, 32'(CLASS << HIST_ADDR_CLASS_LSB | BIN), ignored);
    access(1'b0, REG_HIST_COUNT_LOW, '0, low);
    access(1'b1, REG_HIST_ADDR, 32'(OTHER_CLASS << HIST_ADDR_CLASS_LSB | OTHER_BIN), ignored);
    expect_register(REG_HIST_COUNT_HIGH, 32'(wanted_sum[37:32]), "HIST_COUNT_HIGH latched");
    expect_register(REG_HIST_ADDR, 32'(OTHER_CLASS << HIST_ADDR_CLASS_LSB | OTHER_BIN + 1),
                    "HIST_ADDR stepped from the written address");
    access(1'b1, REG_HIST_ADDR, 32'(OTHER_CLASS << HIST_ADDR_CLASS_LSB | OTHER_BIN), ignored);
    expect_register(REG_HIST_COUNT_LOW, 32'h0000_0014, "HIST_COUNT_LOW of the other bin");
    access(1'b1, REG_HIST_ADDR, 32'(CLASS << HIST_ADDR_CLASS_LSB | BIN), ignored);
    expect_register(REG_HIST_COUNT_HIGH, 32'h4, "HIST_COUNT_HIGH of the other bin latched");
    expect_register(REG_HIST_ADDR, 32'(CLASS << HIST_ADDR_CLASS_LSB | BIN + 1),
                    "HIST_ADDR stepped back in the first class");

    // The step of a HIST_COUNT_HIGH read lands in the edge in which the sample register block
    // answers, one cycle after the unit's ready cycle
    step_from = dut.read_address;
    reg_address = REG_HIST_COUNT_HIGH;
    reg_write = 1'b0;
    reg_strobe = 1'b1;
    @(negedge clk);
    reg_strobe = 1'b0;
    ready_seen = reg_ready;
    @(negedge clk);
    address_at_answer = dut.read_address;
    @(negedge clk);
    if (!ready_seen || address_at_answer !== step_from || dut.read_address !== step_from + 13'd1) begin
      $display("FAIL HIST_ADDR step edge: ready %b, %h in the answer cycle, %h after it, from %h",
               ready_seen, address_at_answer, dut.read_address, step_from);
      errors++;
    end else begin
      $display("PASS HIST_ADDR stepped in the answer edge: %h", dut.read_address);
    end

    // PDJ_SETS stops at 2^32 - 1 (Specification of lawu-cdr, Field upgrade, Registers).
    // Gate sets at 80 MHz take 54 s to get there, so we deposit a count 64 short of the end
    // while the unit is idle, when no logic writes it.
    access(1'b1, REG_HIST_CONTROL, 32'(1 << HIST_CONTROL_CLEAR_LSB), ignored);
    wait_idle();
    expect_register(REG_PDJ_SETS, 32'd0, "PDJ_SETS after a clear");
    dut.pdj_sets = 32'hFFFF_FFFF - 32'(CYCLES_PER_BLOCK);
    expect_register(REG_PDJ_SETS, 32'hFFFF_FFBF, "PDJ_SETS deposited");
    gate_of_one_block(64'd10);
    expect_register(REG_PDJ_SETS, 32'hFFFF_FFFF, "PDJ_SETS after a gate of 64 sets");
    gate_of_one_block(64'd20);
    expect_register(REG_PDJ_SETS, 32'hFFFF_FFFF, "PDJ_SETS after a second gate");
    expect_register(REG_PDJ_STATUS, 32'd0, "PDJ_STATUS at the end of PDJ_SETS");
    access(1'b1, REG_HIST_CONTROL, 32'(1 << HIST_CONTROL_CLEAR_LSB), ignored);
    wait_idle();
    gate_of_one_block(64'd30);
    expect_register(REG_PDJ_SETS, 32'(CYCLES_PER_BLOCK), "PDJ_SETS after a clear and a gate");

    $display("DONE %0d errors", errors);
    $finish;
  end
endmodule
