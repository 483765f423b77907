// Reset synchronizer that clocks both the assertion and the release of an active-low reset pin.
module sce_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic synced_n;

  // The pin is the data input of both stages, so the flops need no reset of their own.
  sce_sync u_sync (
    .clk      (clk),
    .data_in  (rst_pin_n),
    .data_out (synced_n)
  );

  assign rst_n = test_mode ? rst_pin_n : synced_n;

endmodule
