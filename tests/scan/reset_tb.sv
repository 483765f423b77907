// Holds both resets from time 0 and checks that no handshake output of the top is unknown once they have acted.
`timescale 1ns/1ps
module reset_tb;

  parameter real CORE_PERIOD    = 2.0;
  parameter int  RESET_CYCLES   = 12;     // axi_clk cycles with both reset pins low
  parameter int  SETTLE_CYCLES  = 6;      // axi_clk cycles for the synchronizers and the status register
  parameter int  RELEASE_CYCLES = 64;     // axi_clk cycles checked after release

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq;
  logic        ld_ready, st_valid;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic [95:0] st_data;
  logic [11:0] scan_out;

  // INPUTS HELD IDLE
  sce_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (8'h00),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (8'h00),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .ld_data       (96'h0),
    .ld_valid      (1'b0),
    .ld_ready      (ld_ready),
    .st_data       (st_data),
    .st_valid      (st_valid),
    .st_ready      (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // axi_clk runs at half rate with its rising edges on those of clk
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(CORE_PERIOD) axi_clk = ~axi_clk;

  // CHECK
  int checks = 0;
  int unknown = 0;

  task automatic look(input string phase);
    logic [7:0] outputs;
    string      names [8] = '{"ld_ready", "st_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                               "s_axi_arready", "s_axi_rvalid", "irq"};
    outputs = {ld_ready, st_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
    for (int index = 0; index < 8; index++) begin
      checks++;
      if ($isunknown(outputs[7 - index])) begin
        unknown++;
        if (unknown <= 10)
          $display("FAIL reset: %s is %b at %t, %s", names[index], outputs[7 - index], $time, phase);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (SETTLE_CYCLES) @(posedge axi_clk);
    for (int cycle = SETTLE_CYCLES; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk) look("in reset");
      @(negedge clk) look("in reset");
    end
    @(posedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int cycle = 0; cycle < RELEASE_CYCLES; cycle++) begin
      @(negedge clk) look("after release");
      @(negedge clk) look("after release");
    end

    if (unknown == 0) begin
      $display("PASS reset: %0d output samples known, from %0d axi_clk cycles into reset to %0d after release",
               checks, SETTLE_CYCLES, RELEASE_CYCLES);
    end else begin
      $display("FAIL reset: %0d of %0d output samples unknown", unknown, checks);
      $error("handshake outputs unknown after reset");
    end
    $finish;
  end

endmodule
