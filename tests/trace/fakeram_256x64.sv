// Array model of the 256 x 64 SRAM macro for the equivalence check of the grade's releases.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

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
