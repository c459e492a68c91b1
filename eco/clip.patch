Release 1.4: STATUS bit clipped and ID 0x4452_5102, with the reference model and testbench runs

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3",
-      "+test=relu"
+      "+test=relu",
+      "+test=clip"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/rtl/drq.sv b/rtl/drq.sv
--- a/rtl/drq.sv
+++ b/rtl/drq.sv
@@ -186,6 +186,8 @@
   logic         transpose_busy;
   logic         writeback_busy;
   logic [31:0]  blocks_sent;
+  logic         write_enable;
+  logic [LANES-1:0] lane_clip;
 
   drq_param_port u_param_port (
     .clk          (core_clk),
@@ -220,11 +222,11 @@
     .idle         (!(sequencer_busy | transpose_busy | writeback_busy)),
     .ready        (seq_shift),
     .credits      (credits),
-    .blocks_sent  (blocks_sent)
+    .blocks_sent  (blocks_sent),
+    .clip         (write_enable & (|lane_clip))
   );
 
   // Transposer control
-  logic       write_enable;
   logic [1:0] write_block;
   logic [2:0] write_row;
   logic       advance;
@@ -302,7 +304,8 @@
       .issue_valid (issue_valid),
       .issue_block (issue_block),
       .issue_beat  (issue_beat),
-      .read_data   (lane_read[64*l +: 64])
+      .read_data   (lane_read[64*l +: 64]),
+      .clip_s9     (lane_clip[l])
     );
   end
 
diff -ruN a/rtl/drq_apb.sv b/rtl/drq_apb.sv
--- a/rtl/drq_apb.sv
+++ b/rtl/drq_apb.sv
@@ -28,7 +28,7 @@
   input  logic [31:0]  ack_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4452_5101;
+  localparam logic [31:0] ID_VALUE = 32'h4452_5102;
 
   localparam logic [11:0] ID_ADDRESS     = 12'h000;
   localparam logic [11:0] STATUS_ADDRESS = 12'h004;
diff -ruN a/rtl/drq_command.sv b/rtl/drq_command.sv
--- a/rtl/drq_command.sv
+++ b/rtl/drq_command.sv
@@ -15,7 +15,8 @@
   input  logic              idle,
   input  logic              ready,
   input  logic signed [6:0] credits,
-  input  logic [31:0]       blocks_sent
+  input  logic [31:0]       blocks_sent,
+  input  logic              clip
 );
 
   localparam logic [9:0] STATUS = 10'd1;
@@ -31,8 +32,23 @@
   assign request_write = cmd_write;
   assign request_word  = cmd_addr[8:3];
 
+  // Clip flag
+  // A STATUS read clears the flag on the edge that samples it, and a clip on that edge sets it again.
+  logic clipped;
+  logic status_read;
+
+  assign status_read = cmd_valid && cmd_addr == STATUS;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else begin
+      clipped <= clip | (clipped & !status_read);
+    end
+  end
+
   assign free_credits = credits[6] ? 6'd0 : credits[5:0];
-  assign status       = {18'd0, free_credits, 6'd0, ready, idle};
+  assign status       = {18'd0, free_credits, 5'd0, clipped, ready, idle};
 
   always_comb begin
     if (cmd_addr == STATUS) begin
diff -ruN a/rtl/drq_lane.sv b/rtl/drq_lane.sv
--- a/rtl/drq_lane.sv
+++ b/rtl/drq_lane.sv
@@ -28,7 +28,8 @@
   input  logic        issue_valid,
   input  logic [1:0]  issue_block,
   input  logic [2:0]  issue_beat,
-  output logic [63:0] read_data
+  output logic [63:0] read_data,
+  output logic        clip_s9
 );
 
   logic        accumulate_clk;
@@ -40,6 +41,7 @@
   logic        s3_last;
   logic        s3_switch;
   logic [7:0]  result;
+  logic        clip_s8;
 
   // Clock gates are held open in reset so that the row tags behind them clear.
   drq_clock_gate u_accumulate_gate (
@@ -99,9 +101,21 @@
     .load_bias  (load_bias),
     .load_fields(load_fields),
     .result     (result),
+    .clip       (clip_s8),
     .busy       (requantize_busy)
   );
 
+  // Clip decision
+  // The S8 registers sit behind the requantizer gate, which can close with the last row still in
+  // them, so the decision is taken every cycle on the free-running clock, like byte_s9.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clip_s9 <= 1'b0;
+    end else begin
+      clip_s9 <= clip_s8;
+    end
+  end
+
   drq_lane_buffer #(
     .LANE(LANE)
   ) u_buffer (
diff -ruN a/rtl/drq_requantize.sv b/rtl/drq_requantize.sv
--- a/rtl/drq_requantize.sv
+++ b/rtl/drq_requantize.sv
@@ -15,6 +15,7 @@
   input  logic        load_bias,
   input  logic        load_fields,
   output logic [7:0]  result,
+  output logic        clip,
   output logic        busy
 );
 
@@ -165,4 +166,7 @@
     end
   end
 
+  // A value that relu sends to the zero point does not count as clipped.
+  assign clip = !(relu_s8 && rounded_s8[10]) && (offset > 12'sd127 || offset < -12'sd128);
+
 endmodule
diff -ruN a/tb/drq_model.sv b/tb/drq_model.sv
--- a/tb/drq_model.sv
+++ b/tb/drq_model.sv
@@ -7,7 +7,8 @@
   localparam int PARAM_WORDS = 64;
 
   // Requantizer arithmetic
-  function automatic logic [7:0] requantize(input logic [31:0] acc, input logic [31:0] bias, input logic [31:0] field);
+  // Value before the clamp, which is q after rounding and relu plus the zero point
+  function automatic longint requantize_offset(input logic [31:0] acc, input logic [31:0] bias, input logic [31:0] field);
     longint total;
     longint product;
     longint quotient;
@@ -27,12 +28,24 @@
     end
     if (field[29] && quotient < 0)
       quotient = 0;
-    quotient = quotient + longint'($signed(field[28:21]));
-    if (quotient > 127)
-      quotient = 127;
-    if (quotient < -128)
-      quotient = -128;
-    return quotient[7:0];
+    return quotient + longint'($signed(field[28:21]));
+  endfunction
+
+  function automatic logic [7:0] requantize(input logic [31:0] acc, input logic [31:0] bias, input logic [31:0] field);
+    longint value;
+    value = requantize_offset(acc, bias, field);
+    if (value > 127)
+      value = 127;
+    if (value < -128)
+      value = -128;
+    return value[7:0];
+  endfunction
+
+  // Clip flag of one lane, new in release 1.4
+  function automatic bit clips(input logic [31:0] acc, input logic [31:0] bias, input logic [31:0] field);
+    longint value;
+    value = requantize_offset(acc, bias, field);
+    return value > 127 || value < -128;
   endfunction
 
   function automatic logic [31:0] pack_field(input int scale, input int shift, input int zero_point, input int spare);
@@ -55,6 +68,8 @@
     int zero_point;
     int result_clear;
     int result_set;
+    bit clip_clear;
+    bit clip_set;
   } relu_example_t;
 
   function automatic relu_example_t relu_example(int index);
@@ -65,6 +80,8 @@
     int zero_point [RELU_EXAMPLES] = '{10, 10, -3, 5, -128, -128, -128, 127, 127, 127, 0};
     int result_clear [RELU_EXAMPLES] = '{6, 10, 52, 5, -128, -128, -28, 124, 127, 127, -128};
     int result_set [RELU_EXAMPLES] = '{10, 10, 52, 5, -128, -128, -28, 127, 127, 127, 0};
+    bit clip_clear [RELU_EXAMPLES] = '{0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 1};
+    bit clip_set [RELU_EXAMPLES] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0};
     relu_example_t example;
     example.acc = acc[index];
     example.bias = bias[index];
@@ -73,6 +90,8 @@
     example.zero_point = zero_point[index];
     example.result_clear = result_clear[index];
     example.result_set = result_set[index];
+    example.clip_clear = clip_clear[index];
+    example.clip_set = clip_set[index];
     return example;
   endfunction
 
@@ -89,6 +108,12 @@
       got = requantize(example.acc, example.bias, pack_field(example.scale, example.shift, example.zero_point, 1));
       if (got !== example.result_set[7:0])
         text = {text, $sformatf(" relu example %0d with relu set gives %0d, not %0d;", i + 1, $signed(got), example.result_set)};
+      if (clips(example.acc, example.bias, pack_field(example.scale, example.shift, example.zero_point, 0)) != example.clip_clear)
+        text = {text, $sformatf(" relu example %0d with relu clear gives clip %0d, not %0d;", i + 1, !example.clip_clear,
+                                example.clip_clear)};
+      if (clips(example.acc, example.bias, pack_field(example.scale, example.shift, example.zero_point, 1)) != example.clip_set)
+        text = {text, $sformatf(" relu example %0d with relu set gives clip %0d, not %0d;", i + 1, !example.clip_set,
+                                example.clip_set)};
     end
     return text;
   endfunction
@@ -102,12 +127,15 @@
     int shift [7] = '{6, 4, 4, 4, 0, 31, 0};
     int zero_point [7] = '{-3, 0, 0, 10, -128, 0, 0};
     int result [7] = '{52, 2, 2, 6, -28, 127, -128};
+    bit clip [7] = '{0, 0, 0, 0, 0, 1, 1};
     logic [7:0] got;
     text = "";
     for (int i = 0; i < 7; i++) begin
       got = requantize(acc[i], bias[i], pack_field(scale[i], shift[i], zero_point[i], 0));
       if (got !== result[i][7:0])
         text = {text, $sformatf(" example %0d gives %0d, not %0d;", i + 1, $signed(got), result[i])};
+      if (clips(acc[i], bias[i], pack_field(scale[i], shift[i], zero_point[i], 0)) != clip[i])
+        text = {text, $sformatf(" example %0d gives clip %0d, not %0d;", i + 1, !clip[i], clip[i])};
     end
     text = {text, self_test_relu()};
     return text;
@@ -189,6 +217,12 @@
     int rows_out;
     int blocks_closed;
 
+    // Clip of the row last taken in: lanes that clip with the old and with the new parameters, and
+    // whether its sum is known
+    logic [LANES-1:0] clip_primary;
+    logic [LANES-1:0] clip_other;
+    bit clip_unknown;
+
     function new();
       for (int r = 0; r < 256; r++) begin
         defined[r] = 0;
@@ -207,6 +241,9 @@
       unknown_rows = 0;
       rows_out = 0;
       blocks_closed = 0;
+      clip_primary = '0;
+      clip_other = '0;
+      clip_unknown = 0;
     endfunction
 
     // Parameter writes
@@ -258,7 +295,8 @@
           defined[r] = 0;
     endfunction
 
-    // A row taken in at stage S0. Returns 1 when it closes a block.
+    // A row taken in at stage S0. Returns 1 when it closes a block. The row's clip is left in clip_primary,
+    // clip_other and clip_unknown.
     function bit take_row(longint cycle, logic [7:0] row, logic [4:0] group, bit first, bit last,
                           logic [32*LANES-1:0] data, bit allow_unknown, output string text);
       logic [255:0] bias_word;
@@ -273,6 +311,9 @@
         sums[row][k] = (first ? 32'h0 : sums[row][k]) + data[32 * k +: 32];
       defined[row] = !unknown;
       updated[row] = cycle;
+      clip_primary = '0;
+      clip_other = '0;
+      clip_unknown = 0;
       if (unknown && !allow_unknown)
         text = $sformatf("stimulus: row %0d updated with no first split since its sum became undefined", row);
       if (!last)
@@ -293,7 +334,10 @@
       for (int k = 0; k < LANES; k++) begin
         open.primary[slot][k] = requantize(sums[row][k], bias_word[32 * k +: 32], field_word[32 * k +: 32]);
         open.other[slot][k] = requantize(sums[row][k], bias_other[32 * k +: 32], field_other[32 * k +: 32]);
+        clip_primary[k] = clips(sums[row][k], bias_word[32 * k +: 32], field_word[32 * k +: 32]);
+        clip_other[k] = clips(sums[row][k], bias_other[32 * k +: 32], field_other[32 * k +: 32]);
       end
+      clip_unknown = unknown;
       open.unknown_sum[slot] = unknown;
       if (unknown)
         unknown_rows++;
@@ -321,6 +365,15 @@
       open = new();
     endfunction
 
+    // The row last taken in clips for certain, or may clip
+    function bit clip_certain();
+      return !clip_unknown && (|clip_primary) && (|clip_other);
+    endfunction
+
+    function bit clip_possible();
+      return clip_unknown || (|clip_primary) || (|clip_other);
+    endfunction
+
     function int open_rows();
       return open.rows;
     endfunction
diff -ruN a/tb/drq_tb.sv b/tb/drq_tb.sv
--- a/tb/drq_tb.sv
+++ b/tb/drq_tb.sv
@@ -11,8 +11,10 @@
   localparam int PORT_TO_PORT = 14;
   localparam int OUTPUT_STAGES = 4;
   localparam int CORE_WAIT_MAX = 16;
-  localparam logic [31:0] ID_VALUE = 32'h4452_5101;
+  localparam logic [31:0] ID_VALUE = 32'h4452_5102;
   localparam logic [31:0] STATUS_QUIET = 32'h0000_2003;
+  localparam logic [31:0] STATUS_CLIPPED = 32'h0000_0004;
+  localparam int CLIP_STAGE = 9;
   localparam int STREAM_DEPTH = 48;
   localparam int MAX_STRETCHES = 64;
 
@@ -210,6 +212,163 @@
     scan_in = step(rng_drive);
   endfunction
 
+  // Clip flag
+  // Each last-split row that clips is queued with the time of the edge at which it leaves S8, and every
+  // STATUS read seen at the APB pins is checked against the queue by the rule of the clip flag. A read is
+  // in progress from the start of the apb_clk cycle of its setup phase to the end of the cycle in which
+  // it completes. Clips that the old or the new parameters of a pending write would give, or that a row
+  // with an undefined sum may give, can explain a set bit but are never owed.
+
+  typedef struct {
+    realtime leaves;
+    bit certain;
+    longint cycle;
+  } clip_event_t;
+
+  clip_event_t clip_queue [$];
+  realtime clip_latest = -1.0;
+  realtime status_previous = 0.0;
+  realtime core_reset_effect = 0.0;
+  bit status_open = 1'b0;
+  bit status_access = 1'b0;
+  realtime status_start = 0.0;
+  realtime status_baseline = 0.0;
+
+  // Clips owed by the next read to start, by the read in progress, and those that came during it
+  bit owed_next = 1'b0;
+  longint owed_next_cycle = 0;
+  bit owed_open = 1'b0;
+  longint owed_open_cycle = 0;
+  bit during_open = 1'b0;
+  longint during_open_cycle = 0;
+
+  int clips_certain = 0;
+  int clips_possible = 0;
+  int status_reads_set = 0;
+  int status_reads_clear = 0;
+  int status_reads_cut = 0;
+
+  function automatic void clip_taken(longint row_cycle);
+    clip_event_t item;
+    if (!model.clip_possible())
+      return;
+    item.leaves = $realtime + core_period * (real'(CLIP_STAGE) + 0.25);
+    item.certain = model.clip_certain();
+    item.cycle = row_cycle + CLIP_STAGE;
+    clip_queue.push_back(item);
+  endfunction
+
+  function automatic void clip_advance(realtime limit);
+    clip_event_t item;
+    while (clip_queue.size() != 0 && clip_queue[0].leaves <= limit) begin
+      item = clip_queue.pop_front();
+      clip_latest = item.leaves;
+      if (!item.certain) begin
+        clips_possible++;
+        continue;
+      end
+      clips_certain++;
+      if (status_open) begin
+        if (!during_open)
+          during_open_cycle = item.cycle;
+        during_open = 1'b1;
+      end else begin
+        if (!owed_next)
+          owed_next_cycle = item.cycle;
+        owed_next = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic void clip_forget();
+    owed_next = 1'b0;
+    owed_open = 1'b0;
+    during_open = 1'b0;
+  endfunction
+
+  // A core reset clears the flag once it has taken effect, and the rows in flight never reach S8
+  function automatic void clip_core_reset();
+    clip_advance($realtime + RESET_EFFECT_EDGES * core_period);
+    clip_queue.delete();
+    clip_forget();
+    core_reset_effect = $realtime + RESET_EFFECT_EDGES * core_period;
+  endfunction
+
+  function automatic void status_begin(realtime at);
+    clip_advance(at);
+    status_open = 1'b1;
+    status_access = 1'b0;
+    status_start = at;
+    status_baseline = (status_previous > core_reset_effect) ? status_previous : core_reset_effect;
+    owed_open = owed_next;
+    owed_open_cycle = owed_next_cycle;
+    owed_next = 1'b0;
+    during_open = 1'b0;
+  endfunction
+
+  // An APB reset that cuts the read short can lose every clip the core domain had seen
+  function automatic void status_cut(realtime at);
+    clip_advance(at);
+    status_open = 1'b0;
+    status_reads_cut++;
+    clip_forget();
+  endfunction
+
+  function automatic void status_end(realtime at, logic [31:0] data, logic error);
+    clip_advance(at);
+    status_open = 1'b0;
+
+    // A read answered with an error leaves the flag as it is
+    if (error !== 1'b0) begin
+      if (owed_open || during_open) begin
+        owed_next_cycle = owed_open ? owed_open_cycle : during_open_cycle;
+        owed_next = 1'b1;
+      end
+      owed_open = 1'b0;
+      during_open = 1'b0;
+      return;
+    end
+
+    if ($isunknown(data[2])) begin
+      fail($sformatf("STATUS reads %h, with clipped unknown", data));
+    end else if (data[2]) begin
+      status_reads_set++;
+      if (clip_latest <= status_baseline)
+        fail($sformatf("STATUS reads %h, with clipped set although no row clipped after the previous STATUS read started",
+                       data));
+    end else begin
+      status_reads_clear++;
+      if (owed_open)
+        fail($sformatf("STATUS reads %h, with clipped clear although a row clipped as it left S8 in cycle %0d, before the read",
+                       data, owed_open_cycle));
+      if (during_open) begin
+        owed_next = 1'b1;
+        owed_next_cycle = during_open_cycle;
+      end
+    end
+    owed_open = 1'b0;
+    during_open = 1'b0;
+    status_previous = status_start;
+  endfunction
+
+  // A read that ends with a new setup phase or without psel is dropped, as is one in an APB reset
+  initial
+    forever begin
+      @(negedge apb_clk);
+      #(APB_PERIOD / 4.0);
+      if (status_open) begin
+        if (apb_rst_n !== 1'b1 || apb_psel !== 1'b1 || (apb_penable !== 1'b1 && status_access)) begin
+          status_cut($realtime);
+        end else if (apb_penable === 1'b1) begin
+          status_access = 1'b1;
+          if (apb_pready === 1'b1)
+            status_end($realtime + APB_PERIOD / 4.0, apb_prdata, apb_pslverr);
+        end
+      end
+      if (!status_open && apb_psel === 1'b1 && apb_penable !== 1'b1 && apb_pwrite === 1'b0 && apb_paddr === 12'h004)
+        status_begin($realtime - 0.75 * APB_PERIOD);
+    end
+
   // Core-side bookkeeping and checks, one sample a cycle
 
   // Reset state
@@ -292,6 +451,7 @@
       rows_taken++;
       if (item.last) begin
         last_rows_taken++;
+        clip_taken(cycle);
         if (param_write_busy || held_state == 2 || param_access_late())
           need = 2;
         else if (held_state == 0)
@@ -543,18 +703,23 @@
     jobs.push_back(job);
   endfunction
 
-  // A single-split row with the given partial sums
-  function automatic void push_data_row(logic [7:0] row, int group, logic [32*LANES-1:0] data);
+  // A row split with the given partial sums
+  function automatic void push_data_split(logic [7:0] row, int group, bit first, bit last, logic [32*LANES-1:0] data);
     job_t job;
     job = new_job(JOB_ROW, 1, 1, group);
     job.row_a = row;
-    job.first = 1'b1;
-    job.last = 1'b1;
+    job.first = first;
+    job.last = last;
     job.explicit = 1'b1;
     job.data = data;
     jobs.push_back(job);
   endfunction
 
+  // A single-split row with the given partial sums
+  function automatic void push_data_row(logic [7:0] row, int group, logic [32*LANES-1:0] data);
+    push_data_split(row, group, 1'b1, 1'b1, data);
+  endfunction
+
   function automatic void push_bubbles(int count);
     jobs.push_back(new_job(JOB_BUBBLES, count, 1, 0));
   endfunction
@@ -967,6 +1132,7 @@
   initial begin
     apb_result_t result;
     int start_count;
+    logic [31:0] mask;
     forever begin
       wait (op_request);
       result.rdata = 32'h0;
@@ -976,8 +1142,10 @@
       case (op_kind)
         OP_ACCESS: apb_checked(op_first[0], 12'(op_second), op_value[31:0], result);
         OP_EXPECT: begin
+          // Bit 2 of STATUS is left to the rule of the clip flag
           serve_read(12'(op_first), result);
-          if (!result.aborted && !result.error && result.rdata !== op_value[31:0])
+          mask = (op_first == 12'h004) ? ~STATUS_CLIPPED : 32'hFFFF_FFFF;
+          if (!result.aborted && !result.error && (result.rdata & mask) !== (op_value[31:0] & mask))
             fail($sformatf("read of %h returned %h, expected %h", 12'(op_first), result.rdata, op_value[31:0]));
         end
         OP_BLOCKS: begin
@@ -990,7 +1158,7 @@
           serve_read(12'h004, result);
           op_status = result.rdata;
           op_ok = !result.aborted && !result.error;
-          if (op_ok && (op_status[31:14] != 0 || op_status[7:2] != 0 || op_status[13:8] > POOL))
+          if (op_ok && (op_status[31:14] != 0 || op_status[7:3] != 0 || op_status[13:8] > POOL))
             fail($sformatf("STATUS reads %h, with bits set outside its fields", op_status));
         end
         OP_STAGE: serve_stage(op_first, op_value[31:0], op_second);
@@ -1078,6 +1246,7 @@
     core_pin_changes++;
     core_fall_time = $realtime;
     fall_cycle = cycle;
+    clip_core_reset();
     model.forget_since(cycle - RESET_FORGET_CYCLES);
     model.reset_core();
     stream.delete();
@@ -1488,8 +1657,8 @@
     if (last_rows_taken - start_count != POOL)
       fail($sformatf("%0d last-split rows taken in with wb_ready low, expected %0d", last_rows_taken - start_count, POOL));
     read_status(status, ok);
-    if (ok && status !== 32'h0)
-      fail($sformatf("STATUS reads %h with the pool empty, expected 0", status));
+    if (ok && (status & ~STATUS_CLIPPED) !== 32'h0)
+      fail($sformatf("STATUS reads %h with the pool empty, expected 0 but for clipped", status));
     if (drain_ready !== 1'b0)
       fail("drain_ready high with the pool empty");
 
@@ -1643,8 +1812,8 @@
     if (last_rows_taken - start_count != 25)
       fail($sformatf("%0d rows taken in before the close took its credits, expected 25", last_rows_taken - start_count));
     read_status(status, ok);
-    if (ok && status !== 32'h0)
-      fail($sformatf("STATUS reads %h after a close emptied the pool, expected 0", status));
+    if (ok && (status & ~STATUS_CLIPPED) !== 32'h0)
+      fail($sformatf("STATUS reads %h after a close emptied the pool, expected 0 but for clipped", status));
     wb_high_percent = 100;
     drain_all();
     check_quiet();
@@ -2202,7 +2371,7 @@
       read_status(status, ok);
       if (jobs.size() == 0)
         fail("stimulus: sparse traffic ran out before the STATUS reads");
-      if (ok && status !== 32'h0000_2002)
+      if (ok && (status & ~STATUS_CLIPPED) !== 32'h0000_2002)
         fail($sformatf("STATUS reads %h with one %s in flight every %0d beats, expected 00002002",
                        status, markers ? "marker" : "row", SPARSE_PERIOD));
     end
@@ -2316,6 +2485,373 @@
     expect_full_rate(1, "groups of two rows that differ in relu");
   endtask
 
+  // Clip flag, new in release 1.4
+
+  localparam int CLAMP_GROUP = 1;
+  localparam int ROUND_GROUP = 2;
+  localparam int RELU_GROUP = 3;
+  localparam int PLAIN_GROUP = 4;
+  localparam int HIGH_GROUP = 5;
+
+  int clip_rows = 0;
+
+  function automatic logic [32*LANES-1:0] every_lane(int value);
+    logic [32*LANES-1:0] data;
+    for (int l = 0; l < LANES; l++)
+      data[32 * l +: 32] = value;
+    return data;
+  endfunction
+
+  function automatic logic [32*LANES-1:0] lanes_of(int values [LANES]);
+    logic [32*LANES-1:0] data;
+    for (int l = 0; l < LANES; l++)
+      data[32 * l +: 32] = values[l];
+    return data;
+  endfunction
+
+  // Single-split rows in bank 0, each at a new address
+  function automatic void push_clip_row(int group, logic [32*LANES-1:0] data);
+    push_data_row(8'(clip_rows % 128), group, data);
+    clip_rows++;
+  endfunction
+
+  // Zero bias and the same fields in every lane
+  task automatic write_clip_group(int group, int scale, int shift, int zero_point, int relu);
+    logic [255:0] field_word;
+    for (int l = 0; l < LANES; l++)
+      field_word[32 * l +: 32] = pack_field(scale, shift, zero_point, relu);
+    write_word(2 * group, 256'h0);
+    write_word(2 * group + 1, field_word, 1'b0);
+    magnitude[group] = '{default: 60};
+  endtask
+
+  // The rows sent so far are taken in and their clips have reached the flag
+  task automatic settle();
+    wait_taken_in();
+    wait_cycles(CLIP_STAGE + 8);
+  endtask
+
+  task automatic expect_clipped(bit expected, string what);
+    logic [31:0] status;
+    bit ok;
+    read_status(status, ok);
+    if (!ok)
+      fail($sformatf("STATUS read %s did not complete", what));
+    else if (status[2] !== expected)
+      fail($sformatf("STATUS reads %h %s, expected clipped %0d", status, what, expected));
+  endtask
+
+  task automatic expect_status(logic [31:0] expected, string what);
+    logic [31:0] status;
+    bit ok;
+    read_status(status, ok);
+    if (!ok)
+      fail($sformatf("STATUS read %s did not complete", what));
+    else if (status !== expected)
+      fail($sformatf("STATUS reads %h %s, expected %h", status, what, expected));
+  endtask
+
+  // The first read after the rows shows the clip and the second does not
+  task automatic expect_clip_once(string what);
+    settle();
+    expect_clipped(1'b1, what);
+    expect_clipped(1'b0, {"in a second read ", what});
+  endtask
+
+  task automatic run_clip();
+    int edges [LANES] = '{127, -128, 127, -128, 127, -128, 127, -128};
+    int bounds [2] = '{128, -129};
+    int rounded [LANES] = '{253, 254, -256, -257, 253, 254, -256, -257};
+    int relu_values [LANES] = '{-50, -1000, 32'sh8000_0000, -1, 0, 227, -28, -29};
+    int high_values [LANES] = '{-1000, 27, -5, 0, 32'sh8000_0000, 27, -1, 27};
+    logic [32*LANES-1:0] data;
+    logic [32*LANES-1:0] partial;
+    logic [7:0] row_a;
+    logic [7:0] row_b;
+    logic [31:0] status;
+    bit ok;
+    bit done;
+    apb_result_t result;
+    realtime reset_start;
+    int set_before;
+    int clear_before;
+    int lane;
+    int lost;
+    int kept;
+    int completed;
+
+    write_clip_group(CLAMP_GROUP, 1, 0, 0, 0);
+    write_clip_group(ROUND_GROUP, 1, 1, 0, 0);
+    write_clip_group(RELU_GROUP, 1, 0, -100, 1);
+    write_clip_group(PLAIN_GROUP, 1, 0, -100, 0);
+    write_clip_group(HIGH_GROUP, 1, 0, 100, 1);
+    expect_status(STATUS_QUIET, "before the first row");
+
+    // Exactly 127 and -128 in every lane
+    push_clip_row(CLAMP_GROUP, every_lane(127));
+    push_clip_row(CLAMP_GROUP, every_lane(-128));
+    push_clip_row(CLAMP_GROUP, lanes_of(edges));
+    settle();
+    expect_clipped(1'b0, "after rows of exactly 127 and -128");
+
+    // Each bound alone in each lane, then the widest sums
+    for (int l = 0; l < LANES; l++)
+      for (int b = 0; b < 2; b++) begin
+        data = lanes_of(edges);
+        data[32 * l +: 32] = bounds[b];
+        push_clip_row(CLAMP_GROUP, data);
+        expect_clip_once($sformatf("after a row with %0d in lane %0d", bounds[b], l));
+      end
+    push_clip_row(CLAMP_GROUP, every_lane(32'sh7FFF_FFFF));
+    expect_clip_once("after a row of the largest sums");
+    push_clip_row(CLAMP_GROUP, every_lane(32'sh8000_0000));
+    expect_clip_once("after a row of the most negative sums");
+    push_marker();
+    drain_all();
+
+    // With a shift of 1, 255 is 127.5 and rounds to 128, and -257 is -128.5 and rounds to -128
+    push_clip_row(ROUND_GROUP, lanes_of(rounded));
+    settle();
+    expect_clipped(1'b0, "after sums that round to 127 and -128");
+    for (int l = 0; l < LANES; l++) begin
+      data = lanes_of(rounded);
+      data[32 * l +: 32] = l[0] ? -259 : 255;
+      push_clip_row(ROUND_GROUP, data);
+      expect_clip_once($sformatf("after a row with %0d in lane %0d at a shift of 1", l[0] ? -259 : 255, l));
+    end
+    push_marker();
+    drain_all();
+
+    // relu sends negative results to the zero point of -100 without a clip, and the same row clips
+    // without relu. Positive results still clip.
+    push_clip_row(RELU_GROUP, lanes_of(relu_values));
+    push_clip_row(RELU_GROUP, every_lane(32'sh8000_0000));
+    settle();
+    expect_clipped(1'b0, "after relu rows sent to the zero point");
+    push_clip_row(PLAIN_GROUP, lanes_of(relu_values));
+    expect_clip_once("after the same row without relu");
+    for (int l = 0; l < LANES; l++) begin
+      data = lanes_of(relu_values);
+      data[32 * l +: 32] = 228;
+      push_clip_row(RELU_GROUP, data);
+      expect_clip_once($sformatf("after a relu row with 228 in lane %0d", l));
+    end
+    push_clip_row(HIGH_GROUP, lanes_of(high_values));
+    settle();
+    expect_clipped(1'b0, "after relu rows at a zero point of 100");
+    data = lanes_of(high_values);
+    data[32 * 3 +: 32] = 28;
+    push_clip_row(HIGH_GROUP, data);
+    expect_clip_once("after a relu row with 28 in lane 3 at a zero point of 100");
+    push_marker();
+    drain_all();
+
+    // First and middle splits of sums far outside the range, each right behind a last split, which
+    // keeps the requantizer clock running so that they reach S8
+    for (int k = 0; k < 4; k++) begin
+      row_a = 8'h80 + 8'(2 * k);
+      row_b = row_a + 8'd1;
+      push_clip_row(CLAMP_GROUP, every_lane(10));
+      push_data_split(row_a, CLAMP_GROUP, 1'b1, 1'b0, every_lane(5000));
+      push_clip_row(CLAMP_GROUP, every_lane(-10));
+      push_data_split(row_a, CLAMP_GROUP, 1'b0, 1'b0, every_lane(5000));
+      push_clip_row(CLAMP_GROUP, every_lane(20));
+      push_data_split(row_b, CLAMP_GROUP, 1'b1, 1'b0, every_lane(-7000));
+      push_data_split(row_a, CLAMP_GROUP, 1'b0, 1'b1, every_lane(-9990));
+      push_data_split(row_b, CLAMP_GROUP, 1'b0, 1'b1, every_lane(6950));
+      push_bubbles(k);
+    end
+    settle();
+    expect_clipped(1'b0, "after first and middle splits behind last splits");
+    push_marker();
+    drain_all();
+
+    // A one-row clipping tile, then idle. Its row stays in the S8 registers while the requantizer
+    // clock is stopped, and a marker and a first split follow it.
+    push_clip_row(CLAMP_GROUP, every_lane(200));
+    wait_taken_in();
+    wait_cycles(200);
+    expect_clipped(1'b1, "after a one-row clipping tile and idle");
+    expect_clipped(1'b0, "in a second read after a one-row clipping tile and idle");
+    push_marker();
+    push_bubbles(20);
+    push_data_split(8'h90, CLAMP_GROUP, 1'b1, 1'b0, every_lane(-9000));
+    settle();
+    expect_clipped(1'b0, "after a marker and a first split behind a clipping row");
+    drain_all();
+
+    // Other accesses leave the flag alone, a write to STATUS included
+    push_clip_row(CLAMP_GROUP, every_lane(-200));
+    settle();
+    check_blocks();
+    expect_read(12'h000, ID_VALUE);
+    read_sub(2 * CLAMP_GROUP + 1, 3);
+    apb_call(1'b1, 12'h004, 32'hFFFF_FFFF, result);
+    expect_clipped(1'b1, "after other accesses with a clip pending");
+    expect_clipped(1'b0, "in a second read after other accesses with a clip pending");
+
+    // Two-row tiles with splits back to back and the clip on either row, then bubbles and first splits
+    for (int which = 0; which < 2; which++)
+      for (int splits = 2; splits <= 3; splits++) begin
+        row_a = 8'hA0 + 8'(4 * which + 2 * (splits - 2));
+        row_b = row_a + 8'd1;
+        lane = (3 * which + splits) % LANES;
+        for (int s = 0; s < splits; s++) begin
+          partial = every_lane(6000);
+          if (s == splits - 1) begin
+            partial = every_lane(40 - 6000 * (splits - 1));
+            if (which == 0)
+              partial[32 * lane +: 32] = 130 - 6000 * (splits - 1);
+          end
+          push_data_split(row_a, CLAMP_GROUP, s == 0, s == splits - 1, partial);
+          partial = every_lane(-6000);
+          if (s == splits - 1) begin
+            partial = every_lane(-40 + 6000 * (splits - 1));
+            if (which == 1)
+              partial[32 * lane +: 32] = -130 + 6000 * (splits - 1);
+          end
+          push_data_split(row_b, CLAMP_GROUP, s == 0, s == splits - 1, partial);
+        end
+        push_bubbles(3);
+        push_data_split(8'hB0, CLAMP_GROUP, 1'b1, 1'b0, every_lane(9000));
+        push_data_split(8'hB1, CLAMP_GROUP, 1'b1, 1'b0, every_lane(-9000));
+        expect_clip_once($sformatf("after a two-row tile of %0d splits with the clip in lane %0d of its %s row",
+                                   splits, lane, which ? "second" : "first"));
+      end
+    push_marker();
+    drain_all();
+
+    // STATUS reads back to back during traffic, with a clipping row now and then
+    set_before = status_reads_set;
+    clear_before = status_reads_clear;
+    current_stretch = 1;
+    done = 1'b0;
+    fork
+      begin
+        for (int t = 0; t < 600; t++) begin
+          if (t % 40 == 5 || chance(2)) begin
+            data = every_lane(0);
+            for (int l = 0; l < LANES; l++)
+              data[32 * l +: 32] = pick(-128, 127);
+            data[32 * pick(0, LANES - 1) +: 32] = chance(50) ? pick(128, 4000) : pick(-4000, -129);
+            push_clip_row(CLAMP_GROUP, data);
+          end else begin
+            push_tile(pick(0, 1), pick(0, 127), pick(1, 4), pick(1, 3), CLAMP_GROUP);
+          end
+          throttle();
+        end
+        wait_taken_in();
+        wait_cycles(CLIP_STAGE + 8);
+        done = 1'b1;
+      end
+      while (!done)
+        read_status(status, ok);
+    join
+    current_stretch = 0;
+    expect_full_rate(1, "traffic with STATUS reads back to back");
+    $display("STATUS reads in traffic: %0d with clipped set, %0d clear", status_reads_set - set_before,
+             status_reads_clear - clear_before);
+    if (status_reads_set - set_before < 4 || status_reads_clear - clear_before < 4)
+      fail("stimulus: the reads in traffic did not see both values of clipped often enough");
+    read_status(status, ok);
+    expect_clipped(1'b0, "in the second read after traffic");
+    push_marker();
+    drain_all();
+
+    // A clip that reaches the flag at each cycle of a STATUS read in turn, the cycle in which the core
+    // domain samples it included, and one after the read
+    for (int k = 0; k < 60; k++) begin
+      @(negedge apb_clk);
+      fork
+        begin
+          repeat (3)
+            @(negedge apb_clk);
+          read_status(status, ok);
+        end
+        begin
+          wait_cycles(k);
+          push_clip_row(CLAMP_GROUP, every_lane(k[0] ? 150 : -150));
+        end
+      join
+      settle();
+      read_status(status, ok);
+      expect_clipped(1'b0, $sformatf("in a third read after the clip of sweep step %0d", k));
+    end
+    push_marker();
+    drain_all();
+
+    // A core reset with the flag set clears it
+    push_clip_row(CLAMP_GROUP, every_lane(-300));
+    settle();
+    core_reset(4);
+    wait_cycles(16);
+    expect_status(STATUS_QUIET, "in the first read after a core reset with the flag set");
+
+    // The flag survives an APB reset, whether the clip came before the reset or during it
+    push_clip_row(CLAMP_GROUP, every_lane(300));
+    settle();
+    apb_reset(2.5 * APB_PERIOD);
+    expect_clipped(1'b1, "after an APB reset with a clip pending");
+    expect_clipped(1'b0, "in a second read after an APB reset with a clip pending");
+    reset_start = $realtime;
+    fork
+      apb_reset(8.0 * APB_PERIOD);
+      begin
+        wait_cycles(4);
+        push_clip_row(CLAMP_GROUP, every_lane(-400));
+      end
+    join
+    clip_advance($realtime);
+    if (clip_latest < reset_start || clip_latest > apb_rise_time)
+      fail("stimulus: the row did not clip during the APB reset");
+    expect_clip_once("after a clip during an APB reset");
+
+    // APB resets that cut a STATUS read short at many points. The read after the reset may have lost
+    // the clip, and the one after that must show the flag clear.
+    lost = 0;
+    kept = 0;
+    completed = 0;
+    for (int k = 0; k < 14; k++) begin
+      data = every_lane(0);
+      data[32 * (k % LANES) +: 32] = k[0] ? 129 : -130;
+      push_clip_row(CLAMP_GROUP, data);
+      settle();
+      fork
+        apb_read(12'h004, result);
+        begin
+          @(posedge apb_psel);
+          #((0.2 + 0.4 * k) * APB_PERIOD);
+          apb_reset(2.2 * APB_PERIOD);
+        end
+      join
+      if (!result.aborted) begin
+        completed++;
+        if (result.error || result.rdata[2] !== 1'b1)
+          fail($sformatf("STATUS read completed ahead of an APB reset with %h and apb_pslverr %b, expected clipped set",
+                         result.rdata, result.error));
+      end else begin
+        read_status(status, ok);
+        if (ok && status[2])
+          kept++;
+        else
+          lost++;
+      end
+      expect_clipped(1'b0, "in the second read after an APB reset that cut a STATUS read short");
+    end
+    $display("STATUS reads cut by an APB reset: %0d lost the clip, %0d kept it, %0d completed before the reset",
+             lost, kept, completed);
+    if (lost + kept < 6)
+      fail($sformatf("stimulus: only %0d of 14 APB resets cut a STATUS read short", lost + kept));
+    push_marker();
+    drain_all();
+    wait_cycles(30);
+
+    // Registers of a quiet slice
+    expect_status(STATUS_QUIET, "on a quiet slice after the clip cases");
+    expect_read(12'h000, ID_VALUE);
+    $display("clip cases: %0d rows sent, %0d clips", clip_rows, clips_certain);
+  endtask
+
   // Random tiles, bubbles, markers, consumer rates and APB traffic
   task automatic run_random();
     int budget;
@@ -2412,10 +2948,14 @@
       "apb":      run_apb();
       "random":   run_random();
       "relu":     run_relu();
+      "clip":     run_clip();
       default:    fail({"unknown test ", test_name});
     endcase
     if (model.unknown_rows != 0 && !allow_unknown)
       fail($sformatf("%0d rows had undefined sums", model.unknown_rows));
+    clip_advance($realtime);
+    $display("clip flag: %0d clips, %0d possible clips, %0d STATUS reads with clipped set, %0d clear, %0d cut short",
+             clips_certain, clips_possible, status_reads_set, status_reads_clear, status_reads_cut);
     $display("test=%s seed=%0d: %0d rows taken in, %0d last splits, %0d blocks closed, %0d beats checked, %0d core cycles",
              test_name, seed, rows_taken, last_rows_taken, model.blocks_closed, beats_received, cycle);
     if (errors == 0)
diff -ruN a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -13,7 +13,7 @@
   localparam int POWER_UP_EDGES = 5;
   localparam int APB_WAIT_LIMIT = 64;
   localparam int DRAIN_WAIT_LIMIT = 200;
-  localparam logic [31:0] ID_VALUE = 32'h4452_5101;
+  localparam logic [31:0] ID_VALUE = 32'h4452_5102;
 
   logic core_clk = 1'b0;
   logic apb_clk = 1'b0;
@@ -79,6 +79,8 @@
   int unknown_apb = 0;
   int wb_beats = 0;
   int apb_reads = 0;
+  int id_reads = 0;
+  int id_errors = 0;
 
   always @(posedge core_clk) begin
     if (core_checking) begin
@@ -119,6 +121,7 @@
   end
 
   // APB master
+  // ID reads are compared with the register map's value.
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
     int waited;
     @(negedge apb_clk);
@@ -136,6 +139,12 @@
     end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
     if (apb_pready !== 1'b1) begin
       $error("APB access to %h never completed", address);
+    end else if (!write && address == 12'h000) begin
+      id_reads++;
+      if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
+        $display("%t: ID reads %h with apb_pslverr %b, expected %h", $realtime, apb_prdata, apb_pslverr, ID_VALUE);
+        id_errors++;
+      end
     end
     @(negedge apb_clk);
     apb_psel = 1'b0;
@@ -204,6 +213,8 @@
     $display("%6s %10d %12s %10d", "apb", unknown_apb, "every edge", apb_reads);
     if (unknown_core != 0 || unknown_apb != 0) begin
       $error("reset: %0d unknown core outputs and %0d unknown APB outputs", unknown_core, unknown_apb);
+    end else if (id_errors != 0 || id_reads < 2) begin
+      $error("reset: %0d of %0d ID reads returned another value than %h", id_errors, id_reads, ID_VALUE);
     end else if (wb_beats < 2 * LANES || apb_reads < 5) begin
       $error("reset: too few transfers to check the data outputs (%0d writeback beats, %0d APB reads)",
              wb_beats, apb_reads);
diff -ruN a/tests/bench/drq_blocks_tb.sv b/tests/bench/drq_blocks_tb.sv
--- a/tests/bench/drq_blocks_tb.sv
+++ b/tests/bench/drq_blocks_tb.sv
@@ -9,6 +9,7 @@
   localparam logic [11:0] STATUS_ADDRESS = 12'h004;
   localparam logic [11:0] BLOCKS_ADDRESS = 12'h008;
   localparam logic [31:0] STATUS_QUIET = 32'h0000_2003;
+  localparam logic [31:0] STATUS_CLIPPED = 32'h0000_0004;
   localparam int GROUP_FULL = 5;
   localparam int GROUP_PARTIAL = 6;
 
@@ -139,6 +140,7 @@
   longint pushed = 0;
   longint taken = 0;
   longint rows_taken = 0;
+  bit clipped = 1'b0;
 
   function automatic beat_t bubble();
     beat_t beat;
@@ -215,6 +217,7 @@
       if (text != "")
         fail(text);
       rows_taken++;
+      clipped |= |model.clip_primary;
     end else if (beat.last) begin
       void'(model.take_marker(cycle));
     end
@@ -473,12 +476,17 @@
     blocks_out_read = blocks_out;
   endtask
 
+  // A quiet slice, with the clip flag set when some row clipped since the last STATUS read. The parameters
+  // never change during traffic, so every clip is known.
   task automatic check_status(string after);
     logic [31:0] value;
+    logic [31:0] expected;
     bit error;
+    expected = clipped ? STATUS_QUIET | STATUS_CLIPPED : STATUS_QUIET;
     apb_access(1'b0, STATUS_ADDRESS, 32'h0, value, error);
-    if (error || value !== STATUS_QUIET)
-      fail($sformatf("STATUS reads %h with apb_pslverr %b after %s, expected %h", value, error, after, STATUS_QUIET));
+    if (error || value !== expected)
+      fail($sformatf("STATUS reads %h with apb_pslverr %b after %s, expected %h", value, error, after, expected));
+    clipped = 1'b0;
   endtask
 
   // Power-up
@@ -502,6 +510,7 @@
     core_rst_n = 1'b0;
     in_reset = 1'b1;
     model.reset_core();
+    clipped = 1'b0;
     repeat (cycles) @(negedge core_clk);
     #(core_period / 8.0);
     core_rst_n = 1'b1;
