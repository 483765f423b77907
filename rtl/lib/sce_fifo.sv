// Synchronous FIFO with registered full and empty flags.
module sce_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic         full;
  logic         empty;
  logic         push;
  logic         pop;
  logic [PTR:0] count;
  logic [PTR:0] count_next;

  assign push = in_valid && !full;
  assign pop = out_ready && !empty;
  assign in_ready = !full;
  assign out_valid = !empty;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      full <= (count_next == (PTR+1)'(DEPTH));
      empty <= (count_next == '0);
    end
  end

  // STORAGE
  if (DEPTH == 1) begin : g_single
    logic [WIDTH-1:0] store;

    always_ff @(posedge clk) begin
      if (push)
        store <= in_data;
    end

    assign out_data = store;
  end else begin : g_ring
    logic [WIDTH-1:0] store [DEPTH];
    logic [PTR-1:0]   write_ptr;
    logic [PTR-1:0]   read_ptr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        if (push)
          write_ptr <= (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        if (pop)
          read_ptr <= (read_ptr == PTR'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        store[write_ptr] <= in_data;
    end

    // Below a power of two the pointer could name an entry that does not exist, so the
    // read picks only among the real entries.
    if (DEPTH == 2 ** PTR) begin : g_full_read
      assign out_data = store[read_ptr];
    end else begin : g_bounded_read
      always_comb begin
        out_data = store[0];
        for (int i = 1; i < DEPTH; i++) begin
          if (read_ptr == PTR'(i))
            out_data = store[i];
        end
      end
    end
  end

endmodule
