--- tb/ple_tb.sv
+++ tb/ple_tb.sv
@@ -24,6 +24,8 @@
   localparam logic [7:0] OP_WAIT_DRAIN    = 8'h32;
   localparam logic [7:0] OP_CUT           = 8'h33;
   localparam logic [7:0] OP_SUBSET        = 8'h34;
+  localparam logic [7:0] OP_SWITCH        = 8'h35;
+  localparam logic [7:0] OP_SWEEP_END     = 8'h36;
   localparam logic [7:0] OP_RESET_PULSE   = 8'h40;
   localparam logic [7:0] OP_HOST_READY    = 8'h41;
   localparam logic [7:0] OP_QUIET         = 8'h42;
@@ -75,6 +77,7 @@
   logic [63:0] stimulus [0:STIMULUS_WORDS-1];
   logic [19:0] expected [0:EXPECTED_WORDS-1];
   string       test_name;
+  string       cases_folder;
   real         core_period_ns;
   int          error_count;
   int          step;
@@ -477,6 +480,60 @@
   logic        subset_fs;
   int          skipped_peaks;
 
+  // In switch mode each expected peak is given twice, under the old and under the new
+  // tolerance entries. Every peak must match one of them, the old ones up to exactly one
+  // switch and the new ones after it.
+  bit          switch_mode;
+  int          switch_phase;
+  int          switch_peak;
+  int          switch_at;
+  int          switch_positions [$];
+  logic [15:0] switch_words [3];
+  logic        switch_fs;
+
+  function automatic bit triple_matches(input int index, input logic fs, input logic [15:0] words [3]);
+    return words[0] === expected[index][15:0] && words[1] === expected[index + 1][15:0]
+           && words[2] === expected[index + 2][15:0] && fs === (expected[index][19:16] == KIND_WORD_FS);
+  endfunction
+
+  task automatic check_switch(input logic fs, input logic [15:0] data);
+    bit old_match;
+    bit new_match;
+    if (switch_phase == 0)
+      switch_fs = fs;
+    switch_words[switch_phase] = data;
+    switch_phase++;
+    if (switch_phase < 3)
+      return;
+    switch_phase = 0;
+    if (expected[expected_index][19:16] == KIND_SEGMENT || expected_index + 5 >= expected_count) begin
+      report_error($sformatf("host peak %s after the %0d peaks expected in switch mode", describe(switch_words[0], 0),
+                             switch_peak));
+      return;
+    end
+    old_match = triple_matches(expected_index, switch_fs, switch_words);
+    new_match = triple_matches(expected_index + 3, switch_fs, switch_words);
+    if (switch_at < 0 && !old_match && new_match)
+      switch_at = switch_peak;
+    if (switch_at < 0 ? !old_match : !new_match)
+      report_error($sformatf("segment %0d peak %0d: got %s, %s, %s, which matches %s", segment_number, switch_peak,
+                             describe(switch_words[0], 0), describe(switch_words[1], 1), describe(switch_words[2], 2),
+                             old_match ? "only the old entries after the switch" : "neither the old nor the new entries"));
+    expected_index += 6;
+    switch_peak++;
+  endtask
+
+  task automatic end_switch(input int flags);
+    $display("tolerance switch at peak %0d of %0d", switch_at, switch_peak);
+    if (flags[0] && (switch_at < 1 || switch_at >= switch_peak))
+      report_error($sformatf("the switch is not inside the %0d peaks (peak %0d)", switch_peak, switch_at));
+    if (switch_phase != 0)
+      report_error("switch mode ends inside a peak");
+    if (!(switch_at inside {switch_positions}))
+      switch_positions.push_back(switch_at);
+    switch_mode = 1'b0;
+  endtask
+
   function automatic string describe(input logic [15:0] word, input int position);
     case (position)
       0: return $sformatf("%04h (unlabeled %0d, u %0d)", word, word[15], word[14:0]);
@@ -534,6 +591,10 @@
       check_subset(fs, data);
       return;
     end
+    if (switch_mode) begin
+      check_switch(fs, data);
+      return;
+    end
     entry = expected[expected_index];
     position = (expected_index - segment_start) % 3;
     if (entry[19:16] != KIND_WORD && entry[19:16] != KIND_WORD_FS) begin
@@ -725,6 +786,23 @@
           else
             $display("%0d expected peaks were refused", skipped_peaks);
         end
+        OP_SWITCH: begin
+          if (b[0]) begin
+            switch_mode = 1'b1;
+            switch_phase = 0;
+            switch_peak = 0;
+            switch_at = -1;
+          end else begin
+            end_switch(a);
+          end
+        end
+        OP_SWEEP_END: begin
+          $display("%0d switch positions in the sweep", switch_positions.size());
+          if (switch_positions.size() < b)
+            report_error($sformatf("the sweep gave %0d switch positions, expected at least %0d",
+                                   switch_positions.size(), b));
+          switch_positions.delete();
+        end
         OP_RESET_PULSE: begin
           rst_n = 1'b0;
           #(real'(b) * 1.0e-3);
@@ -802,6 +880,8 @@
     last_word_time = 0.0;
     subset_mode = 1'b0;
     subset_phase = 0;
+    switch_mode = 1'b0;
+    switch_phase = 0;
     skipped_peaks = 0;
     expected_index = 0;
     segment_start = 0;
@@ -818,17 +898,19 @@
       report_error("no +test=NAME given");
       finish_run();
     end
-    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expected);
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "tests/cases/";
+    $readmemh({cases_folder, test_name, ".stim.hex"}, stimulus);
+    $readmemh({cases_folder, test_name, ".expect.hex"}, expected);
     header = stimulus[0];
     if (op_of(header) != OP_HEADER || field_a(header) != 24'h504C45) begin
-      report_error($sformatf("tests/cases/%s.stim.hex is missing or has no header", test_name));
+      report_error($sformatf("%s%s.stim.hex is missing or has no header", cases_folder, test_name));
       finish_run();
     end
     expected_count = field_b(header);
     if (expected_count >= EXPECTED_WORDS || expected[expected_count][19:16] != KIND_UNUSED
         || (expected_count > 0 && expected[expected_count - 1][19:16] == KIND_UNUSED)) begin
-      report_error($sformatf("tests/cases/%s.expect.hex does not hold %0d entries", test_name, expected_count));
+      report_error($sformatf("%s%s.expect.hex does not hold %0d entries", cases_folder, test_name, expected_count));
       finish_run();
     end
     $display("run %s: %0d expected entries", test_name, expected_count);
