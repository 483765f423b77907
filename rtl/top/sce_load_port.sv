// Load channel port whose pins meet flops directly, with a ready promised from a count of free entries.
module sce_load_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] ld_data,
  input  logic        ld_valid,
  output logic        ready_reg,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [95:0] beat_data
);

  localparam int DEPTH = 4;

  logic [95:0] pin_data;
  logic        pin_valid;
  logic        pin_ready;                     // ready as presented with pin_valid
  logic        push;
  logic        pop;
  logic        fifo_ready;
  logic [2:0]  held;
  logic [2:0]  promised;

  // PIN REGISTERS
  // No reset here, so that nothing but the flop sits behind ld_valid and ld_data.
  always_ff @(posedge clk) begin
    pin_data <= ld_data;
    pin_valid <= ld_valid;
  end

  assign push = pin_valid && pin_ready;
  assign pop = beat_valid && beat_ready;

  // READY FROM FREE ENTRIES
  // A beat moves one cycle after ready rises and is pushed a cycle later, so ready stays high
  // only while the FIFO has room for the beat in the pin register and two more.
  assign promised = held + 3'(push) + 3'(ready_reg);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
      held <= 3'd0;
      ready_reg <= 1'b1;
    end else begin
      pin_ready <= ready_reg;
      held <= held + 3'(push) - 3'(pop);
      ready_reg <= promised < 3'(DEPTH);
    end
  end

  sce_fifo #(
    .WIDTH (96),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (fifo_ready),
    .in_data   (pin_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  a_room_for_push: assert property (@(posedge clk) disable iff (!rst_n) push |-> fifo_ready);

endmodule
