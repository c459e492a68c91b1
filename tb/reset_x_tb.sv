// Four-state reset test: no unknown control output once the resets have taken effect
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int LANES = 8;
  localparam int SCAN_CHAINS = 9;

  // Minimum reset widths, and the clock edges after the falling reset pin by which every output
  // register has been reset (two synchronizer stages, then the register itself)
  localparam int RESET_CYCLES = 2;
  localparam int SETTLE_EDGES = 3;
  localparam int POWER_UP_EDGES = 5;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int DRAIN_WAIT_LIMIT = 200;
  localparam logic [31:0] ID_VALUE = 32'h4452_5101;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [32*LANES-1:0] drain_data = '0;
  logic [7:0] drain_row = '0;
  logic [4:0] drain_group = '0;
  logic drain_first = 1'b0;
  logic drain_last = 1'b0;
  logic drain_valid = 1'b0;
  logic drain_ready;
  logic [63:0] wb_data;
  logic wb_valid;
  logic wb_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.469 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  drq dut (
    .core_clk   (core_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .drain_data (drain_data),
    .drain_row  (drain_row),
    .drain_group(drain_group),
    .drain_first(drain_first),
    .drain_last (drain_last),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .wb_data    (wb_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Output monitors
  // Each domain's outputs are sampled at its rising edge, from the edge count after power-up on.
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int unknown_core = 0;
  int unknown_apb = 0;
  int wb_beats = 0;
  int apb_reads = 0;

  always @(posedge core_clk) begin
    if (core_checking) begin
      if ($isunknown({drain_ready, wb_valid})) begin
        if (unknown_core < 4) begin
          $display("%t: drain_ready %b wb_valid %b", $realtime, drain_ready, wb_valid);
        end
        unknown_core++;
      end else if (wb_valid && $isunknown(wb_data)) begin
        if (unknown_core < 4) begin
          $display("%t: wb_data %h with wb_valid high", $realtime, wb_data);
        end
        unknown_core++;
      end
      if (wb_valid === 1'b1 && wb_ready === 1'b1) begin
        wb_beats++;
      end
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checking) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (unknown_apb < 4) begin
          $display("%t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
        unknown_apb++;
      end else if (apb_psel && apb_penable && apb_pready && !apb_pwrite) begin
        if ($isunknown(apb_prdata)) begin
          if (unknown_apb < 4) begin
            $display("%t: apb_prdata %h on a completed read", $realtime, apb_prdata);
          end
          unknown_apb++;
        end
        apb_reads++;
      end
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      $error("APB access to %h never completed", address);
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Parameters of column group 0: a bias for each lane, then scale 1, shift 0 and zero point 0.
  task automatic write_group0();
    for (int word = 0; word < 2; word++) begin
      for (int sub = 0; sub < 8; sub++) begin
        apb_access(1'b1, 12'h800 + 12'(32 * word + 4 * sub), word == 0 ? 32'(sub * 3) : 32'h0000_0001);
      end
    end
  endtask

  // Drain beats: a beat moves at each rising edge with drain_ready high.
  task automatic drain_beat(input bit valid, input bit last, input logic [7:0] row);
    int waited;
    @(negedge core_clk);
    drain_valid = valid;
    drain_last = last;
    drain_first = valid;
    drain_row = row;
    drain_group = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      drain_data[32*lane +: 32] = $urandom;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (drain_ready !== 1'b1 && waited < DRAIN_WAIT_LIMIT);
    if (drain_ready !== 1'b1) begin
      $error("drain_ready stayed low for %0d cycles", DRAIN_WAIT_LIMIT);
    end
  endtask

  // A block of eight single-split rows, then bubbles until the last lane has been taken in
  task automatic drain_block();
    for (int row = 0; row < 8; row++) begin
      drain_beat(1'b1, 1'b1, 8'(row));
    end
    for (int beat = 0; beat < LANES; beat++) begin
      drain_beat(1'b0, 1'b0, '0);
    end
  endtask

  // Reset pins change away from both clocks' edges.
  task automatic core_reset();
    @(negedge core_clk);
    #0.2 core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    #1 apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #1 apb_rst_n = 1'b1;
  endtask

  // Summary and verdict
  function automatic void report();
    $display("%6s %10s %12s %10s", "domain", "unknown", "checked", "transfers");
    $display("%6s %10d %12s %10d", "core", unknown_core, "every edge", wb_beats);
    $display("%6s %10d %12s %10d", "apb", unknown_apb, "every edge", apb_reads);
    if (unknown_core != 0 || unknown_apb != 0) begin
      $error("reset: %0d unknown core outputs and %0d unknown APB outputs", unknown_core, unknown_apb);
    end else if (wb_beats < 2 * LANES || apb_reads < 5) begin
      $error("reset: too few transfers to check the data outputs (%0d writeback beats, %0d APB reads)",
             wb_beats, apb_reads);
    end else begin
      $display("reset: no unknown outputs");
    end
  endfunction

  // Power-up
  // Both resets stay low together for more than four apb_clk cycles, because the responder takes its
  // reset from the APB domain and is still unknown if the core domain leaves reset first.
  initial begin
    repeat (SETTLE_EDGES) @(posedge core_clk);
    core_checking <= 1'b1;
  end

  initial begin
    repeat (SETTLE_EDGES) @(posedge apb_clk);
    apb_checking <= 1'b1;
  end

  initial begin
    repeat (POWER_UP_EDGES) @(posedge apb_clk);
    #1 apb_rst_n = 1'b1;
    @(negedge core_clk);
    #0.2 core_rst_n = 1'b1;
  end

  // Traffic, with each reset alone at its minimum width in the middle of it
  initial begin
    repeat (POWER_UP_EDGES + SETTLE_EDGES) @(posedge apb_clk);
    apb_access(1'b0, 12'h000, '0);
    write_group0();
    apb_access(1'b0, 12'h004, '0);
    apb_access(1'b0, 12'h800 + 12'(32 + 4 * 3), '0);

    drain_block();
    fork
      drain_block();
      begin
        repeat (5) @(posedge core_clk);
        core_reset();
      end
    join
    apb_access(1'b0, 12'h004, '0);
    drain_block();

    // The APB master is reset with the slice, so the access in flight is dropped.
    fork
      apb_access(1'b0, 12'h800, '0);
    join_none
    repeat (3) @(posedge apb_clk);
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_reset();
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h008, '0);
    drain_block();

    // A close marker sends out the partial block left by the core reset.
    drain_beat(1'b0, 1'b1, '0);
    for (int beat = 0; beat < LANES; beat++) begin
      drain_beat(1'b0, 1'b0, '0);
    end
    repeat (100) @(posedge core_clk);

    report();
    $finish;
  end

  initial begin
    #20000;
    $error("reset: time-out");
    report();
    $finish;
  end

endmodule
