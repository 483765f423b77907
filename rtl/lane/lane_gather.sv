// Response gather: hit pairs to the multiply array and end markers in center order.
module lane_gather #(
  parameter int CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  input  logic        rsp_in_valid,
  input  logic [70:0] rsp_in_data,
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [70:0] tap_data,

  input  logic        center_start,
  input  logic        center_tag,
  input  logic [7:0]  center_entry,
  input  logic        local_miss,
  input  logic        local_miss_tag,
  input  logic        more_centers,
  input  logic        scan_done,
  input  logic        no_centers,
  output logic [1:0]  credit_return,
  output logic        center_ended,
  output logic        stat_done
);

  // RESPONSE REGISTER
  logic        response_valid;
  logic [70:0] response_data;
  logic        response_hit;
  logic        response_miss;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= rsp_in_valid;
  end

  always_ff @(posedge clk) begin
    if (rsp_in_valid)
      response_data <= rsp_in_data;
  end

  assign response_hit = response_valid && response_data[64];
  assign response_miss = response_valid && !response_data[64];

  // HIT BUFFER
  // Every outstanding request holds a credit for one entry here, so a hit always finds room.
  logic        hit_ready;
  logic        hit_valid;
  logic [69:0] hit_data;
  logic        pair_push;

  sce_fifo #(
    .WIDTH (70),
    .DEPTH (CREDITS)
  ) u_hits (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (response_hit),
    .in_ready  (hit_ready),
    .in_data   ({response_data[70:65], response_data[63:0]}),
    .out_valid (hit_valid),
    .out_ready (pair_push),
    .out_data  (hit_data)
  );

  // CENTER COUNTS
  // Misses count on arrival and hits when their pair leaves, so a count of 27 means every
  // pair of the center is already ahead of its end marker.
  logic       center_active [2];
  logic [4:0] center_count [2];
  logic [7:0] center_parent [2];
  logic       oldest;
  logic       marker_ready;
  logic       marker_last;
  logic       marker_push;
  logic       port_ready;
  logic [1:0] count_add [2];

  // The last flag is settled once a newer center is active, the sequencer holds another
  // center, or the scan has ended; until then a complete center waits for its marker.
  assign marker_ready = center_active[oldest] && center_count[oldest] == 5'd27
                     && (center_active[!oldest] || more_centers || scan_done);
  assign marker_last = !center_active[!oldest] && !more_centers && scan_done;
  assign marker_push = marker_ready && port_ready;
  assign pair_push = hit_valid && port_ready && !marker_push;
  assign center_ended = marker_push;
  assign credit_return = {1'b0, response_miss} + {1'b0, pair_push};

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      count_add[t] = {1'b0, response_miss && response_data[70] == t[0]}
                   + {1'b0, pair_push && hit_data[69] == t[0]}
                   + {1'b0, local_miss && local_miss_tag == t[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        center_active[t] <= 1'b0;
        center_count[t] <= '0;
      end
    end else if (start) begin
      oldest <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        center_active[t] <= 1'b0;
        center_count[t] <= '0;
      end
    end else begin
      if (marker_push)
        oldest <= !oldest;
      for (int t = 0; t < 2; t++) begin
        if (marker_push && oldest == t[0]) begin
          center_active[t] <= 1'b0;
          center_count[t] <= '0;
        end else if (center_start && center_tag == t[0]) begin
          center_active[t] <= 1'b1;
          center_count[t] <= '0;
        end else begin
          center_count[t] <= center_count[t] + {3'd0, count_add[t]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (center_start && center_tag == t[0])
        center_parent[t] <= center_entry;
    end
  end

  // TAP PORT
  logic        port_push;
  logic [70:0] port_data;

  assign port_push = marker_push || pair_push;

  always_comb begin
    if (marker_push)
      port_data = {1'b1, oldest, 60'd0, marker_last, center_parent[oldest]};
    else
      port_data = {1'b0, hit_data};
  end

  lane_port #(
    .WIDTH (71),
    .SKID  (1)
  ) u_tap (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_push),
    .in_ready  (port_ready),
    .in_data   (port_data),
    .out_valid (tap_valid),
    .out_ready (tap_ready),
    .out_data  (tap_data)
  );

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n)
      stat_done <= 1'b0;
    else
      stat_done <= (tap_valid && tap_ready && tap_data[70] && tap_data[8]) || no_centers;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) response_hit |-> hit_ready);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) center_count[0] <= 5'd27 && center_count[1] <= 5'd27);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) center_start |-> !center_active[center_tag]);

endmodule
