// Reset synchronizer that clocks both the assertion and the release of an active-low reset pin.
module sce_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic synced_n;
  logic functional_mode;

  // The pin is the data input of both stages, so the flops need no reset of their own.
  sce_sync u_sync (
    .clk      (clk),
    .data_in  (rst_pin_n),
    .data_out (synced_n)
  );

  // TEST BYPASS
  // Kit cells, so that synthesis cannot add the consensus term (pin and synchronized),
  // which would give the pin an arc to the core with test_mode at 0.
  INVx1_ASAP7_75t_R u_mode (
    .A  (test_mode),
    .Y  (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (functional_mode),
    .B2 (synced_n),
    .Y  (rst_n)
  );

endmodule
