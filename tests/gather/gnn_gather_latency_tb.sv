// Measures the gather latency from each node bank read to the MAC operand register.
module gnn_gather_latency_tb;

  parameter int MACS = 32;
  localparam int COLUMNS = MACS / 4;
  localparam int NODES = 64;
  localparam int EDGES = 48;
  localparam int CYCLE_LIMIT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic              pass_start;
  logic              pass_edge;
  logic [1:0]        pass_iteration;
  logic [10:0]       pass_count;
  logic              issue_active;
  logic              item_issued;
  logic [7:0]        lane_taken;
  logic [1:0]        out_return;
  logic [7:0]        node_rd_en;
  logic [47:0]       node_rd_addr;
  logic [511:0]      node_rd_data;
  logic [7:0]        acc_rd_en;
  logic [47:0]       acc_rd_addr;
  logic [7:0]        acc_clear_en;
  logic [511:0]      acc_rd_data;
  logic [3:0]        edge_rd_en;
  logic [31:0]       edge_rd_addr;
  logic [135:0]      edge_rd_data;
  logic [MACS*2-1:0] operand;
  logic [3:0]        operand_phase;
  logic [3:0]        operand_phase_next;
  logic              operand_a_valid;
  logic              meta_valid;
  logic [8:0]        meta_src_rank;
  logic [8:0]        meta_dst_rank;
  logic [9:0]        meta_src_id;
  logic [9:0]        meta_dst_id;

  gnn_gather #(
    .MACS (MACS)
  ) u_gather (
    .clk                (clk),
    .rst_n              (rst_n),
    .pass_start         (pass_start),
    .pass_edge          (pass_edge),
    .pass_iteration     (pass_iteration),
    .pass_count         (pass_count),
    .issue_active       (issue_active),
    .item_issued        (item_issued),
    .lane_taken         (lane_taken),
    .out_return         (out_return),
    .node_rd_en         (node_rd_en),
    .node_rd_addr       (node_rd_addr),
    .node_rd_data       (node_rd_data),
    .acc_rd_en          (acc_rd_en),
    .acc_rd_addr        (acc_rd_addr),
    .acc_clear_en       (acc_clear_en),
    .acc_rd_data        (acc_rd_data),
    .edge_rd_en         (edge_rd_en),
    .edge_rd_addr       (edge_rd_addr),
    .edge_rd_data       (edge_rd_data),
    .operand            (operand),
    .operand_phase      (operand_phase),
    .operand_phase_next (operand_phase_next),
    .operand_a_valid    (operand_a_valid),
    .meta_valid         (meta_valid),
    .meta_src_rank      (meta_src_rank),
    .meta_dst_rank      (meta_dst_rank),
    .meta_src_id        (meta_src_id),
    .meta_dst_id        (meta_dst_id)
  );

  // MEMORIES
  logic        load;
  logic [5:0]  load_addr;
  logic [63:0] load_node [8];
  logic [63:0] load_acc [8];
  logic [33:0] load_edge [4];

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    gnn_rf_64x64 u_node_bank (
      .clk     (clk),
      .rd_en   (node_rd_en[b]),
      .rd_addr (node_rd_addr[6*b +: 6]),
      .rd_data (node_rd_data[64*b +: 64]),
      .wr_en   (load),
      .wr_addr (load_addr),
      .wr_data (load_node[b]),
      .wr_mask ({64{1'b1}})
    );

    gnn_rf_64x64 u_acc_bank (
      .clk     (clk),
      .rd_en   (acc_rd_en[b]),
      .rd_addr (acc_rd_addr[6*b +: 6]),
      .rd_data (acc_rd_data[64*b +: 64]),
      .wr_en   (load || acc_clear_en[b]),
      .wr_addr (load ? load_addr : acc_rd_addr[6*b +: 6]),
      .wr_data (load ? load_acc[b] : 64'd0),
      .wr_mask ({64{1'b1}})
    );
  end

  for (genvar e = 0; e < 4; e++) begin : gen_edge_bank
    gnn_sram_256x34 u_edge_bank (
      .clk     (clk),
      .en      (load || edge_rd_en[e]),
      .we      (load),
      .addr    (load ? {2'd0, load_addr} : edge_rd_addr[8*e +: 8]),
      .wr_data (load_edge[e]),
      .rd_data (edge_rd_data[34*e +: 34])
    );
  end

  // STIMULUS DATA
  // Byte 0 of a node state names its bank and address, so every operand
  // register load shows which read it came from.
  function automatic logic [63:0] node_word(input int n);
    logic [31:0] state;
    logic [8:0]  phi;
    logic [8:0]  z;
    state = {8'(~n), 8'(8'ha0 + n), 8'(n ^ 8'h55), 2'b01, 3'(n % 8), 3'(n / 8)};
    phi = 9'(n * 7 + 3);
    z = 9'(n * 5 - 100);
    return {10'(n + 100), 4'(n % 10), z, phi, state};
  endfunction

  function automatic logic [15:0] acc_sum(input int n, input int k);
    case ((n + k) % 4)
      0: return 16'sh7000;
      1: return -16'sh7000;
      2: return 16'(n * 4 + k);
      default: return 16'(-(n * 3 + k * 2));
    endcase
  endfunction

  function automatic logic [7:0] aggregate(input logic [15:0] sum);
    int value;
    value = $signed(sum) >>> 2;
    if (value > 127) begin
      return 8'd127;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return 8'(value);
  endfunction

  int edge_src [EDGES];
  int edge_dst [EDGES];

  function automatic logic [33:0] edge_word(input int e);
    return {8'(e * 3 - 20), 8'(e * 11), 9'(edge_dst[e]), 9'(edge_src[e])};
  endfunction

  typedef logic [7:0] item_t [16];

  function automatic item_t node_item(input int n);
    item_t       item;
    logic [63:0] word;
    word = node_word(n);
    for (int k = 0; k < 4; k++) begin
      item[k] = word[8*k +: 8];
      item[4+k] = aggregate(acc_sum(n, k));
    end
    item[8] = {1'b0, word[40:34]};
    item[9] = word[49:42];
    item[10] = {4'd0, word[53:50]};
    for (int k = 11; k < 16; k++) begin
      item[k] = 8'd0;
    end
    return item;
  endfunction

  function automatic item_t edge_item(input int e);
    item_t       item;
    logic [63:0] src;
    logic [63:0] dst;
    logic [33:0] word;
    src = node_word(edge_src[e]);
    dst = node_word(edge_dst[e]);
    word = edge_word(e);
    for (int k = 0; k < 4; k++) begin
      item[k] = src[8*k +: 8];
      item[4+k] = dst[8*k +: 8];
    end
    item[8] = word[25:18];
    item[9] = word[33:26];
    item[10] = {1'b0, src[40:34]};
    item[11] = src[49:42];
    item[12] = {4'd0, src[53:50]};
    item[13] = {1'b0, dst[40:34]};
    item[14] = dst[49:42];
    item[15] = {4'd0, dst[53:50]};
    return item;
  endfunction

  // READ MONITOR
  // Every read seen at a bank's pins is queued with its edge count, and the
  // item that it serves takes it back from the queue when its slot starts.
  // The history keeps every read for finding where observed data came from.
  int cycle = 0;
  int issue_time [8][$];
  int issue_addr [8][$];
  int history_time [8][$];
  int history_addr [8][$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int b = 0; b < 8; b++) begin
      if (rst_n && node_rd_en[b]) begin
        issue_time[b].push_back(cycle);
        issue_addr[b].push_back(int'(node_rd_addr[6*b +: 6]));
        history_time[b].push_back(cycle);
        history_addr[b].push_back(int'(node_rd_addr[6*b +: 6]));
      end
    end
  end

  // SLOT MONITOR
  int     expected_latency = 5;
  bit     edge_pass = 1'b0;
  int     item_index = 0;
  int     latency_min [8];
  int     latency_max [8];
  int     latency_count [8];
  int     early_count = 0;
  int     early_min = 1000;
  int     early_max = 0;
  int     data_errors = 0;
  int     unmeasured = 0;
  int     order_errors = 0;
  item_t  pending_item;
  int     pending_left = 0;
  int     pending_next = 0;

  // The latency is measured on the data itself: byte 0 of the state seen in
  // the operand register names the bank and address it was read from. When it
  // is the word of the read scheduled for the item, that read's edge counts.
  // Otherwise the data is stale, and the latest read of the word seen before
  // the scheduled one gives its age.
  function automatic int data_latency(input logic [7:0] name, input int bank, input int addr,
                                      input int issued, input int start, output int source);
    int source_addr;
    source = int'(name[5:3]);
    source_addr = int'(name[2:0]);
    if (name[7:6] != 2'b01) begin
      return -1;
    end
    if (source == bank && source_addr == addr % 8) begin
      return start - issued;
    end
    for (int i = history_time[source].size() - 1; i >= 0; i--) begin
      if (history_time[source][i] < issued && history_addr[source][i] == source_addr) begin
        return start - history_time[source][i];
      end
    end
    return -1;
  endfunction

  function automatic void record_read(input int bank, input int addr, input int start, input bit early,
                                      input bit seen, input logic [7:0] name);
    int issued;
    int address;
    int latency;
    int source;
    if (issue_time[bank].size() == 0) begin
      $display("GATHER no read on bank %0d for item %0d", bank, item_index);
      order_errors++;
      return;
    end
    issued = issue_time[bank].pop_front();
    address = issue_addr[bank].pop_front();
    if (address != addr) begin
      $display("GATHER bank %0d read address %0d, item %0d wants %0d", bank, address, item_index, addr);
      order_errors++;
    end
    if (!seen) begin
      unmeasured++;
      return;
    end
    latency = data_latency(name, bank, addr, issued, start, source);
    if (latency < 0) begin
      $display("GATHER item %0d shows a word that no read returned", item_index);
      data_errors++;
      return;
    end
    if (early) begin
      early_count++;
      early_min = latency < early_min ? latency : early_min;
      early_max = latency > early_max ? latency : early_max;
    end else begin
      latency_count[source]++;
      latency_min[source] = latency < latency_min[source] ? latency : latency_min[source];
      latency_max[source] = latency > latency_max[source] ? latency : latency_max[source];
    end
  endfunction

  // The operand register is sampled just after the edge that loaded it, so
  // cycle - 1 is the count of that edge.
  always @(negedge clk) begin
    if (rst_n) begin
      logic [3:0] phase;
      int         start_column;
      int         load_edge;
      phase = operand_phase;
      load_edge = cycle - 1;
      start_column = -1;
      if (phase == 4'd0) begin
        start_column = 0;
      end else if (int'(phase) + COLUMNS > 16) begin
        start_column = 16 - int'(phase);
      end

      // remaining operands of an item that started earlier
      for (int column = 0; column < COLUMNS && pending_left > 0; column++) begin
        if (start_column >= 0 && column >= start_column) begin
          break;
        end
        if (operand[8*column +: 8] !== pending_item[pending_next]) begin
          data_errors++;
        end
        pending_next++;
        pending_left--;
      end

      if (start_column >= 0 && operand_a_valid_for(start_column)) begin
        item_t item;
        if (edge_pass) begin
          int src;
          int dst;
          src = edge_src[item_index];
          dst = edge_dst[item_index];
          item = edge_item(item_index);
          record_read(src % 8, src / 8, load_edge, src % 8 == dst % 8, 1'b1, operand[8*start_column +: 8]);
          record_read(dst % 8, dst / 8, load_edge, 1'b0, start_column + 4 < COLUMNS,
                      operand[8*((start_column + 4) % COLUMNS) +: 8]);
        end else begin
          item = node_item(item_index);
          record_read(item_index % 8, item_index / 8, load_edge, 1'b0, 1'b1, operand[8*start_column +: 8]);
        end
        pending_item = item;
        pending_next = 0;
        pending_left = 16;
        for (int column = start_column; column < COLUMNS; column++) begin
          if (operand[8*column +: 8] !== item[pending_next]) begin
            data_errors++;
          end
          pending_next++;
          pending_left--;
        end
        item_index++;
      end
    end
  end

  // Column 0 carries operand_a_valid. A slot that starts inside the cycle is
  // valid when the operand that follows it becomes column 0 of a later load,
  // so its validity is read from the gather's own current item flag.
  function automatic bit operand_a_valid_for(input int start_column);
    if (start_column == 0) begin
      return operand_a_valid;
    end
    return u_gather.current_valid_q;
  endfunction

  // SEQUENCE
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic run_pass(input bit edge_kind, input int count);
    edge_pass = edge_kind;
    item_index = 0;
    @(posedge clk);
    pass_start <= 1'b1;
    pass_edge <= edge_kind;
    pass_iteration <= edge_kind ? 2'd3 : 2'd1;
    pass_count <= 11'(count);
    @(posedge clk);
    pass_start <= 1'b0;
    while (issue_active || item_index < count) begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        $display("GATHER pass timed out after item %0d of %0d", item_index, count);
        break;
      end
    end
    repeat (16) @(posedge clk);
  endtask

  // Output credits come back as each item reaches the feature register.
  assign out_return = {1'b0, meta_valid};
  assign lane_taken = '0;

  initial begin
    if ($value$plusargs("EXPECTED_LATENCY=%d", expected_latency)) begin
      $display("GATHER expecting latency %0d", expected_latency);
    end
    for (int b = 0; b < 8; b++) begin
      latency_min[b] = 1000;
      latency_max[b] = 0;
      latency_count[b] = 0;
    end

    // edges, one in six with both ends in one bank
    for (int e = 0; e < EDGES; e++) begin
      edge_src[e] = (e * 5) % 32;
      if (e % 6 == 0) begin
        edge_dst[e] = (edge_src[e] + 8 + 8 * (e % 3)) % NODES;
      end else begin
        edge_dst[e] = 32 + (e * 3 + 1) % 32;
      end
    end

    pass_start = 1'b0;
    pass_edge = 1'b0;
    pass_iteration = '0;
    pass_count = '0;
    load = 1'b0;
    load_addr = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // memory contents
    for (int a = 0; a < 64; a++) begin
      @(posedge clk);
      load <= 1'b1;
      load_addr <= 6'(a);
      for (int b = 0; b < 8; b++) begin
        int n;
        n = 8 * a + b;
        load_node[b] <= n < NODES ? node_word(n) : 64'd0;
        load_acc[b] <= n < NODES ? {acc_sum(n, 3), acc_sum(n, 2), acc_sum(n, 1), acc_sum(n, 0)} : 64'd0;
      end
      for (int e = 0; e < 4; e++) begin
        load_edge[e] <= 4 * a + e < EDGES ? edge_word(4 * a + e) : 34'd0;
      end
    end
    @(posedge clk);
    load <= 1'b0;
    for (int b = 0; b < 8; b++) begin
      issue_time[b].delete();
      issue_addr[b].delete();
    end

    run_pass(1'b0, NODES);
    check(item_index == NODES, "node pass delivered every node");
    run_pass(1'b1, EDGES);
    check(item_index == EDGES, "edge pass delivered every edge");

    for (int b = 0; b < 8; b++) begin
      if (latency_count[b] == 0) begin
        $display("GATHER bank %0d no reads", b);
        check(1'b0, $sformatf("bank %0d latency", b));
      end else if (latency_min[b] == latency_max[b]) begin
        $display("GATHER bank %0d latency %0d (%0d reads)", b, latency_min[b], latency_count[b]);
        check(latency_min[b] == expected_latency, $sformatf("bank %0d latency", b));
      end else begin
        $display("GATHER bank %0d latency %0d to %0d (%0d reads)", b, latency_min[b], latency_max[b], latency_count[b]);
        check(1'b0, $sformatf("bank %0d latency", b));
      end
    end
    $display("GATHER early source reads %0d, held until their item, %0d to %0d cycles", early_count, early_min, early_max);
    $display("GATHER destination words first loaded after the slot's first cycle %0d", unmeasured);
    check(data_errors == 0, $sformatf("operand data (%0d wrong bytes)", data_errors));
    check(order_errors == 0, $sformatf("read order (%0d errors)", order_errors));
    for (int b = 0; b < 8; b++) begin
      check(issue_time[b].size() == 0, $sformatf("bank %0d has no unused reads", b));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "gather latency test failed");
    end
    $finish;
  end

endmodule
