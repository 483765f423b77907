// Round-robin merge of the lanes' tap streams into the multiply array, with a count of end markers in flight.
module sce_mac_arb (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      tap_valid,
  output logic [3:0]      tap_ready,
  input  logic [3:0][70:0] tap_data,
  output logic            mac_valid,
  input  logic            mac_ready,
  output logic [72:0]     mac_data,
  input  logic            result_done,
  output logic            idle
);

  logic [3:0]       head_valid;
  logic [3:0][70:0] head_data;
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic             out_free;
  logic             marker_sent;
  logic [7:0]       markers;                  // end markers sent to the array and not yet pooled
  logic [7:0]       markers_up;
  logic [7:0]       markers_down;
  logic [70:0]      selected;
  logic             result_seen;

  // LANE BUFFERS
  // One entry a lane is enough, because the array takes a pair only every second cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    sce_fifo #(
      .WIDTH (71),
      .DEPTH (1)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (tap_valid[lane]),
      .in_ready  (tap_ready[lane]),
      .in_data   (tap_data[lane]),
      .out_valid (head_valid[lane]),
      .out_ready (grant[lane] && out_free),
      .out_data  (head_data[lane])
    );
  end

  // ARBITER
  assign out_free = mac_ready || !mac_valid;

  sce_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (out_free && head_valid != 4'b0000),
    .grant       (grant),
    .grant_index (grant_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      mac_valid <= 1'b0;
    else if (out_free)
      mac_valid <= head_valid != 4'b0000;
  end

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < 4; lane++)
      selected = selected | ({71{grant[lane]}} & head_data[lane]);
  end

  always_ff @(posedge clk) begin
    if (out_free)
      mac_data <= {grant_index, selected};
  end

  // END MARKERS IN FLIGHT
  assign marker_sent = mac_valid && mac_ready && mac_data[70];

  // A pooled result is counted off one cycle late, which only holds idle low a cycle longer.
  assign markers_up = markers + 8'd1;
  assign markers_down = markers - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_seen <= 1'b0;
      markers <= 8'd0;
    end else begin
      result_seen <= result_done;
      if (marker_sent && !result_seen)
        markers <= markers_up;
      else if (result_seen && !marker_sent)
        markers <= markers_down;
    end
  end

  assign idle = markers == 8'd0 && head_valid == 4'b0000 && !mac_valid;

endmodule
