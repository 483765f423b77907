// Behavioural model of the kit's integrated clock gate: a latch open while the clock is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
