// Segment output with its FIFO, the output event record and the trailer.
module gnn_output #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // output record, loaded at the start of the fourth edge pass
  input  logic        record_load,
  input  logic [15:0] record_trigger,
  input  logic [9:0]  record_hits,
  input  logic [10:0] record_edges,
  input  logic [9:0]  record_layer_drops,
  input  logic [9:0]  record_overflow_drops,
  input  logic [2:0]  record_flags,
  input  logic [7:0]  record_threshold,
  output logic        record_busy,

  // segment candidates of the fourth edge pass
  input  logic        candidate_valid,
  input  logic [7:0]  candidate_score,
  input  logic [9:0]  candidate_src_id,
  input  logic [9:0]  candidate_dst_id,
  input  logic        event_end,
  output logic [1:0]  credit_return,

  // segment stream
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic        seg_last,
  output logic [31:0] seg_data,
  output logic [15:0] seg_trigger,

  // accepted trailer and the record it closes
  output logic        event_done,
  output logic [15:0] last_trigger,
  output logic [10:0] last_segments,
  output logic [9:0]  last_hits,
  output logic [10:0] last_edges,
  output logic [9:0]  last_layer_drops,
  output logic [9:0]  last_overflow_drops,
  output logic [2:0]  last_flags
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // OUTPUT RECORD
  logic [15:0] trigger_q;
  logic [9:0]  hits_q;
  logic [10:0] edges_q;
  logic [9:0]  layer_drops_q;
  logic [9:0]  overflow_drops_q;
  logic [2:0]  flags_q;
  logic [7:0]  threshold_q;
  logic [10:0] segments_q;
  logic        busy_q;
  logic        trailer_pending_q;
  logic        trailer_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_q <= '0;
      hits_q <= '0;
      edges_q <= '0;
      layer_drops_q <= '0;
      overflow_drops_q <= '0;
      flags_q <= '0;
      threshold_q <= '0;
    end else if (record_load) begin
      trigger_q <= record_trigger;
      hits_q <= record_hits;
      edges_q <= record_edges;
      layer_drops_q <= record_layer_drops;
      overflow_drops_q <= record_overflow_drops;
      flags_q <= record_flags;
      threshold_q <= record_threshold;
    end
  end

  // SEGMENT SELECTION
  logic        keep;
  logic        push_segment;
  logic        push_trailer;
  logic        push;
  logic [32:0] push_word;
  logic [POINTER_BITS:0] count_q;

  assign keep = $signed(candidate_score) > $signed(threshold_q);
  assign push_segment = candidate_valid && keep;
  assign push_trailer = trailer_pending_q && !candidate_valid && count_q != (POINTER_BITS+1)'(DEPTH);
  assign push = push_segment || push_trailer;

  always_comb begin
    if (push_trailer) begin
      push_word = {1'b1, 2'b10, 6'd0, flags_q[2], flags_q[1], flags_q[0], hits_q, segments_q};
    end else begin
      push_word = {1'b0, 2'b01, 2'b00, candidate_score, candidate_dst_id, candidate_src_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments_q <= '0;
      busy_q <= 1'b0;
      trailer_pending_q <= 1'b0;
      trailer_taken_q <= 1'b0;
    end else begin
      if (record_load) begin
        segments_q <= '0;
      end else if (push_segment) begin
        segments_q <= segments_q + 11'd1;
      end
      if (record_load) begin
        busy_q <= 1'b1;
      end else if (seg_valid && seg_last && seg_ready) begin
        busy_q <= 1'b0;
      end
      if (event_end) begin
        trailer_pending_q <= 1'b1;
      end else if (push_trailer) begin
        trailer_pending_q <= 1'b0;
      end
      trailer_taken_q <= seg_valid && seg_last && seg_ready;
    end
  end

  // FIFO
  logic [32:0]             fifo_q [DEPTH];
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic                    advance;
  logic                    pop;
  logic [32:0]             head;

  assign head = fifo_q[read_q];
  assign advance = !seg_valid || seg_ready;
  assign pop = advance && count_q != '0;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[write_q] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + POINTER_BITS'(push);
      read_q <= read_q + POINTER_BITS'(pop);
      count_q <= count_q + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // Every candidate held an entry from its issue. A dropped one frees it at
  // once and a kept one when it leaves the FIFO. The trailer held none.
  assign credit_return = 2'(candidate_valid && !keep) + 2'(pop && !head[32]);

  // OUTPUT REGISTER
  // The port's ready only enables this register and the FIFO read, so the
  // input lands in registers with no logic beyond the enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_last <= 1'b0;
    end else if (advance) begin
      seg_valid <= count_q != '0;
      seg_last <= head[32] && count_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      seg_data <= head[31:0];
    end
  end

  assign seg_trigger = trigger_q;
  assign record_busy = busy_q;

  // CLOSED RECORD
  assign event_done = trailer_taken_q;
  assign last_trigger = trigger_q;
  assign last_segments = segments_q;
  assign last_hits = hits_q;
  assign last_edges = edges_q;
  assign last_layer_drops = layer_drops_q;
  assign last_overflow_drops = overflow_drops_q;
  assign last_flags = flags_q;

endmodule
