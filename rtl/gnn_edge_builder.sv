// Edge builder: window comparisons between adjacent superlayers, in the fixed loop order.
module gnn_edge_builder (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  output logic          done,
  output logic [10:0]   edge_count,
  output logic          edge_overflow,

  input  logic [53:0]   win_dphi,
  input  logic [62:0]   win_dz,
  input  logic [1599:0] bin_value,

  output logic [7:0]    node_rd_en,
  output logic [47:0]   node_rd_addr,
  input  logic [511:0]  node_rd_data,

  output logic [3:0]    edge_wr_en,
  output logic [31:0]   edge_wr_addr,
  output logic [135:0]  edge_wr_data
);

  // A bin with its candidate range, as the scan hands it over.
  typedef struct packed {
    logic [3:0] layer;
    logic [9:0] source_lo;
    logic [9:0] source_hi;
    logic [9:0] candidate_lo;
    logic [9:0] candidate_hi;
  } bin_range_t;

  // Phi and z of a node, as the comparisons use them.
  typedef struct packed {
    logic [8:0] z;
    logic [8:0] phi;
  } point_t;

  // BIN SCAN
  // One table read a cycle. Per superlayer two reads decide whether it and
  // the next one hold hits; per bin one read finds an empty source bin and
  // two more give the candidate range.
  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_MID,
    SCAN_TOP,
    SCAN_SOURCE,
    SCAN_CANDIDATE_LO,
    SCAN_CANDIDATE_HI,
    SCAN_DONE
  } scan_t;

  scan_t      scan_state;
  logic [3:0] scan_layer;
  logic [3:0] scan_bin;
  logic [7:0] scan_index;
  logic [9:0] scan_value;
  logic [9:0] scan_base;       // end of the previous superlayer
  logic [9:0] scan_mid;        // end of this superlayer
  logic [9:0] scan_source_lo;
  logic [9:0] scan_source_hi;
  logic [9:0] scan_candidate_lo;

  bin_range_t fifo_entry [2];
  logic [1:0] fifo_count;
  logic       fifo_read;
  logic       fifo_push;
  logic       fifo_pop;
  bin_range_t fifo_head;

  assign scan_value = bin_value[10*scan_index +: 10];
  assign fifo_push = (scan_state == SCAN_CANDIDATE_HI) && (fifo_count != 2'd2) && (scan_value != scan_candidate_lo);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
    end else if (start) begin
      scan_state <= SCAN_MID;
      scan_layer <= '0;
      scan_base <= '0;
      scan_index <= 8'd15;
    end else begin
      case (scan_state)
        SCAN_MID: begin
          scan_mid <= scan_value;
          scan_state <= SCAN_TOP;
          scan_index <= {scan_layer, 4'd0} + 8'd31;
        end

        SCAN_TOP: begin
          if (scan_base == scan_mid || scan_mid == scan_value) begin
            scan_base <= scan_mid;
            if (scan_layer == 4'd8) begin
              scan_state <= SCAN_DONE;
            end else begin
              scan_layer <= scan_layer + 4'd1;
              scan_state <= SCAN_MID;
              scan_index <= {scan_layer, 4'd0} + 8'd31;
            end
          end else begin
            scan_bin <= '0;
            scan_source_lo <= scan_base;
            scan_state <= SCAN_SOURCE;
            scan_index <= {scan_layer, 4'd0};
          end
        end

        SCAN_SOURCE: begin
          scan_source_hi <= scan_value;
          if (scan_value != scan_source_lo) begin
            scan_state <= SCAN_CANDIDATE_LO;
            scan_index <= {scan_layer, 4'd0} + 8'd15 + ((scan_bin == 4'd0) ? 8'd0 : 8'(scan_bin - 4'd1));
          end else if (scan_bin == 4'd15) begin
            scan_base <= scan_mid;
            if (scan_layer == 4'd8) begin
              scan_state <= SCAN_DONE;
            end else begin
              scan_layer <= scan_layer + 4'd1;
              scan_state <= SCAN_MID;
              scan_index <= {scan_layer, 4'd0} + 8'd31;
            end
          end else begin
            scan_bin <= scan_bin + 4'd1;
            scan_index <= {scan_layer, scan_bin} + 8'd1;
          end
        end

        SCAN_CANDIDATE_LO: begin
          scan_candidate_lo <= scan_value;
          scan_state <= SCAN_CANDIDATE_HI;
          scan_index <= {scan_layer, 4'd0} + 8'd16 + ((scan_bin == 4'd15) ? 8'd15 : 8'(scan_bin + 4'd1));
        end

        SCAN_CANDIDATE_HI: begin
          if (fifo_count != 2'd2) begin
            scan_source_lo <= scan_source_hi;
            if (scan_bin == 4'd15) begin
              scan_base <= scan_mid;
              if (scan_layer == 4'd8) begin
                scan_state <= SCAN_DONE;
              end else begin
                scan_layer <= scan_layer + 4'd1;
                scan_state <= SCAN_MID;
                scan_index <= {scan_layer, 4'd0} + 8'd31;
              end
            end else begin
              scan_bin <= scan_bin + 4'd1;
              scan_state <= SCAN_SOURCE;
              scan_index <= {scan_layer, scan_bin} + 8'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // BIN FIFO
  assign fifo_head = fifo_entry[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fifo_count <= '0;
      fifo_read <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
      if (fifo_pop) begin
        fifo_read <= !fifo_read;
      end
    end
    if (fifo_push) begin
      fifo_entry[fifo_read ^ fifo_count[0]] <= '{
        layer: scan_layer,
        source_lo: scan_source_lo,
        source_hi: scan_source_hi,
        candidate_lo: scan_candidate_lo,
        candidate_hi: scan_value
      };
    end
  end

  // WINDOW CONTROL
  typedef enum logic [2:0] {
    CONTROL_IDLE,
    CONTROL_NEXT,
    CONTROL_LOAD,
    CONTROL_COMPARE,
    CONTROL_END
  } control_t;

  control_t   control_state;
  logic       window_active;
  logic [3:0] window_layer;
  logic [9:0] window_source_lo;
  logic [9:0] window_source_hi;
  logic [9:0] window_candidate_hi;
  logic [9:0] window_lo;
  logic [6:0] window_span;       // candidates in the window, 1 to 64
  logic [2:0] window_last_row;
  logic [5:0] window_dphi;
  logic [6:0] window_dz;

  logic [2:0] load_row;
  logic [9:0] group_rank;
  logic [9:0] group_left;        // sources from group_rank to the end of the bin
  logic       group_half;        // group uses the upper half of the source pair
  logic [9:0] chunk_rank;
  logic [6:0] chunk_left;        // candidates from chunk_rank to the end of the window
  logic [1:0] chunk_index;

  // next window, registered one cycle behind the state it is taken from
  logic       next_valid;
  logic       next_fresh;
  logic       next_pop;
  logic [3:0] next_layer;
  logic [9:0] next_source_lo;
  logic [9:0] next_source_hi;
  logic [9:0] next_source_left;
  logic [9:0] next_candidate_hi;
  logic [9:0] next_lo;
  logic [6:0] next_span;
  logic [2:0] next_last_row;

  logic       take;
  logic       compare_go;
  logic       compare_last;
  logic       row_go;
  logic       fetch_go;
  logic       stop;
  logic       compactor_ready;
  logic       compactor_idle;

  // source pairs: eight consecutive sources, read ahead of their use
  point_t     current_source [8];
  point_t     next_source [8];
  logic       next_source_full;
  logic       next_source_pending;
  logic [9:0] next_source_base;
  logic       fetch_want;
  logic [9:0] fetch_base;
  logic       use_next;

  // memory operations in flight
  logic       issue_valid;
  logic       issue_load;
  logic [2:0] issue_row;
  logic [2:0] issue_rotate;
  logic       read_valid;
  logic       read_load;
  logic [2:0] read_row;
  logic [2:0] read_rotate;

  // NEXT WINDOW
  logic       more;
  bin_range_t following;
  logic [9:0] following_lo;
  logic [9:0] following_hi;

  assign more = window_active && ({1'b0, window_lo} + 11'd64 < {1'b0, window_candidate_hi});
  assign following = more ? '{
    layer: window_layer,
    source_lo: window_source_lo,
    source_hi: window_source_hi,
    candidate_lo: window_lo + 10'd64,
    candidate_hi: window_candidate_hi
  } : fifo_head;
  assign following_lo = following.candidate_lo;
  assign following_hi = following.candidate_hi;

  always_ff @(posedge clk) begin
    next_layer <= following.layer;
    next_source_lo <= following.source_lo;
    next_source_hi <= following.source_hi;
    next_source_left <= following.source_hi - following.source_lo;
    next_lo <= following_lo;
    next_candidate_hi <= following_hi;
    if ({1'b0, following_lo} + 11'd64 < {1'b0, following_hi}) begin
      next_span <= 7'd64;
      next_last_row <= 3'd7;
    end else begin
      next_span <= 7'(following_hi - following_lo);
      next_last_row <= 3'((following_hi - following_lo - 10'd1) >> 3);
    end
    next_pop <= !more;

    if (!rst_n || start) begin
      next_valid <= 1'b0;
      next_fresh <= 1'b0;
    end else begin
      next_valid <= more || (fifo_count != 2'd0);
      next_fresh <= !take;
    end
  end

  // CONTROL
  assign stop = edge_overflow;
  assign use_next = (chunk_index == 2'd0) && !group_half;
  assign compare_last = (chunk_left <= 7'd16) && (group_left <= 10'd4);
  assign compare_go = (control_state == CONTROL_COMPARE) && !stop
                      && !(issue_valid && issue_load) && !(read_valid && read_load)
                      && (!use_next || next_source_full) && compactor_ready;
  assign take = next_valid && next_fresh && !stop
                && ((control_state == CONTROL_NEXT) || (compare_go && compare_last));
  assign fifo_pop = take && next_pop;

  assign fetch_go = fetch_want && !next_source_pending && !next_source_full
                    && (control_state != CONTROL_IDLE) && (control_state != CONTROL_END);
  // The first row of a window is read in the cycle that takes it.
  assign row_go = ((control_state == CONTROL_LOAD) || take) && !fetch_go && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_state <= CONTROL_IDLE;
      window_active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      control_state <= CONTROL_NEXT;
      window_active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (control_state)
        CONTROL_NEXT: begin
          if (stop) begin
            control_state <= CONTROL_END;
          end else if (take) begin
            control_state <= (row_go && next_last_row == 3'd0) ? CONTROL_COMPARE : CONTROL_LOAD;
          end else if (next_fresh && !next_valid && scan_state == SCAN_DONE && fifo_count == 2'd0) begin
            control_state <= CONTROL_END;
          end
        end

        CONTROL_LOAD: begin
          if (stop) begin
            control_state <= CONTROL_END;
          end else if (row_go && load_row == window_last_row) begin
            control_state <= CONTROL_COMPARE;
          end
        end

        CONTROL_COMPARE: begin
          if (stop) begin
            control_state <= CONTROL_END;
          end else if (take) begin
            control_state <= (row_go && next_last_row == 3'd0) ? CONTROL_COMPARE : CONTROL_LOAD;
          end else if (compare_go && compare_last) begin
            control_state <= CONTROL_NEXT;
          end
        end

        CONTROL_END: begin
          if (!issue_valid && !read_valid && compactor_idle) begin
            control_state <= CONTROL_IDLE;
            done <= 1'b1;
          end
        end

        default: begin
        end
      endcase
      if (take) begin
        window_active <= 1'b1;
      end
    end
  end

  // WINDOW AND LOOP COUNTERS
  always_ff @(posedge clk) begin
    if (take) begin
      window_layer <= next_layer;
      window_source_lo <= next_source_lo;
      window_source_hi <= next_source_hi;
      window_candidate_hi <= next_candidate_hi;
      window_lo <= next_lo;
      window_span <= next_span;
      window_last_row <= next_last_row;
      window_dphi <= win_dphi[6*next_layer +: 6];
      window_dz <= win_dz[7*next_layer +: 7];
      load_row <= row_go ? 3'd1 : 3'd0;
      group_rank <= next_source_lo;
      group_left <= next_source_left;
      group_half <= 1'b0;
      chunk_rank <= next_lo;
      chunk_left <= next_span;
      chunk_index <= '0;
    end else begin
      if (row_go) begin
        load_row <= load_row + 3'd1;
      end
      if (compare_go) begin
        if (chunk_left > 7'd16) begin
          chunk_rank <= chunk_rank + 10'd16;
          chunk_left <= chunk_left - 7'd16;
          chunk_index <= chunk_index + 2'd1;
        end else begin
          chunk_rank <= window_lo;
          chunk_left <= window_span;
          chunk_index <= '0;
          group_rank <= group_rank + 10'd4;
          group_left <= group_left - 10'd4;
          group_half <= !group_half;
        end
      end
    end
  end

  // SOURCE PREFETCH
  // The pair after the one in use is read as soon as its buffer is free. At
  // the end of a window that is the first pair of the next window, if the
  // scan has found it by then; else it is read when that window is taken.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_want <= 1'b0;
      next_source_full <= 1'b0;
      next_source_pending <= 1'b0;
    end else begin
      if (compare_go && use_next) begin
        next_source_full <= 1'b0;
        if (next_source_base + 10'd8 < window_source_hi) begin
          fetch_want <= 1'b1;
          fetch_base <= next_source_base + 10'd8;
        end else if (next_valid && next_fresh) begin
          fetch_want <= 1'b1;
          fetch_base <= next_source_lo;
        end
      end else if (take && !fetch_want && !next_source_pending && !next_source_full) begin
        fetch_want <= 1'b1;
        fetch_base <= next_source_lo;
      end else if (fetch_go) begin
        fetch_want <= 1'b0;
      end

      if (fetch_go) begin
        next_source_pending <= 1'b1;
        next_source_base <= fetch_base;
      end else if (read_valid && !read_load) begin
        next_source_pending <= 1'b0;
        next_source_full <= 1'b1;
      end
    end
  end

  // NODE READS
  // Eight consecutive ranks from base: bank b holds the one with rank mod 8
  // equal to b, one address up where b is below the base's low bits.
  logic [8:0] base;

  always_comb begin
    if (fetch_go) begin
      base = fetch_base[8:0];
    end else if (take) begin
      base = next_lo[8:0];
    end else begin
      base = window_lo[8:0] + {3'b0, load_row, 3'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      node_rd_en <= '0;
    end else begin
      issue_valid <= fetch_go || row_go;
      read_valid <= issue_valid;
      node_rd_en <= {8{fetch_go || row_go}};
    end
    issue_load <= !fetch_go;
    issue_row <= take ? 3'd0 : load_row;
    issue_rotate <= base[2:0];
    for (int b = 0; b < 8; b++) begin
      node_rd_addr[6*b +: 6] <= base[8:3] + ((3'(b) < base[2:0]) ? 6'd1 : 6'd0);
    end
    read_load <= issue_load;
    read_row <= issue_row;
    read_rotate <= issue_rotate;
  end

  // CANDIDATE BUFFER AND SOURCE PAIRS
  point_t read_point [8];
  point_t candidate [64];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [2:0] bank;
      bank = read_rotate + 3'(q);
      read_point[q].phi = node_rd_data[64*bank + 32 +: 9];
      read_point[q].z = node_rd_data[64*bank + 41 +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_load) begin
      for (int q = 0; q < 8; q++) begin
        candidate[{read_row, 3'(q)}] <= read_point[q];
      end
    end
    if (read_valid && !read_load) begin
      next_source <= read_point;
    end
    if (compare_go && use_next) begin
      current_source <= next_source;
    end
  end

  // WINDOW COMPARISONS
  // Every source gets its window bounds once, clipped to the range of phi
  // and z, and each pair is then two 9-bit range checks.
  point_t      compare_source [4];
  point_t      compare_candidate [16];
  logic [63:0] pass;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (use_next) begin
        compare_source[i] = next_source[i];
      end else if (group_half) begin
        compare_source[i] = current_source[4+i];
      end else begin
        compare_source[i] = current_source[i];
      end
    end
    for (int j = 0; j < 16; j++) begin
      compare_candidate[j] = candidate[{chunk_index, 4'(j)}];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [9:0]  phi_lo;
      logic [9:0]         phi_hi;
      logic signed [10:0] z_lo;
      logic signed [10:0] z_hi;
      logic [8:0]         phi_floor;
      logic [8:0]         phi_ceiling;
      logic signed [8:0]  z_floor;
      logic signed [8:0]  z_ceiling;
      phi_lo = $signed({1'b0, compare_source[i].phi}) - $signed({4'b0, window_dphi});
      phi_hi = {1'b0, compare_source[i].phi} + {4'b0, window_dphi};
      z_lo = $signed({{2{compare_source[i].z[8]}}, compare_source[i].z}) - $signed({4'b0, window_dz});
      z_hi = $signed({{2{compare_source[i].z[8]}}, compare_source[i].z}) + $signed({4'b0, window_dz});
      phi_floor = phi_lo[9] ? 9'd0 : phi_lo[8:0];
      phi_ceiling = phi_hi[9] ? 9'd511 : phi_hi[8:0];
      z_floor = (z_lo < -11'sd256) ? -9'sd256 : z_lo[8:0];
      z_ceiling = (z_hi > 11'sd255) ? 9'sd255 : z_hi[8:0];
      for (int j = 0; j < 16; j++) begin
        pass[16*i+j] = (group_left > 10'(i)) && (chunk_left > 7'(j))
                       && (compare_candidate[j].phi >= phi_floor) && (compare_candidate[j].phi <= phi_ceiling)
                       && ($signed(compare_candidate[j].z) >= z_floor) && ($signed(compare_candidate[j].z) <= z_ceiling);
      end
    end
  end

  // COMPACTION
  logic [63:0]  push_source;
  logic [255:0] push_candidate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      push_source[16*i +: 16] = {compare_source[i].z[7:0], compare_source[i].phi[7:0]};
    end
    for (int j = 0; j < 16; j++) begin
      push_candidate[16*j +: 16] = {compare_candidate[j].z[7:0], compare_candidate[j].phi[7:0]};
    end
  end

  gnn_edge_compactor u_compactor (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (start),
    .push                (compare_go),
    .push_ready          (compactor_ready),
    .push_mask           (pass),
    .push_source         (push_source),
    .push_candidate      (push_candidate),
    .push_source_rank    (group_rank[8:0]),
    .push_candidate_rank (chunk_rank[8:0]),
    .idle                (compactor_idle),
    .overflow            (edge_overflow),
    .count               (edge_count),
    .edge_wr_en          (edge_wr_en),
    .edge_wr_addr        (edge_wr_addr),
    .edge_wr_data        (edge_wr_data)
  );

endmodule
