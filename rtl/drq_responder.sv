// Core-side responder of the APB handshake.
//
// On the cycle the synchronized request rises we copy the address, write flag
// and data into our own registers, and pulse cmd_valid one cycle later. The
// core logic answers with cmd_done, and ack then stays high until the
// synchronized request falls. While the core is in reset, a request is
// answered at once with ack_error and never reaches the core.
module drq_responder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,

  input  logic         req,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [255:0] req_wdata,
  output logic         ack,
  output logic         ack_error,
  output logic [31:0]  ack_rdata,

  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [9:0]   cmd_addr,
  output logic [255:0] cmd_wdata,
  input  logic         cmd_done,
  input  logic [31:0]  cmd_rdata
);

  // Request synchronizer
  logic req_seen;

  drq_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Command still in the core
  // An APB reset can end while the core is still working on a command that
  // was issued before it. This flag follows the core's own reset instead of
  // ours, and holds off the next request until that command is done, so the
  // core never sees two commands at once.
  logic busy;
  logic waiting;
  logic start;

  assign start = rst_n && req_seen && !ack && !waiting && !busy;

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (cmd_done) begin
      busy <= 1'b0;
    end
  end

  // Answer to the current request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting   <= 1'b0;
      cmd_valid <= 1'b0;
      ack       <= 1'b0;
      ack_error <= 1'b0;
    end else begin
      cmd_valid <= start && !core_in_reset;

      if (start && !core_in_reset) begin
        waiting <= 1'b1;
      end else if (start) begin
        ack       <= 1'b1;
        ack_error <= 1'b1;
      end else if (waiting && cmd_done) begin
        waiting   <= 1'b0;
        ack       <= 1'b1;
        ack_error <= 1'b0;
      end else if (waiting && core_in_reset) begin
        waiting   <= 1'b0;
        ack       <= 1'b1;
        ack_error <= 1'b1;
      end else if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Read-back word
  always_ff @(posedge clk) begin
    if (start) begin
      ack_rdata <= '0;
    end else if (waiting && cmd_done) begin
      ack_rdata <= cmd_rdata;
    end
  end

  // Command copy
  // No reset here, because a command issued before an APB reset must keep
  // its own address and data until the core has finished with it.
  always_ff @(posedge clk) begin
    if (start) begin
      cmd_write <= req_write;
      cmd_addr  <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

endmodule
