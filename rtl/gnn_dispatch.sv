// Routing of each requantized item to the node write-back, the scatter lanes or the output.
module gnn_dispatch #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        node_mode,
  input  logic        scatter_mode,
  input  logic        output_mode,

  // item record from the gather
  input  logic        meta_valid,
  input  logic [8:0]  meta_src_rank,
  input  logic [8:0]  meta_dst_rank,
  input  logic [9:0]  meta_src_id,
  input  logic [9:0]  meta_dst_id,

  // requantized outputs
  input  logic        out_valid,
  input  logic [31:0] out_data,

  // node state write-back
  output logic        node_wr_valid,
  output logic [8:0]  node_wr_rank,
  output logic [31:0] node_wr_state,

  // message to the scatter lanes
  output logic        msg_valid,
  output logic [8:0]  msg_src_rank,
  output logic [8:0]  msg_dst_rank,
  output logic [31:0] msg_data,

  // segment candidate
  output logic        candidate_valid,
  output logic [7:0]  candidate_score,
  output logic [9:0]  candidate_src_id,
  output logic [9:0]  candidate_dst_id,

  output logic        item_done,
  output logic        busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [8:0] src_rank;
    logic [8:0] dst_rank;
    logic [9:0] src_id;
    logic [9:0] dst_id;
  } meta_t;

  // ITEM RECORDS
  // Records and results both leave in item order, so a plain FIFO pairs them.
  meta_t                   records_q [DEPTH];
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS:0]   count_q;
  meta_t                   head;

  assign head = records_q[read_q];

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      records_q[write_q] <= '{src_rank: meta_src_rank, dst_rank: meta_dst_rank,
                              src_id: meta_src_id, dst_id: meta_dst_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + POINTER_BITS'(meta_valid);
      read_q <= read_q + POINTER_BITS'(out_valid);
      count_q <= count_q + (POINTER_BITS+1)'(meta_valid) - (POINTER_BITS+1)'(out_valid);
    end
  end

  // ROUTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_wr_valid <= 1'b0;
      msg_valid <= 1'b0;
      candidate_valid <= 1'b0;
      item_done <= 1'b0;
    end else begin
      node_wr_valid <= out_valid && node_mode;
      msg_valid <= out_valid && scatter_mode;
      candidate_valid <= out_valid && output_mode;
      item_done <= out_valid;
    end
  end

  meta_t       record_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    record_q <= head;
    data_q <= out_data;
  end

  assign node_wr_rank = record_q.src_rank;
  assign node_wr_state = data_q;
  assign msg_src_rank = record_q.src_rank;
  assign msg_dst_rank = record_q.dst_rank;
  assign msg_data = data_q;
  assign candidate_score = data_q[7:0];
  assign candidate_src_id = record_q.src_id;
  assign candidate_dst_id = record_q.dst_id;

  assign busy = count_q != '0 || node_wr_valid || msg_valid || candidate_valid;

`ifndef SYNTHESIS
  // Checks start with the first reset, because the state before it is arbitrary.
  logic checked_q;

  initial begin
    checked_q = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checked_q <= 1'b1;
    end
    if (checked_q && rst_n && out_valid && count_q == '0) begin
      $error("dispatch result without an item record");
    end
    if (checked_q && rst_n && meta_valid && !out_valid && count_q == (POINTER_BITS+1)'(DEPTH)) begin
      $error("dispatch item records overflow");
    end
  end
`endif

endmodule
