// Fence registers and the window compare at the request input.
module lane_fence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [26:0] write_key,
  input  logic [26:0] key,
  output logic [4:0]  group,
  output logic        equal,
  output logic        below,
  output logic        last_group
);

  logic [31:0] fence_valid;
  logic [26:0] fence_key [32];
  logic [31:0] fence_clock;
  logic [31:0] at_or_below;
  logic [31:0] equal_fence;
  logic [31:0] last_fence;
  logic [31:0] last_valid;

  // FENCE STORAGE
  // A write in the cycle of the clear belongs to the new tile, so it wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid <= '0;
    end else begin
      if (clear)
        fence_valid <= '0;
      if (write)
        fence_valid[write_index] <= 1'b1;
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_fence
    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_index == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (fence_clock[i])
    );

    logic [26:0] stored_key;

    always_ff @(posedge fence_clock[i]) begin
      stored_key <= write_key;
    end

    assign fence_key[i] = stored_key;

    assign at_or_below[i] = fence_valid[i] && fence_key[i] <= key;
    assign equal_fence[i] = fence_valid[i] && fence_key[i] == key;
  end

  // WINDOW
  // Valid fences form a prefix in key order, so at_or_below is a thermometer code.
  assign last_fence = at_or_below & ~{1'b0, at_or_below[31:1]};
  assign equal = |equal_fence;
  assign below = !at_or_below[0];
  assign last_valid = fence_valid & ~{1'b0, fence_valid[31:1]};
  assign last_group = |(at_or_below & last_valid);

  always_comb begin
    group = '0;
    for (int i = 0; i < 32; i++) begin
      if (last_fence[i])
        group = group | 5'(i);
    end
  end

endmodule
