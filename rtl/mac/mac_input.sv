// Input port: a plain register stage ahead of a queue, with ready kept by a count of held beats.
module mac_input #(
  parameter int WIDTH = 73,
  parameter int DEPTH = 3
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

  localparam int COUNT = $clog2(DEPTH + 1);

  logic             take;
  logic             pop;
  logic             captured_valid;
  logic [WIDTH-1:0] captured_data;
  logic [COUNT-1:0] held;          // beats taken and not yet popped
  logic [COUNT-1:0] held_taken;
  logic [COUNT-1:0] held_idle;
  logic             unused_queue_ready;

  assign take = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      captured_valid <= 1'b0;
    else
      captured_valid <= take;
  end

  always_ff @(posedge clk) begin
    captured_data <= in_data;
  end

  // READY
  // Ready counts the beat in the port register too, so a beat that is taken always
  // finds room in the queue one cycle later. Both outcomes are formed ahead, so the
  // valid pin only selects between them.
  assign held_taken = pop ? held : held + 1'b1;
  assign held_idle = pop ? held - 1'b1 : held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      in_ready <= 1'b0;
    end else if (take) begin
      held <= held_taken;
      in_ready <= held_taken < COUNT'(DEPTH);
    end else begin
      held <= held_idle;
      in_ready <= held_idle < COUNT'(DEPTH);
    end
  end

  // QUEUE
  sce_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (captured_valid),
    .in_ready  (unused_queue_ready),
    .in_data   (captured_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
