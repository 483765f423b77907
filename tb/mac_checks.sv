// Checks bound into the multiply array: weight-bank accesses and requantizer rate.
module mac_bank_check (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_run,
  input logic       wr_valid,
  input logic       wr_ready,
  input logic [1:0] wr_quarter,
  input logic       tap_valid,
  input logic       tap_ready,
  input logic       tap_marker,
  input logic [1:0] bank_enable
);

  // MACRO ACCESSES
  // A weight macro is enabled only for a requested access: two rows for each pair, rows 54
  // and 55 for each compute phase, and one write for each row of a weights block. Requests
  // are counted where they enter the array, so the accesses may lag them but never pass them.
  longint requested;
  longint accessed;
  int reported;

  initial begin
    requested = 0;
    accessed = 0;
    reported = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      requested = 0;
      accessed = 0;
    end else begin
      if (tap_valid && tap_ready && !tap_marker)
        requested += 2;
      if (cfg_run)
        requested += 2;
      if (wr_valid && wr_ready && wr_quarter == 2'd3)
        requested += 1;
      accessed += int'(bank_enable[0] === 1'b1) + int'(bank_enable[1] === 1'b1);
      if (accessed > requested && reported < 5) begin
        reported++;
        $error("BENCH FAIL %m: %0d weight macro accesses for %0d requested rows", accessed, requested);
      end
    end
  end

endmodule

module mac_rate_check (
  input logic clk,
  input logic rst_n,
  input logic marker_valid,
  input logic out_valid,
  input logic out_ready
);

  // REQUANTIZER RATE
  // The requantizer reads one channel a cycle, so a center whose end marker is queued leaves
  // eight cycles after the one before it. An idle requantizer takes LATENCY cycles from the
  // marker to the result: the queue, eight channel reads, four stages and the assembly.
  localparam int PERIOD = 8;
  localparam int LATENCY = 15;

  int now;
  int arrivals [$];
  int last_offer;
  int due;
  int arrival;
  int judged;
  int reported;
  bit was_valid;
  bit excused;

  initial begin
    now = 0;
    last_offer = -1000;
    judged = 0;
    reported = 0;
    was_valid = 1'b0;
    excused = 1'b0;
  end

  always @(posedge clk) begin
    now++;
    if (rst_n !== 1'b1) begin
      // A result begun before a short reset may still come out of the pipeline.
      arrivals.delete();
      last_offer = -1000;
      was_valid = 1'b0;
      excused = 1'b1;
    end else begin
      if (marker_valid === 1'b1)
        arrivals.push_back(now);

      // A stalled output lets two centers wait and shifts the ones behind them, so the
      // rate is judged again only once the requantizer has run empty.
      if (out_valid === 1'b1 && out_ready !== 1'b1)
        excused = 1'b1;
      else if (arrivals.size() == 0 && out_valid !== 1'b1 && now - last_offer > LATENCY)
        excused = 1'b0;

      if (out_valid === 1'b1 && !was_valid) begin
        arrival = arrivals.size() > 0 ? arrivals.pop_front() : now;
        due = (last_offer + PERIOD > arrival + LATENCY) ? last_offer + PERIOD : arrival + LATENCY;
        if (!excused) begin
          judged++;
          if (now > due && reported < 5) begin
            reported++;
            $error("BENCH FAIL %m: result offered %0d cycles after its marker and %0d after the result before, due by %0d",
                   now - arrival, now - last_offer, due - arrival);
          end
        end
        last_offer = now;
      end
      was_valid = out_valid === 1'b1;
    end
  end

  final
    $display("- array: requantizer rate of %0d results checked", judged);

endmodule

bind sce_mac mac_bank_check u_bank_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .cfg_run     (cfg_run),
  .wr_valid    (wr_valid),
  .wr_ready    (wr_ready),
  .wr_quarter  (wr_data[65:64]),
  .tap_valid   (tap_valid),
  .tap_ready   (tap_ready),
  .tap_marker  (tap_data[70]),
  .bank_enable (u_weights.port_enable)
);

bind sce_mac mac_rate_check u_rate_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .marker_valid (marker_valid),
  .out_valid    (out_valid),
  .out_ready    (out_ready)
);

module mac_output_stall (
  input logic clk,
  input logic rst_n
);

  // OUTPUT STALLS
  // With +array_stall=PERCENT the pool's input entry is held full for 8 to 39 cycles at a
  // time, so the array's out_ready stays low while later centers reach the requantizer.
  // Holding the entry full keeps both sides of the handshake in step: the array sees no
  // ready and the pool takes nothing.
  int percent;
  int left;
  int stalls;
  int unsigned state;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    if (!$value$plusargs("array_stall=%d", percent))
      percent = 0;
    left = 0;
    stalls = 0;
    state = 32'h2545_F491;
  end

  always @(negedge clk) begin
    if (percent > 0 && rst_n === 1'b1) begin
      if (left > 0) begin
        left--;
        if (left == 0)
          release u_pool.u_input.full;
      end else if (next_random() % 100 < percent) begin
        left = 8 + int'(next_random() % 32);
        stalls++;
        force u_pool.u_input.full = 1'b1;
      end
    end
  end

  final
    if (percent > 0)
      $display("- array: %0d output stalls", stalls);

endmodule

bind sce_top mac_output_stall u_output_stall (
  .clk   (clk),
  .rst_n (core_rst_n)
);
