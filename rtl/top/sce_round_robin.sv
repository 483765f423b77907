// Round-robin grant among four requesters.
module sce_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [3:0] above;                          // requesters after the last one granted
  logic [3:0] masked;
  logic [3:0] chosen;

  // The lowest request above the last grant wins, else the lowest request of all.
  assign masked = request & above;
  assign chosen = masked != 4'b0000 ? masked : request;

  assign grant[0] = chosen[0];
  assign grant[1] = chosen[1] && !chosen[0];
  assign grant[2] = chosen[2] && chosen[1:0] == 2'b00;
  assign grant[3] = chosen[3] && chosen[2:0] == 3'b000;

  assign grant_index = {grant[3] || grant[2], grant[3] || grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      above <= 4'b1111;
    else if (advance)
      above <= {grant[2] || grant[1] || grant[0], grant[1] || grant[0], grant[0], 1'b0};
  end

endmodule
