// Two 256 Mbit x16 SDR SDRAMs on one 32-bit bus, with storage and command timing checks
`timescale 1ps/1ps
// The model keeps its state in blocking variables updated once per SDRAM clock edge.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module sdram_model #(
  // Assumed figures of a typical 133 MHz part
  parameter longint T_RCD_PS       = 20_000,
  parameter longint T_RP_PS        = 20_000,
  parameter longint T_RAS_PS       = 44_000,
  parameter longint T_RC_PS        = 66_000,
  parameter longint T_RFC_PS       = 66_000,
  parameter longint T_WR_PS        = 15_000,
  parameter longint T_RRD_PS       = 15_000,
  parameter int     T_MRD_CYCLES   = 2,
  parameter longint POWER_UP_PS    = 100_000_000,
  parameter longint REFRESH_GAP_PS = 7_812_500,
  parameter longint RETENTION_PS   = 64'd64_000_000_000,
  parameter logic [12:0] MODE_WORD = 13'h033,

  // Read word window at the FPGA's input registers, from the SDRAM edge at which the word is
  // due. Start: ODDRX1F 2.93 + tAC 5.4 + trace 0.6 + pin 0.97 ns after the edge before it.
  // End: ODDRX1F 2.56 + tOH 2.7 + trace 0.2 + pin 0.92 ns after its own edge.
  parameter int     READ_VALID_FROM_PS = 2_400,
  parameter int     READ_VALID_TO_PS   = 6_380
) (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_addr,
  input  logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int BANKS = 4;
  localparam int ROWS = 8192;
  localparam int CAS_LATENCY = 3;
  localparam int BURST = 8;
  localparam int LAST_READ_EDGE = CAS_LATENCY + BURST - 1;

  // Check numbers
  localparam int CHECK_TRCD        = 0;
  localparam int CHECK_TRP         = 1;
  localparam int CHECK_TRAS        = 2;
  localparam int CHECK_TRC         = 3;
  localparam int CHECK_TRFC        = 4;
  localparam int CHECK_TWR         = 5;
  localparam int CHECK_TMRD        = 6;
  localparam int CHECK_TRRD        = 7;
  localparam int CHECK_MODE        = 8;
  localparam int CHECK_CAS_LATENCY = 9;
  localparam int CHECK_BURST       = 10;
  localparam int CHECK_REFRESH_GAP = 11;
  localparam int CHECK_RETENTION   = 12;
  localparam int CHECK_POWER_UP    = 13;
  localparam int CHECK_INIT_ORDER  = 14;
  localparam int CHECK_BANK_STATE  = 15;
  localparam int CHECK_UNSUPPORTED = 16;
  localparam int CHECKS            = 17;

  function automatic string check_name(input int check);
    case (check)
      CHECK_TRCD:        return "tRCD";
      CHECK_TRP:         return "tRP";
      CHECK_TRAS:        return "tRAS";
      CHECK_TRC:         return "tRC";
      CHECK_TRFC:        return "tRFC";
      CHECK_TWR:         return "tWR";
      CHECK_TMRD:        return "tMRD";
      CHECK_TRRD:        return "tRRD";
      CHECK_MODE:        return "mode";
      CHECK_CAS_LATENCY: return "CAS latency";
      CHECK_BURST:       return "burst";
      CHECK_REFRESH_GAP: return "refresh interval";
      CHECK_RETENTION:   return "retention";
      CHECK_POWER_UP:    return "power-up wait";
      CHECK_INIT_ORDER:  return "init order";
      CHECK_BANK_STATE:  return "bank state";
      default:           return "unsupported";
    endcase
  endfunction

  // Storage, indexed {row, bank, column}, which is the record's word address under the
  // controller's map. A testbench may read and write it directly.
  logic [31:0] memory [0:(1 << 24) - 1];

  // Results for the testbench
  int     errors = 0;
  int     violations [CHECKS];
  int     quiet = 0;
  int     trace = 0;
  int     read_shift_ps = 0;
  longint retention_ps = RETENTION_PS;
  longint refresh_gap_ps = REFRESH_GAP_PS;

  // Statistics
  longint edges = 0;
  longint busy_cycles = 0;
  longint write_beats = 0;
  longint read_beats = 0;
  longint refreshes = 0;
  longint activates = 0;
  longint longest_refresh_gap_ps = 0;
  longint initializations = 0;

  // Command decode
  typedef enum logic [2:0] {
    COMMAND_LOAD_MODE = 3'b000,
    COMMAND_REFRESH   = 3'b001,
    COMMAND_PRECHARGE = 3'b010,
    COMMAND_ACTIVE    = 3'b011,
    COMMAND_WRITE     = 3'b100,
    COMMAND_READ      = 3'b101,
    COMMAND_TERMINATE = 3'b110,
    COMMAND_NOP       = 3'b111
  } command_t;

  // Initialization
  typedef enum int {INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_READY} init_t;
  init_t  init_state;
  longint quiet_since;
  longint refreshes_in_init;

  // Bank state
  logic   bank_open [BANKS];
  int     bank_row [BANKS];
  longint activate_at [BANKS];
  longint precharge_at [BANKS];
  longint write_end_at [BANKS];
  longint last_activate_at;
  longint refresh_at;
  longint mode_edge;
  longint previous_refresh_at;
  logic   gap_restart;
  int     refresh_row;
  longint row_refreshed_at [ROWS];

  // Bursts
  logic   write_active;
  int     write_beat;
  int     write_bank;
  int     write_row;
  int     write_column;
  longint read_edge;
  longint read_last_edge;
  longint busy_until;
  longint period_ps;
  longint last_edge_at;

  // Read words due at future edges, by edge number modulo 16
  logic        due_valid [16];
  logic [31:0] due_word [16];
  logic [3:0]  dqm_seen [16];

  // Data bus
  logic        dq_drive = 1'b0;
  logic [31:0] dq_value = '0;
  assign sdram_dq = dq_drive ? dq_value : 32'hzzzz_zzzz;

  function automatic int word_index(input int bank, input int row, input int column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  task automatic violation(input int check, input string text);
    violations[check]++;
    errors++;
    if (quiet == 0)
      $display("ERROR sdram_model %0t: %s: %s", $time, check_name(check), text);
  endtask

  // Power-off state, also used by testbenches to start a fresh device
  task automatic restart();
    init_state = INIT_WAIT;
    quiet_since = -1;
    refreshes_in_init = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = 0;
      activate_at[bank] = -1_000_000_000;
      precharge_at[bank] = -1_000_000_000;
      write_end_at[bank] = -1_000_000_000;
    end
    last_activate_at = -1_000_000_000;
    refresh_at = -1_000_000_000;
    mode_edge = -1_000_000;
    previous_refresh_at = -1;
    gap_restart = 1'b1;
    refresh_row = 0;
    write_active = 1'b0;
    read_edge = -1_000_000;
    read_last_edge = -1_000_000;
    busy_until = 0;
    period_ps = 7_500;
    last_edge_at = -1;
    for (int slot = 0; slot < 16; slot++) begin
      due_valid[slot] = 1'b0;
      due_word[slot] = '0;
      dqm_seen[slot] = '0;
    end
  endtask

  task automatic clear_results();
    errors = 0;
    for (int check = 0; check < CHECKS; check++) violations[check] = 0;
    edges = 0;
    busy_cycles = 0;
    write_beats = 0;
    read_beats = 0;
    refreshes = 0;
    activates = 0;
    longest_refresh_gap_ps = 0;
    initializations = 0;
  endtask

  initial begin
    restart();
    clear_results();
    if ($test$plusargs("sdram_trace")) trace = 1;
    void'($value$plusargs("sdram_read_shift_ps=%d", read_shift_ps));
  end

  function automatic longint cycles_of(input longint ps);
    return (ps + period_ps - 1) / period_ps;
  endfunction

  task automatic mark_busy(input longint cycles);
    if (edges + cycles > busy_until) busy_until = edges + cycles;
  endtask

  // Timing of a command that needs the device quiet after REFRESH and LOAD MODE
  task automatic check_settled(input longint now, input string what);
    if (now - refresh_at < T_RFC_PS)
      violation(CHECK_TRFC, $sformatf("%s %0d ps after REFRESH", what, now - refresh_at));
    if (edges - mode_edge < longint'(T_MRD_CYCLES))
      violation(CHECK_TMRD, $sformatf("%s %0d cycles after LOAD MODE", what, edges - mode_edge));
  endtask

  task automatic check_all_idle(input string what);
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_open[bank]) violation(CHECK_BANK_STATE, $sformatf("%s with bank %0d open", what, bank));
  endtask

  task automatic check_precharged(input longint now, input string what);
    for (int bank = 0; bank < BANKS; bank++)
      if (now - precharge_at[bank] < T_RP_PS)
        violation(CHECK_TRP, $sformatf("%s %0d ps after PRECHARGE of bank %0d", what,
                                       now - precharge_at[bank], bank));
  endtask

  // A burst ends after its eight words, and a PRECHARGE may come CAS latency - 1 cycles
  // before the last read word, so every command that can cut a burst waits 8 cycles.
  task automatic end_bursts_for(input string what, input int bank, input logic all_banks);
    if (write_active && (all_banks || write_bank == bank))
      violation(CHECK_BURST, $sformatf("%s cuts a write burst at beat %0d", what, write_beat));
    if (edges < read_edge + longint'(BURST))
      violation(CHECK_BURST, $sformatf("%s cuts a read burst %0d cycles after READ", what,
                                       edges - read_edge));
  endtask

  task automatic precharge_bank(input longint now, input int bank);
    if (bank_open[bank]) begin
      if (now - activate_at[bank] < T_RAS_PS)
        violation(CHECK_TRAS, $sformatf("PRECHARGE of bank %0d %0d ps after ACTIVE", bank,
                                        now - activate_at[bank]));
      if (now - write_end_at[bank] < T_WR_PS)
        violation(CHECK_TWR, $sformatf("PRECHARGE of bank %0d %0d ps after the last write beat",
                                       bank, now - write_end_at[bank]));
      precharge_at[bank] = now;
    end
    bank_open[bank] = 1'b0;
  endtask

  // Write beats of the burst in progress, taken at the edge with the command and after it
  task automatic write_beat_now(input longint now);
    int column;
    logic [31:0] word;
    logic [31:0] data;
    column = (write_column & ~7) | ((write_column + write_beat) & 7);
    data = sdram_dq;
    word = memory[word_index(write_bank, write_row, column)];
    for (int lane = 0; lane < 4; lane++)
      if (!sdram_dqm[lane]) word[lane * 8 +: 8] = data[lane * 8 +: 8];
    memory[word_index(write_bank, write_row, column)] = word;
    write_end_at[write_bank] = now;
    write_beats++;
    write_beat++;
    if (write_beat == BURST) write_active = 1'b0;
  endtask

  task automatic start_read(input int bank, input int column);
    for (int beat = 0; beat < BURST; beat++) begin
      automatic int ahead = CAS_LATENCY + beat;
      automatic logic [3:0] slot = 4'((edges + longint'(ahead)) % 16);
      automatic int beat_column = (column & ~7) | ((column + beat) & 7);
      due_valid[slot] = 1'b1;
      due_word[slot] = memory[word_index(bank, bank_row[bank], beat_column)];
    end
    read_edge = edges;
    read_last_edge = edges + longint'(LAST_READ_EDGE);
  endtask

  // Command at one SDRAM edge
  task automatic take_command(input longint now);
    command_t command;
    int bank;
    int row;
    int column;
    command = command_t'({sdram_ras_n, sdram_cas_n, sdram_we_n});
    if (sdram_cs_n) command = COMMAND_NOP;
    bank = int'(sdram_ba);
    row = int'(sdram_addr);
    column = int'(sdram_addr[8:0]);
    if (trace != 0 && command != COMMAND_NOP)
      $display("sdram_model %0t: %s bank %0d address %h", $time, command.name(), bank, sdram_addr);

    // Power-up wait and the quiet time that starts a new initialization
    if (!sdram_cke) begin
      if (init_state == INIT_WAIT) quiet_since = -1;
      else violation(CHECK_UNSUPPORTED, "clock enable low (power-down and self refresh)");
      return;
    end
    if (command == COMMAND_NOP) begin
      if (quiet_since < 0) quiet_since = now;
      return;
    end
    if (quiet_since >= 0 && init_state == INIT_READY && now - quiet_since >= POWER_UP_PS) begin
      init_state = INIT_PRECHARGE;
      refreshes_in_init = 0;
      gap_restart = 1'b1;
    end
    if (init_state == INIT_WAIT) begin
      if (quiet_since < 0 || now - quiet_since < POWER_UP_PS)
        violation(CHECK_POWER_UP, $sformatf("command %s after %0d ps of inhibit", command.name(),
                                            quiet_since < 0 ? 0 : now - quiet_since));
      init_state = INIT_PRECHARGE;
      refreshes_in_init = 0;
      for (int each = 0; each < ROWS; each++) row_refreshed_at[each] = now;
    end
    quiet_since = -1;

    // Initialization order: precharge all, two refreshes, mode
    if (init_state != INIT_READY) begin
      case (command)
        COMMAND_PRECHARGE:
          if (sdram_addr[10] && init_state == INIT_PRECHARGE) init_state = INIT_REFRESH;
        COMMAND_REFRESH: begin
          if (init_state == INIT_PRECHARGE)
            violation(CHECK_INIT_ORDER, "REFRESH before PRECHARGE all");
          refreshes_in_init++;
          if (refreshes_in_init >= 2) init_state = INIT_MODE;
        end
        COMMAND_LOAD_MODE: begin
          if (init_state != INIT_MODE)
            violation(CHECK_INIT_ORDER, $sformatf("LOAD MODE after %0d refreshes", refreshes_in_init));
          init_state = INIT_READY;
          initializations++;
        end
        default:
          violation(CHECK_INIT_ORDER, $sformatf("%s before initialization", command.name()));
      endcase
    end

    case (command)
      COMMAND_ACTIVE: begin
        check_settled(now, "ACTIVE");
        if (bank_open[bank])
          violation(CHECK_BANK_STATE, $sformatf("ACTIVE of open bank %0d", bank));
        if (now - precharge_at[bank] < T_RP_PS)
          violation(CHECK_TRP, $sformatf("ACTIVE %0d ps after PRECHARGE of bank %0d",
                                         now - precharge_at[bank], bank));
        if (now - activate_at[bank] < T_RC_PS)
          violation(CHECK_TRC, $sformatf("ACTIVE %0d ps after ACTIVE of bank %0d",
                                         now - activate_at[bank], bank));
        if (now - last_activate_at < T_RRD_PS)
          violation(CHECK_TRRD, $sformatf("ACTIVE %0d ps after ACTIVE of another bank",
                                          now - last_activate_at));
        bank_open[bank] = 1'b1;
        bank_row[bank] = row;
        activate_at[bank] = now;
        last_activate_at = now;
        activates++;
        mark_busy(cycles_of(T_RCD_PS));
      end

      COMMAND_READ, COMMAND_WRITE: begin
        automatic string what = command == COMMAND_READ ? "READ" : "WRITE";
        check_settled(now, what);
        if (sdram_addr[10])
          violation(CHECK_UNSUPPORTED, $sformatf("%s with auto precharge", what));
        if (!bank_open[bank])
          violation(CHECK_BANK_STATE, $sformatf("%s of idle bank %0d", what, bank));
        else if (now - activate_at[bank] < T_RCD_PS)
          violation(CHECK_TRCD, $sformatf("%s %0d ps after ACTIVE of bank %0d", what,
                                          now - activate_at[bank], bank));
        end_bursts_for(what, bank, 1'b1);
        if (command == COMMAND_WRITE && edges <= read_last_edge)
          violation(CHECK_CAS_LATENCY, $sformatf("WRITE data meet read data %0d cycles ahead",
                                                 read_last_edge - edges + 1));
        if (command == COMMAND_WRITE) begin
          for (int later = 0; later < 16; later++)
            due_valid[4'((edges + longint'(later)) % 16)] = 1'b0;
          read_edge = -1_000_000;
          read_last_edge = -1_000_000;
        end
        mark_busy(longint'(BURST));
        if (bank_open[bank]) begin
          if (command == COMMAND_READ) begin
            start_read(bank, column);
          end else begin
            write_active = 1'b1;
            write_beat = 0;
            write_bank = bank;
            write_row = bank_row[bank];
            write_column = column;
          end
        end
      end

      COMMAND_PRECHARGE: begin
        check_settled(now, "PRECHARGE");
        end_bursts_for("PRECHARGE", bank, sdram_addr[10]);
        if (write_active && (sdram_addr[10] || write_bank == bank)) write_active = 1'b0;
        if (sdram_addr[10]) begin
          for (int each = 0; each < BANKS; each++) precharge_bank(now, each);
        end else begin
          precharge_bank(now, bank);
        end
        mark_busy(cycles_of(T_RP_PS));
      end

      COMMAND_REFRESH: begin
        check_settled(now, "REFRESH");
        check_all_idle("REFRESH");
        check_precharged(now, "REFRESH");
        if (previous_refresh_at >= 0 && !gap_restart) begin
          if (now - previous_refresh_at > longest_refresh_gap_ps)
            longest_refresh_gap_ps = now - previous_refresh_at;
          if (now - previous_refresh_at > refresh_gap_ps)
            violation(CHECK_REFRESH_GAP, $sformatf("%0d ps since the previous REFRESH",
                                                   now - previous_refresh_at));
        end
        gap_restart = 1'b0;
        previous_refresh_at = now;
        if (now - row_refreshed_at[refresh_row] > retention_ps)
          violation(CHECK_RETENTION, $sformatf("row %0d refreshed %0d ps after the previous time",
                                               refresh_row, now - row_refreshed_at[refresh_row]));
        row_refreshed_at[refresh_row] = now;
        refresh_row = (refresh_row + 1) % ROWS;
        refresh_at = now;
        refreshes++;
        mark_busy(cycles_of(T_RFC_PS));
      end

      COMMAND_LOAD_MODE: begin
        check_settled(now, "LOAD MODE");
        check_all_idle("LOAD MODE");
        check_precharged(now, "LOAD MODE");
        if (sdram_ba != 2'b00 || sdram_addr != MODE_WORD)
          violation(CHECK_MODE, $sformatf("mode word %h bank %0d, burst of 8 with CAS latency 3 is %h",
                                          sdram_addr, sdram_ba, MODE_WORD));
        mode_edge = edges;
        mark_busy(longint'(T_MRD_CYCLES));
      end

      default:
        violation(CHECK_UNSUPPORTED, "BURST TERMINATE");
    endcase
  endtask

  // Retention of the next row to refresh, which is always the oldest
  task automatic check_retention(input longint now);
    if (init_state == INIT_WAIT) return;
    if (now - row_refreshed_at[refresh_row] > retention_ps) begin
      violation(CHECK_RETENTION, $sformatf("row %0d unrefreshed for %0d ps", refresh_row,
                                           now - row_refreshed_at[refresh_row]));
      row_refreshed_at[refresh_row] = now;
    end
  endtask

  // Read words leave in a window after their edge and the bus carries their inverse around
  // it, so a capture in the wrong cycle gets wrong data.
  // The window can be shifted at run time, so its delays are not constants
  /* verilator lint_off ZERODLY */
  task automatic drive_read_word(input longint edge_number);
    automatic logic [3:0] slot = 4'(edge_number % 16);
    automatic logic [3:0] next_slot = 4'((edge_number + 1) % 16);
    automatic logic word_due = due_valid[slot];
    automatic logic next_due = due_valid[next_slot];
    automatic logic [31:0] word = due_word[slot];
    automatic logic [31:0] next_word = due_word[next_slot];
    automatic logic [3:0] mask = dqm_seen[int'((edge_number - 2) % 16)];
    due_valid[slot] = 1'b0;
    if (word_due) begin
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane]) word[lane * 8 +: 8] = ~word[lane * 8 +: 8];
      read_beats++;
      fork
        begin
          #(READ_VALID_FROM_PS + read_shift_ps);
          dq_value = word;
          dq_drive = 1'b1;
        end
      join_none
    end
    if (word_due || next_due) begin
      fork
        begin
          #(READ_VALID_TO_PS + read_shift_ps);
          dq_value = ~next_word;
          dq_drive = next_due;
        end
      join_none
    end
  endtask
  /* verilator lint_on ZERODLY */

  always @(posedge sdram_clk) begin
    longint now;
    now = longint'($time);
    if (last_edge_at >= 0) period_ps = now - last_edge_at;
    last_edge_at = now;
    dqm_seen[int'(edges % 16)] = sdram_dqm;

    take_command(now);
    if (write_active) write_beat_now(now);
    check_retention(now);
    drive_read_word(edges);

    if (edges < busy_until) busy_cycles++;
    edges++;
  end

  final begin
    if (errors != 0) $display("sdram_model: %0d timing errors", errors);
  end

endmodule
