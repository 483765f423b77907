// Voxel loading into F0, parent entries and fences, and pooled results into F1.
module lane_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic        wr_pool,
  input  logic        wr_last,
  input  logic [94:0] wr_data,

  output logic        key_write,
  output logic [7:0]  key_write_address,
  output logic [63:0] key_write_data,
  output logic        feature_write,
  output logic [7:0]  feature_write_address,
  output logic [63:0] feature_write_data,
  output logic        pool_write,
  output logic [7:0]  pool_address,
  output logic [63:0] pool_data,
  output logic        fence_write,
  output logic [4:0]  fence_index,
  output logic [26:0] fence_key,
  output logic [8:0]  entry_count,
  output logic        load_busy
);

  // INPUT REGISTER
  // Ready drops for one cycle after the last voxel, which leaves a free cycle for writing
  // the last parent entry.
  logic        beat_valid;
  logic        beat_pool;
  logic        beat_last;
  logic [94:0] beat_data;
  logic        beat_take;

  assign beat_take = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      beat_valid <= beat_take;
      wr_ready <= !(beat_take && wr_last && !wr_pool);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_pool <= wr_pool;
      beat_last <= wr_last;
      beat_data <= wr_data;
    end
  end

  // PARENT ENTRY
  // A load start in the same cycle as the first voxel is taken as coming first.
  logic        voxel;
  logic        voxel_halo;
  logic [26:0] voxel_parent;
  logic [7:0]  voxel_octant;
  logic        flush_pending;
  logic        entry_open;
  logic [26:0] entry_key;
  logic [7:0]  entry_first;
  logic [7:0]  entry_child;
  logic [7:0]  entry_halo;
  logic [7:0]  voxel_index;
  logic        base_open;
  logic [8:0]  base_count;
  logic [7:0]  base_voxel;
  logic        new_parent;
  logic        close_entry;

  assign voxel = beat_valid && !beat_pool;
  assign voxel_halo = beat_data[94];
  assign voxel_parent = beat_data[93:67];
  assign voxel_octant = 8'd1 << beat_data[66:64];

  assign base_open = entry_open && !start;
  assign base_count = start ? 9'd0 : entry_count;
  assign base_voxel = start ? 8'd0 : voxel_index;
  assign new_parent = voxel && (!base_open || voxel_parent != entry_key);
  assign close_entry = (voxel && base_open && voxel_parent != entry_key) || flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      entry_open <= 1'b0;
      entry_count <= '0;
      voxel_index <= '0;
    end else begin
      flush_pending <= voxel && beat_last;
      entry_count <= base_count + {8'd0, close_entry};
      voxel_index <= base_voxel + {7'd0, voxel};
      if (voxel)
        entry_open <= 1'b1;
      else if (flush_pending || start)
        entry_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_parent) begin
      entry_key <= voxel_parent;
      entry_first <= base_voxel;
      entry_child <= voxel_octant;
      entry_halo <= voxel_halo ? voxel_octant : 8'd0;
    end else if (voxel) begin
      entry_child <= entry_child | voxel_octant;
      entry_halo <= entry_halo | (voxel_halo ? voxel_octant : 8'd0);
    end
  end

  assign load_busy = voxel || flush_pending || key_write;

  // KEY ENTRY AND FENCE
  // The entry write is registered to keep the parent compare off the key-bank grant.
  // Bit 63 is the spare bit for key-bank parity and is written 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_write <= 1'b0;
      fence_write <= 1'b0;
    end else begin
      key_write <= close_entry;
      fence_write <= close_entry && base_count[2:0] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_entry) begin
      key_write_address <= base_count[7:0];
      key_write_data <= {1'b0, 12'd0, entry_halo, entry_child, entry_first, entry_key};
      fence_index <= base_count[7:3];
      fence_key <= entry_key;
    end
  end

  // FEATURES
  assign feature_write = voxel;
  assign feature_write_address = base_voxel;
  assign feature_write_data = beat_data[63:0];
  assign pool_write = beat_valid && beat_pool;
  assign pool_address = beat_data[71:64];
  assign pool_data = beat_data[63:0];

endmodule
