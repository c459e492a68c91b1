// Writeback port: registered outputs, with a skid register that takes the beat pushed while
// wb_ready was low, so that the read pipeline stalls on a register and not on the pin.
module drq_writeback #(
  parameter int PAIRS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [64*PAIRS-1:0] gather,
  input  logic               r2_valid,
  input  logic [1:0]         r2_pair,
  input  logic [3:0]         r2_count,
  input  logic               r2_last,
  output logic               advance,
  output logic [63:0]        wb_data,
  output logic               wb_valid,
  input  logic               wb_ready,
  output logic [31:0]        blocks_sent,
  output logic               busy
);

  // Beat from the pair gather registers, with empty rows as zero bytes
  logic [63:0] beat_data;
  logic [63:0] row_mask;
  logic        push;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_mask[8*r +: 8] = {8{4'(r) < r2_count}};
    end
  end

  assign beat_data = gather[64 * r2_pair +: 64] & row_mask;

  // Output and skid registers
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        wb_last;
  logic        output_free;

  assign advance     = !skid_valid;
  assign push        = advance & r2_valid;
  assign output_free = !wb_valid | wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      wb_valid   <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      wb_data <= skid_valid ? skid_data : beat_data;
      wb_last <= skid_valid ? skid_last : r2_last;
    end else if (push) begin
      skid_data <= beat_data;
      skid_last <= r2_last;
    end
  end

  // Blocks sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_sent <= 32'd0;
    end else if (wb_valid && wb_ready && wb_last) begin
      blocks_sent <= blocks_sent + 32'd1;
    end
  end

  assign busy = wb_valid | skid_valid;

endmodule
