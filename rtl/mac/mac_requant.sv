// Requantizer: bias, scale, rounding shift, clamp and ReLU, one channel a cycle.
module mac_requant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] read_data,
  input  logic         fetch_bias,
  input  logic         fetch_scale,
  input  logic         marker_valid,
  input  logic [2:0]   marker_set,
  input  logic         marker_last,
  input  logic [7:0]   marker_index,
  output logic [2:0]   requant_set,
  output logic [2:0]   requant_channel,
  input  logic [31:0]  requant_value,
  output logic         set_release,
  output logic [2:0]   set_release_index,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [74:0]  out_data
);

  logic bias_clk;
  logic scale_clk;

  logic [31:0] bias [8];
  logic [15:0] multiplier [8];
  logic [5:0]  shift [8];

  logic         head_valid;
  logic [2:0]   head_set;
  logic         head_last;
  logic [7:0]   head_index;
  logic         unused_queue_ready;
  logic [2:0]   reading_set;
  logic [10:0]  reading_tag;     // {lane, last, entry index}
  logic         reading;
  logic [2:0]   channel;
  logic         center_start;
  logic         result_move;
  logic [1:0]   centers;         // started and not yet sent
  logic [1:0]   centers_started;
  logic [1:0]   centers_sent;

  logic        picked_valid;
  logic [10:0] picked_tag;
  logic [31:0] picked_value;
  logic [2:0]  picked_channel;

  logic        biased_valid;
  logic        biased_final;
  logic [10:0] biased_tag;
  logic [31:0] biased_sum;
  logic [15:0] biased_multiplier;
  logic [5:0]  biased_shift;

  logic        scaled_valid;
  logic        scaled_final;
  logic [10:0] scaled_tag;
  logic [35:0] scaled_partial [4];
  logic [5:0]  scaled_shift;

  logic [48:0] round_bit;
  logic [48:0] round_total;

  logic        rounded_valid;
  logic        rounded_final;
  logic [10:0] rounded_tag;
  logic [48:0] rounded_value;
  logic [5:0]  rounded_shift;

  logic signed [48:0] shifted;
  logic [6:0]         result;

  logic [55:0] assembly;        // seven bits a channel, as bit 7 is 0 after ReLU
  logic [10:0] out_tag;
  logic [55:0] out_channels;
  logic [10:0] assembly_tag;
  logic [3:0]  assembly_count;
  logic        assembly_move;

  // CONFIGURATION REGISTERS
  // Channel c sits in bits [32c+31:32c] of both rows.
  sce_clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (fetch_bias),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  sce_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (fetch_scale),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge bias_clk) begin
    for (int c = 0; c < 8; c++) begin
      bias[c] <= read_data[32*c +: 32];
    end
  end

  always_ff @(posedge scale_clk) begin
    for (int c = 0; c < 8; c++) begin
      multiplier[c] <= read_data[32*c +: 16];
      shift[c] <= read_data[32*c+16 +: 6];
    end
  end

  // MARKER QUEUE
  // The issue stage holds a set from its marker until the set is read, so each set has
  // at most one entry and eight never overflow.
  sce_fifo #(
    .WIDTH (12),
    .DEPTH (8)
  ) u_markers (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (marker_valid),
    .in_ready  (unused_queue_ready),
    .in_data   ({marker_set, marker_last, marker_index}),
    .out_valid (head_valid),
    .out_ready (center_start),
    .out_data  ({head_set, head_last, head_index})
  );

  // CHANNEL SEQUENCE
  // A center starts only while fewer than two centers are between the set and the
  // output port, so the assembly register never has to hold back a channel. Its eight
  // channels are then read in the next eight cycles without a pause, and the next
  // center can start with the last of them.
  assign center_start = head_valid && centers != 2'd2 && (!reading || channel == 3'd7);
  assign result_move = out_valid && out_ready;

  assign set_release = reading && channel == 3'd0;
  assign set_release_index = reading_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      channel <= '0;
    end else begin
      if (reading)
        channel <= channel + 3'd1;
      if (center_start)
        reading <= 1'b1;
      else if (channel == 3'd7)
        reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (center_start) begin
      reading_set <= head_set;
      reading_tag <= {head_set[2:1], head_last, head_index};
    end
  end

  // The output ready pin only selects between the two counts formed ahead.
  assign centers_started = center_start ? centers + 2'd1 : centers;
  assign centers_sent = center_start ? centers : centers - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      centers <= '0;
    else if (result_move)
      centers <= centers_sent;
    else
      centers <= centers_started;
  end

  // SET READ
  // The read reaches across all eight sets, so its word is registered ahead of the bias add.
  assign requant_set = reading_set;
  assign requant_channel = channel;

  always_ff @(posedge clk) begin
    if (!rst_n)
      picked_valid <= 1'b0;
    else
      picked_valid <= reading;
  end

  always_ff @(posedge clk) begin
    picked_tag <= reading_tag;
    picked_value <= requant_value;
    picked_channel <= channel;
  end

  // BIAS
  always_ff @(posedge clk) begin
    if (!rst_n)
      biased_valid <= 1'b0;
    else
      biased_valid <= picked_valid;
  end

  always_ff @(posedge clk) begin
    biased_final <= picked_channel == 3'd7;
    biased_tag <= picked_tag;
    biased_sum <= picked_value + bias[picked_channel];
    biased_multiplier <= multiplier[picked_channel];
    biased_shift <= shift[picked_channel];
  end

  // SCALE
  // The 32 x 16 product is formed as four 32 x 4 products, added in the next stage.
  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= biased_valid;
  end

  always_ff @(posedge clk) begin
    scaled_final <= biased_final;
    scaled_tag <= biased_tag;
    for (int d = 0; d < 4; d++) begin
      scaled_partial[d] <= $signed(biased_sum) * $signed({1'b0, biased_multiplier[4*d +: 4]});
    end
    scaled_shift <= biased_shift;
  end

  // ROUNDING
  // The product is below 2^47 in magnitude, so 49 bits hold it with the rounding bit.
  // For a shift above 48 the rounding bit is left out, which gives 0 or -1 and thus
  // the same output as the exact result, 0, after ReLU.
  always_comb begin
    round_bit = '0;
    if (scaled_shift != '0 && scaled_shift <= 6'd48)
      round_bit[scaled_shift - 6'd1] = 1'b1;
  end

  always_comb begin
    round_total = round_bit;
    for (int d = 0; d < 4; d++) begin
      round_total = round_total + (49'($signed(scaled_partial[d])) << (4 * d));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rounded_valid <= 1'b0;
    else
      rounded_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    rounded_final <= scaled_final;
    rounded_tag <= scaled_tag;
    rounded_value <= round_total;
    rounded_shift <= scaled_shift;
  end

  // SHIFT, CLAMP AND RELU
  assign shifted = $signed(rounded_value) >>> rounded_shift;

  always_comb begin
    if (shifted[48])
      result = 7'd0;
    else if (shifted[47:7] != '0)
      result = 7'd127;
    else
      result = shifted[6:0];
  end

  // ASSEMBLY
  // Channels arrive in order and shift in from the top, so channel 0 ends in bits [6:0].
  assign assembly_move = assembly_count == 4'd8 && !out_valid;

  always_ff @(posedge clk) begin
    if (rounded_valid)
      assembly <= {result, assembly[55:7]};
    if (rounded_valid && rounded_final)
      assembly_tag <= rounded_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      assembly_count <= '0;
    else if (assembly_move)
      assembly_count <= {3'd0, rounded_valid};
    else if (rounded_valid)
      assembly_count <= assembly_count + 4'd1;
  end

  // OUTPUT PORT
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (assembly_move)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (assembly_move) begin
      out_tag <= assembly_tag;
      out_channels <= assembly;
    end
  end

  assign out_data[74:64] = out_tag;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    assign out_data[8*c +: 8] = {1'b0, out_channels[7*c +: 7]};
  end

endmodule
