// Release 1.2's weight port (sce_skid) ahead of the array's beat port (mac_input), the
// original skid beside the line 53 mutant on the same inputs and the same out_ready.
module weight_port_miter #(
  parameter bit STALL = 1'b0,        // self-test: the beat port's queue may stall
  parameter bit OUTPUTS_ONLY = 1'b0  // check the two skids' outputs alone
) (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [72:0] in_data,
  input logic        queue_ready
);
  logic        ready_a, ready_b, valid_a, valid_b, idle_a, idle_b, wr_ready;
  logic [72:0] data_a, data_b;
  logic        beat_valid;
  logic [72:0] beat;

  sce_skid #(.WIDTH(73)) u_original (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_ready(ready_a), .in_data(in_data),
    .out_valid(valid_a), .out_ready(wr_ready), .out_data(data_a), .idle(idle_a));

  sce_skid_mutant #(.WIDTH(73)) u_mutant (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_ready(ready_b), .in_data(in_data),
    .out_valid(valid_b), .out_ready(wr_ready), .out_data(data_b), .idle(idle_b));

  mac_input #(.WIDTH(73), .DEPTH(3)) u_beat_port (
    .clk(clk), .rst_n(rst_n), .in_valid(valid_a), .in_ready(wr_ready), .in_data(data_a),
    .out_valid(beat_valid), .out_ready(STALL ? queue_ready : 1'b1), .out_data(beat));

  // reset in the first two cycles, free after
  logic [1:0] age = 2'd0;
  always_ff @(posedge clk)
    if (age != 2'd3)
      age <= age + 2'd1;

  always_comb begin
    if (age < 2'd2)
      assume (!rst_n);
    if (age == 2'd3) begin
      if (!OUTPUTS_ONLY) assert (ready_a);              // in_ready is the skid's copy of !spare_valid
      if (!OUTPUTS_ONLY) assert (!(valid_a && !wr_ready));
      assert (valid_a == valid_b && ready_a == ready_b && idle_a == idle_b && data_a == data_b);
    end
  end

  // the port streams: a beat moves on while the next is taken
  always_comb
    if (age == 2'd3)
      cover (valid_a && wr_ready && in_valid && ready_a && rst_n);
endmodule
