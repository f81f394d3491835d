// Graph-network track-segment classifier of one phi sector.
module nashik_gnn #(
  parameter int MACS = 32
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic        hit_last,
  input  logic [63:0] hit_data,
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic        seg_last,
  output logic [31:0] seg_data,
  output logic [15:0] seg_trigger,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // A lane's credits must cover the round trip from issue to the lane's pop, about 18 cycles, at
  // one message a cycle: an event whose edges all join one node bank sends two messages an edge to
  // one lane. With 8 such an event took 22,265 cycles.
  localparam int QUEUE_DEPTH = 32;
  localparam int OUT_DEPTH = 16;

  generate
    if (MACS != 32 && MACS != 36 && MACS != 40) begin : gen_macs_check
      $error("MACS must be 32, 36 or 40");
    end
  endgenerate

  // Scan chains are stitched in layout, which drives these outputs then.
  assign scan_out = '0;

  // RESETS
  // The registers take the registered copies as their synchronous resets. The
  // port gates close with the pin's fall and open with the registers, and the
  // handshake registers the core's gate once more for its own decision.
  logic core_rst_n;
  logic core_port_rst_n;
  logic fabric_rst_n;
  logic fabric_port_rst_n;

  gnn_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (core_port_rst_n),
    .rst_n_reg (core_rst_n)
  );

  gnn_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .rst_n_out (fabric_port_rst_n),
    .rst_n_reg (fabric_rst_n)
  );

  // CONTROL
  logic         slave_launch;
  logic         slave_write;
  logic [11:0]  slave_addr;
  logic [31:0]  slave_wdata;
  logic         handshake_busy;
  logic         handshake_done;
  logic [31:0]  handshake_rdata;
  logic         handshake_error;
  logic         req_valid;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         req_after_reset;
  logic         resp_valid;
  logic [31:0]  resp_rdata;
  logic         resp_error;
  logic         run;
  logic [7:0]   threshold;
  logic [59:0]  sl_first;
  logic [59:0]  sl_last;
  logic [53:0]  csr_win_dphi;
  logic [62:0]  csr_win_dz;
  logic         csr_wmem_en;
  logic         csr_wmem_we;
  logic [5:0]   csr_wmem_addr;
  logic [255:0] csr_wmem_wdata;
  logic [255:0] wmem_rdata;
  logic         idle_q;
  logic         ingest_busy;
  logic         array_busy;
  logic         output_busy;
  logic         event_done;
  logic [15:0]  last_trigger;
  logic [10:0]  last_segments;
  logic [9:0]   last_hits;
  logic [10:0]  last_edges;
  logic [9:0]   last_layer_drops;
  logic [9:0]   last_overflow_drops;
  logic [2:0]   last_flags;

  gnn_ahb_slave u_ahb_slave (
    .clk       (clk_fabric),
    .rst_n     (fabric_rst_n),
    .port_rst_n (fabric_port_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .launch    (slave_launch),
    .write     (slave_write),
    .addr      (slave_addr),
    .wdata     (slave_wdata),
    .busy      (handshake_busy),
    .done      (handshake_done),
    .rdata     (handshake_rdata),
    .error     (handshake_error)
  );

  gnn_cdc_handshake u_cdc_handshake (
    .f_clk             (clk_fabric),
    .f_rst_n           (fabric_rst_n),
    .f_launch          (slave_launch),
    .f_write           (slave_write),
    .f_addr            (slave_addr),
    .f_wdata           (slave_wdata),
    .f_busy            (handshake_busy),
    .f_done            (handshake_done),
    .f_rdata           (handshake_rdata),
    .f_error           (handshake_error),
    .c_clk             (clk_core),
    .c_rst_n           (core_port_rst_n),
    .c_req_valid       (req_valid),
    .c_req_write       (req_write),
    .c_req_addr        (req_addr),
    .c_req_wdata       (req_wdata),
    .c_req_after_reset (req_after_reset),
    .c_resp_valid      (resp_valid),
    .c_resp_rdata      (resp_rdata),
    .c_resp_error      (resp_error)
  );

  gnn_csr u_csr (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_after_reset     (req_after_reset),
    .resp_valid          (resp_valid),
    .resp_rdata          (resp_rdata),
    .resp_error          (resp_error),
    .run                 (run),
    .threshold           (threshold),
    .sl_first            (sl_first),
    .sl_last             (sl_last),
    .win_dphi            (csr_win_dphi),
    .win_dz              (csr_win_dz),
    .wmem_en             (csr_wmem_en),
    .wmem_we             (csr_wmem_we),
    .wmem_addr           (csr_wmem_addr),
    .wmem_wdata          (csr_wmem_wdata),
    .wmem_rdata          (wmem_rdata),
    .idle                (idle_q),
    .ingest_busy         (ingest_busy),
    .array_busy          (array_busy),
    .output_busy         (output_busy),
    .event_done          (event_done),
    .last_trigger        (last_trigger),
    .last_segments       (last_segments),
    .last_hits           (last_hits),
    .last_edges          (last_edges),
    .last_layer_drops    (last_layer_drops),
    .last_overflow_drops (last_overflow_drops),
    .last_flags          (last_flags)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !run && !ingest_busy && !array_busy && !output_busy;
    end
  end

  // WEIGHT MEMORY
  // The sequencer reads rows only while the engine is busy and the registers
  // reach the memory only while it is idle, so the two never meet.
  logic       sequencer_wmem_en;
  logic [5:0] sequencer_wmem_addr;

  gnn_sram_64x256 u_weight_memory (
    .clk     (clk_core),
    .en      (sequencer_wmem_en | csr_wmem_en),
    .we      (csr_wmem_we & ~sequencer_wmem_en),
    .addr    (sequencer_wmem_en ? sequencer_wmem_addr : csr_wmem_addr),
    .wr_data (csr_wmem_wdata),
    .rd_data (wmem_rdata)
  );

  // INGEST, SORT AND EDGE BUILD
  logic           ingest_hit_ready;
  logic           banks_free;
  logic           ingest_acc_wr_en;
  logic [2:0]     ingest_acc_wr_bank;
  logic [5:0]     ingest_acc_wr_addr;
  logic [63:0]    ingest_acc_wr_data;
  logic           frame_ready;
  logic           frame_take;
  logic [15:0]    ingest_trigger;
  logic [9:0]     ingest_hits;
  logic [9:0]     ingest_layer_drops;
  logic [9:0]     ingest_overflow_drops;
  logic [1599:0]  bin_value;
  logic [1:0]     bin_inc;
  logic [15:0]    bin_index;
  logic           sort_start;
  logic [9:0]     sort_hits;
  logic           sort_done;
  logic [7:0]     sorter_acc_rd_en;
  logic [47:0]    sorter_acc_rd_addr;
  logic [7:0]     sorter_node_wr_en;
  logic [47:0]    sorter_node_wr_addr;
  logic [511:0]   sorter_node_wr_data;
  logic           build_start;
  logic           build_done;
  logic [10:0]    build_edges;
  logic           build_overflow;
  logic [53:0]    win_dphi;
  logic [62:0]    win_dz;
  logic [7:0]     builder_node_rd_en;
  logic [47:0]    builder_node_rd_addr;
  logic [3:0]     builder_edge_wr_en;
  logic [31:0]    builder_edge_wr_addr;
  logic [135:0]   builder_edge_wr_data;
  logic [511:0]   node_rd_data;
  logic [511:0]   acc_rd_data;
  logic [135:0]   edge_rd_data;

  gnn_ingest u_ingest (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .hit_valid          (hit_valid),
    .hit_last           (hit_last),
    .hit_data           (hit_data),
    .hit_ready          (ingest_hit_ready),
    .run                (run),
    .sl_first           (sl_first),
    .sl_last            (sl_last),
    .banks_free         (banks_free),
    .acc_wr_en          (ingest_acc_wr_en),
    .acc_wr_bank        (ingest_acc_wr_bank),
    .acc_wr_addr        (ingest_acc_wr_addr),
    .acc_wr_data        (ingest_acc_wr_data),
    .frame_ready        (frame_ready),
    .frame_take         (frame_take),
    .rec_trigger        (ingest_trigger),
    .rec_hits           (ingest_hits),
    .rec_layer_drops    (ingest_layer_drops),
    .rec_overflow_drops (ingest_overflow_drops),
    .bin_value          (bin_value),
    .bin_inc            (bin_inc),
    .bin_index          (bin_index),
    .busy               (ingest_busy)
  );

  assign hit_ready = ingest_hit_ready & core_port_rst_n;

  gnn_sorter u_sorter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (sort_start),
    .hit_count    (sort_hits),
    .done         (sort_done),
    .acc_rd_en    (sorter_acc_rd_en),
    .acc_rd_addr  (sorter_acc_rd_addr),
    .acc_rd_data  (acc_rd_data),
    .node_wr_en   (sorter_node_wr_en),
    .node_wr_addr (sorter_node_wr_addr),
    .node_wr_data (sorter_node_wr_data),
    .bin_value    (bin_value),
    .bin_inc      (bin_inc),
    .bin_index    (bin_index)
  );

  gnn_edge_builder u_edge_builder (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (build_start),
    .done          (build_done),
    .edge_count    (build_edges),
    .edge_overflow (build_overflow),
    .win_dphi      (win_dphi),
    .win_dz        (win_dz),
    .bin_value     (bin_value),
    .node_rd_en    (builder_node_rd_en),
    .node_rd_addr  (builder_node_rd_addr),
    .node_rd_data  (node_rd_data),
    .edge_wr_en    (builder_edge_wr_en),
    .edge_wr_addr  (builder_edge_wr_addr),
    .edge_wr_data  (builder_edge_wr_data)
  );

  // SEQUENCER
  logic        pass_start;
  logic        pass_edge;
  logic [1:0]  pass_iteration;
  logic [10:0] pass_count;
  logic        issue_active;
  logic        item_issued;
  logic        item_done;
  logic        pipeline_busy;
  logic        node_mode;
  logic        scatter_mode;
  logic        output_mode;
  logic [2:0]  load_row;
  logic        record_load;
  logic [15:0] record_trigger;
  logic [9:0]  record_hits;
  logic [10:0] record_edges;
  logic [9:0]  record_layer_drops;
  logic [9:0]  record_overflow_drops;
  logic [2:0]  record_flags;
  logic [7:0]  record_threshold;
  logic        event_end;

  gnn_sequencer u_sequencer (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .frame_ready           (frame_ready),
    .frame_take            (frame_take),
    .ingest_trigger        (ingest_trigger),
    .ingest_hits           (ingest_hits),
    .ingest_layer_drops    (ingest_layer_drops),
    .ingest_overflow_drops (ingest_overflow_drops),
    .banks_free            (banks_free),
    .threshold             (threshold),
    .win_dphi_in           (csr_win_dphi),
    .win_dz_in             (csr_win_dz),
    .win_dphi              (win_dphi),
    .win_dz                (win_dz),
    .sort_start            (sort_start),
    .sort_hits             (sort_hits),
    .sort_done             (sort_done),
    .build_start           (build_start),
    .build_done            (build_done),
    .build_edges           (build_edges),
    .build_overflow        (build_overflow),
    .wmem_en               (sequencer_wmem_en),
    .wmem_addr             (sequencer_wmem_addr),
    .load_row              (load_row),
    .pass_start            (pass_start),
    .pass_edge             (pass_edge),
    .pass_iteration        (pass_iteration),
    .pass_count            (pass_count),
    .issue_active          (issue_active),
    .item_issued           (item_issued),
    .item_done             (item_done),
    .pipeline_busy         (pipeline_busy),
    .node_mode             (node_mode),
    .scatter_mode          (scatter_mode),
    .output_mode           (output_mode),
    .output_busy           (output_busy),
    .record_load           (record_load),
    .record_trigger        (record_trigger),
    .record_hits           (record_hits),
    .record_edges          (record_edges),
    .record_layer_drops    (record_layer_drops),
    .record_overflow_drops (record_overflow_drops),
    .record_flags          (record_flags),
    .record_threshold      (record_threshold),
    .event_end             (event_end),
    .array_busy            (array_busy)
  );

  // GATHER
  logic [7:0]        lane_taken;
  logic [7:0]        lane_busy;
  logic [1:0]        out_return;
  logic [7:0]        gather_node_rd_en;
  logic [47:0]       gather_node_rd_addr;
  logic [7:0]        gather_acc_rd_en;
  logic [47:0]       gather_acc_rd_addr;
  logic [7:0]        gather_acc_clear_en;
  logic [3:0]        gather_edge_rd_en;
  logic [31:0]       gather_edge_rd_addr;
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
    .MACS        (MACS),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .OUT_DEPTH   (OUT_DEPTH)
  ) u_gather (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .pass_start         (pass_start),
    .pass_edge          (pass_edge),
    .pass_iteration     (pass_iteration),
    .pass_count         (pass_count),
    .issue_active       (issue_active),
    .item_issued        (item_issued),
    .lane_taken         (lane_taken),
    .out_return         (out_return),
    .node_rd_en         (gather_node_rd_en),
    .node_rd_addr       (gather_node_rd_addr),
    .node_rd_data       (node_rd_data),
    .acc_rd_en          (gather_acc_rd_en),
    .acc_rd_addr        (gather_acc_rd_addr),
    .acc_clear_en       (gather_acc_clear_en),
    .acc_rd_data        (acc_rd_data),
    .edge_rd_en         (gather_edge_rd_en),
    .edge_rd_addr       (gather_edge_rd_addr),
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

  // MAC ARRAY AND REQUANTIZATION
  logic        result_valid;
  logic [87:0] result;
  logic [63:0] bias;
  logic [15:0] shift;
  logic        out_valid;
  logic [31:0] out_data;

  gnn_mac_array #(
    .MACS (MACS)
  ) u_mac_array (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .load_row           (load_row),
    .weight_data        (wmem_rdata),
    .operand            (operand),
    .operand_phase      (operand_phase),
    .operand_phase_next (operand_phase_next),
    .operand_a_valid    (operand_a_valid),
    .result_valid       (result_valid),
    .result             (result),
    .bias               (bias),
    .shift              (shift)
  );

  gnn_requant u_requant (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .score_mode   (output_mode),
    .result_valid (result_valid),
    .result       (result),
    .bias         (bias),
    .shift        (shift),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // DISPATCH
  logic        node_wr_valid;
  logic [8:0]  node_wr_rank;
  logic [31:0] node_wr_state;
  logic        msg_valid;
  logic [8:0]  msg_src_rank;
  logic [8:0]  msg_dst_rank;
  logic [31:0] msg_data;
  logic        candidate_valid;
  logic [7:0]  candidate_score;
  logic [9:0]  candidate_src_id;
  logic [9:0]  candidate_dst_id;
  logic        dispatch_busy;

  gnn_dispatch u_dispatch (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .node_mode        (node_mode),
    .scatter_mode     (scatter_mode),
    .output_mode      (output_mode),
    .meta_valid       (meta_valid),
    .meta_src_rank    (meta_src_rank),
    .meta_dst_rank    (meta_dst_rank),
    .meta_src_id      (meta_src_id),
    .meta_dst_id      (meta_dst_id),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .node_wr_valid    (node_wr_valid),
    .node_wr_rank     (node_wr_rank),
    .node_wr_state    (node_wr_state),
    .msg_valid        (msg_valid),
    .msg_src_rank     (msg_src_rank),
    .msg_dst_rank     (msg_dst_rank),
    .msg_data         (msg_data),
    .candidate_valid  (candidate_valid),
    .candidate_score  (candidate_score),
    .candidate_src_id (candidate_src_id),
    .candidate_dst_id (candidate_dst_id),
    .item_done        (item_done),
    .busy             (dispatch_busy)
  );

  assign pipeline_busy = dispatch_busy | (|lane_busy);

  // BANK SLICES
  // Each slice holds a node bank, its accumulator bank and the scatter lane.
  // The users of a port are active in different steps of an event, so the
  // port multiplexers select by the enables.
  generate
    for (genvar b = 0; b < 8; b++) begin : gen_slice
      logic        node_rd_en;
      logic [5:0]  node_rd_addr;
      logic        node_wr_en;
      logic [5:0]  node_wr_addr;
      logic [63:0] node_wr_data;
      logic [63:0] node_wr_mask;
      logic        node_pass_write;
      logic        acc_ext_rd_en;
      logic [5:0]  acc_ext_rd_addr;
      logic        acc_ext_wr_en;
      logic [5:0]  acc_ext_wr_addr;
      logic [63:0] acc_ext_wr_data;
      logic        ingest_write;
      logic        acc_rd_en;
      logic [5:0]  acc_rd_addr;
      logic        acc_wr_en;
      logic [5:0]  acc_wr_addr;
      logic [63:0] acc_wr_data;

      // node bank
      assign node_rd_en = gather_node_rd_en[b] | builder_node_rd_en[b];
      assign node_rd_addr = gather_node_rd_en[b] ? gather_node_rd_addr[6*b +: 6] : builder_node_rd_addr[6*b +: 6];
      assign node_pass_write = node_wr_valid && node_wr_rank[2:0] == 3'(b);
      assign node_wr_en = node_pass_write | sorter_node_wr_en[b];
      assign node_wr_addr = node_pass_write ? node_wr_rank[8:3] : sorter_node_wr_addr[6*b +: 6];
      assign node_wr_data = node_pass_write ? {32'd0, node_wr_state} : sorter_node_wr_data[64*b +: 64];
      assign node_wr_mask = node_pass_write ? {32'd0, 32'hffff_ffff} : {64{1'b1}};

      gnn_rf_64x64 u_node_bank (
        .clk     (clk_core),
        .rd_en   (node_rd_en),
        .rd_addr (node_rd_addr),
        .rd_data (node_rd_data[64*b +: 64]),
        .wr_en   (node_wr_en),
        .wr_addr (node_wr_addr),
        .wr_data (node_wr_data),
        .wr_mask (node_wr_mask)
      );

      // accumulator bank and its lane
      assign acc_ext_rd_en = gather_acc_rd_en[b] | sorter_acc_rd_en[b];
      assign acc_ext_rd_addr = gather_acc_rd_en[b] ? gather_acc_rd_addr[6*b +: 6] : sorter_acc_rd_addr[6*b +: 6];
      assign ingest_write = ingest_acc_wr_en && ingest_acc_wr_bank == 3'(b);
      assign acc_ext_wr_en = gather_acc_clear_en[b] | ingest_write;
      assign acc_ext_wr_addr = gather_acc_clear_en[b] ? gather_acc_rd_addr[6*b +: 6] : ingest_acc_wr_addr;
      assign acc_ext_wr_data = gather_acc_clear_en[b] ? 64'd0 : ingest_acc_wr_data;

      gnn_scatter_lane #(
        .LANE        (b),
        .QUEUE_DEPTH (QUEUE_DEPTH)
      ) u_scatter_lane (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .msg_valid    (msg_valid),
        .msg_src_rank (msg_src_rank),
        .msg_dst_rank (msg_dst_rank),
        .msg_data     (msg_data),
        .taken        (lane_taken[b]),
        .busy         (lane_busy[b]),
        .ext_rd_en    (acc_ext_rd_en),
        .ext_rd_addr  (acc_ext_rd_addr),
        .ext_wr_en    (acc_ext_wr_en),
        .ext_wr_addr  (acc_ext_wr_addr),
        .ext_wr_data  (acc_ext_wr_data),
        .bank_rd_en   (acc_rd_en),
        .bank_rd_addr (acc_rd_addr),
        .bank_rd_data (acc_rd_data[64*b +: 64]),
        .bank_wr_en   (acc_wr_en),
        .bank_wr_addr (acc_wr_addr),
        .bank_wr_data (acc_wr_data)
      );

      gnn_rf_64x64 u_acc_bank (
        .clk     (clk_core),
        .rd_en   (acc_rd_en),
        .rd_addr (acc_rd_addr),
        .rd_data (acc_rd_data[64*b +: 64]),
        .wr_en   (acc_wr_en),
        .wr_addr (acc_wr_addr),
        .wr_data (acc_wr_data),
        .wr_mask ({64{1'b1}})
      );
    end

    // edge banks
    for (genvar e = 0; e < 4; e++) begin : gen_edge_bank
      gnn_sram_256x34 u_edge_bank (
        .clk     (clk_core),
        .en      (gather_edge_rd_en[e] | builder_edge_wr_en[e]),
        .we      (builder_edge_wr_en[e]),
        .addr    (gather_edge_rd_en[e] ? gather_edge_rd_addr[8*e +: 8] : builder_edge_wr_addr[8*e +: 8]),
        .wr_data (builder_edge_wr_data[34*e +: 34]),
        .rd_data (edge_rd_data[34*e +: 34])
      );
    end
  endgenerate

  // OUTPUT
  logic output_seg_valid;

  gnn_output #(
    .DEPTH (OUT_DEPTH)
  ) u_output (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .record_load           (record_load),
    .record_trigger        (record_trigger),
    .record_hits           (record_hits),
    .record_edges          (record_edges),
    .record_layer_drops    (record_layer_drops),
    .record_overflow_drops (record_overflow_drops),
    .record_flags          (record_flags),
    .record_threshold      (record_threshold),
    .record_busy           (output_busy),
    .candidate_valid       (candidate_valid),
    .candidate_score       (candidate_score),
    .candidate_src_id      (candidate_src_id),
    .candidate_dst_id      (candidate_dst_id),
    .event_end             (event_end),
    .credit_return         (out_return),
    .seg_valid             (output_seg_valid),
    .seg_ready             (seg_ready),
    .seg_last              (seg_last),
    .seg_data              (seg_data),
    .seg_trigger           (seg_trigger),
    .event_done            (event_done),
    .last_trigger          (last_trigger),
    .last_segments         (last_segments),
    .last_hits             (last_hits),
    .last_edges            (last_edges),
    .last_layer_drops      (last_layer_drops),
    .last_overflow_drops   (last_overflow_drops),
    .last_flags            (last_flags)
  );

  assign seg_valid = output_seg_valid & core_port_rst_n;

endmodule
