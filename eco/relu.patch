Release 1.1: the relu flag of the requantizer, with its reference model and testbench runs

diff --git a/design.json b/design.json
index 7ec1bfa..619ae47 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=apb",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=relu"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/drq_requantize.sv b/rtl/drq_requantize.sv
index 3ad56c8..8fe1bcb 100644
--- a/rtl/drq_requantize.sv
+++ b/rtl/drq_requantize.sv
@@ -1,7 +1,8 @@
 // Requantizer of one lane, from the S3 sum to the saturated byte at S8. The bias is added exactly in
 // 33 bits, the product with the unsigned scale is built from two 8-bit halves and summed a stage later,
 // and the shift rounds half to even from a guard and a sticky bit. The shifted value is clamped to
-// 11 bits before rounding, which cannot change the saturated result.
+// 11 bits before rounding, which cannot change the saturated result or its sign, so the relu flag
+// can take the sign of the rounded value and select the zero point in place of the sum.
 module drq_requantize (
   input  logic        clk,
   input  logic        param_clk,
@@ -19,18 +20,19 @@ module drq_requantize (
 
   // Parameter sets
   logic [31:0] next_bias;
-  logic [28:0] next_fields;
+  logic [29:0] next_fields;
   logic [31:0] active_bias;
   logic [15:0] active_scale;
   logic [4:0]  active_shift;
   logic [7:0]  active_zero;
+  logic        active_relu;
 
   always_ff @(posedge param_clk) begin
     if (load_bias) begin
       next_bias <= param_word;
     end
     if (load_fields) begin
-      next_fields <= param_word[28:0];
+      next_fields <= param_word[29:0];
     end
     if (s2_switch) begin
       active_bias <= next_bias;
@@ -39,6 +41,7 @@ module drq_requantize (
       active_scale <= next_fields[15:0];
       active_shift <= next_fields[20:16];
       active_zero  <= next_fields[28:21];
+      active_relu  <= next_fields[29];
     end
   end
 
@@ -76,23 +79,27 @@ module drq_requantize (
   logic signed [41:0] high_s5;
   logic [4:0]         shift_s5;
   logic [7:0]         zero_s5;
+  logic               relu_s5;
 
   always_ff @(posedge clk) begin
     low_s5   <= biased_s4 * $signed({1'b0, active_scale[7:0]});
     high_s5  <= biased_s4 * $signed({1'b0, active_scale[15:8]});
     shift_s5 <= active_shift;
     zero_s5  <= active_zero;
+    relu_s5  <= active_relu;
   end
 
   // S5 product
   logic signed [48:0] product_s6;
   logic [4:0]         shift_s6;
   logic [7:0]         zero_s6;
+  logic               relu_s6;
 
   always_ff @(posedge clk) begin
     product_s6 <= (49'(high_s5) <<< 8) + 49'(low_s5);
     shift_s6   <= shift_s5;
     zero_s6    <= zero_s5;
+    relu_s6    <= relu_s5;
   end
 
   // S6 shift with guard and sticky bits
@@ -104,6 +111,7 @@ module drq_requantize (
   logic               guard_s7;
   logic               sticky_s7;
   logic [7:0]         zero_s7;
+  logic               relu_s7;
 
   assign shifted     = $signed({product_s6, 1'b0}) >>> shift_s6;
   assign floor_value = shifted[49:1];
@@ -126,24 +134,29 @@ module drq_requantize (
     guard_s7  <= shifted[0];
     sticky_s7 <= |(product_s6[29:0] & sticky_mask);
     zero_s7   <= zero_s6;
+    relu_s7   <= relu_s6;
   end
 
   // S7 round half to even
   logic signed [10:0] rounded_s8;
   logic [7:0]         zero_s8;
+  logic               relu_s8;
 
   always_ff @(posedge clk) begin
     rounded_s8 <= floor_s7 + $signed({10'd0, guard_s7 & (sticky_s7 | floor_s7[0])});
     zero_s8    <= zero_s7;
+    relu_s8    <= relu_s7;
   end
 
-  // S8 zero point and saturation
+  // S8 zero point, relu and saturation
   logic signed [11:0] offset;
 
   assign offset = $signed({rounded_s8[10], rounded_s8}) + $signed({{4{zero_s8[7]}}, zero_s8});
 
   always_comb begin
-    if (offset > 12'sd127) begin
+    if (relu_s8 && rounded_s8[10]) begin
+      result = zero_s8;
+    end else if (offset > 12'sd127) begin
       result = 8'h7f;
     end else if (offset < -12'sd128) begin
       result = 8'h80;
diff --git a/tb/drq_model.sv b/tb/drq_model.sv
index 00a6d30..7ea6b53 100644
--- a/tb/drq_model.sv
+++ b/tb/drq_model.sv
@@ -25,6 +25,8 @@ package drq_model;
       if (remainder > half || (remainder == half && quotient[0]))
         quotient = quotient + 1;
     end
+    if (field[29] && quotient < 0)
+      quotient = 0;
     quotient = quotient + longint'($signed(field[28:21]));
     if (quotient > 127)
       quotient = 127;
@@ -42,6 +44,55 @@ package drq_model;
     return field;
   endfunction
 
+  // Worked examples of the interface specification, table "ReLU"
+  localparam int RELU_EXAMPLES = 11;
+
+  typedef struct {
+    int acc;
+    int bias;
+    int scale;
+    int shift;
+    int zero_point;
+    int result_clear;
+    int result_set;
+  } relu_example_t;
+
+  function automatic relu_example_t relu_example(int index);
+    int acc [RELU_EXAMPLES] = '{-50, 0, 1000, -8, -5, 0, 100, -3, 0, 5, 32'sh8000_0000};
+    int bias [RELU_EXAMPLES] = '{-6, 0, -300, 0, 0, 0, 0, 0, 0, 0, 32'sh8000_0000};
+    int scale [RELU_EXAMPLES] = '{1, 1, 5, 1, 1, 1, 1, 1, 1, 1, 1};
+    int shift [RELU_EXAMPLES] = '{4, 0, 6, 4, 0, 0, 0, 0, 0, 0, 0};
+    int zero_point [RELU_EXAMPLES] = '{10, 10, -3, 5, -128, -128, -128, 127, 127, 127, 0};
+    int result_clear [RELU_EXAMPLES] = '{6, 10, 52, 5, -128, -128, -28, 124, 127, 127, -128};
+    int result_set [RELU_EXAMPLES] = '{10, 10, 52, 5, -128, -128, -28, 127, 127, 127, 0};
+    relu_example_t example;
+    example.acc = acc[index];
+    example.bias = bias[index];
+    example.scale = scale[index];
+    example.shift = shift[index];
+    example.zero_point = zero_point[index];
+    example.result_clear = result_clear[index];
+    example.result_set = result_set[index];
+    return example;
+  endfunction
+
+  function automatic string self_test_relu();
+    string text;
+    relu_example_t example;
+    logic [7:0] got;
+    text = "";
+    for (int i = 0; i < RELU_EXAMPLES; i++) begin
+      example = relu_example(i);
+      got = requantize(example.acc, example.bias, pack_field(example.scale, example.shift, example.zero_point, 0));
+      if (got !== example.result_clear[7:0])
+        text = {text, $sformatf(" relu example %0d with relu clear gives %0d, not %0d;", i + 1, $signed(got), example.result_clear)};
+      got = requantize(example.acc, example.bias, pack_field(example.scale, example.shift, example.zero_point, 1));
+      if (got !== example.result_set[7:0])
+        text = {text, $sformatf(" relu example %0d with relu set gives %0d, not %0d;", i + 1, $signed(got), example.result_set)};
+    end
+    return text;
+  endfunction
+
   // Worked examples of the interface specification, table "Requantization"
   function automatic string self_test();
     string text;
@@ -58,6 +109,7 @@ package drq_model;
       if (got !== result[i][7:0])
         text = {text, $sformatf(" example %0d gives %0d, not %0d;", i + 1, $signed(got), result[i])};
     end
+    text = {text, self_test_relu()};
     return text;
   endfunction
 
diff --git a/tb/drq_tb.sv b/tb/drq_tb.sv
index 630269c..b4f9cd1 100644
--- a/tb/drq_tb.sv
+++ b/tb/drq_tb.sv
@@ -488,6 +488,8 @@ module drq_tb;
     bit first;
     bit last;
     int stretch;
+    bit explicit;
+    logic [32*LANES-1:0] data;
   } job_t;
 
   job_t jobs [$];
@@ -507,6 +509,8 @@ module drq_tb;
     job.first = 1'b0;
     job.last = 1'b0;
     job.stretch = current_stretch;
+    job.explicit = 1'b0;
+    job.data = '0;
     return job;
   endfunction
 
@@ -539,6 +543,18 @@ module drq_tb;
     jobs.push_back(job);
   endfunction
 
+  // A single-split row with the given partial sums
+  function automatic void push_data_row(logic [7:0] row, int group, logic [32*LANES-1:0] data);
+    job_t job;
+    job = new_job(JOB_ROW, 1, 1, group);
+    job.row_a = row;
+    job.first = 1'b1;
+    job.last = 1'b1;
+    job.explicit = 1'b1;
+    job.data = data;
+    jobs.push_back(job);
+  endfunction
+
   function automatic void push_bubbles(int count);
     jobs.push_back(new_job(JOB_BUBBLES, count, 1, 0));
   endfunction
@@ -598,7 +614,11 @@ module drq_tb;
             default: row = job.row_a;
           endcase
           case (job.kind)
-            JOB_ROW: beat = row_beat(row, job.group, job.first, job.last, job.splits, 1'b0);
+            JOB_ROW: begin
+              beat = row_beat(row, job.group, job.first, job.last, job.splits, 1'b0);
+              if (job.explicit)
+                beat.data = job.data;
+            end
             JOB_BUBBLES: beat = bubble_beat();
             JOB_MARKER: begin
               beat = bubble_beat();
@@ -1317,6 +1337,7 @@ module drq_tb;
     groups = '{0, 3, 9, 14, 22, 31};
     foreach (groups[i])
       configure_group(groups[i], 0);
+    expect_relu_share();
 
     // Latency of a block closed by its eighth row, then by a marker
     wait_cycles(40);
@@ -2190,6 +2211,111 @@ module drq_tb;
     expect_read(12'h004, STATUS_QUIET);
   endtask
 
+  // Channels of the configured groups whose relu bit is set, which must be a share and not all or none
+  task automatic expect_relu_share();
+    int set;
+    logic [255:0] value;
+    set = 0;
+    foreach (groups[i]) begin
+      value = model.word_value(2 * groups[i] + 1);
+      for (int l = 0; l < LANES; l++)
+        set += int'(value[32 * l + 29]);
+    end
+    $display("relu set in %0d of %0d channels", set, groups.size() * LANES);
+    if (set == 0 || set == groups.size() * LANES)
+      fail($sformatf("relu set in %0d of %0d channels, expected a share", set, groups.size() * LANES));
+  endtask
+
+  // ReLU, new in release 1.1: the worked examples, lanes that differ, group switches and a rewrite
+  task automatic run_relu();
+    relu_example_t example;
+    logic [255:0] bias_word [2];
+    logic [255:0] field_word [2];
+    logic [32*LANES-1:0] data [2];
+    logic [255:0] value;
+    int scale;
+    int shift;
+    int zero_point;
+    int rows;
+
+    // Every worked example with relu set, in lanes 0 to 7 of group 4 and then group 5
+    for (int g = 0; g < 2; g++) begin
+      for (int l = 0; l < LANES; l++) begin
+        example = relu_example((LANES * g + l) % RELU_EXAMPLES);
+        bias_word[g][32 * l +: 32] = example.bias;
+        field_word[g][32 * l +: 32] = pack_field(example.scale, example.shift, example.zero_point, 1);
+        data[g][32 * l +: 32] = example.acc;
+      end
+      write_word(8 + 2 * g, bias_word[g]);
+      write_word(9 + 2 * g, field_word[g], 1'b0);
+    end
+    for (int r = 0; r < 4; r++)
+      push_data_row(8'(r), 4 + r % 2, data[r % 2]);
+    push_marker();
+    drain_all();
+
+    // The same rows after only bit 29 of each lane is cleared, between the tiles
+    for (int g = 0; g < 2; g++) begin
+      for (int l = 0; l < LANES; l++)
+        field_word[g][32 * l + 29] = 1'b0;
+      write_word(9 + 2 * g, field_word[g], 1'b0);
+    end
+    for (int r = 0; r < 4; r++)
+      push_data_row(8'(r + 16), 4 + r % 2, data[r % 2]);
+    push_marker();
+    drain_all();
+
+    // And set again, with the rows sent as a two-row tile of the two groups back to back
+    for (int g = 0; g < 2; g++) begin
+      for (int l = 0; l < LANES; l++)
+        field_word[g][32 * l + 29] = 1'b1;
+      write_word(9 + 2 * g, field_word[g], 1'b0);
+    end
+    for (int r = 0; r < 8; r++)
+      push_data_row(8'(r + 32), 4 + (r / 2) % 2, data[(r / 2) % 2]);
+    drain_all();
+
+    // relu set and clear in neighbouring lanes of one group, on sums of either sign
+    groups = '{6};
+    configure_group(6, 1);
+    value = model.word_value(13);
+    for (int l = 0; l < LANES; l++)
+      value[32 * l + 29] = l[0];
+    write_word(13, value, 1'b0);
+    for (int t = 0; t < 12; t++)
+      push_tile(t % 2, 8 * t, 8, pick(1, 3), 6);
+    drain_all();
+
+    // Groups 7 and 8 alike but for relu, switching on consecutive rows: at full rate in groups of two rows,
+    // then on every row
+    scale = pick(1, 3);
+    shift = 4;
+    for (int l = 0; l < LANES; l++) begin
+      zero_point = pick(-128, 127);
+      bias_word[0][32 * l +: 32] = 32'(pick(-200, 200));
+      field_word[0][32 * l +: 32] = pack_field(scale, shift, zero_point, 1);
+      field_word[1][32 * l +: 32] = pack_field(scale, shift, zero_point, 0);
+    end
+    write_word(14, bias_word[0]);
+    write_word(15, field_word[0], 1'b0);
+    write_word(16, bias_word[0]);
+    write_word(17, field_word[1], 1'b0);
+    magnitude[7] = '{default: 800};
+    magnitude[8] = '{default: 800};
+    push_bubbles(8);
+    current_stretch = 1;
+    rows = 64;
+    for (int r = 0; r < rows; r++)
+      push_row(8'(r), 7 + (r / 2) % 2, 1'b1, 1'b1, 1);
+    current_stretch = 0;
+    push_bubbles(8);
+    for (int r = 0; r < 32; r++)
+      push_row(8'(r + 128), 7 + r % 2, 1'b1, 1'b1, 1);
+    push_marker();
+    drain_all();
+    expect_full_rate(1, "groups of two rows that differ in relu");
+  endtask
+
   // Random tiles, bubbles, markers, consumer rates and APB traffic
   task automatic run_random();
     int budget;
@@ -2285,6 +2411,7 @@ module drq_tb;
       "resets":   run_resets();
       "apb":      run_apb();
       "random":   run_random();
+      "relu":     run_relu();
       default:    fail({"unknown test ", test_name});
     endcase
     if (model.unknown_rows != 0 && !allow_unknown)
