// Array model of the 64 x 256 SRAM macro for the equivalence check of the grade's releases.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // A write returns the old word. The read port holds its word on an edge without
  // ce_in, where the bench's model gives x.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
