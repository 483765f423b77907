// Owner-side search: search contexts, key-bank probes and the response port.
module lane_probe #(
  parameter int SEARCH_CONTEXTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_in_valid,
  output logic        req_in_ready,
  input  logic [37:0] req_in_data,
  output logic        rsp_out_valid,
  input  logic        rsp_out_ready,
  output logic [1:0]  rsp_out_dest,
  output logic [70:0] rsp_out_data,

  input  logic        load_start,
  input  logic [8:0]  entry_count,
  input  logic        fence_write,
  input  logic [4:0]  fence_index,
  input  logic [26:0] fence_key,
  input  logic        key_write,
  input  logic [7:0]  key_write_address,
  input  logic [63:0] key_write_data,
  input  logic        feature_write,
  input  logic [7:0]  feature_write_address,
  input  logic [63:0] feature_write_data,

  input  logic        aux_request,
  input  logic [7:0]  aux_address,
  output logic        aux_grant,
  output logic        aux_read_valid,
  output logic [63:0] aux_read_data,

  output logic        k0_enable,
  output logic        k0_write,
  output logic [7:0]  k0_address,
  output logic [63:0] k0_write_data,
  input  logic [63:0] k0_read_data,
  output logic        k1_enable,
  output logic        k1_write,
  output logic [7:0]  k1_address,
  output logic [63:0] k1_write_data,
  input  logic [63:0] k1_read_data,
  output logic        f0_enable,
  output logic        f0_write,
  output logic [7:0]  f0_address,
  output logic [63:0] f0_write_data,
  input  logic [63:0] f0_read_data
);

  localparam int CONTEXTS = SEARCH_CONTEXTS;
  localparam int INDEX = $clog2(SEARCH_CONTEXTS);

  typedef struct packed {
    logic [1:0]  lane;
    logic        tag;
    logic [4:0]  tap;
    logic [26:0] key;
    logic [2:0]  octant;
    logic [4:0]  group;
    logic [2:0]  low;
    logic [2:0]  high;
    logic [2:0]  middle;
  } search_t;

  function automatic logic [INDEX-1:0] index_of(input logic [CONTEXTS-1:0] select);
    index_of = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (select[i])
        index_of = index_of | INDEX'(i);
    end
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest_of(input logic [CONTEXTS-1:0] vector);
    lowest_of = vector & (~vector + CONTEXTS'(1));
  endfunction

  function automatic logic [CONTEXTS-1:0] highest_of(input logic [CONTEXTS-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      highest_of[i] = vector[i] && !seen;
      seen = seen || vector[i];
    end
  endfunction

  // FENCE STAGE
  logic [4:0] fence_group;
  logic       fence_equal;
  logic       fence_below;
  logic       fence_last;

  lane_fence u_fence (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (load_start),
    .write       (fence_write),
    .write_index (fence_index),
    .write_key   (fence_key),
    .key         (req_in_data[29:3]),
    .group       (fence_group),
    .equal       (fence_equal),
    .below       (fence_below),
    .last_group  (fence_last)
  );

  // REQUEST REGISTER
  logic        request_take;
  logic        request_valid;
  logic        request_valid_next;
  logic [1:0]  request_lane;
  logic        request_tag;
  logic [4:0]  request_tap;
  logic [26:0] request_key;
  logic [2:0]  request_octant;
  logic [4:0]  request_group;
  logic        request_equal;
  logic        request_below;
  logic        request_last;
  logic        allocate;

  assign request_take = req_in_valid && req_in_ready;
  assign request_valid_next = request_take || (request_valid && !allocate);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= request_valid_next;
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_lane <= req_in_data[37:36];
      request_tag <= req_in_data[35];
      request_tap <= req_in_data[34:30];
      request_key <= req_in_data[29:3];
      request_octant <= req_in_data[2:0];
      request_group <= fence_group;
      request_equal <= fence_equal;
      request_below <= fence_below;
      request_last <= fence_last;
    end
  end

  // FIRST PROBE WINDOW
  // The window is entry 8j alone on a fence match, else entries 8j+1 to 8j+7 cut at the
  // last entry. Offsets within the group of eight are searched as a binary tree.
  logic [2:0] last_offset;
  logic [2:0] window_high;
  logic [3:0] window_sum;
  logic [2:0] window_middle;
  logic       needs_probe;
  search_t    request_search;

  always_ff @(posedge clk) begin
    last_offset <= 3'(entry_count - 9'd1);
  end

  assign window_high = request_last ? last_offset : 3'd7;
  assign window_sum = 4'd1 + {1'b0, window_high};
  assign window_middle = 3'(window_sum >> 1);
  assign needs_probe = !request_below && (request_equal || window_high != 3'd0);

  always_comb begin
    request_search.lane = request_lane;
    request_search.tag = request_tag;
    request_search.tap = request_tap;
    request_search.key = request_key;
    request_search.octant = request_octant;
    request_search.group = request_group;
    request_search.low = request_equal ? 3'd0 : 3'd1;
    request_search.high = request_equal ? 3'd0 : window_high;
    request_search.middle = request_equal ? 3'd0 : window_middle;
  end

  // SEARCH CONTEXTS
  logic [CONTEXTS-1:0] busy;
  logic [CONTEXTS-1:0] wait_probe;
  logic [CONTEXTS-1:0] wait_response;
  logic [CONTEXTS-1:0] busy_next;
  logic [CONTEXTS-1:0] wait_probe_next;
  logic [CONTEXTS-1:0] wait_response_next;
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] alloc_select;
  logic [INDEX-1:0]    alloc_id;
  logic                any_free;
  logic [CONTEXTS-1:0] context_clock;
  search_t             context_search [CONTEXTS];
  logic                context_hit [CONTEXTS];
  logic [7:0]          context_address [CONTEXTS];

  assign free = ~busy;
  assign any_free = |free;
  assign alloc_select = lowest_of(free);
  assign alloc_id = index_of(alloc_select);
  assign allocate = request_valid && any_free;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && alloc_select[c]),
      .test_enable (scan_en),
      .gated_clk   (context_clock[c])
    );

    search_t stored_search;

    always_ff @(posedge context_clock[c]) begin
      stored_search <= request_search;
    end

    assign context_search[c] = stored_search;
  end

  // WAITING FOR A BANK
  // K0 serves the lowest waiting context and K1 the highest, so two can start in one cycle.
  logic [CONTEXTS-1:0] wait0_select;
  logic [CONTEXTS-1:0] wait1_select;
  logic [INDEX-1:0]    wait_id [2];
  logic                wait_any;
  logic                wait_two;

  assign wait0_select = lowest_of(wait_probe);
  assign wait1_select = highest_of(wait_probe);
  assign wait_id[0] = index_of(wait0_select);
  assign wait_id[1] = index_of(wait1_select);
  assign wait_any = |wait_probe;
  assign wait_two = |(wait_probe & ~wait0_select);

  // BANK PIPELINES
  logic             issue_valid [2];
  logic             issue_aux [2];
  logic             issue_bypass [2];
  logic [INDEX-1:0] issue_context [2];
  search_t          issue_search [2];
  logic             issue_left_ok [2];
  logic             issue_right_ok [2];
  logic [2:0]       issue_left_high [2];
  logic [2:0]       issue_left_middle [2];
  logic [2:0]       issue_right_low [2];
  logic [2:0]       issue_right_middle [2];
  logic [3:0]       left_sum [2];
  logic [3:0]       right_sum [2];

  logic             compare_valid [2];
  logic             compare_aux [2];
  logic             compare_bypass [2];
  logic [INDEX-1:0] compare_context [2];
  search_t          compare_search [2];
  logic             left_ok [2];
  logic             right_ok [2];
  logic [2:0]       left_high [2];
  logic [2:0]       left_middle [2];
  logic [2:0]       right_low [2];
  logic [2:0]       right_middle [2];
  (* keep *) logic [63:0] read_data [2];   // whole entry, for the parity check of the late change
  logic [63:0]      bank_read [2];

  logic             found [2];
  logic             less [2];
  logic [7:0]       child_mask [2];
  logic [7:0]       lower_children [2];
  logic [3:0]       lower_count [2];
  logic             bank_hit [2];
  logic [7:0]       bank_address [2];
  logic             go_on [2];
  logic             finish [2];
  search_t          next_search [2];

  logic             bank_busy [2];
  logic             take_wait [2];
  logic             take_new [2];
  logic             take_aux [2];
  logic             open [2];
  logic             spare [2];
  logic             new_ready;
  search_t          waiting_search [2];

  assign bank_read[0] = k0_read_data;
  assign bank_read[1] = k1_read_data;

  // next-probe candidates, one cycle ahead of the compare
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      left_sum[b] = {1'b0, issue_search[b].low} + {1'b0, issue_search[b].middle} - 4'd1;
      right_sum[b] = {1'b0, issue_search[b].middle} + {1'b0, issue_search[b].high} + 4'd1;
      issue_left_ok[b] = issue_search[b].middle > issue_search[b].low;
      issue_right_ok[b] = issue_search[b].middle < issue_search[b].high;
      issue_left_high[b] = issue_search[b].middle - 3'd1;
      issue_left_middle[b] = left_sum[b][3:1];
      issue_right_low[b] = issue_search[b].middle + 3'd1;
      issue_right_middle[b] = right_sum[b][3:1];
    end
  end

  // compare, child check and next probe
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      found[b] = compare_search[b].key == read_data[b][26:0];
      less[b] = compare_search[b].key < read_data[b][26:0];
      child_mask[b] = read_data[b][42:35];
      lower_children[b] = child_mask[b] & ~(8'hff << compare_search[b].octant);
      lower_count[b] = '0;
      for (int o = 0; o < 8; o++) begin
        lower_count[b] = lower_count[b] + {3'd0, lower_children[b][o]};
      end
      bank_hit[b] = found[b] && child_mask[b][compare_search[b].octant];
      bank_address[b] = read_data[b][34:27] + {4'd0, lower_count[b]};
      go_on[b] = compare_valid[b] && !compare_aux[b] && !found[b] && (less[b] ? left_ok[b] : right_ok[b]);
      finish[b] = compare_valid[b] && !compare_aux[b] && !go_on[b];
      next_search[b] = compare_search[b];
      next_search[b].low = less[b] ? compare_search[b].low : right_low[b];
      next_search[b].high = less[b] ? left_high[b] : compare_search[b].high;
      next_search[b].middle = less[b] ? left_middle[b] : right_middle[b];
    end
  end

  // BANK GRANT
  // Priority on each bank: load write, continuing probe, waiting context, new request,
  // then entry reads for the sequencer and the drain.
  assign new_ready = allocate && needs_probe;
  assign bank_busy[0] = key_write || go_on[0];
  assign bank_busy[1] = key_write || go_on[1];
  assign take_wait[0] = wait_any && !bank_busy[0];
  assign take_wait[1] = !bank_busy[1] && (wait_two || (wait_any && bank_busy[0]));
  assign open[0] = !bank_busy[0] && !take_wait[0];
  assign open[1] = !bank_busy[1] && !take_wait[1];
  assign take_new[0] = new_ready && open[0];
  assign take_new[1] = new_ready && !open[0] && open[1];
  assign spare[0] = open[0] && !take_new[0];
  assign spare[1] = open[1] && !take_new[1];
  assign take_aux[0] = aux_request && spare[0];
  assign take_aux[1] = aux_request && !spare[0] && spare[1];
  assign aux_grant = take_aux[0] || take_aux[1];

  // The index has room for more contexts than there are, so reads by index stop at the last one.
  always_comb begin
    waiting_search[0] = context_search[0];
    waiting_search[1] = context_search[0];
    for (int c = 1; c < CONTEXTS; c++) begin
      if (wait_id[0] == INDEX'(c))
        waiting_search[0] = context_search[c];
      if (wait_id[1] == INDEX'(c))
        waiting_search[1] = context_search[c];
    end
  end

  always_comb begin
    k0_enable = key_write || go_on[0] || take_wait[0] || take_new[0] || take_aux[0];
    k0_write = key_write;
    k0_write_data = key_write_data;
    if (key_write)
      k0_address = key_write_address;
    else if (go_on[0])
      k0_address = {compare_search[0].group, next_search[0].middle};
    else if (take_wait[0])
      k0_address = {waiting_search[0].group, waiting_search[0].middle};
    else if (take_new[0])
      k0_address = {request_search.group, request_search.middle};
    else
      k0_address = aux_address;

    k1_enable = key_write || go_on[1] || take_wait[1] || take_new[1] || take_aux[1];
    k1_write = key_write;
    k1_write_data = key_write_data;
    if (key_write)
      k1_address = key_write_address;
    else if (go_on[1])
      k1_address = {compare_search[1].group, next_search[1].middle};
    else if (take_wait[1])
      k1_address = {waiting_search[1].group, waiting_search[1].middle};
    else if (take_new[1])
      k1_address = {request_search.group, request_search.middle};
    else
      k1_address = aux_address;
  end

  // ISSUE AND COMPARE REGISTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        issue_valid[b] <= 1'b0;
        issue_aux[b] <= 1'b0;
        issue_bypass[b] <= 1'b0;
        compare_valid[b] <= 1'b0;
        compare_aux[b] <= 1'b0;
        compare_bypass[b] <= 1'b0;
      end else begin
        issue_valid[b] <= go_on[b] || take_wait[b] || take_new[b] || take_aux[b];
        issue_aux[b] <= take_aux[b];
        issue_bypass[b] <= take_new[b];
        compare_valid[b] <= issue_valid[b];
        compare_aux[b] <= issue_aux[b];
        compare_bypass[b] <= issue_bypass[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (go_on[b]) begin
        issue_search[b] <= next_search[b];
        issue_context[b] <= compare_context[b];
      end else if (take_wait[b]) begin
        issue_search[b] <= waiting_search[b];
        issue_context[b] <= wait_id[b];
      end else begin
        issue_search[b] <= request_search;
        issue_context[b] <= alloc_id;
      end

      compare_search[b] <= issue_search[b];
      compare_context[b] <= issue_context[b];
      left_ok[b] <= issue_left_ok[b];
      right_ok[b] <= issue_right_ok[b];
      left_high[b] <= issue_left_high[b];
      left_middle[b] <= issue_left_middle[b];
      right_low[b] <= issue_right_low[b];
      right_middle[b] <= issue_right_middle[b];

      if (issue_valid[b])
        read_data[b] <= bank_read[b];
    end
  end

  assign aux_read_valid = (compare_valid[0] && compare_aux[0]) || (compare_valid[1] && compare_aux[1]);
  assign aux_read_data = (compare_valid[0] && compare_aux[0]) ? read_data[0] : read_data[1];

  // RESPONSE ISSUE
  // Contexts that already wait for the response port go first, then ends on K0, then K1.
  // A hit reads F0 and lands a cycle later than a miss, so a miss waits while a hit is
  // in flight to keep one write into the port per cycle.
  logic [CONTEXTS-1:0] response_select;
  logic [INDEX-1:0]    response_id;
  search_t             response_search;
  logic                response_hit;
  logic [7:0]          response_address;
  logic                response_any;
  logic                pick_context;
  logic                pick_bank [2];
  logic                pick_hit;
  logic [7:0]          pick_address;
  logic [1:0]          pick_lane;
  logic                pick_tag;
  logic [4:0]          pick_tap;
  logic                room;
  logic                send_ok;
  logic                send;
  logic                send_hit;
  logic                send_miss;
  logic                send_context;
  logic                send_bank [2];
  logic                park [2];
  logic [1:0]          occupancy;
  logic                f0_pending;
  logic [1:0]          pending_lane;
  logic                pending_tag;
  logic [4:0]          pending_tap;
  logic                port_push;
  logic                port_ready;
  logic [72:0]         port_data;
  logic                port_moved;

  assign response_select = lowest_of(wait_response);
  assign response_id = index_of(response_select);
  assign response_any = |wait_response;

  assign pick_context = response_any;
  assign pick_bank[0] = !response_any && finish[0];
  assign pick_bank[1] = !response_any && !finish[0] && finish[1];

  always_comb begin
    response_search = context_search[0];
    response_hit = context_hit[0];
    response_address = context_address[0];
    for (int c = 1; c < CONTEXTS; c++) begin
      if (response_id == INDEX'(c)) begin
        response_search = context_search[c];
        response_hit = context_hit[c];
        response_address = context_address[c];
      end
    end
  end

  always_comb begin
    if (pick_context) begin
      pick_hit = response_hit;
      pick_address = response_address;
      pick_lane = response_search.lane;
      pick_tag = response_search.tag;
      pick_tap = response_search.tap;
    end else if (pick_bank[0]) begin
      pick_hit = bank_hit[0];
      pick_address = bank_address[0];
      pick_lane = compare_search[0].lane;
      pick_tag = compare_search[0].tag;
      pick_tap = compare_search[0].tap;
    end else begin
      pick_hit = bank_hit[1];
      pick_address = bank_address[1];
      pick_lane = compare_search[1].lane;
      pick_tag = compare_search[1].tag;
      pick_tap = compare_search[1].tap;
    end
  end

  assign room = occupancy != 2'd3;
  assign send_ok = room && (pick_hit || !f0_pending);
  assign send_context = pick_context && send_ok;
  assign send_bank[0] = pick_bank[0] && send_ok;
  assign send_bank[1] = pick_bank[1] && send_ok;
  assign send = send_context || send_bank[0] || send_bank[1];
  assign send_hit = send && pick_hit;
  assign send_miss = send && !pick_hit;
  assign park[0] = finish[0] && !send_bank[0];
  assign park[1] = finish[1] && !send_bank[1];

  assign f0_enable = feature_write || send_hit;
  assign f0_write = feature_write;
  assign f0_address = feature_write ? feature_write_address : pick_address;
  assign f0_write_data = feature_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      f0_pending <= 1'b0;
    else
      f0_pending <= send_hit;
  end

  always_ff @(posedge clk) begin
    if (send_hit) begin
      pending_lane <= pick_lane;
      pending_tag <= pick_tag;
      pending_tap <= pick_tap;
    end
  end

  // RESPONSE PORT
  // The port holds three beats (port register and two skid entries); occupancy counts
  // every beat sent and not yet taken, including a hit whose F0 read is in flight.
  assign port_push = send_miss || f0_pending;
  assign port_moved = rsp_out_valid && rsp_out_ready;

  always_comb begin
    if (f0_pending)
      port_data = {pending_lane, pending_tag, pending_tap, 1'b1, f0_read_data};
    else
      port_data = {pick_lane, pick_tag, pick_tap, 1'b0, 64'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= 2'd0;
    else
      occupancy <= occupancy + {1'b0, send} - {1'b0, port_moved};
  end

  lane_port #(
    .WIDTH (73),
    .SKID  (2)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_push),
    .in_ready  (port_ready),
    .in_data   (port_data),
    .out_valid (rsp_out_valid),
    .out_ready (rsp_out_ready),
    .out_data  ({rsp_out_dest, rsp_out_data})
  );

  // CONTEXT STATE
  always_comb begin
    busy_next = busy;
    wait_probe_next = wait_probe;
    wait_response_next = wait_response;

    if (allocate) begin
      busy_next = busy_next | alloc_select;
      if (!needs_probe)
        wait_response_next = wait_response_next | alloc_select;
      else if (!take_new[0] && !take_new[1])
        wait_probe_next = wait_probe_next | alloc_select;
    end

    if (take_wait[0])
      wait_probe_next = wait_probe_next & ~wait0_select;
    if (take_wait[1])
      wait_probe_next = wait_probe_next & ~wait1_select;

    for (int b = 0; b < 2; b++) begin
      if (send_bank[b])
        busy_next[compare_context[b]] = 1'b0;
      if (park[b])
        wait_response_next[compare_context[b]] = 1'b1;
    end

    if (send_context) begin
      busy_next = busy_next & ~response_select;
      wait_response_next = wait_response_next & ~response_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      wait_probe <= '0;
      wait_response <= '0;
    end else begin
      busy <= busy_next;
      wait_probe <= wait_probe_next;
      wait_response <= wait_response_next;
    end
  end

  // a parked search keeps its outcome until the port takes it
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (allocate && alloc_select[c] && !needs_probe) begin
        context_hit[c] <= 1'b0;
      end else if (park[0] && compare_context[0] == INDEX'(c)) begin
        context_hit[c] <= bank_hit[0];
        context_address[c] <= bank_address[0];
      end else if (park[1] && compare_context[1] == INDEX'(c)) begin
        context_hit[c] <= bank_hit[1];
        context_address[c] <= bank_address[1];
      end
    end
  end

  // Ready counts only contexts that are free now, so it never depends on this cycle's ends.
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_in_ready <= 1'b0;
    else
      req_in_ready <= !request_valid_next || |(free & ~(allocate ? alloc_select : '0));
  end

  // ASSERTIONS
  // An uncontended search that is granted a bank from the request register and ends after
  // its first probe reaches the response port register four edges after the request
  // register (hit) or three (miss). Each check samples up to two earlier edges, which disable
  // iff does not cover, so it also asks for the core out of reset at those edges: a short
  // core reset discards the search in between.
  logic uncontended [2];
  logic bypass_hit [2];
  logic bypass_miss [2];

  assign uncontended[0] = !response_any && occupancy == 2'd0;
  assign uncontended[1] = !response_any && occupancy == 2'd0 && !finish[0];

  for (genvar b = 0; b < 2; b++) begin : g_check
    assign bypass_hit[b] = compare_valid[b] && compare_bypass[b] && finish[b] && bank_hit[b] && uncontended[b];
    assign bypass_miss[b] = compare_valid[b] && compare_bypass[b] && finish[b] && !bank_hit[b] && uncontended[b];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(request_valid && take_new[b], 2) && $past(rst_n, 2) === 1'b1 && $past(rst_n, 1) === 1'b1
        |-> compare_valid[b] && compare_bypass[b]);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(bypass_hit[b], 2) && $past(rst_n, 2) === 1'b1 && $past(rst_n, 1) === 1'b1
        |-> rsp_out_valid && rsp_out_data[64]
          && rsp_out_data[70:65] == $past({compare_search[b].tag, compare_search[b].tap}, 2));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(bypass_miss[b], 1) && $past(rst_n, 1) === 1'b1
        |-> rsp_out_valid && !rsp_out_data[64]
          && rsp_out_data[70:65] == $past({compare_search[b].tag, compare_search[b].tap}, 1));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((wait_probe | wait_response) & ~busy) == '0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    port_push |-> port_ready);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    key_write |-> busy == '0);

endmodule
