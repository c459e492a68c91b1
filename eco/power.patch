Release 1.5: clock gates for the registers that load seldom, each through the clock-gate wrapper with
its test enable on scan_en

diff -ruN a/rtl/drq.sv b/rtl/drq.sv
--- a/rtl/drq.sv
+++ b/rtl/drq.sv
@@ -111,6 +111,7 @@
 
   drq_responder u_responder (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .rst_n        (responder_rst_n),
     .core_in_reset(!core_rst_sync_n),
     .req          (req),
@@ -191,6 +192,7 @@
 
   drq_param_port u_param_port (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .rst_n        (core_rst_sync_n),
     .fetch_start  (fetch_start),
     .fetch_group  (fetch_group),
@@ -208,6 +210,7 @@
 
   drq_command u_command (
     .clk          (core_clk),
+    .scan_en      (scan_en),
     .rst_n        (core_rst_sync_n),
     .cmd_valid    (cmd_valid),
     .cmd_write    (cmd_write),
@@ -314,6 +317,7 @@
       .PAIR(p)
     ) u_pair (
       .clk       (core_clk),
+      .scan_en   (scan_en),
       .ready_next(ready_next),
       .shift     (pair_shift[p]),
       .s0_valid  (s0_valid),
@@ -338,6 +342,7 @@
     .PAIRS(PAIRS)
   ) u_writeback (
     .clk        (core_clk),
+    .scan_en    (scan_en),
     .rst_n      (core_rst_sync_n),
     .gather     (gather),
     .r2_valid   (r2_valid),
diff -ruN a/rtl/drq_command.sv b/rtl/drq_command.sv
--- a/rtl/drq_command.sv
+++ b/rtl/drq_command.sv
@@ -1,6 +1,7 @@
 // Core side of the register map: STATUS, BLOCKS and the parameter words
 module drq_command (
   input  logic              clk,
+  input  logic              scan_en,
   input  logic              rst_n,
   input  logic              cmd_valid,
   input  logic              cmd_write,
@@ -69,12 +70,20 @@
   end
 
   // Register reads are answered on the next cycle, parameter reads with the word sub-word
-  always_ff @(posedge clk) begin
-    if (cmd_valid && !param_access) begin
-      cmd_rdata <= register_data;
-    end else if (request_done) begin
-      cmd_rdata <= param_word[32 * cmd_addr[2:0] +: 32];
-    end
+  logic answer_clk;
+  logic register_read;
+
+  assign register_read = cmd_valid && !param_access;
+
+  drq_clock_gate u_answer_gate (
+    .clk        (clk),
+    .enable     (register_read || request_done),
+    .test_enable(scan_en),
+    .gated_clk  (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
+    cmd_rdata <= register_read ? register_data : param_word[32 * cmd_addr[2:0] +: 32];
   end
 
 endmodule
diff -ruN a/rtl/drq_lane.sv b/rtl/drq_lane.sv
--- a/rtl/drq_lane.sv
+++ b/rtl/drq_lane.sv
@@ -92,6 +92,7 @@
   drq_requantize u_requantize (
     .clk        (requantize_clk),
     .param_clk  (clk),
+    .scan_en    (scan_en),
     .rst_n      (rst_n),
     .sum_s3     (sum_s3),
     .s2_switch  (s2_switch),
@@ -120,6 +121,7 @@
     .LANE(LANE)
   ) u_buffer (
     .clk         (clk),
+    .scan_en     (scan_en),
     .result      (result),
     .write_enable(write_enable),
     .write_block (write_block),
diff -ruN a/rtl/drq_lane_buffer.sv b/rtl/drq_lane_buffer.sv
--- a/rtl/drq_lane_buffer.sv
+++ b/rtl/drq_lane_buffer.sv
@@ -3,6 +3,7 @@
   parameter int LANE = 0
 ) (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic [7:0]  result,
   input  logic        write_enable,
   input  logic [1:0]  write_block,
@@ -21,19 +22,43 @@
     byte_s9 <= result;
   end
 
-  // Each row slot is written under its own compare, so that every part select has a constant base.
-  always_ff @(posedge clk) begin
-    for (int row = 0; row < 8; row++) begin
-      if (write_enable && write_row == 3'(row)) begin
-        block_bytes[write_block][8 * row +: 8] <= byte_s9;
+  // Blocks
+  // Each block is clocked through a gate of its own, open on the edges that write into the block, and
+  // each row slot of it still loads under its row compare.
+  for (genvar block = 0; block < 4; block++) begin : g_block
+    logic        block_clk;
+    logic [63:0] data;
+
+    drq_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (write_enable && write_block == 2'(block)),
+      .test_enable(scan_en),
+      .gated_clk  (block_clk)
+    );
+
+    always_ff @(posedge block_clk) begin
+      for (int row = 0; row < 8; row++) begin
+        if (write_row == 3'(row)) begin
+          data[8 * row +: 8] <= byte_s9;
+        end
       end
     end
+
+    assign block_bytes[block] = data;
   end
 
-  always_ff @(posedge clk) begin
-    if (advance && issue_valid && issue_beat == 3'(LANE)) begin
-      read_data <= block_bytes[issue_block];
-    end
+  // Read register
+  logic read_clk;
+
+  drq_clock_gate u_read_gate (
+    .clk        (clk),
+    .enable     (advance && issue_valid && issue_beat == 3'(LANE)),
+    .test_enable(scan_en),
+    .gated_clk  (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_data <= block_bytes[issue_block];
   end
 
 endmodule
diff -ruN a/rtl/drq_lane_pair.sv b/rtl/drq_lane_pair.sv
--- a/rtl/drq_lane_pair.sv
+++ b/rtl/drq_lane_pair.sv
@@ -3,6 +3,7 @@
   parameter int PAIR = 0
 ) (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ready_next,
   output logic        shift,
   input  logic        s0_valid,
@@ -58,10 +59,17 @@
   );
 
   // Gather
-  always_ff @(posedge clk) begin
-    if (advance && r1_valid && r1_beat[2:1] == 2'(PAIR)) begin
-      gather <= r1_beat[0] ? odd_read : even_read;
-    end
+  logic gather_clk;
+
+  drq_clock_gate u_gather_gate (
+    .clk        (clk),
+    .enable     (advance && r1_valid && r1_beat[2:1] == 2'(PAIR)),
+    .test_enable(scan_en),
+    .gated_clk  (gather_clk)
+  );
+
+  always_ff @(posedge gather_clk) begin
+    gather <= r1_beat[0] ? odd_read : even_read;
   end
 
 endmodule
diff -ruN a/rtl/drq_param_port.sv b/rtl/drq_param_port.sv
--- a/rtl/drq_param_port.sv
+++ b/rtl/drq_param_port.sv
@@ -4,6 +4,7 @@
 // one that has waited eight cycles asks the sequencer for a stall cycle to free the port.
 module drq_param_port (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         rst_n,
   input  logic         fetch_start,
   input  logic [4:0]   fetch_group,
@@ -103,10 +104,24 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (bias_read || field_read || apb_read) begin
-      param_word <= read_data;
+  // Each lane's word has a gate of its own beside the macro, open on the edge after a read.
+  for (genvar word = 0; word < 8; word++) begin : g_word
+    logic word_clk;
+
+    drq_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (bias_read || field_read || apb_read),
+      .test_enable(scan_en),
+      .gated_clk  (word_clk)
+    );
+
+    logic [31:0] data;
+
+    always_ff @(posedge word_clk) begin
+      data <= read_data[32 * word +: 32];
     end
+
+    assign param_word[32 * word +: 32] = data;
   end
 
 endmodule
diff -ruN a/rtl/drq_requantize.sv b/rtl/drq_requantize.sv
--- a/rtl/drq_requantize.sv
+++ b/rtl/drq_requantize.sv
@@ -6,6 +6,7 @@
 module drq_requantize (
   input  logic        clk,
   input  logic        param_clk,
+  input  logic        scan_en,
   input  logic        rst_n,
   input  logic [31:0] sum_s3,
   input  logic        s2_switch,
@@ -28,13 +29,35 @@
   logic [7:0]  active_zero;
   logic        active_relu;
 
-  always_ff @(posedge param_clk) begin
+  // The next set and the active set are each clocked through a gate that opens on a load of either
+  // of their registers.
+  logic next_clk;
+  logic active_clk;
+
+  drq_clock_gate u_next_gate (
+    .clk        (param_clk),
+    .enable     (load_bias || load_fields),
+    .test_enable(scan_en),
+    .gated_clk  (next_clk)
+  );
+
+  drq_clock_gate u_active_gate (
+    .clk        (param_clk),
+    .enable     (s2_switch || s3_switch),
+    .test_enable(scan_en),
+    .gated_clk  (active_clk)
+  );
+
+  always_ff @(posedge next_clk) begin
     if (load_bias) begin
       next_bias <= param_word;
     end
     if (load_fields) begin
       next_fields <= param_word[29:0];
     end
+  end
+
+  always_ff @(posedge active_clk) begin
     if (s2_switch) begin
       active_bias <= next_bias;
     end
diff -ruN a/rtl/drq_responder.sv b/rtl/drq_responder.sv
--- a/rtl/drq_responder.sv
+++ b/rtl/drq_responder.sv
@@ -7,6 +7,7 @@
 // answered at once with ack_error and never reaches the core.
 module drq_responder (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         rst_n,
   input  logic         core_in_reset,
 
@@ -87,23 +88,45 @@
   end
 
   // Read-back word
-  always_ff @(posedge clk) begin
-    if (start) begin
-      ack_rdata <= '0;
-    end else if (waiting && cmd_done) begin
-      ack_rdata <= cmd_rdata;
-    end
+  logic answer_clk;
+
+  drq_clock_gate u_answer_gate (
+    .clk        (clk),
+    .enable     (start || (waiting && cmd_done)),
+    .test_enable(scan_en),
+    .gated_clk  (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
+    ack_rdata <= start ? '0 : cmd_rdata;
   end
 
   // Command copy
   // No reset here, because a command issued before an APB reset must keep
   // its own address and data until the core has finished with it.
-  always_ff @(posedge clk) begin
-    if (start) begin
-      cmd_write <= req_write;
-      cmd_addr  <= req_addr;
-      cmd_wdata <= req_wdata;
+  // The copy takes one gate for each 32-bit word, and the address and write flag go with word 0.
+  logic [7:0] copy_clk;
+
+  for (genvar word = 0; word < 8; word++) begin : g_copy
+    logic [31:0] data;
+
+    drq_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (start),
+      .test_enable(scan_en),
+      .gated_clk  (copy_clk[word])
+    );
+
+    always_ff @(posedge copy_clk[word]) begin
+      data <= req_wdata[32 * word +: 32];
     end
+
+    assign cmd_wdata[32 * word +: 32] = data;
+  end
+
+  always_ff @(posedge copy_clk[0]) begin
+    cmd_write <= req_write;
+    cmd_addr  <= req_addr;
   end
 
 endmodule
diff -ruN a/rtl/drq_writeback.sv b/rtl/drq_writeback.sv
--- a/rtl/drq_writeback.sv
+++ b/rtl/drq_writeback.sv
@@ -4,6 +4,7 @@
   parameter int PAIRS = 4
 ) (
   input  logic               clk,
+  input  logic               scan_en,
   input  logic               rst_n,
   input  logic [64*PAIRS-1:0] gather,
   input  logic               r2_valid,
@@ -58,17 +59,39 @@
     if (output_free) begin
       wb_data <= skid_valid ? skid_data : beat_data;
       wb_last <= skid_valid ? skid_last : r2_last;
-    end else if (push) begin
-      skid_data <= beat_data;
-      skid_last <= r2_last;
     end
   end
 
+  // The skid register loads only while wb_ready is low.
+  logic skid_clk;
+
+  drq_clock_gate u_skid_gate (
+    .clk        (clk),
+    .enable     (!output_free && push),
+    .test_enable(scan_en),
+    .gated_clk  (skid_clk)
+  );
+
+  always_ff @(posedge skid_clk) begin
+    skid_data <= beat_data;
+    skid_last <= r2_last;
+  end
+
   // Blocks sent
-  always_ff @(posedge clk) begin
+  // The count's gate also opens in reset, so that the reset reaches it.
+  logic count_clk;
+
+  drq_clock_gate u_count_gate (
+    .clk        (clk),
+    .enable     ((wb_valid && wb_ready && wb_last) || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk  (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (!rst_n) begin
       blocks_sent <= 32'd0;
-    end else if (wb_valid && wb_ready && wb_last) begin
+    end else begin
       blocks_sent <= blocks_sent + 32'd1;
     end
   end
