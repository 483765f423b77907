// Request and response crossbars between the four lanes.
module sce_xbar (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      req_out_valid,
  output logic [3:0]      req_out_ready,
  input  logic [3:0][1:0] req_out_dest,
  input  logic [3:0][35:0] req_out_data,
  output logic [3:0]      req_in_valid,
  input  logic [3:0]      req_in_ready,
  output logic [3:0][37:0] req_in_data,
  input  logic [3:0]      rsp_out_valid,
  output logic [3:0]      rsp_out_ready,
  input  logic [3:0][1:0] rsp_out_dest,
  input  logic [3:0][70:0] rsp_out_data,
  output logic [3:0]      rsp_in_valid,
  output logic [3:0][70:0] rsp_in_data
);

  logic [3:0][37:0] request_tagged;

  // REQUESTS
  // The requester's lane number travels with the request so that the owner can address its response.
  for (genvar source = 0; source < 4; source++) begin : g_tag
    assign request_tagged[source] = {2'(source), req_out_data[source]};
  end

  sce_xbar_network #(
    .WIDTH (38)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_out_valid),
    .in_ready  (req_out_ready),
    .in_dest   (req_out_dest),
    .in_data   (request_tagged),
    .out_valid (req_in_valid),
    .out_ready (req_in_ready),
    .out_data  (req_in_data)
  );

  // RESPONSES
  // A lane takes every response it is sent, so the destination registers never wait.
  sce_xbar_network #(
    .WIDTH (71)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rsp_out_valid),
    .in_ready  (rsp_out_ready),
    .in_dest   (rsp_out_dest),
    .in_data   (rsp_out_data),
    .out_valid (rsp_in_valid),
    .out_ready (4'b1111),
    .out_data  (rsp_in_data)
  );

endmodule
