// Two-entry pipeline stage with a registered ready upstream and registered outputs downstream.
module sce_skid_mutant #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             idle
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             take;
  logic [WIDTH-1:0] refill;
  logic [WIDTH-1:0] hold;

  assign accept = in_valid && !spare_valid;
  assign take = out_ready || !out_valid;
  assign idle = !out_valid && !spare_valid;

  // CONTROL
  // in_ready is a copy of !spare_valid, so that the wide data enables do not load it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (take) begin
      out_valid <= spare_valid || accept;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (accept) begin
      spare_valid <= 1'b1;
      in_ready <= 1'b0;
    end
  end

  // DATA
  // out_ready selects last, after everything that comes from registers, because it may be a
  // pin with little time left.
  assign refill = spare_valid ? spare_data : in_data;
  assign hold = out_valid ? out_data : refill;

  always_ff @(posedge clk) begin
    out_data <= out_ready ? refill : hold;
    if (!1'b1)
      spare_data <= in_data;
  end

endmodule
