// Multiply array on its own ports, with weights blocks still queued when their bank's run begins.
`timescale 1ns/1ps

module sce_mac_tb;

  // SIZES AND LIMITS
  localparam int ROWS = 56;
  localparam int BEATS = 224;
  localparam int ROW_BIAS = 54;
  localparam int ROW_SCALE = 55;
  localparam int MAX_CENTERS = 12;
  localparam int PHASE_LIMIT = 3000;
  localparam int MAX_CYCLES = 40000;

  // A lone center of at most nine pairs, sent without gaps, must leave within this many
  // cycles of cfg_run while the other bank loads. About five cycles for the configuration
  // rows, 19 issue cycles, eight requantizer cycles and a dozen pipeline stages come to
  // about 44, and a wait for the other bank's 224 beats would far exceed the limit.
  localparam int RESULT_LIMIT = 60;

  // RUN SETTINGS
  real period_ns;
  real high_ns;
  int seed;
  int errors;
  int results;
  int cycle;
  string phase_name;
  bit judging;

  // PINS
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        cfg_bank;
  logic        cfg_run;
  logic        wr_valid;
  logic        wr_ready;
  logic [72:0] wr_data;
  logic        tap_valid;
  logic        tap_ready;
  logic [72:0] tap_data;
  logic        out_valid;
  logic        out_ready;
  logic [74:0] out_data;

  sce_mac dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cfg_bank  (cfg_bank),
    .cfg_run   (cfg_run),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data),
    .tap_valid (tap_valid),
    .tap_ready (tap_ready),
    .tap_data  (tap_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // RANDOM NUMBERS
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

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // FAILURES
  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL phase %s, cycle %0d: %s", phase_name, cycle, message);
  endtask

  task automatic finish_run();
    $display("%0d results in %0d cycles", results, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // CLOCK
  initial begin
    clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = real'($rtoi(period_ns * 1000.0) / 2) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // BANK CONTENTS
  // bank_rows holds what each bank must contain for the compute phase that reads it.
  logic [255:0] bank_rows [2][ROWS];
  logic [255:0] block_rows [ROWS];

  task automatic make_block();
    for (int row = 0; row < ROW_BIAS; row++)
      block_rows[row] = {random_word(), random_word(), random_word(), random_word()};

    for (int channel = 0; channel < 8; channel++) begin
      logic [31:0] bias;
      logic [5:0]  shift;
      logic [15:0] multiplier;

      bias = 32'($signed(next_random() % 32768) - 16384);
      multiplier = 16'(16384 + below(49152));
      shift = 6'(23 + below(4));
      if (chance(4))
        bias = next_random();
      if (chance(6))
        shift = 6'(below(64));
      block_rows[ROW_BIAS][32*channel +: 32] = bias;
      block_rows[ROW_SCALE][32*channel +: 32] = {10'(next_random()), shift, multiplier};
    end
  endtask

  // REFERENCE ARITHMETIC
  function automatic logic [7:0] requantize(input logic [31:0] sum, input logic [31:0] bias,
                                            input logic [15:0] multiplier, input logic [5:0] shift);
    logic [31:0] total;
    longint product;
    longint rounded;

    total = sum + bias;
    product = longint'($signed(total)) * longint'({48'd0, multiplier});
    if (shift == 6'd0)
      rounded = product;
    else
      rounded = (product + (longint'(1) << (shift - 6'd1))) >>> shift;
    if (rounded < 0)
      return 8'd0;
    if (rounded > 127)
      return 8'd127;
    return 8'(rounded);
  endfunction

  // CENTERS OF A PHASE
  int          center_count;
  logic [1:0]  center_lane [MAX_CENTERS];
  logic        center_tag [MAX_CENTERS];
  logic        center_last [MAX_CENTERS];
  logic [7:0]  center_index [MAX_CENTERS];
  int          center_pairs [MAX_CENTERS];
  logic [4:0]  center_taps [MAX_CENTERS][27];
  logic [63:0] center_features [MAX_CENTERS][27];

  function automatic logic [63:0] convolve(input int bank, input int center);
    logic [63:0] result;

    for (int output_channel = 0; output_channel < 8; output_channel++) begin
      logic [31:0] sum;
      logic [31:0] scale_row;

      sum = '0;
      for (int pair = 0; pair < center_pairs[center]; pair++) begin
        logic [255:0] weights;
        logic [63:0] feature;

        weights = bank_rows[bank][2 * center_taps[center][pair] + output_channel / 4];
        feature = center_features[center][pair];
        for (int input_channel = 0; input_channel < 8; input_channel++)
          sum += int'($signed(weights[64 * (output_channel % 4) + 8 * input_channel +: 8]))
                 * int'($signed(feature[8 * input_channel +: 8]));
      end
      scale_row = bank_rows[bank][ROW_SCALE][32 * output_channel +: 32];
      result[8 * output_channel +: 8] = requantize(sum, bank_rows[bank][ROW_BIAS][32 * output_channel +: 32],
                                                   scale_row[15:0], scale_row[21:16]);
    end
    return result;
  endfunction

  // Every center has tap 13 and up to eight other distinct taps, and now and then all 27.
  // A lane alternates its two center tags.
  task automatic make_centers(input int count);
    logic next_tag [4];

    for (int lane = 0; lane < 4; lane++)
      next_tag[lane] = 1'(below(2));
    center_count = count;
    for (int center = 0; center < count; center++) begin
      int lane;
      bit used [27];

      lane = below(4);
      center_lane[center] = 2'(lane);
      center_tag[center] = next_tag[lane];
      next_tag[lane] = !next_tag[lane];
      center_last[center] = chance(20);
      center_index[center] = 8'(next_random());
      center_pairs[center] = chance(10) ? 27 : 1 + below(9);
      for (int tap = 0; tap < 27; tap++)
        used[tap] = 1'b0;
      used[13] = 1'b1;
      center_taps[center][0] = 5'd13;
      for (int pair = 1; pair < center_pairs[center]; pair++) begin
        int tap;
        tap = below(27);
        while (used[tap])
          tap = (tap + 1) % 27;
        used[tap] = 1'b1;
        center_taps[center][pair] = 5'(tap);
      end
      for (int pair = 0; pair < center_pairs[center]; pair++)
        center_features[center][pair] = random_word();
    end
  endtask

  // TAP STREAM AND EXPECTED RESULTS
  // Centers of different sets interleave. A set takes its next center only after the end
  // marker of the previous one, and a lane's end markers go in center order.
  logic [72:0] tap_stream [$];
  logic [74:0] expected [$];

  function automatic logic [72:0] pair_beat(input int center, input int pair);
    return {center_lane[center], 1'b0, center_tag[center], center_taps[center][pair],
            center_features[center][pair]};
  endfunction

  function automatic logic [72:0] marker_beat(input int center);
    return {center_lane[center], 1'b1, center_tag[center], 60'd0, center_last[center], center_index[center]};
  endfunction

  task automatic add_marker(input int bank, input int center);
    tap_stream.push_back(marker_beat(center));
    expected.push_back({center_lane[center], center_last[center], center_index[center], convolve(bank, center)});
  endtask

  task automatic build_stream(input int bank, input bit lone_first);
    int sent [MAX_CENTERS];
    bit open [MAX_CENTERS];
    int remaining;
    int first;

    for (int center = 0; center < center_count; center++) begin
      sent[center] = 0;
      open[center] = 1'b0;
    end

    first = 0;
    if (lone_first) begin
      for (int pair = 0; pair < center_pairs[0]; pair++)
        tap_stream.push_back(pair_beat(0, pair));
      add_marker(bank, 0);
      first = 1;
    end

    remaining = 0;
    for (int center = first; center < center_count; center++)
      remaining += center_pairs[center] + 1;

    while (remaining > 0) begin
      int choice;
      int pick;
      int options;

      // centers that may send now: the oldest unfinished one of each set
      for (int center = first; center < center_count; center++) begin
        open[center] = sent[center] <= center_pairs[center];
        for (int older = first; older < center; older++) begin
          if (center_lane[older] == center_lane[center] && center_tag[older] == center_tag[center]
              && sent[older] <= center_pairs[older])
            open[center] = 1'b0;
        end
      end
      options = 0;
      for (int center = first; center < center_count; center++)
        options += int'(open[center]);
      choice = below(options);
      pick = -1;
      for (int center = first; center < center_count; center++) begin
        if (open[center]) begin
          if (choice == 0 && pick < 0)
            pick = center;
          choice--;
        end
      end

      // an end marker waits for the older centers of its lane
      if (sent[pick] == center_pairs[pick]) begin
        for (int older = first; older < pick; older++) begin
          if (center_lane[older] == center_lane[pick] && sent[older] <= center_pairs[older]) begin
            pick = older;
            break;
          end
        end
      end

      if (sent[pick] < center_pairs[pick])
        tap_stream.push_back(pair_beat(pick, sent[pick]));
      else
        add_marker(bank, pick);
      sent[pick]++;
      remaining--;
    end
  endtask

  // MONITORS
  int run_cycle;
  int first_result_cycle;
  int out_stall_percent;

  always @(posedge clk) begin
    if (judging) begin
      if (cfg_run) begin
        run_cycle = cycle;
        first_result_cycle = -1;
      end else if (out_valid === 1'b1 && first_result_cycle < 0) begin
        first_result_cycle = cycle;
      end

      if (out_valid === 1'b1 && out_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("result %h with none expected", out_data));
        end else begin
          logic [74:0] wanted;
          wanted = expected.pop_front();
          results++;
          if (out_data !== wanted)
            fail($sformatf("result lane %0d last %b entry %0d feature %h, expected lane %0d last %b entry %0d feature %h",
                           out_data[74:73], out_data[72], out_data[71:64], out_data[63:0],
                           wanted[74:73], wanted[72], wanted[71:64], wanted[63:0]));
        end
      end
    end
  end

  always @(negedge clk)
    out_ready = judging && !chance(out_stall_percent);

  // DRIVERS
  // Inputs change at the falling edge. A beat offered there moves at the next rising edge
  // when the registered ready is high.
  event last_beat_offered;
  event block_done;
  bit hold_last;

  task automatic send_block(input int bank, input int gap_percent);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (beat == BEATS - 1 && hold_last) begin
        wr_valid = 1'b0;
        while (hold_last)
          @(negedge clk);
      end
      while (chance(gap_percent)) begin
        wr_valid = 1'b0;
        wr_data = {1'(below(2)), 8'(below(256)), random_word()};
        @(negedge clk);
      end
      wr_valid = 1'b1;
      wr_data = {1'(bank), 8'(beat), block_rows[beat / 4][64 * (beat % 4) +: 64]};
      while (wr_ready !== 1'b1)
        @(negedge clk);
      if (beat == BEATS - 1)
        -> last_beat_offered;
      @(negedge clk);
    end
    wr_valid = 1'b0;
    -> block_done;
  endtask

  // The weights driver runs on its own, so that cfg_run and taps can meet any of its beats.
  bit block_start;
  int block_bank;
  int block_gap_percent;

  initial begin
    block_start = 1'b0;
    forever begin
      @(negedge clk);
      if (block_start) begin
        block_start = 1'b0;
        send_block(block_bank, block_gap_percent);
      end
    end
  end

  task automatic start_block(input int bank, input int gap_percent);
    block_bank = bank;
    block_gap_percent = gap_percent;
    block_start = 1'b1;
  endtask

  task automatic send_taps(input int gap_percent, input int lone_pairs);
    int beat;

    beat = 0;
    while (tap_stream.size() > 0) begin
      if (beat > lone_pairs) begin
        while (chance(gap_percent)) begin
          tap_valid = 1'b0;
          @(negedge clk);
        end
      end
      tap_valid = 1'b1;
      tap_data = tap_stream.pop_front();
      while (tap_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      beat++;
    end
    tap_valid = 1'b0;
  endtask

  // cfg_bank is held from the pulse to the next one.
  task automatic pulse_run(input int bank);
    cfg_bank = 1'(bank);
    cfg_run = 1'b1;
    @(negedge clk);
    cfg_run = 1'b0;
  endtask

  task automatic wait_results();
    int start;

    start = cycle;
    while (expected.size() > 0 && cycle - start < PHASE_LIMIT)
      @(negedge clk);
    if (expected.size() > 0) begin
      fail($sformatf("%0d results missing after %0d cycles", expected.size(), PHASE_LIMIT));
      finish_run();
    end
    repeat (4) @(negedge clk);
  endtask

  // PHASES
  task automatic load_bank(input int bank);
    phase_name = $sformatf("load%0d", bank);
    make_block();
    bank_rows[bank] = block_rows;
    hold_last = 1'b0;
    start_block(bank, 25);
    @(block_done);
    repeat (4) @(negedge clk);
  endtask

  // A new block goes into the bank, and cfg_run for that bank pulses offset cycles after the
  // block's last beat moves, so with offset 0 the last row is still on its way in. The
  // first pair follows cfg_run at once.
  task automatic run_after_block(input int bank, input int offset);
    phase_name = $sformatf("block%0d_offset%0d", bank, offset);
    make_block();
    bank_rows[bank] = block_rows;
    make_centers(4 + below(MAX_CENTERS - 3));
    build_stream(bank, 1'b0);
    hold_last = 1'b0;
    start_block(bank, 20);
    @(last_beat_offered);
    repeat (offset) @(negedge clk);
    pulse_run(bank);
    send_taps(20, 0);
    wait_results();
  endtask

  // The bank runs while a block for the other bank streams in, from a few beats before
  // cfg_run until after the last result. The other bank then runs with its last beat
  // moving together with cfg_run.
  task automatic run_beside_block(input int bank);
    int other;

    other = 1 - bank;
    phase_name = $sformatf("bank%0d_beside_block%0d", bank, other);
    make_block();
    make_centers(4 + below(MAX_CENTERS - 3));
    if (center_pairs[0] > 9)
      center_pairs[0] = 9;
    build_stream(bank, 1'b1);
    hold_last = 1'b1;
    start_block(other, 0);
    repeat (3) @(negedge clk);
    pulse_run(bank);
    send_taps(20, center_pairs[0]);
    wait_results();
    if (first_result_cycle < 0 || first_result_cycle - run_cycle > RESULT_LIMIT)
      fail($sformatf("first result %0d cycles after cfg_run, limit %0d",
                     first_result_cycle < 0 ? cycle - run_cycle : first_result_cycle - run_cycle,
                     RESULT_LIMIT));

    phase_name = $sformatf("block%0d_after_bank%0d", other, bank);
    bank_rows[other] = block_rows;
    make_centers(4 + below(MAX_CENTERS - 3));
    build_stream(other, 1'b0);
    hold_last = 1'b0;
    @(last_beat_offered);
    pulse_run(other);
    send_taps(20, 0);
    wait_results();
  endtask

  // MAIN
  initial begin
    errors = 0;
    results = 0;
    judging = 1'b0;
    first_result_cycle = -1;
    run_cycle = 0;
    out_stall_percent = 20;
    phase_name = "reset";
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    cfg_bank = 1'b0;
    cfg_run = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    tap_valid = 1'b0;
    tap_data = '0;
    out_ready = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    judging = 1'b1;
    repeat (2) @(negedge clk);

    load_bank(0);
    load_bank(1);
    run_after_block(0, 0);
    run_after_block(1, 0);
    run_beside_block(0);
    run_beside_block(1);
    run_after_block(below(2), 1 + below(2));
    run_after_block(below(2), 0);
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (cycle > 0);
    while (cycle < MAX_CYCLES)
      @(negedge clk);
    fail($sformatf("watchdog: %0d cycles", MAX_CYCLES));
    finish_run();
  end

endmodule
