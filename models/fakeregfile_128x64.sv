// Simulation model of the fakeregfile_128x64 register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  function automatic logic is_unknown7(input logic [6:0] value);
    return (^value) !== 1'b0 && (^value) !== 1'b1;
  endfunction

  // Bits that the write may or may not have changed become unknown.
  function automatic logic [63:0] merge(input logic [63:0] stored, input logic [63:0] data, input logic enable,
                                        input logic [63:0] mask, input logic address_known);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      if (enable === 1'b0 || mask[i] === 1'b0) begin
        result[i] = stored[i];
      end else if (enable === 1'b1 && mask[i] === 1'b1 && address_known) begin
        result[i] = data[i];
      end else begin
        result[i] = 1'bx;
      end
    end
    return result;
  endfunction

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (is_unknown7(waddr_in)) begin
        for (int row = 0; row < 128; row++) begin
          memory[row] <= merge(memory[row], wdata_in, wen_in, wmask_in, 1'b0);
        end
      end else begin
        memory[waddr_in] <= merge(memory[waddr_in], wdata_in, wen_in, wmask_in, 1'b1);
      end
    end
  end

  // Read and write of one row in the same cycle
  // The pipeline must never issue one, so the model stops the run on it. The check waits for the
  // write port to have been idle for a while, which a reset gives, so that the unknown or random state
  // before the first reset is not judged.
  int idle_cycles = 0;

  always @(posedge rclk) begin
    if (wen_in === 1'b0) begin
      idle_cycles <= (idle_cycles < 16) ? idle_cycles + 1 : idle_cycles;
    end
    if (idle_cycles >= 16 && ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      $error("row %0d is read and written in the same cycle in %m", raddr_in);
    end
  end

  // Read port
  // The write port is sampled on the read edge because the two clocks are
  // one net in this design. A read of the row being written returns X.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (is_unknown7(raddr_in)) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && (is_unknown7(waddr_in) || waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
