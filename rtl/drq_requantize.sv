// Requantizer of one lane, from the S3 sum to the saturated byte at S8. The bias is added exactly in
// 33 bits, the product with the unsigned scale is built from two 8-bit halves and summed a stage later,
// and the shift rounds half to even from a guard and a sticky bit. The shifted value is clamped to
// 11 bits before rounding, which cannot change the saturated result.
module drq_requantize (
  input  logic        clk,
  input  logic        param_clk,
  input  logic        rst_n,
  input  logic [31:0] sum_s3,
  input  logic        s2_switch,
  input  logic        s3_last,
  input  logic        s3_switch,
  input  logic [31:0] param_word,
  input  logic        load_bias,
  input  logic        load_fields,
  output logic [7:0]  result,
  output logic        busy
);

  // Parameter sets
  logic [31:0] next_bias;
  logic [28:0] next_fields;
  logic [31:0] active_bias;
  logic [15:0] active_scale;
  logic [4:0]  active_shift;
  logic [7:0]  active_zero;

  always_ff @(posedge param_clk) begin
    if (load_bias) begin
      next_bias <= param_word;
    end
    if (load_fields) begin
      next_fields <= param_word[28:0];
    end
    if (s2_switch) begin
      active_bias <= next_bias;
    end
    if (s3_switch) begin
      active_scale <= next_fields[15:0];
      active_shift <= next_fields[20:16];
      active_zero  <= next_fields[28:21];
    end
  end

  // Row flags
  logic s4_last;
  logic s5_last;
  logic s6_last;
  logic s7_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_last <= 1'b0;
      s5_last <= 1'b0;
      s6_last <= 1'b0;
      s7_last <= 1'b0;
    end else begin
      s4_last <= s3_last;
      s5_last <= s4_last;
      s6_last <= s5_last;
      s7_last <= s6_last;
    end
  end

  assign busy = s4_last | s5_last | s6_last | s7_last;

  // S3 bias add
  logic signed [32:0] biased_s4;

  always_ff @(posedge clk) begin
    biased_s4 <= $signed({sum_s3[31], sum_s3}) + $signed({active_bias[31], active_bias});
  end

  // S4 partial products
  logic signed [41:0] low_s5;
  logic signed [41:0] high_s5;
  logic [4:0]         shift_s5;
  logic [7:0]         zero_s5;

  always_ff @(posedge clk) begin
    low_s5   <= biased_s4 * $signed({1'b0, active_scale[7:0]});
    high_s5  <= biased_s4 * $signed({1'b0, active_scale[15:8]});
    shift_s5 <= active_shift;
    zero_s5  <= active_zero;
  end

  // S5 product
  logic signed [48:0] product_s6;
  logic [4:0]         shift_s6;
  logic [7:0]         zero_s6;

  always_ff @(posedge clk) begin
    product_s6 <= (49'(high_s5) <<< 8) + 49'(low_s5);
    shift_s6   <= shift_s5;
    zero_s6    <= zero_s5;
  end

  // S6 shift with guard and sticky bits
  logic signed [49:0] shifted;
  logic [48:0]        floor_value;
  logic [29:0]        sticky_mask;
  logic               in_range;
  logic signed [10:0] floor_s7;
  logic               guard_s7;
  logic               sticky_s7;
  logic [7:0]         zero_s7;

  assign shifted     = $signed({product_s6, 1'b0}) >>> shift_s6;
  assign floor_value = shifted[49:1];
  assign in_range    = (&floor_value[48:9]) | ~(|floor_value[48:9]);

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      sticky_mask[i] = (i + 1) < shift_s6;
    end
  end

  always_ff @(posedge clk) begin
    if (in_range) begin
      floor_s7 <= {floor_value[9], floor_value[9:0]};
    end else if (floor_value[48]) begin
      floor_s7 <= -11'sd512;
    end else begin
      floor_s7 <= 11'sd511;
    end
    guard_s7  <= shifted[0];
    sticky_s7 <= |(product_s6[29:0] & sticky_mask);
    zero_s7   <= zero_s6;
  end

  // S7 round half to even
  logic signed [10:0] rounded_s8;
  logic [7:0]         zero_s8;

  always_ff @(posedge clk) begin
    rounded_s8 <= floor_s7 + $signed({10'd0, guard_s7 & (sticky_s7 | floor_s7[0])});
    zero_s8    <= zero_s7;
  end

  // S8 zero point and saturation
  logic signed [11:0] offset;

  assign offset = $signed({rounded_s8[10], rounded_s8}) + $signed({{4{zero_s8[7]}}, zero_s8});

  always_comb begin
    if (offset > 12'sd127) begin
      result = 8'h7f;
    end else if (offset < -12'sd128) begin
      result = 8'h80;
    end else begin
      result = offset[7:0];
    end
  end

endmodule
