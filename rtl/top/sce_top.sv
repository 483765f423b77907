// Top level of the octree sparse-convolution engine with its four search lanes and the multiply array.
module sce_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic [95:0] ld_data,
  input  logic        ld_valid,
  output logic        ld_ready,
  output logic [95:0] st_data,
  output logic        st_valid,
  input  logic        st_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic control_rst_n;

  // LOAD AND STORE
  logic        load_ready_reg;
  logic        beat_valid;
  logic        beat_ready;
  logic [95:0] beat_data;
  logic        store_valid;

  // LOADER
  logic        ctrl_enable;
  logic        voxel_valid;
  logic        voxel_ready;
  logic [1:0]  voxel_lane;
  logic        voxel_last;
  logic [94:0] voxel_data;
  logic        lane_write_idle;
  logic        weight_valid;
  logic        weight_ready;
  logic [72:0] weight_data;
  logic        weight_idle;
  logic        cfg_load;
  logic        cfg_run;
  logic        cfg_bank;
  logic [83:0] cfg_split_keys;
  logic        compute_idle;
  logic        drain_start;
  logic        tile_reject;
  logic        tile_order;
  logic        tile_end;
  logic        header_error;
  logic        busy;

  // STATUS
  logic [4:0]  status_clear;
  logic [4:0]  sticky;
  logic [15:0] tiles;

  // POOL
  logic        pool_valid;
  logic        pool_ready;
  logic [1:0]  pool_lane;
  logic [71:0] pool_data;
  logic        result_done;

  // LANE PORTS
  logic [3:0]       lane_wr_valid;
  logic [3:0]       lane_wr_ready;
  logic             lane_wr_pool;
  logic             lane_wr_last;
  logic [94:0]      lane_wr_data;
  logic [3:0]       cfg_drain;
  logic [3:0]       req_out_valid;
  logic [3:0]       req_out_ready;
  logic [3:0][1:0]  req_out_dest;
  logic [3:0][35:0] req_out_data;
  logic [3:0]       req_in_valid;
  logic [3:0]       req_in_ready;
  logic [3:0][37:0] req_in_data;
  logic [3:0]       rsp_out_valid;
  logic [3:0]       rsp_out_ready;
  logic [3:0][1:0]  rsp_out_dest;
  logic [3:0][70:0] rsp_out_data;
  logic [3:0]       rsp_in_valid;
  logic [3:0][70:0] rsp_in_data;
  logic [3:0]       tap_valid;
  logic [3:0]       tap_ready;
  logic [3:0][70:0] tap_data;
  logic [3:0]       drain_valid;
  logic [3:0]       drain_ready;
  logic [3:0][90:0] drain_data;
  logic [3:0]       stat_done;
  logic [3:0]       stat_drained;
  logic [3:0]       stat_spare;

  // MULTIPLY ARRAY PORTS
  logic        mac_wr_valid;
  logic        mac_wr_ready;
  logic [72:0] mac_wr_data;
  logic        mac_tap_valid;
  logic        mac_tap_ready;
  logic [72:0] mac_tap_data;
  logic        mac_out_valid;
  logic        mac_out_ready;
  logic [74:0] mac_out_data;

  // RESET SYNCHRONIZERS
  sce_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  sce_reset_sync u_control_reset (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .rst_pin_n (axi_rst_n),
    .rst_n     (control_rst_n)
  );

  // REGISTER FILE
  sce_csr u_csr (
    .axi_clk       (axi_clk),
    .axi_rst_n     (control_rst_n),
    .core_rst_n    (core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .ctrl_enable   (ctrl_enable),
    .status_clear  (status_clear),
    .busy          (busy),
    .sticky        (sticky),
    .tiles         (tiles)
  );

  sce_status u_status (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tile_end     (tile_end),
    .tile_reject  (tile_reject),
    .tile_order   (tile_order),
    .header_error (header_error),
    .stat_spare   (stat_spare),
    .clear        (status_clear),
    .sticky       (sticky),
    .tiles        (tiles)
  );

  // LOAD CHANNEL
  sce_load_port u_load_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (ctrl_enable),
    .ld_data    (ld_data),
    .ld_valid   (ld_valid),
    .ready_reg  (load_ready_reg),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data)
  );

  assign ld_ready = load_ready_reg && core_rst_n;

  sce_loader u_loader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (ctrl_enable),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .voxel_valid     (voxel_valid),
    .voxel_ready     (voxel_ready),
    .voxel_lane      (voxel_lane),
    .voxel_last      (voxel_last),
    .voxel_data      (voxel_data),
    .lane_write_idle (lane_write_idle),
    .weight_valid    (weight_valid),
    .weight_ready    (weight_ready),
    .weight_data     (weight_data),
    .weight_idle     (weight_idle),
    .cfg_load        (cfg_load),
    .cfg_run         (cfg_run),
    .cfg_bank        (cfg_bank),
    .cfg_split_keys  (cfg_split_keys),
    .stat_done       (stat_done),
    .compute_idle    (compute_idle),
    .drain_start     (drain_start),
    .tile_reject     (tile_reject),
    .tile_order      (tile_order),
    .tile_end        (tile_end),
    .header_error    (header_error),
    .busy            (busy)
  );

  sce_skid #(
    .WIDTH (73)
  ) u_weight_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (weight_valid),
    .in_ready  (weight_ready),
    .in_data   (weight_data),
    .out_valid (mac_wr_valid),
    .out_ready (mac_wr_ready),
    .out_data  (mac_wr_data),
    .idle      (weight_idle)
  );

  sce_lane_write u_lane_write (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .voxel_valid (voxel_valid),
    .voxel_ready (voxel_ready),
    .voxel_lane  (voxel_lane),
    .voxel_last  (voxel_last),
    .voxel_data  (voxel_data),
    .pool_valid  (pool_valid),
    .pool_ready  (pool_ready),
    .pool_lane   (pool_lane),
    .pool_data   (pool_data),
    .wr_valid    (lane_wr_valid),
    .wr_ready    (lane_wr_ready),
    .wr_pool     (lane_wr_pool),
    .wr_last     (lane_wr_last),
    .wr_data     (lane_wr_data),
    .idle        (lane_write_idle)
  );

  // CROSSBAR
  sce_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req_out_valid (req_out_valid),
    .req_out_ready (req_out_ready),
    .req_out_dest  (req_out_dest),
    .req_out_data  (req_out_data),
    .req_in_valid  (req_in_valid),
    .req_in_ready  (req_in_ready),
    .req_in_data   (req_in_data),
    .rsp_out_valid (rsp_out_valid),
    .rsp_out_ready (rsp_out_ready),
    .rsp_out_dest  (rsp_out_dest),
    .rsp_out_data  (rsp_out_data),
    .rsp_in_valid  (rsp_in_valid),
    .rsp_in_data   (rsp_in_data)
  );

  // MULTIPLY ARRAY INPUT AND POOL
  sce_mac_arb u_mac_arb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_valid   (tap_valid),
    .tap_ready   (tap_ready),
    .tap_data    (tap_data),
    .mac_valid   (mac_tap_valid),
    .mac_ready   (mac_tap_ready),
    .mac_data    (mac_tap_data),
    .result_done (result_done),
    .idle        (compute_idle)
  );

  sce_pool u_pool (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (cfg_run),
    .result_valid (mac_out_valid),
    .result_ready (mac_out_ready),
    .result_data  (mac_out_data),
    .write_valid  (pool_valid),
    .write_ready  (pool_ready),
    .write_lane   (pool_lane),
    .write_data   (pool_data),
    .result_done  (result_done)
  );

  // STORE CHANNEL
  sce_drain u_drain (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (drain_start),
    .reject          (tile_reject),
    .order           (tile_order),
    .sequence_number (tiles),
    .tile_end        (tile_end),
    .cfg_drain       (cfg_drain),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .stat_drained    (stat_drained),
    .st_valid        (store_valid),
    .st_ready        (st_ready),
    .st_data         (st_data)
  );

  assign st_valid = store_valid && core_rst_n;

  // LANES
  sce_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .cfg_split_keys (cfg_split_keys),
    .cfg_load       (cfg_load),
    .cfg_run        (cfg_run),
    .cfg_drain      (cfg_drain[0]),
    .wr_valid       (lane_wr_valid[0]),
    .wr_ready       (lane_wr_ready[0]),
    .wr_pool        (lane_wr_pool),
    .wr_last        (lane_wr_last),
    .wr_data        (lane_wr_data),
    .req_out_valid  (req_out_valid[0]),
    .req_out_ready  (req_out_ready[0]),
    .req_out_dest   (req_out_dest[0]),
    .req_out_data   (req_out_data[0]),
    .req_in_valid   (req_in_valid[0]),
    .req_in_ready   (req_in_ready[0]),
    .req_in_data    (req_in_data[0]),
    .rsp_out_valid  (rsp_out_valid[0]),
    .rsp_out_ready  (rsp_out_ready[0]),
    .rsp_out_dest   (rsp_out_dest[0]),
    .rsp_out_data   (rsp_out_data[0]),
    .rsp_in_valid   (rsp_in_valid[0]),
    .rsp_in_data    (rsp_in_data[0]),
    .tap_valid      (tap_valid[0]),
    .tap_ready      (tap_ready[0]),
    .tap_data       (tap_data[0]),
    .drain_valid    (drain_valid[0]),
    .drain_ready    (drain_ready[0]),
    .drain_data     (drain_data[0]),
    .stat_done      (stat_done[0]),
    .stat_drained   (stat_drained[0]),
    .stat_spare     (stat_spare[0])
  );

  sce_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .cfg_split_keys (cfg_split_keys),
    .cfg_load       (cfg_load),
    .cfg_run        (cfg_run),
    .cfg_drain      (cfg_drain[1]),
    .wr_valid       (lane_wr_valid[1]),
    .wr_ready       (lane_wr_ready[1]),
    .wr_pool        (lane_wr_pool),
    .wr_last        (lane_wr_last),
    .wr_data        (lane_wr_data),
    .req_out_valid  (req_out_valid[1]),
    .req_out_ready  (req_out_ready[1]),
    .req_out_dest   (req_out_dest[1]),
    .req_out_data   (req_out_data[1]),
    .req_in_valid   (req_in_valid[1]),
    .req_in_ready   (req_in_ready[1]),
    .req_in_data    (req_in_data[1]),
    .rsp_out_valid  (rsp_out_valid[1]),
    .rsp_out_ready  (rsp_out_ready[1]),
    .rsp_out_dest   (rsp_out_dest[1]),
    .rsp_out_data   (rsp_out_data[1]),
    .rsp_in_valid   (rsp_in_valid[1]),
    .rsp_in_data    (rsp_in_data[1]),
    .tap_valid      (tap_valid[1]),
    .tap_ready      (tap_ready[1]),
    .tap_data       (tap_data[1]),
    .drain_valid    (drain_valid[1]),
    .drain_ready    (drain_ready[1]),
    .drain_data     (drain_data[1]),
    .stat_done      (stat_done[1]),
    .stat_drained   (stat_drained[1]),
    .stat_spare     (stat_spare[1])
  );

  sce_mac u_mac (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .cfg_bank  (cfg_bank),
    .cfg_run   (cfg_run),
    .wr_valid  (mac_wr_valid),
    .wr_ready  (mac_wr_ready),
    .wr_data   (mac_wr_data),
    .tap_valid (mac_tap_valid),
    .tap_ready (mac_tap_ready),
    .tap_data  (mac_tap_data),
    .out_valid (mac_out_valid),
    .out_ready (mac_out_ready),
    .out_data  (mac_out_data)
  );

  sce_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .cfg_split_keys (cfg_split_keys),
    .cfg_load       (cfg_load),
    .cfg_run        (cfg_run),
    .cfg_drain      (cfg_drain[2]),
    .wr_valid       (lane_wr_valid[2]),
    .wr_ready       (lane_wr_ready[2]),
    .wr_pool        (lane_wr_pool),
    .wr_last        (lane_wr_last),
    .wr_data        (lane_wr_data),
    .req_out_valid  (req_out_valid[2]),
    .req_out_ready  (req_out_ready[2]),
    .req_out_dest   (req_out_dest[2]),
    .req_out_data   (req_out_data[2]),
    .req_in_valid   (req_in_valid[2]),
    .req_in_ready   (req_in_ready[2]),
    .req_in_data    (req_in_data[2]),
    .rsp_out_valid  (rsp_out_valid[2]),
    .rsp_out_ready  (rsp_out_ready[2]),
    .rsp_out_dest   (rsp_out_dest[2]),
    .rsp_out_data   (rsp_out_data[2]),
    .rsp_in_valid   (rsp_in_valid[2]),
    .rsp_in_data    (rsp_in_data[2]),
    .tap_valid      (tap_valid[2]),
    .tap_ready      (tap_ready[2]),
    .tap_data       (tap_data[2]),
    .drain_valid    (drain_valid[2]),
    .drain_ready    (drain_ready[2]),
    .drain_data     (drain_data[2]),
    .stat_done      (stat_done[2]),
    .stat_drained   (stat_drained[2]),
    .stat_spare     (stat_spare[2])
  );

  sce_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .cfg_split_keys (cfg_split_keys),
    .cfg_load       (cfg_load),
    .cfg_run        (cfg_run),
    .cfg_drain      (cfg_drain[3]),
    .wr_valid       (lane_wr_valid[3]),
    .wr_ready       (lane_wr_ready[3]),
    .wr_pool        (lane_wr_pool),
    .wr_last        (lane_wr_last),
    .wr_data        (lane_wr_data),
    .req_out_valid  (req_out_valid[3]),
    .req_out_ready  (req_out_ready[3]),
    .req_out_dest   (req_out_dest[3]),
    .req_out_data   (req_out_data[3]),
    .req_in_valid   (req_in_valid[3]),
    .req_in_ready   (req_in_ready[3]),
    .req_in_data    (req_in_data[3]),
    .rsp_out_valid  (rsp_out_valid[3]),
    .rsp_out_ready  (rsp_out_ready[3]),
    .rsp_out_dest   (rsp_out_dest[3]),
    .rsp_out_data   (rsp_out_data[3]),
    .rsp_in_valid   (rsp_in_valid[3]),
    .rsp_in_data    (rsp_in_data[3]),
    .tap_valid      (tap_valid[3]),
    .tap_ready      (tap_ready[3]),
    .tap_data       (tap_data[3]),
    .drain_valid    (drain_valid[3]),
    .drain_ready    (drain_ready[3]),
    .drain_data     (drain_data[3]),
    .stat_done      (stat_done[3]),
    .stat_drained   (stat_drained[3]),
    .stat_spare     (stat_spare[3])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[11:10] = 2'b00;

  // ASSERTIONS
  // Lane n owns the parent keys from split key n up to split key n+1. Lane 0 has no lower
  // bound and lane 3 no upper one, and a split key marked ABOVE lies above every parent key.
  function automatic logic owned_by(input int lane, input logic [83:0] split_keys, input logic [26:0] parent);
    logic [4:0][27:0] bounds;
    bounds = {1'b1, 27'd0, split_keys, 28'd0};
    owned_by = !bounds[lane][27] && bounds[lane][26:0] <= parent
            && (bounds[lane+1][27] || parent < bounds[lane+1][26:0]);
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_owner
    assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
      req_in_valid[lane] && req_in_ready[lane] |-> owned_by(lane, cfg_split_keys, req_in_data[lane][29:3]));
  end

endmodule
