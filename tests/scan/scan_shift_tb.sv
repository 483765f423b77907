// Shifts a random pattern through every scan chain of one level and records both ends of each chain.
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CYCLES-1:0] sent     [CHAINS];
  logic [CYCLES-1:0] received [CHAINS];

  // Shift mode: both clocks come from the tester in phase
  `SCAN_DUT u_dut (
`ifdef SCAN_HAS_AXI_CLK
    .axi_clk   (clk),
    .axi_rst_n (1'b1),
`endif
`ifdef SCAN_HAS_TEST_MODE
    .test_mode (1'b1),
`endif
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // Each bit is applied and each output sampled at the falling edge, so a chain of
  // N flops returns the bit sent N cycles earlier.
  initial begin
    string path;
    int    handle;

    if (!$value$plusargs("trace=%s", path))
      path = "shift.txt";

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle]     = 1'($urandom);
        scan_in[chain]         = sent[chain][cycle];
      end
    end

    handle = $fopen(path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(handle, "in %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $fwrite(handle, "%b", sent[chain][cycle]);
      $fwrite(handle, "\nout %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $fwrite(handle, "%b", received[chain][cycle]);
      $fwrite(handle, "\n");
    end
    $fclose(handle);
    $finish;
  end

endmodule
