// Tap queue, weight row reads for pairs and configuration, and end marker admission.
module mac_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_bank,
  input  logic        cfg_run,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [72:0] tap_data,
  input  logic [1:0]  write_pending,
  input  logic        set_release,       // the requantizer reads the first channel of a set
  input  logic [2:0]  set_release_index,
  output logic        active_bank,
  output logic        read_valid,
  output logic [5:0]  read_row,
  output logic        fetch_pair,
  output logic        fetch_marker,
  output logic        fetch_bias,
  output logic        fetch_scale,
  output logic [1:0]  fetch_lane,
  output logic        fetch_tag,
  output logic        fetch_half,
  output logic [63:0] fetch_payload
);

  logic run_pulse;
  logic run_bank;

  logic        head_valid;
  logic        head_pop;
  logic [72:0] head;
  logic [1:0]  head_lane;
  logic        head_marker;
  logic        head_tag;
  logic [4:0]  head_tap;
  logic [63:0] head_payload;

  logic config_pending;
  logic config_step;
  logic config_ready;
  logic config_go;

  logic       half;
  logic       pair_go;
  logic       marker_go;
  logic [2:0] head_set;
  logic [7:0] waiting;            // sets with a marker issued and no channel read yet

  logic        issue_pair;
  logic        issue_marker;
  logic        issue_bias;
  logic        issue_scale;
  logic [1:0]  issue_lane;
  logic        issue_tag;
  logic        issue_half;
  logic [63:0] issue_payload;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_pulse <= 1'b0;
    else
      run_pulse <= cfg_run;
  end

  always_ff @(posedge clk) begin
    run_bank <= cfg_bank;
  end

  // TAP PORT
  mac_input #(
    .WIDTH (73),
    .DEPTH (3)
  ) u_tap_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tap_valid),
    .in_ready  (tap_ready),
    .in_data   (tap_data),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  assign head_lane = head[72:71];
  assign head_marker = head[70];
  assign head_tag = head[69];
  assign head_tap = head[68:64];
  assign head_payload = head[63:0];

  // CONFIGURATION READS
  // Rows 54 and 55 are read once the bank has no queued load beat, so the last row of
  // a weights block that has just moved is written before it is read.
  assign config_go = config_pending && !write_pending[active_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      config_pending <= 1'b0;
      config_step <= 1'b0;
      config_ready <= 1'b0;
    end else if (run_pulse) begin
      active_bank <= run_bank;
      config_pending <= 1'b1;
      config_step <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      if (config_go) begin
        config_step <= 1'b1;
        if (config_step)
          config_pending <= 1'b0;
      end
      if (fetch_scale)
        config_ready <= 1'b1;
    end
  end

  // ISSUE
  // A pair takes two cycles, one for each weight row. Neither a pair nor a marker of a
  // set issues while the set waits for the requantizer, which reads it in place.
  assign head_set = {head_lane, head_tag};
  assign pair_go = head_valid && !head_marker && config_ready && !waiting[head_set];
  assign marker_go = head_valid && head_marker && config_ready && !waiting[head_set];
  assign head_pop = marker_go || (pair_go && half);

  always_ff @(posedge clk) begin
    if (!rst_n)
      half <= 1'b0;
    else if (pair_go)
      half <= !half;
  end

  // WAITING SETS
  // A set is released in the cycle that its channel 0 is read. A pair issued in the
  // next cycle writes the first half three cycles after channel 3 is read, and the
  // second half at the edge that reads channel 7, which still sees the old value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      if (set_release)
        waiting[set_release_index] <= 1'b0;
      if (marker_go)
        waiting[head_set] <= 1'b1;
    end
  end

  assign read_valid = pair_go || config_go;
  assign read_row = config_go ? {5'd27, config_step} : {head_tap, half};

  // ISSUE AND FETCH STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pair <= 1'b0;
      issue_marker <= 1'b0;
      issue_bias <= 1'b0;
      issue_scale <= 1'b0;
      fetch_pair <= 1'b0;
      fetch_marker <= 1'b0;
      fetch_bias <= 1'b0;
      fetch_scale <= 1'b0;
    end else begin
      issue_pair <= pair_go;
      issue_marker <= marker_go;
      issue_bias <= config_go && !config_step;
      issue_scale <= config_go && config_step;
      fetch_pair <= issue_pair;
      fetch_marker <= issue_marker;
      fetch_bias <= issue_bias;
      fetch_scale <= issue_scale;
    end
  end

  always_ff @(posedge clk) begin
    issue_lane <= head_lane;
    issue_tag <= head_tag;
    issue_half <= half;
    issue_payload <= head_payload;
    fetch_lane <= issue_lane;
    fetch_tag <= issue_tag;
    fetch_half <= issue_half;
    fetch_payload <= issue_payload;
  end

endmodule
