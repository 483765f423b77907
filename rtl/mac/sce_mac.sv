// Multiply array partition: weight banks, multiply-accumulate and requantization.
module sce_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        cfg_bank,
  input  logic        cfg_run,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [72:0] wr_data,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [72:0] tap_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [74:0] out_data
);

  logic         active_bank;
  logic         read_valid;
  logic [5:0]   read_row;
  logic [1:0]   write_pending;
  logic [255:0] read_data;

  logic        fetch_pair;
  logic        fetch_marker;
  logic        fetch_bias;
  logic        fetch_scale;
  logic [1:0]  fetch_lane;
  logic        fetch_tag;
  logic        fetch_half;
  logic [63:0] fetch_payload;

  logic        marker_valid;
  logic [2:0]  marker_set;
  logic        marker_last;
  logic [7:0]  marker_index;

  logic [2:0]  requant_set;
  logic [2:0]  requant_channel;
  logic [31:0] requant_value;
  logic        set_release;
  logic [2:0]  set_release_index;

  logic unused;

  // SCAN
  // The chains are stitched in layout.
  assign scan_out = 2'b00;
  assign unused = ^scan_in;

  // WEIGHT BANKS
  mac_weights u_weights (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .active_bank   (active_bank),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .write_pending (write_pending),
    .read_data     (read_data)
  );

  // ISSUE
  mac_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_bank          (cfg_bank),
    .cfg_run           (cfg_run),
    .tap_valid         (tap_valid),
    .tap_ready         (tap_ready),
    .tap_data          (tap_data),
    .write_pending     (write_pending),
    .set_release       (set_release),
    .set_release_index (set_release_index),
    .active_bank       (active_bank),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .fetch_pair        (fetch_pair),
    .fetch_marker      (fetch_marker),
    .fetch_bias        (fetch_bias),
    .fetch_scale       (fetch_scale),
    .fetch_lane        (fetch_lane),
    .fetch_tag         (fetch_tag),
    .fetch_half        (fetch_half),
    .fetch_payload     (fetch_payload)
  );

  // MULTIPLY AND ACCUMULATE
  mac_array u_array (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read_data       (read_data),
    .fetch_pair      (fetch_pair),
    .fetch_marker    (fetch_marker),
    .fetch_lane      (fetch_lane),
    .fetch_tag       (fetch_tag),
    .fetch_half      (fetch_half),
    .fetch_payload   (fetch_payload),
    .requant_set     (requant_set),
    .requant_channel (requant_channel),
    .requant_value   (requant_value),
    .marker_valid    (marker_valid),
    .marker_set      (marker_set),
    .marker_last     (marker_last),
    .marker_index    (marker_index)
  );

  // REQUANTIZATION
  mac_requant u_requant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_data         (read_data),
    .fetch_bias        (fetch_bias),
    .fetch_scale       (fetch_scale),
    .marker_valid      (marker_valid),
    .marker_set        (marker_set),
    .marker_last       (marker_last),
    .marker_index      (marker_index),
    .requant_set       (requant_set),
    .requant_channel   (requant_channel),
    .requant_value     (requant_value),
    .set_release       (set_release),
    .set_release_index (set_release_index),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data)
  );

endmodule
