// Core side of the register map: STATUS, BLOCKS and the parameter words
module drq_command (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cmd_valid,
  input  logic              cmd_write,
  input  logic [9:0]        cmd_addr,
  output logic              cmd_done,
  output logic [31:0]       cmd_rdata,
  output logic              request_valid,
  output logic              request_write,
  output logic [5:0]        request_word,
  input  logic              request_done,
  input  logic [255:0]      param_word,
  input  logic              idle,
  input  logic              ready,
  input  logic signed [6:0] credits,
  input  logic [31:0]       blocks_sent
);

  localparam logic [9:0] STATUS = 10'd1;
  localparam logic [9:0] BLOCKS = 10'd2;

  logic        param_access;
  logic [5:0]  free_credits;
  logic [31:0] status;
  logic [31:0] register_data;

  assign param_access  = cmd_addr[9];
  assign request_valid = cmd_valid & param_access;
  assign request_write = cmd_write;
  assign request_word  = cmd_addr[8:3];

  assign free_credits = credits[6] ? 6'd0 : credits[5:0];
  assign status       = {18'd0, free_credits, 6'd0, ready, idle};

  always_comb begin
    if (cmd_addr == STATUS) begin
      register_data = status;
    end else if (cmd_addr == BLOCKS) begin
      register_data = blocks_sent;
    end else begin
      register_data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= (cmd_valid & !param_access) | request_done;
    end
  end

  // Register reads are answered on the next cycle, parameter reads with the word sub-word
  always_ff @(posedge clk) begin
    if (cmd_valid && !param_access) begin
      cmd_rdata <= register_data;
    end else if (request_done) begin
      cmd_rdata <= param_word[32 * cmd_addr[2:0] +: 32];
    end
  end

endmodule
