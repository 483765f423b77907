// Behavioural model of the kit's 256 x 64 single-port SRAM macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];       // no initial contents

  // A write replaces the word and the read port shows the old word. An unknown
  // address or write enable on an enabled cycle makes the words it may touch unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0)
          for (int word = 0; word < 256; word++)
            memory[word] <= 'x;
      end else begin
        rd_out <= memory[addr_in];
        if (we_in === 1'b1)
          memory[addr_in] <= wd_in;
        else if (we_in !== 1'b0)
          memory[addr_in] <= 'x;
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && !$isunknown(addr_in))
        memory[addr_in] <= 'x;
      else if (we_in !== 1'b0)
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
    end
  end

endmodule
