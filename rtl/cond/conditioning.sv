// Conditioning of the capture output: the table generator may replace the ADC codes, then
// every lane removes the mid code, adds its offset and applies its gain with rounding and
// saturation. The first stage selects the source and adds the offset, the second
// multiplies. Per-lane mean and power sums watch the conditioned stream.
module conditioning
  import lawu_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W-1:0]    sample_code,
  input  logic                                            sample_valid,

  input  logic                                            table_enable,
  input  logic                                            table_enable_next,
  input  logic                                            table_write,
  input  logic [9:0]                                      table_addr,
  input  logic [7:0]                                      table_wdata,
  output logic [7:0]                                      table_rdata,

  input  logic [LANES-1:0][LANE_OFFSET_W-1:0]             lane_offset,
  input  logic [LANES-1:0][LANE_GAIN_W-1:0]               lane_gain,

  input  logic                                            sum_start,
  input  logic [15:0]                                     sum_interval,
  output logic                                            sum_done,
  output logic [LANES-1:0][MEAN_SUM_W-1:0]                mean_sum,
  output logic [LANES-1:0][POWER_SUM_W-1:0]               power_sum,

  output logic [SAMPLES_PER_CYCLE-1:0][ADC_CODE_W-1:0]    source_code,
  output logic                                            source_valid,
  output logic [SAMPLES_PER_CYCLE-1:0][COND_SAMPLE_W-1:0] cond_sample,
  output logic                                            cond_valid
);

  localparam int SHIFTED_W = ADC_CODE_W + 1;
  localparam int PRODUCT_W = SHIFTED_W + LANE_GAIN_W;
  localparam int ROUND_SHIFT = LANE_GAIN_F - 1;
  localparam int ROUNDED_W = PRODUCT_W - ROUND_SHIFT + 1;

  logic [SAMPLES_PER_CYCLE-1:0][7:0] table_code;

  table_generator generator (
    .clk               (clk),
    .rst_n             (rst_n),
    .table_enable      (table_enable),
    .table_enable_next (table_enable_next),
    .table_write       (table_write),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .table_code        (table_code)
  );

  // Source select and offset
  logic                                       valid_q;
  logic [LANES-1:0][SHIFTED_W-1:0]            shifted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q     <= 1'b0;
      shifted_q   <= '0;
      source_code <= '0;
    end else begin
      valid_q <= sample_valid || table_enable;
      for (int lane = 0; lane < LANES; lane++)
        source_code[lane] <= table_enable ? table_code[lane] : sample_code[lane];
      for (int lane = 0; lane < LANES; lane++)
        shifted_q[lane] <= SHIFTED_W'({1'b0, table_enable ? table_code[lane] : sample_code[lane]})
                         - SHIFTED_W'(1 << (ADC_CODE_W - 1))
                         + SHIFTED_W'(signed'(lane_offset[lane]));
    end
  end

  assign source_valid = valid_q;

  // Gain, rounding and saturation
  // The gains are registered here, beside the multipliers, because the register block sits
  // across the device. A write then takes effect a cycle later, which the interface allows.
  logic [LANES-1:0][LANE_GAIN_W-1:0]   gain_q;
  logic [LANES-1:0][COND_SAMPLE_W-1:0] conditioned;

  always_ff @(posedge clk) gain_q <= lane_gain;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [PRODUCT_W-1:0] product;
      logic signed [ROUNDED_W-1:0] rounded;
      product = signed'(shifted_q[lane]) * signed'({1'b0, gain_q[lane]});
      rounded = ROUNDED_W'(product >>> (ROUND_SHIFT - 1)) + ROUNDED_W'(1);
      rounded = rounded >>> 1;
      if (&rounded[ROUNDED_W-1:COND_SAMPLE_W-1] || ~|rounded[ROUNDED_W-1:COND_SAMPLE_W-1])
        conditioned[lane] = rounded[COND_SAMPLE_W-1:0];
      else
        conditioned[lane] = {rounded[ROUNDED_W-1], {(COND_SAMPLE_W-1){!rounded[ROUNDED_W-1]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cond_valid  <= 1'b0;
      cond_sample <= '0;
    end else begin
      cond_valid  <= valid_q;
      cond_sample <= conditioned;
    end
  end

  lane_sums sums (
    .clk          (clk),
    .rst_n        (rst_n),
    .cond_sample  (cond_sample),
    .cond_valid   (cond_valid),
    .sum_start    (sum_start),
    .sum_interval (sum_interval),
    .sum_done     (sum_done),
    .mean_sum     (mean_sum),
    .power_sum    (power_sum)
  );

endmodule
