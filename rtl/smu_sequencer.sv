module smu_sequencer
  import smu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // rows and register commands
  input  logic       ingest_valid,
  input  logic       enable,
  input  logic       enable_next,
  input  logic       flush_command,

  // configuration
  input  logic [7:0] active_height,
  input  logic [7:0] active_depth,
  input  logic [7:0] shadow_height,
  output logic       load_active,

  // slot of this cycle
  output logic       accept,
  output logic       issue,
  output logic [7:0] slot_row,
  output logic       slot_plane,
  output logic       slot_first_row,
  output logic       slot_last_row,
  output logic       slot_first_plane,
  output logic       slot_last_plane,
  output logic       slot_emit,

  // status and error events
  output logic       stream_active,
  output logic       flush_busy,
  output logic       pipe_busy,
  output logic       drop_disabled,
  output logic       drop_flush,
  output logic       flush_partial
);

  localparam int PIPE_COUNT_BITS = $clog2(PIPE_DEPTH + 1);

  // i1 valid
  logic valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= ingest_valid;
    end
  end

  // state, held as the fields of the next slot
  logic [7:0]                 row;
  logic                       parity;
  logic                       first_row;
  logic                       last_row;
  logic                       first_plane;
  logic                       last_plane;
  logic [7:0]                 tile_plane;
  logic                       emit;
  logic                       active;
  logic                       flushing;
  logic [PIPE_COUNT_BITS-1:0] pipe_count;

  // accept or drop
  assign accept = valid & enable & ~flush_busy;
  assign issue = accept | flushing;
  assign drop_disabled = valid & ~enable;
  assign drop_flush = valid & enable & flush_busy;

  // flush outcome
  // the write acts at the edge that also takes this cycle's row, so the
  // stream is judged as it stands after that row
  logic stream_after;
  logic plane_complete_after;
  logic flush_start;
  logic flush_end;
  logic to_start;

  assign stream_after = active | accept;
  assign plane_complete_after = accept ? last_row : first_row;
  assign flush_start = flush_command & ~flush_busy & stream_after & plane_complete_after;
  assign flush_partial = flush_command & ~flush_busy & stream_after & ~plane_complete_after;
  assign flush_end = flushing & last_row;
  assign to_start = ~enable_next | flush_partial | flush_end;

  // active copy load
  // A row in the output register has already taken its configuration, so
  // the copy may load in that row's cycle, the last of a complete flush.
  assign pipe_busy = pipe_count != '0;
  assign load_active = ~active & ~flushing & ~accept & (pipe_count <= PIPE_COUNT_BITS'(1));

  // next state
  logic [7:0]                 row_next;
  logic                       parity_next;
  logic                       first_row_next;
  logic                       last_row_next;
  logic                       first_plane_next;
  logic                       last_plane_next;
  logic [7:0]                 tile_plane_next;
  logic                       emit_next;
  logic                       active_next;
  logic                       flushing_next;
  logic [PIPE_COUNT_BITS-1:0] pipe_count_next;
  logic                       flush_busy_next;

  always_comb begin
    row_next = row;
    parity_next = parity;
    first_row_next = first_row;
    last_row_next = last_row;
    first_plane_next = first_plane;
    last_plane_next = last_plane;
    tile_plane_next = tile_plane;
    emit_next = emit;
    active_next = active;
    flushing_next = flushing;

    // row advance, for rows and flush rows alike
    if (issue) begin
      first_row_next = last_row;
      if (last_row) begin
        row_next = '0;
        last_row_next = active_height == '0;
        parity_next = ~parity;
      end else begin
        row_next = row + 8'd1;
        last_row_next = row + 8'd1 == active_height;
      end
    end

    // plane advance
    if (accept) begin
      active_next = 1'b1;
      if (last_row) begin
        emit_next = 1'b1;
        first_plane_next = tile_plane == '0;
        last_plane_next = tile_plane == active_depth;
        if (tile_plane == active_depth) begin
          tile_plane_next = '0;
        end else begin
          tile_plane_next = tile_plane + 8'd1;
        end
      end
    end

    // flush rows take z+1 from the boundary
    if (flush_start) begin
      flushing_next = 1'b1;
      last_plane_next = 1'b1;
    end

    // the plane flags are read only by emitting slots, so the start state
    // leaves them as they are
    if (to_start) begin
      row_next = '0;
      first_row_next = 1'b1;
      last_row_next = active_height == '0;
      tile_plane_next = '0;
      emit_next = 1'b0;
      active_next = 1'b0;
      flushing_next = 1'b0;
    end

    // the height can change only here, so the last-row flag follows the shadow
    if (load_active) begin
      last_row_next = shadow_height == '0;
    end
  end

  // pipeline occupancy
  always_comb begin
    if (issue) begin
      pipe_count_next = PIPE_COUNT_BITS'(PIPE_DEPTH);
    end else if (pipe_busy) begin
      pipe_count_next = pipe_count - 1'b1;
    end else begin
      pipe_count_next = '0;
    end
  end

  assign flush_busy_next = flush_start | (flush_busy & pipe_count_next != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      parity <= 1'b0;
      first_row <= 1'b1;
      last_row <= 1'b1;
      first_plane <= 1'b1;
      last_plane <= 1'b0;
      tile_plane <= '0;
      emit <= 1'b0;
      active <= 1'b0;
      flushing <= 1'b0;
      flush_busy <= 1'b0;
      pipe_count <= '0;
    end else begin
      row <= row_next;
      parity <= parity_next;
      first_row <= first_row_next;
      last_row <= last_row_next;
      first_plane <= first_plane_next;
      last_plane <= last_plane_next;
      tile_plane <= tile_plane_next;
      emit <= emit_next;
      active <= active_next;
      flushing <= flushing_next;
      flush_busy <= flush_busy_next;
      pipe_count <= pipe_count_next;
    end
  end

  assign slot_row = row;
  assign slot_plane = parity;
  assign slot_first_row = first_row;
  assign slot_last_row = last_row;
  assign slot_first_plane = first_plane;
  assign slot_last_plane = last_plane;
  assign slot_emit = emit;
  assign stream_active = active;

endmodule
