// One accumulator set: eight INT32 channels in two clock-gated halves.
module mac_accumulator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   enable,        // one bit for channels 0 to 3, one for 4 to 7
  input  logic [127:0] write_data,
  output logic [255:0] value
);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         gated_clk;
    logic [127:0] channels;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[h]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      channels <= write_data;
    end

    assign value[128*h +: 128] = channels;
  end

endmodule
