// Gather with a fixed five-cycle schedule from node bank read to the MAC operand register.
module gnn_gather #(
  parameter int MACS = 32,
  parameter int QUEUE_DEPTH = 8,
  parameter int OUT_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // pass control
  input  logic                   pass_start,
  input  logic                   pass_edge,
  input  logic [1:0]             pass_iteration,
  input  logic [10:0]            pass_count,
  output logic                   issue_active,
  output logic                   item_issued,

  // credits
  input  logic [7:0]             lane_taken,
  input  logic [1:0]             out_return,

  // node banks
  output logic [7:0]             node_rd_en,
  output logic [47:0]            node_rd_addr,
  input  logic [511:0]           node_rd_data,

  // accumulator banks, read and cleared together in a node pass
  output logic [7:0]             acc_rd_en,
  output logic [47:0]            acc_rd_addr,
  output logic [7:0]             acc_clear_en,
  input  logic [511:0]           acc_rd_data,

  // edge banks
  output logic [3:0]             edge_rd_en,
  output logic [31:0]            edge_rd_addr,
  input  logic [135:0]           edge_rd_data,

  // MAC operand register
  output logic [MACS*2-1:0]      operand,
  output logic [3:0]             operand_phase,
  output logic [3:0]             operand_phase_next,
  output logic                   operand_a_valid,

  // item record, one per item in item order
  output logic                   meta_valid,
  output logic [8:0]             meta_src_rank,
  output logic [8:0]             meta_dst_rank,
  output logic [9:0]             meta_src_id,
  output logic [9:0]             meta_dst_id
);

  localparam int COLUMNS = MACS / 4;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int OUT_CREDIT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int EDGE_QUEUE = 4;
  // Cycles from the issue decision to the load of the operand register: one
  // to the read request register, one to the macro edge, five to the operands.
  localparam int AHEAD = 7;
  localparam logic [3:0] STEP = 4'(COLUMNS % 16);
  localparam logic [3:0] AHEAD_STEP = 4'((AHEAD * COLUMNS) % 16);

  // Item control that travels with the reads
  typedef struct packed {
    logic       valid;
    logic [2:0] src_bank;
    logic [2:0] dst_bank;
    logic       src_early;     // source word came from an earlier read
    logic       early_valid;   // this cycle carries an early source read
    logic [2:0] early_bank;
    logic [7:0] dphi;
    logic [7:0] dz;
    logic [8:0] src_rank;
    logic [8:0] dst_rank;
  } control_t;

  // Edge word layout, source rank in the low bits
  typedef struct packed {
    logic [7:0] dz;
    logic [7:0] dphi;
    logic [8:0] dst;
    logic [8:0] src;
  } edge_t;

  function automatic logic slot_starts(input logic [3:0] phase);
    slot_starts = (phase == 4'd0) || (5'(phase) + 5'(COLUMNS) > 5'd16);
  endfunction

  function automatic logic [7:0] aggregate(input logic [15:0] sum);
    if (sum[15:9] == {7{sum[15]}}) begin
      aggregate = sum[9:2];
    end else begin
      aggregate = sum[15] ? 8'h80 : 8'h7f;
    end
  endfunction

  // PASS STATE
  logic        active_q;
  logic        edge_mode_q;
  logic        first_node_pass_q;
  logic        scatter_q;
  logic        output_q;
  logic [10:0] count_q;
  logic [10:0] issued_q;
  logic [10:0] fetched_q;

  // STREAM PHASE
  // The phase counts operand positions modulo 16 and runs freely, so slot
  // starts are known any number of cycles ahead. Phase bits that the column
  // count can never set are tied to zero.
  localparam int ZERO_BITS = (COLUMNS % 8 == 0) ? 3 : (COLUMNS % 4 == 0) ? 2 : (COLUMNS % 2 == 0) ? 1 : 0;
  logic [3:0] phase_q;
  logic [3:0] phase_next;
  logic [3:0] phase_ahead;
  logic       slot_ahead;

  assign phase_next = phase_q + STEP;
  assign phase_ahead = phase_q + AHEAD_STEP;
  assign slot_ahead = slot_starts(phase_ahead);

  logic [3-ZERO_BITS:0] phase_count_q;

  generate
    if (ZERO_BITS > 0) begin : gen_phase_low
      assign phase_q = {phase_count_q, ZERO_BITS'(0)};
    end else begin : gen_phase_full
      assign phase_q = phase_count_q;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_count_q <= '0;
    end else begin
      phase_count_q <= phase_next[3:ZERO_BITS];
    end
  end

  // EDGE FETCH
  edge_t      edge_queue_q [EDGE_QUEUE];
  logic [2:0] edge_count_q;
  logic [3:0] fetch_rd_en_q;
  logic [7:0] fetch_rd_addr_q;
  logic [1:0] fetch_bank_q;
  logic       fetch_macro_q;
  logic [1:0] fetch_macro_bank_q;
  logic       fetch;
  logic [2:0] fetch_pending;
  logic       pop;
  logic       push;
  edge_t      fetched_edge;

  assign fetch_pending = 3'(|fetch_rd_en_q) + 3'(fetch_macro_q);
  assign fetch = active_q && edge_mode_q && (fetched_q != count_q)
                 && (edge_count_q + fetch_pending < 3'(EDGE_QUEUE));
  assign push = fetch_macro_q;
  assign fetched_edge = edge_t'(edge_rd_data[34*fetch_macro_bank_q +: 34]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rd_en_q <= '0;
      fetch_macro_q <= 1'b0;
    end else begin
      fetch_rd_en_q <= fetch ? 4'(1) << fetched_q[1:0] : 4'd0;
      fetch_macro_q <= |fetch_rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_rd_addr_q <= fetched_q[9:2];
    fetch_bank_q <= fetched_q[1:0];
    fetch_macro_bank_q <= fetch_bank_q;
  end

  assign edge_rd_en = fetch_rd_en_q;
  assign edge_rd_addr = {4{fetch_rd_addr_q}};

  // The queue shifts towards entry 0, which is the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_count_q <= '0;
    end else begin
      edge_count_q <= edge_count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EDGE_QUEUE; i++) begin
      if (pop) begin
        if (i < EDGE_QUEUE - 1 && 3'(i + 1) < edge_count_q) begin
          edge_queue_q[i] <= edge_queue_q[i+1];
        end else if (push && 3'(i + 1) == edge_count_q) begin
          edge_queue_q[i] <= fetched_edge;
        end
      end else if (push && 3'(i) == edge_count_q) begin
        edge_queue_q[i] <= fetched_edge;
      end
    end
  end

  // ISSUE
  logic [CREDIT_BITS-1:0]     credit_q [8];
  logic [OUT_CREDIT_BITS-1:0] out_credit_q;
  logic                       early_done_q;
  edge_t                      head;
  logic                       head_valid;
  logic [2:0]                 src_bank;
  logic [2:0]                 dst_bank;
  logic                       same_bank;
  logic                       credits_ok;
  logic                       issue_node;
  logic                       issue_edge;
  logic                       issue;
  logic                       early_head;
  logic                       early_next;
  logic                       early_read;
  logic [2:0]                 early_bank;
  logic [5:0]                 early_addr;
  edge_t                      next;
  logic                       next_valid;
  logic [8:0]                 node_index;

  assign head = edge_queue_q[0];
  assign head_valid = edge_count_q != 3'd0;
  assign src_bank = head.src[2:0];
  assign dst_bank = head.dst[2:0];
  assign same_bank = src_bank == dst_bank;
  assign next = edge_queue_q[1];
  assign next_valid = edge_count_q >= 3'd2;
  assign node_index = issued_q[8:0];

  always_comb begin
    credits_ok = 1'b1;
    if (scatter_q) begin
      if (same_bank) begin
        credits_ok = credit_q[src_bank] >= CREDIT_BITS'(2);
      end else begin
        credits_ok = (credit_q[src_bank] != '0) && (credit_q[dst_bank] != '0);
      end
    end
    if (output_q) begin
      credits_ok = out_credit_q != '0;
    end
  end

  assign issue_node = active_q && !edge_mode_q && slot_ahead;
  assign issue_edge = active_q && edge_mode_q && slot_ahead && head_valid
                      && (!same_bank || early_done_q) && credits_ok;
  assign issue = issue_node || issue_edge;

  // An edge with both ends in one bank reads its source early. The head does
  // so in a cycle where it cannot issue, and the next edge in the cycle where
  // the head issues if its bank is not read by the head.
  assign early_head = active_q && edge_mode_q && head_valid && same_bank && !early_done_q;
  assign early_next = issue_edge && next_valid && next.src[2:0] == next.dst[2:0]
                      && next.src[2:0] != dst_bank && (same_bank || next.src[2:0] != src_bank);
  assign early_read = early_head || early_next;
  assign early_bank = early_head ? src_bank : next.src[2:0];
  assign early_addr = early_head ? head.src[8:3] : next.src[8:3];
  assign pop = issue_edge;
  assign item_issued = issue;
  assign issue_active = active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      edge_mode_q <= 1'b0;
      first_node_pass_q <= 1'b0;
      scatter_q <= 1'b0;
      output_q <= 1'b0;
      count_q <= '0;
      issued_q <= '0;
      fetched_q <= '0;
      early_done_q <= 1'b0;
    end else if (pass_start) begin
      active_q <= pass_count != '0;
      edge_mode_q <= pass_edge;
      first_node_pass_q <= !pass_edge && pass_iteration == 2'd0;
      scatter_q <= pass_edge && pass_iteration != 2'd3;
      output_q <= pass_edge && pass_iteration == 2'd3;
      count_q <= pass_count;
      issued_q <= '0;
      fetched_q <= '0;
      early_done_q <= 1'b0;
    end else begin
      if (issue) begin
        issued_q <= issued_q + 11'd1;
        if (issued_q + 11'd1 == count_q) begin
          active_q <= 1'b0;
        end
      end
      if (fetch) begin
        fetched_q <= fetched_q + 11'd1;
      end
      if (issue_edge) begin
        early_done_q <= early_next;
      end else if (early_head) begin
        early_done_q <= 1'b1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        credit_q[b] <= CREDIT_BITS'(QUEUE_DEPTH);
      end
      out_credit_q <= OUT_CREDIT_BITS'(OUT_DEPTH);
    end else begin
      for (int b = 0; b < 8; b++) begin
        credit_q[b] <= credit_q[b] + CREDIT_BITS'(lane_taken[b])
                       - CREDIT_BITS'(issue_edge && scatter_q && src_bank == 3'(b))
                       - CREDIT_BITS'(issue_edge && scatter_q && dst_bank == 3'(b));
      end
      out_credit_q <= out_credit_q + OUT_CREDIT_BITS'(out_return)
                      - OUT_CREDIT_BITS'(issue_edge && output_q);
    end
  end

  // READ REQUESTS
  control_t   control_issue;
  control_t   control_request_q;
  logic [7:0] node_rd_en_q;
  logic [5:0] node_rd_addr_q [8];
  logic [7:0] acc_rd_en_q;

  always_comb begin
    control_issue = '0;
    control_issue.valid = issue;
    if (edge_mode_q) begin
      control_issue.src_bank = src_bank;
      control_issue.dst_bank = dst_bank;
      control_issue.src_early = same_bank;
      control_issue.early_valid = early_read;
      control_issue.early_bank = early_bank;
      control_issue.dphi = head.dphi;
      control_issue.dz = head.dz;
      control_issue.src_rank = head.src;
      control_issue.dst_rank = head.dst;
    end else begin
      control_issue.src_bank = node_index[2:0];
      control_issue.dst_bank = node_index[2:0];
      control_issue.src_rank = node_index;
      control_issue.dst_rank = node_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_rd_en_q <= '0;
      acc_rd_en_q <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        node_rd_en_q[b] <= (issue_node && node_index[2:0] == 3'(b))
                           || (issue_edge && !same_bank && src_bank == 3'(b))
                           || (issue_edge && dst_bank == 3'(b))
                           || (early_read && early_bank == 3'(b));
        acc_rd_en_q[b] <= issue_node && node_index[2:0] == 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!edge_mode_q) begin
        node_rd_addr_q[b] <= node_index[8:3];
      end else if (early_read && early_bank == 3'(b)) begin
        node_rd_addr_q[b] <= early_addr;
      end else if (dst_bank == 3'(b)) begin
        node_rd_addr_q[b] <= head.dst[8:3];
      end else begin
        node_rd_addr_q[b] <= head.src[8:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_request_q <= '0;
    end else begin
      control_request_q <= control_issue;
    end
  end

  assign node_rd_en = node_rd_en_q;
  assign acc_rd_en = acc_rd_en_q;
  assign acc_clear_en = acc_rd_en_q;

  generate
    for (genvar b = 0; b < 8; b++) begin : gen_address
      assign node_rd_addr[6*b +: 6] = node_rd_addr_q[b];
      assign acc_rd_addr[6*b +: 6] = node_rd_addr_q[b];
    end
  endgenerate

  // CONTROL PIPELINE
  control_t control_macro_q;
  control_t control_bank_q;
  control_t control_transfer_q;
  control_t control_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_macro_q <= '0;
      control_bank_q <= '0;
      control_transfer_q <= '0;
      control_select_q <= '0;
    end else begin
      control_macro_q <= control_request_q;
      control_bank_q <= control_macro_q;
      control_transfer_q <= control_bank_q;
      control_select_q <= control_transfer_q;
    end
  end

  // BANK READ REGISTERS
  // Every bank has the same two stages. The first is placed at the macro's
  // pins, and the second spans the wire to the crossbar for the far banks.
  logic [63:0] node_bank_q [8];
  logic [63:0] acc_bank_q [8];
  logic [63:0] node_transfer_q [8];
  logic [31:0] aggregate_transfer_q [8];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      node_bank_q[b] <= node_rd_data[64*b +: 64];
      acc_bank_q[b] <= acc_rd_data[64*b +: 64];
      node_transfer_q[b] <= node_bank_q[b];
      for (int k = 0; k < 4; k++) begin
        aggregate_transfer_q[b][8*k +: 8] <= aggregate(acc_bank_q[b][16*k +: 16]);
      end
    end
  end

  // CROSSBAR
  logic [63:0] select_src_q;
  logic [63:0] select_dst_q;
  logic [63:0] select_early_q;
  logic [31:0] select_aggregate_q;

  always_ff @(posedge clk) begin
    if (control_transfer_q.src_early) begin
      select_src_q <= select_early_q;
    end else begin
      select_src_q <= node_transfer_q[control_transfer_q.src_bank];
    end
    select_dst_q <= node_transfer_q[control_transfer_q.dst_bank];
    if (first_node_pass_q) begin
      select_aggregate_q <= '0;
    end else begin
      select_aggregate_q <= aggregate_transfer_q[control_transfer_q.src_bank];
    end
    if (control_transfer_q.early_valid) begin
      select_early_q <= node_transfer_q[control_transfer_q.early_bank];
    end
  end

  // FEATURES
  logic [7:0]  features [16];
  logic [7:0]  item_q [16];
  logic        item_valid_q;

  function automatic logic [23:0] coordinates(input logic [63:0] word);
    coordinates = {4'd0, word[53:50], word[49:42], 1'b0, word[40:34]};
  endfunction

  always_comb begin
    logic [23:0] src_coordinates;
    logic [23:0] dst_coordinates;
    src_coordinates = coordinates(select_src_q);
    dst_coordinates = coordinates(select_dst_q);
    for (int k = 0; k < 4; k++) begin
      features[k] = select_src_q[8*k +: 8];
    end
    if (edge_mode_q) begin
      for (int k = 0; k < 4; k++) begin
        features[4+k] = select_dst_q[8*k +: 8];
      end
      features[8] = control_select_q.dphi;
      features[9] = control_select_q.dz;
      for (int k = 0; k < 3; k++) begin
        features[10+k] = src_coordinates[8*k +: 8];
        features[13+k] = dst_coordinates[8*k +: 8];
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        features[4+k] = select_aggregate_q[8*k +: 8];
      end
      for (int k = 0; k < 3; k++) begin
        features[8+k] = src_coordinates[8*k +: 8];
      end
      for (int k = 11; k < 16; k++) begin
        features[k] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      item_q[k] <= features[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      item_valid_q <= control_select_q.valid;
      meta_valid <= control_select_q.valid;
    end
  end

  always_ff @(posedge clk) begin
    meta_src_rank <= control_select_q.src_rank;
    meta_dst_rank <= control_select_q.dst_rank;
    meta_src_id <= select_src_q[63:54];
    meta_dst_id <= select_dst_q[63:54];
  end

  // OPERAND REGISTER
  // Column k of a cycle holds operand (phase + k) mod 16. It belongs to the
  // item that started earlier unless that item has ended before the column,
  // and the item that starts inside a cycle is the one in the feature
  // register at that moment.
  logic [7:0] current_q [16];
  logic       current_valid_q;
  logic [7:0] operand_q [COLUMNS];
  logic       a_valid_q;
  logic       starts_next;

  assign starts_next = slot_starts(phase_next);

  always_ff @(posedge clk) begin
    for (int k = 0; k < COLUMNS; k++) begin
      logic [3:0] index;
      index = phase_next + 4'(k);
      if (phase_next == 4'd0 || 5'(phase_next) + 5'(k) >= 5'd16) begin
        operand_q[k] <= item_q[index];
      end else begin
        operand_q[k] <= current_q[index];
      end
    end
    if (starts_next) begin
      for (int k = 0; k < 16; k++) begin
        current_q[k] <= item_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      a_valid_q <= 1'b0;
    end else begin
      if (starts_next) begin
        current_valid_q <= item_valid_q;
      end
      a_valid_q <= (phase_next == 4'd0) ? item_valid_q : current_valid_q;
    end
  end

  generate
    for (genvar k = 0; k < COLUMNS; k++) begin : gen_operand
      assign operand[8*k +: 8] = operand_q[k];
    end
  endgenerate

  assign operand_phase = phase_q;
  assign operand_phase_next = phase_next;
  assign operand_a_valid = a_valid_q;

`ifndef SYNTHESIS
  // Checks start with the first reset, because the state before it is arbitrary.
  logic checked_q;

  initial begin
    checked_q = 1'b0;
  end

  // An item must reach the feature register exactly one cycle before its slot.
  always @(posedge clk) begin
    if (!rst_n) begin
      checked_q <= 1'b1;
    end
    if (checked_q && rst_n && item_valid_q && !starts_next) begin
      $error("gather item outside its slot");
    end
  end
`endif

endmodule
