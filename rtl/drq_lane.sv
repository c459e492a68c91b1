// One column lane, with its own clock gates for the accumulate and requantizer registers
module drq_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [31:0] drain_data,
  input  logic        s0_valid,
  input  logic [7:0]  s0_row,
  input  logic        s0_first,
  input  logic        s0_last,
  input  logic        s0_switch,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  output logic        s3_valid,
  output logic [7:0]  s3_row,
  output logic [31:0] sum_s3,
  input  logic [31:0] param_word,
  input  logic        load_bias,
  input  logic        load_fields,
  input  logic        write_enable,
  input  logic [1:0]  write_block,
  input  logic [2:0]  write_row,
  input  logic        advance,
  input  logic        issue_valid,
  input  logic [1:0]  issue_block,
  input  logic [2:0]  issue_beat,
  output logic [63:0] read_data
);

  logic        accumulate_clk;
  logic        requantize_clk;
  logic        accumulate_busy;
  logic        requantize_busy;
  logic [31:0] data_s0;
  logic        s2_switch;
  logic        s3_last;
  logic        s3_switch;
  logic [7:0]  result;

  // Clock gates are held open in reset so that the row tags behind them clear.
  drq_clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (shift | s0_valid | accumulate_busy | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  drq_clock_gate u_requantize_gate (
    .clk        (clk),
    .enable     (s3_last | requantize_busy | !rst_n),
    .test_enable(scan_en),
    .gated_clk  (requantize_clk)
  );

  // Deskew
  drq_delay_line #(
    .WIDTH(32),
    .DEPTH(LANES - LANE)
  ) u_deskew (
    .clk     (accumulate_clk),
    .shift   (shift),
    .data_in (drain_data),
    .data_out(data_s0)
  );

  drq_accumulate u_accumulate (
    .clk       (accumulate_clk),
    .rst_n     (rst_n),
    .data_s0   (data_s0),
    .s0_valid  (s0_valid),
    .s0_row    (s0_row),
    .s0_first  (s0_first),
    .s0_last   (s0_last),
    .s0_switch (s0_switch),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .s2_switch (s2_switch),
    .s3_valid  (s3_valid),
    .s3_row    (s3_row),
    .s3_last   (s3_last),
    .s3_switch (s3_switch),
    .sum_s3    (sum_s3),
    .busy      (accumulate_busy)
  );

  drq_requantize u_requantize (
    .clk        (requantize_clk),
    .param_clk  (clk),
    .rst_n      (rst_n),
    .sum_s3     (sum_s3),
    .s2_switch  (s2_switch),
    .s3_last    (s3_last),
    .s3_switch  (s3_switch),
    .param_word (param_word),
    .load_bias  (load_bias),
    .load_fields(load_fields),
    .result     (result),
    .busy       (requantize_busy)
  );

  drq_lane_buffer #(
    .LANE(LANE)
  ) u_buffer (
    .clk         (clk),
    .result      (result),
    .write_enable(write_enable),
    .write_block (write_block),
    .write_row   (write_row),
    .advance     (advance),
    .issue_valid (issue_valid),
    .issue_block (issue_block),
    .issue_beat  (issue_beat),
    .read_data   (read_data)
  );

endmodule
