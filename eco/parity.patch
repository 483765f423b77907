diff -ruN a/rtl/lane/lane_gather.sv b/rtl/lane/lane_gather.sv
--- a/rtl/lane/lane_gather.sv
+++ b/rtl/lane/lane_gather.sv
@@ -77,6 +77,8 @@
   logic       marker_ready;
   logic       marker_last;
   logic       marker_push;
+  logic       center_paired [2];
+  logic       zero_push;
   logic       port_ready;
   logic [1:0] count_add [2];
 
@@ -85,8 +87,12 @@
   assign marker_ready = center_active[oldest] && center_count[oldest] == 5'd27
                      && (center_active[!oldest] || more_centers || scan_done);
   assign marker_last = !center_active[!oldest] && !more_centers && scan_done;
-  assign marker_push = marker_ready && port_ready;
-  assign pair_push = hit_valid && port_ready && !marker_push;
+  // A center whose searches all failed their parity check has no pair, and the multiply
+  // array starts a center's sums at its first pair, so such a center sends one pair of
+  // zero features ahead of its end marker.
+  assign zero_push = marker_ready && !center_paired[oldest] && port_ready;
+  assign marker_push = marker_ready && center_paired[oldest] && port_ready;
+  assign pair_push = hit_valid && port_ready && !marker_ready;
   assign center_ended = marker_push;
   assign credit_return = {1'b0, response_miss} + {1'b0, pair_push};
 
@@ -135,15 +141,31 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n || start) begin
+      center_paired[0] <= 1'b0;
+      center_paired[1] <= 1'b0;
+    end else begin
+      for (int t = 0; t < 2; t++) begin
+        if ((center_start && center_tag == t[0]) || (marker_push && oldest == t[0]))
+          center_paired[t] <= 1'b0;
+        else if ((pair_push && hit_data[69] == t[0]) || (zero_push && oldest == t[0]))
+          center_paired[t] <= 1'b1;
+      end
+    end
+  end
+
   // TAP PORT
   logic        port_push;
   logic [70:0] port_data;
 
-  assign port_push = marker_push || pair_push;
+  assign port_push = marker_push || pair_push || zero_push;
 
   always_comb begin
     if (marker_push)
       port_data = {1'b1, oldest, 60'd0, marker_last, center_parent[oldest]};
+    else if (zero_push)
+      port_data = {1'b0, oldest, 5'd13, 64'd0};
     else
       port_data = {1'b0, hit_data};
   end
diff -ruN a/rtl/lane/lane_probe.sv b/rtl/lane/lane_probe.sv
--- a/rtl/lane/lane_probe.sv
+++ b/rtl/lane/lane_probe.sv
@@ -46,7 +46,9 @@
   output logic        f0_write,
   output logic [7:0]  f0_address,
   output logic [63:0] f0_write_data,
-  input  logic [63:0] f0_read_data
+  input  logic [63:0] f0_read_data,
+
+  output logic        parity_error
 );
 
   localparam int CONTEXTS = SEARCH_CONTEXTS;
@@ -244,6 +246,9 @@
   logic [2:0]       issue_right_middle [2];
   logic [3:0]       left_sum [2];
   logic [3:0]       right_sum [2];
+  logic             issue_checked [2];
+  logic             read_failed [2];
+  logic             issue_failed [2];
 
   logic             compare_valid [2];
   logic             compare_aux [2];
@@ -256,7 +261,8 @@
   logic [2:0]       left_middle [2];
   logic [2:0]       right_low [2];
   logic [2:0]       right_middle [2];
-  (* keep *) logic [63:0] read_data [2];   // whole entry, for the parity check of the late change
+  logic             compare_failed [2];
+  (* keep *) logic [63:0] read_data [2];   // whole entry
   logic [63:0]      bank_read [2];
 
   logic             found [2];
@@ -296,6 +302,18 @@
     end
   end
 
+  // PARITY CHECK
+  // The entry is checked on its way into the read register, so the outcome is a register
+  // by the compare and never reaches the next probe's address. A failure stays with its
+  // search through the bank and makes it a miss when it ends. An entry at or above the
+  // entry count may never have been written, so a probe there is not checked.
+  always_comb begin
+    for (int b = 0; b < 2; b++) begin
+      issue_checked[b] = {1'b0, issue_search[b].group, issue_search[b].middle} < entry_count;
+      read_failed[b] = issue_valid[b] && ^bank_read[b];
+    end
+  end
+
   // compare, child check and next probe
   always_comb begin
     for (int b = 0; b < 2; b++) begin
@@ -307,7 +325,7 @@
       for (int o = 0; o < 8; o++) begin
         lower_count[b] = lower_count[b] + {3'd0, lower_children[b][o]};
       end
-      bank_hit[b] = found[b] && child_mask[b][compare_search[b].octant];
+      bank_hit[b] = found[b] && child_mask[b][compare_search[b].octant] && !compare_failed[b];
       bank_address[b] = read_data[b][34:27] + {4'd0, lower_count[b]};
       go_on[b] = compare_valid[b] && !compare_aux[b] && !found[b] && (less[b] ? left_ok[b] : right_ok[b]);
       finish[b] = compare_valid[b] && !compare_aux[b] && !go_on[b];
@@ -414,6 +432,8 @@
 
       compare_search[b] <= issue_search[b];
       compare_context[b] <= issue_context[b];
+      issue_failed[b] <= go_on[b] && compare_failed[b];
+      compare_failed[b] <= issue_failed[b] || (read_failed[b] && issue_checked[b]);
       left_ok[b] <= issue_left_ok[b];
       right_ok[b] <= issue_right_ok[b];
       left_high[b] <= issue_left_high[b];
@@ -429,6 +449,13 @@
   assign aux_read_valid = (compare_valid[0] && compare_aux[0]) || (compare_valid[1] && compare_aux[1]);
   assign aux_read_data = (compare_valid[0] && compare_aux[0]) ? read_data[0] : read_data[1];
 
+  // PARITY STATUS
+  // Entry reads of the sequencer and the drain are reported and used as read.
+  assign parity_error = (finish[0] && compare_failed[0])
+                     || (finish[1] && compare_failed[1])
+                     || (read_failed[0] && issue_aux[0])
+                     || (read_failed[1] && issue_aux[1]);
+
   // RESPONSE ISSUE
   // Contexts that already wait for the response port go first, then ends on K0, then K1.
   // A hit reads F0 and lands a cycle later than a miss, so a miss waits while a hit is
diff -ruN a/rtl/lane/lane_writer.sv b/rtl/lane/lane_writer.sv
--- a/rtl/lane/lane_writer.sv
+++ b/rtl/lane/lane_writer.sv
@@ -118,7 +118,11 @@
 
   // KEY ENTRY AND FENCE
   // The entry write is registered to keep the parent compare off the key-bank grant.
-  // Bit 63 is the spare bit for key-bank parity and is written 0.
+  // Bit 63 is even parity over bits 62:0, so every entry XORs to 0.
+  logic [62:0] key_entry;
+
+  assign key_entry = {12'd0, entry_halo, entry_child, entry_first, entry_key};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       key_write <= 1'b0;
@@ -132,7 +136,7 @@
   always_ff @(posedge clk) begin
     if (close_entry) begin
       key_write_address <= base_count[7:0];
-      key_write_data <= {1'b0, 12'd0, entry_halo, entry_child, entry_first, entry_key};
+      key_write_data <= {^key_entry, key_entry};
       fence_index <= base_count[7:3];
       fence_key <= entry_key;
     end
@@ -146,4 +150,7 @@
   assign pool_address = beat_data[71:64];
   assign pool_data = beat_data[63:0];
 
+  // ASSERTIONS
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) key_write |-> !(^key_write_data));
+
 endmodule
diff -ruN a/rtl/lane/sce_lane.sv b/rtl/lane/sce_lane.sv
--- a/rtl/lane/sce_lane.sv
+++ b/rtl/lane/sce_lane.sv
@@ -71,14 +71,17 @@
     split_keys <= cfg_split_keys;
   end
 
-  // Reserved for the key-bank parity flag; it must stay a register on a scan chain.
+  // PARITY STATUS
+  // The flag stays the register kept at freeze, with its cell and scan chain place. It
+  // is high for one cycle after each cycle in which a key-bank read fails its check.
+  logic            parity_error;
   (* keep *) logic spare_flag;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       spare_flag <= 1'b0;
     else
-      spare_flag <= 1'b0;
+      spare_flag <= parity_error;
   end
 
   assign stat_spare = spare_flag;
@@ -203,7 +206,8 @@
     .f0_write              (f0_write),
     .f0_address            (f0_address),
     .f0_write_data         (f0_write_data),
-    .f0_read_data          (f0_read_data)
+    .f0_read_data          (f0_read_data),
+    .parity_error          (parity_error)
   );
 
   // SEQUENCER AND GATHER
