// Load channel port whose pins meet flops directly, and which takes beats only of a block that may be read.
module sce_load_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [95:0] ld_data,
  input  logic        ld_valid,
  output logic        ready_reg,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [95:0] beat_data
);

  localparam int DEPTH = 4;
  localparam logic [7:0] KIND_TILE = 8'h01;
  localparam logic [7:0] KIND_WEIGHTS = 8'h02;
  localparam logic [10:0] WEIGHT_BEATS = 11'd224;

  typedef enum logic [1:0] {
    TAKE_HEADER,
    WAIT_START,
    TAKE_DATA
  } take_state_t;

  logic [95:0] pin_data;
  logic        pin_valid;
  logic        pin_ready;                     // ready as presented with pin_valid
  logic        push;
  logic        pop;
  logic        fifo_ready;
  logic [2:0]  held;
  logic [2:0]  promised;
  take_state_t take_state;
  logic [10:0] data_left;                     // data beats of the started block not yet pushed
  logic [10:0] block_length;
  logic        room;
  logic        take_next;

  // PIN REGISTERS
  // No reset here, so that nothing but the flop sits behind ld_valid and ld_data.
  always_ff @(posedge clk) begin
    pin_data <= ld_data;
    pin_valid <= ld_valid;
  end

  assign push = pin_valid && pin_ready;
  assign pop = beat_valid && beat_ready;

  // BLOCK LENGTH
  always_comb begin
    case (pin_data[95:88])
      KIND_TILE:    block_length = pin_data[10:0];
      KIND_WEIGHTS: block_length = WEIGHT_BEATS;
      default:      block_length = 11'd0;
    endcase
  end

  // BLOCK TRACKING
  // A header is taken only while ENABLE is set, and its data only once the loader has
  // started the block, which it shows by taking the header from the queue. A beat that
  // moves at an edge is seen a cycle later, so ready is promised only for beats that
  // stay inside what may be read, counting the one that may be moving.
  assign room = promised < 3'(DEPTH);

  always_comb begin
    take_next = 1'b0;
    case (take_state)
      TAKE_HEADER: take_next = enable && !ready_reg && !push;
      WAIT_START:  take_next = 1'b0;
      TAKE_DATA:   take_next = data_left > 11'(push) + 11'(ready_reg);
      default:     take_next = 1'b0;
    endcase
  end

  // READY FROM FREE ENTRIES
  // A beat moves one cycle after ready rises and is pushed a cycle later, so ready stays high
  // only while the FIFO has room for the beat in the pin register and two more.
  assign promised = held + 3'(push) + 3'(ready_reg);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
      held <= 3'd0;
      ready_reg <= 1'b0;
      take_state <= TAKE_HEADER;
      data_left <= 11'd0;
    end else begin
      pin_ready <= ready_reg;
      held <= held + 3'(push) - 3'(pop);
      ready_reg <= room && take_next;
      case (take_state)
        TAKE_HEADER: begin
          if (push)
            take_state <= WAIT_START;
          data_left <= block_length;
        end
        WAIT_START: begin
          if (pop && held == 3'd1)
            take_state <= (data_left == 11'd0) ? TAKE_HEADER : TAKE_DATA;
        end
        TAKE_DATA: begin
          data_left <= data_left - 11'(push);
          if (push && data_left == 11'd1)
            take_state <= TAKE_HEADER;
        end
        default: take_state <= TAKE_HEADER;
      endcase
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

  a_room_for_push: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> fifo_ready);

endmodule
