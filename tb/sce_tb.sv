`timescale 1ns/1ps

module sce_tb;

  // ENTRIES OF THE CASE FILES
  localparam int LOAD_DEPTH = 8192;
  localparam int STORE_DEPTH = 8192;
  localparam logic [3:0] TAG_BEAT = 4'h0;
  localparam logic [3:0] TAG_MARK = 4'h1;        // end of a segment
  localparam logic [3:0] TAG_END_ANY = 4'h2;     // end beat after undefined results
  localparam logic [3:0] TAG_NONE = 4'hF;        // past the end of the file

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_TILES = 8'h0C;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_DONE = 32'h2;
  localparam logic [31:0] IRQ_ERROR = 32'h4;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] DONE = 32'h100;
  localparam logic [31:0] OVERFLOW = 32'h200;
  localparam logic [31:0] ORDER = 32'h400;
  localparam logic [31:0] HEADER = 32'h800;
  localparam logic [31:0] STATUS_BITS = 32'h1F03;
  localparam logic [31:0] STICKY_BITS = 32'h1F00;

  localparam int AXI_TIMEOUT = 2000;
  localparam int IDLE_LIMIT = 40000;

  // RUN SETTINGS
  real period_ns;
  real high_ns;
  string test_name;
  string cases_folder;
  int seed;
  int corrupt_entry;
  int max_cycles;
  int errors;

  // PINS
  logic         clk;
  logic         rst_n;
  logic         axi_clk;
  logic         axi_rst_n;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic [95:0]  ld_data;
  logic         ld_valid;
  logic         ld_ready;
  logic [95:0]  st_data;
  logic         st_valid;
  logic         st_ready;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  sce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .ld_data       (ld_data),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .st_data       (st_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS
  // A private generator keeps the stall pattern of a seed the same in every simulator.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // FAILURES
  int cycle;
  int axi_cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL test %s, cycle %0d: %s", test_name, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // CLOCKS
  bit axi_phase;

  // The design's assertions judge nothing before reset has acted, since a netlist run
  // starts from random state.
  initial begin
    $assertoff;
    clk = 1'b0;
    axi_clk = 1'b0;
    axi_phase = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = real'($rtoi(period_ns * 1000.0) / 2) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      axi_phase = !axi_phase;
      axi_clk = axi_phase;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  // RESET SYNCHRONIZER MODELS
  // A domain counts as in reset from the second rising edge of its clock after its pin
  // falls until the second rising edge after the pin rises. These copies of the two
  // stages give that window; the value seen at an edge is the one before it.
  logic [1:0] core_stages;
  logic [1:0] axi_stages;
  bit judging;                     // outputs are judged once the first reset has acted

  always @(posedge clk)
    core_stages <= {core_stages[0], rst_n};

  always @(posedge axi_clk)
    axi_stages <= {axi_stages[0], axi_rst_n};

  wire core_held = !core_stages[1];
  wire core_entering = core_stages[1] && !core_stages[0];
  wire core_leaving = !core_stages[1] && core_stages[0];
  wire axi_held = !axi_stages[1];
  wire axi_leaving = !axi_stages[1] && axi_stages[0];

  // The core's reset reaches the write channels through a register in the axi_clk domain,
  // so a write may still be taken at the first axi_clk edge after the core enters reset.
  logic core_held_at_axi;

  always @(posedge axi_clk)
    core_held_at_axi <= !core_stages[1];

  // CASE FILES
  logic [99:0] load_entries [LOAD_DEPTH];
  logic [99:0] store_entries [STORE_DEPTH];
  int load_time [LOAD_DEPTH];
  int store_time [STORE_DEPTH];

  function automatic logic [3:0] load_tag(input int index);
    return (index < LOAD_DEPTH) ? load_entries[index][99:96] : TAG_NONE;
  endfunction

  function automatic logic [3:0] store_tag(input int index);
    return (index < STORE_DEPTH) ? store_entries[index][99:96] : TAG_NONE;
  endfunction

  task automatic read_case(input string name);
    string path;
    for (int i = 0; i < LOAD_DEPTH; i++) begin
      load_entries[i] = {TAG_NONE, 96'b0};
      load_time[i] = -1;
    end
    for (int i = 0; i < STORE_DEPTH; i++) begin
      store_entries[i] = {TAG_NONE, 96'b0};
      store_time[i] = -1;
    end
    path = $sformatf("%s/%s_load.hex", cases_folder, name);
    $readmemh(path, load_entries);
    path = $sformatf("%s/%s_store.hex", cases_folder, name);
    $readmemh(path, store_entries);
    if (load_tag(0) == TAG_NONE || store_tag(0) == TAG_NONE)
      fail($sformatf("case %s could not be read from %s", name, cases_folder));
    if (corrupt_entry >= 0)
      store_entries[corrupt_entry][0] = !store_entries[corrupt_entry][0];
  endtask

  // Index of the n-th header of a kind (0 for any known kind) at or after an entry.
  function automatic int find_header(input int from, input logic [7:0] kind, input int nth);
    int index;
    int left;
    int found;
    index = from;
    found = 0;
    while (load_tag(index) != TAG_NONE) begin
      if (load_tag(index) == TAG_MARK) begin
        index++;
        continue;
      end
      left = 0;
      if (load_entries[index][95:88] == 8'h01)
        left = int'(load_entries[index][10:0]);
      else if (load_entries[index][95:88] == 8'h02)
        left = 224;
      if (kind == 8'h00 || load_entries[index][95:88] == kind) begin
        if (found == nth)
          return index;
        found++;
      end
      index += 1 + left;
    end
    return -1;
  endfunction

  function automatic int find_end_beat(input int from, input int nth);
    int found;
    found = 0;
    for (int index = from; store_tag(index) != TAG_NONE; index++) begin
      if (store_tag(index) == TAG_END_ANY
          || (store_tag(index) == TAG_BEAT && store_entries[index][95:94] == 2'b10)) begin
        if (found == nth)
          return index;
        found++;
      end
    end
    return -1;
  endfunction

  function automatic int next_mark_load(input int from);
    int index;
    index = from;
    while (load_tag(index) != TAG_MARK && load_tag(index) != TAG_NONE)
      index++;
    return index;
  endfunction

  function automatic int next_mark_store(input int from);
    int index;
    index = from;
    while (store_tag(index) != TAG_MARK && store_tag(index) != TAG_NONE)
      index++;
    return index;
  endfunction

  // Centers of the tiles between two entries, as the figure counts them.
  function automatic int count_centers(input int from, input int to);
    int index;
    int left;
    int centers;
    index = from;
    centers = 0;
    while (index < to) begin
      if (load_tag(index) != TAG_BEAT) begin
        index++;
        continue;
      end
      left = 0;
      if (load_entries[index][95:88] == 8'h01) begin
        left = int'(load_entries[index][10:0]);
        if (left <= 1024)
          for (int voxel = 1; voxel <= left; voxel++)
            if (!load_entries[index + voxel][95])
              centers++;
      end else if (load_entries[index][95:88] == 8'h02) begin
        left = 224;
      end
      index += 1 + left;
    end
    return centers;
  endfunction

  // SCRATCHPAD SIDE
  int load_pointer;
  bit load_active;
  bit segment_started;
  int load_gap_percent;
  int store_pointer;
  int store_stall_percent;
  int skipped_results;
  int block_left;
  bit block_is_weights;
  bit block_waits;
  bit weights_bank;
  bit running_bank;
  int tiles_started;
  int tiles_ended;
  int end_beats_seen;
  int load_beats_seen;
  int last_activity;
  int result_in_tile;

  function automatic string describe_beat(input logic [95:0] beat);
    if (beat[95:94] == 2'b01)
      return $sformatf("result key %h feature %h", beat[93:64], beat[63:0]);
    if (beat[95:94] == 2'b10)
      return $sformatf("end sequence %0d order %b overflow %b count %0d", beat[47:32], beat[17],
                       beat[16], beat[10:0]);
    return $sformatf("beat %h", beat);
  endfunction

  task automatic check_store_beat(input logic [95:0] beat);
    logic [3:0] tag;
    logic [95:0] expected;
    logic [95:0] mask;
    tag = store_tag(store_pointer);
    expected = store_entries[store_pointer][95:0];
    if (tag == TAG_MARK || tag == TAG_NONE) begin
      fail($sformatf("store beat with nothing expected: %s", describe_beat(beat)));
      return;
    end
    if (tag == TAG_END_ANY && beat[95:94] == 2'b01) begin
      skipped_results++;
      return;
    end
    mask = '1;
    if (tag == TAG_END_ANY) begin
      mask[10:0] = '0;
      if (beat[95:94] == 2'b10 && int'(beat[10:0]) != skipped_results)
        fail($sformatf("end beat counts %0d results after %0d were sent", beat[10:0], skipped_results));
    end
    if ((beat & mask) !== (expected & mask))
      fail($sformatf("store entry %0d (tile %0d, beat %0d): expected %s, got %s", store_pointer,
                     end_beats_seen, result_in_tile, describe_beat(expected), describe_beat(beat)));
    store_time[store_pointer] = cycle;
    store_pointer++;
    result_in_tile++;
    if (beat[95:94] == 2'b10) begin
      report_early_beats();
      end_beats_seen++;
      tiles_ended++;
      skipped_results = 0;
      result_in_tile = 0;
    end
  endtask

  // Data beats of a block that must wait for the running tile's end beat are counted and
  // reported when that end beat comes. Its header may move earlier.
  int early_beats;
  int early_entry;
  int early_cycle;
  string early_kind;

  task automatic note_early_beat(input string kind);
    if (early_beats == 0) begin
      early_entry = load_pointer;
      early_cycle = cycle;
      early_kind = kind;
    end
    early_beats++;
  endtask

  task automatic report_early_beats();
    if (early_beats > 0)
      fail($sformatf("%0d beats from entry %0d (%s) were taken from cycle %0d on, before the end beat of the running tile",
                     early_beats, early_entry, early_kind, early_cycle));
    early_beats = 0;
  endtask

  task automatic accept_load_beat();
    logic [95:0] beat;
    bit running;
    beat = load_entries[load_pointer][95:0];
    load_time[load_pointer] = cycle;
    segment_started = 1'b1;
    load_beats_seen++;
    running = tiles_started != tiles_ended;
    if (block_left == 0) begin
      block_is_weights = 1'b0;
      block_waits = 1'b0;
      if (beat[95:88] == 8'h01) begin
        block_waits = running;
        tiles_started++;
        running_bank = beat[16];
        block_left = int'(beat[10:0]);
      end else if (beat[95:88] == 8'h02) begin
        block_left = 224;
        block_is_weights = 1'b1;
        weights_bank = beat[0];
        block_waits = running && running_bank == weights_bank;
      end
    end else begin
      block_left--;
      if (block_waits && (block_is_weights ? running : tiles_started - 1 != tiles_ended))
        note_early_beat(block_is_weights ? "weights beat" : "voxel beat");
    end
    load_pointer++;
  endtask

  // Beats are offered and sampled at the falling edge of clk, so the values seen there
  // are the ones that the next rising edge takes.
  bit load_moving;
  bit store_moving;
  logic [95:0] store_seen;
  bit entering_next;
  bit leaving_next;

  always @(negedge clk) begin

    // what the rising edge just passed took
    if (store_moving) begin
      last_activity = cycle;
      check_store_beat(store_seen);
    end
    if (load_moving) begin
      last_activity = cycle;
      accept_load_beat();
    end

    // a core reset abandons the segment in progress
    if (entering_next) begin
      early_beats = 0;
      block_left = 0;
      tiles_started = 0;
      tiles_ended = 0;
      skipped_results = 0;
      result_in_tile = 0;
      if (segment_started)
        store_pointer = next_mark_store(store_pointer) + 1;
    end

    // next load beat, offered from the first cycle after a core reset
    if (leaving_next && segment_started) begin
      load_pointer = next_mark_load(load_pointer) + 1;
      load_active = load_tag(load_pointer) == TAG_BEAT;
      segment_started = 1'b0;
      ld_valid = load_active;
      ld_data = load_entries[load_pointer][95:0];
    end else if (!ld_valid || load_moving) begin
      if (load_active && load_tag(load_pointer) == TAG_BEAT && !chance(load_gap_percent)) begin
        ld_valid = 1'b1;
        ld_data = load_entries[load_pointer][95:0];
      end else begin
        ld_valid = 1'b0;
        if (load_tag(load_pointer) != TAG_BEAT)
          load_active = 1'b0;
      end
    end
    // no store beat is taken before reset has acted, since a netlist starts from random state
    st_ready = judging && !chance(store_stall_percent);

    // what the next rising edge will take
    if (judging && core_held) begin
      if (ld_ready !== 1'b0)
        fail($sformatf("ld_ready is %b while the core is in reset", ld_ready));
      if (st_valid !== 1'b0)
        fail($sformatf("st_valid is %b while the core is in reset", st_valid));
    end else if (judging && $isunknown({ld_ready, st_valid})) begin
      fail($sformatf("ld_ready %b or st_valid %b unknown", ld_ready, st_valid));
    end
    load_moving = ld_valid && ld_ready === 1'b1;
    store_moving = st_valid === 1'b1 && st_ready;
    store_seen = st_data;
    entering_next = core_entering;
    leaving_next = core_leaving;

    if (load_active || store_tag(store_pointer) == TAG_BEAT || store_tag(store_pointer) == TAG_END_ANY) begin
      if (cycle - last_activity > IDLE_LIMIT) begin
        fail($sformatf("no beat moved for %0d cycles (load entry %0d, store entry %0d)", IDLE_LIMIT,
                       load_pointer, store_pointer));
        finish_run();
      end
    end else begin
      last_activity = cycle;
    end
  end

  // Starts the next segment of the load stream (called between clock edges).
  task automatic play_segment();
    if (load_tag(load_pointer) == TAG_MARK)
      load_pointer++;
    segment_started = 1'b0;
    load_active = load_tag(load_pointer) == TAG_BEAT;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until every expected store beat of the segment has been seen.
  task automatic wait_segment_stored(input int limit);
    int start;
    start = cycle;
    while (store_tag(store_pointer) == TAG_BEAT || store_tag(store_pointer) == TAG_END_ANY) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("store entry %0d not seen after %0d cycles", store_pointer, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_loaded(input int entry, input int limit);
    int start;
    start = cycle;
    while (load_pointer <= entry) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("load entry %0d not taken after %0d cycles", entry, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_stored(input int entry, input int limit);
    int start;
    start = cycle;
    while (store_pointer <= entry) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("store entry %0d not seen after %0d cycles", entry, limit));
        finish_run();
      end
    end
  endtask

  // LOAD RATE
  // Once a block's data may move, the load channel takes one beat a cycle. A block that the
  // bench offered without gaps may lose BLOCK_SLACK cycles between its first and last data beat.
  localparam int BLOCK_SLACK = 8;

  task automatic check_load_rate();
    int index;
    int left;
    int lost;
    if (load_gap_percent != 0)
      return;
    index = 0;
    while (load_tag(index) != TAG_NONE) begin
      if (load_tag(index) != TAG_BEAT) begin
        index++;
        continue;
      end
      left = 0;
      if (load_entries[index][95:88] == 8'h01)
        left = int'(load_entries[index][10:0]);
      else if (load_entries[index][95:88] == 8'h02)
        left = 224;
      if (left > 1 && load_time[index + 1] >= 0 && load_time[index + left] >= 0) begin
        lost = load_time[index + left] - load_time[index + 1] - (left - 1);
        if (lost > BLOCK_SLACK)
          fail($sformatf("block at load entry %0d lost %0d cycles while its %0d data beats were offered without gaps",
                         index, lost, left));
      end
      index += 1 + left;
    end
  endtask

  // Checks that the whole load stream was taken and no store beat is left over.
  task automatic check_stream_end();
    wait_cycles(64);
    check_load_rate();
    if (load_active || load_tag(load_pointer) == TAG_BEAT)
      fail($sformatf("load entry %0d was never taken", load_pointer));
    if (store_tag(store_pointer) == TAG_BEAT || store_tag(store_pointer) == TAG_END_ANY)
      fail($sformatf("store entry %0d never came", store_pointer));
  endtask

  // AXI MONITOR
  // An AXI cycle spans two clk cycles. The bench drives at the falling clk edge in its
  // first half and samples at the falling edge in its second half, after any path from
  // valid to ready has settled.
  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  always @(negedge clk) begin
    if (judging && axi_clk === 1'b0) begin
      if (axi_held) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} !== 6'b0)
          fail($sformatf("AXI outputs aw %b w %b ar %b b %b r %b irq %b during the control reset",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end else if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                               irq})) begin
        fail("unknown AXI handshake output or irq");
      end
      if (core_held_at_axi && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0))
        fail($sformatf("awready %b wready %b while the core is in reset", s_axi_awready, s_axi_wready));
    end
  end

  // AXI MASTER
  // Orders: 0 address and data together, 1 address three cycles ahead, 2 data three cycles ahead.
  // Data ahead is the default because only then is the write's data taken from the copy that the
  // register file holds while it waits for the address.
  int write_accept_cycle;
  int read_accept_cycle;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = 2,
                           input int response_delay = 0);
    bit address_done;
    bit data_done;
    bit address_moving;
    bit data_moving;
    bit response_moving;
    bit response_offered;
    int waited;
    int lead;
    axi_drive_point();
    address_done = 0;
    data_done = 0;
    lead = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = order != 2;
    s_axi_wvalid = order != 1;
    s_axi_bready = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      axi_sample_point();
      address_moving = s_axi_awvalid && s_axi_awready === 1'b1;
      data_moving = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_drive_point();
      if (address_moving) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_moving) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (++lead == 3) begin
        s_axi_awvalid = !address_done;
        s_axi_wvalid = !data_done;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        finish_run();
      end
    end
    write_accept_cycle = axi_cycle;
    waited = 0;
    response_offered = 0;
    forever begin
      axi_sample_point();
      if (response_offered && s_axi_bvalid !== 1'b1)
        fail($sformatf("write response for %h withdrawn before it was taken", address));
      response_offered = s_axi_bvalid === 1'b1;
      response_moving = response_offered && s_axi_bready;
      if (response_moving && s_axi_bresp !== 2'b00)
        fail($sformatf("write to %h answered %b", address, s_axi_bresp));
      axi_drive_point();
      if (response_moving)
        break;
      if (response_offered && waited >= response_delay)
        s_axi_bready = 1'b1;
      if (response_offered)
        waited++;
      if (++lead > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        finish_run();
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          input int response_delay = 0);
    bit address_moving;
    bit response_moving;
    bit response_offered;
    int waited;
    int lead;
    axi_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    lead = 0;
    do begin
      axi_sample_point();
      address_moving = s_axi_arready === 1'b1;
      axi_drive_point();
      if (++lead > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        finish_run();
      end
    end while (!address_moving);
    s_axi_arvalid = 1'b0;
    read_accept_cycle = axi_cycle;
    waited = 0;
    response_offered = 0;
    forever begin
      axi_sample_point();
      if (response_offered && s_axi_rvalid !== 1'b1)
        fail($sformatf("read data for %h withdrawn before it was taken", address));
      response_offered = s_axi_rvalid === 1'b1;
      response_moving = response_offered && s_axi_rready;
      data = s_axi_rdata;
      if (response_moving && s_axi_rresp !== 2'b00)
        fail($sformatf("read of %h answered %b", address, s_axi_rresp));
      axi_drive_point();
      if (response_moving)
        break;
      if (response_offered && waited >= response_delay)
        s_axi_rready = 1'b1;
      if (response_offered)
        waited++;
      if (++lead > AXI_TIMEOUT) begin
        fail($sformatf("no read data for %h", address));
        finish_run();
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // Two writes back to back, each led by the same channel (order 1: address, order 2: data).
  // The register file takes one write at a time, so the second write's leading half must
  // not be accepted before the first write has its other half.
  localparam int OVERLAP_HOLD = 4;

  task automatic axi_write_overlapped(input logic [7:0] first_address, input logic [31:0] first_data,
                                      input logic [7:0] second_address, input logic [31:0] second_data,
                                      input int order);
    bit address_lead;
    bit lead_moving;
    bit trail_moving;
    bit first_done;
    bit second_lead_done;
    bit second_trail_done;
    int responses;
    int waited;
    string lead_name;
    string trail_name;
    address_lead = order != 2;
    lead_name = address_lead ? "address" : "data";
    trail_name = address_lead ? "data" : "address";
    axi_drive_point();
    s_axi_awaddr = first_address;
    s_axi_wdata = first_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = address_lead;
    s_axi_wvalid = !address_lead;
    s_axi_bready = 1'b1;
    responses = 0;

    // first write's leading half, then the second's in the next cycle
    waited = 0;
    do begin
      axi_sample_point();
      lead_moving = address_lead ? s_axi_awready === 1'b1 : s_axi_wready === 1'b1;
      axi_drive_point();
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("leading half of the write to %h not accepted", first_address));
        finish_run();
      end
    end while (!lead_moving);
    if (address_lead)
      s_axi_awaddr = second_address;
    else
      s_axi_wdata = second_data;

    // the second write's leading half waits while the first write lacks its other half
    repeat (OVERLAP_HOLD) begin
      axi_sample_point();
      lead_moving = address_lead ? s_axi_awready === 1'b1 : s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1)
        responses++;
      axi_drive_point();
      if (lead_moving) begin
        fail($sformatf("second write's %s accepted while the write to %h waited for its %s", lead_name,
                       first_address, trail_name));
        break;
      end
    end

    // the first write's other half, then the rest of the second write
    if (address_lead) begin
      s_axi_wdata = first_data;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_awaddr = first_address;
      s_axi_awvalid = 1'b1;
    end
    first_done = 0;
    second_lead_done = lead_moving;
    second_trail_done = 0;
    waited = 0;
    while (!(first_done && second_lead_done && second_trail_done && responses >= 2)) begin
      axi_sample_point();
      lead_moving = address_lead ? s_axi_awvalid && s_axi_awready === 1'b1 : s_axi_wvalid && s_axi_wready === 1'b1;
      trail_moving = address_lead ? s_axi_wvalid && s_axi_wready === 1'b1 : s_axi_awvalid && s_axi_awready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        responses++;
        if (s_axi_bresp !== 2'b00)
          fail($sformatf("overlapped write answered %b", s_axi_bresp));
      end
      if (lead_moving && !second_lead_done && !first_done && !trail_moving)
        fail("second write's leading half accepted before the first write was complete");
      axi_drive_point();
      if (trail_moving && !first_done) begin
        first_done = 1;
        if (address_lead) begin
          s_axi_wdata = second_data;
        end else begin
          s_axi_awaddr = second_address;
        end
      end else if (trail_moving) begin
        second_trail_done = 1;
        if (address_lead)
          s_axi_wvalid = 1'b0;
        else
          s_axi_awvalid = 1'b0;
      end
      if (lead_moving) begin
        second_lead_done = 1;
        if (address_lead)
          s_axi_awvalid = 1'b0;
        else
          s_axi_wvalid = 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("overlapped writes to %h and %h not completed", first_address, second_address));
        finish_run();
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h %s: read %h, expected %h under mask %h", address, what, data,
                     expected, mask));
  endtask

  task automatic expect_irq(input logic expected, input string what);
    wait_cycles(8);
    axi_sample_point();
    if (irq !== expected)
      fail($sformatf("irq %b, expected %b %s", irq, expected, what));
  endtask

  // Reads a register until the masked bits match, so that the clock crossing may take its time.
  task automatic poll_register(input logic [7:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 50; attempt++) begin
      axi_read(address, data);
      if ((data & mask) === (expected & mask))
        return;
    end
    fail($sformatf("register %h %s: read %h, expected %h under mask %h", address, what, data,
                   expected, mask));
  endtask

  // RESETS
  // Both synchronizers hold their reset after two edges of each clock, that is four of clk.
  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(5);
    judging = 1'b1;
    wait_cycles(5);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $asserton;
    wait_cycles(6);
  endtask

  // TESTS
  task automatic run_stream(input int gap_percent, input int stall_percent, input int limit);
    int mark;
    load_gap_percent = gap_percent;
    store_stall_percent = stall_percent;
    forever begin
      play_segment();
      mark = next_mark_load(load_pointer);
      wait_loaded(mark - 1, limit);
      wait_segment_stored(limit);
      store_pointer++;
      if (load_tag(mark + 1) == TAG_NONE)
        break;
    end
    check_stream_end();
  endtask

  task automatic test_workload();
    int first;
    int last;
    int centers;
    real figure;
    axi_write(ADDRESS_CTRL, ENABLE);
    play_segment();
    wait_segment_stored(20000);
    wait_loaded(next_mark_load(0) - 1, 2000);
    store_pointer++;
    first = next_mark_load(0) + 1;
    last = find_end_beat(store_pointer, 0);
    while (find_end_beat(last + 1, 0) >= 0)
      last = find_end_beat(last + 1, 0);
    centers = count_centers(first, next_mark_load(first));
    play_segment();
    wait_segment_stored(200000);
    check_stream_end();
    if (centers > 0 && load_time[first] >= 0 && store_time[last] >= 0) begin
      figure = real'(store_time[last] - load_time[first]) / real'(centers);
      $display("FIGURE cycles_per_voxel %0.2f", figure);
      $display("workload: %0d cycles for %0d centers", store_time[last] - load_time[first], centers);
      if (figure > 24.0)
        fail($sformatf("cycles_per_voxel %0.2f is above 24", figure));
    end else begin
      fail("workload figure could not be measured");
    end
  endtask

  task automatic test_random();
    axi_write(ADDRESS_CTRL, ENABLE | IRQ_DONE | IRQ_ERROR);
    run_stream(25, 35, 100000);
    poll_register(ADDRESS_STATUS, DONE | HEADER, STATUS_BITS, "after the random tiles");
    expect_irq(1'b1, "with DONE and HEADER set");
  endtask

  task automatic test_plain();
    axi_write(ADDRESS_CTRL, ENABLE);
    run_stream(0, 0, 100000);
  endtask

  // Writes 1 to every STATUS bit but the set ones, in each order, and expects no bit to change.
  task automatic expect_status_kept(input logic [31:0] status, input string what);
    for (int order = 0; order < 3; order++) begin
      axi_write(ADDRESS_STATUS, ~status, 4'hF, order);
      expect_register(ADDRESS_STATUS, status, STATUS_BITS,
                      $sformatf("%s, after writing %h in order %0d", what, ~status, order));
    end
  endtask

  // Each CTRL bit rises and falls in every order, with the ignored bits alternately all 0 and all 1.
  localparam logic [2:0] CTRL_STEPS [4] = '{3'b101, 3'b010, 3'b111, 3'b000};

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    int long_tile;

    // reset values and fixed registers
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "after reset");
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after reset");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "after reset");
    expect_register(ADDRESS_TILES, 32'h0, 32'hFFFF_FFFF, "after reset");
    expect_register(8'h10, 32'h0, 32'hFFFF_FFFF, "unknown address");
    expect_register(8'h3C, 32'h0, 32'hFFFF_FFFF, "unknown address");
    expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF, "unknown address");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // writes that must change nothing
    axi_write(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'hE);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after a write without byte lane 0");
    axi_write(ADDRESS_CTRL, 32'hFFFF_FFF8, 4'hF, 1);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after writing unused bits");
    axi_write(ADDRESS_ID, 32'h0, 4'hF, 2);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "after a write");
    axi_write(ADDRESS_TILES, 32'hFFFF, 4'hF);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF);
    axi_write(8'h10, 32'hFFFF_FFFF, 4'hF, 0, 3);
    axi_write(8'hFC, 32'hFFFF_FFFF, 4'hF, 1);
    expect_register(8'h10, 32'h0, 32'hFFFF_FFFF, "after a write to it");
    expect_register(ADDRESS_TILES, 32'h0, 32'hFFFF_FFFF, "after writes");
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "after writes");
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after writes elsewhere");

    // every CTRL bit both ways, in each order
    for (int order = 0; order < 3; order++)
      for (int step = 0; step < 4; step++) begin
        value = {29'h0, CTRL_STEPS[step]};
        data = {(step % 2 == 1) ? 29'h1FFF_FFFF : 29'h0, CTRL_STEPS[step]};
        axi_write(ADDRESS_CTRL, data, 4'hF, order);
        expect_register(ADDRESS_CTRL, value, 32'hFFFF_FFFF, $sformatf("after writing %h in order %0d", data, order));
        axi_write(ADDRESS_CTRL, ~data, 4'hE, order);
        expect_register(ADDRESS_CTRL, value, 32'hFFFF_FFFF,
                        $sformatf("after writing %h without byte lane 0 in order %0d", ~data, order));
      end
    if (irq !== 1'b0)
      fail("irq high with STATUS clear");

    // one write at a time, with either half ahead
    axi_write_overlapped(ADDRESS_CTRL, IRQ_DONE, 8'h40, 32'hFFFF_FFFF, 1);
    expect_register(ADDRESS_CTRL, IRQ_DONE, 32'hFFFF_FFFF, "after a write followed closely by another address");
    axi_write_overlapped(ADDRESS_CTRL, IRQ_ERROR, 8'h44, 32'hFFFF_FFFF, 2);
    expect_register(ADDRESS_CTRL, IRQ_ERROR, 32'hFFFF_FFFF, "after a write followed closely by other data");
    axi_write_overlapped(8'h48, 32'hFFFF_FFFF, ADDRESS_CTRL, 32'h0, 1);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after a write that followed another closely");

    // no header is read while ENABLE is clear
    play_segment();
    wait_cycles(200);
    if (load_beats_seen != 0)
      fail($sformatf("%0d load beats were taken while CTRL.ENABLE was clear", load_beats_seen));
    axi_write(ADDRESS_CTRL, ENABLE, 4'h1, 1);
    expect_register(ADDRESS_CTRL, ENABLE, 32'hFFFF_FFFF, "after setting ENABLE");
    wait_segment_stored(20000);
    wait_loaded(next_mark_load(load_pointer) - 1, 2000);
    store_pointer++;

    // small tile: DONE, TILES and the done interrupt
    play_segment();
    wait_segment_stored(20000);
    store_pointer++;
    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after the first tile");
    expect_register(ADDRESS_TILES, 32'd1, 32'hFFFF_FFFF, "after the first tile");
    expect_status_kept(DONE, "after the first tile");
    expect_irq(1'b0, "with DONE but no interrupt enabled");
    axi_write(ADDRESS_CTRL, ENABLE | IRQ_DONE, 4'hF, 2);
    expect_irq(1'b1, "with DONE and IRQ_DONE");
    axi_write(ADDRESS_STATUS, DONE, 4'h1);
    expect_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after a clear without byte lane 1");
    axi_write(ADDRESS_STATUS, DONE, 4'h2, 0, 2);
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_BITS, "after clearing DONE");
    expect_irq(1'b0, "after clearing DONE");

    // unknown header
    play_segment();
    wait_loaded(next_mark_load(load_pointer) - 1, 2000);
    store_pointer++;
    poll_register(ADDRESS_STATUS, HEADER, STATUS_BITS, "after an unknown header");
    expect_status_kept(HEADER, "after an unknown header");
    expect_irq(1'b0, "with HEADER but IRQ_ERROR clear");
    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
    expect_irq(1'b1, "with HEADER and IRQ_ERROR");
    axi_write(ADDRESS_STATUS, HEADER, 4'h2, 1);
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_BITS, "after clearing HEADER");
    expect_irq(1'b0, "after clearing HEADER");

    // rejected tile
    play_segment();
    wait_segment_stored(20000);
    store_pointer++;
    poll_register(ADDRESS_STATUS, DONE | OVERFLOW, STATUS_BITS, "after a rejected tile");
    expect_register(ADDRESS_TILES, 32'd2, 32'hFFFF_FFFF, "after a rejected tile");
    expect_status_kept(DONE | OVERFLOW, "after a rejected tile");
    expect_irq(1'b1, "with OVERFLOW and IRQ_ERROR");
    axi_write(ADDRESS_STATUS, OVERFLOW, 4'h2, 2);
    expect_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after clearing OVERFLOW");
    expect_irq(1'b0, "with DONE and IRQ_DONE clear");

    // keys out of order
    play_segment();
    wait_segment_stored(20000);
    store_pointer++;
    poll_register(ADDRESS_STATUS, DONE | ORDER, STATUS_BITS, "after a tile out of order");
    expect_status_kept(DONE | ORDER, "after a tile out of order");
    expect_irq(1'b1, "with ORDER and IRQ_ERROR");
    axi_write(ADDRESS_STATUS, 32'h0000_FF00, 4'h2);
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_BITS, "after clearing every bit");
    expect_irq(1'b0, "after clearing every bit");

    // a started block is read to its end after ENABLE is cleared
    long_tile = find_header(load_pointer + 1, 8'h01, 0);
    play_segment();
    wait_loaded(long_tile + 100, 4000);
    expect_register(ADDRESS_STATUS, BUSY, BUSY, "while a tile loads");
    axi_write(ADDRESS_CTRL, IRQ_DONE | IRQ_ERROR, 4'hF, 0, 2);
    wait_segment_stored(40000);
    store_pointer++;
    play_segment();
    wait_cycles(300);
    if (load_time[load_pointer] >= 0)
      fail("the header after the long tile was taken while ENABLE was clear");
    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after the long tile");
    expect_register(ADDRESS_TILES, 32'd4, 32'hFFFF_FFFF, "after the long tile");
    expect_irq(1'b1, "with DONE and IRQ_DONE");

    // a read and a write accepted together: the read returns the old value
    fork
      axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR, 4'hF, 0);
      axi_read(ADDRESS_CTRL, data);
    join
    $display("read taken in AXI cycle %0d, write in cycle %0d", read_accept_cycle, write_accept_cycle);
    if (read_accept_cycle <= write_accept_cycle) begin
      if (data !== (IRQ_DONE | IRQ_ERROR))
        fail($sformatf("read with a write in the same cycle returned %h", data));
    end else if (data !== (ENABLE | IRQ_ERROR)) begin
      fail($sformatf("read after a write returned %h", data));
    end
    fork
      axi_write(ADDRESS_CTRL, ENABLE | IRQ_DONE | IRQ_ERROR, 4'hF, 0);
      axi_read(ADDRESS_CTRL, data);
    join
    if (read_accept_cycle <= write_accept_cycle && data !== (ENABLE | IRQ_ERROR))
      fail($sformatf("second read with a write in the same cycle returned %h", data));
    if (read_accept_cycle > write_accept_cycle && data !== (ENABLE | IRQ_DONE | IRQ_ERROR))
      fail($sformatf("second read after a write returned %h", data));
    wait_segment_stored(20000);
    store_pointer++;
    check_stream_end();
    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "at the end");
    expect_register(ADDRESS_TILES, 32'd5, 32'hFFFF_FFFF, "at the end");
    axi_read(ADDRESS_STATUS, data, 4);
    axi_write(ADDRESS_STATUS, DONE, 4'h2, 0, 5);
    expect_irq(1'b0, "after the last clear");
  endtask

  task automatic test_swap();
    int loaded_early;
    int waiting;
    int first_end;
    int third_end;
    axi_write(ADDRESS_CTRL, ENABLE);
    play_segment();
    loaded_early = find_header(0, 8'h02, 2);
    waiting = find_header(0, 8'h02, 3);
    first_end = find_end_beat(0, 0);
    third_end = find_end_beat(0, 2);
    wait_segment_stored(100000);
    check_stream_end();
    if (load_time[loaded_early + 224] < 0 || load_time[loaded_early + 224] > store_time[first_end])
      fail($sformatf("weights for the idle bank taken at cycle %0d, after the end beat at %0d",
                     load_time[loaded_early + 224], store_time[first_end]));
    if (load_time[waiting + 1] < store_time[third_end])
      fail($sformatf("weights for the bank in use taken at cycle %0d, before the end beat at %0d",
                     load_time[waiting + 1], store_time[third_end]));
    $display("swap: idle bank loaded by cycle %0d, end beat of the running tile at %0d",
             load_time[loaded_early + 224], store_time[first_end]);
  endtask

  // Asserts the core reset between two edges and releases it after a number of cycles.
  task automatic pulse_core_reset(input int length);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    $display("core reset asserted in cycle %0d, load beat offered %b, store beat offered %b", cycle,
             ld_valid, st_valid);
    wait_cycles(length);
    rst_n = 1'b1;
    $display("core reset released in cycle %0d", cycle);
  endtask

  // Delays from the last voxel of each pulsed tile to its one-cycle reset
  localparam int PULSES = 6;
  localparam int PULSE_DELAY [PULSES] = '{40, 150, 700, 400, 1500, 2500};

  task automatic test_core_reset();
    logic [31:0] data;
    int loading;
    int draining;
    int computing;
    axi_write(ADDRESS_CTRL, ENABLE | IRQ_DONE);
    play_segment();

    // reset while a tile loads, with a beat offered in that cycle
    wait_stored(find_end_beat(0, 0), 20000);
    poll_register(ADDRESS_STATUS, DONE, STICKY_BITS | CORE_RESET, "before the core reset");
    expect_register(ADDRESS_TILES, 32'd1, 32'hFFFF_FFFF, "before the core reset");
    loading = find_header(0, 8'h01, 1);
    wait_loaded(loading + 200, 4000);
    if (ld_valid !== 1'b1)
      fail("no load beat offered when the core reset is asserted");
    fork
      pulse_core_reset(48);
      begin
        wait_cycles(8);
        axi_write(ADDRESS_CTRL, ENABLE | IRQ_DONE | IRQ_ERROR, 4'hF, 0);
        if (core_held)
          fail("register write completed while the core is in reset");
      end
      begin
        wait_cycles(6);
        expect_register(ADDRESS_STATUS, CORE_RESET, 32'hFFFF_FFFF, "while the core is in reset");
        expect_register(ADDRESS_TILES, 32'h0, 32'hFFFF_FFFF, "while the core is in reset");
        expect_register(ADDRESS_CTRL, ENABLE | IRQ_DONE, 32'hFFFF_FFFF, "while the core is in reset");
      end
    join
    expect_register(ADDRESS_CTRL, ENABLE | IRQ_DONE | IRQ_ERROR, 32'hFFFF_FFFF, "after the core reset");
    expect_register(ADDRESS_STATUS, 32'h0, CORE_RESET, "after the core reset");

    // reset while a tile drains, with a result beat offered in that cycle
    draining = find_end_beat(store_pointer, 0);
    wait_stored(store_pointer + (draining - store_pointer) / 2, 40000);
    do
      @(negedge clk);
    while (st_valid !== 1'b1);
    pulse_core_reset(8);

    // one-cycle resets while the lanes search, each counted from the pulsed tile's last voxel
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      computing = find_header(0, 8'h01, 4 + 2 * pulse);
      wait_loaded(computing + int'(load_entries[computing][10:0]), 40000);
      wait_cycles(PULSE_DELAY[pulse]);
      if (result_in_tile != 0 || store_tag(store_pointer) != TAG_BEAT)
        fail($sformatf("the tile at load entry %0d was no longer computing at its one-cycle reset", computing));
      // Assertions that look two cycles back would take the traffic from before so short a
      // reset for the cycles after it, so they are off until it has passed.
      $assertoff;
      pulse_core_reset(1);
      wait_cycles(6);
      $asserton;
    end
    wait_segment_stored(40000);
    check_stream_end();
    poll_register(ADDRESS_STATUS, DONE, STATUS_BITS, "after the last tile");
    expect_register(ADDRESS_TILES, 32'd1, 32'hFFFF_FFFF, "after the last tile");
    axi_read(ADDRESS_CTRL, data);
    if (data !== (ENABLE | IRQ_DONE | IRQ_ERROR))
      fail($sformatf("CTRL %h after two core resets", data));
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    int running;
    int response_seen;
    logic [2:0] offered;
    axi_write(ADDRESS_CTRL, ENABLE | IRQ_ERROR);
    play_segment();
    running = find_header(0, 8'h01, 1);
    wait_loaded(running + 100, 4000);
    poll_register(ADDRESS_STATUS, DONE | HEADER | BUSY, STATUS_BITS, "before the control reset");
    expect_irq(1'b1, "with HEADER and IRQ_ERROR");

    // reset with a read and a write offered in that cycle
    axi_drive_point();
    // Responses are refused until the reset is over, so that one left from before it shows.
    s_axi_araddr = ADDRESS_STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 8'h40;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'hFFFF_FFFF;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    #(period_ns / 4.0);
    axi_rst_n = 1'b0;
    $display("control reset asserted in cycle %0d, read offered %b, write offered %b", cycle,
             s_axi_arvalid, s_axi_awvalid && s_axi_wvalid);
    repeat (10) begin
      axi_sample_point();
      offered = {s_axi_arvalid && s_axi_arready === 1'b1, s_axi_awvalid && s_axi_awready === 1'b1,
                 s_axi_wvalid && s_axi_wready === 1'b1};
      axi_drive_point();
      if (offered[2])
        s_axi_arvalid = 1'b0;
      if (offered[1])
        s_axi_awvalid = 1'b0;
      if (offered[0])
        s_axi_wvalid = 1'b0;
    end
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    $display("control reset released in cycle %0d", cycle);

    // the same accesses are offered again from the first cycle after the reset
    do
      axi_sample_point();
    while (!axi_leaving);
    axi_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    response_seen = 0;
    for (int waited = 0; waited < 100 && (s_axi_arvalid || s_axi_awvalid || s_axi_wvalid
                                          || response_seen != 3); waited++) begin
      axi_sample_point();
      offered = {s_axi_arvalid && s_axi_arready === 1'b1, s_axi_awvalid && s_axi_awready === 1'b1,
                 s_axi_wvalid && s_axi_wready === 1'b1};
      if (s_axi_rvalid === 1'b1) begin
        response_seen |= 1;
        if ((s_axi_rdata & STATUS_BITS) !== (DONE | HEADER | BUSY))
          fail($sformatf("STATUS read right after the control reset returned %h", s_axi_rdata));
      end
      if (s_axi_bvalid === 1'b1) begin
        response_seen |= 2;
        if (s_axi_bresp !== 2'b00)
          fail("write right after the control reset answered with an error");
      end
      axi_drive_point();
      if (offered[2])
        s_axi_arvalid = 1'b0;
      if (offered[1])
        s_axi_awvalid = 1'b0;
      if (offered[0])
        s_axi_wvalid = 1'b0;
    end
    if (response_seen != 3)
      fail("the accesses offered through the control reset were not answered after it");
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "after the control reset");
    expect_register(8'h40, 32'h0, 32'hFFFF_FFFF, "after a write right after the control reset");

    // the tile in progress completes, and no new header is read
    wait_segment_stored(40000);
    store_pointer++;
    play_segment();
    wait_cycles(300);
    if (load_time[load_pointer] >= 0)
      fail("a header was taken with ENABLE cleared by the control reset");
    poll_register(ADDRESS_STATUS, DONE | HEADER, STATUS_BITS, "after the control reset");
    expect_register(ADDRESS_TILES, 32'd2, 32'hFFFF_FFFF, "after the control reset");
    expect_irq(1'b0, "with CTRL cleared");
    axi_write(ADDRESS_CTRL, ENABLE);
    wait_segment_stored(20000);
    check_stream_end();
    expect_register(ADDRESS_TILES, 32'd3, 32'hFFFF_FFFF, "at the end");
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    axi_cycle = 0;
    core_stages = 2'b11;
    axi_stages = 2'b11;
    core_held_at_axi = 1'b0;
    judging = 1'b0;
    load_moving = 1'b0;
    store_moving = 1'b0;
    store_seen = '0;
    entering_next = 1'b0;
    leaving_next = 1'b0;
    load_pointer = 0;
    load_active = 0;
    segment_started = 0;
    load_gap_percent = 0;
    store_pointer = 0;
    store_stall_percent = 0;
    skipped_results = 0;
    block_left = 0;
    block_is_weights = 0;
    block_waits = 0;
    early_beats = 0;
    early_entry = 0;
    early_cycle = 0;
    early_kind = "";
    weights_bank = 0;
    running_bank = 0;
    tiles_started = 0;
    tiles_ended = 0;
    end_beats_seen = 0;
    load_beats_seen = 0;
    last_activity = 0;
    result_in_tile = 0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ld_valid = 1'b0;
    ld_data = '0;
    st_ready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_folder))
      cases_folder = "tests/cases";
    if (!$value$plusargs("corrupt=%d", corrupt_entry))
      corrupt_entry = -1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    max_cycles = 400000;

    case (test_name)
      "random": read_case($sformatf("random%0d", seed));
      default: read_case(test_name);
    endcase

    reset_both();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "registers": test_registers();
      "swap": test_swap();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "edges", "wall", "sequence", "errors": test_plain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (cycle > 0);
    while (cycle < max_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: %0d cycles", max_cycles));
    finish_run();
  end

endmodule
