// Simulation model of the fakeram7_64x256 single-port memory macro
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  logic address_unknown;

  assign address_unknown = (^addr_in) !== 1'b0 && (^addr_in) !== 1'b1;

  // Read data is defined only after a read. A write cycle leaves it unknown
  // so that logic that samples it at other times shows up in simulation.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && !address_unknown) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0 && !address_unknown) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
      end

      if (ce_in === 1'b1 && we_in === 1'b0 && !address_unknown) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end
  end

endmodule
