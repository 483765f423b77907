// Search lane partition: parent entries, neighbor search, gather and result drain.
module sce_lane #(
  parameter int SEARCH_CONTEXTS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [83:0] cfg_split_keys,
  input  logic        cfg_load,
  input  logic        cfg_run,
  input  logic        cfg_drain,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic        wr_pool,
  input  logic        wr_last,
  input  logic [94:0] wr_data,

  output logic        req_out_valid,
  input  logic        req_out_ready,
  output logic [1:0]  req_out_dest,
  output logic [35:0] req_out_data,
  input  logic        req_in_valid,
  output logic        req_in_ready,
  input  logic [37:0] req_in_data,

  output logic        rsp_out_valid,
  input  logic        rsp_out_ready,
  output logic [1:0]  rsp_out_dest,
  output logic [70:0] rsp_out_data,
  input  logic        rsp_in_valid,
  input  logic [70:0] rsp_in_data,

  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [70:0] tap_data,

  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [90:0] drain_data,

  output logic        stat_done,
  output logic        stat_drained,
  output logic        stat_spare
);

  localparam int CREDITS = 16;

  // CONFIGURATION REGISTERS
  logic        load_start;
  logic        run_start;
  logic        drain_start;
  logic [83:0] split_keys;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      run_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      load_start <= cfg_load;
      run_start <= cfg_run;
      drain_start <= cfg_drain;
    end
  end

  always_ff @(posedge clk) begin
    split_keys <= cfg_split_keys;
  end

  // Reserved for the key-bank parity flag; it must stay a register on a scan chain.
  (* keep *) logic spare_flag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_flag <= 1'b0;
    else
      spare_flag <= 1'b0;
  end

  assign stat_spare = spare_flag;

  // Chains are stitched in layout.
  assign scan_out = 2'b00;

  // WRITER
  logic        key_write;
  logic [7:0]  key_write_address;
  logic [63:0] key_write_data;
  logic        feature_write;
  logic [7:0]  feature_write_address;
  logic [63:0] feature_write_data;
  logic        pool_write;
  logic [7:0]  pool_address;
  logic [63:0] pool_data;
  logic        fence_write;
  logic [4:0]  fence_index;
  logic [26:0] fence_key;
  logic [8:0]  entry_count;
  logic        load_busy;

  lane_writer u_writer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .start                 (load_start),
    .wr_valid              (wr_valid),
    .wr_ready              (wr_ready),
    .wr_pool               (wr_pool),
    .wr_last               (wr_last),
    .wr_data               (wr_data),
    .key_write             (key_write),
    .key_write_address     (key_write_address),
    .key_write_data        (key_write_data),
    .feature_write         (feature_write),
    .feature_write_address (feature_write_address),
    .feature_write_data    (feature_write_data),
    .pool_write            (pool_write),
    .pool_address          (pool_address),
    .pool_data             (pool_data),
    .fence_write           (fence_write),
    .fence_index           (fence_index),
    .fence_key             (fence_key),
    .entry_count           (entry_count),
    .load_busy             (load_busy)
  );

  // ENTRY READS
  // The sequencer reads in the compute phase and the drain in the drain phase, so they
  // share the lowest-priority key-bank port.
  logic        aux_request;
  logic [7:0]  aux_address;
  logic        aux_grant;
  logic        aux_read_valid;
  logic [63:0] aux_read_data;
  logic        sequencer_request;
  logic [7:0]  sequencer_address;
  logic        result_request;
  logic [7:0]  result_address;

  assign aux_request = sequencer_request || result_request;
  assign aux_address = sequencer_request ? sequencer_address : result_address;

  // PROBE ENGINE
  logic        k0_enable;
  logic        k0_write;
  logic [7:0]  k0_address;
  logic [63:0] k0_write_data;
  logic [63:0] k0_read_data;
  logic        k1_enable;
  logic        k1_write;
  logic [7:0]  k1_address;
  logic [63:0] k1_write_data;
  logic [63:0] k1_read_data;
  logic        f0_enable;
  logic        f0_write;
  logic [7:0]  f0_address;
  logic [63:0] f0_write_data;
  logic [63:0] f0_read_data;

  lane_probe #(
    .SEARCH_CONTEXTS (SEARCH_CONTEXTS)
  ) u_probe (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .req_in_valid          (req_in_valid),
    .req_in_ready          (req_in_ready),
    .req_in_data           (req_in_data),
    .rsp_out_valid         (rsp_out_valid),
    .rsp_out_ready         (rsp_out_ready),
    .rsp_out_dest          (rsp_out_dest),
    .rsp_out_data          (rsp_out_data),
    .load_start            (load_start),
    .entry_count           (entry_count),
    .fence_write           (fence_write),
    .fence_index           (fence_index),
    .fence_key             (fence_key),
    .key_write             (key_write),
    .key_write_address     (key_write_address),
    .key_write_data        (key_write_data),
    .feature_write         (feature_write),
    .feature_write_address (feature_write_address),
    .feature_write_data    (feature_write_data),
    .aux_request           (aux_request),
    .aux_address           (aux_address),
    .aux_grant             (aux_grant),
    .aux_read_valid        (aux_read_valid),
    .aux_read_data         (aux_read_data),
    .k0_enable             (k0_enable),
    .k0_write              (k0_write),
    .k0_address            (k0_address),
    .k0_write_data         (k0_write_data),
    .k0_read_data          (k0_read_data),
    .k1_enable             (k1_enable),
    .k1_write              (k1_write),
    .k1_address            (k1_address),
    .k1_write_data         (k1_write_data),
    .k1_read_data          (k1_read_data),
    .f0_enable             (f0_enable),
    .f0_write              (f0_write),
    .f0_address            (f0_address),
    .f0_write_data         (f0_write_data),
    .f0_read_data          (f0_read_data)
  );

  // SEQUENCER AND GATHER
  logic [1:0] credit_return;
  logic       center_ended;
  logic       center_start;
  logic       center_tag;
  logic [7:0] center_entry;
  logic       local_miss;
  logic       local_miss_tag;
  logic       more_centers;
  logic       scan_done;
  logic       no_centers;

  lane_sequencer #(
    .CREDITS (CREDITS)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (run_start),
    .entry_count    (entry_count),
    .load_busy      (load_busy),
    .split_keys     (split_keys),
    .aux_request    (sequencer_request),
    .aux_address    (sequencer_address),
    .aux_grant      (aux_grant && sequencer_request),
    .aux_read_valid (aux_read_valid),
    .aux_read_data  (aux_read_data),
    .req_out_valid  (req_out_valid),
    .req_out_ready  (req_out_ready),
    .req_out_dest   (req_out_dest),
    .req_out_data   (req_out_data),
    .credit_return  (credit_return),
    .center_ended   (center_ended),
    .center_start   (center_start),
    .center_tag     (center_tag),
    .center_entry   (center_entry),
    .local_miss     (local_miss),
    .local_miss_tag (local_miss_tag),
    .more_centers   (more_centers),
    .scan_done      (scan_done),
    .no_centers     (no_centers)
  );

  lane_gather #(
    .CREDITS (CREDITS)
  ) u_gather (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (run_start),
    .rsp_in_valid   (rsp_in_valid),
    .rsp_in_data    (rsp_in_data),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_data       (tap_data),
    .center_start   (center_start),
    .center_tag     (center_tag),
    .center_entry   (center_entry),
    .local_miss     (local_miss),
    .local_miss_tag (local_miss_tag),
    .more_centers   (more_centers),
    .scan_done      (scan_done),
    .no_centers     (no_centers),
    .credit_return  (credit_return),
    .center_ended   (center_ended),
    .stat_done      (stat_done)
  );

  // RESULT DRAIN
  logic        f1_enable;
  logic        f1_write;
  logic [7:0]  f1_address;
  logic [63:0] f1_write_data;
  logic [63:0] f1_read_data;

  lane_result u_result (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (drain_start),
    .entry_count   (entry_count),
    .aux_request   (result_request),
    .aux_address   (result_address),
    .aux_grant     (aux_grant && !sequencer_request),
    .aux_read_data (aux_read_data),
    .pool_write    (pool_write),
    .pool_address  (pool_address),
    .pool_data     (pool_data),
    .f1_enable     (f1_enable),
    .f1_write      (f1_write),
    .f1_address    (f1_address),
    .f1_write_data (f1_write_data),
    .f1_read_data  (f1_read_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .stat_drained  (stat_drained)
  );

  // LANE MEMORIES
  sce_sram_256x64 u_k0 (
    .clk        (clk),
    .enable     (k0_enable),
    .write      (k0_write),
    .address    (k0_address),
    .write_data (k0_write_data),
    .read_data  (k0_read_data)
  );

  sce_sram_256x64 u_k1 (
    .clk        (clk),
    .enable     (k1_enable),
    .write      (k1_write),
    .address    (k1_address),
    .write_data (k1_write_data),
    .read_data  (k1_read_data)
  );

  sce_sram_256x64 u_f0 (
    .clk        (clk),
    .enable     (f0_enable),
    .write      (f0_write),
    .address    (f0_address),
    .write_data (f0_write_data),
    .read_data  (f0_read_data)
  );

  sce_sram_256x64 u_f1 (
    .clk        (clk),
    .enable     (f1_enable),
    .write      (f1_write),
    .address    (f1_address),
    .write_data (f1_write_data),
    .read_data  (f1_read_data)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sequencer_request && result_request));

endmodule
