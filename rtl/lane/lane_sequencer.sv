// Center walk over the parent entries, neighbor keys and request issue.
module lane_sequencer #(
  parameter int CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  entry_count,
  input  logic        load_busy,
  input  logic [83:0] split_keys,

  output logic        aux_request,
  output logic [7:0]  aux_address,
  input  logic        aux_grant,
  input  logic        aux_read_valid,
  input  logic [63:0] aux_read_data,

  output logic        req_out_valid,
  input  logic        req_out_ready,
  output logic [1:0]  req_out_dest,
  output logic [35:0] req_out_data,

  input  logic [1:0]  credit_return,
  input  logic        center_ended,
  output logic        center_start,
  output logic        center_tag,
  output logic [7:0]  center_entry,
  output logic        local_miss,
  output logic        local_miss_tag,
  output logic        more_centers,
  output logic        scan_done,
  output logic        no_centers
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // ENTRY SCAN
  logic        scanning;
  logic [8:0]  scan_index;
  logic        read_pending;
  logic [7:0]  read_entry;
  logic [7:0]  entry_index;
  logic [26:0] entry_key;
  logic [7:0]  entry_centers;
  logic        scan_end;
  logic        any_center;
  logic        entries_left;

  assign more_centers = entry_centers != 8'd0;
  assign aux_request = scanning && !load_busy && !read_pending && !more_centers && entries_left;
  assign aux_address = scan_index[7:0];
  assign scan_end = scanning && !load_busy && !read_pending && !more_centers && !entries_left;

  // Both compares are ready before the grant, which only picks one, to keep the count
  // compare off the key-bank grant.
  always_ff @(posedge clk) begin
    if (start)
      entries_left <= entry_count != 9'd0;
    else if (aux_grant)
      entries_left <= scan_index + 9'd1 < entry_count;
    else
      entries_left <= scan_index < entry_count;
  end

  // CENTER START
  logic        issuing;
  logic [1:0]  in_flight;
  logic        next_tag;
  logic [7:0]  octant_select;
  logic [2:0]  octant;
  logic [29:0] center_key;
  logic [9:0]  center_x;
  logic [9:0]  center_y;
  logic [9:0]  center_z;

  assign octant_select = entry_centers & (~entry_centers + 8'd1);
  assign center_start = !issuing && more_centers && in_flight != 2'd2;
  assign center_tag = next_tag;
  assign center_entry = entry_index;

  always_comb begin
    octant = '0;
    for (int o = 0; o < 8; o++) begin
      if (octant_select[o])
        octant = octant | 3'(o);
    end
  end

  assign center_key = {entry_key, octant};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      scan_index <= '0;
      read_pending <= 1'b0;
      entry_centers <= '0;
      scan_done <= 1'b0;
      any_center <= 1'b0;
      no_centers <= 1'b0;
    end else begin
      no_centers <= 1'b0;
      if (start) begin
        scanning <= 1'b1;
        scan_index <= '0;
        read_pending <= 1'b0;
        entry_centers <= '0;
        scan_done <= 1'b0;
        any_center <= 1'b0;
      end else begin
        if (aux_grant) begin
          read_pending <= 1'b1;
          scan_index <= scan_index + 9'd1;
        end
        if (read_pending && aux_read_valid) begin
          read_pending <= 1'b0;
          entry_centers <= aux_read_data[42:35] & ~aux_read_data[50:43];
        end
        if (center_start) begin
          entry_centers <= entry_centers & ~octant_select;
          any_center <= 1'b1;
        end
        if (scan_end) begin
          scanning <= 1'b0;
          scan_done <= 1'b1;
          no_centers <= !any_center;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aux_grant)
      read_entry <= scan_index[7:0];
    if (read_pending && aux_read_valid) begin
      entry_index <= read_entry;
      entry_key <= aux_read_data[26:0];
    end
  end

  // NEIGHBOR STEP
  // Offsets run dx fastest, so the step count equals the tap number 9(dz+1)+3(dy+1)+(dx+1).
  // Each axis is added on its own ten bits, which gives the same key as dilated addition
  // on the interleaved key, and the range check falls out per axis.
  logic        tag;
  logic [4:0]  tap;
  logic [1:0]  step_x;
  logic [1:0]  step_y;
  logic [1:0]  step_z;
  logic [9:0]  voxel_x;
  logic [9:0]  voxel_y;
  logic [9:0]  voxel_z;
  logic [9:0]  neighbor_x;
  logic [9:0]  neighbor_y;
  logic [9:0]  neighbor_z;
  logic        in_range;
  logic [29:0] neighbor_key;
  logic [26:0] neighbor_parent;
  logic [2:0]  at_or_above;
  logic [1:0]  owner;
  logic        step;
  logic        push;
  logic        port_ready;
  logic [CREDIT_BITS-1:0] credits;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      center_x[i] = center_key[3*i];
      center_y[i] = center_key[3*i+1];
      center_z[i] = center_key[3*i+2];
    end
  end

  always_ff @(posedge clk) begin
    if (center_start) begin
      voxel_x <= center_x;
      voxel_y <= center_y;
      voxel_z <= center_z;
      tag <= next_tag;
    end
  end

  assign neighbor_x = voxel_x + {{9{step_x == 2'd0}}, step_x != 2'd1};
  assign neighbor_y = voxel_y + {{9{step_y == 2'd0}}, step_y != 2'd1};
  assign neighbor_z = voxel_z + {{9{step_z == 2'd0}}, step_z != 2'd1};

  assign in_range = !(step_x == 2'd0 && voxel_x == 10'd0)
               && !(step_x == 2'd2 && voxel_x == 10'd1023)
               && !(step_y == 2'd0 && voxel_y == 10'd0)
               && !(step_y == 2'd2 && voxel_y == 10'd1023)
               && !(step_z == 2'd0 && voxel_z == 10'd0)
               && !(step_z == 2'd2 && voxel_z == 10'd1023);

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      neighbor_key[3*i] = neighbor_x[i];
      neighbor_key[3*i+1] = neighbor_y[i];
      neighbor_key[3*i+2] = neighbor_z[i];
    end
  end

  // OWNER LANE
  // at_or_above[s] compares with split key s+1; one with its ABOVE bit set is never passed.
  assign neighbor_parent = neighbor_key[29:3];

  for (genvar s = 0; s < 3; s++) begin : g_split
    assign at_or_above[s] = !split_keys[28*s+27] && split_keys[28*s+26 -: 27] <= neighbor_parent;
  end

  always_comb begin
    if (at_or_above[2])
      owner = 2'd3;
    else if (at_or_above[1])
      owner = 2'd2;
    else if (at_or_above[0])
      owner = 2'd1;
    else
      owner = 2'd0;
  end

  // REQUEST ISSUE
  assign push = issuing && in_range && credits != '0 && port_ready;
  assign step = issuing && (!in_range || (credits != '0 && port_ready));
  assign local_miss = issuing && !in_range;
  assign local_miss_tag = tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      in_flight <= '0;
      next_tag <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(push) + CREDIT_BITS'(credit_return);
      in_flight <= in_flight + {1'b0, center_start} - {1'b0, center_ended};
      if (start)
        next_tag <= 1'b0;
      else if (center_start)
        next_tag <= !next_tag;
      if (center_start)
        issuing <= 1'b1;
      else if (step && tap == 5'd26)
        issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (center_start) begin
      tap <= '0;
      step_x <= '0;
      step_y <= '0;
      step_z <= '0;
    end else if (step) begin
      tap <= tap + 5'd1;
      step_x <= (step_x == 2'd2) ? 2'd0 : step_x + 2'd1;
      if (step_x == 2'd2)
        step_y <= (step_y == 2'd2) ? 2'd0 : step_y + 2'd1;
      if (step_x == 2'd2 && step_y == 2'd2)
        step_z <= step_z + 2'd1;
    end
  end

  lane_port #(
    .WIDTH (38),
    .SKID  (1)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (port_ready),
    .in_data   ({owner, tag, tap, neighbor_key}),
    .out_valid (req_out_valid),
    .out_ready (req_out_ready),
    .out_data  ({req_out_dest, req_out_data})
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_flight != 2'd3);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) center_ended |-> in_flight != 2'd0);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_BITS'(CREDITS));

endmodule
