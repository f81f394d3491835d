// Scatter lane that adds messages into the four sums of one accumulator bank.
module gnn_scatter_lane #(
  parameter int LANE = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // message broadcast, one edge a cycle
  input  logic        msg_valid,
  input  logic [8:0]  msg_src_rank,
  input  logic [8:0]  msg_dst_rank,
  input  logic [31:0] msg_data,
  output logic        taken,
  output logic        busy,

  // other users of the bank, never active together with the lane
  input  logic        ext_rd_en,
  input  logic [5:0]  ext_rd_addr,
  input  logic        ext_wr_en,
  input  logic [5:0]  ext_wr_addr,
  input  logic [63:0] ext_wr_data,

  // accumulator bank
  output logic        bank_rd_en,
  output logic [5:0]  bank_rd_addr,
  input  logic [63:0] bank_rd_data,
  output logic        bank_wr_en,
  output logic [5:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // Messages follow ReLU, so every byte is 0 to 127 and seven bits are kept.
  typedef struct packed {
    logic [5:0]  addr;
    logic [27:0] message;
  } entry_t;

  function automatic logic [27:0] compact(input logic [31:0] data);
    for (int k = 0; k < 4; k++) begin
      compact[7*k +: 7] = data[8*k +: 7];
    end
  endfunction

  // QUEUE
  entry_t                  queue_q [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    push_src;
  logic                    push_dst;
  logic                    pop;
  entry_t                  src_entry;
  entry_t                  dst_entry;
  entry_t                  head;

  assign push_src = msg_valid && msg_src_rank[2:0] == 3'(LANE);
  assign push_dst = msg_valid && msg_dst_rank[2:0] == 3'(LANE);
  assign src_entry = '{addr: msg_src_rank[8:3], message: compact(msg_data)};
  assign dst_entry = '{addr: msg_dst_rank[8:3], message: compact(msg_data)};
  assign head = queue_q[read_q];
  assign pop = count_q != '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((push_src || push_dst) && POINTER_BITS'(i) == write_q) begin
        queue_q[i] <= push_src ? src_entry : dst_entry;
      end else if (push_src && push_dst && POINTER_BITS'(i) == POINTER_BITS'(write_q + 1'b1)) begin
        queue_q[i] <= dst_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + POINTER_BITS'(push_src) + POINTER_BITS'(push_dst);
      read_q <= read_q + POINTER_BITS'(pop);
      count_q <= count_q + COUNT_BITS'(push_src) + COUNT_BITS'(push_dst) - COUNT_BITS'(pop);
    end
  end

  assign taken = pop;

  // READ, ADD, WRITE
  // The read issued for a message returns its data in the next cycle, and the
  // sum is written at the edge after. That write lands at the same edge as the
  // next read, which then returns the old word, so the last sum is forwarded.
  logic        stage_valid_q;
  logic [5:0]  stage_addr_q;
  logic [27:0] stage_message_q;
  logic        forward_valid_q;
  logic [5:0]  forward_addr_q;
  logic [63:0] forward_data_q;
  logic [63:0] base;
  logic [63:0] sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      forward_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= pop;
      forward_valid_q <= stage_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_addr_q <= head.addr;
    stage_message_q <= head.message;
    forward_addr_q <= stage_addr_q;
    forward_data_q <= sum;
  end

  assign base = (forward_valid_q && forward_addr_q == stage_addr_q) ? forward_data_q : bank_rd_data;

  // Messages are never negative, so only the positive limit can be reached.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [16:0] total;
      total = {base[16*k+15], base[16*k +: 16]} + {10'd0, stage_message_q[7*k +: 7]};
      if (total[16:15] == 2'b01) begin
        sum[16*k +: 16] = 16'h7fff;
      end else begin
        sum[16*k +: 16] = total[15:0];
      end
    end
  end

  assign busy = pop || stage_valid_q;

  // BANK PORT
  assign bank_rd_en = pop || ext_rd_en;
  assign bank_rd_addr = pop ? head.addr : ext_rd_addr;
  assign bank_wr_en = stage_valid_q || ext_wr_en;
  assign bank_wr_addr = stage_valid_q ? stage_addr_q : ext_wr_addr;
  assign bank_wr_data = stage_valid_q ? sum : ext_wr_data;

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
    if (checked_q && rst_n && ((pop && ext_rd_en) || (stage_valid_q && ext_wr_en))) begin
      $error("scatter lane %0d collides with another bank user", LANE);
    end
  end
`endif

endmodule
