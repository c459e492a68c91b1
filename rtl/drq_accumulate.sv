// Accumulate stage of one lane. The macro returns the stored sum at S1, but it misses the writes of
// the three rows ahead, so at S2 a one-hot select picks the newest copy of the row among the S3, S4
// and S5 sums and the macro data. The selects are decided at S1 from the row tags, and a first split
// clears all four, so the adder then starts from the drain value alone.
module drq_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data_s0,
  input  logic        s0_valid,
  input  logic [7:0]  s0_row,
  input  logic        s0_first,
  input  logic        s0_last,
  input  logic        s0_switch,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  output logic        s2_switch,
  output logic        s3_valid,
  output logic [7:0]  s3_row,
  output logic        s3_last,
  output logic        s3_switch,
  output logic [31:0] sum_s3,
  output logic        busy
);

  logic        s1_valid;
  logic        s1_last;
  logic        s1_switch;
  logic        s1_first;
  logic [7:0]  s1_row;
  logic [31:0] data_s1;

  logic        s2_valid;
  logic        s2_last;
  logic [7:0]  s2_row;
  logic [31:0] data_s2;
  logic [31:0] stored_s2;
  logic [3:0]  select_s2;

  logic        s4_valid;
  logic [7:0]  s4_row;
  logic [31:0] sum_s4;
  logic [31:0] sum_s5;

  // Row tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_last   <= 1'b0;
      s1_switch <= 1'b0;
      s2_valid  <= 1'b0;
      s2_last   <= 1'b0;
      s2_switch <= 1'b0;
      s3_valid  <= 1'b0;
      s3_last   <= 1'b0;
      s3_switch <= 1'b0;
      s4_valid  <= 1'b0;
    end else begin
      s1_valid  <= s0_valid;
      s1_last   <= s0_last;
      s1_switch <= s0_switch;
      s2_valid  <= s1_valid;
      s2_last   <= s1_last;
      s2_switch <= s1_switch;
      s3_valid  <= s2_valid;
      s3_last   <= s2_last;
      s3_switch <= s2_switch;
      s4_valid  <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_row   <= s0_row;
    s1_first <= s0_first;
    s2_row   <= s1_row;
    s3_row   <= s2_row;
    s4_row   <= s3_row;
  end

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid;

  // Forwarding selects
  logic hit_s3;
  logic hit_s4;
  logic hit_s5;

  assign hit_s3 = s2_valid & (s2_row == s1_row);
  assign hit_s4 = s3_valid & (s3_row == s1_row);
  assign hit_s5 = s4_valid & (s4_row == s1_row);

  always_ff @(posedge clk) begin
    select_s2[0] <= !s1_first & hit_s3;
    select_s2[1] <= !s1_first & !hit_s3 & hit_s4;
    select_s2[2] <= !s1_first & !hit_s3 & !hit_s4 & hit_s5;
    select_s2[3] <= !s1_first & !hit_s3 & !hit_s4 & !hit_s5;
  end

  // Operands
  always_ff @(posedge clk) begin
    data_s1   <= data_s0;
    data_s2   <= data_s1;
    stored_s2 <= s1_row[7] ? bank1_data : bank0_data;
  end

  // Loop: one register to itself through the mux and the adder
  logic [31:0] operand;

  assign operand = ({32{select_s2[0]}} & sum_s3)
                 | ({32{select_s2[1]}} & sum_s4)
                 | ({32{select_s2[2]}} & sum_s5)
                 | ({32{select_s2[3]}} & stored_s2);

  always_ff @(posedge clk) begin
    sum_s3 <= operand + data_s2;
    sum_s4 <= sum_s3;
    sum_s5 <= sum_s4;
  end

endmodule
