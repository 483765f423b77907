// Drain of pooled results, one parent entry after another.
module lane_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  entry_count,

  output logic        aux_request,
  output logic [7:0]  aux_address,
  input  logic        aux_grant,
  input  logic [63:0] aux_read_data,

  input  logic        pool_write,
  input  logic [7:0]  pool_address,
  input  logic [63:0] pool_data,
  output logic        f1_enable,
  output logic        f1_write,
  output logic [7:0]  f1_address,
  output logic [63:0] f1_write_data,
  input  logic [63:0] f1_read_data,

  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [90:0] drain_data,
  output logic        stat_drained
);

  // ENTRY WALK
  // Each granted read reads the key entry and the F1 row together. The drain port holds
  // three beats, and outstanding counts reads and beats not yet taken, so a read is
  // started only when its beat is sure to find room.
  logic        running;
  logic [8:0]  index;
  logic [1:0]  outstanding;
  logic        read_first;
  logic        read_second;
  logic [63:0] pooled;
  logic        keep;
  logic        push;
  logic        drop;
  logic        moved;
  logic        finished;
  logic        port_ready;
  logic        entries_left;

  assign aux_request = running && entries_left && outstanding != 2'd3;
  assign aux_address = index[7:0];

  assign keep = (aux_read_data[42:35] & ~aux_read_data[50:43]) != 8'd0;
  assign push = read_second && keep;
  assign drop = read_second && !keep;
  assign moved = drain_valid && drain_ready;
  assign finished = running && !entries_left && outstanding == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
      outstanding <= '0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      stat_drained <= 1'b0;
    end else begin
      read_first <= aux_grant;
      read_second <= read_first;
      outstanding <= outstanding + {1'b0, aux_grant} - {1'b0, drop} - {1'b0, moved};
      stat_drained <= finished;
      if (start) begin
        running <= 1'b1;
        index <= '0;
      end else begin
        if (aux_grant)
          index <= index + 9'd1;
        if (finished)
          running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      entries_left <= entry_count != 9'd0;
    else if (aux_grant)
      entries_left <= index + 9'd1 < entry_count;
    else
      entries_left <= index < entry_count;
  end

  // F1 captured in the cycle after its read, beside the key entry
  always_ff @(posedge clk) begin
    if (read_first)
      pooled <= f1_read_data;
  end

  // F1 BANK
  // Pool writes come only in the compute phase and drain reads only in the drain phase.
  assign f1_enable = pool_write || aux_grant;
  assign f1_write = pool_write;
  assign f1_address = pool_write ? pool_address : index[7:0];
  assign f1_write_data = pool_data;

  // DRAIN PORT
  lane_port #(
    .WIDTH (91),
    .SKID  (2)
  ) u_drain (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (port_ready),
    .in_data   ({aux_read_data[26:0], pooled}),
    .out_valid (drain_valid),
    .out_ready (drain_ready),
    .out_data  (drain_data)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> port_ready);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pool_write |-> !aux_grant);

endmodule
