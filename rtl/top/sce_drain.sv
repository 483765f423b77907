// Drain of the pooled results from lanes 0 to 3 and of the end beat onto the store channel.
module sce_drain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            reject,
  input  logic            order,
  input  logic [15:0]     sequence_number,
  output logic            tile_end,
  output logic [3:0]      cfg_drain,
  input  logic [3:0]      drain_valid,
  output logic [3:0]      drain_ready,
  input  logic [3:0][90:0] drain_data,
  input  logic [3:0]      stat_drained,
  output logic            st_valid,
  input  logic            st_ready,
  output logic [95:0]     st_data
);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_LANES,
    DRAIN_FLUSH,
    DRAIN_END,
    DRAIN_SENT
  } drain_state_t;

  drain_state_t state;

  logic [1:0]  lane;
  logic [3:0]  active;                        // one-hot lane being drained
  logic [3:0]  drained;
  logic [10:0] result_count;
  logic        fifo_ready;
  logic        result_valid;
  logic        result_pop;
  logic [90:0] result_data;
  logic        store_valid;
  logic        store_ready;
  logic [95:0] store_data;
  logic [95:0] result_beat;
  logic [95:0] end_beat;
  logic        end_offered;
  logic        ready_seen;

  // RESULT INPUT
  // Only the lane being drained gets a ready, so its beats alone enter the FIFO.
  assign drain_ready = active & {4{fifo_ready}};

  sce_fifo #(
    .WIDTH (91),
    .DEPTH (2)
  ) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  ((drain_valid & active) != 4'b0000),
    .in_ready  (fifo_ready),
    .in_data   (drain_data[lane]),
    .out_valid (result_valid),
    .out_ready (result_pop),
    .out_data  (result_data)
  );

  // BEATS
  assign result_beat = {2'b01, result_data[90:64], 3'b000, result_data[63:0]};
  assign end_beat = {2'b10, 46'd0, sequence_number, 14'd0, order, reject, 5'd0, result_count};

  assign result_pop = result_valid && store_ready && state != DRAIN_END;
  assign store_valid = result_valid || state == DRAIN_END;
  assign store_data = state == DRAIN_END ? end_beat : result_beat;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
      lane <= 2'd0;
      active <= 4'b0000;
      drained <= 4'b0000;
      cfg_drain <= 4'b0000;
      result_count <= 11'd0;
    end else begin
      cfg_drain <= 4'b0000;
      drained <= drained | stat_drained;
      if (result_pop)
        result_count <= result_count + 11'd1;
      case (state)
        DRAIN_IDLE: begin
          if (start) begin
            result_count <= 11'd0;
            drained <= 4'b0000;
            lane <= 2'd0;
            if (reject) begin
              state <= DRAIN_END;
            end else begin
              state <= DRAIN_LANES;
              active <= 4'b0001;
              cfg_drain <= 4'b0001;
            end
          end
        end
        DRAIN_LANES: begin
          if (drained[lane]) begin
            if (lane == 2'd3) begin
              state <= DRAIN_FLUSH;
              active <= 4'b0000;
            end else begin
              lane <= lane + 2'd1;
              active <= active << 1;
              cfg_drain <= active << 1;
            end
          end
        end
        DRAIN_FLUSH: begin
          if (!result_valid)
            state <= DRAIN_END;
        end
        DRAIN_END: begin
          if (store_ready)
            state <= DRAIN_SENT;
        end
        default: begin
          if (tile_end)
            state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // STORE PORT
  // st_ready drives only the load enables of the output registers. The end beat is seen to
  // have moved one cycle later, from a copy of the pin and of the beat that was offered.
  sce_skid #(
    .WIDTH (96)
  ) u_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (store_valid),
    .in_ready  (store_ready),
    .in_data   (store_data),
    .out_valid (st_valid),
    .out_ready (st_ready),
    .out_data  (st_data),
    .idle      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_offered <= 1'b0;
    else
      end_offered <= st_valid && st_data[95:94] == 2'b10;
  end

  always_ff @(posedge clk) begin
    ready_seen <= st_ready;
  end

  assign tile_end = state == DRAIN_SENT && end_offered && ready_seen;

endmodule
