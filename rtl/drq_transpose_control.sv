// Transposer control: the ring of four blocks, its write slot at S9 and the read pipeline. Rows fill
// the blocks in arrival order, and a block is done at its eighth row or at a close marker, which
// leaves the rest of the block empty. Done blocks are read in ring order, one lane per beat, through
// the lane read register, the pair gather register and the output register, all of which stall
// together on the writeback skid register.
module drq_transpose_control #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       s9_last,
  input  logic       s9_marker,
  output logic       write_enable,
  output logic [1:0] write_block,
  output logic [2:0] write_row,
  input  logic       advance,
  output logic       issue_valid,
  output logic [1:0] issue_block,
  output logic [2:0] issue_beat,
  output logic       r1_valid,
  output logic [2:0] r1_beat,
  output logic       r2_valid,
  output logic [1:0] r2_pair,
  output logic [3:0] r2_count,
  output logic       r2_last,
  output logic       credit_return,
  output logic       busy
);

  localparam logic [2:0] LAST_BEAT = 3'(LANES - 1);

  // Write slot
  logic       close_full;
  logic       close_marker;
  logic       block_done;
  logic [3:0] done_count;
  logic [3:0] block_full;
  logic [3:0] block_count [4];

  assign write_enable = s9_last;
  assign close_full   = s9_last & (write_row == 3'd7);
  assign close_marker = s9_marker & (write_row != 3'd0);
  assign block_done   = close_full | close_marker;
  assign done_count   = close_full ? 4'd8 : {1'b0, write_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_block <= 2'd0;
      write_row   <= 3'd0;
    end else begin
      if (s9_last) begin
        write_row <= write_row + 3'd1;
      end else if (close_marker) begin
        write_row <= 3'd0;
      end
      if (block_done) begin
        write_block <= write_block + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      block_count[write_block] <= done_count;
    end
  end

  // Read issue
  logic [1:0] read_block;
  logic       issue_last;
  logic       next_ready;

  assign issue_last    = issue_beat == LAST_BEAT;
  assign credit_return = advance & issue_valid & issue_last;
  assign next_ready    = block_full[read_block] | (block_done & write_block == read_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_full  <= 4'd0;
      read_block  <= 2'd0;
      issue_valid <= 1'b0;
      issue_beat  <= 3'd0;
      issue_block <= 2'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (block_done && write_block == 2'(b)) begin
          block_full[b] <= 1'b1;
        end else if (credit_return && issue_block == 2'(b)) begin
          block_full[b] <= 1'b0;
        end
      end
      if (advance) begin
        if (issue_valid && !issue_last) begin
          issue_beat <= issue_beat + 3'd1;
        end else if (next_ready) begin
          issue_valid <= 1'b1;
          issue_block <= read_block;
          issue_beat  <= 3'd0;
          read_block  <= read_block + 2'd1;
        end else begin
          issue_valid <= 1'b0;
        end
      end
    end
  end

  // Read pipeline tags
  logic [3:0] r1_count;
  logic       r1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= issue_valid;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r1_beat  <= issue_beat;
      r1_count <= block_count[issue_block];
      r1_last  <= issue_last;
      r2_pair  <= r1_beat[2:1];
      r2_count <= r1_count;
      r2_last  <= r1_last;
    end
  end

  assign busy = (|block_full) | issue_valid | r1_valid | r2_valid | (write_row != 3'd0);

endmodule
