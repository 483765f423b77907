// Shared write port into the four lanes, fed by the loader during load and by the pool during compute.
module sce_lane_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        voxel_valid,
  output logic        voxel_ready,
  input  logic [1:0]  voxel_lane,
  input  logic        voxel_last,
  input  logic [94:0] voxel_data,
  input  logic        pool_valid,
  output logic        pool_ready,
  input  logic [1:0]  pool_lane,
  input  logic [71:0] pool_data,
  output logic [3:0]  wr_valid,
  input  logic [3:0]  wr_ready,
  output logic        wr_pool,
  output logic        wr_last,
  output logic [94:0] wr_data,
  output logic        idle
);

  logic        in_valid;
  logic [1:0]  in_lane;
  logic [96:0] in_payload;
  logic        accept;
  logic        take;
  logic        spare_valid;
  logic        ready;                         // copy of !spare_valid for the sources
  logic [1:0]  spare_lane;
  logic [96:0] spare_payload;

  // SOURCE SELECT
  // The loader and the pool never write in the same phase, so the loader simply comes first.
  assign in_valid = voxel_valid || pool_valid;
  assign in_lane = voxel_valid ? voxel_lane : pool_lane;
  assign in_payload = voxel_valid ? {1'b0, voxel_last, voxel_data} : {1'b1, 1'b0, 23'd0, pool_data};
  assign voxel_ready = ready;
  assign pool_ready = ready && !voxel_valid;

  assign accept = in_valid && !spare_valid;
  assign take = (wr_valid & wr_ready) != 4'b0000 || wr_valid == 4'b0000;
  assign idle = wr_valid == 4'b0000 && !spare_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'b0000;
      spare_valid <= 1'b0;
      ready <= 1'b1;
    end else if (take) begin
      if (spare_valid)
        wr_valid <= 4'b0001 << spare_lane;
      else if (accept)
        wr_valid <= 4'b0001 << in_lane;
      else
        wr_valid <= 4'b0000;
      spare_valid <= 1'b0;
      ready <= 1'b1;
    end else if (accept) begin
      spare_valid <= 1'b1;
      ready <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (take)
      {wr_pool, wr_last, wr_data} <= spare_valid ? spare_payload : in_payload;
    if (!spare_valid) begin
      spare_lane <= in_lane;
      spare_payload <= in_payload;
    end
  end

endmodule
