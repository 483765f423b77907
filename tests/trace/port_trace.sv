// Writes the scratchpad pins, the AXI pins and irq of every cycle to a file, so that two designs can be compared.
module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        axi_rst_n,
  input logic [7:0]  s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [7:0]  s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic        irq,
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

  // The AXI clock is the core clock halved and in phase, so one line a core cycle sees
  // every AXI edge. Data buses are written whether or not their valid is high.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    $fwrite(file, "%0d %b%b", cycle, rst_n, axi_rst_n);
    $fwrite(file, " ld %b%b %h st %b%b %h", ld_valid, ld_ready, ld_data, st_valid, st_ready, st_data);
    $fwrite(file, " aw %b%b %h w %b%b %h %h b %b%b %h", s_axi_awvalid, s_axi_awready, s_axi_awaddr,
            s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp);
    $fwrite(file, " ar %b%b %h r %b%b %h %h irq %b\n", s_axi_arvalid, s_axi_arready, s_axi_araddr,
            s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, irq);
  end
endmodule

bind sce_top port_trace u_port_trace (.*);

// STATUS EVENT AT A CLEAR
// With +clear_trace, each cycle whose next clk edge meets a STATUS event with a clear of the
// same bit is written to run.clears beside run.txt, numbered as in the trace. The first and
// second edges of a clear are told apart by release 2.2's rule, on any RTL.
module clear_trace (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] clear,
  input logic [4:0] events
);
  integer file = 0;
  longint cycle = 0;
  logic   seen = 1'b0;                      // the edge before took a clear as its first
  string  name;

  initial begin
    if ($test$plusargs("clear_trace")) begin
      if (!$value$plusargs("trace_file=%s", name))
        name = "trace.txt";
      if (name.len() > 4 && name.substr(name.len() - 4, name.len() - 1) == ".txt")
        name = name.substr(0, name.len() - 5);
      file = $fopen({name, ".clears"}, "w");
      $fwrite(file, "clear trace\n");
    end
  end

  always @(posedge clk)
    seen <= rst_n && clear != 5'd0 && !seen;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (file != 0 && rst_n && (events & clear) != 5'd0) begin
      if (seen)
        $fwrite(file, "%0d second clear %b event %b\n", cycle, clear, events);
      else
        $fwrite(file, "%0d first clear %b event %b\n", cycle, clear, events);
    end
  end

  // The count shows that the run was traced to its end
  final
    if (file != 0)
      $fwrite(file, "cycles %0d\n", cycle);
endmodule

bind sce_status clear_trace u_clear_trace (.*);
