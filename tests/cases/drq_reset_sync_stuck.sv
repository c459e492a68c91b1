// Reset synchronizer with its output stuck inactive, for the reset check's failing case
module drq_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_reset_n,
  input  logic scan_mode,
  output logic synced_n,
  output logic reset_out_n
);

  assign synced_n = 1'b1;
  assign reset_out_n = 1'b1;

endmodule
