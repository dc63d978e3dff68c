--- rtl/ple_continuity_scorer.sv
+++ rtl/ple_continuity_scorer.sv
@@ -11,6 +11,7 @@
   input  logic                       cfg_write,
   input  logic [14:0]                cfg_addr,
   input  logic [15:0]                cfg_data,
+  input  logic [3:0]                 tolerance_select,
   output logic [7:0]                 tolerance_value,
 
   // ISSUE FROM TESTER
@@ -62,7 +63,17 @@
     logic [15:0] w;
   } candidate_t;
 
-  logic [7:0]         tolerance;
+  logic [8*PLANES-1:0] tolerance;               // plane P in bits 8P+7 to 8P
+  logic               tolerance_all;
+  logic               tolerance_one;
+  logic               tolerance_pending;
+  logic               tolerance_boundary;
+  logic               tolerance_apply;
+  logic [7:0]         tolerance_readback;
+  logic [3:0]         tolerance_wait;
+  logic               tolerance_seen;
+  logic [8*PLANES-1:0] tolerance_before;
+  logic               boundary_before;
   logic               cfg_data_unused;
 
   entry_t             entries [8];
@@ -151,16 +162,48 @@
   logic               new_beats_second;
   logic               next_beats_first;
 
-  // TOLERANCE REGISTER
+  // TOLERANCE ENTRIES
+  // A write waits for a peak boundary in the ranking-key stage and then takes its address
+  // and data from the bus, which holds them until the next write. The pending bit and the
+  // entries are on rst_n alone, so a write made during a soft reset is applied while the
+  // tester takes no result.
+  assign tolerance_all = cfg_addr == ADDR_TOLERANCE;
+  assign tolerance_one = cfg_addr[14:4] == ADDR_TOLERANCE_FIRST[14:4];
+  assign tolerance_boundary = !result_valid || result_phase == LAST_PHASE;
+  assign tolerance_apply = tolerance_pending && tolerance_boundary;
+
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      tolerance <= TOLERANCE_RESET;
-    end else if (cfg_write && cfg_addr == ADDR_TOLERANCE) begin
-      tolerance <= cfg_data[7:0];
+      tolerance_pending <= 1'b0;
+    end else if (cfg_write && (tolerance_all || tolerance_one)) begin
+      tolerance_pending <= 1'b1;
+    end else if (tolerance_boundary) begin
+      tolerance_pending <= 1'b0;
     end
   end
 
-  assign tolerance_value = tolerance;
+  generate
+    for (genvar plane = 0; plane < PLANES; plane++) begin : g_tolerance
+      always_ff @(posedge clk or negedge rst_core_n) begin
+        if (!rst_core_n) begin
+          tolerance[8*plane +: 8] <= TOLERANCE_RESET;
+        end else if (tolerance_apply && (tolerance_all || (tolerance_one && cfg_addr[3:0] == 4'(plane)))) begin
+          tolerance[8*plane +: 8] <= cfg_data[7:0];
+        end
+      end
+    end
+  endgenerate
+
+  // TOLERANCE READ-BACK
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      tolerance_readback <= TOLERANCE_RESET;
+    end else begin
+      tolerance_readback <= tolerance[8*tolerance_select +: 8];
+    end
+  end
+
+  assign tolerance_value = tolerance_readback;
   assign cfg_data_unused = |cfg_data[15:8];
 
   // MAP CELL
@@ -421,11 +464,14 @@
     for (genvar lane = 0; lane < LANES; lane++) begin : g_key
       logic [15:0] w;
       logic [15:0] distance;
+      logic [7:0]  entry;
       logic        near;
 
+      // Lane L tests plane L * CYCLES + result_phase, so it chooses among its own entries
       assign w = result_w[16*lane +: 16];
       assign distance = w >= map_value ? w - map_value : map_value - w;
-      assign near = !map_empty && distance <= {8'd0, tolerance};
+      assign entry = tolerance[8*(lane*CYCLES + int'(result_phase)) +: 8];
+      assign near = !map_empty && distance <= {8'd0, entry};
 
       // Beyond the tolerance only the plane number ranks
       always_ff @(posedge clk) begin
@@ -550,8 +596,29 @@
     end
   end
 
+  // Wait count and previous entries, for the checks alone
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      tolerance_wait <= 4'd0;
+      tolerance_seen <= 1'b0;
+    end else begin
+      tolerance_wait <= tolerance_pending ? tolerance_wait + 4'd1 : 4'd0;
+      tolerance_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    tolerance_before <= tolerance;
+    boundary_before <= tolerance_boundary;
+  end
+
   // CHECKS
   always_ff @(posedge clk) begin
+    if (rst_core_n) begin
+      tolerance_bus_held: assert (!(tolerance_pending && cfg_write));
+      tolerance_wait_bounded: assert (!tolerance_pending || tolerance_wait < 4'(CYCLES));
+      tolerance_at_boundary: assert (!tolerance_seen || tolerance == tolerance_before || boundary_before);
+    end
     if (rst_dp_n) begin
       peak_result_aligned: assert (!(item_out && out_is_peak) || (cycle_valid && cycle_phase == LAST_PHASE));
       clear_without_peak_write: assert (!(clear_go && peak_write));
--- rtl/ple_core.sv
+++ rtl/ple_core.sv
@@ -54,6 +54,7 @@
   logic        ctrl_pixel_reset;
   logic        ctrl_datapath_reset;
   logic [7:0]  tolerance_value;
+  logic [3:0]  tolerance_select;
 
   // COEFFICIENT ACCESS
   logic        coef_req;
@@ -220,6 +221,7 @@
     .reply_valid           (reply_valid),
     .reply_data            (reply_data),
     .tolerance_value       (tolerance_value),
+    .tolerance_select      (tolerance_select),
     .frame_open            (frame_open),
     .count_tested          (count_tested),
     .count_busy            (count_busy),
@@ -357,6 +359,7 @@
     .cfg_write         (cfg_write),
     .cfg_addr          (cfg_addr),
     .cfg_data          (cfg_data),
+    .tolerance_select  (tolerance_select),
     .tolerance_value   (tolerance_value),
     .issue_valid       (issue_valid),
     .issue_kind        (issue_kind),
--- rtl/ple_pkg.sv
+++ rtl/ple_pkg.sv
@@ -40,6 +40,7 @@
   localparam logic [14:0] ADDR_TOLERANCE = 15'h0006;
   localparam logic [14:0] ADDR_VOTE_MARGIN = 15'h0007;
   localparam logic [14:0] ADDR_COUNTER_CLEAR = 15'h0008;
+  localparam logic [14:0] ADDR_TOLERANCE_FIRST = 15'h0010;   // 0x0010 to 0x001F, one per plane
   localparam logic [14:0] ADDR_PEAKS_TESTED_LO = 15'h0020;
   localparam logic [14:0] ADDR_PEAKS_TESTED_HI = 15'h0021;
   localparam logic [14:0] ADDR_BUSY_CYCLES_LO = 15'h0022;
--- rtl/ple_register_file.sv
+++ rtl/ple_register_file.sv
@@ -11,6 +11,7 @@
   output logic        reply_valid,
   output logic [15:0] reply_data,
   input  logic [7:0]  tolerance_value,
+  output logic [3:0]  tolerance_select,
   input  logic        frame_open,
   input  logic        count_tested,
   input  logic        count_busy,
@@ -67,6 +68,8 @@
   logic        counter_clear;
   logic [15:0] read_value;
   logic [1:0]  dropped_increment;
+  logic        tolerance_address;
+  logic        tolerance_reply;
 
   assign write_request = request_valid & ~request_read;
   assign read_request = request_valid & request_read;
@@ -218,7 +221,6 @@
       ADDR_THRESHOLD: read_value = {8'd0, threshold_q};
       ADDR_W_MIN: read_value = w_min_q;
       ADDR_W_MAX: read_value = w_max_q;
-      ADDR_TOLERANCE: read_value = {8'd0, tolerance_value};
       ADDR_VOTE_MARGIN: read_value = {10'd0, vote_margin_q};
       ADDR_PEAKS_TESTED_LO: read_value = peaks_tested_q[15:0];
       ADDR_PEAKS_TESTED_HI: read_value = peaks_tested_hi_q;
@@ -243,6 +245,22 @@
     read_value_q <= read_value;
   end
 
+  // TOLERANCE READ
+  // The scorer answers from its read-back register, one cycle after the other registers. The
+  // address is decoded a cycle after the request from the held copy, to keep it off the
+  // request decode.
+  assign tolerance_address = request_address == ADDR_TOLERANCE || request_address[14:4] == ADDR_TOLERANCE_FIRST[14:4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tolerance_select <= 4'd0;
+      tolerance_reply <= 1'b0;
+    end else begin
+      tolerance_select <= request_address[4] ? request_address[3:0] : 4'd0;
+      tolerance_reply <= read_pending && tolerance_address;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_pending <= 1'b0;
@@ -250,8 +268,10 @@
       reply_data <= '0;
     end else begin
       read_pending <= read_request && !coefficient_access;
-      reply_valid <= read_pending || (coef_ack && coef_req && !coef_write);
-      if (read_pending) begin
+      reply_valid <= (read_pending && !tolerance_address) || tolerance_reply || (coef_ack && coef_req && !coef_write);
+      if (tolerance_reply) begin
+        reply_data <= {8'd0, tolerance_value};
+      end else if (read_pending) begin
         reply_data <= read_value_q;
       end else if (coef_ack && coef_req && !coef_write) begin
         reply_data <= coef_rdata[16 * coef_index_q +: 16];
