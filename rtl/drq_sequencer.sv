// Tile sequencer: the drain metadata delay line, the S0 row, credits and the drain ready register.
// A row looks at the parameter group and the credits one cycle before it enters S0, so that the
// registered ready can hold back the row behind it. Ready drops when the credits for the next cycle
// run out, when two last-split rows in a row both need a parameter fetch, and for a waiting APB access.
module drq_sequencer #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              drain_valid,
  input  logic [7:0]        drain_row,
  input  logic [4:0]        drain_group,
  input  logic              drain_first,
  input  logic              drain_last,
  output logic              drain_ready,
  output logic              ready_next,
  output logic              shift,
  output logic              s0_valid,
  output logic [7:0]        s0_row,
  output logic              s0_first,
  output logic              s0_last,
  output logic              s0_switch,
  output logic              fetch_start,
  output logic [4:0]        fetch_group,
  input  logic              invalidate,
  input  logic              apb_stall,
  input  logic              credit_return,
  output logic              s9_last,
  output logic              s9_marker,
  output logic signed [6:0] credits,
  output logic              busy
);

  localparam int AHEAD = LANES - 2;
  localparam int BEHIND = LANES - 3;
  localparam logic signed [6:0] POOL = 7'sd32;

  // Ready register and its central copy
  logic drain_ready_copy;

  always_ff @(posedge clk) begin
    drain_ready      <= ready_next;
    drain_ready_copy <= ready_next;
  end

  assign shift = drain_ready_copy;

  // Metadata delay line
  logic       meta_valid [LANES-1];
  logic       meta_last  [LANES-1];
  logic [4:0] meta_group [LANES-1];
  logic [7:0] meta_row   [LANES];
  logic       meta_first [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES - 1; i++) begin
        meta_valid[i] <= 1'b0;
        meta_last[i]  <= 1'b0;
      end
    end else if (shift) begin
      meta_valid[0] <= drain_valid;
      meta_last[0]  <= drain_last;
      for (int i = 1; i < LANES - 1; i++) begin
        meta_valid[i] <= meta_valid[i-1];
        meta_last[i]  <= meta_last[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      meta_group[0] <= drain_group;
      meta_row[0]   <= drain_row;
      meta_first[0] <= drain_first;
      for (int i = 1; i < LANES - 1; i++) begin
        meta_group[i] <= meta_group[i-1];
      end
      for (int i = 1; i < LANES; i++) begin
        meta_row[i]   <= meta_row[i-1];
        meta_first[i] <= meta_first[i-1];
      end
    end
  end

  assign s0_row   = meta_row[LANES-1];
  assign s0_first = meta_first[LANES-1];

  // Row about to enter S0 and the one behind it
  logic ahead_last;
  logic ahead_marker;
  logic behind_last;

  assign ahead_last   = meta_valid[AHEAD] & meta_last[AHEAD];
  assign ahead_marker = !meta_valid[AHEAD] & meta_last[AHEAD];
  assign behind_last  = meta_valid[BEHIND] & meta_last[BEHIND];

  // Parameter group held by the lanes
  logic       held_valid;
  logic [4:0] held_group;
  logic       fetch_conflict;

  assign fetch_group    = meta_group[AHEAD];
  assign fetch_start    = shift & ahead_last & (!held_valid | fetch_group != held_group);
  assign fetch_conflict = fetch_start & behind_last & (meta_group[BEHIND] != fetch_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (fetch_start) begin
      held_valid <= 1'b1;
    end else if (invalidate) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      held_group <= fetch_group;
    end
  end

  // Credits
  // A close marker takes the credits of the empty rows of the open block, and the count may go
  // negative then. Ready stays low until returned blocks bring it back above zero.
  logic [2:0]        fill;
  logic              take_row;
  logic              take_marker;
  logic [3:0]        taken;
  logic signed [6:0] credits_next;

  assign take_row    = shift & ahead_last;
  assign take_marker = shift & ahead_marker & (fill != 3'd0);

  always_comb begin
    if (take_row) begin
      taken = 4'd1;
    end else if (take_marker) begin
      taken = 4'd8 - {1'b0, fill};
    end else begin
      taken = 4'd0;
    end
  end

  assign credits_next = credits - $signed({3'b000, taken}) + (credit_return ? 7'sd8 : 7'sd0);
  assign ready_next   = rst_n & (credits_next > 7'sd0) & !fetch_conflict & !apb_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= POOL;
      fill    <= 3'd0;
    end else begin
      credits <= credits_next;
      if (take_row) begin
        fill <= fill + 3'd1;
      end else if (take_marker) begin
        fill <= 3'd0;
      end
    end
  end

  // S0 to S9 row tags
  logic       s0_marker;
  logic [8:0] pipe_valid;
  logic [8:0] pipe_last;
  logic [8:0] pipe_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid    <= 1'b0;
      s0_last     <= 1'b0;
      s0_marker   <= 1'b0;
      s0_switch   <= 1'b0;
      pipe_valid  <= '0;
      pipe_last   <= '0;
      pipe_marker <= '0;
    end else begin
      s0_valid    <= shift & meta_valid[AHEAD];
      s0_last     <= take_row;
      s0_marker   <= shift & ahead_marker;
      s0_switch   <= fetch_start;
      pipe_valid  <= {pipe_valid[7:0], s0_valid};
      pipe_last   <= {pipe_last[7:0], s0_last};
      pipe_marker <= {pipe_marker[7:0], s0_marker};
    end
  end

  assign s9_last   = pipe_last[8];
  assign s9_marker = pipe_marker[8];

  // Anything still in the deskew or the pipeline
  logic deskew_busy;

  always_comb begin
    deskew_busy = 1'b0;
    for (int i = 0; i < LANES - 1; i++) begin
      deskew_busy = deskew_busy | meta_valid[i] | meta_last[i];
    end
  end

  assign busy = deskew_busy | s0_valid | s0_marker | (|pipe_valid) | (|pipe_marker);

endmodule
