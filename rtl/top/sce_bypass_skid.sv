// Source buffer with a registered ready whose head is the incoming beat while its register is empty.
module sce_bypass_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_taken
);

  logic             held_valid;
  logic             held_select;              // copy of held_valid for the data path
  logic [WIDTH-1:0] held_data;

  // While a beat is held, in_ready is low and the input is not looked at.
  assign in_ready = !held_valid;
  assign head_valid = held_valid || in_valid;
  assign head_data = held_select ? held_data : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_select <= 1'b0;
    end else begin
      held_valid <= head_valid && !head_taken;
      held_select <= head_valid && !head_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_select)
      held_data <= in_data;
  end

endmodule
