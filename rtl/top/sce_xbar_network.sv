// One direction of the lane crossbar, with a bypass buffer per source and a round-robin arbiter per destination.
module sce_xbar_network #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            in_valid,
  output logic [3:0]            in_ready,
  input  logic [3:0][1:0]       in_dest,
  input  logic [3:0][WIDTH-1:0] in_data,
  output logic [3:0]            out_valid,
  input  logic [3:0]            out_ready,
  output logic [3:0][WIDTH-1:0] out_data
);

  logic [3:0]            head_valid;
  logic [3:0][1:0]       head_dest;
  logic [3:0][WIDTH-1:0] head_data;
  logic [3:0]            head_taken;
  logic [3:0][3:0]       request;             // [destination][source]
  logic [3:0][3:0]       grant;
  logic [3:0]            out_free;
  logic [3:0][WIDTH-1:0] selected;

  // SOURCES
  for (genvar source = 0; source < 4; source++) begin : g_source
    sce_bypass_skid #(
      .WIDTH (WIDTH + 2)
    ) u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid[source]),
      .in_ready   (in_ready[source]),
      .in_data    ({in_dest[source], in_data[source]}),
      .head_valid (head_valid[source]),
      .head_data  ({head_dest[source], head_data[source]}),
      .head_taken (head_taken[source])
    );
  end

  // DESTINATIONS
  for (genvar dest = 0; dest < 4; dest++) begin : g_dest
    for (genvar source = 0; source < 4; source++) begin : g_request
      assign request[dest][source] = head_valid[source] && head_dest[source] == 2'(dest);
    end

    assign out_free[dest] = out_ready[dest] || !out_valid[dest];

    sce_round_robin u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request[dest]),
      .advance     (out_free[dest] && request[dest] != 4'b0000),
      .grant       (grant[dest]),
      .grant_index ()
    );

    always_comb begin
      selected[dest] = '0;
      for (int source = 0; source < 4; source++)
        selected[dest] = selected[dest] | ({WIDTH{grant[dest][source]}} & head_data[source]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        out_valid[dest] <= 1'b0;
      else if (out_free[dest])
        out_valid[dest] <= request[dest] != 4'b0000;
    end

    always_ff @(posedge clk) begin
      if (out_free[dest])
        out_data[dest] <= selected[dest];
    end
  end

  for (genvar source = 0; source < 4; source++) begin : g_taken
    assign head_taken[source] = (grant[0][source] && out_free[0])
                             || (grant[1][source] && out_free[1])
                             || (grant[2][source] && out_free[2])
                             || (grant[3][source] && out_free[3]);
  end

  // ONE-CYCLE HOP
  // A beat that enters an empty source buffer, finds its destination register free and meets
  // no other source for it must be in that register one cycle later (remote request latency).
  // The attempt also needs the core out of reset at its own edge: disable iff reads rst_n as it
  // stands after that edge, when a one-cycle core reset has already ended.
  for (genvar source = 0; source < 4; source++) begin : g_check_source
    for (genvar dest = 0; dest < 4; dest++) begin : g_check_dest
      a_one_cycle_hop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (rst_n === 1'b1 && in_valid[source] && in_ready[source] && in_dest[source] == 2'(dest) && out_free[dest]
          && (request[dest] & ~(4'b0001 << source)) == 4'b0000)
        |=> (out_valid[dest] && out_data[dest] == $past(in_data[source]) && in_ready[source]));
    end
  end

endmodule
