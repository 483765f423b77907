// Weight banks, with the row assembly of the load beats and the macro port registers.
module mac_weights (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [72:0]  wr_data,
  input  logic         active_bank,
  input  logic         read_valid,
  input  logic [5:0]   read_row,
  output logic [1:0]   write_pending,   // a beat for the bank waits in the queue
  output logic [255:0] read_data
);

  logic        beat_valid;
  logic [72:0] beat;
  logic        beat_bank;
  logic [5:0]  beat_row;
  logic [1:0]  beat_quarter;
  logic [63:0] beat_data;

  logic [255:0] row_data;

  logic [1:0]   port_enable;
  logic [1:0]   port_write;
  logic [5:0]   port_address [2];
  logic [255:0] bank_data [2];

  // BEAT PORT
  mac_input #(
    .WIDTH (73),
    .DEPTH (3)
  ) u_beat_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   (wr_data),
    .out_valid (beat_valid),
    .out_ready (1'b1),
    .out_data  (beat)
  );

  assign beat_bank = beat[72];
  assign beat_row = beat[71:66];
  assign beat_quarter = beat[65:64];
  assign beat_data = beat[63:0];

  assign write_pending[0] = beat_valid && !beat_bank;
  assign write_pending[1] = beat_valid && beat_bank;

  // ROW ASSEMBLY
  // The macro has no write mask, so the row is written once, in the cycle after its
  // last quarter arrives. The next row's first quarter may replace quarter 0 at the
  // edge of that write, so the write data pins need their hold time met in layout.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (beat_valid && beat_quarter == 2'(q))
        row_data[64*q +: 64] <= beat_data;
    end
  end

  // MACRO PORTS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = beat_valid && beat_quarter == 2'd3 && beat_bank == 1'(b);
    assign read_hit = read_valid && active_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_enable[b] <= 1'b0;
        port_write[b] <= 1'b0;
      end else begin
        port_enable[b] <= write_hit || read_hit;
        port_write[b] <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit)
        port_address[b] <= beat_row;
      else if (read_hit)
        port_address[b] <= read_row;
    end

    sce_sram_64x256 u_bank (
      .clk        (clk),
      .enable     (port_enable[b]),
      .write      (port_write[b]),
      .address    (port_address[b]),
      .write_data (row_data),
      .read_data  (bank_data[b])
    );
  end

  assign read_data = active_bank ? bank_data[1] : bank_data[0];

endmodule
