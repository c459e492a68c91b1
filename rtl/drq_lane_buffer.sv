// Transposer bytes of one lane: four blocks of eight rows
module drq_lane_buffer #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic [7:0]  result,
  input  logic        write_enable,
  input  logic [1:0]  write_block,
  input  logic [2:0]  write_row,
  input  logic        advance,
  input  logic        issue_valid,
  input  logic [1:0]  issue_block,
  input  logic [2:0]  issue_beat,
  output logic [63:0] read_data
);

  logic [7:0]  byte_s9;
  logic [63:0] block_bytes [4];

  always_ff @(posedge clk) begin
    byte_s9 <= result;
  end

  // Each row slot is written under its own compare, so that every part select has a constant base.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      if (write_enable && write_row == 3'(row)) begin
        block_bytes[write_block][8 * row +: 8] <= byte_s9;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && issue_valid && issue_beat == 3'(LANE)) begin
      read_data <= block_bytes[issue_block];
    end
  end

endmodule
