// Running maximum of each lane's results, written into the lane's pooled-result row of the parent.
module sce_pool (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [74:0] result_data,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [1:0]  write_lane,
  output logic [71:0] write_data,
  output logic        result_done
);

  logic        head_valid;
  logic [74:0] head;
  logic [1:0]  head_lane;
  logic        head_last;
  logic [7:0]  head_entry;
  logic [63:0] head_feature;
  logic        step;
  logic        other_entry;
  logic [63:0] merged;

  logic [3:0]       has_entry;
  logic [3:0][7:0]  entry;
  logic [3:0][63:0] maximum;
  logic [3:0]       lane_clk;

  // INPUT
  // A single entry keeps up, since the requantizer gives at most one result every eight cycles.
  sce_fifo #(
    .WIDTH (75),
    .DEPTH (1)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result_data),
    .out_valid (head_valid),
    .out_ready (result_done),
    .out_data  (head)
  );

  assign head_lane = head[74:73];
  assign head_last = head[72];
  assign head_entry = head[71:64];
  assign head_feature = head[63:0];

  // MERGE
  // Results are ReLU outputs, so an unsigned compare of each channel gives the maximum.
  assign other_entry = has_entry[head_lane] && entry[head_lane] != head_entry;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      if (has_entry[head_lane] && !other_entry && maximum[head_lane][8*channel +: 8] > head_feature[8*channel +: 8])
        merged[8*channel +: 8] = maximum[head_lane][8*channel +: 8];
      else
        merged[8*channel +: 8] = head_feature[8*channel +: 8];
    end
  end

  // WRITES
  // A result for another entry first writes the finished parent. With the last flag as well, the
  // result stays at the head and is taken again in the next step, now matching its own entry.
  assign write_valid = head_valid && (other_entry || head_last);
  assign write_lane = head_lane;
  assign write_data = other_entry ? {entry[head_lane], maximum[head_lane]} : {head_entry, merged};

  assign step = head_valid && (write_ready || !write_valid);
  assign result_done = step && !(other_entry && head_last);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      has_entry <= 4'b0000;
    else if (step)
      has_entry[head_lane] <= other_entry || !head_last;
  end

  // LANE STATE
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (step && head_lane == 2'(lane)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    logic [7:0]  lane_entry;
    logic [63:0] lane_maximum;

    always_ff @(posedge lane_clk[lane]) begin
      lane_entry <= head_entry;
      lane_maximum <= merged;
    end

    assign entry[lane] = lane_entry;
    assign maximum[lane] = lane_maximum;
  end

endmodule
