// Reset synchronizer with scan bypass
module drq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_reset_n,
  input  logic scan_mode,
  output logic synced_n,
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

  // Another domain that follows this reset synchronizes synced_n, never
  // reset_out_n. A bypass mux ahead of a synchronizer is built hazard-free,
  // and its consensus term would keep a path from the pin in functional mode.
  assign synced_n = sampled;

  assign reset_out_n = scan_mode ? test_reset_n : sampled;

endmodule
