--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -1365,6 +1365,7 @@
 
   `include "parity_cases.svh"
   `include "clear_stop_cases.svh"
+  `include "review_cases.svh"
 
   // MAIN
   // BENCH STATE
@@ -1439,6 +1440,13 @@
       "stop_ctrl": test_stop_ctrl();
       "stop_core_reset": test_stop_core_reset();
       "stop_axi_reset": test_stop_axi_reset();
+      "parity_edges": test_parity_edges();
+      "clear_overflow": test_clear_overflow();
+      "clear_order": test_clear_order();
+      "clear_header": test_clear_header();
+      "stop_held_reset": test_stop_held_reset();
+      "stop_gap": test_stop_gap();
+      "enable_edge": test_enable_edge();
       "swap": test_swap();
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
--- a/tb/review_cases.svh
+++ b/tb/review_cases.svh
@@ -0,0 +1,468 @@
+  // EVENT EDGES, CLEARS AND THE LOAD CHANNEL AT REVISION 1.1
+  logic [7:0] read_latency [8];    // edges from each corruption's failing read to PARITY
+  int read_edges [$];              // every read of the armed word
+  int reads_logged;
+
+  initial reads_logged = 0;
+
+  always @(negedge clk)
+    while (reads_logged < sce_sram_backdoor::flipped_reads) begin
+      read_edges.push_back(cycle);
+      reads_logged++;
+    end
+
+  task automatic read_latencies();
+    string path;
+    for (int i = 0; i < 8; i++)
+      read_latency[i] = '1;
+    path = $sformatf("%s/%s_latency.hex", cases_folder, test_name);
+    $readmemh(path, read_latency);
+    if (read_latency[0] === '1)
+      fail($sformatf("no latency could be read from %s", path));
+  endtask
+
+  function automatic string read_list();
+    string text;
+    text = "";
+    foreach (read_edges[index])
+      text = {text, index == 0 ? "" : ", ", $sformatf("%0d", read_edges[index])};
+    return text;
+  endfunction
+
+  task automatic arm_logged_flip(input int number);
+    arm_stop_flip(number);
+    read_edges.delete();
+    reads_logged = 0;
+  endtask
+
+  // First axi_clk edge from edge from on after which irq is high, -1 if none up to edge to
+  function automatic int irq_rise(input int from, input int to);
+    for (int edge_number = next_axi_edge(from); edge_number <= to; edge_number += 2)
+      if (irq_log[edge_number] === 1'b1)
+        return edge_number;
+    return -1;
+  endfunction
+
+  // ld_ready offers a header every other cycle while the channel waits for one. Returns the
+  // parity of the edges after which it is high, -1 if it does not alternate over the last
+  // four edges.
+  function automatic int header_phase();
+    for (int edge_number = cycle - 1; edge_number > cycle - 3; edge_number--)
+      if (ready_log[edge_number] === 1'b1 && ready_log[edge_number - 1] === 1'b0
+          && ready_log[edge_number - 2] === 1'b1 && ready_log[edge_number - 3] === 1'b0)
+        return edge_number % 2;
+    return -1;
+  endfunction
+
+  // PARITY EDGE BY KIND OF READ
+  // irq rises at the first axi_clk edge after the edge at which PARITY is set, so a read at
+  // an even and at an odd edge together give that edge exactly.
+  localparam int EDGE_TILES = 6;
+
+  task automatic test_parity_edges();
+    int latency;
+    int parity_edge;
+    int rise;
+    bit [1:0] seen [int];
+    read_stop_flips();
+    read_latencies();
+    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
+    play_one_segment(20000);
+
+    for (int tile = 0; tile < EDGE_TILES; tile++) begin
+      latency = int'(read_latency[tile]);
+      arm_logged_flip(tile);
+      play_one_segment(20000);
+      wait_cycles(8);
+      if (read_edges.size() == 0) begin
+        fail($sformatf("tile %0d never read its corrupted word", tile));
+        continue;
+      end
+      parity_edge = read_edges[0] + latency;
+      rise = irq_rise(read_edges[0], cycle - 1);
+      $display("parity_edges: tile %0d read the corrupted word at edges %s, irq rose at %0d, PARITY expected at %0d",
+               tile, read_list(), rise, parity_edge);
+      if (rise != next_axi_edge(parity_edge + 1))
+        fail($sformatf("tile %0d: irq rose at edge %0d after a failing read at %0d, expected at %0d for PARITY %0d edges after the read",
+                       tile, rise, read_edges[0], next_axi_edge(parity_edge + 1), latency));
+      if (!seen.exists(latency))
+        seen[latency] = 2'b00;
+      seen[latency][read_edges[0] % 2] = 1'b1;
+      axi_write(ADDRESS_STATUS, PARITY | DONE, 4'h2);
+      expect_irq(1'b0, "after the clear of PARITY");
+    end
+
+    foreach (seen[latency])
+      if (seen[latency] != 2'b11)
+        fail($sformatf("reads with PARITY %0d edges later came at edges of one parity only (%b)", latency, seen[latency]));
+    play_one_segment(20000);
+    check_stream_end();
+  endtask
+
+  // EVENTS OF AN END BEAT AT A CLEAR'S EDGES
+  // The running tile's end beat is held so that it moves one edge before the event edge
+  // planned, and the clear of the bits is accepted at a given axi_clk edge. clear_edge 1
+  // puts the event at the clear's first edge, 2 at its second.
+  task automatic end_beat_at_clear(input logic [31:0] bits, input string name, input int clear_edge);
+    logic [31:0] data;
+    int end_entry;
+    int accept;
+    string problems;
+    end_entry = segment_end_beat();
+    end_beat_edge = NEVER;
+    play_segment();
+    wait_end_beat_offered(end_entry, 20000);
+    accept = next_axi_edge(cycle + 8);
+    end_beat_edge = accept + clear_edge - 1;
+    write_at(ADDRESS_STATUS, bits, 4'h2, accept);
+    wait_segment_stored(200);
+    store_pointer++;
+    wait_cycles(10);
+    end_beat_edge = 0;
+    if (store_time[end_entry] != accept + clear_edge - 1)
+      fail($sformatf("end beat planned at edge %0d moved at %0d", accept + clear_edge - 1, store_time[end_entry]));
+    axi_read(ADDRESS_STATUS, data);
+    $display("%s: end beat at edge %0d, clear accepted at %0d, STATUS %h, irq %s after edges %0d to %0d", test_name,
+             store_time[end_entry], accept, data, edges_of(irq_log, accept - 2, accept + 6, 2), accept - 2, accept + 6);
+    if (clear_edge == 1) begin
+      problems = "";
+      if ((data & bits) !== bits)
+        problems = {problems, $sformatf(", STATUS %h", data)};
+      if (irq_log[accept + 2] !== 1'b1 || irq_log[accept + 4] !== 1'b1 || irq_log[accept + 6] !== 1'b1)
+        problems = {problems, $sformatf(", irq %s after edges %0d to %0d", edges_of(irq_log, accept + 2, accept + 6, 2),
+                                        accept + 2, accept + 6)};
+      if (problems != "")
+        fail($sformatf("%s set at the first clk edge (%0d) of a clear was lost%s", name, accept + 1, problems));
+    end else begin
+      if ((data & bits) !== bits)
+        fail($sformatf("%s set at the second clk edge (%0d) of a clear was lost, STATUS %h", name, accept + 2, data));
+      expect_irq_log(accept + 2, accept + 2, 1'b0, "after the clear's first edge");
+      expect_irq_log(accept + 4, accept + 8, 1'b1, $sformatf("with %s set at the clear's second edge", name));
+    end
+  endtask
+
+  task automatic clear_without_event(input logic [31:0] bits);
+    int accept;
+    accept = next_axi_edge(cycle + 8);
+    write_at(ADDRESS_STATUS, bits, 4'h2, accept);
+    wait_cycles(8);
+    expect_irq_log(accept - 2, accept, 1'b1, "before a clear with no event");
+    expect_irq_log(accept + 2, accept + 6, 1'b0, "after a clear with no event");
+    expect_register(ADDRESS_STATUS, DONE, STICKY_BITS, "after a clear with no event");
+  endtask
+
+  // OVERFLOW AND A STATUS CLEAR
+  task automatic test_clear_overflow();
+    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
+    play_one_segment(20000);
+    end_beat_at_clear(OVERFLOW, "OVERFLOW", 2);
+    clear_without_event(OVERFLOW);
+    end_beat_at_clear(OVERFLOW, "OVERFLOW", 1);
+    axi_write(ADDRESS_STATUS, STICKY_BITS, 4'h2);
+    play_one_segment(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "at the end");
+    expect_register(ADDRESS_TILES, 32'd4, 32'hFFFF_FFFF, "at the end");
+  endtask
+
+  // ORDER AND A STATUS CLEAR
+  task automatic test_clear_order();
+    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
+    play_one_segment(20000);
+    play_one_segment(20000);
+    poll_register(ADDRESS_STATUS, DONE | ORDER, STATUS_BITS, "after a tile out of order");
+    end_beat_at_clear(ORDER, "ORDER", 2);
+    clear_without_event(ORDER);
+    end_beat_at_clear(ORDER, "ORDER", 1);
+    axi_write(ADDRESS_STATUS, STICKY_BITS, 4'h2);
+    play_one_segment(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "at the end");
+    expect_register(ADDRESS_TILES, 32'd5, 32'hFFFF_FFFF, "at the end");
+  endtask
+
+  // HEADER AND A STATUS CLEAR
+  // An unknown header that moves while the loader waits for a header sets HEADER at the
+  // second edge after it moves. The bench holds it until the edge that puts the event on
+  // the clear's first or second edge, whichever the phase of ld_ready allows, and each
+  // case must be met once.
+  localparam int HEADER_LATENCY = 2;
+  localparam int HEADER_SEGMENTS = 4;
+
+  task automatic test_clear_header();
+    logic [31:0] data;
+    int header;
+    int phase;
+    int clear_edge;
+    int accept;
+    int moving;
+    bit met [3];
+    string problems;
+    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
+    play_one_segment(20000);
+    met = '{0, 0, 0};
+
+    for (int segment = 0; segment < HEADER_SEGMENTS; segment++) begin
+      header = next_mark_load(segment_start()) - 1;
+      held_entry = header;
+      held_entry_edge = NEVER;
+      play_segment();
+      wait_loaded(header - 1, 4000);
+      wait_cycles(20);
+      phase = header_phase();
+      if (phase < 0) begin
+        fail($sformatf("ld_ready %s after edges %0d to %0d does not offer a header every other cycle",
+                       edges_of(ready_log, cycle - 5, cycle - 1, 1), cycle - 5, cycle - 1));
+        finish_run();
+      end
+
+      // a header moves at the edges after those, the event two edges later
+      moving = next_axi_edge(cycle + 8) + phase;
+      clear_edge = (moving + HEADER_LATENCY) % 2 == 0 ? 1 : 2;
+      accept = moving + HEADER_LATENCY - clear_edge;
+      held_entry_edge = moving;
+      write_at(ADDRESS_STATUS, HEADER, 4'h2, accept);
+      wait_cycles(10);
+      axi_read(ADDRESS_STATUS, data);
+      $display("clear_header: ld_ready high after edges of parity %0d, header at edge %0d, clear accepted at %0d, STATUS %h, irq %s after edges %0d to %0d",
+               phase, load_time[header], accept, data, edges_of(irq_log, accept - 2, accept + 6, 2), accept - 2, accept + 6);
+      if (load_time[header] != moving)
+        fail($sformatf("unknown header planned at edge %0d moved at %0d", moving, load_time[header]));
+      if (clear_edge == 1) begin
+        problems = "";
+        if ((data & HEADER) !== HEADER)
+          problems = {problems, $sformatf(", STATUS %h", data)};
+        if (irq_log[accept + 2] !== 1'b1 || irq_log[accept + 4] !== 1'b1 || irq_log[accept + 6] !== 1'b1)
+          problems = {problems, $sformatf(", irq %s after edges %0d to %0d", edges_of(irq_log, accept + 2, accept + 6, 2),
+                                          accept + 2, accept + 6)};
+        if (problems != "")
+          fail($sformatf("HEADER set at the first clk edge (%0d) of a clear was lost%s", accept + 1, problems));
+      end else begin
+        if ((data & HEADER) !== HEADER)
+          fail($sformatf("HEADER set at the second clk edge (%0d) of a clear was lost, STATUS %h", accept + 2, data));
+        expect_irq_log(accept + 2, accept + 2, 1'b0, "after the clear's first edge");
+        expect_irq_log(accept + 4, accept + 8, 1'b1, "with HEADER set at the clear's second edge");
+      end
+      met[clear_edge] = 1;
+      held_entry = -1;
+      wait_segment_stored(20000);
+      store_pointer++;
+
+      // a clear with no event, once
+      if (!met[0]) begin
+        clear_without_event(HEADER);
+        met[0] = 1;
+      end
+    end
+
+    if (!met[1] || !met[2])
+      fail($sformatf("cases met: first edge %b, second edge %b", met[1], met[2]));
+    axi_write(ADDRESS_STATUS, STICKY_BITS, 4'h2);
+    play_one_segment(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "at the end");
+  endtask
+
+  // HEADER HELD THROUGH THE STOP, THEN A CORE RESET
+  // The tile header moves in the stop's first cycle and waits. After the core reset the
+  // scratchpad goes on with that tile's voxel beats, and the engine must read each one as a
+  // header of unknown kind, as the case gives it.
+  task automatic test_stop_held_reset();
+    logic [31:0] data;
+    int failing_end;
+    int held;
+    int parity_edge;
+    int reference;
+    int first;
+    int beats;
+    int spacing;
+    read_stop_flips();
+    axi_write(ADDRESS_CTRL, ENABLE | PARITY_STOP);
+    play_one_segment(20000);
+
+    // an idle core reset gives the first edge of ld_ready after a reset
+    pulse_idle_core_reset(12);
+    wait_cycles(10);
+    for (reference = core_left; ready_log[reference] !== 1'b1 && reference < cycle; reference++)
+      ;
+    reference -= core_left;
+
+    // a failing probe, and the next tile's header offered in the first cycle after PARITY is set
+    arm_stop_flip(0);
+    failing_end = segment_end_beat();
+    held = next_mark_load(segment_start()) - 1;
+    held_entry = held;
+    held_entry_edge = NEVER;
+    play_segment();
+    wait_parity_event(2000, parity_edge);
+    held_entry_edge = parity_edge + 1;
+    wait_stored(failing_end, 4000);
+    wait_cycles(40);
+    $display("stop_held_reset: PARITY set at edge %0d, held header at %0d, end beat of the failing tile at %0d",
+             parity_edge, load_time[held], store_time[failing_end]);
+    if (ready_log[parity_edge] !== 1'b1 || load_time[held] != parity_edge + 1)
+      fail($sformatf("header offered after edge %0d, where PARITY was set, moved at edge %0d with ld_ready %b",
+                     parity_edge, load_time[held], ready_log[parity_edge]));
+    expect_ready(parity_edge + 1, cycle - 1, 1'b0, "in the stop, with the header held");
+    expect_register(ADDRESS_STATUS, DONE | PARITY, STATUS_BITS, "in the stop with a header held, the failing tile ended");
+
+    // the core reset; the held tile's voxel beats follow it
+    pulse_core_reset(20);
+    first = next_mark_load(held) + 1;
+    beats = 0;
+    while (load_tag(first + beats) == TAG_BEAT && load_entries[first + beats][95:88] != 8'h02)
+      beats++;
+    wait_cycles(20);
+    wait_loaded(first + 1, 2000);
+    if (load_time[first] != core_left + reference + 1)
+      fail($sformatf("the first beat after the core reset moved at edge %0d, not as a header with the first ld_ready at %0d",
+                     load_time[first], core_left + reference + 1));
+    spacing = load_time[first + 1] - load_time[first];
+    wait_loaded(first + beats - 1, 4000);
+    for (int beat = first + 1; beat < first + beats; beat++)
+      if (load_time[beat] - load_time[beat - 1] != spacing)
+        fail($sformatf("beat %0d after the core reset moved %0d edges after the one before, not %0d as headers do",
+                       beat - first, load_time[beat] - load_time[beat - 1], spacing));
+    $display("stop_held_reset: core left reset at edge %0d, the held tile's %0d voxel beats moved from edge %0d, one every %0d edges",
+             core_left, beats, load_time[first], spacing);
+    wait_cycles(8);
+    axi_read(ADDRESS_STATUS, data);
+    if ((data & STICKY_BITS) !== HEADER)
+      fail($sformatf("STATUS %h after the held tile's voxels, HEADER alone expected", data));
+    expect_register(ADDRESS_TILES, 32'd0, 32'hFFFF_FFFF, "after the held tile's voxels");
+
+    // the next block is read as usual
+    wait_segment_stored(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE | HEADER, STATUS_BITS, "at the end");
+    expect_register(ADDRESS_TILES, 32'd1, 32'hFFFF_FFFF, "at the end");
+  endtask
+
+  // ONE-CYCLE GAP IN THE STOP
+  // The sequencer's read of the far lane's corrupted entry begins the stop, and a weights
+  // header for the idle bank moves in the stop's first cycle and is held. A clear of PARITY
+  // whose second edge meets the event of the drain's read lets the enable through for one
+  // cycle.
+  localparam int ENTRY_READ_LATENCY = 2;
+
+  task automatic test_stop_gap();
+    logic [31:0] data;
+    int distance;
+    int weights;
+    int end_entry;
+    int stop;
+    int drain_read;
+    int accept;
+    read_stop_flips();
+    read_latencies();
+    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
+    play_one_segment(20000);
+
+    // the same tile without the stop: cycles from the sequencer's read to the drain's
+    arm_logged_flip(0);
+    play_one_segment(20000);
+    wait_cycles(8);
+    if (read_edges.size() != 2) begin
+      fail($sformatf("the corrupted entry was read at edges %s, twice expected", read_list()));
+      finish_run();
+    end
+    distance = read_edges[1] - read_edges[0];
+    axi_write(ADDRESS_STATUS, PARITY | DONE, 4'h2);
+    axi_write(ADDRESS_CTRL, ENABLE | PARITY_STOP | IRQ_ERROR);
+
+    // the stop, with the weights header held from its first cycle
+    arm_logged_flip(1);
+    weights = find_header(segment_start(), 8'h02, 0);
+    end_entry = segment_end_beat();
+    held_entry = weights;
+    held_entry_edge = NEVER;
+    play_segment();
+    while (read_edges.size() == 0)
+      @(negedge clk);
+    stop = read_edges[0] + int'(read_latency[1]);
+    held_entry_edge = stop + 1;
+    drain_read = read_edges[0] + distance;
+    accept = drain_read + int'(read_latency[1]) - 2;
+    if (accept % 2 == 0) begin
+      fail($sformatf("the drain's read is due at edge %0d, so its event cannot meet a clear's second edge", drain_read));
+      finish_run();
+    end
+    write_at(ADDRESS_STATUS, PARITY, 4'h2, accept);
+    wait_cycles(8);
+    $display("stop_gap: reads at edges %s, stop from edge %0d, weights header at %0d, clear accepted at %0d, irq %s after edges %0d to %0d",
+             read_list(), stop, load_time[weights], accept, edges_of(irq_log, accept - 2, accept + 6, 2), accept - 2, accept + 6);
+    if (read_edges.size() != 2 || read_edges[1] != drain_read)
+      fail($sformatf("the corrupted entry was read at edges %s, the drain's read expected at %0d", read_list(), drain_read));
+    if (ready_log[stop] !== 1'b1 || load_time[weights] != stop + 1)
+      fail($sformatf("weights header offered after edge %0d, where the stop began, moved at edge %0d with ld_ready %b",
+                     stop, load_time[weights], ready_log[stop]));
+    expect_ready(stop + 1, accept + 1, 1'b0, "in the stop until the clear");
+    expect_irq_log(accept + 2, accept + 2, 1'b0, "after the clear's first edge");
+    expect_irq_log(accept + 4, accept + 8, 1'b1, "with PARITY set again at the clear's second edge");
+
+    // the held block starts in the one cycle and is read to its end in the stop
+    wait_loaded(weights + 224, 2000);
+    wait_cycles(20);
+    $display("stop_gap: weights data from edge %0d to %0d, ld_ready %s after edges %0d to %0d", load_time[weights + 1],
+             load_time[weights + 224], edges_of(ready_log, accept, accept + 4, 1), accept, accept + 4);
+    if (load_time[weights + 1] != accept + 4)
+      fail($sformatf("the held weights block's first data beat moved at edge %0d, expected at %0d for a start in the one cycle from %0d",
+                     load_time[weights + 1], accept + 4, accept + 1));
+    axi_read(ADDRESS_STATUS, data);
+    if ((data & PARITY) !== PARITY)
+      fail($sformatf("STATUS %h after the weights block, PARITY expected", data));
+    expect_ready(load_time[weights + 224] + 1, cycle - 1, 1'b0, "after the weights block, in the stop");
+    wait_stored(end_entry, 4000);
+    store_pointer++;
+
+    // out by a clear: the last tile
+    axi_write(ADDRESS_STATUS, PARITY | DONE, 4'h2);
+    play_one_segment(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "at the end");
+  endtask
+
+  // HEADER IN THE CYCLE AFTER ENABLE FALLS
+  // ld_ready for a header is computed from the enable of the cycle before, so a header
+  // offered in the first cycle after the axi_clk edge that clears ENABLE moves at the next
+  // edge and then waits.
+  task automatic test_enable_edge();
+    int header;
+    int phase;
+    int accept;
+    axi_write(ADDRESS_CTRL, ENABLE);
+    play_one_segment(20000);
+    header = segment_start();
+    held_entry = header;
+    held_entry_edge = NEVER;
+    play_segment();
+    wait_cycles(20);
+    phase = header_phase();
+    if (phase != 1) begin
+      fail($sformatf("ld_ready %s after edges %0d to %0d does not offer a header after axi_clk edges",
+                     edges_of(ready_log, cycle - 5, cycle - 1, 1), cycle - 5, cycle - 1));
+      finish_run();
+    end
+    accept = next_axi_edge(cycle + 8);
+    held_entry_edge = accept + 1;
+    write_at(ADDRESS_CTRL, 32'h0, 4'h1, accept);
+    wait_cycles(20);
+    $display("enable_edge: ENABLE cleared at edge %0d, header at %0d, ld_ready %s after edges %0d to %0d", accept,
+             load_time[header], edges_of(ready_log, accept - 2, accept + 4, 1), accept - 2, accept + 4);
+    if (ready_log[accept] !== 1'b1 || load_time[header] != accept + 1)
+      fail($sformatf("header offered after edge %0d, where ENABLE fell, moved at edge %0d with ld_ready %b", accept,
+                     load_time[header], ready_log[accept]));
+    expect_ready(accept + 1, cycle - 1, 1'b0, "with ENABLE clear");
+    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after the write that cleared ENABLE");
+    expect_register(ADDRESS_STATUS, DONE, STATUS_BITS, "with the header held");
+    if (load_time[header + 1] >= 0)
+      fail($sformatf("a voxel of the held tile moved at edge %0d with ENABLE clear", load_time[header + 1]));
+
+    // ENABLE again: the held tile is read
+    held_entry = -1;
+    axi_write(ADDRESS_CTRL, ENABLE);
+    wait_segment_stored(20000);
+    check_stream_end();
+    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "at the end");
+    expect_register(ADDRESS_TILES, 32'd2, 32'hFFFF_FFFF, "at the end");
+  endtask
--- a/tests/cases/generate_review.py
+++ b/tests/cases/generate_review.py
@@ -0,0 +1,251 @@
+#!/usr/bin/env python3
+import os
+import sys
+
+# generate puts the model's folder on the path, so it comes first
+from generate import TAG_BEAT, Case, box_points, make_tile, planar_tile, random_weights
+from generate_stop import StopCase, corner, stop_weights
+import sce_model as model
+
+SCRIPT = "tests/cases/generate_review.py"
+
+# Bit 63 is the parity bit of a key-bank word, which no reader uses for anything else, so
+# a corruption there changes no result.
+PARITY_BIT = 63
+
+# Edges from a failing key-bank read to STATUS.PARITY: a search reports when it ends, two
+# edges a probe later for every probe after the failing one, and an entry read of the
+# sequencer or the drain reports at once.
+SEARCH_LATENCY = 3
+PROBE_EDGES = 2
+ENTRY_READ_LATENCY = 2
+
+
+class EdgeCase(StopCase):
+    """A StopCase that also writes, for each corruption, the edges from the failing read to
+    STATUS.PARITY that the rule gives."""
+
+    def __init__(self, name, seed):
+        super().__init__(name, seed)
+        self.latencies = []
+
+    def failing(self, tile, bit, label):
+        super().failing(tile, bit, label)
+        self.latencies.append(SEARCH_LATENCY)
+
+    def silent(self, tile, lane, bank, entry, latency, label):
+        """A corruption of the parity bit, which fails the read and changes no result."""
+        clean = model.run_tile(tile, self.engine.banks[tile.bank], 0)
+        self.engine.failed_entries = {(lane, entry)}
+        result = self.tile(tile, f"{label}: bit {PARITY_BIT} of entry {entry} in lane {lane}, K{bank}, fails")
+        self.engine.failed_entries = frozenset()
+        assert result.beats[:-1] == clean.beats[:-1], label
+        self.flips.append((lane, bank, entry, PARITY_BIT))
+        self.latencies.append(latency)
+        return result
+
+    def write(self, folder):
+        Case.write(self, folder)
+        with open(os.path.join(folder, f"{self.name}_flips.hex"), "w") as handle:
+            handle.write(f"// Generated by {SCRIPT}: lane, bank, entry and bit of each corruption\n")
+            for lane, bank, entry, bit in self.flips:
+                handle.write(f"{lane:02x}{bank:02x}{entry:02x}{bit:02x}\n")
+        with open(os.path.join(folder, f"{self.name}_latency.hex"), "w") as handle:
+            handle.write(f"// Generated by {SCRIPT}: edges from the failing read to PARITY, per corruption\n")
+            for latency in self.latencies:
+                handle.write(f"{latency:02x}\n")
+
+
+def probe_tile(rng, x, last_lane):
+    """One center C at octant 7 of parent P = (x, 100, 100), x a multiple of 4. Lane 0 holds
+    P+0 to P+3, lane 1 P+4, P+5 and P+8 to P+13, one halo voxel at octant 7 each, and lanes 2
+    and 3 far halo voxels. C's taps 20 and 23 (P+5), 24, 25 (P+6) and 26 (P+7) search lane
+    1's window of entries 1 to 7 in three probes, 4, 2 and 1, and no other search reads
+    entry 4. Octant 7 is no neighbor of C in lane 1, so every search there misses."""
+    a, b, c = x, 100, 100
+    assert a % 4 == 0
+
+    def voxel(parent, octant):
+        return (2 * parent[0] + (octant & 1), 2 * parent[1] + (octant >> 1 & 1), 2 * parent[2] + (octant >> 2 & 1))
+
+    center = voxel((a, b, c), 7)
+    points = [center, voxel((a, b, c), 6)]
+    points += [voxel((a + dx, b + dy, c), octant) for dx, dy in ((1, 0), (0, 1), (1, 1)) for octant in (7, 6)]
+    lane_one = [(a, b, c + 1), (a + 1, b, c + 1), (a + 2, b, c), (a + 3, b, c), (a + 2, b + 1, c),
+                (a + 3, b + 1, c), (a + 2, b, c + 1), (a + 3, b, c + 1)]
+    points += [voxel(parent, 7) for parent in lane_one]
+    points += [(2 * a + 64 + 2 * i, 2 * b, 2 * c) for i in range(8 + last_lane)]
+    tile = make_tile(points, rng, lambda point: point != center, bank=1)
+    split = model.split_tile([v.key for v in tile.voxels])
+    sizes = [len(lane) for lane in split.lanes]
+    assert sizes == [8, 8, 8, last_lane], sizes
+    lanes = model.build_lanes(tile, split)
+    assert len(lanes[1].entries) == 8
+    readers = []
+    for lane_number, lane in enumerate(lanes):
+        for address, index in enumerate(lane.voxels):
+            voxel_item = tile.voxels[index]
+            if voxel_item.halo:
+                continue
+            for tap in range(model.TAPS):
+                answer = model.search(lanes, split.split_keys, lane_number, voxel_item.key, tap)
+                if answer.owner == 1 and 4 in answer.path:
+                    readers.append(answer)
+    assert readers and all(len(answer.path) == 3 and answer.path[0] == 4 for answer in readers), readers
+    return tile
+
+
+# PARITY EDGE BY KIND OF READ
+# Each kind twice, with tiles one voxel apart in length, so that the failing read comes at
+# both parities of clk edges: a one-probe search (a), the first of three probes (b), and the
+# sequencer's and the drain's reads of a far lane's entry (c).
+def parity_edges(folder):
+    case = EdgeCase("parity_edges", 241)
+    rng = case.rng
+    stop_weights(case)
+    case.tile(corner(rng, 100), "clean")
+    case.segment()
+    for index, short in enumerate((False, True)):
+        case.failing(corner(rng, 120 + 20 * index, short), 40 + index, "one probe, the search's last")
+        case.segment()
+    for index, last_lane in enumerate((8, 7)):
+        case.silent(probe_tile(rng, 160 + 20 * index, last_lane), 1, 1, 4,
+                    SEARCH_LATENCY + 2 * PROBE_EDGES, "first of three probes")
+        case.segment()
+    for index, short in enumerate((False, True)):
+        case.silent(corner(rng, 200 + 20 * index, short), 2, 0, 0, ENTRY_READ_LATENCY, "entry reads only")
+        case.segment()
+    case.tile(corner(rng, 240), "clean")
+    case.write(folder)
+
+
+# EVENTS AT A CLEAR'S EDGES
+def rejected_tile(rng, x):
+    return make_tile(box_points((x, 10, 10), (x + 11, 20, 20))[:1025], rng)
+
+
+def clear_overflow(folder):
+    case = Case("clear_overflow", 242)
+    rng = case.rng
+    case.weights(random_weights(rng), 0)
+    case.tile(planar_tile(rng, 2, 30, 10, 10, 4, 4), "before the rejected tiles")
+    case.segment()
+    for index in range(2):
+        case.tile(rejected_tile(rng, 100 + 20 * index), "N over 1,024, end beat held by the bench")
+        case.segment()
+    case.tile(planar_tile(rng, 2, 31, 10, 10, 4, 4), "last")
+    case.write(folder)
+
+
+def clear_order(folder):
+    case = Case("clear_order", 243)
+    rng = case.rng
+    case.weights(random_weights(rng), 0)
+    case.tile(planar_tile(rng, 2, 40, 10, 10, 4, 4), "in order")
+    case.segment()
+    for index in range(3):
+        order = planar_tile(rng, 2, 41 + index, 10, 10, 6, 6)
+        order.voxels[10], order.voxels[11] = order.voxels[11], order.voxels[10]
+        case.tile(order, "keys out of order, end beat held by the bench")
+        case.segment()
+    case.tile(planar_tile(rng, 2, 45, 10, 10, 4, 4), "last")
+    case.write(folder)
+
+
+# Tiles of both lengths ahead of the unknown headers, so that ld_ready offers a header after
+# edges of both parities
+CLEAR_HEADER_VOXELS = [(4, 4), (5, 3), (5, 3), (4, 4)]
+
+
+def clear_header(folder):
+    case = Case("clear_header", 244)
+    rng = case.rng
+    case.weights(random_weights(rng), 0)
+    case.segment()
+    for index, (width, height) in enumerate(CLEAR_HEADER_VOXELS):
+        case.tile(planar_tile(rng, 2, 50 + index, 10, 10, width, height), f"{width * height} voxels")
+        case.unknown_header(0x40 + index)
+        case.segment()
+    case.tile(planar_tile(rng, 2, 60, 10, 10, 4, 4), "last")
+    case.write(folder)
+
+
+# HEADER HELD THROUGH THE STOP, THEN A CORE RESET
+# The scratchpad goes on with the held tile's voxels after the reset. The held tile lies
+# below coordinate 256, so each voxel beat reads as a header of kind 0x00 or 0x80.
+class HeldCase(EdgeCase):
+
+    def header_only(self, tile, label):
+        self.comment(self.load, f"header of a tile of {len(tile.voxels)} voxels, {label}")
+        self.load[-1].append((TAG_BEAT, model.tile_header(tile)))
+
+    def beats_as_headers(self, tile, label):
+        self.comment(self.load, f"its {len(tile.voxels)} voxel beats, {label}")
+        for beat in model.tile_beats(tile)[1:]:
+            assert (beat >> 88) & 0xFF not in (model.KIND_TILE, model.KIND_WEIGHTS)
+            self.load[-1].append((TAG_BEAT, beat))
+            self.engine.unknown_header()
+
+
+def stop_held_reset(folder):
+    case = HeldCase("stop_held_reset", 245)
+    rng = case.rng
+    stop_weights(case)
+    case.tile(corner(rng, 100), "before an idle core reset")
+    case.segment()
+    case.core_reset()
+    stop_weights(case)
+    held = corner(rng, 60)
+    case.failing(corner(rng, 120), 46, "stops the load channel")
+    case.header_only(held, "moves in the first cycle of the stop and is held")
+    case.segment()
+    case.core_reset()
+    case.beats_as_headers(held, "offered after the core reset")
+    stop_weights(case)
+    case.tile(corner(rng, 140), "first tile after the core reset")
+    case.write(folder)
+
+
+# ONE-CYCLE GAP IN THE STOP
+# The far lane's entry 0 fails its reads by the sequencer, which start the stop, and by the
+# drain, whose event meets the second edge of a clear. The first tile measures the cycles
+# between the two reads.
+def stop_gap(folder):
+    case = EdgeCase("stop_gap", 246)
+    rng = case.rng
+    stop_weights(case)
+    case.tile(corner(rng, 100, short=True), "clean, one voxel short to place the drain's read at an axi_clk edge")
+    case.segment()
+    case.silent(corner(rng, 120), 2, 0, 0, ENTRY_READ_LATENCY, "measures the cycles between the reads")
+    case.segment()
+    case.silent(corner(rng, 140), 2, 0, 0, ENTRY_READ_LATENCY, "stops the load channel")
+    case.weights(random_weights(rng, neighbors=2, lift=1.0), 0)
+    case.segment()
+    case.tile(corner(rng, 160), "clean")
+    case.write(folder)
+
+
+# HEADER IN THE CYCLE AFTER ENABLE FALLS
+def enable_edge(folder):
+    case = Case("enable_edge", 247)
+    rng = case.rng
+    case.weights(random_weights(rng), 0)
+    case.tile(planar_tile(rng, 2, 70, 10, 10, 5, 3), "15 voxels, so that ld_ready offers the next header after axi_clk edges")
+    case.segment()
+    case.tile(planar_tile(rng, 2, 71, 10, 10, 4, 4), "header offered in the cycle after ENABLE falls")
+    case.write(folder)
+
+
+def main():
+    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
+    parity_edges(folder)
+    clear_overflow(folder)
+    clear_order(folder)
+    clear_header(folder)
+    stop_held_reset(folder)
+    stop_gap(folder)
+    enable_edge(folder)
+
+
+if __name__ == "__main__":
+    main()
