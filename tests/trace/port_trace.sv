// Writes the scratchpad pins of every cycle to a file, so that two designs can be compared.
module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic [95:0] ld_data,
  input logic        ld_valid,
  input logic        ld_ready,
  input logic [95:0] st_data,
  input logic        st_valid,
  input logic        st_ready
);
  integer file;
  longint cycle = 0;
  string name;
  initial begin
    if (!$value$plusargs("trace_file=%s", name))
      name = "trace.txt";
    file = $fopen(name, "w");
  end
  always @(negedge clk) begin
    cycle <= cycle + 1;
    $fwrite(file, "%0d %b %b %b %b %b %h\n", cycle, rst_n, ld_valid, ld_ready, st_valid, st_ready,
            st_valid ? st_data : 96'd0);
  end
endmodule

bind sce_top port_trace u_port_trace (.*);
