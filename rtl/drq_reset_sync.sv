// Reset synchronizer with scan bypass
module drq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic meta;
  logic sampled;

  // These two flops take the pin as data, not as a reset, because ASAP7
  // scan flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    meta    <= reset_in_n;
    sampled <= meta;
  end

  assign reset_out_n = scan_mode ? reset_in_n : sampled;

endmodule
