// Checks bound into every lane: key-bank read bounds, probe counts and tap port stalls.
module lane_bank_check (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_load,
  input logic       cfg_run,
  input logic       cfg_drain,
  input logic       k0_enable,
  input logic       k0_write,
  input logic [7:0] k0_address,
  input logic       k1_enable,
  input logic       k1_write,
  input logic [7:0] k1_address
);

  localparam int DEPTH = 1024;
  localparam logic [3:0] TAG_COUNTS = 4'h0;     // any other tag is a tile that is not checked
  localparam logic [3:0] TAG_MARK = 4'h1;       // end of a segment
  localparam logic [3:0] TAG_NONE = 4'hF;

  // EXPECTED PROBES
  // One entry for each tile that computes, with the model's probe count of every owner lane.
  logic [83:0] expected [DEPTH];
  int lane;

  function automatic logic [3:0] tag_at(input int index);
    return (index < DEPTH) ? expected[index][83:80] : TAG_NONE;
  endfunction

  task automatic fail(input string message);
    $error("BENCH FAIL lane %0d: %s", lane, message);
  endtask

  initial begin
    string path;
    string test_name;
    string folder;
    int seed;

    // The lane has no lane number of its own, so it is read from the instance name.
    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane")
        lane = int'(path.getc(i + 6)) - int'("0");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (test_name == "random")
      test_name = $sformatf("random%0d", seed);

    for (int i = 0; i < DEPTH; i++)
      expected[i] = {TAG_NONE, 80'b0};
    path = $sformatf("%s/%s_probes.hex", folder, test_name);
    $readmemh(path, expected);
    if (lane < 0 || lane > 3)
      fail($sformatf("no lane number in the instance name %m"));
    if (tag_at(0) == TAG_NONE)
      fail($sformatf("expected probe counts could not be read from %s", path));
  end

  // ENTRIES AND PROBES
  // The entry walk of the compute phase reads every entry once, so the key-bank reads
  // between cfg_run and cfg_drain are the probes plus the entries written.
  int written;                     // entries written since the tile's load began
  int reads;
  int pointer;
  int phase;
  int checked;
  bit computing;
  bit loaded;
  bit in_reset;
  logic [3:0] tag;
  logic [79:0] counts;

  task automatic check_read(input logic [7:0] address, input string bank);
    if (int'(address) >= written)
      fail($sformatf("%s read entry %0d with %0d entries written in this tile", bank, address, written));
  endtask

  initial begin
    written = 0;
    reads = 0;
    pointer = 0;
    phase = 0;
    checked = 0;
    computing = 1'b0;
    loaded = 1'b0;
    in_reset = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin

      // a core reset abandons the rest of the segment in progress
      if (!in_reset && loaded) begin
        while (tag_at(pointer) != TAG_MARK && tag_at(pointer) != TAG_NONE)
          pointer++;
        if (tag_at(pointer) == TAG_MARK)
          pointer++;
      end
      in_reset = 1'b1;
      loaded = 1'b0;
      computing = 1'b0;
      written = 0;
    end else begin
      in_reset = 1'b0;
      if (cfg_load) begin
        written = 0;
        loaded = 1'b1;
      end
      if (k0_enable && k0_write && int'(k0_address) >= written)
        written = int'(k0_address) + 1;

      // no key-bank read at or above the entries of this tile
      if (k0_enable && !k0_write)
        check_read(k0_address, "K0");
      if (k1_enable && !k1_write)
        check_read(k1_address, "K1");
      if (computing)
        reads += int'(k0_enable && !k0_write) + int'(k1_enable && !k1_write);

      if (cfg_drain && computing) begin
        computing = 1'b0;
        if (tag == TAG_COUNTS) begin
          checked++;
          if (reads != int'(counts[20 * lane +: 20]) + written)
            fail($sformatf("tile %0d: %0d key-bank reads for %0d entries, the model probes %0d times",
                           phase, reads, written, counts[20 * lane +: 20]));
        end
        phase++;
      end
      if (cfg_run) begin
        while (tag_at(pointer) == TAG_MARK)
          pointer++;
        tag = tag_at(pointer);
        counts = expected[pointer < DEPTH ? pointer : 0][79:0];
        if (tag == TAG_NONE)
          fail($sformatf("compute phase %0d has no expected probe count", phase));
        pointer++;
        computing = 1'b1;
        reads = 0;
      end
    end
  end

  final
    $display("- lane %0d: key-bank reads of %0d compute phases checked against the model", lane, checked);

endmodule

module lane_port_check (
  input logic clk,
  input logic rst_n,
  input logic skid_valid,
  input logic out_valid
);

  // A beat waits in the skid entries only while the port register holds an earlier one.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && skid_valid === 1'b1 && out_valid !== 1'b1)
      $error("BENCH FAIL %m: a beat waits in the skid entries behind an empty port register");
  end

endmodule

bind sce_lane lane_bank_check u_bank_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .cfg_load   (cfg_load),
  .cfg_run    (cfg_run),
  .cfg_drain  (cfg_drain),
  .k0_enable  (k0_enable),
  .k0_write   (k0_write),
  .k0_address (k0_address),
  .k1_enable  (k1_enable),
  .k1_write   (k1_write),
  .k1_address (k1_address)
);

bind lane_port lane_port_check u_port_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .skid_valid (skid_valid),
  .out_valid  (out_valid)
);
