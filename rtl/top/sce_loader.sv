// Block reader of the load channel and sequencer of the three phases of a tile.
module sce_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [95:0] beat_data,
  output logic        voxel_valid,
  input  logic        voxel_ready,
  output logic [1:0]  voxel_lane,
  output logic        voxel_last,
  output logic [94:0] voxel_data,
  input  logic        lane_write_idle,
  output logic        weight_valid,
  input  logic        weight_ready,
  output logic [72:0] weight_data,
  input  logic        weight_idle,
  output logic        cfg_load,
  output logic        cfg_run,
  output logic        cfg_bank,
  output logic [83:0] cfg_split_keys,
  input  logic [3:0]  stat_done,
  input  logic        compute_idle,
  output logic        drain_start,
  output logic        tile_reject,
  output logic        tile_order,
  input  logic        tile_end,
  output logic        header_error,
  output logic        busy
);

  localparam logic [7:0]  KIND_TILE = 8'h01;
  localparam logic [7:0]  KIND_WEIGHTS = 8'h02;
  localparam logic [7:0]  LAST_WEIGHT_BEAT = 8'd223;
  localparam logic [10:0] TILE_VOXELS = 11'd1024;
  localparam logic [8:0]  LANE_VOXELS = 9'd256;
  localparam logic [27:0] SPLIT_ABOVE = {1'b1, 27'd0};

  typedef enum logic [1:0] {
    READ_HEADER,
    READ_WEIGHTS,
    READ_VOXELS
  } read_state_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_COMPUTE,
    PHASE_DRAIN
  } phase_t;

  read_state_t read_state;
  phase_t      phase;

  logic        weight_bank;
  logic [7:0]  weight_index;
  logic [10:0] voxels_left;
  logic        voxels_pending;                // voxels_left is not zero
  logic [8:0]  quota;
  logic        dropping;                      // rejected tile: beats are read and dropped
  logic        first_voxel;
  logic        held_valid;                    // the held voxel still has to be written
  logic [94:0] held_data;                     // {halo, key, feature} of the previous voxel
  logic [1:0]  lane;
  logic [8:0]  lane_count;                    // voxels given to the current lane, held one included
  logic        voxels_read;
  logic        lane_moved;                    // the held voxel opens a new lane
  logic [3:0]  done_mask;
  logic [2:0][27:0] split_keys;

  logic [7:0]  head_kind;
  logic [10:0] head_count;
  logic [29:0] head_key;
  logic [29:0] held_key;
  logic        tile_in_flight;
  logic        header_take;
  logic        weight_step;
  logic        advance;
  logic        voxel_step;
  logic        flush_step;
  logic        boundary;
  logic        quota_reached;
  logic        move;
  logic        lane_full;
  logic        order_fault;

  // HEADER
  assign head_kind = beat_data[95:88];
  assign head_count = beat_data[10:0];
  assign tile_in_flight = phase != PHASE_IDLE;

  // A weights block for the bank of the running tile waits for the tile's end beat. Every
  // block waits while a tile's voxels are still being written, so that cfg_run is not held off.
  always_comb begin
    header_take = 1'b0;
    if (read_state == READ_HEADER && beat_valid && enable) begin
      if (head_kind == KIND_TILE)
        header_take = !tile_in_flight;
      else if (head_kind == KIND_WEIGHTS)
        header_take = phase != PHASE_LOAD && !(tile_in_flight && beat_data[0] == cfg_bank);
      else
        header_take = 1'b1;
    end
  end

  assign header_error = header_take && head_kind != KIND_TILE && head_kind != KIND_WEIGHTS;

  // WEIGHTS
  assign weight_valid = read_state == READ_WEIGHTS && beat_valid;
  assign weight_data = {weight_bank, weight_index, beat_data[63:0]};
  assign weight_step = weight_valid && weight_ready;

  // VOXELS
  assign head_key = beat_data[93:64];
  assign held_key = held_data[93:64];
  assign advance = read_state == READ_VOXELS && (beat_valid || !voxels_pending) && (!held_valid || voxel_ready);
  assign voxel_step = advance && voxels_pending;
  assign flush_step = advance && !voxels_pending;

  // LOADING RULE
  // The lane moves on at the first parent boundary once it holds its quota.
  assign boundary = head_key[29:3] != held_key[29:3];
  assign quota_reached = lane_count >= quota;
  assign move = boundary && quota_reached && lane != 2'd3;
  assign lane_full = !move && lane_count == LANE_VOXELS;
  assign order_fault = !first_voxel && head_key <= held_key;

  assign voxel_valid = read_state == READ_VOXELS && held_valid && (beat_valid || !voxels_pending);
  assign voxel_lane = lane;
  assign voxel_last = !voxels_pending || move || lane_full;
  assign voxel_data = held_data;

  assign beat_ready = header_take || weight_step || voxel_step;

  // READER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_HEADER;
      voxels_left <= 11'd0;
      voxels_pending <= 1'b0;
      dropping <= 1'b0;
      held_valid <= 1'b0;
      voxels_read <= 1'b0;
      tile_reject <= 1'b0;
      tile_order <= 1'b0;
    end else begin
      case (read_state)
        READ_HEADER: begin
          if (header_take && head_kind == KIND_TILE) begin
            read_state <= READ_VOXELS;
            voxels_left <= head_count;
            voxels_pending <= head_count != 11'd0;
            dropping <= head_count > TILE_VOXELS;
            held_valid <= 1'b0;
            voxels_read <= 1'b0;
            tile_reject <= head_count > TILE_VOXELS;
            tile_order <= 1'b0;
          end else if (header_take && head_kind == KIND_WEIGHTS) begin
            read_state <= READ_WEIGHTS;
          end
        end
        READ_WEIGHTS: begin
          if (weight_step && weight_index == LAST_WEIGHT_BEAT)
            read_state <= READ_HEADER;
        end
        default: begin
          if (voxel_step) begin
            voxels_left <= voxels_left - 11'd1;
            voxels_pending <= voxels_left != 11'd1;
            tile_order <= tile_order || order_fault;
            if (!dropping && held_valid && lane_full) begin
              dropping <= 1'b1;
              held_valid <= 1'b0;
              tile_reject <= 1'b1;
            end else if (!dropping) begin
              held_valid <= 1'b1;
            end
          end
          if (flush_step) begin
            read_state <= READ_HEADER;
            held_valid <= 1'b0;
            voxels_read <= 1'b1;
          end
        end
      endcase
    end
  end

  // READER DATAPATH
  always_ff @(posedge clk) begin
    if (header_take) begin
      weight_bank <= beat_data[0];
      weight_index <= 8'd0;
      quota <= 9'((head_count + 11'd3) >> 2);
      first_voxel <= 1'b1;
      lane <= 2'd0;
      lane_count <= 9'd1;
    end
    if (weight_step)
      weight_index <= weight_index + 8'd1;
    if (voxel_step) begin
      held_data <= {beat_data[95], beat_data[93:0]};
      first_voxel <= 1'b0;
      if (held_valid && move) begin
        lane <= lane + 2'd1;
        lane_count <= 9'd1;
      end else if (held_valid) begin
        lane_count <= lane_count + 9'd1;
      end
    end
  end

  // SPLIT KEYS
  // A split key is taken from the held voxel one cycle after the move, away from the compare.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_moved <= 1'b0;
    else
      lane_moved <= voxel_step && !dropping && held_valid && move;
  end

  always_ff @(posedge clk) begin
    if (header_take && head_kind == KIND_TILE) begin
      split_keys[0] <= SPLIT_ABOVE;
      split_keys[1] <= SPLIT_ABOVE;
      split_keys[2] <= SPLIT_ABOVE;
    end else if (lane_moved) begin
      split_keys[lane - 2'd1] <= {1'b0, held_key[29:3]};
    end
  end

  assign cfg_split_keys = split_keys;

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      cfg_load <= 1'b0;
      cfg_run <= 1'b0;
      drain_start <= 1'b0;
      done_mask <= 4'b0000;
    end else begin
      cfg_load <= 1'b0;
      cfg_run <= 1'b0;
      drain_start <= 1'b0;
      done_mask <= done_mask | stat_done;
      case (phase)
        PHASE_IDLE: begin
          if (header_take && head_kind == KIND_TILE) begin
            phase <= PHASE_LOAD;
            cfg_load <= head_count <= TILE_VOXELS;
          end
        end
        PHASE_LOAD: begin
          if (voxels_read && tile_reject) begin
            phase <= PHASE_DRAIN;
            drain_start <= 1'b1;
          end else if (voxels_read && lane_write_idle && weight_idle) begin
            phase <= PHASE_COMPUTE;
            cfg_run <= 1'b1;
            done_mask <= 4'b0000;
          end
        end
        PHASE_COMPUTE: begin
          if (done_mask == 4'b1111 && compute_idle && lane_write_idle) begin
            phase <= PHASE_DRAIN;
            drain_start <= 1'b1;
          end
        end
        default: begin
          if (tile_end)
            phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && head_kind == KIND_TILE)
      cfg_bank <= beat_data[16];
  end

  assign busy = read_state != READ_HEADER || phase != PHASE_IDLE;

endmodule
