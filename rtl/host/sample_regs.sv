// clk_sample register block, at the sink end of the register handshake
//
// Each request is latched, read through two register stages and answered a few clk_sample
// cycles later. A write is applied in the same edge that answers it, so the ADC clock cannot
// stop between the two. While the sink end of the handshake is in reset, the request still
// open is dropped unapplied, here and in the units through unit_cancel. The per-lane and
// per-class settings are read back from a RAM copy written beside the output registers,
// which is refilled with the reset values after every reset.
// Requests in the unit range go out on the unit port. A unit's write is answered in its
// ready cycle and a unit's read one cycle later, from a register.
module sample_regs
  import lawu_pkg::*, host_pkg::*;
#(
  parameter int TABLE_READ_CYCLES = 4,
  parameter int UNIT_TIMEOUT_CYCLES = 64,
  parameter int RUN_COPIES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // handshake sink end
  input  logic                      request_enable,
  input  logic                      request_valid,
  input  logic [BUS_REQUEST_W-1:0]  request,
  output logic                      answer,
  output logic [BUS_RESPONSE_W-1:0] response,

  // register slave ports of the clk_sample units
  output logic                      unit_strobe,
  output logic                      unit_cancel,
  output logic                      unit_write,
  output logic [15:0]               unit_address,
  output logic [31:0]               unit_wdata,
  input  logic                      unit_hit,
  input  logic                      unit_ready,
  input  logic [31:0]               unit_rdata,

  // loop_nco, one copy of run per group of loads
  output logic [RUN_COPIES-1:0]     run,
  output logic [31:0]               p_init,
  output logic [31:0]               b_init,
  output logic [15:0]               phase_gain,
  output logic [15:0]               freq_gain,
  output logic [15:0]               ramp_gain,
  input  logic [33:0]               nco_b,
  input  logic [31:0]               nco_p,
  input  logic [31:0]               nco_r,
  input  logic [31:0]               slip_count,
  input  logic [31:0]               defer_count,
  input  logic                      over_rate,
  input  logic                      holding,
  input  logic                      bnd_run,

  // lane_array
  output logic [3:0]                level_shift,
  output logic [3:0][15:0]          level_init,
  input  logic                      set_strobe,
  input  logic [3:0]                slot_cross,
  input  logic [3:0]                slot_miss,
  input  logic [15:0][3:0][15:0]    level,

  // phase_detector
  output logic [11:0][3:0]          class_weight,

  // conditioning
  output logic [15:0][7:0]          lane_offset,
  output logic [15:0][15:0]         lane_gain,
  output logic                      table_enable,
  output logic                      table_enable_next,
  output logic                      table_write,
  output logic [9:0]                table_addr,
  output logic [7:0]                table_wdata,
  input  logic [7:0]                table_rdata,
  output logic                      sum_start,
  output logic [15:0]               sum_interval,
  input  logic                      sum_done,
  input  logic [15:0][31:0]         mean_sum,
  input  logic [15:0][47:0]         power_sum
);

  localparam logic [15:0] UNIT_FIRST = 16'h1200;
  localparam logic [15:0] UNIT_LAST  = 16'h12FF;

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    SELECT,
    TABLE_WAIT,
    UNIT_ASK,
    UNIT_WAIT,
    ANSWER
  } state_t;

  typedef enum logic [3:0] {
    GROUP_NONE,
    GROUP_SINGLE,
    GROUP_LEVEL_INIT,
    GROUP_CLASS_WEIGHT,
    GROUP_LANE_OFFSET,
    GROUP_LANE_GAIN,
    GROUP_MEAN_SUM,
    GROUP_POWER_LOW,
    GROUP_POWER_HIGH,
    GROUP_LEVEL,
    GROUP_TABLE,
    GROUP_UNIT
  } group_t;

  state_t      state;
  group_t      group, group_q;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic [31:0] single_value, array_value;
  logic [31:0] cross_count, miss_count;
  logic        bnd_run_last;
  logic [2:0]  table_count;
  logic [5:0]  unit_count;
  logic        unit_missing;
  logic [1:0]  unused_nco_b;

  // NCO_B reads B >>> 2 so that positions up to 16.2 do not wrap
  assign unused_nco_b = nco_b[1:0];

  function automatic logic in_array(input logic [15:0] value, input logic [15:0] base,
                                    input logic [15:0] count);
    return value >= base && value < base + count;
  endfunction

  function automatic logic [2:0] popcount4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Address groups
  always_comb begin
    group = GROUP_NONE;
    case (address)
      REG_LOOP_CONTROL, REG_P_INIT, REG_B_INIT, REG_PHASE_GAIN, REG_FREQ_GAIN,
      REG_RAMP_GAIN, REG_LEVEL_SHIFT, REG_NCO_P, REG_NCO_B, REG_NCO_R, REG_SLIP_COUNT,
      REG_DEFER_COUNT, REG_CROSS_COUNT, REG_MISS_COUNT, REG_NCO_STATUS,
      REG_TABLE_CONTROL, REG_SUM_INTERVAL, REG_SUM_CONTROL:
        group = GROUP_SINGLE;
      default: begin
        if (in_array(address, REG_LEVEL_INIT, 16'(REG_LEVEL_INIT_COUNT)))
          group = GROUP_LEVEL_INIT;
        else if (in_array(address, REG_CLASS_WEIGHT, 16'(REG_CLASS_WEIGHT_COUNT)))
          group = GROUP_CLASS_WEIGHT;
        else if (in_array(address, REG_LANE_OFFSET, 16'(REG_LANE_OFFSET_COUNT)))
          group = GROUP_LANE_OFFSET;
        else if (in_array(address, REG_LANE_GAIN, 16'(REG_LANE_GAIN_COUNT)))
          group = GROUP_LANE_GAIN;
        else if (in_array(address, REG_MEAN_SUM, 16'(REG_MEAN_SUM_COUNT)))
          group = GROUP_MEAN_SUM;
        else if (in_array(address, REG_POWER_SUM_LOW, 16'(REG_POWER_SUM_LOW_COUNT)))
          group = GROUP_POWER_LOW;
        else if (in_array(address, REG_POWER_SUM_HIGH, 16'(REG_POWER_SUM_HIGH_COUNT)))
          group = GROUP_POWER_HIGH;
        else if (in_array(address, REG_LEVEL, 16'(REG_LEVEL_COUNT)))
          group = GROUP_LEVEL;
        else if (in_array(address, REG_TABLE, 16'(REG_TABLE_COUNT)))
          group = GROUP_TABLE;
        else if (address >= UNIT_FIRST && address <= UNIT_LAST)
          group = GROUP_UNIT;
      end
    endcase
  end

  // Unit addresses
  // The unit ranges are decoded here as the units decode them, from the register map, and
  // registered. The units sit across the die, so their own hit signals would put two long
  // routes and the state logic into one clk_sample cycle. The testbench checks that both
  // decodes agree on every unit request.
  function automatic logic unit_decodes(input logic [15:0] value);
    return (value >= REG_BSN_CONTROL && value <= REG_OVER_RATE_BSN_HIGH) ||
           (value >= REG_RECORD_CONTROL && value <= REG_RECORD_TRIGGER_BSN_HIGH) ||
           (value >= REG_HIST_CONTROL && value <= REG_PDJ_COUNT) ||
           (value >= REG_PROFILE_CONTROL && value <= REG_PROFILE_DATA_HIGH) ||
           (value >= REG_LOCK_WINDOW && value <= REG_LOSS_BSN_HIGH);
  endfunction

  logic unit_decoded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) unit_decoded <= 1'b0;
    else        unit_decoded <= unit_decodes(address);
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (state == UNIT_ASK && unit_hit != unit_decoded)
      $error("sample_regs: address %h decoded as a unit %0b, the units hit %0b",
             address, unit_decoded, unit_hit);
`else
  logic unused_unit_hit;
  assign unused_unit_hit = unit_hit;
`endif

  // The group again a cycle later, for the answer and the write. The address stays from PICK
  // to the answer, so group_q is settled from SELECT on, and the range compares reach no
  // path to the handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) group_q <= GROUP_NONE;
    else        group_q <= group;
  end

  // The handshake reset comes while the ADC clock is stopped, and the first edges after the
  // return still see it. Whatever state the request was left in, nothing of it may take
  // effect in those edges, because the bus master has answered it CLOCK_ABSENT.
  logic apply_write;

  assign apply_write = state == ANSWER && write && request_enable;
  assign unit_cancel = !request_enable;

  // Answer, together with any write. A unit's write is answered straight through in its
  // ready cycle, so that a unit applying it in that edge is answered in the same edge. A
  // unit's read data are registered before the answer, because the units sit across the
  // device from the handshake, and a read's address step in a unit waits for that answer.
  logic unit_answer;

  assign unit_answer = state == UNIT_WAIT && unit_ready && write;
  assign answer = state == ANSWER || unit_answer;

  always_comb begin
    if (unit_answer)                                  response = {1'b0, 32'd0};
    else if (group_q == GROUP_NONE || unit_missing)   response = {1'b1, 32'd0};
    else if (write)                                   response = {1'b0, 32'd0};
    else if (group_q == GROUP_TABLE)                  response = {1'b0, 24'd0, table_rdata};
    else                                              response = {1'b0, array_value};
  end

  // RAM copy of the lane and class settings. The copy is refilled with the reset values in
  // the 16 cycles after a reset, and a request taken meanwhile waits in PICK.
  logic [3:0]  fill_index;
  logic        filling;
  logic        copy_write;
  logic [3:0]  copy_index;
  logic [3:0]  weight_data;
  logic [7:0]  offset_data;
  logic [15:0] gain_data;
  logic [3:0]  weight_memory [16];
  logic [7:0]  offset_memory [16];
  logic [15:0] gain_memory [16];

  function automatic logic [3:0] reset_weight(input logic [3:0] index);
    for (int class_index = 0; class_index < CLASSES; class_index++)
      if (index == 4'(class_index)) return RST_CLASS_WEIGHT[32 * class_index +: 4];
    return 4'd0;
  endfunction

  assign copy_index  = filling ? fill_index : address[3:0];
  assign weight_data = filling ? reset_weight(fill_index) : wdata[3:0];
  assign offset_data = filling ? RST_LANE_OFFSET[7:0] : wdata[7:0];
  assign gain_data   = filling ? RST_LANE_GAIN[15:0] : wdata[15:0];
  assign copy_write  = apply_write;

  always_ff @(posedge clk) begin
    if (filling || (copy_write && group_q == GROUP_CLASS_WEIGHT)) weight_memory[copy_index] <= weight_data;
    if (filling || (copy_write && group_q == GROUP_LANE_OFFSET))  offset_memory[copy_index] <= offset_data;
    if (filling || (copy_write && group_q == GROUP_LANE_GAIN))    gain_memory[copy_index]   <= gain_data;
  end

  // TABLE_CONTROL.enable as the next edge leaves it, which the table generator needs a cycle
  // early to read its block ahead
  logic table_control_answer;

  assign table_enable_next = table_control_answer && request_enable
                             ? wdata[TABLE_CONTROL_ENABLE_LSB] : table_enable;

  // Requests and writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      write        <= 1'b0;
      address      <= '0;
      wdata        <= '0;
      table_count  <= '0;
      unit_count   <= '0;
      unit_missing <= 1'b0;
      unit_strobe  <= 1'b0;
      fill_index   <= '0;
      filling      <= 1'b1;
      p_init       <= RST_P_INIT;
      b_init       <= RST_B_INIT;
      phase_gain   <= RST_PHASE_GAIN[15:0];
      freq_gain    <= RST_FREQ_GAIN[15:0];
      ramp_gain    <= RST_RAMP_GAIN[15:0];
      level_shift  <= RST_LEVEL_SHIFT[3:0];
      for (int symbol = 0; symbol < 4; symbol++)
        level_init[symbol] <= RST_LEVEL_INIT[32 * symbol +: 16];
      for (int class_index = 0; class_index < CLASSES; class_index++)
        class_weight[class_index] <= RST_CLASS_WEIGHT[32 * class_index +: 4];
      for (int lane = 0; lane < LANES; lane++) begin
        lane_offset[lane] <= RST_LANE_OFFSET[7:0];
        lane_gain[lane]   <= RST_LANE_GAIN[15:0];
      end
      table_enable <= RST_TABLE_CONTROL[TABLE_CONTROL_ENABLE_LSB];
      table_control_answer <= 1'b0;
      table_write  <= 1'b0;
      table_addr   <= '0;
      table_wdata  <= '0;
      sum_start    <= 1'b0;
      sum_interval <= RST_SUM_INTERVAL[15:0];
    end else begin
      table_write <= 1'b0;
      sum_start   <= 1'b0;
      unit_strobe <= 1'b0;
      table_control_answer <= state == SELECT && request_enable && write &&
                              address == REG_TABLE_CONTROL;

      if (filling) begin
        fill_index <= fill_index + 4'd1;
        if (fill_index == 4'd15) filling <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (request_valid) begin
            {write, address, wdata} <= request;
            table_addr   <= request[41:32];
            table_wdata  <= request[7:0];
            unit_missing <= 1'b0;
            state        <= PICK;
          end
        end

        PICK: begin
          table_count <= '0;
          if (group == GROUP_UNIT) begin
            unit_strobe <= 1'b1;
            state       <= UNIT_ASK;
          end else if (!filling) begin
            state <= SELECT;
          end
        end

        SELECT: begin
          if (group == GROUP_TABLE && !write) state <= TABLE_WAIT;
          else state <= ANSWER;
        end

        // Table reads take whatever latency conditioning has, up to the wait
        TABLE_WAIT: begin
          table_count <= table_count + 1'b1;
          if (table_count == 3'(TABLE_READ_CYCLES - 1)) state <= ANSWER;
        end

        UNIT_ASK: begin
          unit_count <= '0;
          if (unit_decoded) begin
            state <= UNIT_WAIT;
          end else begin
            unit_missing <= 1'b1;
            state        <= ANSWER;
          end
        end

        // A unit that never answers is given NO_UNIT, so it cannot hold the bus
        UNIT_WAIT: begin
          unit_count <= unit_count + 6'd1;
          if (unit_ready && write) begin
            state <= IDLE;
          end else if (unit_ready) begin
            state <= ANSWER;
          end else if (unit_count == 6'(UNIT_TIMEOUT_CYCLES - 2)) begin
            unit_missing <= 1'b1;
            state        <= ANSWER;
          end
        end

        ANSWER: begin
          state <= IDLE;
          if (apply_write) begin
            case (group_q)
              GROUP_SINGLE: begin
                case (address)
                  REG_P_INIT:        p_init       <= wdata;
                  REG_B_INIT:        b_init       <= wdata;
                  REG_PHASE_GAIN:    phase_gain   <= wdata[15:0];
                  REG_FREQ_GAIN:     freq_gain    <= wdata[15:0];
                  REG_RAMP_GAIN:     ramp_gain    <= wdata[15:0];
                  REG_LEVEL_SHIFT:   level_shift  <= wdata[3:0];
                  REG_TABLE_CONTROL: table_enable <= wdata[TABLE_CONTROL_ENABLE_LSB];
                  REG_SUM_INTERVAL:  sum_interval <= wdata[15:0];
                  REG_SUM_CONTROL:   sum_start    <= wdata[SUM_CONTROL_START_LSB];
                  default: ;
                endcase
              end
              GROUP_LEVEL_INIT:   level_init[address[1:0]] <= wdata[15:0];
              GROUP_CLASS_WEIGHT: class_weight[address[3:0]] <= wdata[3:0];
              GROUP_LANE_OFFSET:  lane_offset[address[3:0]] <= wdata[7:0];
              GROUP_LANE_GAIN:    lane_gain[address[3:0]] <= wdata[15:0];
              GROUP_TABLE:        table_write <= 1'b1;
              default: ;
            endcase
          end
        end

        default: state <= IDLE;
      endcase

      if (!request_enable) begin
        state       <= IDLE;
        unit_strobe <= 1'b0;
      end
    end
  end

  // Copies of LOOP_CONTROL.run, one for each group of loads in loop_nco, which the placer can
  // then put beside their loads. Each copy is an FD1P3DX primitive: synthesis merges inferred
  // flops with the same inputs into one, even with a keep on each copy's variable, but it does
  // not merge primitive instances, so the three flops stay apart in the netlist.
  logic run_write;
  logic run_d;

  assign run_write = apply_write && address == REG_LOOP_CONTROL;
  assign run_d     = wdata[LOOP_CONTROL_RUN_LSB];

  // The clear gives the reset value of LOOP_CONTROL.run, which is 0.
  if (RST_LOOP_CONTROL[LOOP_CONTROL_RUN_LSB] != 1'b0) begin : g_run_reset_check
    $error("LOOP_CONTROL.run copies clear to 0, the register's reset value is not 0");
  end

  for (genvar copy = 0; copy < RUN_COPIES; copy++) begin : g_run
    (* keep *) FD1P3DX #(.GSR("DISABLED")) u_copy (
      .D (run_d),
      .SP(run_write),
      .CK(clk),
      .CD(!rst_n),
      .Q (run[copy])
    );
  end

  assign unit_write   = write;
  assign unit_address = address;
  assign unit_wdata   = wdata;

  // Counters of the lane array's slots, cleared when the loop starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bnd_run_last <= 1'b0;
      cross_count  <= '0;
      miss_count   <= '0;
    end else begin
      bnd_run_last <= bnd_run;
      if (bnd_run && !bnd_run_last) begin
        cross_count <= '0;
        miss_count  <= '0;
      end else if (set_strobe) begin
        cross_count <= cross_count + 32'(popcount4(slot_cross));
        miss_count  <= miss_count + 32'(popcount4(slot_miss));
      end
    end
  end

  // Read, first stage. Every pick is zero unless its group is addressed, so the second
  // stage only has to OR them.
  logic [31:0] level_init_pick, copy_pick, mean_pick, power_low_pick, power_high_pick;
  logic [63:0] level_select;
  logic [47:0] power_lane;

  // One index at a time, which Icarus needs
  assign power_lane = power_sum[address[3:0]];

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      level_init_pick <= '0;
      copy_pick       <= '0;
      mean_pick       <= '0;
      power_low_pick  <= '0;
      power_high_pick <= '0;
      case (group)
        GROUP_LEVEL_INIT:   level_init_pick <= 32'(signed'(level_init[address[1:0]]));
        GROUP_CLASS_WEIGHT: copy_pick       <= 32'(weight_memory[address[3:0]]);
        GROUP_LANE_OFFSET:  copy_pick       <= 32'(signed'(offset_memory[address[3:0]]));
        GROUP_LANE_GAIN:    copy_pick       <= 32'(gain_memory[address[3:0]]);
        GROUP_MEAN_SUM:     mean_pick       <= mean_sum[address[3:0]];
        GROUP_POWER_LOW:    power_low_pick  <= power_lane[31:0];
        GROUP_POWER_HIGH:   power_high_pick <= 32'(power_lane[47:32]);
        default: ;
      endcase

      for (int index = 0; index < 64; index++)
        level_select[index] <= group == GROUP_LEVEL && address[5:0] == 6'(index);

      single_value <= '0;
      case (address)
        REG_LOOP_CONTROL:  single_value <= 32'(run[0]);
        REG_P_INIT:        single_value <= p_init;
        REG_B_INIT:        single_value <= b_init;
        REG_PHASE_GAIN:    single_value <= 32'(phase_gain);
        REG_FREQ_GAIN:     single_value <= 32'(freq_gain);
        REG_RAMP_GAIN:     single_value <= 32'(ramp_gain);
        REG_LEVEL_SHIFT:   single_value <= 32'(level_shift);
        REG_NCO_P:         single_value <= nco_p;
        REG_NCO_B:         single_value <= nco_b[33:2];
        REG_NCO_R:         single_value <= nco_r;
        REG_SLIP_COUNT:    single_value <= slip_count;
        REG_DEFER_COUNT:   single_value <= defer_count;
        REG_CROSS_COUNT:   single_value <= cross_count;
        REG_MISS_COUNT:    single_value <= miss_count;
        REG_NCO_STATUS: begin
          single_value[NCO_STATUS_RUNNING_LSB]   <= bnd_run;
          single_value[NCO_STATUS_HOLD_LSB]      <= holding;
          single_value[NCO_STATUS_OVER_RATE_LSB] <= over_rate;
        end
        REG_TABLE_CONTROL: single_value <= 32'(table_enable);
        REG_SUM_INTERVAL:  single_value <= 32'(sum_interval);
        REG_SUM_CONTROL:   single_value[SUM_CONTROL_DONE_LSB] <= sum_done;
        default: ;
      endcase
    end
  end

  // Read, second stage. LEVEL is picked here by its one-hot select, which takes fewer
  // LUTs than a 64-way multiplexer on its address.
  logic [63:0][15:0] level_flat;
  logic [15:0]       level_pick;

  // One index at a time, which Icarus needs
  assign level_flat = level;

  always_comb begin
    level_pick = '0;
    for (int index = 0; index < 64; index++)
      level_pick = level_pick | (level_flat[index] & {16{level_select[index]}});
  end

  always_ff @(posedge clk) begin
    if (state == SELECT)
      array_value <= single_value | level_init_pick | copy_pick | mean_pick | power_low_pick |
                     power_high_pick | 32'(signed'(level_pick));
    else if (state == UNIT_WAIT && unit_ready)
      array_value <= unit_rdata;
  end

endmodule
