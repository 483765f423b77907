--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -1365,6 +1365,7 @@
 
   `include "parity_cases.svh"
   `include "clear_stop_cases.svh"
+  `include "short_reset_cases.svh"
 
   // MAIN
   // BENCH STATE
@@ -1439,6 +1440,8 @@
       "stop_ctrl": test_stop_ctrl();
       "stop_core_reset": test_stop_core_reset();
       "stop_axi_reset": test_stop_axi_reset();
+      "short_reset_1": test_short_reset(1);
+      "short_reset_2": test_short_reset(2);
       "swap": test_swap();
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
--- a/tb/short_reset_cases.svh
+++ b/tb/short_reset_cases.svh
@@ -0,0 +1,38 @@
+  // SHORT CORE RESETS
+  // Edges from the last voxel of each stopped tile to the first edge at which rst_n is low
+  localparam int SHORT_ROUNDS = 5;
+  localparam int SHORT_DELAY [SHORT_ROUNDS] = '{10, 20, 30, 40, 50};
+
+  // Each segment loads bank 0 and ends with the tile that the reset stops. The next segment
+  // begins at its header from the first cycle after the reset, and its first tile is
+  // checked. Unlike the core_reset run, the design's assertions stay on through the resets.
+  task automatic test_short_reset(input int length);
+    int stopped;
+    int last_voxel;
+    int low_edge;
+    axi_write(ADDRESS_CTRL, ENABLE);
+    play_segment();
+    for (int round = 0; round < SHORT_ROUNDS; round++) begin
+      stopped = find_header(0, 8'h01, 2 * round);
+      if (stopped < 0) begin
+        fail($sformatf("the case has no tile for round %0d", round));
+        finish_run();
+      end
+      last_voxel = stopped + int'(load_entries[stopped][10:0]);
+      wait_loaded(last_voxel, 20000);
+      low_edge = load_time[last_voxel] + SHORT_DELAY[round];
+      while (cycle < low_edge - 1)
+        @(negedge clk);
+      if (result_in_tile != 0 || store_tag(store_pointer) != TAG_BEAT)
+        fail($sformatf("the tile at load entry %0d was no longer computing at its short reset", stopped));
+      pulse_core_reset(length);
+      while (core_held || core_entering)
+        @(negedge clk);
+      $display("%s: round %0d, rst_n low at edges %0d to %0d, %0d edges after the last voxel, core out of reset at edge %0d",
+               test_name, round, low_edge, low_edge + length - 1, SHORT_DELAY[round], core_left);
+    end
+    wait_segment_stored(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after the last short reset");
+    expect_register(ADDRESS_TILES, 32'd1, 32'hFFFF_FFFF, "after the last short reset");
+  endtask
--- a/tests/cases/generate_reset.py
+++ b/tests/cases/generate_reset.py
@@ -0,0 +1,47 @@
+#!/usr/bin/env python3
+import os
+import sys
+
+# generate puts the model's folder on the path, so it comes first
+from generate import Case, random_tile, random_weights
+
+# A 4x4x4 box at even coordinates spans eight parents, and 45 of its 64 places are taken
+BOX = 4
+VOXELS = 45
+HALO_SHARE = 0.2
+ROUNDS = 5                         # one for each reset point of the bench
+
+
+def box_tile(rng, origin):
+    return random_tile(rng, VOXELS, BOX, density_box=list(origin), halo_share=HALO_SHARE)
+
+
+def box_weights(case):
+    case.weights(random_weights(case.rng, neighbors=18, lift=0.5), 0)
+
+
+def short_reset(folder, name, seed):
+    """Each segment loads bank 0 and ends with a tile that a short core reset stops while its
+    lanes search. From the second segment on, a tile after the weights is checked first."""
+    case = Case(name, seed)
+    rng = case.rng
+    for index in range(ROUNDS):
+        box_weights(case)
+        if index > 0:
+            case.tile(box_tile(rng, (200, 40 * index, 300)), "first tile after a short core reset")
+        case.tile(box_tile(rng, (100, 40 * index, 300)), "short core reset while the lanes search")
+        case.segment()
+        case.core_reset()
+    box_weights(case)
+    case.tile(box_tile(rng, (200, 40 * ROUNDS, 300)), "first tile after the last short core reset")
+    case.write(folder)
+
+
+def main():
+    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
+    short_reset(folder, "short_reset_1", 241)
+    short_reset(folder, "short_reset_2", 242)
+
+
+if __name__ == "__main__":
+    main()
