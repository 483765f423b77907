// Output port register with a skid FIFO behind it.
module lane_port #(
  parameter int WIDTH = 8,
  parameter int SKID = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             port_free;
  logic             port_load;
  logic             skid_push;
  logic             skid_pop;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign port_free = !out_valid || out_ready;
  assign port_load = port_free && (skid_valid || in_valid);
  assign skid_push = in_valid && (skid_valid || !port_free);
  assign skid_pop = port_free && skid_valid;

  // SKID
  sce_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (SKID)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (skid_push),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (skid_valid),
    .out_ready (skid_pop),
    .out_data  (skid_data)
  );

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (port_free)
      out_valid <= skid_valid || in_valid;
  end

  always_ff @(posedge clk) begin
    if (port_load)
      out_data <= skid_valid ? skid_data : in_data;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |-> in_ready);

endmodule
