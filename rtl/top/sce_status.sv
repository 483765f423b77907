// Sticky status bits and tile counter of the core domain.
module sce_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_end,
  input  logic        tile_reject,
  input  logic        tile_order,
  input  logic        header_error,
  input  logic [3:0]  stat_spare,
  input  logic [4:0]  clear,
  output logic [4:0]  sticky,
  output logic [15:0] tiles
);

  logic [4:0] events;

  // Bit order as in STATUS[12:8]: DONE, OVERFLOW, ORDER, HEADER, PARITY.
  assign events = {stat_spare != 4'b0000, header_error, tile_end && tile_order, tile_end && tile_reject, tile_end};

  // A clear is held for one axi_clk cycle, so it is seen here twice, and an event in either cycle wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 5'd0;
      tiles <= 16'd0;
    end else begin
      sticky <= (sticky & ~clear) | events;
      if (tile_end)
        tiles <= tiles + 16'd1;
    end
  end

endmodule
