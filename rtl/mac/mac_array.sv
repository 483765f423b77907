// Multiply array: 32 INT8 products a cycle into eight accumulator sets.
module mac_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] read_data,
  input  logic         fetch_pair,
  input  logic         fetch_marker,
  input  logic [1:0]   fetch_lane,
  input  logic         fetch_tag,
  input  logic         fetch_half,
  input  logic [63:0]  fetch_payload,
  input  logic [2:0]   requant_set,
  input  logic [2:0]   requant_channel,
  output logic [31:0]  requant_value,
  output logic         marker_valid,
  output logic [2:0]   marker_set,
  output logic         marker_last,
  output logic [7:0]   marker_index
);

  logic row_clk;

  logic [255:0] row_weights;
  logic         row_pair;
  logic         row_marker;
  logic [1:0]   row_lane;
  logic         row_tag;
  logic         row_half;
  logic [63:0]  row_payload;

  logic [15:0] product [4][8];
  logic        product_pair;
  logic        product_marker;
  logic [1:0]  product_lane;
  logic        product_tag;
  logic        product_half;
  logic [8:0]  product_end;

  logic [18:0] channel_sum [4];

  logic [18:0] channel_total [4];
  logic        total_pair;
  logic        total_marker;
  logic [1:0]  total_lane;
  logic        total_tag;
  logic        total_half;
  logic [15:0] total_source;     // one-hot {set, half} to add to, none for a fresh half
  logic [8:0]  total_end;

  logic [1:0]  stale [8];        // halves whose sums went to the requantizer

  logic [2:0]   set;
  logic [255:0] set_value [8];
  logic [127:0] selected_half;
  logic [127:0] write_data;

  // WEIGHT ROW
  sce_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (fetch_pair),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_weights <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pair <= 1'b0;
      row_marker <= 1'b0;
    end else begin
      row_pair <= fetch_pair;
      row_marker <= fetch_marker;
    end
  end

  always_ff @(posedge clk) begin
    row_lane <= fetch_lane;
    row_tag <= fetch_tag;
    row_half <= fetch_half;
    row_payload <= fetch_payload;
  end

  // PRODUCTS
  // Quarter q of the row holds output channel 4h+q, byte i its weight for input i.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 8; i++) begin
        product[q][i] <= $signed(row_weights[64*q+8*i +: 8]) * $signed(row_payload[8*i +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_pair <= 1'b0;
      product_marker <= 1'b0;
    end else begin
      product_pair <= row_pair;
      product_marker <= row_marker;
    end
  end

  always_ff @(posedge clk) begin
    product_lane <= row_lane;
    product_tag <= row_tag;
    product_half <= row_half;
    product_end <= row_payload[8:0];
  end

  // CHANNEL SUMS
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      channel_sum[q] = '0;
      for (int i = 0; i < 8; i++) begin
        channel_sum[q] = channel_sum[q] + {{3{product[q][i][15]}}, product[q][i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    channel_total <= channel_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_pair <= 1'b0;
      total_marker <= 1'b0;
    end else begin
      total_pair <= product_pair;
      total_marker <= product_marker;
    end
  end

  always_ff @(posedge clk) begin
    total_lane <= product_lane;
    total_tag <= product_tag;
    total_half <= product_half;
    total_end <= product_end;
  end

  // ACCUMULATE
  // Every set takes the same write data, so a set flop has no input logic of its own.
  // During reset all gates open and the data is zero, which clears the random
  // power-up state.
  assign set = {total_lane, total_tag};

  always_comb begin
    selected_half = '0;
    for (int s = 0; s < 8; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (total_source[2*s+h])
          selected_half = selected_half | set_value[s][128*h +: 128];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (!rst_n)
        write_data[32*q +: 32] = '0;
      else
        write_data[32*q +: 32] = selected_half[32*q +: 32] + {{13{channel_total[q][18]}}, channel_total[q]};
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_set
    logic hit;
    logic [1:0] enable;

    assign hit = total_pair && set == 3'(s);
    assign enable[0] = !rst_n || (hit && !total_half);
    assign enable[1] = !rst_n || (hit && total_half);

    mac_accumulator u_set (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write_data (write_data),
      .value      (set_value[s])
    );
  end

  // FRESH START
  // A marker leaves its set in place for the requantizer, and the first pair of the
  // next center writes each half without adding the old sums. This relies on every
  // center having a pair, which tap 13 (the center itself) always gives. The source is
  // decoded a stage early. Only the other half of the same pair can follow an item of
  // the set one cycle behind, so the stale flag that it reads is never out of date.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int h = 0; h < 2; h++) begin
        total_source[2*s+h] <= {product_lane, product_tag} == 3'(s) && product_half == 1'(h) && !stale[s][h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++)
        stale[s] <= 2'b00;
    end else if (total_marker) begin
      stale[set] <= 2'b11;
    end else if (total_pair) begin
      stale[set][total_half] <= 1'b0;
    end
  end

  // REQUANTIZER READ
  assign requant_value = set_value[requant_set][32*requant_channel +: 32];

  // MARKER
  assign marker_valid = total_marker;
  assign marker_set = set;
  assign marker_last = total_end[8];
  assign marker_index = total_end[7:0];

endmodule
