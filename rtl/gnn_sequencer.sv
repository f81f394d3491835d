// Event sequencer of the array: sort, edge build, four iterations and the output hand-over.
module gnn_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // ingest
  input  logic         frame_ready,
  output logic         frame_take,
  input  logic [15:0]  ingest_trigger,
  input  logic [9:0]   ingest_hits,
  input  logic [9:0]   ingest_layer_drops,
  input  logic [9:0]   ingest_overflow_drops,
  output logic         banks_free,

  // configuration, taken at the start of each sort
  input  logic [7:0]   threshold,
  input  logic [53:0]  win_dphi_in,
  input  logic [62:0]  win_dz_in,
  output logic [53:0]  win_dphi,
  output logic [62:0]  win_dz,

  // sort and edge build
  output logic         sort_start,
  output logic [9:0]   sort_hits,
  input  logic         sort_done,
  output logic         build_start,
  input  logic         build_done,
  input  logic [10:0]  build_edges,
  input  logic         build_overflow,

  // weight load
  output logic         wmem_en,
  output logic [5:0]   wmem_addr,
  output logic [2:0]   load_row,

  // passes
  output logic         pass_start,
  output logic         pass_edge,
  output logic [1:0]   pass_iteration,
  output logic [10:0]  pass_count,
  input  logic         issue_active,
  input  logic         item_issued,
  input  logic         item_done,
  input  logic         pipeline_busy,
  output logic         node_mode,
  output logic         scatter_mode,
  output logic         output_mode,

  // output record
  input  logic         output_busy,
  output logic         record_load,
  output logic [15:0]  record_trigger,
  output logic [9:0]   record_hits,
  output logic [10:0]  record_edges,
  output logic [9:0]   record_layer_drops,
  output logic [9:0]   record_overflow_drops,
  output logic [2:0]   record_flags,
  output logic [7:0]   record_threshold,
  output logic         event_end,

  output logic         array_busy
);

  typedef enum logic [2:0] {
    IDLE,
    SORT,
    BUILD,
    WAIT_OUTPUT,
    LOAD,
    PASS,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        edge_q;
  logic [1:0]  iteration_q;
  logic [1:0]  step_q;
  logic [4:0]  inflight_q;
  logic        edge_overflow_q;
  logic [2:0]  read_row_q;
  logic [2:0]  load_row_q;
  logic        frame_take_q;
  logic        sort_start_q;
  logic        build_start_q;
  logic        record_load_q;
  logic        event_end_q;
  logic        banks_free_q;

  // ARRAY RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_trigger <= '0;
      record_hits <= '0;
      record_layer_drops <= '0;
      record_overflow_drops <= '0;
      record_threshold <= '0;
      record_edges <= '0;
      edge_overflow_q <= 1'b0;
      win_dphi <= '0;
      win_dz <= '0;
    end else begin
      if (state_q == IDLE && frame_ready) begin
        record_trigger <= ingest_trigger;
        record_hits <= ingest_hits;
        record_layer_drops <= ingest_layer_drops;
        record_overflow_drops <= ingest_overflow_drops;
        record_threshold <= threshold;
        win_dphi <= win_dphi_in;
        win_dz <= win_dz_in;
      end
      if (state_q == BUILD && build_done) begin
        record_edges <= build_edges;
        edge_overflow_q <= build_overflow;
      end
    end
  end

  assign record_flags = {record_layer_drops != '0, edge_overflow_q, record_overflow_drops != '0};
  assign sort_hits = record_hits;

  // STATE
  logic pass_done;
  logic drained;
  logic last_pass;

  assign pass_done = !issue_active;
  assign drained = inflight_q == '0 && !pipeline_busy;
  assign last_pass = edge_q && iteration_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      edge_q <= 1'b0;
      iteration_q <= '0;
      step_q <= '0;
      frame_take_q <= 1'b0;
      sort_start_q <= 1'b0;
      build_start_q <= 1'b0;
      record_load_q <= 1'b0;
      event_end_q <= 1'b0;
      banks_free_q <= 1'b1;
    end else begin
      frame_take_q <= 1'b0;
      sort_start_q <= 1'b0;
      build_start_q <= 1'b0;
      record_load_q <= 1'b0;
      event_end_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (frame_ready) begin
            state_q <= SORT;
            frame_take_q <= 1'b1;
            sort_start_q <= 1'b1;
            banks_free_q <= 1'b0;
          end
        end
        SORT: begin
          if (sort_done) begin
            state_q <= BUILD;
            build_start_q <= 1'b1;
          end
        end
        BUILD: begin
          if (build_done) begin
            state_q <= LOAD;
            edge_q <= 1'b0;
            iteration_q <= '0;
            step_q <= '0;
          end
        end
        WAIT_OUTPUT: begin
          if (!output_busy) begin
            state_q <= LOAD;
            step_q <= '0;
            record_load_q <= 1'b1;
            banks_free_q <= 1'b1;
          end
        end
        LOAD: begin
          step_q <= step_q + 2'd1;
          if (step_q == 2'd2) begin
            state_q <= PASS;
          end
        end
        PASS: begin
          if (pass_done) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            step_q <= '0;
            if (!edge_q) begin
              edge_q <= 1'b1;
              state_q <= iteration_q == 2'd3 ? WAIT_OUTPUT : LOAD;
            end else if (!last_pass) begin
              edge_q <= 1'b0;
              iteration_q <= iteration_q + 2'd1;
              state_q <= LOAD;
            end else begin
              edge_q <= 1'b0;
              iteration_q <= '0;
              state_q <= IDLE;
              event_end_q <= 1'b1;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // WEIGHT LOAD
  // Rows are read in the three steps of a load. The memory returns each row
  // one cycle after its read, where the matching cache row takes it. The pass
  // starts with the last read because its first operands reach the array
  // seven cycles after the first issue, when all three rows have landed.
  logic [5:0] base_row;

  assign base_row = 6'(6 * iteration_q) + (edge_q ? 6'd3 : 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row_q <= '0;
      load_row_q <= '0;
    end else begin
      read_row_q <= '0;
      if (state_q == LOAD) begin
        read_row_q <= 3'(1) << step_q;
      end
      load_row_q <= read_row_q;
    end
  end

  always_ff @(posedge clk) begin
    wmem_addr <= base_row + 6'(step_q);
  end

  assign wmem_en = |read_row_q;
  assign load_row = load_row_q;

  // ITEMS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_q + 5'(item_issued) - 5'(item_done);
    end
  end

  // OUTPUTS
  assign frame_take = frame_take_q;
  assign sort_start = sort_start_q;
  assign build_start = build_start_q;
  assign record_load = record_load_q;
  assign event_end = event_end_q;
  assign banks_free = banks_free_q;
  assign pass_start = state_q == LOAD && step_q == 2'd2;
  assign pass_edge = edge_q;
  assign pass_iteration = iteration_q;
  assign pass_count = edge_q ? record_edges : 11'(record_hits);
  assign node_mode = !edge_q;
  assign scatter_mode = edge_q && iteration_q != 2'd3;
  assign output_mode = last_pass;
  assign array_busy = state_q != IDLE;

endmodule
