--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -1322,6 +1322,8 @@
     expect_register(ADDRESS_TILES, 32'd3, 32'hFFFF_FFFF, "at the end");
   endtask
 
+  `include "parity_cases.svh"
+
   // MAIN
   initial begin
     errors = 0;
@@ -1400,6 +1402,7 @@
       "workload": test_workload();
       "random": test_random();
       "registers": test_registers();
+      "parity": test_parity();
       "swap": test_swap();
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
--- a/tb/parity_cases.svh
+++ b/tb/parity_cases.svh
@@ -0,0 +1,197 @@
+  // KEY-BANK PARITY
+  localparam logic [31:0] PARITY = 32'h1000;
+  localparam int FLIPS = 4;
+
+  logic [31:0] flips [FLIPS];      // {lane, bank, entry, bit} per corruption, from the case folder
+  int flips_before;
+
+  task automatic read_flips();
+    string path;
+    for (int i = 0; i < FLIPS; i++)
+      flips[i] = '1;
+    path = $sformatf("%s/parity_flips.hex", cases_folder);
+    $readmemh(path, flips);
+    for (int i = 0; i < FLIPS; i++)
+      if (flips[i] === '1)
+        fail($sformatf("corruption %0d could not be read from %s", i, path));
+  endtask
+
+  // Plays one segment and waits for all of its store beats.
+  task automatic play_one_segment(input int limit);
+    play_segment();
+    wait_loaded(next_mark_load(load_pointer) - 1, limit);
+    wait_segment_stored(limit);
+    store_pointer++;
+  endtask
+
+  function automatic int segment_start();
+    return (load_tag(load_pointer) == TAG_MARK) ? load_pointer + 1 : load_pointer;
+  endfunction
+
+  // Parent entries that the tiles between two load entries write, over all lanes.
+  function automatic int count_parents(input int from, input int to);
+    int index;
+    int left;
+    int parents;
+    index = from;
+    parents = 0;
+    while (index < to) begin
+      if (load_tag(index) != TAG_BEAT) begin
+        index++;
+        continue;
+      end
+      left = 0;
+      if (load_entries[index][95:88] == 8'h01) begin
+        left = int'(load_entries[index][10:0]);
+        if (left <= 1024)
+          for (int voxel = 1; voxel <= left; voxel++)
+            if (voxel == 1 || load_entries[index + voxel][93:67] != load_entries[index + voxel - 1][93:67])
+              parents++;
+      end else if (load_entries[index][95:88] == 8'h02) begin
+        left = 224;
+      end
+      index += 1 + left;
+    end
+    return parents;
+  endfunction
+
+  // Every key bank checks the words written since its last audit.
+  task automatic audit_key_banks(output int words, output int odd);
+    sce_sram_backdoor::audited_words = 0;
+    sce_sram_backdoor::odd_words = 0;
+    sce_sram_backdoor::audit_request++;
+    wait_cycles(2);
+    words = sce_sram_backdoor::audited_words;
+    odd = sce_sram_backdoor::odd_words;
+  endtask
+
+  task automatic arm_flip(input int number);
+    sce_sram_backdoor::flip_lane = int'(flips[number][31:24]);
+    sce_sram_backdoor::flip_bank = int'(flips[number][23:16]);
+    sce_sram_backdoor::flip_entry = int'(flips[number][15:8]);
+    sce_sram_backdoor::flip_bit = int'(flips[number][7:0]);
+    sce_sram_backdoor::flipped_reads = 0;
+    flips_before = sce_sram_backdoor::flips_done;
+  endtask
+
+  // A corruption that was never written or never read proves nothing, so it fails.
+  task automatic check_flip(input int number);
+    string where;
+    where = $sformatf("bit %0d of entry %0d in lane %0d, K%0d", flips[number][7:0], flips[number][15:8],
+                      flips[number][31:24], flips[number][23:16]);
+    if (sce_sram_backdoor::flips_done != flips_before + 1)
+      fail($sformatf("%s was never written, so it was not corrupted", where));
+    else if (sce_sram_backdoor::flipped_reads == 0)
+      fail($sformatf("%s was corrupted but never read", where));
+    $display("parity: %s corrupted, read %0d times", where, sce_sram_backdoor::flipped_reads);
+    sce_sram_backdoor::flip_lane = -1;
+  endtask
+
+  task automatic pulse_control_reset(input int length);
+    #(period_ns / 4.0);
+    axi_rst_n = 1'b0;
+    wait_cycles(length);
+    axi_rst_n = 1'b1;
+    do
+      axi_sample_point();
+    while (!axi_leaving);
+  endtask
+
+  // The segment before it is complete, so a reset here moves no pointer of the streams.
+  task automatic pulse_idle_core_reset(input int length);
+    segment_started = 1'b0;
+    #(period_ns / 4.0);
+    rst_n = 1'b0;
+    wait_cycles(length);
+    rst_n = 1'b1;
+    while (core_held)
+      @(negedge clk);
+  endtask
+
+  task automatic test_parity();
+    int first;
+    int words;
+    int odd;
+    int parents;
+    read_flips();
+    axi_write(ADDRESS_CTRL, ENABLE);
+
+    // random SRAM contents and partly filled last windows: no probe fails
+    play_one_segment(100000);
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after tiles on random SRAM contents");
+    axi_write(ADDRESS_STATUS, DONE, 4'h2);
+
+    // every key write of a full tile carries even parity
+    audit_key_banks(words, odd);
+    first = segment_start();
+    parents = count_parents(first, next_mark_load(first));
+    play_one_segment(100000);
+    audit_key_banks(words, odd);
+    $display("parity: %0d key-bank words written for %0d parent entries, %0d with odd parity", words, parents, odd);
+    if (words != 2 * parents)
+      fail($sformatf("key banks hold %0d written words, expected %0d", words, 2 * parents));
+    if (odd != 0)
+      fail($sformatf("%0d written key-bank words have odd parity", odd));
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after the full tile");
+    axi_write(ADDRESS_STATUS, DONE, 4'h2);
+
+    // a K0 failure: misses, PARITY, and irq only with IRQ_ERROR
+    arm_flip(0);
+    play_one_segment(20000);
+    check_flip(0);
+    poll_register(ADDRESS_STATUS, DONE | PARITY, STATUS_BITS, "after a K0 parity failure");
+    expect_irq(1'b0, "with PARITY but IRQ_ERROR clear");
+    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
+    expect_irq(1'b1, "with PARITY and IRQ_ERROR");
+    axi_write(ADDRESS_STATUS, PARITY, 4'h1);
+    expect_register(ADDRESS_STATUS, DONE | PARITY, STATUS_BITS, "after a clear without byte lane 1");
+    axi_write(ADDRESS_STATUS, PARITY, 4'h2);
+    expect_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after clearing PARITY");
+    expect_irq(1'b0, "after clearing PARITY");
+    axi_write(ADDRESS_STATUS, DONE, 4'h2);
+
+    // a K1 failure, then a clean tile that leaves PARITY set
+    arm_flip(1);
+    play_one_segment(20000);
+    check_flip(1);
+    poll_register(ADDRESS_STATUS, DONE | PARITY, STATUS_BITS, "after a K1 parity failure");
+    expect_irq(1'b1, "with PARITY and IRQ_ERROR");
+    axi_write(ADDRESS_STATUS, DONE, 4'h2);
+    play_one_segment(20000);
+    poll_register(ADDRESS_STATUS, DONE | PARITY, STATUS_BITS, "after a clean tile");
+    expect_irq(1'b1, "with PARITY still set");
+
+    // a center whose every probe fails
+    arm_flip(2);
+    play_one_segment(20000);
+    check_flip(2);
+    axi_write(ADDRESS_STATUS, DONE | PARITY, 4'h2);
+
+    // a control reset keeps PARITY and clears CTRL
+    arm_flip(3);
+    play_one_segment(20000);
+    check_flip(3);
+    poll_register(ADDRESS_STATUS, DONE | PARITY, STATUS_BITS, "before the control reset");
+    pulse_control_reset(12);
+    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after the control reset");
+    expect_register(ADDRESS_STATUS, DONE | PARITY, STATUS_BITS, "after the control reset");
+    expect_irq(1'b0, "with CTRL cleared by the control reset");
+    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
+    expect_irq(1'b1, "with PARITY kept through the control reset");
+
+    // a core reset clears PARITY and keeps CTRL
+    fork
+      pulse_idle_core_reset(24);
+      begin
+        wait_cycles(8);
+        expect_register(ADDRESS_STATUS, CORE_RESET, 32'hFFFF_FFFF, "while the core is in reset");
+      end
+    join
+    expect_register(ADDRESS_STATUS, 32'h0, STATUS_BITS, "after the core reset");
+    expect_register(ADDRESS_CTRL, ENABLE | IRQ_ERROR, 32'hFFFF_FFFF, "after the core reset");
+    expect_irq(1'b0, "after the core reset cleared PARITY");
+
+    play_one_segment(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "at the end");
+  endtask
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -1,4 +1,19 @@
 // Behavioural model of the kit's 256 x 64 single-port SRAM macro.
+
+// Settings that the bench gives the key-bank models at run time. Nothing in the design
+// reads them.
+package sce_sram_backdoor;
+  int flip_lane = -1;              // lane whose next write of flip_entry is corrupted, -1 for none
+  int flip_bank = 0;               // 0 for K0, 1 for K1
+  int flip_entry = 0;
+  int flip_bit = 0;
+  int flips_done = 0;
+  int flipped_reads = 0;           // reads of a corrupted word before it is written again
+  int audit_request = 0;           // a new value asks every key bank to check its written words
+  int audited_words = 0;
+  int odd_words = 0;
+endpackage
+
 module fakeram_256x64 (
   output logic [63:0] rd_out,
   input  logic [7:0]  addr_in,
@@ -38,4 +53,103 @@
     end
   end
 
+  // PLACE IN THE DESIGN
+  // Lane and key bank are read from the instance path, which keeps u_laneN and u_kN in
+  // RTL and in flattened netlists alike. Other instances have no key bank.
+  string path;
+  int lane;
+  int key_bank;
+
+  function automatic int position(input string text, input string part);
+    for (int start = 0; start + part.len() <= text.len(); start++)
+      if (text.substr(start, start + part.len() - 1) == part)
+        return start;
+    return -1;
+  endfunction
+
+  initial begin
+    path = $sformatf("%m");
+    lane = -1;
+    key_bank = -1;
+    for (int number = 0; number < 4; number++)
+      if (position(path, $sformatf("u_lane%0d", number)) >= 0)
+        lane = number;
+    for (int number = 0; number < 2; number++)
+      if (position(path, $sformatf("u_k%0d", number)) >= 0)
+        key_bank = number;
+  end
+
+  // RANDOM CONTENTS
+  // +sram_fill=SEED fills every word before the first clock, each instance with its own
+  // sequence, so that nothing can rely on a memory starting at zero.
+  int unsigned fill_state;
+
+  initial begin
+    if ($value$plusargs("sram_fill=%d", fill_state)) begin
+      foreach (path[index])
+        fill_state = fill_state * 31 + int'(path[index]);
+      for (int word = 0; word < 256; word++) begin
+        for (int half = 0; half < 2; half++) begin
+          fill_state = fill_state ^ (fill_state << 13);
+          fill_state = fill_state ^ (fill_state >> 17);
+          fill_state = fill_state ^ (fill_state << 5);
+          memory[word][32*half +: 32] = fill_state;
+        end
+      end
+    end
+  end
+
+  // ONE-BIT CORRUPTION
+  // The word is inverted in one bit right after the design writes it, as a fault in the
+  // array would leave it, and reads of it are counted until it is written again.
+  bit       corrupted;
+  bit [7:0] corrupted_address;
+
+  initial corrupted = 1'b0;
+
+  always @(posedge clk) begin
+    if (ce_in === 1'b1 && !$isunknown(addr_in) && corrupted && addr_in == corrupted_address) begin
+      if (we_in === 1'b0)
+        sce_sram_backdoor::flipped_reads++;
+      else
+        corrupted = 1'b0;
+    end
+    if (ce_in === 1'b1 && we_in === 1'b1 && key_bank >= 0 && lane == sce_sram_backdoor::flip_lane
+        && key_bank == sce_sram_backdoor::flip_bank && addr_in == 8'(sce_sram_backdoor::flip_entry)) begin
+      corrupted = 1'b1;
+      corrupted_address = addr_in;
+      sce_sram_backdoor::flip_lane = -1;
+      sce_sram_backdoor::flips_done++;
+      @(negedge clk);
+      memory[corrupted_address][sce_sram_backdoor::flip_bit] = !memory[corrupted_address][sce_sram_backdoor::flip_bit];
+    end
+  end
+
+  // WRITTEN-WORD AUDIT
+  // Every word written since the last audit must hold an even number of ones.
+  bit written [256];
+  int audit_seen;
+
+  initial begin
+    audit_seen = 0;
+    foreach (written[word])
+      written[word] = 1'b0;
+  end
+
+  always @(posedge clk) begin
+    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
+      written[addr_in] = 1'b1;
+    if (key_bank >= 0 && audit_seen != sce_sram_backdoor::audit_request) begin
+      audit_seen = sce_sram_backdoor::audit_request;
+      for (int word = 0; word < 256; word++) begin
+        if (written[word]) begin
+          sce_sram_backdoor::audited_words++;
+          if (^memory[word] !== 1'b0)
+            sce_sram_backdoor::odd_words++;
+          written[word] = 1'b0;
+        end
+      end
+    end
+  end
+
 endmodule
--- a/tests/cases/generate_parity.py
+++ b/tests/cases/generate_parity.py
@@ -0,0 +1,108 @@
+#!/usr/bin/env python3
+import os
+import sys
+
+# generate puts the model's folder on the path, so it comes first
+from generate import Case, make_tile, planar_tile, random_tile, random_weights
+import sce_model as model
+
+SCRIPT = "tests/cases/generate_parity.py"
+
+
+def corner_tile(rng, parent, lane_one, bank=0):
+    """One center at octant 7 of the parent at even coordinates 'parent'. Its eight neighbor
+    parents P+0 to P+7 are consecutive keys: lane 0 holds P+0 to P+3 and lane 1 the octants
+    'lane_one' gives for P+4 to P+7, so the center's taps 18 to 26, one a cycle, are the only
+    requests that lane 1 sees. Lanes 2 and 3 hold four halo voxels each, far away."""
+    a, b, c = parent
+    center = (2 * a + 1, 2 * b + 1, 2 * c + 1)
+
+    def voxel(offset, octant):
+        return (2 * (a + offset[0]) + (octant & 1), 2 * (b + offset[1]) + (octant >> 1 & 1),
+                2 * (c + offset[2]) + (octant >> 2 & 1))
+
+    offsets = [(o & 1, o >> 1 & 1, o >> 2 & 1) for o in range(8)]
+    points = [center] + [voxel(offsets[p], 7) for p in (1, 2, 3)]
+    for p, octants in lane_one.items():
+        points += [voxel(offsets[p], octant) for octant in octants]
+    points += [(2 * a + 64 + 2 * i, 2 * b, 2 * c) for i in range(8)]
+    tile = make_tile(points, rng, lambda point: point != center, bank)
+    sizes = [len(lane) for lane in model.split_tile([v.key for v in tile.voxels]).lanes]
+    assert sizes == [4, sum(len(o) for o in lane_one.values()), 4, 4], sizes
+    return tile
+
+
+# A search keeps its bank, and a new request takes K0 unless K0 is busy with a continuing
+# probe, so these shapes decide which bank serves the searches of lane 1's entry 0 (P+4).
+# K0: lane 1 holds P+4 alone, so every search there is one probe on K0, and the taps 18,
+# 19, 21 and 22 all read entry 0 and all turn into misses.
+# K1: lane 1 holds P+4 to P+7, tap 20 (P+5) takes two probes on K0, and tap 22 arrives as
+# its second probe starts, so tap 22 alone reads entry 0 on K1. The other taps that read
+# entry 0 (18, 19 and 21) find no voxel either way.
+PARITY_K0_SHAPE = {4: [0, 1, 2, 3]}
+PARITY_K1_SHAPE = {4: [3], 5: [7], 6: [7], 7: [7]}
+
+
+def parity(folder):
+    case = Case("parity", 121)
+    rng = case.rng
+    flips = []
+
+    # The failing entry must change a result, or a check that never fails would pass.
+    def corrupted(tile, lane, bank, entry, bit, label):
+        clean = model.run_tile(tile, case.engine.banks[tile.bank], 0)
+        case.engine.failed_entries = {(lane, entry)}
+        result = case.tile(tile, f"{label}: bit {bit} of entry {entry} in lane {lane}, K{bank}, fails")
+        case.engine.failed_entries = frozenset()
+        assert result.failed_reads > 0 and result.beats[:-1] != clean.beats[:-1], label
+        flips.append((lane, bank, entry, bit))
+
+    # random SRAM contents, every lane's last fence window partly filled
+    case.weights(random_weights(rng, neighbors=5), 0)
+    for count in (600, 130):
+        while True:
+            tile = random_tile(rng, count, 10, halo_share=0.2)
+            lanes = model.build_lanes(tile, model.split_tile([v.key for v in tile.voxels]))
+            if all(len(lane.entries) % 8 != 0 and len(lane.entries) > 8 for lane in lanes):
+                break
+        sizes = [len(lane.entries) for lane in lanes]
+        case.tile(tile, f"first tiles on random SRAM contents, entries per lane {sizes}")
+    case.segment()
+
+    # parity of every key write
+    case.tile(planar_tile(rng, 2, 200, 300, 300), "992 voxels, every entry audited")
+    case.segment()
+
+    # one bit corrupted in K0, then in K1, then a clean tile
+    case.weights(random_weights(rng, neighbors=2, lift=1.0), 1)
+    corrupted(corner_tile(rng, (100, 100, 100), PARITY_K0_SHAPE, bank=1), 1, 0, 0, 63, "K0 probes")
+    case.segment()
+    corrupted(corner_tile(rng, (120, 100, 100), PARITY_K1_SHAPE, bank=1), 1, 1, 0, 57, "K1 probe")
+    case.segment()
+    case.tile(corner_tile(rng, (140, 100, 100), PARITY_K1_SHAPE, bank=1), "clean")
+    case.segment()
+
+    # A center alone in its parent, whose own entry fails, gets no hit at all, not even
+    # tap 13. Every lane holds one entry, so every probe is on K0.
+    lone = (2 * 150 + 1, 201, 201)
+    points = [lone] + [(2 * 150 + 64 * lane, 200, 200) for lane in (1, 2, 3)]
+    corrupted(make_tile(points, rng, lambda point: point != lone, bank=1), 0, 0, 0, 60, "K0, no hit left")
+    case.segment()
+
+    # a failure ahead of the control reset and then the core reset
+    corrupted(corner_tile(rng, (160, 100, 100), PARITY_K0_SHAPE, bank=1), 1, 0, 0, 51, "K0 probes")
+    case.segment()
+    case.core_reset()
+    case.weights(random_weights(rng, neighbors=2, lift=1.0), 0)
+    case.tile(corner_tile(rng, (180, 100, 100), PARITY_K0_SHAPE), "after the core reset")
+
+    case.write(folder)
+    path = os.path.join(folder, "parity_flips.hex")
+    with open(path, "w") as handle:
+        handle.write(f"// Generated by {SCRIPT}: lane, bank, entry and bit of each corruption\n")
+        for lane, bank, entry, bit in flips:
+            handle.write(f"{lane:02x}{bank:02x}{entry:02x}{bit:02x}\n")
+
+
+if __name__ == "__main__":
+    parity(sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__)))
