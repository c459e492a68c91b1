// Lane pair band: drain ready copy, the two accumulator banks and the pair's gather register
module drq_lane_pair #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        ready_next,
  output logic        shift,
  input  logic        s0_valid,
  input  logic [7:0]  s0_row,
  input  logic        s3_valid,
  input  logic [7:0]  s3_row,
  input  logic [31:0] even_sum,
  input  logic [31:0] odd_sum,
  output logic [63:0] bank0_data,
  output logic [63:0] bank1_data,
  input  logic [63:0] even_read,
  input  logic [63:0] odd_read,
  input  logic        advance,
  input  logic        r1_valid,
  input  logic [2:0]  r1_beat,
  output logic [63:0] gather
);

  // Drain ready copy for this band's input and delay-line registers
  logic drain_ready_copy;

  always_ff @(posedge clk) begin
    drain_ready_copy <= ready_next;
  end

  assign shift = drain_ready_copy;

  // Accumulator banks
  // The read is dropped when S0 reads the row that S3 writes on the same edge. Its data would be
  // undefined, and the forward mux takes that row from the S5 sum anyway.
  logic same_row;

  assign same_row = s3_valid & (s3_row == s0_row);

  drq_acc_ram u_bank0 (
    .clk         (clk),
    .read_enable (s0_valid & !s0_row[7] & !same_row),
    .read_row    (s0_row[6:0]),
    .read_data   (bank0_data),
    .write_enable(s3_valid & !s3_row[7]),
    .write_row   (s3_row[6:0]),
    .write_data  ({odd_sum, even_sum})
  );

  drq_acc_ram u_bank1 (
    .clk         (clk),
    .read_enable (s0_valid & s0_row[7] & !same_row),
    .read_row    (s0_row[6:0]),
    .read_data   (bank1_data),
    .write_enable(s3_valid & s3_row[7]),
    .write_row   (s3_row[6:0]),
    .write_data  ({odd_sum, even_sum})
  );

  // Gather
  always_ff @(posedge clk) begin
    if (advance && r1_valid && r1_beat[2:1] == 2'(PAIR)) begin
      gather <= r1_beat[0] ? odd_read : even_read;
    end
  end

endmodule
