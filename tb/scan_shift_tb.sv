// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Bits checked at each scan output once the chain is full
  localparam int CHECKED_BITS = 256;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode runs both clocks at 10 ns. The APB clock is offset so that the two domains never
  // share an edge.
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 apb_clk = ~apb_clk;
  end

  drq dut (
    .core_clk   (core_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (1'b1),
    .apb_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .drain_data ('0),
    .drain_row  ('0),
    .drain_group('0),
    .drain_first(1'b0),
    .drain_last (1'b0),
    .drain_valid(1'b0),
    .drain_ready(),
    .wb_data    (),
    .wb_valid   (),
    .wb_ready   (1'b0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr()
  );

  int errors [CHAINS];
  int checked [CHAINS];
  int finished = 0;

  // Each chain takes a random bit at every falling edge of its clock. The bit shifted in at cycle n
  // reaches the scan output at cycle n + length, inverted once for each inversion along the chain.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clk = CHAIN_ON_APB_CLK[chain] ? apb_clk : core_clk;
    bit shifted [$];

    initial begin
      logic expected;
      for (int cycle = 0; cycle < CHAIN_LENGTH[chain] + CHECKED_BITS; cycle++) begin
        @(negedge clk);
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = shifted[cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        shifted.push_back(1'($urandom));
        scan_in[chain] = shifted[cycle];
      end
      finished++;
    end
  end

  initial begin
    int failed;
    wait (finished == CHAINS);
    $display("%5s  %8s %8s %9s %8s %7s", "chain", "clock", "flops", "inverted", "checked", "errors");
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %8s %8d %9s %8d %7d", chain, CHAIN_ON_APB_CLK[chain] ? "apb_clk" : "core_clk",
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "yes" : "no", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains fail", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
